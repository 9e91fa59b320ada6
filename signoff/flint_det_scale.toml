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

# The ECO starts from the release 1.0 database of the same build folder.
# The cells that the new cones replace (the old cones and the 1.0 repair
# buffers on them) are removed, and only they may differ. make
# scale-except writes their list with eco/except.py from the cone step's
# cone_removed.txt.
[frozen]
start  = "$build/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the release 1.0 layout: ports, pins, outline, clock tree and every 1.0 cell stay where 1.0 put them"
except = [
    "_092843_", "_092844_", "_092845_", "_092846_", "_092847_", "_092848_", "_092849_", "_092850_",
    "_092851_", "_092852_", "_092853_", "_092854_", "_092855_", "_092856_", "_092857_", "_092858_",
    "_092859_", "_092860_", "_092861_", "_092862_", "_092863_", "_092864_", "_092865_", "_092866_",
    "_092867_", "_092868_", "_092869_", "_092870_", "_092871_", "_092872_", "_092873_", "_092874_",
    "_092875_", "_092876_", "_092877_", "_092878_", "_092879_", "_092880_", "_092881_", "_092882_",
    "_092883_", "_092884_", "_092885_", "_092886_", "_092887_", "_092888_", "_092889_", "_092890_",
    "_092891_", "_092892_", "_092893_", "_092894_", "_092895_", "_092896_", "_092897_", "_092898_",
    "_092899_", "_092900_", "_092901_", "_092902_", "_092903_", "_092904_", "_092905_", "_092906_",
    "_092907_", "_092908_", "_092909_", "_092910_", "_092911_", "_092912_", "_092913_", "_092914_",
    "_092915_", "_092916_", "_092917_", "_092918_", "_092919_", "_092920_", "_092921_", "_092922_",
    "_092923_", "_092924_", "_092925_", "_092926_", "_092927_", "_092928_", "_092929_", "_092930_",
    "_092931_", "_092932_", "_092933_", "_092934_", "_092935_", "_092936_", "_092937_", "_092938_",
    "_092939_", "_092940_", "_092941_", "_092942_", "_092943_", "_092944_", "_092945_", "_092946_",
    "_092947_", "_092948_", "_092949_", "_092950_", "_092951_", "_092952_", "_092953_", "_092954_",
    "_092955_", "_092956_", "_092957_", "_092958_", "_092959_", "_092960_", "_092961_", "_092962_",
    "_092963_", "_092964_", "_092965_", "_092966_", "_092967_", "_092968_", "_092969_", "_092970_",
    "_092971_", "_092972_", "_092973_", "_092974_", "_092975_", "_092976_", "_092977_", "_092978_",
    "_092979_", "_092980_", "_092981_", "_092982_", "_092983_", "_092984_", "_092985_", "_092986_",
    "_092987_", "_092988_", "_092989_", "_092990_", "_092991_", "_092992_", "_092993_", "_092994_",
    "_092995_", "_092996_", "_092997_", "_092998_", "_092999_", "_093000_", "_093001_", "_093002_",
    "_093003_", "_093004_", "_093005_", "_093006_", "_093007_", "_093008_", "_093009_", "_093010_",
    "_093011_", "_093012_", "_093013_", "_093014_", "_093015_", "_093016_", "_093017_", "_093018_",
    "_093019_", "_093020_", "_093021_", "_093022_", "_093023_", "_093024_", "_093025_", "_093026_",
    "_093027_", "_093028_", "_093029_", "_093030_", "_093031_", "_093032_", "_093033_", "_093034_",
    "_093035_", "_093036_", "_093037_", "_093040_", "_093041_", "_093042_", "_093049_", "_093050_",
    "_093051_", "_120846_", "_120847_", "_120848_", "_120849_", "_120850_", "_120851_", "_120852_",
    "_120853_", "_120854_", "_120855_", "_120856_", "_120857_", "_120858_", "_120859_", "_120860_",
    "_120861_", "_120862_", "_120863_", "_120864_", "_120865_", "_120866_", "_120867_", "_120868_",
    "_120869_", "_120870_", "_120871_", "_120872_", "_120873_", "_120874_", "_120875_", "_120876_",
    "_120877_", "_120878_", "_120879_", "_120880_", "_120881_", "_120882_", "_120883_", "_120884_",
    "_120885_", "_120886_", "_120887_", "_120888_", "_120889_", "_120890_", "_120891_", "_120892_",
    "_120893_", "_120894_", "_120895_", "_120896_", "_120897_", "_120898_", "_120899_", "_120900_",
    "_120901_", "_120902_", "_120903_", "_120904_", "_120905_", "_120906_", "_120907_", "_120908_",
    "_120909_", "_120910_", "_120911_", "_120912_", "_120913_", "_120914_", "_120915_", "_120916_",
    "_120917_", "_120918_", "_120919_", "_120920_", "_120921_", "_120922_", "_120923_", "_120924_",
    "_120925_", "_120926_", "_120927_", "_120928_", "_120929_", "_120930_", "_120931_", "_120932_",
    "_120933_", "_120934_", "_120935_", "_120936_", "_120937_", "_120938_", "_120939_", "_120940_",
    "_120941_", "_120942_", "_120943_", "_120944_", "_120945_", "_120946_", "_120947_", "_120948_",
    "_120949_", "_120950_", "_120951_", "_120952_", "_120953_", "_120954_", "_120955_", "_120956_",
    "_120957_", "_120958_", "_120959_", "_120960_", "_120961_", "_120962_", "_120963_", "_120964_",
    "_120965_", "_120966_", "_120967_", "_120968_", "_120969_", "_120970_", "_120971_", "_120972_",
    "_120973_", "_120974_", "_120975_", "_120976_", "_120977_", "_120978_", "_120979_", "_120980_",
    "_120981_", "_120982_", "_120983_", "_120984_", "_120985_", "_120986_", "_120987_", "_120988_",
    "_120989_", "_120990_", "_120991_", "_120994_", "_120995_", "_120996_", "_120997_", "_120998_",
    "_120999_", "_121000_", "_121001_", "_121002_", "_121003_", "_121004_", "_121005_", "_121006_",
    "_121007_", "_121008_", "_121009_", "_121010_", "_121011_", "_121012_", "_121013_", "_121014_",
    "_121015_", "_121016_", "_121017_", "_121018_", "_121019_", "_121020_", "_121021_", "_121022_",
    "_121023_", "_121024_", "_121025_", "_121026_", "_121027_", "_121028_", "_121029_", "_121030_",
    "_121031_", "_121032_", "_121033_", "_121034_", "_121035_", "_121036_", "_121037_", "_121038_",
    "_121039_", "_121040_", "_121041_", "_121042_", "_121043_", "_121044_", "_121062_", "_121063_",
    "_121064_", "_121071_", "_121072_", "_121073_", "place2299", "place2347", "place2348", "place2349",
    "place4639",
]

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
