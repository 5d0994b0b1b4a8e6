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
proc path_depth {path_end} {
    set ends {}
    foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
        if {![$pin is_top_level_port]} {
            dict set ends [get_full_name [$pin instance]] 1
        }
    }
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && ![dict exists $ends [get_full_name [$pin instance]]]} {
            dict set cells [get_full_name [$pin instance]] 1
        }
    }
    dict size $cells
}

set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
puts $out "\nslack_ps  depth  start  end"
foreach path_end [lrange $path_ends 0 39] {
    puts $out [format "%8.1f  %5d  %s  %s" [sta::time_sta_ui [$path_end slack]] [path_depth $path_end] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}

# the same endpoints grouped by register names without their indices
set groups {}
foreach path_end $path_ends {
    set key {}
    foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
        lappend key [regsub -all {\[[0-9]+\]} [get_full_name $pin] {[]}]
    }
    if {![dict exists $groups $key]} {
        dict set groups $key [list [sta::time_sta_ui [$path_end slack]] 0 [path_depth $path_end]]
    }
    lassign [dict get $groups $key] worst count depth
    dict set groups $key [list $worst [incr count] $depth]
}
puts $out "\nworst of the first [llength $path_ends] endpoints by group\nslack_ps  endpoints  depth  start  end"
foreach {key value} $groups {
    lassign $key start end
    lassign $value worst count depth
    puts $out [format "%8.1f  %9d  %5d  %s  %s" $worst $count $depth $start $end]
}

# the worst path in full
puts $out ""
close $out
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_design_area >> $report
puts "placed timing: $report"
