# Hand-off view check

# tclsh scripts/check_handoff.tcl HANDOFF DEF
# Reads the netlist, the abstract LEF, the Liberty views and the constraints in HANDOFF, and the die,
# macros and supply straps of the routed DEF. Prints a FAIL line for each problem, exit 1 on any.
set compare [expr {[llength $argv] == 3 && [lindex $argv 0] eq "--compare"}]
if {!$compare && ([llength $argv] != 2 || [string match -* [lindex $argv 0]])} {
    puts "usage: tclsh scripts/check_handoff.tcl HANDOFF DEF"
    puts "       tclsh scripts/check_handoff.tcl --compare OTHER_HANDOFF HANDOFF"
    exit 2
}
set project [file dirname [file dirname [file normalize [info script]]]]
set views {
    func slow porrima_func_slow.lib ss
    func fast porrima_func_fast.lib ff
    shift slow porrima_shift_slow.lib ss
    shift fast porrima_shift_fast.lib ff
}
set failures 0
set notes 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc note {message} {
    incr ::notes
    puts "  exception: $message"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Match an SDC or floorplan pattern, in which brackets are literal
proc matches {pattern name} {
    string match [string map {[ \\[ ] \\]} $pattern] $name
}

# Abstract: macro, outline, pins with their shapes as {layer x0 y0 x1 y1}, obstructions by layer, and
# each line that is none of these
proc read_lef {path} {
    set lef [dict create macro "" class "" foreign "" origin "" size {} units ""]
    set pins {}
    set obstructions {}
    set unread {}
    set pin ""
    set layer ""
    set in_obs 0
    set number 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        incr number
        set text [string trim [string trimright [string trim $line] ";"]]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        regexp {^(\S+)\s*(.*)$} $text -> word rest
        switch -- $word {
            VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - SYMMETRY - SITE - PORT {}
            DATABASE { dict set lef units $rest }
            MACRO { dict set lef macro $rest }
            CLASS { dict set lef class $rest }
            FOREIGN { dict set lef foreign $rest }
            ORIGIN { dict set lef origin $rest }
            SIZE {
                if {[regexp {^([0-9.]+)\s+BY\s+([0-9.]+)$} $rest -> width height]} {
                    dict set lef size [list $width $height]
                } else {
                    lappend unread "$number: $text"
                }
            }
            PIN {
                set pin $rest
                dict set pins $pin [dict create direction "" use SIGNAL rects {}]
            }
            DIRECTION - USE {
                if {$pin eq ""} {
                    lappend unread "$number: $text"
                } else {
                    dict set pins $pin [string tolower $word] [expr {$word eq "USE" ? $rest : [string tolower $rest]}]
                }
            }
            LAYER { set layer $rest }
            RECT {
                set rest [regexp -all -inline {\S+} $rest]
                set rect [list $layer {*}$rest]
                if {[llength $rest] != 4 || 0 in [lmap value $rest { string is double -strict $value }]} {
                    lappend unread "$number: $text"
                } elseif {$pin ne ""} {
                    dict set pins $pin rects [concat [dict get $pins $pin rects] [list $rect]]
                } elseif {$in_obs} {
                    dict lappend obstructions $layer $rest
                } else {
                    lappend unread "$number: $text"
                }
            }
            OBS {
                set in_obs 1
                set pin ""
            }
            END {
                if {$pin ne "" && $rest eq $pin} {
                    set pin ""
                } elseif {$rest eq "" && $pin eq ""} {
                    set in_obs 0
                }
            }
            default { lappend unread "$number: $text" }
        }
    }
    close $file
    dict set lef pins $pins
    dict set lef obstructions $obstructions
    dict set lef unread $unread
    return $lef
}

