# ============================================================================
# flint_det.toml  Sign-off configuration of the slice
# ============================================================================

include = "signoff/flint_det.limits.toml"
design  = "design.json"

# About 80,000 cells and 16 macros: every tool gets three times its time-out
patience = 3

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

# Shift leaves scan_en free, so the scan side's synchronizer is timed from
# its data input too
[[crossing]]
scheme = "other"
from   = ["u_clock_switch.u_test_mux.u_closing_a.u_flop", "u_clock_switch.u_test_mux.u_sync_a.u_second"]
to     = ["u_clock_switch.u_test_mux.u_sync_b.u_first"]
reason = "busy state of the test mux's functional side into the clk_scan side's two-flop synchronizer"

# rst_n clears the reset synchronizers of the four domains, the functional
# side of the test mux and the rate_now load directly (spec 9.5)
[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "asynchronous reset: asserted at once, released through each domain's synchronizer or before its clock has an edge, as spec section 9.5 derives"

# ============================================================================
# Committed views
# ============================================================================

# make views-commit copies them into views/ from the views that make views
# writes from the final database
[[rebuilt]]
committed = "views/flint_det.lef"
built     = "$build/views/flint_det.lef"

[[rebuilt]]
committed = "views/flint_det.pins.csv"
built     = "$build/views/flint_det.pins.csv"

[[rebuilt]]
committed = "views/flint_det_*.sdc"
built     = "$build/views/flint_det_*.sdc"

[[rebuilt]]
committed = "views/flint_det_*_*.lib"
built     = "$build/views/flint_det_*_*.lib"

# ============================================================================
# Planted faults
# ============================================================================

# Each patch restores one unit as it was before a mend; the bench test
# written for that defect must fail on it
[[fault]]
patch = "tests/faults/stage_two_waits.patch"
fails = "bench:run/test=ends_even,case=ends_even,then=ends_odd,then_test=apr_after_q1"

[[fault]]
patch = "tests/faults/half_apriori_metric.patch"
fails = "bench:run/test=ends_odd,case=ends_odd,then=no_channel"

[[fault]]
patch = "tests/faults/header_admission.patch"
fails = "bench:run/test=pilots_params,case=pilots_params,then=buffers_held,then_test=buffers_held"
