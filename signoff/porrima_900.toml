# Porrima-SGE sign-off configuration, 900 MHz grade

include = ["signoff/porrima_900.limits.toml", "signoff/power_sources_900.toml"]
design = "design_900.json"
patience = 3

# cfg_clk is divided from the same PLL as core_clk, edge aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/porrima_900/flow/results/asap7/porrima/base/1_2_yosys.v"
def = "build/porrima_900/layout/results/asap7/porrima/base/6_final.def"
gds = "build/porrima_900/layout/results/asap7/porrima/base/6_final.gds"

# pins and outline of the 800 MHz grade, so that either grade drops into one chip floorplan
[frozen]
start = "build/layout/results/asap7/porrima/base/6_final.def"
keep = ["pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/porrima_func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/porrima_shift.sdc"]
vars = { CORE_PERIOD = "1111" }

# SRAM macros: kit views, the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken through a two-stage synchronizer in its own clock domain"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# scan ports in functional mode: held static by the tester, given half a core period each way
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.556]

# power from the all-hit workload run, in functional mode
[power]
mode = "func"
workload = "test=workload"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]",
         "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]",
         "mem_resp_tag[4]", "mem_resp_tag[5]", "mem_resp_tag[6]"]
reason = "a host read names a whole 64-byte line, registers are whole 32-bit words, and memory tag bits 6 to 4 are always sent as zero and ignored on return (Porrima-SGE interface, Memory request tags)"