# Compare the abstract with that of another hand-off, which must drop into the same place
if {$compare} {
    lassign $argv option other handoff
    foreach folder [list $handoff $other] {
        if {![file readable $folder/porrima.lef]} {
            puts "FAIL $folder/porrima.lef is missing"
            exit 1
        }
    }
    set ours [read_lef $handoff/porrima.lef]
    set theirs [read_lef $other/porrima.lef]
    puts "compare porrima.lef of $handoff with that of $other"
    foreach {folder lef} [list $handoff $ours $other $theirs] {
        foreach line [dict get $lef unread] { fail "$folder/porrima.lef: can't read line $line" }
        if {![dict size [dict get $lef pins]] || [llength [dict get $lef size]] != 2} {
            fail "$folder/porrima.lef: no pins or no size"
        }
    }

    # Compare the macro, units, outline and origin
    foreach key {macro class units foreign origin size} {
        set mine [dict get $ours $key]
        set yours [dict get $theirs $key]
        set same [expr {[llength $mine] == [llength $yours]}]
        foreach a $mine b $yours {
            if {[string is double -strict $a] && [string is double -strict $b] ? abs($a - $b) > 0.0005 : $a ne $b} { set same 0 }
        }
        if {!$same} {
            fail "porrima.lef: $key is '$mine' in $handoff, '$yours' in $other"
        } else {
            set shown [expr {$key eq "size" ? [join $mine " by "] : $mine}]
            puts "  $key: [expr {$mine eq "" ? "none in either" : "$shown in both"}]"
        }
    }

    # Compare the pins by name, direction, use and shapes
    set names [lsort -unique [concat [dict keys [dict get $ours pins]] [dict keys [dict get $theirs pins]]]]
    set shapes 0
    set layers {}
    foreach name $names {
        set found {}
        foreach {folder lef} [list $handoff $ours $other $theirs] {
            if {![dict exists $lef pins $name]} {
                fail "porrima.lef: pin $name is missing in $folder"
                continue
            }
            set pin [dict get $lef pins $name]
            set rects [lsort [lmap rect [dict get $pin rects] {
                lassign $rect layer xa ya xb yb
                format "%s %.3f %.3f %.3f %.3f" $layer $xa $ya $xb $yb
            }]]
            lappend found [list [dict get $pin direction] [dict get $pin use] $rects]
        }
        if {[llength $found] != 2} continue
        lassign $found mine yours
        foreach item {direction use} a [lrange $mine 0 1] b [lrange $yours 0 1] {
            if {$a ne $b} { fail "porrima.lef: pin $name is $item $a in $handoff, $b in $other" }
        }
        set only_mine [lmap rect [lindex $mine 2] { if {$rect in [lindex $yours 2]} continue; set rect }]
        set only_yours [lmap rect [lindex $yours 2] { if {$rect in [lindex $mine 2]} continue; set rect }]
        if {[llength $only_mine] || [llength $only_yours]} {
            fail "porrima.lef: pin $name has shapes [join $only_mine {, }] in $handoff only and [join $only_yours {, }] in $other only"
        }
        incr shapes [llength [lindex $mine 2]]
        foreach rect [lindex $mine 2] { dict incr layers [lindex $rect 0] }
    }
    puts "  pins: [llength $names] names, $shapes shapes on [join [lsort [dict keys $layers]] {, }], names, directions, uses, layers and rectangles compared"
    foreach {folder lef} [list $handoff $ours $other $theirs] {
        puts "  obstructions, not compared: [join [lsort -dictionary [dict keys [dict get $lef obstructions]]] {, }] in $folder"
    }
    if {$failures} {
        puts "handoff-compare: FAIL, $failures differences"
        exit 1
    }
    puts "handoff-compare: PASS, the two abstracts drop into the same place"
    exit 0
}
lassign $argv handoff def

# Stop at once where an input is missing, since nothing else can be judged
set sdc_files [lmap {mode corner file sdc_corner} $views { format porrima_%s_%s.sdc $mode $sdc_corner }]
foreach name [concat porrima.v porrima.lef $sdc_files [lmap {mode corner file sdc_corner} $views {set file}]] {
    if {![file readable $handoff/$name]} {
        puts "FAIL $handoff/$name is missing"
        exit 1
    }
}
foreach path [list $def $project/flow/pins.tcl $project/flow/pdn.tcl $project/flow/config.mk] {
    if {![file readable $path]} {
        puts "FAIL $path is missing"
        exit 1
    }
}

# Netlist: ports and the nets that instance pins connect to
set directions {}
set connected {}
set in_header 1
set file [open $handoff/porrima.v]
while {[gets $file line] >= 0} {
    if {$in_header && [regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction range high low names]} {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$range eq ""} {
                dict set directions $name $direction
                continue
            }
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set directions "$name\[$bit\]" $direction
            }
        }
        continue
    }
    if {$in_header && [regexp {^\s*wire\M} $line]} { set in_header 0 }
    if {[string first "." $line] < 0} continue
    foreach {match net} [regexp -all -inline {\.\w+\(\s*([^()\s]+)\s*\)} $line] {
        if {[dict exists $directions $net]} { dict set connected $net 1 }
    }
}
close $file
if {![dict size $directions]} {
    puts "FAIL $handoff/porrima.v: no port declarations"
    exit 1
}
set inputs [lsort [dict keys [dict filter $directions value input]]]
set outputs [lsort [dict keys [dict filter $directions value output]]]
set ports [lsort [dict keys $directions]]
puts "netlist porrima.v: [llength $ports] ports, [llength $inputs] inputs, [llength $outputs] outputs,\
    [dict size $connected] ports connected inside"
