# Layout read for the project checks

# A check that can't read its layout stops with exit 2, which make counts as a failure.
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL no readable layout: set CHECK_DEF to a DEF file"
    exit 2
}
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34}

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# timing views of one corner, SS unless timing_corner names FF, cells first so that the SDC's units are theirs
if {[info exists with_timing] && $with_timing} {
    set corner [expr {[info exists timing_corner] ? $timing_corner : "SS"}]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    foreach master $sram_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

# layout
puts "reading $::env(CHECK_DEF)"
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    puts "FAIL can't read $::env(CHECK_DEF): $message"
    exit 2
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "design [$block getName], [llength [$block getInsts]] instances"
