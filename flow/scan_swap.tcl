# Porrima scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# collect the plain flip-flops
# DFFHQN and SDFH share D, CLK and QN, so each flop keeps its nets and its name.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list $inst $size $vt]
    }
}
puts "scan swap: [llength $flops] flip-flops"

# swap each one for its scan twin
set swapped 0
foreach entry $flops {
    lassign $entry inst size vt
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "no SDFHx${size}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_flop [odb::dbInst_create $block $master ${name}__scan]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan swap: $swapped swapped to SDFH"

# check that no plain flip-flop is left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}