if {![llength $inputs] || ![llength $outputs] || [llength $ports] != [llength $inputs] + [llength $outputs]} {
    fail "porrima.v: expected only inputs and outputs, read [llength $inputs] and [llength $outputs] of [llength $ports]"
}

# Constraints: evaluate each file of a mode and corner with recording stand-ins for the SDC commands
proc read_constraints {path} {
    set ::sdc [dict create clocks {} periods {} delays {} constants {} hold_cut {} bounded {}]
    set ::commands {}
    set reader [interp create]
    $reader eval {proc unknown {args} { error "not an SDC command: [lindex $args 0]" }}
    $reader eval {array unset ::env}
    foreach command {get_ports all_inputs all_outputs get_clocks all_clocks create_clock set_input_delay
            set_output_delay set_case_analysis set_false_path set_max_delay source} {
        $reader alias $command ::stand_in::$command
    }
    foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_propagated_clock
            set_clock_groups set_clock_latency set_input_transition set_max_transition set_max_fanout
            set_max_capacitance set_disable_timing set_min_delay set_multicycle_path set_clock_gating_check
            get_lib_cells get_cells get_pins get_nets set_units current_design} {
        $reader alias $command ::stand_in::other $command
    }
    if {[catch {$reader eval [read_text $path]} message]} {
        fail "[file tail $path]: $message"
    }
    interp delete $reader
    dict set ::sdc commands $::commands
    return $::sdc
}

namespace eval stand_in {
    proc option {arguments name} {
        set at [lsearch -exact $arguments $name]
        expr {$at < 0 ? "" : [lindex $arguments $at+1]}
    }
    proc get_ports {args} {
        set found {}
        foreach pattern [join [lsearch -all -inline -not -glob $args -*]] {
            set hits [lmap port $::ports { if {![matches $pattern $port]} continue; set port }]
            if {![llength $hits]} {
                error "get_ports $pattern matches no port of the netlist"
            }
            lappend found {*}$hits
        }
        return $found
    }
    proc all_inputs {args} {
        if {"-no_clocks" ni $args} { return $::inputs }
        lmap port $::inputs { if {$port in [dict values [dict get $::sdc clocks]]} continue; set port }
    }
    proc all_outputs {args} { return $::outputs }
    proc get_clocks {names} {
        foreach name $names {
            if {![dict exists $::sdc clocks $name]} { error "get_clocks $name: no such clock" }
        }
        return $names
    }
    proc all_clocks {} { dict keys [dict get $::sdc clocks] }
    proc create_clock {args} {
        set name [option $args -name]
        set sources [lindex $args end]
        if {$name eq "" || [llength $sources] != 1} { error "create_clock $args: name one clock on one port" }
        dict set ::sdc clocks $name [lindex $sources 0]
        dict set ::sdc periods $name [option $args -period]
        counted create_clock
    }
    proc set_input_delay {args} { delay input $args; counted set_input_delay }
    proc set_output_delay {args} { delay output $args; counted set_output_delay }
    proc delay {kind arguments} {
        set clock [option $arguments -clock]
        if {![dict exists $::sdc clocks $clock]} { error "port delay against $clock, which is no clock of the file" }
        if {[lsearch -glob $arguments -reference_pin] >= 0} { error "port delay with a reference pin" }
        set words {}
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            set word [lindex $arguments $at]
            if {$word eq "-clock"} {
                incr at
            } elseif {![string match -* $word] || [string is double -strict $word]} {
                lappend words $word
            }
        }
        lassign $words value ports
        if {[llength $words] != 2 || ![string is double -strict $value]} { error "port delay without one number and one list of ports: $arguments" }
        set sides [lmap side {max min} { if {"-$side" ni $arguments && ("-max" in $arguments || "-min" in $arguments)} continue; set side }]
        foreach port $ports {
            if {[dict get $::directions $port] ne $kind} { error "$kind delay on $port, an [dict get $::directions $port]" }
            foreach side $sides { dict set ::sdc delays $port $clock $side $value }
        }
    }
    proc set_case_analysis {value ports} {
        foreach port $ports { dict set ::sdc constants $port $value }
        counted set_case_analysis
    }
    proc set_false_path {args} {
        if {"-hold" in $args} {
            foreach port [option $args -from] { dict set ::sdc hold_cut $port 1 }
        }
        counted set_false_path
    }
    proc set_max_delay {args} {
        foreach port [option $args -from] { dict set ::sdc bounded $port [lindex $args 0] }
        counted set_max_delay
    }
    proc source {args} { error "sources [lindex $args end]; a hand-off file must stand alone" }
    proc other {command args} { counted $command }
    proc counted {command} { dict incr ::commands $command }
}

