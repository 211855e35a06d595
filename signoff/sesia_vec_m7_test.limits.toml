# Sesia-VEC seven-macro derivative test sign-off limits, from the specification
#
# The seven-macro derivative's filled layout, held to the kit's density rules
# and timed in scan capture as well as in function and scan shift: the tester
# clocks capture at the shift rate of 25 MHz. Every other limit, budget and
# goal is the seven-macro derivative's tapeout database's.

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 31,000 cells, as a ceiling on the synthesized netlist
cells = 62000

# The kit's density rules, on the filled layout
[decks]
density = true

[limits]
# 2% of the supply at 1.25 times the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks: 117.5 MHz and 150 MHz in function, 25 MHz in scan shift and capture
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name           = "clk"
modes          = ["func", "func_off"]
period_ns      = 8.5106
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name           = "txclk"
modes          = ["func", "func_off"]
period_ns      = 6.6667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface, counted from the mean clock arrival
[[timing.port]]
name      = "sym_in_*"
modes     = ["func", "func_off"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "sym_out_*"
modes     = ["func", "func_off"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name      = "tb_*"
modes     = ["func", "func_off"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "pc_*"
modes     = ["func", "func_off"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "func_off"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_tone_cycles"
max    = 19

[[goal]]
figure = "bench_tone_latency"
max    = 64

[[goal]]
figure = "bench_symbol_cycles"
max    = 14687

# Outline: the low-power respin's 780,292 um2 of standard cells at about 51%
# of the core area outside seven 1024x64 macros and their halos (about
# 1,900,000 um2), with release 1.0's 10.08 um and 11.34 um from core to die;
# a ceiling, since the derivative's outline is sized at its own RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 3520000

# A rectangle about 1.3 times as wide as tall
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.2
max    = 1.4

# Peak power: the full-rate part of the sustained workload
[power]
from_ns = "peak_start_ns"
to_ns   = "peak_end_ns"

# Power at the peak window, at the 117.5 MHz period
[[goal]]
figure = "power_mw"
max    = 85
