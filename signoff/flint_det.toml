# ============================================================================
# flint_det.toml  Sign-off configuration of the slice
# ============================================================================

include = "signoff/flint_det.limits.toml"
design  = "design.json"

# ============================================================================
# Build outputs
# ============================================================================

# The build folder of the flow; another folder of the same flow by -D build=...
[vars]
build = "build/flint_det"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "wide"
sdc  = ["constraints/wide.sdc"]

[[mode]]
name = "narrow"
sdc  = ["constraints/narrow.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched at placement, so the RTL scan ports carry no function"

# ============================================================================
# Power feed
# ============================================================================

# The modem top's grid meets the M9 mesh on a 43.2 um grid, every other
# strap of each rail, so the drop is judged from those points alone and not
# from every strap.
[power]
sources.VDD = [["M9", 9.36, 30.96], ["M9", 9.36, 74.16], ["M9", 9.36, 117.36], ["M9", 52.56, 30.96], ["M9", 52.56, 74.16], ["M9", 52.56, 117.36], ["M9", 95.76, 30.96], ["M9", 95.76, 74.16], ["M9", 95.76, 117.36], ["M9", 138.96, 30.96], ["M9", 138.96, 74.16], ["M9", 138.96, 117.36], ["M9", 182.16, 30.96], ["M9", 182.16, 74.16], ["M9", 182.16, 117.36]]
sources.VSS = [["M9", 27.76, 30.96], ["M9", 27.76, 74.16], ["M9", 27.76, 117.36], ["M9", 70.96, 30.96], ["M9", 70.96, 74.16], ["M9", 70.96, 117.36], ["M9", 114.16, 30.96], ["M9", 114.16, 74.16], ["M9", 114.16, 117.36], ["M9", 157.36, 30.96], ["M9", 157.36, 74.16], ["M9", 157.36, 117.36], ["M9", 200.56, 30.96], ["M9", 200.56, 74.16], ["M9", 200.56, 117.36]]
