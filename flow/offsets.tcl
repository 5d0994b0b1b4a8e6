# Porrima scheduled clock offsets

# Read the offset table
set ::offset_rows {}
set reader [open $::env(OFFSET_TABLE)]
while {[gets $reader line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "pin_pattern,*" $line]} {
        continue
    }
    lassign [split $line ,] pattern offset
    if {![string is double -strict $offset]} {
        error "offsets: can't read the row '$line'"
    }
    lappend ::offset_rows [list $pattern $offset]
}
close $reader
if {![llength $::offset_rows]} {
    puts "offsets: the table lists none, nothing applied"
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set merge_instance u_back.u_merge

# Time the functional clocks alone
# The flow's constraints leave test_mode free, so scan_clk reaches every sink too; it is held off while the offsets are measured and freed again after.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

proc clock_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc row_matches {pin_name} {
    foreach row $::offset_rows {
        if {[string match [lindex $row 0] $pin_name]} {
            return 1
        }
    }
    return 0
}

proc sink_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            return $pin
        }
    }
    return ""
}

# the nominal arrival: median late arrival at SS of the flip-flops outside the table
proc nominal_arrival {} {
    set arrivals {}
    foreach clock {core_clk cfg_clk} {
        foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro] || [row_matches [get_full_name $pin]]} {
                continue
            }
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set sorted [lsort -real $arrivals]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# Collect the sinks of each row, grouped by the net that clocks them
# Every SRAM clock pin already has a buffer of its own, and flip-flops on one leaf net share one new buffer.
set groups {}
foreach row $::offset_rows {
    lassign $row pattern offset
    set by_net {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $pattern $name]} {
            continue
        }
        set instance [$block findInst [get_full_name [$pin instance]]]
        set is_sram [[$instance getMaster] isBlock]
        if {!$is_sram && ![string match "${merge_instance}.*" [$instance getName]]} {
            error "offsets: $name is neither an SRAM clock pin nor a merge-loop flip-flop"
        }
        set iterm [$instance findITerm [lindex [split $name /] end]]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    if {![dict size $by_net]} {
        error "offsets: $pattern matches no register clock pin"
    }
    dict for {net_name iterms} $by_net {
        lappend groups [list $pattern $offset $net_name $iterms]
    }
}
set nominal [nominal_arrival]
puts [format "offsets: %d row(s), %d sink group(s), nominal arrival %.1f ps at SS" [llength $::offset_rows] [llength $groups] $nominal]

# Give each flip-flop group a clock buffer of its own
set group_index 0
set buffered_groups {}
foreach group $groups {
    lassign $group pattern offset net_name iterms
    set first [lindex $iterms 0]
    set driver [[net_driver [$first getNet]] getInst]
    if {![[[$first getInst] getMaster] isBlock]} {
        set location [lmap c [$driver getLocation] {expr {$c / double($dbu)}}]
        set pins [lmap iterm $iterms {get_pins [sink_pin_name $iterm]}]
        set driver [insert_buffer -load_pins $pins -buffer_cell [[$driver getMaster] getName] -location $location \
            -buffer_name clkoffset_$group_index -net_name clkoffset_$group_index]
        set driver [$block findInst [get_full_name $driver]]
    }
    lappend buffered_groups [list $pattern $offset $driver [sink_pin_name $first]]
    incr group_index
}
estimate_parasitics -placement

# Move each group's buffer up the tree until it arrives no later than its target
# Each tree level is 40 to 70 ps, so the buffer goes to the last level that is not too late, and delay cells make up the rest.
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set trim_cells {}
foreach size {4f 5 6f 8 10 12} {
    foreach vt {SL L R} {
        lappend trim_cells BUFx${size}_ASAP7_75t_$vt
    }
}
set tolerance 3.0
set pad_threshold 9.0
set slew_limit 50.0
foreach group $buffered_groups {
    lassign $group pattern offset buffer probe
    set target [expr {$nominal + $offset}]
    set before [clock_arrival $probe]
    set input [$buffer findITerm A]
    while {[clock_arrival $probe] > $target + $tolerance} {
        set upper [net_driver [$input getNet]]
        if {$upper eq ""} {
            error "offsets: [$buffer getName] reached the clock root without meeting [format %.1f $target] ps"
        }
        set upper_input [[$upper getInst] findITerm A]
        if {$upper_input eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
            error "offsets: [$buffer getName] would leave the buffered tree above [[$upper getInst] getName]"
        }
        $input disconnect
        $input connect [$upper_input getNet]
        estimate_parasitics -placement
    }

    # pad with delay cells while a whole cell brings the sink nearer its target
    set padding 0
    while {[clock_arrival $probe] < $target - $pad_threshold && $padding < 12} {
        set gap [expr {$target - [clock_arrival $probe]}]
        set cell [lindex $delay_cells [expr {$gap > 24.0 ? 2 : $gap > 17.0 ? 1 : 0}]]
        set pad [insert_buffer -load_pins [list [get_pins [$buffer getName]/A]] -buffer_cell $cell \
            -buffer_name clkoffset_pad -net_name clkoffset_pad]
        set_dont_touch $pad
        incr padding
        estimate_parasitics -placement
    }

    # trim with the strength and threshold voltage of the group's own buffer
    # A delay cell is 14 to 25 ps, so the last few ps come from resizing the buffer, within the clock slew limit.
    set best_master [$buffer getMaster]
    set best_error [expr {abs([clock_arrival $probe] - $target)}]
    foreach name $trim_cells {
        set master [[ord::get_db] findMaster $name]
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival $probe] - $target)}]
        if {$error < $best_error && [get_property [get_pins $probe] slew_max_rise] <= $slew_limit} {
            set best_master $master
            set best_error $error
        }
    }
    $buffer swapMaster $best_master
    estimate_parasitics -placement
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "offsets: %s at %s, %.1f ps before, %.1f ps now, target %.1f ps (%+.0f), %d delay cell(s), %s" \
        $pattern $probe $before [clock_arrival $probe] $target $offset $padding [$best_master getName]]
}

# Report every listed sink against the nominal arrival
set nominal_after [nominal_arrival]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    foreach row $::offset_rows {
        lassign $row pattern offset
        if {[string match $pattern $name]} {
            puts [format "offsets: %s %+.1f ps from nominal, listed %+.0f ps" $name [expr {[clock_arrival $name] - $nominal_after}] $offset]
        }
    }
}
puts [format "offsets: nominal arrival %.1f ps after the offsets" $nominal_after]
unset_case_analysis [get_ports test_mode]
