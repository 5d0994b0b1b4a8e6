# SRAM paths at SS with the macro delays scaled by the standard cells' SS/TT ratio

source [file join [file dirname [info script]] timing_groups.tcl]

set results [require_env RESULTS_DIR]
set sdc [require_env TIMING_SDC]
set reports [require_env TIMING_REPORTS]
set ratio_file [require_env SRAM_RATIO]
if {$::env(CORNERS) ne "slow"} {
    fail "the what-if runs at SS alone (CORNERS=slow), not $::env(CORNERS)"
}
require_file $ratio_file "ratio"
set stream [open $ratio_file]
set ratio [string trim [read $stream]]
close $stream
if {![string is double -strict $ratio] || $ratio < 1.0 || $ratio > 2.0} {
    fail "ratio '$ratio' in $ratio_file is no factor between 1 and 2"
}
file mkdir $reports
puts "sram_whatif: SS on $results, SRAM ratio $ratio"

load_routed $results $sdc
check_macros
set groups {}
foreach group [resolve_groups] {
    if {[dict get $group kind] in {sram macro}} {
        lappend groups $group
    }
}
set rams [get_lib_cells [lmap type [dict keys $macro_types] { string cat */ $type }]]
if {[llength $rams] != [dict size $macro_types]} {
    fail "found [llength $rams] SRAM library cells, not [dict size $macro_types]"
}

# Setup margin of the data tag address, to see which derate moves it
set probe [lindex [dict get $macro_types fakeram7_256x34] 0]
proc probe_margin {pin} {
    set end [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
    expr {[sta::PathEnd_margin $end] * 1e12}
}

# Measure under each derate
# The constraints give the SRAM cells 1.10 late on their delays and nothing
# on their checks; the what-if replaces the first and then adds the second.
set steps [list base {} delay [list -cell_delay] check [list -cell_check]]
set worst_report $reports/sram_whatif.rpt
close [open $worst_report w]
set measured {}
set margins {}
foreach {step option} $steps {
    if {$step ne "base"} {
        set_timing_derate -late $ratio {*}$option $rams
        puts "sram_whatif: set_timing_derate -late $ratio $option on [lmap cell $rams { get_name $cell }]"
    }
    dict set margins $step [probe_margin $probe/addr_in\[0\]]
    foreach group $groups {
        set id [dict get $group id]
        set result [measure_group $group max]
        dict set measured $id $step $result
        puts [format "sram_whatif: %-6s %-46s setup %8.1f ps  %5d endpoints  %s -> %s" $step $id \
            [dict get $result slack] [dict get $result endpoints] [dict get $result start] [dict get $result end]]
        if {$step ne "delay"} {
            report_worst $group $result max "$step: $id: [dict get $group label]" $worst_report
        }
    }
}
puts [format "sram_whatif: setup margin at %s/addr_in\[0\]: %.2f ps base, %.2f ps with -cell_delay, %.2f ps with -cell_check" \
    $probe [dict get $margins base] [dict get $margins delay] [dict get $margins check]]

# Write the table
set csv [open $reports/sram_whatif.csv w]
set text [open $reports/sram_whatif.txt w]
puts $csv "# [database_stamp $results]"
puts $csv "id,kind,type,ratio,setup_derate_1p10_ps,setup_whatif_delay_ps,setup_whatif_delay_check_ps,endpoints,startpoint_whatif,endpoint_whatif"
puts $text "SRAM what-if on $results at SS, outside sign-off: every figure is an estimate"
puts $text [format "Ratio %s. Columns: setup with the constraints' 1.10 late derate on the SRAM delays; with %s in its place (-cell_delay); and with %s on the SRAM setup checks too (-cell_check)." $ratio $ratio $ratio]
puts $text [format "Setup time at %s/addr_in\[0\]: %.2f ps, %.2f ps, %.2f ps in the three columns." $probe \
    [dict get $margins base] [dict get $margins delay] [dict get $margins check]]
foreach {section heading} {sram "SRAM groups" macro "Paths out of and into each SRAM instance"} {
    puts $text "\n$heading\n"
    puts $text [format "%-46s %-16s %12s %12s %12s %9s" Group Type "1.10 delay" "$ratio delay" "+ check" Endpoints]
    foreach group $groups {
        if {[dict get $group kind] ne $section} {
            continue
        }
        set id [dict get $group id]
        set base [dict get $measured $id base]
        set delay [dict get $measured $id delay]
        set check [dict get $measured $id check]
        puts $text [format "%-46s %-16s %12.1f %12.1f %12.1f %9d" $id [dict get $group type] [dict get $base slack] \
            [dict get $delay slack] [dict get $check slack] [dict get $check endpoints]]
        puts $csv [join [list "\"$id\"" $section [dict get $group type] $ratio [format %.2f [dict get $base slack]] \
            [format %.2f [dict get $delay slack]] [format %.2f [dict get $check slack]] [dict get $check endpoints] \
            "\"[dict get $check start]\"" "\"[dict get $check end]\""] ,]
    }
}
close $csv
close $text
puts "sram_whatif: $reports/sram_whatif.csv, $reports/sram_whatif.txt and $worst_report written"