# Refuse the former files, which mix the SS and FF arrivals
foreach mode {func shift} {
    if {[file exists $handoff/porrima_$mode.sdc]} {
        fail "porrima_$mode.sdc mixes the SS and FF arrivals and must not be handed off"
    }
}
set constraints {}
foreach mode {func shift} {
    foreach corner {ss ff} {
        set file porrima_${mode}_$corner.sdc
        set read [read_constraints $handoff/$file]
        dict set constraints $mode $corner $read
        set count [tcl::mathop::+ {*}[dict values [dict get $read commands]]]
        puts "constraints $file: $count commands, clocks [dict keys [dict get $read clocks]],\
            [dict size [dict get $read delays]] ports with a budget, [dict size [dict get $read constants]] held by case analysis"
        dict for {port clocks} [dict get $read delays] {
            dict for {clock sides} $clocks {
                foreach side {max min} {
                    if {![dict exists $sides $side]} { fail "$file: $port has no -$side delay against $clock" }
                }
            }
        }
    }

    # Compare the corners of the mode, which differ only by one clock arrival a clock and side
    set slow [dict get $constraints $mode ss]
    set fast [dict get $constraints $mode ff]
    foreach key {clocks periods constants hold_cut bounded commands} {
        if {[lsort -stride 2 -index 0 [dict get $slow $key]] ne [lsort -stride 2 -index 0 [dict get $fast $key]]} {
            fail "porrima_${mode}_ss.sdc and porrima_${mode}_ff.sdc differ in their $key"
        }
    }
    set later {}
    dict for {port clocks} [dict get $slow delays] {
        dict for {clock sides} $clocks {
            dict for {side value} $sides {
                if {![dict exists $fast delays $port $clock $side]} {
                    fail "porrima_${mode}_ff.sdc: $port has no -$side delay against $clock"
                    continue
                }
                set difference [expr {$value - [dict get $fast delays $port $clock $side]}]
                dict lappend later "$clock -$side" [expr {[dict get $directions $port] eq "input" ? $difference : -$difference}]
            }
        }
    }
    foreach port [dict keys [dict get $fast delays]] {
        if {![dict exists $slow delays $port]} { fail "porrima_${mode}_ss.sdc: $port has no budget" }
    }
    set spans {}
    dict for {key differences} $later {
        set low [tcl::mathfunc::min {*}$differences]
        set high [tcl::mathfunc::max {*}$differences]
        if {$high - $low > 0.15} {
            fail "porrima_${mode}_ss.sdc: the $key delays stand from [format %.1f $low] to [format %.1f $high] ps off those at FF, not by one arrival"
        }
        if {$low <= 0} {
            fail "porrima_${mode}_ss.sdc: its $key delays put the clock no later at SS than at FF ([format %.1f $low] ps), as if the files were swapped"
        }
        lappend spans [format "%s %+.1f" $key $low]
    }
    puts "constraints porrima_${mode}_ss.sdc against porrima_${mode}_ff.sdc: same clocks, exceptions and budgeted ports,\
        SS arrivals later by [join $spans {, }] ps"
}
set clock_ports {}
set resets {}
dict for {mode corners} $constraints {
    dict for {corner read} $corners {
        dict for {clock port} [dict get $read clocks] { dict set clock_ports $port $mode }
        dict for {port value} [dict get $read hold_cut] { dict set resets $port $mode }
    }
}

