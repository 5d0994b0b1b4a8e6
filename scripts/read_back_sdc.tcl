# Hand-off constraints read back on the hand-off netlist

# sta -no_init -exit scripts/read_back_sdc.tcl, with READBACK_MODE (func or shift), READBACK_CORNER
# (SS or FF) and HANDOFF (the hand-off folder). READBACK_SPEF replaces the hand-off's parasitics.
foreach name {READBACK_MODE READBACK_CORNER HANDOFF} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set mode $::env(READBACK_MODE)
set corner_name $::env(READBACK_CORNER)
set handoff $::env(HANDOFF)
set spef $handoff/porrima.spef
if {[info exists ::env(READBACK_SPEF)]} {
    set spef $::env(READBACK_SPEF)
}
source [file dirname [info script]]/corner_views.tcl

# Read the netlist, the constraints of this mode and corner and the parasitics
foreach view $corner_views {
    read_liberty $view
}
read_verilog $handoff/porrima.v
link_design porrima
set sdc $handoff/porrima_${mode}_[string tolower $corner_name].sdc
read_sdc $sdc
read_spef $spef
puts "readback: $mode at $corner_name, $sdc with [file tail $spef]"

# Check recovery, removal and clock gating as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack over every endpoint, over endpoints whose worst path starts at an input, and over outputs, in ps
foreach {side check} {max setup min hold} {
    set worst [dict create all {} inputs {} outputs {}]
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        dict lappend worst all $slack
        if {[[get_property $end startpoint] is_top_level_port]} { dict lappend worst inputs $slack }
        if {[[$end pin] is_top_level_port]} { dict lappend worst outputs $slack }
    }
    set figures [dict map {group slacks} $worst {
        expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}
    }]
    puts [format "readback: %-5s %-2s %-5s worst %8s  from inputs %8s  to outputs %8s  (%d endpoints)" $mode $corner_name \
        $check [dict get $figures all] [dict get $figures inputs] [dict get $figures outputs] [llength [dict get $worst all]]]
}

# The worst paths, for the record
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
