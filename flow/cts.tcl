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
