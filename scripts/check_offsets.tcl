# Offset table against the layout

source [file join [file dirname [info script]] clock_sinks.tcl]

set offset_limit 120.0
# The table gives offsets to 5 ps from the clock tree stage, and routing moves arrivals by a few ps.
set offset_tolerance 10.0
set failures 0
proc miss {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# each row: allowed pins only, offset within limit, arrivals as listed
set largest 0.0
set scheduled_pins 0
foreach row $offsets {
    lassign $row pattern offset
    if {abs($offset) > $offset_limit} {
        miss [format "%s: offset %+.0f ps is beyond %.0f ps" $pattern $offset $offset_limit]
    }
    set matched 0
    set wrong 0
    set worst 0.0
    dict for {pin sink} $sinks {
        if {![string match $pattern $pin]} {
            continue
        }
        lassign $sink clock kind late early instance
        incr matched
        set measured [expr {$late - $nominal}]
        set error [expr {$measured - $offset}]
        set problems {}
        if {[llength [listed_rows $pin]] > 1} {
            lappend problems "listed by more than one row"
        }
        if {$kind eq "flop" && ![string match "${merge_instance}\[./\]*" $instance]} {
            lappend problems "neither an SRAM clock pin nor a merge-loop flip-flop under $merge_instance"
        }
        if {abs($error) > $offset_tolerance} {
            lappend problems [format "measured %+.1f ps" $measured]
        }
        if {[llength $problems]} {
            incr wrong
            if {$wrong <= 5} {
                puts "  $pin: [join $problems {, }]"
            }
        }
        if {abs($error) > abs($worst)} {
            set worst $error
        }
        set largest [expr {max($largest, abs($measured))}]
    }
    if {!$matched} {
        miss "$pattern matches no register clock pin"
    }
    if {$wrong} {
        miss [format "%s: %d of %d pin(s) don't fit the listed %+.0f ps within %.0f ps, or may not carry an offset" \
            $pattern $wrong $matched $offset $offset_tolerance]
    }
    incr scheduled_pins $matched
    puts [format "row %s: %+.0f ps listed, %d pin(s), worst difference %+.1f ps" $pattern $offset $matched $worst]
}

# every sink left out of the table stays near the nominal arrival
set unlisted_worst 0.0
set unlisted_pin ""
set off_nominal 0
dict for {pin sink} $sinks {
    if {[llength [listed_rows $pin]]} {
        continue
    }
    set gap [expr {[lindex $sink 2] - $nominal}]
    if {abs($gap) > abs($unlisted_worst)} {
        set unlisted_worst $gap
        set unlisted_pin $pin
    }
    if {abs($gap) > $skew_limit} {
        incr off_nominal
        if {$off_nominal <= 10} {
            puts [format "  unlisted %s (%s) %+.1f ps off nominal" $pin [lindex $sink 1] $gap]
        }
    }
}
if {$off_nominal} {
    miss [format "%d unlisted sink(s) more than %.0f ps off nominal" $off_nominal $skew_limit]
}

puts [format "FIGURE nominal_arrival_ps %.1f" $nominal]
puts "FIGURE scheduled_offsets [llength $offsets]"
puts "FIGURE scheduled_pins $scheduled_pins"
puts [format "FIGURE scheduled_offset_max_ps %.1f" $largest]
puts [format "FIGURE unlisted_off_nominal_ps %.1f" $unlisted_worst]
puts "largest unlisted gap at $unlisted_pin"

if {$failures} {
    puts "FAIL check_offsets: $failures mismatch(es)"
    exit 1
}
puts "PASS check_offsets"
