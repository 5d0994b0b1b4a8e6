# Porrima layout export: DEF and the netlist for the equivalence check

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# write the DEF
write_def $::env(LAYOUT_DEF)
puts "export: [$block getName] to $::env(LAYOUT_DEF)"

# Take the scan outputs off, because the RTL ties them low and the check compares the design with scan held off.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# write the netlist without taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "export: netlist to $::env(CHECK_NETLIST)"
