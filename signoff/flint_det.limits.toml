# Flint-DET slice: limits from the specification

kind = "block"
kit = "asap7"

# Planned size is about 52,000 cells as placed; the ceiling allows for synthesis settings
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner in the 800 MHz mode, with 1.5 mW per macro
[power]
mode = "wide"
corner = "SS"
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 1.5, fakeram7_256x32 = 1.5 }

# Clocks: setup uncertainty 3% of the active period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["wide"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_core"]
modes = ["narrow"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_wide"]
modes = ["wide", "narrow", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_narrow"]
modes = ["wide", "narrow", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk_scan"]
modes = ["wide", "narrow", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Transform engine ports, west edge: 45% outside
[[timing.port]]
name = ["xf_*"]
modes = ["wide", "narrow", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# Decoder exchange, east edge: 65% outside, since the decoder arbitrates sixteen slices
[[timing.port]]
name = ["dec_*"]
modes = ["wide", "narrow", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]

# Scan ports, south edge: 40% outside
[[timing.port]]
name = ["scan_*"]
modes = ["wide", "narrow", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port: the modem top's driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one block per 2,200 cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_block"
max = 2200

# Outline fixed at RTL freeze: 221.13 x 147.42 um die, 53% starting utilization in a 3:2 rectangle
[[goal]]
figure = "die_area_um2"
min = 32590
max = 32600
