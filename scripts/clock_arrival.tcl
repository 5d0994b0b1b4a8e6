# Clock arrival at the port budgets' reference registers

# One mode and one corner a session, as in sign-off: HANDOFF_MODE, HANDOFF_CORNER (SS or FF),
# HANDOFF_DEF, HANDOFF_SPEF, and HANDOFF_TABLE for the result.
foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_DEF HANDOFF_SPEF HANDOFF_TABLE} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set mode $::env(HANDOFF_MODE)
set corner_name $::env(HANDOFF_CORNER)
source [file dirname [info script]]/corner_views.tcl

# Read the routed layout with this corner's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
foreach view $corner_views {
    read_liberty $view
}
set started [clock seconds]
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
puts "arrival: $mode at $corner_name on $::env(HANDOFF_DEF), read in [expr {[clock seconds] - $started}] s"

# Constrain as sign-off does, with the tree built; the first at_mean_arrival propagates every clock
set ::clock_tree_built 1
if {[info exists ::env(CORE_PERIOD)]} {
    set ::CORE_PERIOD $::env(CORE_PERIOD)
}
source constraints/porrima_$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
puts "arrival: constraints read after [expr {[clock seconds] - $started}] s"

# Take the reference registers that the constraints chose from their own variables, so that the slow
# search for the mean runs only as often as the constraints ask for it.
set references {}
foreach variable [info globals] {
    if {[array exists ::$variable] || [catch {llength [set ::$variable]} count] || $count != 4} continue
    lassign [set ::$variable] clock_word clock pin_word pin
    if {$clock_word ne "-clock" || $pin_word ne "-reference_pin"} continue
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        puts "FAIL $clock has two reference registers"
        exit 1
    }
    dict set references $clock $pin
}
if {![dict size $references]} {
    puts "FAIL constraints/porrima_$mode.sdc names no reference register"
    exit 1
}

# The earliest or latest rise of the clock itself at a pin; data that also reaches it is left out.
# Asking for the pin's arrival first times the design up to that pin and no further.
proc rise_arrival {pin clock side} {
    get_property $pin arrival_${side}_rise
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "\\m$clock \\^ \\(clock prop\\)" [$path tag]]} {
            lappend found [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {![llength $found]} {
        puts "FAIL $clock does not reach [get_full_name $pin]"
        exit 1
    }
    return [tcl::mathfunc::$side {*}$found]
}

# Record each reference register with its early and late rise arrival
set table [open $::env(HANDOFF_TABLE) w]
dict for {clock pin} $references {
    set line [list $mode $corner_name $clock [get_full_name $pin] \
        [format %.2f [rise_arrival $pin $clock min]] [format %.2f [rise_arrival $pin $clock max]]]
    puts $table $line
    puts "arrival: $line"
}
close $table
puts "arrival: done after [expr {[clock seconds] - $started}] s"
