# Porrima placed design: constraints and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set failures 0

# every endpoint constrained, every register clocked, no loops
# check_setup also lists endpoints that only a set_max_delay times, such as the reset synchronizers' first stages.
# Those count as constrained when a timed path reaches them.
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set open_ends {}
set bounded {}
set header ""
foreach line [split [read [open $report]] \n] {
    if {[string match Warning:* $line]} {
        set header $line
        continue
    }
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    set timed 0
    if {[string match "*unconstrained endpoints*" $header]} {
        foreach path_end [find_timing_paths -path_delay max -to [get_pins -quiet $name]] {
            if {[$path_end slack] < 1e29} {
                set timed 1
            }
        }
    }
    if {$timed} {
        lappend bounded $name
    } else {
        lappend open_ends "$name ($header)"
    }
}
if {[llength $open_ends]} {
    puts "check: FAIL check_setup: [llength $open_ends] items, [join [lrange $open_ends 0 9] {, }]"
    incr failures
} else {
    puts "check: every endpoint is constrained, [llength $bounded] by a path delay alone ([join [lrange $bounded 0 3] {, }])"
}

# every supply pin on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies]} {
    puts "check: FAIL [llength $open_supplies] supply pins on no net: [lrange $open_supplies 0 5]"
    incr failures
} else {
    puts "check: every supply pin is on a supply net"
}

# the grid joined to its pins and to every macro
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "check: FAIL grid of $net: $message"
        incr failures
    } else {
        puts "check: grid of $net is connected"
    }
}

# macros inside the core, on the manufacturing grid, fixed and apart
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend bad_macros "[$inst getName] off the grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_macros "[$inst getName] [$inst getPlacementStatus]"
    }
    foreach other $macros {
        if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                lappend bad_macros "[$inst getName] overlaps [$other getName]"
            }
        }
    }
}
if {[llength $bad_macros]} {
    puts "check: FAIL macros: [join $bad_macros {, }]"
    incr failures
} else {
    puts "check: [llength $macros] macros inside the core, on the grid, fixed and apart"
}

if {$failures} {
    puts "check: $failures check(s) failed"
    exit 1
}
puts "check: constraints and supplies pass"
