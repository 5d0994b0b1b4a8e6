# Hold-buffer share of the standard-cell area

source [file join [file dirname [info script]] read_layout.tcl]

set hold_limit 10.0

# Hold repair names each buffer it inserts "hold" and a number (hold194), and a later resize keeps the name.
# Standard-cell area counts taps and every logic cell, but no fill or decap.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set strangers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB)} $name]} {
            lappend strangers "[$inst getName] ($name)"
        }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    puts "FAIL no standard cells found"
    exit 2
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%d hold buffers, %.1f um2 of %.1f um2 standard-cell area" $hold_count $hold_area $cell_area]
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]

set failures 0
if {[llength $strangers]} {
    puts "FAIL the hold-buffer name rule matches cells that are no buffers: [lrange $strangers 0 9]"
    incr failures
}
if {$share >= $hold_limit} {
    puts [format "FAIL hold buffers take %.2f%%, the limit is under %.0f%%" $share $hold_limit]
    incr failures
}

if {$failures} {
    puts "FAIL check_hold_share"
    exit 1
}
puts "PASS check_hold_share"
