# Porrima pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

# find the data line band
set band_left $die_width
set band_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set band_left [expr {min($band_left, [$box xMin] / double($dbu))}]
        set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
    }
}
set half [expr {$die_height / 2.0}]

# west edge: host request in the north half, host response in the south half
set_io_pin_constraint -region left:[expr {$half + 1.0}]-[expr {$die_height - 1.0}] \
    -pin_names [port_names {host_req_*}]
set_io_pin_constraint -region left:1.0-[expr {$half - 1.0}] \
    -pin_names [port_names {host_resp_*}]

# east edge: memory request and response above the data line band
set_io_pin_constraint -region right:[expr {$band_top + 2.0}]-[expr {$die_height - 1.0}] \
    -pin_names [port_names {mem_req_* mem_resp_*}]

# south edge, west of the data line band: control port, clocks, resets and scan
set_io_pin_constraint -region bottom:1.0-[expr {$band_left - 2.0}] \
    -pin_names [port_names {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp* core_clk cfg_clk scan_clk core_rst_n cfg_rst_n test_mode scan_en scan_in* scan_out*}]

# Place every pin where the 800 MHz grade has it, for a level that must keep its pin shapes.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
    puts "pins: taking every pin from $::env(PIN_PLACEMENT)"
    source $::env(PIN_PLACEMENT)
}
