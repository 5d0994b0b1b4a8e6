# Offset rows at their own offset and at the nominal arrival

source [file join [file dirname [info script]] timing_groups.tcl]

set results [require_env RESULTS_DIR]
set sdc [require_env TIMING_SDC]
set reports [require_env TIMING_REPORTS]
set table [require_env OFFSET_TABLE]
if {$::env(CORNERS) ne "slow"} {
    fail "offset rows are read at SS alone, not $::env(CORNERS)"
}
require_file $table "offset table"
load_routed $results $sdc

# Read the rows
set rows {}
set reader [open $table]
while {[gets $reader line] >= 0} {
    if {[string match "#*" $line] || [string match "pin_pattern,*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend rows [lindex [split $line ,] 0]
}
close $reader
if {![llength $rows]} {
    fail "$table has no rows"
}

# Find the nominal arrival, the median late arrival of the flip-flops outside the table
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    set listed 0
    foreach pattern $rows {
        if {[string match $pattern [get_full_name $pin]]} {
            set listed 1
        }
    }
    if {!$listed} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
set nominal [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "offset_rows: nominal arrival %.1f ps over %d flip-flops" $nominal [llength $arrivals]]

proc worst_setup {args} {
    set paths [find_timing_paths {*}$args -path_delay max]
    if {![llength $paths]} {
        fail "no path $args"
    }
    return [get_property [lindex $paths 0] slack]
}

# Read each pin as built, then moved back to the nominal arrival
# The move is an assigned delay on the pin's last clock wire, so both readings share one netlist, placement and routing.
set report [open $reports/offset_rows.txt w]
puts $report [format "%-50s %9s %12s %12s %12s %12s" Pin Offset "In nominal" "In built" "Out nominal" "Out built"]
foreach pattern $rows {
    set pins [get_pins -quiet -hierarchical $pattern]
    if {![llength $pins]} {
        fail "$pattern matches no pin"
    }
    foreach pin $pins {
        set instance [get_full_name [$pin instance]]
        set inputs {}
        foreach other [get_pins $instance/*] {
            if {[get_property $other direction] eq "input" && [get_full_name $other] ne [get_full_name $pin]} {
                lappend inputs $other
            }
        }
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            fail "no clock driver found for [get_full_name $pin]"
        }
        set wire [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
        set offset [expr {[get_property $pin arrival_max_rise] - $nominal}]
        set built_in [worst_setup -to $inputs]
        set built_out [worst_setup -from $pin]
        set assigned [expr {$wire - $offset}]
        for {set step 0} {$step < 4} {incr step} {
            set_assigned_delay -net -from $driver -to $pin -max -rise -fall $assigned
            set moved [expr {[get_property $pin arrival_max_rise] - $nominal}]
            if {abs($moved) <= 0.5} {
                break
            }
            set assigned [expr {$assigned - $moved}]
        }
        if {abs($moved) > 0.5} {
            fail "[get_full_name $pin] stays [format %.1f $moved] ps off the nominal arrival after the move"
        }
        set nominal_in [worst_setup -to $inputs]
        set nominal_out [worst_setup -from $pin]
        set_assigned_delay -net -from $driver -to $pin -max -rise -fall $wire
        puts $report [format "%-50s %+9.1f %+12.1f %+12.1f %+12.1f %+12.1f" \
            [get_full_name $pin] $offset $nominal_in $built_in $nominal_out $built_out]
    }
}
close $report
puts "offset_rows: done"
