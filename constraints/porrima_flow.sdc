# Porrima layout flow, functional and shift clocks together
source /opt/signoff/sdc.tcl

# core_clk and cfg_clk
# cfg_clk is divided from the same PLL outside the block and is edge aligned with core_clk, so the two are timed together.
# The level sets the core period in ps (CORE_PERIOD), and cfg_clk runs at half that rate.
set core_period $::env(CORE_PERIOD)
set cfg_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -setup 60 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 60 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Repair the crossings for the cfg_clk skew that the chip may bring, where the level sets CROSSING_MARGIN.
# Sign-off times the crossings with the plain uncertainty, so the margin is left over for the skew at the pins.
if {[info exists ::env(CROSSING_MARGIN)] && $::env(CROSSING_MARGIN) > 0} {
    foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
        set_clock_uncertainty -setup [expr {60 + $::env(CROSSING_MARGIN)}] -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold [expr {10 + $::env(CROSSING_MARGIN)}] -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_clk reaches the registers only through the clock muxes that select it in place of core_clk and cfg_clk.
# test_mode stays free here, so the muxes pass both, and the two sets can never clock one register together.
set_clock_groups -physically_exclusive -group [get_clocks {core_clk cfg_clk}] -group [get_clocks scan_clk]

# Skip timing from test_mode, which changes only while every clock is stopped.
# The layout timer takes each clock mux's AND-OR cell as a clock gate, and would hold test_mode through half a scan_clk period.
set_false_path -from [get_ports test_mode]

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

# Each port budget is the 800 MHz grade's share of its clock's period, rounded up to a whole ps.
set host_input_budget [expr {(40 * $core_period + 99) / 100}]
set host_output_budget [expr {(44 * $core_period + 99) / 100}]
set memory_input_budget [expr {(52 * $core_period + 99) / 100}]
set memory_output_budget [expr {(48 * $core_period + 99) / 100}]
set cfg_input_budget [expr {(44 * $cfg_period + 99) / 100}]
set cfg_output_budget [expr {(40 * $cfg_period + 99) / 100}]
set scan_port_budget [expr {(50 * $core_period + 99) / 100}]

# host request and response, west edge
set core_outside [at_mean_arrival core_clk]
set host_inputs [get_ports {host_req_valid host_req_addr[*] host_req_tag[*] host_req_write host_resp_ready}]
set host_outputs [get_ports {host_req_ready host_resp_valid host_resp_data[*] host_resp_tag[*] host_resp_error}]
set_input_delay {*}$core_outside -max $host_input_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_output_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# memory request and response, east edge
set memory_inputs [get_ports {mem_req_ready mem_resp_valid mem_resp_data[*] mem_resp_tag[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_addr[*] mem_req_tag[*] mem_resp_ready}]
set_input_delay {*}$core_outside -max $memory_input_budget $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max $memory_output_budget $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# AXI4-Lite control port on cfg_clk, south edge
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
set_input_delay {*}$cfg_outside -max $cfg_input_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_output_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# idle scan ports in functional mode
set_input_delay {*}$core_outside -max $scan_port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# every data port against the tester clock, for shift
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {host_req_valid host_req_addr[*] host_req_tag[*] host_req_write host_resp_ready
    mem_req_ready mem_resp_valid mem_resp_data[*] mem_resp_tag[*]
    cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready
    scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan_outside -max 3000 -add_delay $tester_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $tester_inputs
set_output_delay {*}$scan_outside -max 3000 -add_delay [all_outputs]
set_output_delay {*}$scan_outside -min 0 -add_delay [all_outputs]

# resets
# core_rst_n and cfg_rst_n are asynchronous to every clock and enter two-flop synchronizers in their own domains.
# Bound the wire from core_rst_n to its first stage by one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Skip hold from core_rst_n, which its synchronizer makes moot.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the wire from cfg_rst_n to its first stage by one cfg_clk period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# Skip hold from cfg_rst_n, which its synchronizer makes moot.
set_false_path -hold -from [get_ports cfg_rst_n]
