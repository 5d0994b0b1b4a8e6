# Layouts that break one project target each

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

set db [ord::get_db]
set bad_case $::env(BAD_CASE)
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "no flip-flops in $::env(CHECK_DEF)"
}

# Return a new instance of a master, placed on top of another instance.
proc placed_copy {master_name name beside} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

switch $bad_case {
    outline {
        # die a fifth taller
        set die [$block getDieArea]
        set height [expr {round([$die dy] * 1.2)}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
        puts "bad outline: die height made [expr {$height / double($units)}] um"
    }
    clock {
        # Put twelve delay cells in front of one flip-flop's clock pin, several hundred ps at SS.
        set flop [lindex $flops [expr {[llength $flops] / 2}]]
        set clock_pin [$flop findITerm CLK]
        set net [$clock_pin getNet]
        $clock_pin disconnect
        for {set stage 0} {$stage < 12} {incr stage} {
            set delay [placed_copy HB4xp67_ASAP7_75t_R bad_clock_delay_$stage $flop]
            [$delay findITerm A] connect $net
            set net [odb::dbNet_create $block bad_clock_net_$stage]
            [$delay findITerm Y] connect $net
        }
        $clock_pin connect $net
        puts "bad clock: twelve delay cells ahead of [$flop getName]"
    }
    hold {
        # Put hold-named buffers in front of data pins until they take 12% of the cell area.
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
                set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($units * $units)}]
            }
        }
        set master_name BUFx24_ASAP7_75t_R
        set master [$db findMaster $master_name]
        set buffer_area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
        set wanted [expr {int(ceil(0.12 * $cell_area / (0.88 * $buffer_area)))}]
        for {set count 0} {$count < $wanted} {incr count} {
            set flop [lindex $flops [expr {$count % [llength $flops]}]]
            set data_pin [$flop findITerm D]
            set net [$data_pin getNet]
            $data_pin disconnect
            set buffer [placed_copy $master_name hold[expr {900000 + $count}] $flop]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block bad_hold_net_$count]
            [$buffer findITerm Y] connect $net
            $data_pin connect $net
        }
        puts "bad hold: $wanted buffers named hold900000 and on"
    }
    vt {
        # every cell that has an SLVT twin becomes SLVT
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
                set twin [$db findMaster ${stem}SL]
                if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                    incr swapped
                }
            }
        }
        puts "bad vt: $swapped cells swapped to SLVT"
    }
    default {
        error "BAD_CASE must be outline, clock, hold or vt"
    }
}

write_def $::env(BAD_DEF)
puts "wrote $::env(BAD_DEF)"
