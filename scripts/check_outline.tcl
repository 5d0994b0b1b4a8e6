# Outline and starting utilization

source [file join [file dirname [info script]] read_layout.tcl]

set utilization_target 56.0
# The outline is frozen while the netlist still changes a little (scan swap, port buffers, later syntheses),
# so the start may drift by up to one point, about 300 um2 or 4% of the cell area.
set utilization_tolerance 1.0

# A level whose outline is another grade's reports its utilization and is not held to the target.
set utilization_held 1
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) eq "reported"} {
    set utilization_held 0
}
set aspect_target 1.5

set failures 0
proc verdict {name passed text} {
    global failures
    puts "[expr {$passed ? {pass} : {FAIL}}] $name: $text"
    if {!$passed} {
        incr failures
    }
}

# die and core
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set rows [$block getRows]
if {![llength $rows] || $die_width <= 0} {
    puts "FAIL the layout has no die area or no rows"
    exit 2
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
set site [[lindex $rows 0] getSite]
set row_height [expr {[$site getHeight] / double($units)}]
set site_width [expr {[$site getWidth] / double($units)}]
puts [format "die %.3f x %.3f um, core %.1f um2, rows %.3f um, sites %.3f um" \
    $die_width $die_height $core_area $row_height $site_width]

# aspect ratio, within one row and one site of rounding
set aspect [expr {$die_height / $die_width}]
set aspect_error [expr {abs($die_height - $aspect_target * $die_width)}]
set aspect_allowance [expr {$row_height + $aspect_target * $site_width}]
puts [format "FIGURE aspect_ratio %.4f" $aspect]
verdict aspect_ratio [expr {$aspect_error <= $aspect_allowance}] \
    [format "height %.3f um against %.1f x width, off by %.3f um, allowed %.3f um" \
        $die_height $aspect_target $aspect_error $aspect_allowance]

# Count standard cells (taps included, fill and decap not) and macros, as the floorplan does.
proc counted_area {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no LEF for $master_name"
    }
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        return {0.0 0.0}
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    expr {[$master isBlock] ? [list 0.0 $area] : [list $area 0.0]}
}

# utilization of this database, for the record
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    lassign [counted_area [[$inst getMaster] getName]] cells macros
    set cell_area [expr {$cell_area + $cells}]
    set macro_area [expr {$macro_area + $macros}]
}
puts [format "this database: cells %.1f um2, macros %.1f um2, %.2f%% of the core" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The target holds at the start of placement, so the cells are counted in the placed DEF of the same run.
if {[info exists ::env(START_DEF)]} {
    set start_def $::env(START_DEF)
} else {
    set start_def [file join [file dirname $::env(CHECK_DEF)] 3_3_place_gp.def]
}
if {![file readable $start_def]} {
    puts "FAIL no placement-start DEF $start_def (set START_DEF)"
    exit 2
}
puts "reading the placement start $start_def"
set text [read [open $start_def]]
if {![regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1] ||
    ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> start_units] ||
    ![regexp -indices {\nCOMPONENTS (\d+) ;} $text section count_at] ||
    [set section_end [string first "\nEND COMPONENTS" $text]] < 0} {
    puts "FAIL can't find DIEAREA, UNITS or COMPONENTS in $start_def"
    exit 2
}
set same_die [expr {abs(($x1 - $x0) / double($start_units) - $die_width) < 0.001 &&
                    abs(($y1 - $y0) / double($start_units) - $die_height) < 0.001}]
verdict outline_frozen $same_die [format "placement start die %.3f x %.3f um" \
    [expr {($x1 - $x0) / double($start_units)}] [expr {($y1 - $y0) / double($start_units)}]]

set listed [string range $text {*}$count_at]
set components [string range $text [lindex $section 1] $section_end]

set start_cells 0.0
set start_macros 0.0
set found 0
foreach {-> master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    lassign [counted_area $master_name] cells macros
    set start_cells [expr {$start_cells + $cells}]
    set start_macros [expr {$start_macros + $macros}]
    incr found
}
if {$found != $listed} {
    puts "FAIL read $found of the $listed components in $start_def"
    exit 2
}
set utilization [expr {100.0 * ($start_cells + $start_macros) / $core_area}]
puts [format "placement start: %d instances, cells %.1f um2, macros %.1f um2" $found $start_cells $start_macros]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {$utilization_held} {
    verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.2f%% at the start of placement, wanted %.1f%% within %.1f" $utilization $utilization_target $utilization_tolerance]
} else {
    puts [format "note utilization: %.2f%% at the start of placement, reported and not held, because the outline is fixed" $utilization]
}

if {$failures} {
    puts "FAIL check_outline: $failures target(s) missed"
    exit 1
}
puts "PASS check_outline"
