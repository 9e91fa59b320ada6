# ============================================================================
# flint_det.toml  Sign-off configuration of the slice
# ============================================================================

include = "signoff/flint_det.limits.toml"
design  = "design.json"

# ============================================================================
# Build outputs
# ============================================================================

[files]
synth = "build/flint_det/1_synth.v"
odb   = "build/flint_det/final.odb"
gds   = "build/flint_det/final.gds"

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
