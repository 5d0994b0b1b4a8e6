# Stand-alone constraints of one mode and corner

if {[llength $argv] != 7 || [lindex $argv 1] ni {SS FF}} {
    puts "usage: tclsh scripts/write_handoff_sdc.tcl MODE SS|FF SOURCE_SDC ARRIVALS DEF SPEF OUTPUT"
    exit 2
}
lassign $argv mode corner source_sdc table def spef output

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Read this corner's arrivals
set arrivals {}
set file [open $table]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 6} {
        fail "$table: can't read '$line'"
    }
    lassign $line table_mode table_corner clock pin early late
    if {$table_mode ne $mode || $table_corner ne $corner} {
        fail "$table holds $table_mode at $table_corner, not $mode at $corner"
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "$table: can't read '$line'"
    }
    dict set arrivals $clock [list $pin $early $late]
}
close $file
if {![dict size $arrivals]} {
    fail "$table holds no arrival"
}
puts "sdc: $mode at $corner, arrivals of [join [dict keys $arrivals] {, }]"

# Split the source into whole commands, comments kept
set file [open $source_sdc]
set commands {}
set pending ""
foreach line [split [string trimright [read $file] \n] \n] {
    append pending $line
    if {[info complete $pending]} {
        lappend commands $pending
        set pending ""
    } else {
        append pending \n
    }
}
close $file
if {$pending ne ""} {
    fail "$source_sdc ends inside a command"
}

# Stand-ins for the timer's commands. An object query returns the mark \x01 and at_mean_arrival
# returns its clock behind the mark \x02, so that each word can be told apart by its value.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
    all_clocks all_registers}
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check set_input_delay
    set_output_delay set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_timing_derate set_driving_cell set_load set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_units current_design group_path}
proc make_reader {} {
    set reader [interp create]
    $reader eval {
        proc unknown {args} { error "not an SDC command: [lindex $args 0]" }
        proc source {path} {
            if {![string match */signoff/sdc.tcl $path]} { error "sources $path" }
        }
        proc at_mean_arrival {clock} { list -clock $clock -reference_pin \x02$clock }
        proc mean_clock_arrival {args} { error "mean_clock_arrival gives a number that differs by corner" }
    }
    foreach command $::object_queries {
        $reader eval [list proc $command args {return \x01}]
    }
    foreach command $::sdc_commands {
        $reader eval [list proc $command args {}]
    }
    return $reader
}
set reader [make_reader]

# Note the outside variables read
$reader eval {
    set read_variables {}
    trace add variable ::env read {apply {{name element op} {
        if {$element ne ""} { dict set ::read_variables $element $::env($element) }
    }}}
}
set own_globals [$reader eval {info globals}]

# Give the source the period that sign-off gives it
if {[info exists env(CORE_PERIOD)]} {
    $reader eval [list set CORE_PERIOD $env(CORE_PERIOD)]
    $reader eval {trace add variable ::CORE_PERIOD read {apply {{args} { dict set ::read_variables CORE_PERIOD $::CORE_PERIOD }}}}
}

# List the variables that the source set
proc scalars {reader} {
    set found {}
    foreach name [$reader eval {info globals}] {
        if {$name in $::own_globals || [$reader eval [list array exists ::$name]]} continue
        dict set found $name [$reader eval [list set ::$name]]
    }
    return $found
}

# Split a command into words
proc words_of {command} {
    set command [regsub -all {\\\n\s*} $command " "]
    set words {}
    set start -1
    foreach range [regexp -all -inline -indices {\S+} $command] {
        lassign $range first last
        if {$start < 0} { set start $first }
        set word [string range $command $start $last]
        if {[info complete $word]} {
            lappend words $word
            set start -1
        }
    }
    return $words
}

# Round a computed number
proc number {value} {
    if {![string is double -strict $value] || [string is entier -strict $value]} { return $value }
    string trimright [string trimright [format %.4f $value] 0] .
}

