# ============================================================================
# flint_det_scale.toml  Sign-off of release 1.1, the scaled extrinsics ECO
# ============================================================================

include = "signoff/flint_det.limits.toml"
design  = "$build/scale/src/design.json"

# About 80,000 cells and 16 macros: every tool gets three times its time-out
patience = 3

# ============================================================================
# Build outputs
# ============================================================================

# The ECO works in a folder of its own inside the flow's build folder, and
# starts from the release 1.0 database there
[vars]
build = "build/flint_det"

[files]
synth = "$build/scale/1_synth.v"
odb   = "$build/scale/final.odb"
gds   = "$build/scale/final.gds"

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

# The modem top's grid meets the M9 mesh on a 43.2 um grid, at crossings of
# same-rail M8 and M9 strap centres, every eighth strap of each rail, so the
# drop is judged from those points alone and not from every strap.
[power]
sources.VDD = [["M9", 8.86, 30.46], ["M9", 8.86, 73.66], ["M9", 8.86, 116.86], ["M9", 52.06, 30.46], ["M9", 52.06, 73.66], ["M9", 52.06, 116.86], ["M9", 95.26, 30.46], ["M9", 95.26, 73.66], ["M9", 95.26, 116.86], ["M9", 138.46, 30.46], ["M9", 138.46, 73.66], ["M9", 138.46, 116.86], ["M9", 181.66, 30.46], ["M9", 181.66, 73.66], ["M9", 181.66, 116.86]]
sources.VSS = [["M9", 27.76, 27.76], ["M9", 27.76, 70.96], ["M9", 27.76, 114.16], ["M9", 70.96, 27.76], ["M9", 70.96, 70.96], ["M9", 70.96, 114.16], ["M9", 114.16, 27.76], ["M9", 114.16, 70.96], ["M9", 114.16, 114.16], ["M9", 157.36, 27.76], ["M9", 157.36, 70.96], ["M9", 157.36, 114.16], ["M9", 200.56, 27.76], ["M9", 200.56, 70.96], ["M9", 200.56, 114.16]]

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["xf_time_data[0]", "xf_time_data[1]", "xf_time_data[2]", "xf_time_data[3]", "xf_time_data[4]", "xf_time_data[5]", "xf_time_data[6]", "xf_time_data[24]", "xf_time_data[25]", "xf_time_data[26]", "xf_time_data[27]", "xf_time_data[28]", "xf_time_data[29]", "xf_time_data[30]"]
reason = "time samples are rounded to 16 bits as (s + 128) >> 8, so bits 6 to 0 of each 24-bit part never reach the result"

# ============================================================================
# Crossings
# ============================================================================

# The glitch-free rate mux: each side's first synchronizer stage takes the
# select from clk_core and the other side's busy state from the other source
# clock, combined in one gate, so no single-signal scheme fits. The handshake
# is tested by tests/clock (ten asynchronous switches, no phase under 0.625 ns).
[[crossing]]
scheme = "other"
from   = ["u_clock_switch.u_rate_mux.u_closing_a.u_flop", "u_clock_switch.u_rate_mux.u_sync_a.u_second", "u_clock_switch.u_rate_now.u_flop"]
to     = ["u_clock_switch.u_rate_mux.u_sync_b.u_first"]
reason = "break-before-make request of the rate mux into the clk_narrow side's two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_clock_switch.u_rate_mux.u_closing_b.u_flop", "u_clock_switch.u_rate_mux.u_sync_b.u_second", "u_clock_switch.u_rate_now.u_flop"]
to     = ["u_clock_switch.u_rate_mux.u_sync_a.u_first"]
reason = "break-before-make request of the rate mux into the clk_wide side's two-flop synchronizer"

# The test mux's scan side is released by its own reset synchronizer
[[crossing]]
scheme = "other"
from   = ["u_clock_switch.u_test_mux.u_closing_b.u_flop", "u_clock_switch.u_test_mux.u_sync_b.u_second"]
reason = "busy state of the test mux's clk_scan side into the functional side's two-flop synchronizer"

# rst_n clears the reset synchronizers of the four domains, the functional
# side of the test mux and the rate_now load directly (spec 9.5)
[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "asynchronous reset: asserted at once, released through each domain's synchronizer or before its clock has an edge, as spec section 9.5 derives"

# ============================================================================
# Faults
# ============================================================================

# The 1.0 LLR unit sends unscaled extrinsics, which the 1.1 cases must refuse
[[fault]]
name  = "unscaled_llr_rtl"
build = "cp rtl/bcjr_llr.sv build/flint_det/scale/src/rtl/bcjr_llr.sv"
fails = "bench"

# The 1.0 cases expect unscaled extrinsics, which the 1.1 RTL must not match
[[fault]]
name  = "unscaled_cases"
build = "cp -r tests/cases/. build/flint_det/scale/src/tests/cases/"
fails = "bench"

# ============================================================================
# Committed views of 1.1
# ============================================================================

# make scale-views-commit copies them into views/1.1/ from the views that
# make scale-views writes from the ECO's final database
[[rebuilt]]
committed = "views/1.1/flint_det.lef"
built     = "$build/scale/views/flint_det.lef"

[[rebuilt]]
committed = "views/1.1/flint_det.pins.csv"
built     = "$build/scale/views/flint_det.pins.csv"

[[rebuilt]]
committed = "views/1.1/flint_det_*.sdc"
built     = "$build/scale/views/flint_det_*.sdc"

[[rebuilt]]
committed = "views/1.1/flint_det_*_*.lib"
built     = "$build/scale/views/flint_det_*_*.lib"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO starts from the release 1.0 database of the same build folder
[frozen]
start  = "$build/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the release 1.0 layout: ports, pins, outline, clock tree and every 1.0 cell stay where 1.0 put them"
except = []

# ============================================================================
# Targets of the ECO
# ============================================================================

# No 1.0 cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# Hold at FF keeps the 8 ps that flat timing at a top loses
[[goal]]
figure = "hold_slack_ns"
min    = 0.008

# Cells added: the 802 cells of the new cones in the patched netlist
# (eco/cone.tcl), and a fifth more for the repair of their paths and the
# hold buffers of the scan inputs
[[goal]]
figure = "cells_added"
max    = 962
