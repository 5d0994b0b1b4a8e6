# Porrima scan shift mode
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test controls
# Shift mode selects scan_clk at every clock mux.
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x28 */fakeram7_256x34}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 10 [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*] mem_resp_ready}]

# every port against the tester clock
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 3000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
