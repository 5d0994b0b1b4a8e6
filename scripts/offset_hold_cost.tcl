# Hold buffers behind each scheduled offset, FF corner

set with_timing 1
set timing_corner FF
source [file join [file dirname [info script]] read_layout.tcl]

set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : {constraints/porrima_func.sdc}}]
set offset_file [expr {[info exists ::env(OFFSET_TABLE)] ? $::env(OFFSET_TABLE) : {signoff/offsets.csv}}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $::env(CHECK_DEF)].spef"}]
foreach file [list $sdc_file $offset_file $spef_file] {
    if {![file readable $file]} {
        puts "FAIL can't read $file"
        exit 2
    }
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# read the offset table
set rows {}
set reader [open $offset_file]
while {[gets $reader line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "pin_pattern,*" $line]} {
        continue
    }
    lassign [split $line ,] pattern offset
    if {![string is double -strict $offset]} {
        puts "FAIL $offset_file: can't read the row '$line'"
        exit 2
    }
    lappend rows [list $pattern $offset]
}
close $reader
puts "offset table $offset_file: [llength $rows] row(s)"

# Collect the instances of each row
# A late sink captures later, so its own inputs need more hold; an early sink launches earlier, so the inputs that it feeds do.
set row_instances {}
foreach row $rows {
    lassign $row pattern offset
    set names {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            dict set names [get_full_name [$pin instance]] 1
        }
    }
    if {![dict size $names]} {
        puts "FAIL $pattern matches no register clock pin"
        exit 1
    }
    dict set row_instances $pattern $names
}

# Walk each chain of hold buffers to the pins that it feeds
proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}
set chains {}
set hold_total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr hold_total
    set upstream ""
    foreach pin [[[$inst findITerm A] getNet] getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            set upstream [$pin getInst]
        }
    }
    if {$upstream ne "" && [is_hold_buffer $upstream]} {
        continue
    }
    set members [list $inst]
    set frontier [list $inst]
    set ends {}
    while {[llength $frontier]} {
        set next {}
        foreach buffer $frontier {
            foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
                set load [$pin getInst]
                if {$load eq $buffer || [$pin getIoType] ne "INPUT"} {
                    continue
                }
                if {[is_hold_buffer $load]} {
                    lappend members $load
                    lappend next $load
                } else {
                    lappend ends "[string map {\\ {}} [$load getName]]/[[$pin getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }
    lappend chains [list $members $ends]
}
puts "[llength $chains] hold-buffer chains, $hold_total hold buffers"

# Charge each chain to the rows whose paths it serves
# Only an early row needs the startpoint of the chain's path, so the timer is asked only then.
set early_rows 0
foreach row $rows {
    if {[lindex $row 1] < 0} {
        incr early_rows
    }
}
set charged {}
foreach chain $chains {
    lassign $chain members ends
    foreach end $ends {
        set end_instance [join [lrange [split $end /] 0 end-1] /]
        set start_instance ""
        if {$early_rows} {
            set paths [find_timing_paths -to [get_pins $end] -path_delay min -group_path_count 1]
            if {[llength $paths]} {
                set start_name [get_full_name [get_property [lindex $paths 0] startpoint]]
                if {[string first / $start_name] >= 0} {
                    set start_instance [join [lrange [split $start_name /] 0 end-1] /]
                }
            }
        }
        foreach row $rows {
            lassign $row pattern offset
            set names [dict get $row_instances $pattern]
            if {($offset > 0 && [dict exists $names $end_instance]) || ($offset < 0 && [dict exists $names $start_instance])} {
                foreach member $members {
                    dict set charged $pattern [$member getName] $member
                }
            }
        }
    }
}

# Report buffers and area for each row
foreach row $rows {
    lassign $row pattern offset
    set count 0
    set area 0.0
    if {[dict exists $charged $pattern]} {
        dict for {name member} [dict get $charged $pattern] {
            set master [$member getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
            incr count
        }
    }
    puts [format "COST %s %+.0f ps: %d hold buffer(s), %.2f um2" $pattern $offset $count $area]
}
puts "offset_hold_cost: done"
