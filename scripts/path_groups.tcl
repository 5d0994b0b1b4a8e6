# Path groups, setup at SS and hold at FF

source [file join [file dirname [info script]] timing_groups.tcl]

set results [require_env RESULTS_DIR]
set sdc [require_env TIMING_SDC]
set reports [require_env TIMING_REPORTS]
set corner [lindex [require_env CORNERS] 0]
switch $corner {
    slow { set delay max; set check setup }
    fast { set delay min; set check hold }
    default { fail "corner $corner: run with CORNERS=slow or CORNERS=fast" }
}
if {[llength $::env(CORNERS)] != 1} {
    fail "one corner a session, not $::env(CORNERS)"
}
file mkdir $reports
puts "path_groups: $check at $corner on $results"

# Optional extra groups
if {[info exists ::env(PATH_GROUPS_EXTRA)] && $::env(PATH_GROUPS_EXTRA) ne ""} {
    require_file $::env(PATH_GROUPS_EXTRA) "extra groups"
    source $::env(PATH_GROUPS_EXTRA)
}

if {[info exists ::env(PATH_GROUPS_STAGE)] && $::env(PATH_GROUPS_STAGE) eq "placed"} {
    load_placed $results $sdc
} else {
    load_routed $results $sdc
}
check_macros
set groups [resolve_groups]

# Whole block first, for comparison with the routed report
set everything [dict create id all kind group type {} label "Every path" arguments {}]
set groups [linsert $groups 0 $everything]

# Measure each group
set worst_report $reports/path_groups_$corner.rpt
close [open $worst_report w]
set table $reports/path_groups_$corner.csv
set stream [open $table w]
puts $stream "# [database_stamp $results]"
puts $stream "id,kind,slack_ps,endpoints,logic_depth,startpoint,endpoint"
foreach group $groups {
    set id [dict get $group id]
    set result [measure_group $group $delay]
    puts [format "path_groups: %-40s %s %8.1f ps  %6d endpoints  depth %3d  %s -> %s" $id $check \
        [dict get $result slack] [dict get $result endpoints] [dict get $result depth] \
        [dict get $result start] [dict get $result end]]
    puts $stream [join [list "\"$id\"" [dict get $group kind] [format %.2f [dict get $result slack]] \
        [dict get $result endpoints] [dict get $result depth] \
        "\"[dict get $result start]\"" "\"[dict get $result end]\""] ,]
    report_worst $group $result $delay "$id: [dict get $group label]" $worst_report
}
close $stream
puts "path_groups: $table and $worst_report written"

# The hold session joins both corners into one table
if {$corner ne "fast"} {
    exit 0
}

proc read_table {path stamp} {
    require_file $path "table"
    set stream [open $path]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $lines 0] ne "# $stamp"} {
        fail "$path comes from another database: [lindex $lines 0]"
    }
    set rows {}
    foreach line [lrange $lines 2 end] {
        if {![regexp {^"([^"]*)",(\w+),([-0-9.]+),(\d+),(\d+),"([^"]*)","([^"]*)"$} $line -> id kind slack endpoints depth start end]} {
            fail "unparsed line in $path: $line"
        }
        dict set rows $id [dict create kind $kind slack $slack endpoints $endpoints depth $depth start $start end $end]
    }
    return $rows
}

set stamp [database_stamp $results]
set setup [read_table $reports/path_groups_slow.csv $stamp]
set hold [read_table $reports/path_groups_fast.csv $stamp]
if {[lsort [dict keys $setup]] ne [lsort [dict keys $hold]]} {
    fail "the SS and FF tables list different groups"
}

set labels {}
foreach group $groups {
    dict set labels [dict get $group id] [dict get $group label]
}

set csv [open $reports/path_groups.csv w]
set text [open $reports/path_groups.txt w]
puts $csv "id,kind,label,setup_ss_ps,endpoints_ss,logic_depth,hold_ff_ps,endpoints_ff,setup_startpoint,setup_endpoint,hold_startpoint,hold_endpoint"
set timing "propagated clocks, SPEF"
if {[info exists ::env(PATH_GROUPS_STAGE)] && $::env(PATH_GROUPS_STAGE) eq "placed"} {
    set timing "ideal clocks, wires estimated from placement"
}
puts $text "Path groups on $results (functional mode, $timing)"
puts $text "Setup at SS and hold at FF, each in a session of its own. Depth counts the cells between launch and capture on the worst setup path."
foreach {section heading} {group "Groups" macro "Paths out of and into each SRAM instance"} {
    puts $text "\n$heading\n"
    puts $text [format "%-46s %10s %9s %5s %10s %9s" Group "Setup SS" Endpoints Depth "Hold FF" Endpoints]
    foreach group $groups {
        set id [dict get $group id]
        set row_kind [dict get $setup $id kind]
        if {($section eq "macro") != ($row_kind eq "macro")} {
            continue
        }
        set up [dict get $setup $id]
        set down [dict get $hold $id]
        puts $text [format "%-46s %10.1f %9d %5d %10.1f %9d" $id [dict get $up slack] [dict get $up endpoints] \
            [dict get $up depth] [dict get $down slack] [dict get $down endpoints]]
        puts $csv [join [list "\"$id\"" $row_kind "\"[dict get $labels $id]\"" [dict get $up slack] [dict get $up endpoints] \
            [dict get $up depth] [dict get $down slack] [dict get $down endpoints] "\"[dict get $up start]\"" \
            "\"[dict get $up end]\"" "\"[dict get $down start]\"" "\"[dict get $down end]\""] ,]
    }
}
puts $text "\nGroup labels\n"
foreach group $groups {
    if {[dict get $group kind] ne "macro"} {
        puts $text [format "%-22s %s" [dict get $group id] [dict get $group label]]
    }
}
close $csv
close $text
puts "path_groups: $reports/path_groups.csv and $reports/path_groups.txt written"
