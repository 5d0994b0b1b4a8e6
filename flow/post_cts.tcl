# Porrima clock tree, after the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            return [$pin getInst]
        }
    }
    return ""
}

# Take the buffers off the clock port nets
# The tree builder buffers the 3 um net from each clock port to its mux in two levels, which adds about 40 ps to every sink.
# The mux sits at the port, so the port drives it directly and the buffers are removed.
foreach port {core_clk cfg_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set removed 0
    while {1} {
        set buffer ""
        foreach pin [$port_net getITerms] {
            if {[is_buffer [$pin getInst]]} {
                set buffer [$pin getInst]
                break
            }
        }
        if {$buffer eq ""} {
            break
        }
        set output_net [[$buffer findITerm Y] getNet]
        foreach pin [$output_net getITerms] {
            set load [$pin getInst]
            if {$load ne $buffer} {
                # The mux cell is kept from repair, which also bars moving its pins, so its mark is lifted for the move alone.
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $pin disconnect
                $pin connect $port_net
                $load setDoNotTouch $kept
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        incr removed
    }
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        error "post_cts: the $port port net drives [llength $loads] pins, not its mux alone"
    }
    set mux [[lindex $loads 0] getInst]
    puts "post_cts: $removed buffers taken off the $port port net, which drives [$mux getName] ([[$mux getMaster] getName])"
}

# Buffer each clock port once
# Sign-off wants a buffer between every switching port and its logic, so one strong buffer stands at the mux.
foreach port {core_clk cfg_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set mux [[lindex [$port_net getITerms] 0] getInst]
    insert_buffer -net [$port_net getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
        -location [lmap c [$mux getLocation] {expr {$c / double($dbu)}}] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port_buffer
}

# Find the leaf nets of the free core_clk tree
# A leaf net drives flip-flop clock pins, and only buffers stand between it and the clock mux that the macros hung on.
set root_name [lindex $::sram_clock_pins 0 1]
set leaf_nets {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer $driver]} {
        continue
    }
    set sinks 0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK" && [string match *DF* [[[$pin getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {!$sinks} {
        continue
    }
    set up $driver
    while {$up ne "" && [is_buffer $up]} {
        set input [[$up findITerm A] getNet]
        if {[$input getName] eq $root_name} {
            lappend leaf_nets [list $net $driver]
            break
        }
        set up [net_driver $input]
    }
}
puts "post_cts: [llength $leaf_nets] leaf nets on the free core_clk tree"

# Give each SRAM clock pin a buffer of its own beside the nearest leaf buffer
# The pin loads 25 fF, about as much as a whole leaf cluster, so it gets a driver of its own fed from the leaf buffer's input.
foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    set pin [[$block findInst $inst_name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaf_nets {
        lassign $leaf net driver
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    $pin connect [[$best findITerm A] getNet]
    set name [string map {\\ "" [ "" ] "" . _} $inst_name]
    insert_buffer -load_pins [list $inst_name/clk] -buffer_cell [[$best getMaster] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
    puts [format "post_cts: %s clk fed beside %s, %.1f um away" $inst_name [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Time with the tree as built
# Port delays follow the built tree, so the constraints are read again now.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(LAYOUT_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
read_built_constraints

# Balance cfg_clk against core_clk
# The two are timed as one clock, so the earlier tree gets delay buffers at its root until the means agree within 10 ps.
# The buffers go between the port and its mux, so they delay only the functional clock and leave scan_clk as it was.
proc clock_root_net {port} {
    [[ord::get_db_block] findBTerm $port] getNet
}
for {set step 0} {$step < 16} {incr step} {
    set core_mean [mean_clock_arrival core_clk slow]
    set cfg_mean [mean_clock_arrival cfg_clk slow]
    puts [format "post_cts: mean arrival at SS, core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
    set gap [expr {$core_mean - $cfg_mean}]
    if {abs($gap) <= 10.0} {
        break
    }
    set early [expr {$gap > 0 ? "cfg_clk" : "core_clk"}]
    set cell [expr {abs($gap) > 40.0 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set root [clock_root_net $early]
    set mux [[lindex [$root getITerms] 0] getInst]
    insert_buffer -net [$root getName] -buffer_cell $cell -location [lmap c [$mux getLocation] {expr {$c / double($dbu)}}] \
        -buffer_name ${early}_balance -net_name ${early}_balance
    estimate_parasitics -placement
}
read_built_constraints

# Pad the reset inputs into their synchronizers
# The flow's constraints skip hold from the reset ports, but sign-off checks it in shift mode, where the first stage missed by 23 ps at FF, so each entry gets four buffers.
# The buffers are kept from repair, which would take them out again as needless.
foreach sink {u_core_reset_sync.stage1$_DFF_P_/D u_cfg_reset_sync.stage1$_DFF_P_/D} {
    set sync [lindex [split $sink .] 0]
    for {set count 0} {$count < 4} {incr count} {
        set buffer [insert_buffer -load_pins [get_pins $sink] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name ${sync}_hold -net_name ${sync}_hold]
        set_dont_touch $buffer
    }
}
puts "post_cts: reset inputs padded"

# Apply the scheduled offsets
source $::env(DESIGN_DIR)/offsets.tcl

# Give every port a buffer of its own and keep its net from repair
# Placement repair can leave a port net driving logic (cfg_wdata[0] met an inverter pair that repaired its long wire), and sign-off wants a buffer at every switching port.
# A buffer goes at the port wherever its net meets anything else, and each port net is kept from later repair, which would put logic on it again.
set port_buffers_added 0
set kept_port_nets 0
foreach port [$block getBTerms] {
    set port_net [$port getNet]
    if {[$port getSigType] in {POWER GROUND} || $port_net eq "NULL" || ![llength [$port_net getITerms]]} {
        continue
    }
    set unbuffered 0
    foreach pin [$port_net getITerms] {
        if {![string match BUF* [[[$pin getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {$unbuffered} {
        set box [$port getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -net [string map {\\ {}} [$port_net getName]] -buffer_cell BUFx4f_ASAP7_75t_R -location $location \
            -buffer_name port_buffer -net_name port_buffer
        incr port_buffers_added
    }
    set_dont_touch [get_nets [string map {\\ {}} [$port_net getName]]]
    incr kept_port_nets
}
puts "post_cts: $port_buffers_added port buffers added, $kept_port_nets port nets kept from repair"

# Repair with the tree
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the tree and the timing
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
