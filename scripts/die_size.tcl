#!/usr/bin/env tclsh
# Die size from the synthesized netlist
#
#   tclsh scripts/die_size.tcl NETLIST

set utilization 0.56
set aspect 1.5
set margin 2.160
set site_width 0.054
set row_height 0.270
set tap_pitch 25.0
set scan_en_leaf 24
set scan_chains 16

# Timing-driven global placement sized and buffered cells by 5% of their area on a netlist of this size.
set placement_growth 0.05

set netlist [lindex $argv 0]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# read cell sizes from the kit's LEF
array set width {}
array set height {}
foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] \
        [lmap m {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34} { string cat $lef_dir/$m.lef }]] {
    set name ""
    foreach line [split [read [open $lef]] \n] {
        if {[regexp {^MACRO (\S+)} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $line -> w h]} {
            set width($name) $w
            set height($name) $h
            set name ""
        }
    }
}
proc area {cell} {
    expr {$::width($cell) * $::height($cell)}
}

# count the netlist's cells and port bits
set text [read [open $netlist]]
set cells {}
foreach {all cell} [regexp -all -line -inline {^\s*(\S+)\s+\S+\s*\($} $text] {
    if {[info exists width($cell)]} {
        dict incr cells $cell
    }
}
set port_bits 0
foreach {all range} [regexp -all -line -inline {^\s*(?:input|output)\s+(\[\d+:\d+\])?\s*\S+\s*;} $text] {
    if {$range eq ""} {
        incr port_bits
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        incr port_bits [expr {abs($high - $low) + 1}]
    }
}

set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_growth 0.0
set cell_count 0
dict for {cell count} $cells {
    if {[string match fakeram* $cell]} {
        set macro_area [expr {$macro_area + $count * [area $cell]}]
        continue
    }
    incr cell_count $count
    set cell_area [expr {$cell_area + $count * [area $cell]}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $cell -> size vt]} {
        incr flops $count
        set scan_growth [expr {$scan_growth + $count * ([area SDFHx${size}_ASAP7_75t_$vt] - [area $cell])}]
    }
}

# what the flow adds before the end of global placement
# buffer_ports puts a buffer on every port bit but the three clocks.
set port_buffers [expr {($port_bits - 3) * [area BUFx3_ASAP7_75t_SL]}]
set leaves [expr {($flops + $scan_en_leaf - 1) / $scan_en_leaf}]
set scan_en_tree [expr {$leaves * [area BUFx4_ASAP7_75t_R] + ($scan_chains + 1) * [area BUFx12f_ASAP7_75t_R]}]
set sized [expr {$placement_growth * ($cell_area + $scan_growth + $port_buffers + $scan_en_tree)}]
set placed_area [expr {$cell_area + $scan_growth + $port_buffers + $scan_en_tree + $sized}]

# taps: an endcap at each end of every row and a tap every 25 um, with the rows cut at the macros
proc core_for {area} {
    global utilization aspect margin
    set a [expr {$area / $utilization}]
    set die [expr {(5 * $margin + sqrt(25 * $margin * $margin - 6 * (4 * $margin * $margin - $a))) / 3.0}]
    list $a $die
}
set taps 0.0
for {set round 0} {$round < 3} {incr round} {
    lassign [core_for [expr {$placed_area + $taps + $macro_area}]] core_area die_width
    set core_width [expr {$die_width - 2 * $margin}]
    set rows [expr {int(($aspect * $die_width - 2 * $margin) / $row_height)}]
    set macro_rows [expr {(2 * 84.0 + 42.0 + 2 * 46.8 + 6.0) / $row_height}]
    set tap_count [expr {$rows * (2 + $core_width / (5 * $tap_pitch)) + 2 * $macro_rows}]
    set taps [expr {$tap_count * [area TAPCELL_ASAP7_75t_L]}]
}

# round the die so that the core holds whole sites and whole rows and the aspect ratio stays exact
# A width in steps of two rows (0.54 um) is a whole number of sites, and 1.5 times it a whole number of rows.
set step [expr {2 * $row_height}]
set die_width [expr {round($die_width / $step) * $step}]
set die_height [expr {$aspect * $die_width}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_area [expr {($core_right - $margin) * ($core_top - $margin)}]

puts [format "cells in the netlist            %8d, %9.1f um2" $cell_count $cell_area]
puts [format "flip-flops swapped for scan     %8d, %9.1f um2 more" $flops $scan_growth]
puts [format "port buffers                    %8d, %9.1f um2" [expr {$port_bits - 3}] $port_buffers]
puts [format "scan_en buffers                 %8d, %9.1f um2" [expr {$leaves + $scan_chains + 1}] $scan_en_tree]
puts [format "sizing in global placement (estimate)     %9.1f um2" $sized]
puts [format "taps and endcaps (estimate)     %8d, %9.1f um2" [expr {int($tap_count)}] $taps]
puts [format "cells at global placement                 %9.1f um2" [expr {$placed_area + $taps}]]
puts [format "macros                                    %9.1f um2" $macro_area]
puts [format "core at %.0f%%                              %9.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "utilization of that core                  %9.2f %%" [expr {100 * ($placed_area + $taps + $macro_area) / $core_area}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
