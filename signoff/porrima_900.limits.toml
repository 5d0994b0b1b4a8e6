# Porrima-SGE sign-off limits, 900 MHz speed grade (DDR5-7200 controllers)

kind = "block"
kit = "asap7"

# same RTL as the 800 MHz grade, so the same size ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power of the 800 MHz grade, scaled by 900/800
[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_64x256 = 4.5
macro_mw.fakeram7_64x28 = 2.25
macro_mw.fakeram7_256x34 = 2.25

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# port drive and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# host ports, west edge: the 800 MHz budgets as shares of the period (500 and 550 of 1,250 ps)
[[timing.port]]
name = "host_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 44.0]

# memory ports, east edge, across the channel (650 and 600 of 1,250 ps)
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_pct = [0.0, 52.0]
output_pct = [0.0, 48.0]
load_ff = 10.0

# AXI4-Lite on cfg_clk, south edge (1,100 and 1,000 of 2,500 ps)
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 44.0]
output_pct = [0.0, 40.0]

# every port in scan shift, against the tester clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# all-hit workload, each dense line's elements in two lines
[[goal]]
figure = "bench_hit_latency_cycles"
max = 16

[[goal]]
figure = "bench_hit_cycles_per_line"
max = 2.0

# the 800 MHz grade's outline: 149.040 um wide by 223.560 um tall
[[goal]]
figure = "die_area_um2"
max = 33319.4
