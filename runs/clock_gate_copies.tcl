# Clock gate copies, a trial of the 900 MHz grade's clock tree (layout runs 39 and 40, runs/clock_tree_900.rst)
#
# Not part of the flow. The trial appended this file to the end of flow/cts.tcl in a scratch checkout and ran
#   CLOCK_GATE_FANOUT=8 make LEVEL=porrima_900 BUILD=build/trials/c8 cts
# (and 16 for run 40). Both made the tree slower, so the flow does not take it.
# Copy each clock gate that drives more registers than CLOCK_GATE_FANOUT, one copy a group of nearby registers
# The tree builder gives a gate with many registers a tree of its own, two buffer levels below the gate, and balances
# every other branch to it. A copy next to each group of a few registers drives them directly, so those two levels go.
# Each copy takes the clock, enable and test enable of the gate it copies, and so gates the same registers alike.
if {[info exists ::env(CLOCK_GATE_FANOUT)] && $::env(CLOCK_GATE_FANOUT) > 0} {
    set fanout_limit $::env(CLOCK_GATE_FANOUT)
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach pin [$gated_net getITerms] {
            if {[$pin getIoType] eq "INPUT"} {
                lassign [[$pin getInst] getLocation] x y
                lappend sinks [list $pin $x $y]
            }
        }
        set count [llength $sinks]
        if {$count <= $fanout_limit} {
            continue
        }
        # groups in columns by x, then runs by y within each column
        set groups [expr {int(ceil($count / double($fanout_limit)))}]
        set columns [expr {max(1, int(round(sqrt($groups))))}]
        set per_column [expr {int(ceil($count / double($columns)))}]
        set by_x [lsort -integer -index 1 $sinks]
        set clusters {}
        for {set c 0} {$c < $columns} {incr c} {
            set column [lsort -integer -index 2 [lrange $by_x [expr {$c * $per_column}] [expr {($c + 1) * $per_column - 1}]]]
            for {set i 0} {$i < [llength $column]} {incr i $fanout_limit} {
                lappend clusters [lrange $column $i [expr {$i + $fanout_limit - 1}]]
            }
        }
        set clock_net [[$gate findITerm CLK] getNet]
        set enable_net [[$gate findITerm ENA] getNet]
        set test_net [[$gate findITerm SE] getNet]
        set index 0
        foreach cluster $clusters {
            set sx 0
            set sy 0
            foreach sink $cluster {
                incr sx [lindex $sink 1]
                incr sy [lindex $sink 2]
            }
            set cx [expr {$sx / [llength $cluster]}]
            set cy [expr {$sy / [llength $cluster]}]
            if {$index == 0} {
                $gate setLocation $cx $cy
            } else {
                set name "[$gate getName]_copy$index"
                set copy [odb::dbInst_create $block [$gate getMaster] $name]
                set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
                [$copy findITerm CLK] connect $clock_net
                [$copy findITerm ENA] connect $enable_net
                [$copy findITerm SE] connect $test_net
                [$copy findITerm GCLK] connect $net
                foreach sink $cluster {
                    set pin [lindex $sink 0]
                    $pin disconnect
                    $pin connect $net
                }
                $copy setLocation $cx $cy
                $copy setPlacementStatus PLACED
                incr copies
            }
            incr index
        }
    }
    puts "cts: $copies clock gate copies made, each gate driving at most $fanout_limit registers"
    global_connect
    detailed_placement
}