# Liberty: for each pin its direction and its timing groups as {related_pin timing_type}
proc read_liberty {path} {
    set ::buses 0
    set pins {}
    set arcs {}
    set cells 0
    set pin ""
    set depth 0
    set pin_depth -1
    set related ""
    set type ""
    set in_timing 0
    set table 0
    set numbers {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(\w+)} $line -> word]} { set word "" }

        # Delay tables of a timing group: every number in the quoted rows of cell_rise and cell_fall
        if {$table} {
            foreach row [regexp -all -inline {"[^"]*"} $line] {
                foreach value [split [string trim $row \"] ,] {
                    set value [string trim $value]
                    if {![string is double -strict $value]} {
                        fail "[file tail $path]: can't read the delay $value of pin $pin"
                        continue
                    }
                    lappend numbers $value
                }
            }
        }
        if {$in_timing && $word in {cell_rise cell_fall} && [string first \{ $line] >= 0} {
            set table [expr {$depth + 1}]
        }
        switch -- $word {
            cell {
                if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                    incr cells
                    if {$cell ne "porrima"} { fail "[file tail $path]: cell $cell, not porrima" }
                }
            }
            bus {
                incr ::buses
            }
            pin {
                if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
                    set pin_depth $depth
                    dict set pins $pin direction ""
                    dict set pins $pin delays {}
                    dict set arcs $pin {}
                }
            }
            direction {
                if {$pin ne ""} { regexp {:\s*(\w+)} $line -> direction; dict set pins $pin direction $direction }
            }
            timing {
                if {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                    set in_timing [expr {$depth + 1}]
                    set related ""
                    set type combinational
                    set numbers {}
                }
            }
            related_pin {
                if {$in_timing} { regexp {:\s*"?([^";]+)"?} $line -> related }
            }
            timing_type {
                if {$in_timing} { regexp {:\s*"?(\w+)"?} $line -> type }
            }
        }
        if {[string first \{ $line] < 0 && [string first \} $line] < 0} continue
        incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
        if {$table && $depth < $table} { set table 0 }
        if {$in_timing && $depth < $in_timing} {
            dict lappend arcs $pin [list $related $type]
            if {$type in {rising_edge falling_edge}} {
                dict set pins $pin delays [concat [dict get $pins $pin delays] [list $related] $numbers]
            }
            set in_timing 0
        }
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
            set pin_depth -1
        }
    }
    close $file
    if {$cells != 1} { fail "[file tail $path]: $cells cells, expected one" }
    dict for {pin list} $arcs { dict set pins $pin arcs $list }
    return $pins
}

proc arcs_of {pins pin types {related ""}} {
    set found {}
    foreach arc [dict get $pins $pin arcs] {
        lassign $arc from type
        if {($related eq "" || $from eq $related) && [lsearch -exact $types $type] >= 0} { lappend found $arc }
    }
    return $found
}

proc describe {pins pin} {
    set arcs [dict get $pins $pin arcs]
    if {![llength $arcs]} { return "no timing groups" }
    set kinds {}
    foreach arc $arcs {
        lassign $arc from type
        dict incr kinds [expr {$from eq "" ? $type : "$type to $from"}]
    }
    join [lmap {kind count} $kinds { expr {$count > 1 ? "$count $kind" : $kind} }] ", "
}

set setups {setup_rising setup_falling}
set holds {hold_rising hold_falling}
set launches {rising_edge falling_edge}

set liberty {}
foreach {mode corner file sdc_corner} $views {
    set pins [read_liberty $handoff/$file]
    dict set liberty $mode $corner $pins
    set read [dict get $constraints $mode $sdc_corner]
    set sdc_file porrima_${mode}_$sdc_corner.sdc
    set groups [tcl::mathop::+ {*}[lmap pin [dict keys $pins] { llength [dict get $pins $pin arcs] }]]
    puts "liberty $file ($mode, $corner, against $sdc_file): [dict size $pins] pins, $::buses buses, $groups timing groups"
    foreach pin [dict keys $pins] {
        if {![dict exists $::directions $pin]} { fail "$file: pin $pin is no port of the netlist" }
    }
    set checked 0
    set unread {}
    foreach port $ports {
        set direction [dict get $directions $port]
        if {![dict exists $pins $port]} {
            fail "$file: no pin $port"
            continue
        }
        if {[dict get $pins $port direction] ne $direction} {
            fail "$file: $port is [dict get $pins $port direction] in the view, $direction in the netlist"
            continue
        }
        set clocks [expr {[dict exists $read delays $port] ? [dict keys [dict get $read delays $port]] : {}}]

        # Stated exceptions, each with what the view gives
        if {$port in [dict values [dict get $read clocks]]} {
            set users [llength [lmap other [dict keys $pins] {
                if {![llength [arcs_of $pins $other [concat $setups $holds $launches] $port]]} continue; set other }]]
            if {!$users} { fail "$file: clock $port times no pin" }
            note "$file: $port is a clock of $mode, related pin of the arcs of $users pins; its own groups: [describe $pins $port]"
            continue
        }
        if {[dict exists $read constants $port]} {
            note "$file: $port is held at [dict get $read constants $port] by case analysis in $mode; [describe $pins $port]"
            continue
        }
        if {[dict exists $clock_ports $port]} {
            note "$file: $port is a clock of [dict get $clock_ports $port] only and does not run in $mode; [describe $pins $port]"
            continue
        }
        if {$direction eq "input" && ![dict exists $connected $port]} {
            dict lappend unread [describe $pins $port] $port
            continue
        }
        if {$direction eq "input" && [dict exists $resets $port]} {
            set bound [expr {[dict exists $read bounded $port] ? "bounded by set_max_delay [dict get $read bounded $port]" : "no set_max_delay in $mode"}]
            if {![llength [arcs_of $pins $port $setups]]} { fail "$file: reset $port has no setup arc ($bound)" }
            note "$file: $port is a reset, hold cut by set_false_path -hold in [dict get $resets $port], $bound; [describe $pins $port]"
            continue
        }

        # Data ports: checks against the clock port of each clock that the constraints name
        if {![llength $clocks]} {
            fail "$file: $direction $port has no budget in $sdc_file"
            continue
        }
        set mode_ports [dict values [dict get $read clocks]]
        foreach clock $clocks {
            set clock_port [dict get $read clocks $clock]
            if {$direction eq "input"} {
                set kinds [list setup $setups hold $holds]
            } else {
                set kinds [list clock-to-output $launches]
            }
            foreach {kind types} $kinds {
                if {[llength [arcs_of $pins $port $types $clock_port]]} continue
                set others [lsort -unique [lmap arc [arcs_of $pins $port $types] {
                    if {[lindex $arc 0] ni $mode_ports} continue; lindex $arc 0 }]]
                if {[llength $others]} {
                    note "$file: $port has its budget against $clock in $sdc_file, but its $kind arcs go to $others, the clock of the registers it meets"
                } else {
                    fail "$file: $direction $port has no $kind arc [expr {$direction eq "input" ? "to" : "from"}] $clock_port"
                }
            }
        }
        incr checked
    }
    dict for {what names} $unread {
        note "$file: [llength $names] inputs are unread, no instance pin in the netlist connects to them; $what: [join $names]"
    }
    puts "liberty $file: $checked data ports checked against their clocks"
}

