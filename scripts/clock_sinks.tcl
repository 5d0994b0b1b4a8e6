# Clock arrivals at the register sinks, SS corner

package require csv

set with_timing 1
set timing_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
source [file join [file dirname [info script]] read_layout.tcl]

set clock_names [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : {core_clk cfg_clk}}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : {constraints/porrima_func.sdc}}]
set offset_file [expr {[info exists ::env(OFFSET_TABLE)] ? $::env(OFFSET_TABLE) : {signoff/offsets.csv}}]
set merge_instance [expr {[info exists ::env(MERGE_INSTANCE)] ? $::env(MERGE_INSTANCE) : {u_back.u_merge}}]
set skew_limit 80.0

# constraints, with the tree taken as built
foreach file [list $sdc_file $offset_file] {
    if {![file readable $file]} {
        puts "FAIL can't read $file"
        exit 2
    }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take the routed parasitics where the flow wrote them, else estimate them from placement.
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $::env(CHECK_DEF)].spef"}]
if {[file readable $spef_file]} {
    puts "reading parasitics $spef_file"
    read_spef $spef_file
} else {
    puts "no parasitics at $spef_file, estimating them from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# read the offset table
set offsets {}
set reader [open $offset_file]
set header {}
while {[gets $reader line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
        continue
    }
    set fields [csv::split $line]
    if {![llength $header]} {
        set header $fields
        if {[lrange $header 0 1] ne {pin_pattern offset_ps}} {
            puts "FAIL $offset_file: header must begin with pin_pattern,offset_ps"
            exit 2
        }
        continue
    }
    lassign $fields pattern offset
    if {$pattern eq "" || ![string is double -strict $offset]} {
        puts "FAIL $offset_file: can't read the row '$line'"
        exit 2
    }
    lappend offsets [list $pattern $offset]
}
close $reader
if {![llength $header]} {
    puts "FAIL $offset_file has no header"
    exit 2
}
puts "offset table $offset_file: [llength $offsets] row(s)"

# Collect each rising-edge register clock pin with its late and early arrival.
# sinks: pin {clock kind late early instance}, kind flop or sram
set sinks {}
foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        puts "FAIL no clock $clock_name in $sdc_file"
        exit 2
    }
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [$pin instance]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            puts "FAIL [get_full_name $pin] has no arrival from $clock_name"
            exit 2
        }
        set kind [expr {[get_property $instance ref_name] in $sram_masters ? "sram" : "flop"}]
        dict set sinks [get_full_name $pin] [list $clock_name $kind $late $early [get_full_name $instance]]
        incr count
    }
    puts "$clock_name: $count register clock pins"
    if {!$count} {
        puts "FAIL no sinks found on $clock_name"
        exit 2
    }
}

# Return the offset rows whose pattern matches a pin.
proc listed_rows {pin} {
    global offsets
    set rows {}
    foreach row $offsets {
        if {[string match [lindex $row 0] $pin]} {
            lappend rows $row
        }
    }
    return $rows
}

# nominal arrival: median of the flip-flops outside the schedule
set unscheduled {}
dict for {pin sink} $sinks {
    if {[lindex $sink 1] eq "flop" && ![llength [listed_rows $pin]]} {
        lappend unscheduled [lindex $sink 2]
    }
}
if {![llength $unscheduled]} {
    puts "FAIL no flip-flops outside the schedule"
    exit 2
}
set sorted [lsort -real $unscheduled]
set middle [expr {[llength $sorted] / 2}]
if {[llength $sorted] % 2} {
    set nominal [lindex $sorted $middle]
} else {
    set nominal [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}
puts [format "%d flip-flops outside the schedule, nominal (median late) arrival %.1f ps" [llength $sorted] $nominal]
