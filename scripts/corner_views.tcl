# Kit and SRAM timing views of one corner

# Set corner_name to SS or FF before sourcing. The files are those that sign-off reads, RVT first,
# so that the time unit is theirs.
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34}
if {$corner_name ni {SS FF}} {
    puts "FAIL corner $corner_name: name SS or FF"
    exit 2
}
set corner_views {}
foreach vt {RVT LVT SLVT} {
    foreach {group release suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
        lappend corner_views $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_$release$suffix
    }
}
foreach master $sram_masters {
    lappend corner_views $platform/lib/NLDM/$master.lib
}
foreach view $corner_views {
    if {![file readable $view]} {
        puts "FAIL no timing view $view"
        exit 2
    }
}

# Read the sequential cells from run-time copies, outside the checkout, whose clock gates keep their
# CLK to GCLK arc. The kit gives that arc the condition (ENA) + (!ENA * SE), and with SE held at 1 in
# shift mode OpenSTA disables it (report_disabled_edges: constant SE=1), so scan_clk would stop at
# every clock gate. Set KIT_CLOCK_GATES to 1 to read the kit's files as they are.
if {![info exists ::env(KIT_CLOCK_GATES)] || $::env(KIT_CLOCK_GATES) ne "1"} {
    set copies [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] porrima_liberty]
    file mkdir $copies
    set gate_condition {when : "(ENA) + (!ENA * SE)";}
    foreach view [lsearch -all -inline $corner_views *_SEQ_*] {
        set file [open $view]
        set lines [split [read $file] \n]
        close $file
        set kept {}
        set removed 0
        set in_timing 0
        set pin ""
        foreach line $lines {
            regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line -> pin
            if {[regexp {^\s*timing\s*\(} $line]} {
                set in_timing 1
            } elseif {[regexp {^\s*(internal_power|pin|cell)\s*\(} $line]} {
                set in_timing 0
            }
            if {$in_timing && $pin eq "GCLK" && [string first $gate_condition $line] >= 0} {
                incr removed
                continue
            }
            lappend kept $line
        }
        if {!$removed} {
            puts "FAIL $view: no clock gate arc with the condition $gate_condition"
            exit 2
        }
        set copy $copies/[file tail $view]
        set file [open $copy.[pid] w]
        puts -nonewline $file [join $kept \n]
        close $file
        file rename -force $copy.[pid] $copy
        lset corner_views [lsearch -exact $corner_views $view] $copy
        puts "views: [file tail $view] read from $copy, $removed clock gate conditions left out"
    }
}