# Corners: each view must carry its own corner's delays. A fast view written with the slow
# libraries loaded as well carries the slow clock-to-output, which hides hold misses at the top. The
# tables of the two corners need not have the same size, so for each output the shortest and the
# longest clock-to-output entry of the fast view must each lie below those of the slow view.
foreach mode {func shift} {
    set slow [dict get $liberty $mode slow]
    set fast [dict get $liberty $mode fast]
    set compared 0
    set ratios {}
    foreach port $outputs {
        if {![dict exists $slow $port delays] || ![dict exists $fast $port delays]} continue
        set found {}
        foreach view {slow fast} {
            set numbers [lmap value [dict get [set $view] $port delays] {
                if {![string is double -strict $value]} continue; set value }]
            dict set found $view $numbers
        }
        if {![llength [dict get $found slow]] && ![llength [dict get $found fast]]} continue
        if {![llength [dict get $found slow]] || ![llength [dict get $found fast]]} {
            fail "porrima_${mode}_fast.lib: $port has clock-to-output arcs in one corner's view only"
            continue
        }
        foreach bound {min max} {
            set a [tcl::mathfunc::$bound {*}[dict get $found fast]]
            set b [tcl::mathfunc::$bound {*}[dict get $found slow]]
            if {$b <= 0 || $a >= $b} {
                fail "porrima_${mode}_fast.lib: $port has a $bound clock-to-output of $a ps, not below the slow view's $b ps"
                continue
            }
            lappend ratios [expr {$a / $b}]
        }
        incr compared
    }
    if {!$compared} {
        fail "porrima_${mode}_slow.lib and porrima_${mode}_fast.lib: no clock-to-output delay to compare"
    } elseif {[llength $ratios]} {
        puts "liberty porrima_${mode}_fast.lib against porrima_${mode}_slow.lib: $compared outputs, shortest and longest\
            clock-to-output below the slow view's, at [format %.2f [tcl::mathfunc::min {*}$ratios]] to\
            [format %.2f [tcl::mathfunc::max {*}$ratios]] of them"
    }
}

# Routed DEF: die, SRAM band and the supply straps
set file [open $def]
set dbu 0
set die {}
set macros {}
set straps {}
set net ""
set section ""
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^(COMPONENTS|SPECIALNETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|SPECIALNETS)} $line -> ended]} {
        set section ""
        if {$ended eq "SPECIALNETS"} break
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*- \S+ fakeram_256x128 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> x y orient]} {
        lappend macros [list $x $y $orient]
    } elseif {$section eq "SPECIALNETS"} {
        regexp {^\s*- (\S+)} $line -> net
        if {[regexp {(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $line -> width xa ya xb yb]} {
            if {$xb eq "*"} { set xb $xa }
            if {$yb eq "*"} { set yb $ya }
            if {$xa != $xb} { fail "[file tail $def]: M7 stripe of $net is not vertical" }
            dict lappend straps $net [list [expr {($xa - $width / 2.0) / $dbu}] [expr {min($ya, $yb) / double($dbu)}] \
                [expr {($xa + $width / 2.0) / $dbu}] [expr {max($ya, $yb) / double($dbu)}]]
        }
    }
}
close $file
if {!$dbu || ![llength $die]} {
    puts "FAIL [file tail $def]: no units or die area"
    exit 1
}
lassign [lmap value $die { expr {$value / double($dbu)} }] die_x0 die_y0 die_width die_height
puts "def [file tail $def]: die $die_width by $die_height um, [llength $macros] fakeram_256x128 macros,\
    M7 straps [join [lmap {name rects} $straps { format "%s %d" $name [llength $rects] }] {, }]"

# SRAM band as the floorplan's pin script finds it
set macro_lef [read_text $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $macro_lef -> macro_width macro_height] || ![llength $macros]} {
    puts "FAIL no fakeram_256x128 size or placement to find the data line band"
    exit 1
}
set band_left $die_width
set band_top 0.0
foreach macro $macros {
    lassign $macro x y orient
    set height [expr {$orient in {E W FE FW} ? $macro_width : $macro_height}]
    set band_left [expr {min($band_left, $x / double($dbu))}]
    set band_top [expr {max($band_top, $y / double($dbu) + $height)}]
}
set half [expr {$die_height / 2.0}]

