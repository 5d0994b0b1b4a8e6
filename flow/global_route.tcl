# Porrima global routing, before the router

# Give the clock trunks double width and spacing
# A trunk net is one from a clock mux down through the tree's buffers that feeds only further buffers.
create_ndr -name clock_trunk -width *2 -spacing *2
set block [ord::get_db_block]
set trunks 0
foreach mux_name {u_core_clock_mux.u_select u_cfg_clock_mux.u_select} {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "global_route: no clock mux $mux_name"
    }
    set pending [list [[$mux findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads {}
        set only_buffers 1
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} {
                continue
            }
            if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
                lappend loads [[[$pin getInst] findITerm Y] getNet]
            } else {
                set only_buffers 0
            }
        }
        if {$only_buffers && [llength $loads]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
            lappend pending {*}$loads
        }
    }
}
puts "global_route: clock_trunk rule on $trunks trunk nets"
