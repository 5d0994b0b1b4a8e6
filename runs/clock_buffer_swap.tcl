# Clock buffer swap, a trial of the 900 MHz grade's clock tree (layout run 59, runs/clock_tree_900.rst)
#
# Not part of the flow. The trial sourced this file at the top of flow/post_cts.tcl in a scratch checkout and ran
#   make LEVEL=porrima_900 BUILD=build/trials/r59 CLOCK_BUFFER_SWAP=BUFx12_ASAP7_75t_SL:BUFx12f_ASAP7_75t_SL final
# It took 22.5 ps off the routed nominal arrival but left it 24 ps over the aim, so the flow does not take it.

# Swap the tree's buffers for a stronger twin
# The tree builder sizes its buffers for slew alone, so its BUFx12 stages drive 35 to 40 fF of wire at about 45 ps each.
# BUFx12f drives that load about 9 ps faster for 1.1 fF more input, and the tree keeps its shape.
if {[info exists ::env(CLOCK_BUFFER_SWAP)] && $::env(CLOCK_BUFFER_SWAP) ne ""} {
    lassign [split $::env(CLOCK_BUFFER_SWAP) :] weaker_cell stronger_cell
    set stronger [[ord::get_db] findMaster $stronger_cell]
    if {$stronger eq "NULL"} {
        error "clock buffer swap: no cell $stronger_cell"
    }
    set block [ord::get_db_block]
    set swapped 0
    set pending {}
    foreach mux_name {u_core_clock_mux.u_select u_cfg_clock_mux.u_select} {
        lappend pending [[[$block findInst $mux_name] findITerm Y] getNet]
    }

    # Walk each tree from its mux through buffers and clock gates
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[$pin getIoType] ne "INPUT"} {
                continue
            }
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
                continue
            } else {
                continue
            }
            if {$master eq $weaker_cell} {
                # Tree cells are kept from repair, which also bars the swap, so the mark is lifted for it alone.
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster $stronger
                $inst setDoNotTouch $kept
                incr swapped
            }
        }
    }
    puts "clock buffer swap: $swapped clock buffers swapped from $weaker_cell to $stronger_cell"
}
