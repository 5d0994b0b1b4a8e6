# Stitched netlist from a layout

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

# leave out the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "netlist written to $::env(SCAN_NETLIST)"
