# Porrima clock select cells

set block [ord::get_db_block]

# Check the clock mux cells
set clock_cells {
    u_core_clock_mux.u_select AO22x2_ASAP7_75t_SL
    u_core_clock_mux.u_select_inverter INVx1_ASAP7_75t_R
    u_cfg_clock_mux.u_select AO22x2_ASAP7_75t_SL
    u_cfg_clock_mux.u_select_inverter INVx1_ASAP7_75t_R
}
dict for {name cell} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock cells: no instance $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        error "clock cells: $name is $master, not $cell"
    }
}

# Buffer the test_mode port
# The port drives only the mux cells, which are kept below, and the flow's port buffering passes by a port whose loads are kept.
# The buffer is therefore added here, before the mark, and kept with them. Its net has a name of its own, because a netlist reader refuses a cell and a net of one name.
set port_net [[$block findBTerm test_mode] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] test_mode_port_buffer]
set buffered_net [odb::dbNet_create $block test_mode_buffered]
foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $buffered_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered_net

# Keep the clock mux cells from repair
# Each clock passes exactly one kit AND-OR cell, which repair would otherwise resize or swap.
# The mark is set before the floorplan's first repair, and the database keeps it for every later step.
foreach name [concat [dict keys $clock_cells] test_mode_port_buffer] {
    set_dont_touch [get_cells $name]
    puts "clock cells: $name ([[[$block findInst $name] getMaster] getName]) kept"
}
