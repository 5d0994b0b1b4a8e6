# Clock arrivals for integration, one corner

source [file join [file dirname [info script]] clock_sinks.tcl]

# Report each clock's earliest, mean and latest sink, flip-flops and SRAM clock pins apart
puts "clock arrivals at $timing_corner, late (max) arrival at each register clock pin"
foreach clock_name $clock_names {
    foreach kind {flop sram} {
        set count 0
        set total 0.0
        set first ""
        set last ""
        dict for {pin sink} $sinks {
            lassign $sink clock sink_kind late
            if {$clock ne $clock_name || $sink_kind ne $kind} {
                continue
            }
            incr count
            set total [expr {$total + $late}]
            if {$first eq "" || $late < [lindex [dict get $sinks $first] 2]} {
                set first $pin
            }
            if {$last eq "" || $late > [lindex [dict get $sinks $last] 2]} {
                set last $pin
            }
        }
        if {!$count} {
            continue
        }
        puts [format "ARRIVAL %s %s %s count %d earliest %.1f mean %.1f latest %.1f" $timing_corner $clock_name $kind $count \
            [lindex [dict get $sinks $first] 2] [expr {$total / $count}] [lindex [dict get $sinks $last] 2]]
        puts "  earliest at $first"
        puts "  latest at $last"
    }
}
