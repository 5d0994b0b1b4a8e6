# Floorplan and scan check of the placed layout
#
# PLACED_DEF=... FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
# Prints a PASS or FAIL line for each rule and exits 1 if any rule fails or can't be judged.

set failures 0
proc report {rule passed text} {
    global failures
    if {$passed} {
        puts "PASS $rule: $text"
    } else {
        puts "FAIL $rule: $text"
        incr failures
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Rules
set utilization_target 56.0
set utilization_tolerance 1.0

# A level whose outline is another grade's reports its utilization and is not held to the target.
set utilization_held 1
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) eq "reported"} {
    set utilization_held 0
}
set aspect_target 1.5
set side_gap 10.0
set pin_channel 12.0
set halo 2.0
set north_band 60.0
set chain_count 16
set chain_excess 1.10
set top_layer M7

# read the settings
set config_text [read [open $::env(FLOW_CONFIG)]]
proc setting {name} {
    global config_text
    if {![regexp -line "^export $name = (.*)\$" $config_text -> value]} {
        error "no $name in $::env(FLOW_CONFIG)"
    }
    string trim $value
}

# read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
puts "checking [$block getName] in $::env(PLACED_DEF)"

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

# outline and settings
set aspect [expr {$die_height / $die_width}]
report outline [expr {abs($aspect / $aspect_target - 1.0) < 0.005}] \
    [format "die %.3f by %.3f um, height over width %.4f, wanted %.1f" $die_width $die_height $aspect $aspect_target]
set die_setting [setting DIE_AREA]
set die_layout [format "%.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
report outline [expr {[lmap v $die_setting {format %.3f $v}] eq $die_layout}] "DIE_AREA setting {$die_setting} against the layout {$die_layout}"

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst isPlaced]} {
        incr placed
    } else {
        incr unplaced
    }
}
set core_area [expr {max(1e-6, ($core_right - $core_left) * ($core_top - $core_bottom))}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {!$utilization_held} {
    puts [format "NOTE utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), reported and not held, because the outline is fixed" \
        $utilization $cell_area $macro_area $core_area]
} else {
    report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), wanted %.1f%% within %.1f" \
            $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance]
}
report placement [expr {$unplaced == 0}] "$placed instances placed, $unplaced not"

# macros: regions and orientations
set data_rams [instances_of fakeram_256x128]
set data_tags [instances_of fakeram7_256x34]
set index_rams [instances_of fakeram7_64x256]
set index_tags [instances_of fakeram7_64x28]
report macros [expr {[llength $data_rams] == 4 && [llength $data_tags] == 1 && [llength $index_rams] == 2 && [llength $index_tags] == 1}] \
    "[llength $data_rams] data, [llength $data_tags] data tag, [llength $index_rams] index and [llength $index_tags] index tag macros"

foreach inst [concat $data_rams $data_tags $index_rams $index_tags] {
    lassign [box_of $inst] left bottom right top
    set orient [$inst getOrient]
    report macros [expr {$orient in {R0 MX MY R180}}] "[$inst getName] $orient keeps its pin edge upright"
    report macros [expr {$left - $core_left >= $side_gap - 0.001 && $core_right - $right >= $side_gap - 0.001}] \
        [format "[$inst getName] %.2f um from the west edge and %.2f um from the east edge" [expr {$left - $core_left}] [expr {$core_right - $right}]]
}

# The pins are on the west edge in R0 and R180's east edge, so MY and R180 face east.
proc faces_east {inst} {
    expr {[$inst getOrient] in {MY R180}}
}
proc clock_end_north {inst} {
    expr {[$inst getOrient] in {R0 MY}}
}

if {[llength $data_rams] == 4} {
    set band_top 0.0
    foreach inst $data_rams wanted {MY R0 MY R0} {
        lassign [box_of $inst] left bottom right top
        set band_top [expr {max($band_top, $top)}]
        report macros [expr {[$inst getOrient] eq $wanted && abs($bottom - $core_bottom) < 0.3}] \
            "data line macro [$inst getName] [$inst getOrient] at the south edge, wanted $wanted"
    }
    foreach {west east} $data_rams {
        set gap [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
        report macros [expr {$gap >= $pin_channel - 0.001}] \
            [format "crossbar channel between [$west getName] and [$east getName] %.2f um" $gap]
    }
    set band_left [lindex [box_of [lindex $data_rams 0]] 0]
} else {
    set band_top [expr {$core_bottom + 90.0}]
    set band_left [expr {$core_left + 30.0}]
}

foreach inst $data_tags {
    lassign [box_of $inst] left bottom right top
    report macros [expr {$bottom >= $band_top - 0.001 && $bottom <= $band_top + $pin_channel && ![clock_end_north $inst]}] \
        [format "data tag macro [$inst getName] [$inst getOrient] on the band's north edge at %.2f um, clock end south" $bottom]
}

if {[llength $index_rams] == 2 && [llength $index_tags] == 1} {
    lassign $index_rams west east
    set tag [lindex $index_tags 0]
    lassign [box_of $west] west_left west_bottom west_right west_top
    lassign [box_of $east] east_left east_bottom east_right east_top
    lassign [box_of $tag] tag_left tag_bottom tag_right tag_top
    report macros [expr {[faces_east $west] && ![faces_east $east]}] \
        "index macros [$west getName] [$west getOrient] and [$east getName] [$east getOrient] face each other"
    report macros [expr {abs($west_top - $core_top) < 0.3 && abs($east_top - $core_top) < 0.3 && $west_bottom >= $core_top - $north_band}] \
        "index macros against the north edge"
    report macros [expr {$tag_left - $west_right >= $pin_channel - 0.001 && $east_left - $tag_right >= $pin_channel - 0.001 && $tag_bottom >= $core_top - $north_band}] \
        [format "index tag in the channel, %.2f and %.2f um from the index macros" [expr {$tag_left - $west_right}] [expr {$east_left - $tag_right}]]
}

# keep-outs: a placement blockage over each macro and its halo
foreach inst [concat $data_rams $data_tags $index_rams $index_tags] {
    lassign [box_of $inst] left bottom right top
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= $left - $halo + 0.001 && [microns [$box yMin]] <= max($core_bottom, $bottom - $halo) + 0.001 &&
            [microns [$box xMax]] >= $right + $halo - 0.001 && [microns [$box yMax]] >= min($core_top, $top + $halo) - 0.001} {
            set covered 1
        }
    }
    report keepouts $covered "[$inst getName] has a placement blockage with a $halo um halo"
}