# Abstract LEF
set lef [read_lef $handoff/porrima.lef]
foreach line [dict get $lef unread] {
    fail "porrima.lef: can't read line $line"
}
if {[dict get $lef macro] ne "porrima"} {
    fail "porrima.lef: macro [dict get $lef macro], not porrima"
}
set lef_pins [dict get $lef pins]
set obstructions [dict get $lef obstructions]
set size [dict get $lef size]
set supplies [dict filter $lef_pins script {name pin} { expr {[dict get $pin use] in {POWER GROUND}} }]
puts "lef porrima.lef: size [join $size { by }] um, [dict size $lef_pins] pins ([dict size $supplies] supply),\
    obstructions on [lsort -dictionary [dict keys $obstructions]]"

# Outline
if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.0005 || abs([lindex $size 1] - $die_height) > 0.0005} {
    fail "porrima.lef: size [join $size { by }] differs from the die $die_width by $die_height"
}

# Signal pins: one for each port, same direction, on the edge, range and layer that the floorplan gives
set config [read_text $::env(FLOW_HOME)/platforms/asap7/config.mk]
regexp {IO_PLACER_H\s*\??=\s*(\S+)} $config -> side_layer
regexp {IO_PLACER_V\s*\??=\s*(\S+)} $config -> bottom_layer
set regions {}
set reader [interp create]
$reader eval [list set half $half]
$reader eval [list set die_height $die_height]
$reader eval [list set die_width $die_width]
$reader eval [list set band_left $band_left]
$reader eval [list set band_top $band_top]
$reader eval {proc port_names {patterns} { return $patterns }}
$reader alias set_io_pin_constraint ::record_region
proc record_region {args} {
    set region [lindex $args [lsearch -exact $args -region]+1]
    set patterns [lindex $args [lsearch -exact $args -pin_names]+1]
    if {![regexp {^(left|right|bottom|top):([0-9.]+)-([0-9.]+)$} $region -> edge low high]} {
        fail "pins.tcl: can't read region $region"
        return
    }
    lappend ::regions [list $edge $low $high $patterns]
}
set pending ""
foreach line [split [read_text $project/flow/pins.tcl] \n] {
    append pending $line \n
    if {![info complete $pending]} continue
    if {[regexp {^\s*set_io_pin_constraint} $pending]} { $reader eval $pending }
    set pending ""
}
interp delete $reader
puts "floorplan pins.tcl: [llength $regions] pin regions, band left [format %.3f $band_left] top [format %.3f $band_top],\
    layers $side_layer west and east, $bottom_layer south"
