# Porrima routed timing, both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics into each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup at SS and hold at FF
set report [open $::env(REPORTS_DIR)/6_routed_timing.rpt w]
foreach {corner kind} {slow max fast min slow min fast max} {
    set worst [worst_slack -corner $corner -$kind]
    set total [total_negative_slack -corner $corner -$kind]
    set line [format "routed %-4s %-4s worst %8.1f ps  total %10.1f ps" $corner $kind $worst $total]
    puts $line
    puts $report $line
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/6_routed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/6_routed_hold.rpt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/6_routed_latency.rpt
puts "report_routed: reports in $::env(REPORTS_DIR)"
