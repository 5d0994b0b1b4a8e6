# Porrima-SGE sign-off limits

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of about 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeram7_256x34 = 2.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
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

# host ports, west edge
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

# memory ports, east edge, across the channel
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.6]
load_ff = 10.0

# AXI4-Lite on cfg_clk, south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.0]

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

# outline fixed at RTL freeze: 149.040 um wide by 223.560 um tall, from 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33319.4