set edge_names {left west right east bottom south top north}
set placed {}
foreach port $ports {
    if {![dict exists $lef_pins $port]} {
        fail "porrima.lef: no pin $port"
        continue
    }
    set lef_direction [dict get $lef_pins $port direction]
    if {$lef_direction ne [dict get $directions $port]} {
        fail "porrima.lef: $port is $lef_direction in the abstract, [dict get $directions $port] in the netlist"
    }
    set region {}
    foreach candidate $regions {
        foreach pattern [lindex $candidate 3] {
            if {![llength $region] && [matches $pattern $port]} { set region $candidate }
        }
    }
    if {![llength $region]} {
        fail "porrima.lef: $port is in no region of pins.tcl"
        continue
    }
    lassign $region edge low high
    set rects [dict get $lef_pins $port rects]
    if {![llength $rects]} {
        fail "porrima.lef: $port has no shape"
        continue
    }
    foreach rect $rects {
        lassign $rect layer xa ya xb yb
        set layer_wanted [expr {$edge in {left right} ? $side_layer : $bottom_layer}]
        switch $edge {
            left { set on_edge [expr {$xa == 0}]; set along [expr {($ya + $yb) / 2.0}] }
            right { set on_edge [expr {abs($xb - $die_width) < 0.0005}]; set along [expr {($ya + $yb) / 2.0}] }
            bottom { set on_edge [expr {$ya == 0}]; set along [expr {($xa + $xb) / 2.0}] }
            top { set on_edge [expr {abs($yb - $die_height) < 0.0005}]; set along [expr {($xa + $xb) / 2.0}] }
        }
        if {!$on_edge} { fail "porrima.lef: $port is not on the [dict get $edge_names $edge] edge ($xa $ya $xb $yb)" }
        if {$along < $low || $along > $high} { fail "porrima.lef: $port at $along um, outside $low to $high on the [dict get $edge_names $edge] edge" }
        if {$layer ne $layer_wanted} { fail "porrima.lef: $port on $layer, not $layer_wanted" }
    }
    dict incr placed [dict get $edge_names $edge]
}
dict for {pin value} $lef_pins {
    if {![dict exists $directions $pin] && ![dict exists $supplies $pin]} { fail "porrima.lef: pin $pin is no port of the netlist" }
}
puts "lef pins by edge: [join [lmap {edge count} $placed { format "%s %d" $edge $count }] {, }]"

# Obstructions on every routing layer
regexp {MAX_ROUTING_LAYER\s*=\s*M(\d+)} [read_text $project/flow/config.mk] -> top_layer
for {set level 1} {$level <= $top_layer} {incr level} {
    if {![dict exists $obstructions M$level]} {
        fail "porrima.lef: no obstruction on M$level"
        continue
    }
    set whole [expr {[lsearch -exact [dict get $obstructions M$level] [list 0 0 $die_width $die_height]] >= 0 ||
        [lsearch -exact [dict get $obstructions M$level] [list 0 0 [lindex $size 0] [lindex $size 1]]] >= 0}]
    if {!$whole} { puts "  M$level obstruction: [llength [dict get $obstructions M$level]] shapes, not the whole die" }
}

# Supply pins: the straps of the grid script, as the routed DEF has them
set pdn [read_text $project/flow/pdn.tcl]
if {![regexp {define_pdn_grid -name core [^\n]*-pins\s+(\S+)} $pdn -> pin_layer]} {
    fail "pdn.tcl: the core grid names no pin layer"
    set pin_layer none
}
if {![regexp "add_pdn_stripe -grid core -layer $pin_layer -width (\\S+) -spacing (\\S+) -pitch (\\S+)" $pdn -> strap_width strap_spacing strap_pitch]} {
    fail "pdn.tcl: no $pin_layer stripe"
}
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $net] || [dict get $lef_pins $net use] ne $use} {
        fail "porrima.lef: no $use pin $net"
        continue
    }
    set rects [lsort -real -index 1 [dict get $lef_pins $net rects]]
    set layers [lsort -unique [lmap rect $rects { lindex $rect 0 }]]
    if {$layers ne $pin_layer} { fail "porrima.lef: $net on $layers, not $pin_layer" }
    set previous ""
    foreach rect $rects {
        lassign $rect layer xa ya xb yb
        if {abs($xb - $xa - $strap_width) > 0.0005} { fail "porrima.lef: $net strap at $xa is [expr {$xb - $xa}] wide, not $strap_width" }
        if {$previous ne "" && abs($xa - $previous - $strap_pitch) > 0.0005} { fail "porrima.lef: $net straps at $previous and $xa are not $strap_pitch apart" }
        set previous $xa
    }
    set routed [lsort -real -index 0 [dict get $straps $net]]
    set abstract [lsort -real -index 0 [lmap rect $rects { lrange $rect 1 end }]]
    if {[llength $routed] != [llength $abstract]} {
        fail "porrima.lef: $net has [llength $abstract] $pin_layer shapes, the routed DEF [llength $routed] straps"
    } else {
        foreach a $abstract r $routed {
            foreach u $a v $r { if {abs($u - $v) > 0.0015} { fail "porrima.lef: $net shape $a differs from the routed strap $r"; break } }
        }
    }
    puts "lef $net: [llength $rects] straps on $layers, [format %.3f [expr {[lindex $rects 0 3] - [lindex $rects 0 1]}]] wide,\
        [format %.2f $strap_pitch] apart, y [lindex $rects 0 2] to [lindex $rects 0 4]"
}

# Verdict
if {$failures} {
    puts "handoff-check: FAIL, $failures problems, $notes stated exceptions"
    exit 1
}
puts "handoff-check: PASS, $notes stated exceptions"
