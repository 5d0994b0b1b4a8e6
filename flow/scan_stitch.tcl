# Porrima scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set leaf_size 24

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the first cell or port up the clock path that is neither a buffer, an inverter nor a clock gate.
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst getFirstInput] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "clock path of [$flop getName] is too deep"
}

# Return the flip-flops whose D input a reset port reaches through buffers or inverters alone.
proc synchronizer_heads {port_names} {
    set block [ord::get_db_block]
    set heads {}
    foreach name $port_names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on reset port $name"
        }
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set heads [$inst getName] 1
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                }
            }
        }
    }
    return $heads
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order instances in snake rows, rows of the given height in database units.
proc snake_order {insts row_height} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    lmap item $sorted { lindex $item 2 }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc new_buffer {master name input_net loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    set xs 0
    set ys 0
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
        lassign [location [$iterm getInst]] x y
        incr xs $x
        incr ys $y
    }
    set count [llength $loads]
    if {$count} {
        $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        $buffer setPlacementStatus PLACED
    }
    return $output
}

# Place a buffer at the middle of the buffers that it drives.
proc center_on_loads {net} {
    set driver [driver_of $net]
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [location [$iterm getInst]] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    set inst [$driver getInst]
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
}

# sort the scan flip-flops by clock tree
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root $inst] $inst
    }
}
dict for {root flops} $domains {
    puts "scan stitch: [llength $flops] flip-flops behind $root"
}
if {[dict size $domains] > $chain_count} {
    error "more clock trees than scan chains"
}

# share the chains out, each to the tree whose chains are longest
set chains_of {}
dict for {root flops} $domains {
    dict set chains_of $root 1
}
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
    set longest ""
    set length 0
    dict for {root count} $chains_of {
        set per_chain [expr {double([llength [dict get $domains $root]]) / $count}]
        if {$per_chain > $length} {
            set length $per_chain
            set longest $root
        }
    }
    dict incr chains_of $longest
}

# cut each tree into vertical stripes, one a chain, snaked by rows
set row_height [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 270 : [[[lindex [$block getRows] 0] getSite] getHeight]}]
set heads [synchronizer_heads {core_rst_n cfg_rst_n}]
set chains {}
foreach root [lsort [dict keys $domains]] {
    set flops [dict get $domains $root]
    set count [dict get $chains_of $root]
    set keyed [lmap inst $flops { list [lindex [location $inst] 0] $inst }]
    set by_x [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set chain [snake_order [lrange $by_x $first $last] [expr {4 * $row_height}]]

        # Keep a synchronizer's first stage off the end of a chain, where the reset crossing check would see it drive a port.
        for {set turn 0} {$turn < [llength $chain] && [dict exists $heads [[lindex $chain end] getName]]} {incr turn} {
            set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
        }
        lappend chains $chain
    }
}

# stitch QN to SI, from scan_in to scan_out
set number 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port for chain $number"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$number\]"]
        $scan_in connect $net
    }
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    # free scan_out from its tie cell
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set driver [driver_of $old]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
    puts "scan stitch: chain $number has [llength $chain] flip-flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr number
}

# buffer scan_en: one buffer a chain, one leaf buffer for every few flip-flops along it
set scan_en_net [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set number 0
foreach chain $chains {
    set pins [lmap flop $chain { $flop findITerm SE }]
    set trunk [new_buffer $trunk_master scan_en_chain$number $scan_en_net {}]
    set leaf 0
    for {set first 0} {$first < [llength $pins]} {incr first $leaf_size} {
        new_buffer $buffer_master scan_en_chain${number}_leaf$leaf $trunk [lrange $pins $first [expr {$first + $leaf_size - 1}]]
        incr leaf
    }
    center_on_loads $trunk
    incr number
}

# give the other scan_en loads, such as clock gates, leaves of their own
set others {}
foreach iterm [$scan_en_net getITerms] {
    set name [[$iterm getInst] getName]
    if {![string match scan_en_chain* $name]} {
        lappend others $iterm
    }
}
if {[llength $others]} {
    set pins_of {}
    foreach iterm $others {
        dict lappend pins_of [$iterm getInst] $iterm
    }
    set ordered {}
    foreach inst [snake_order [dict keys $pins_of] [expr {20 * $row_height}]] {
        lappend ordered {*}[dict get $pins_of $inst]
    }
    set trunk [new_buffer $trunk_master scan_en_gates $scan_en_net {}]
    set leaf 0
    for {set first 0} {$first < [llength $ordered]} {incr first $leaf_size} {
        new_buffer $buffer_master scan_en_gates_leaf$leaf $trunk [lrange $ordered $first [expr {$first + $leaf_size - 1}]]
        incr leaf
    }
    center_on_loads $trunk
}
puts "scan stitch: scan_en drives [llength [$scan_en_net getITerms]] buffers"
