# Porrima placed timing

# time the functional mode as sign-off does, from a copy of its constraints beside the database
file copy -force $::env(FUNC_SDC) $::env(RESULTS_DIR)/3_3_func.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 3_3_func.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_place_timing.rpt
set out [open $report w]

# summary by check
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
puts $out [format "setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps" \
    [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_slack]]

# worst endpoints: start, end, slack and logic depth
puts $out "\nslack_ps  depth  start  end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start_pin [$path_end startpoint]
    set end_pin [$path_end endpoint]
    set ends {}
    foreach pin [list $start_pin $end_pin] {
        if {![$pin is_top_level_port]} {
            dict set ends [get_full_name [$pin instance]] 1
        }
    }
    set cells {}
    foreach pin [$path pins] {
        if {![$pin is_top_level_port] && ![dict exists $ends [get_full_name [$pin instance]]]} {
            dict set cells [get_full_name [$pin instance]] 1
        }
    }
    puts $out [format "%8.1f  %5d  %s  %s" [sta::time_sta_ui [$path_end slack]] [dict size $cells] \
        [get_full_name $start_pin] [get_full_name $end_pin]]
}

# the worst path in full
puts $out ""
close $out
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_design_area >> $report
puts "placed timing: $report"
