# Porrima clock tree, before the tree builder

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the flip-flops, so each pin is hung on the register tree once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# Swap the clock gates for the stronger SLVT gate
# Synthesis keeps to the smallest gate, which adds a level to every gated branch and about 20 ps to the insertion delay.
set stronger_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $stronger_gate
        incr swapped
    }
}
puts "cts: $swapped clock gates swapped for [$stronger_gate getName]"