# pins by interface and edge
set half [expr {$die_height / 2.0}]
set sides {}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < 1.0} {
        set side west
    } elseif {$x > $die_width - 1.0} {
        set side east
    } elseif {$y < 1.0} {
        set side south
    } elseif {$y > $die_height - 1.0} {
        set side north
    } else {
        set side inside
    }
    dict incr sides $side
    if {[string match host_req_* $name]} {
        set good [expr {$side eq "west" && $y >= $half}]
    } elseif {[string match host_resp_* $name]} {
        set good [expr {$side eq "west" && $y <= $half}]
    } elseif {[string match mem_* $name]} {
        set good [expr {$side eq "east" && $y >= $band_top}]
    } else {
        set good [expr {$side eq "south" && $x <= $band_left}]
    }
    if {!$good} {
        lappend misplaced "$name ($side)"
    }
}
report pins [expr {![llength $misplaced]}] "[dict size $sides] sides used, [join [dict keys $sides] {, }]; [llength $misplaced] misplaced [lrange $misplaced 0 5]"
report pins [expr {![dict exists $sides north]}] "no pin on the north edge"

# routing layers
report layers [expr {[setting MAX_ROUTING_LAYER] eq $top_layer && [setting MIN_ROUTING_LAYER] eq "M2"}] \
    "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], wanted M2 to $top_layer"
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
report layers [expr {![llength $high]}] "[llength [lsort -unique $high]] pins or supply wires above $top_layer"
set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
report layers [expr {[dict keys $supply_layers] eq $top_layer}] "supply pins on [dict keys $supply_layers], wanted $top_layer"

# scan chains
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Return the flip-flop inputs named pin that a net reaches through buffers and inverters, and the ports it reaches.
proc reached {net pin} {
    set found {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    list $found $ports
}

proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set master [[$driver getMaster] getName]
        if {[is_buffer $driver]} {
            set net [[$driver getFirstInput] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [$driver getName]
        }
    }
    return undriven
}

set heads {}
foreach name {core_rst_n cfg_rst_n} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach flop [lindex [reached [$bterm getNet] D] 0] {
            dict set heads [$flop getName] 1
        }
    }
}
report chains [expr {[dict size $heads] >= 2}] "[dict size $heads] reset synchronizer first stages found"

set on_chain {}
set lengths {}
set tree_lengths {}
for {set number 0} {$number < $chain_count} {incr number} {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        report chains 0 "scan_in\[$number\] is missing or open"
        continue
    }
    set net [$scan_in getNet]
    set chain {}
    set closed 0
    while {1} {
        lassign [reached $net SI] flops ports
        if {[llength $flops] == 1} {
            set flop [lindex $flops 0]
            if {[dict exists $on_chain [$flop getName]]} {
                set ending "a loop at [$flop getName]"
                break
            }
            dict set on_chain [$flop getName] $number
            lappend chain $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set ending "an open output at [$flop getName]"
                break
            }
        } elseif {[llength $flops] == 0} {
            set closed [expr {"scan_out\[$number\]" in $ports}]
            set ending [expr {$closed ? "scan_out\[$number\]" : "no scan input or scan_out\[$number\]"}]
            break
        } else {
            set ending "a fork to [llength $flops] scan inputs"
            break
        }
    }
    report chains $closed "chain $number: [llength $chain] flip-flops, ends in $ending"
    lappend lengths [llength $chain]
    if {[llength $chain]} {
        set roots [lsort -unique [lmap flop $chain { clock_root $flop }]]
        report chains [expr {[llength $roots] == 1}] "chain $number stays on one clock tree ($roots)"
        dict lappend tree_lengths [lindex $roots 0] [llength $chain]
        set last [lindex $chain end]
        report chains [expr {![dict exists $heads [$last getName]]}] "chain $number ends on [$last getName], no synchronizer's first stage"
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
report chains [expr {$flops == [dict size $on_chain] && $flops > 0}] "$flops scan flip-flops, [dict size $on_chain] of them on chains"
# Chains stay on one clock tree, so the trees' sizes set how even they can be.
# The longest chain sets the shift time and may be at most 10% over the mean, and the chains of one tree differ by one flip-flop at most.
if {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] > 0} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
    set longest [tcl::mathfunc::max {*}$lengths]
    report chains [expr {$longest <= $chain_excess * $mean}] [format "chain lengths %d to %d, longest %.3f times the mean of %.1f, at most %.2f" \
        [tcl::mathfunc::min {*}$lengths] $longest [expr {$longest / $mean}] $mean $chain_excess]
    dict for {root sizes} $tree_lengths {
        set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
        report chains [expr {$spread <= 1}] "chains behind $root: [llength $sizes] of [lsort -unique $sizes] flip-flops"
    }
} else {
    report chains 0 "no full set of chain lengths to compare"
}

if {$failures} {
    puts "check_floorplan: $failures rule(s) failed"
    exit 1
}
puts "check_floorplan: all rules passed"
