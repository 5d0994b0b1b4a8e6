# Clock insertion delay and skew

source [file join [file dirname [info script]] clock_sinks.tcl]

set insertion_clock [lindex $clock_names 0]
set insertion_limit 350.0
set failures 0

# insertion delay: latest arrival at any sink of the first clock
set latest -1e9
set latest_pin ""
dict for {pin sink} $sinks {
    lassign $sink clock kind late
    if {$clock eq $insertion_clock && $late > $latest} {
        set latest $late
        set latest_pin $pin
    }
}
puts [format "latest %s arrival %.1f ps at %s" $insertion_clock $latest $latest_pin]
puts [format "FIGURE core_clk_insertion_ps %.1f" $latest]
if {$latest > $insertion_limit} {
    puts [format "FAIL insertion delay %.1f ps is over %.0f ps" $latest $insertion_limit]
    incr failures
}

# skew among the flip-flops outside the schedule, both clocks together
set early_pin ""
set late_pin ""
set scheduled 0
dict for {pin sink} $sinks {
    lassign $sink clock kind late
    if {$kind ne "flop"} {
        continue
    }
    if {[llength [listed_rows $pin]]} {
        incr scheduled
        continue
    }
    if {$early_pin eq "" || $late < [lindex [dict get $sinks $early_pin] 2]} {
        set early_pin $pin
    }
    if {$late_pin eq "" || $late > [lindex [dict get $sinks $late_pin] 2]} {
        set late_pin $pin
    }
}
set first [lindex [dict get $sinks $early_pin] 2]
set last [lindex [dict get $sinks $late_pin] 2]
set skew [expr {$last - $first}]
puts "$scheduled flip-flop(s) left out by the offset table"
puts [format "earliest flip-flop %.1f ps at %s" $first $early_pin]
puts [format "latest flip-flop %.1f ps at %s" $last $late_pin]
puts [format "FIGURE unscheduled_skew_ps %.1f" $skew]
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps is over %.0f ps" $skew $skew_limit]
    incr failures
}

if {$failures} {
    puts "FAIL check_clock_tree"
    exit 1
}
puts "PASS check_clock_tree"
