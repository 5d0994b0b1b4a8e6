# Porrima macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# distances in um
set side_gap 10.0
set pin_channel 12.0
set halo 2.0

proc sram_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of $master_name"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "placed %-40s %-16s %-4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# data line buffer: two facing pairs against the south edge, anchored to the east
# Every macro has its pins on its west edge in R0, with clock and address at the north end.
# MY turns the pins east and R0 keeps them west, so D0 and D1 (and D2 and D3) face each other across a crossbar channel.
set data_rams [sram_instances fakeram_256x128]
if {[llength $data_rams] != 4} {
    error "expected 4 data line macros, found [llength $data_rams]"
}
lassign [master_size [lindex $data_rams 0]] data_width data_height
set band_width [expr {4 * $data_width + 2 * $pin_channel + 2 * $halo}]
set x [expr {$core_right - $side_gap - $band_width}]
set orients {MY R0 MY R0}
set steps [list [expr {$data_width + $pin_channel}] [expr {$data_width + 2 * $halo}] [expr {$data_width + $pin_channel}] 0]
foreach inst $data_rams orient $orients step $steps {
    place_sram $inst $x $core_bottom $orient
    set x [expr {$x + $step}]
}
set band_left [expr {$core_right - $side_gap - $band_width}]
set band_top [expr {$core_bottom + $data_height}]

# data tag macro on the north edge of the band, pins west toward the merge table, clock and address down
set data_tag [lindex [sram_instances fakeram7_256x34] 0]
place_sram $data_tag $band_left [expr {$band_top + 2 * $halo}] MX

# index line buffer against the north edge
# I0 (R180) and I1 (MX) turn their pins toward each other and their clock and address pins down toward the index stage.
# The index tag macro stands in the channel with its pins toward I0, a pin channel on each side.
set index_rams [sram_instances fakeram7_64x256]
if {[llength $index_rams] != 2} {
    error "expected 2 index line macros, found [llength $index_rams]"
}
set index_tag [lindex [sram_instances fakeram7_64x28] 0]
lassign [master_size [lindex $index_rams 0]] index_width index_height
lassign [master_size $index_tag] tag_width tag_height
set channel_width [expr {2 * $pin_channel + $tag_width}]
set north_width [expr {2 * $index_width + $channel_width}]
set x [expr {($core_left + $core_right - $north_width) / 2.0}]
set y [expr {$core_top - $index_height}]
place_sram [lindex $index_rams 0] $x $y R180
place_sram $index_tag [expr {$x + $index_width + $pin_channel}] $y MX
place_sram [lindex $index_rams 1] [expr {$x + $index_width + $channel_width}] $y MX

# keep-outs around every macro
foreach inst [concat $data_rams $data_tag $index_rams $index_tag] {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
