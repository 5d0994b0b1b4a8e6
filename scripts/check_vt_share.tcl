# Threshold-voltage shares of the standard cells

source [file join [file dirname [info script]] read_layout.tcl]

set slvt_limit 32.0

# Count logic cells by the Vt suffix of their master. Taps, fill and decap carry the primary Vt and no logic, so they are left out.
set counts {SLVT 0 LVT 0 RVT 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
    } else {
        dict lappend unknown $name [$inst getName]
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    puts "FAIL no standard cells found"
    exit 2
}
puts "$total logic cells: [join [lmap {vt count} $counts {format "%s %d" $vt $count}] {, }]"

foreach vt {SLVT LVT RVT} {
    puts [format "FIGURE [string tolower $vt]_cell_pct %.2f" [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set failures 0
if {[dict size $unknown]} {
    puts "FAIL [dict size $unknown] master(s) with no ASAP7 Vt suffix: [lrange [dict keys $unknown] 0 9]"
    incr failures
}
set slvt [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt > $slvt_limit} {
    puts [format "FAIL SLVT share %.2f%% is over %.0f%%" $slvt $slvt_limit]
    incr failures
}

if {$failures} {
    puts "FAIL check_vt_share"
    exit 1
}
puts "PASS check_vt_share"
