# Floorplan picture of a level: macros, cell density and the clock tree, with the routing left out
#
# Runs in the layout viewer's window system without a screen (QT_QPA_PLATFORM=offscreen), since the density map and
# the highlighted clock nets are drawn only there; make floorplan-picture starts it.

# The viewer stays open after an error in its script, so every step runs under catch and the script always exits.
proc draw_picture {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(ROUTED_DEF)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Macros with their names and the placement density map with its scale; every wire, cell and the grid left out
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement Alpha 110
    gui::set_heatmap Placement rebuild

    # The clock tree, drawn in red: from each clock mux through its buffers down to the clock gates, the SRAM clock pins
    # and the flip-flops without a gate; the gates' own trees are left out
    set tree_nets 0
    foreach mux_name {u_core_clock_mux.u_select u_cfg_clock_mux.u_select} {
        set mux [$block findInst $mux_name]
        if {$mux eq "NULL"} {
            error "no clock mux $mux_name"
        }
        set pending [list [[$mux findITerm Y] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            gui::highlight_net [$net getName] 4
            incr tree_nets
            foreach pin [$net getITerms] {
                if {[$pin getIoType] eq "INPUT" && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
                    lappend pending [[[$pin getInst] findITerm Y] getNet]
                }
            }
        }
    }
    puts "picture: $tree_nets clock nets drawn"

    # Write the picture of the whole die, and fail if none was written
    set die [$block getDieArea]
    file delete -force $::env(PICTURE)
    save_image -width 700 -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
        [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] $::env(PICTURE)
    if {![file exists $::env(PICTURE)]} {
        error "$::env(PICTURE) was not written"
    }
    puts "picture: $::env(PICTURE)"
}
if {[catch draw_picture message]} {
    puts "picture: FAILED, $message"
    exit 1
}
exit