# Carry a word over as written, unless it takes its value from a variable or a command that the
# output won't have; such a word is written as its value.
proc carried {word values} {
    if {![regexp {[$\[]} $word] || [string first \x01 $values] >= 0} { return $word }
    if {[string match "{\\*}*" $word]} {
        return [join [lmap value $values { list [number $value] }]]
    }
    list [number [lindex $values 0]]
}

# Rewrite each command
set body {}
set budgets 0
set resolved 0
foreach command $commands {
    set text [string trim $command]
    if {$text eq "" || [string index $text 0] eq "#"} {
        lappend body $command
        continue
    }
    set words [words_of $text]
    set name [lindex $words 0]
    set before [scalars $reader]
    if {[catch {$reader eval $command} message]} {
        fail "$source_sdc: can't read '$text': $message"
    }

    # Drop the budget procedures
    if {$name eq "source"} continue

    # Drop a reference register, keep an object query as written and write any other variable by its value
    if {$name ni $sdc_commands} {
        dict for {variable value} [scalars $reader] {
            if {[dict exists $before $variable] && [dict get $before $variable] eq $value} continue
            if {[string first \x02 $value] >= 0} continue
            set plain [expr {$name eq "set" && [llength $words] == 3 && [lindex $words 1] eq $variable}]
            if {$plain && ([string first \x01 $value] >= 0 || ![regexp {[$\[]} [lindex $words 2]])} {
                lappend body $command
            } elseif {[string first \x01 $value] >= 0} {
                fail "$source_sdc: can't carry \$$variable over from '$text'"
            } else {
                lappend body "set $variable [list [number $value]]"
                incr resolved
            }
        }
        continue
    }

    # Write a timer command word by word
    set out {}
    set clock ""
    set changed 0
    foreach word [lrange $words 1 end] {
        if {[catch {$reader eval "list $word"} values]} {
            fail "$source_sdc: can't read '$word' in '$text': $values"
        }
        if {[string first \x02 $values] >= 0} {
            set clock [string range [lindex $values 3] 1 end]
            continue
        }
        set written [carried $word $values]
        if {$written ne $word} { set changed 1 }
        lappend out $written
    }
    if {$clock eq ""} {
        if {$changed} {
            lappend body [join [concat $name $out]]
            incr resolved
        } else {
            lappend body $command
        }
        continue
    }

    # Count the budget from the clock port
    if {$name ni {set_input_delay set_output_delay}} {
        fail "$source_sdc: a reference register only serves a port delay: $text"
    }
    if {![dict exists $arrivals $clock]} {
        fail "no $corner arrival of $clock for '$text'"
    }
    set sides [lsearch -all -regexp $out {^-(max|min)$}]
    set at [expr {[lindex $sides 0] + 1}]
    if {[llength $sides] != 1 || ![string is double -strict [lindex $out $at]]} {
        fail "a budget needs exactly one -max or -min with a number: $text"
    }
    lassign [dict get $arrivals $clock] pin early late
    set arrival [expr {[lindex $out $at-1] eq "-max" ? $late : $early}]
    set budget [lindex $out $at]
    lset out $at [format %.1f [expr {$name eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]]
    lappend body [join [concat $name -clock $clock $out]]
    incr budgets
}
set variables [$reader eval {set read_variables}]
interp delete $reader
if {!$budgets} {
    fail "$source_sdc holds no budget against at_mean_arrival"
}

# Propagate the clocks, which the arrivals above assume
if {![regexp {set_propagated_clock} [join $body \n]]} {
    lappend body "" "# clocks through the routed tree" {set_propagated_clock [all_clocks]}
}

# Check that the output stands alone
set checker [make_reader]
$checker eval {
    array unset ::env
    rename at_mean_arrival {}
    proc source {path} { error "sources $path" }
}
if {[catch {$checker eval [join $body \n]} message]} {
    fail "the output would not stand alone: $message"
}
interp delete $checker

# Add the header
if {![string match "#*" [lindex $body 0]]} {
    fail "$source_sdc does not begin with a title comment"
}
set def_sum [string range [lindex [exec sha256sum $def] 0] 0 15]
set spef_sum [string range [lindex [exec sha256sum $spef] 0] 0 15]
set header [list "[lindex $body 0], $corner corner" \
    "# Generated by scripts/write_handoff_sdc.tcl (make handoff) from $source_sdc, sourcing nothing."]
foreach {variable value} $variables {
    lappend header "# Read with $variable = $value."
}
lappend header \
    "# Clock arrivals measured at $corner on the routed database [file tail $def] (sha256 $def_sum)" \
    "# with its parasitics [file tail $spef] (sha256 $spef_sum)." \
    "#" \
    "# Sign-off counts each port budget from the mean clock arrival at the registers, at one" \
    "# reference register near the mean. Here every budget counts from the clock port instead:" \
    "# an input delay is the budget plus that register's arrival, an output delay the budget minus it." \
    "# Every delay here holds the arrival at $corner, the late one in a -max delay and the early one" \
    "# in a -min delay, so the file serves setup and hold at $corner alike. Time any other corner" \
    "# with the file of that corner. The arrivals at $corner, in ps:" \
    "#" \
    [format "#   %-9s %-60s %7s %7s" clock "reference register" early late]
foreach clock [lsort [dict keys $arrivals]] {
    lassign [dict get $arrivals $clock] pin early late
    lappend header [format "#   %-9s %-60s %7.1f %7.1f" $clock $pin $early $late]
}

# Write the file
set file [open $output w]
puts $file [join [concat $header [lrange $body 1 end]] \n]
close $file
puts "sdc: $output written, $budgets port budgets as plain numbers, $resolved commands written with their values"
