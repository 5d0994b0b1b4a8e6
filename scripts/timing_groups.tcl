# Path groups of the routed block

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc require_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what missing: $path"
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# SRAM instances by type
set macro_types {
    fakeram_256x128 {u_back.u_databuf.data*.u_data.u_macro}
    fakeram7_256x34 {u_back.u_databuf.u_tag.u_macro}
    fakeram7_64x256 {u_index.u_data_low.u_macro u_index.u_data_high.u_macro}
    fakeram7_64x28 {u_index.u_tag.u_macro}
}
set macro_counts {fakeram_256x128 4 fakeram7_256x34 1 fakeram7_64x256 2 fakeram7_64x28 1}
set macro_inputs {address {addr_in*} data {wd_in*} enable {ce_in we_in}}

proc macro_pins {type names} {
    set pins {}
    foreach pattern [dict get $::macro_types $type] {
        foreach name $names {
            lappend pins "$pattern/$name"
        }
    }
    return $pins
}

# Each group is a list of keys: id, label, kind (group, sram or macro), the SRAM
# type it belongs to, and from, through and to, each a list of object kinds and
# their patterns. The kind flops stands for every flip-flop clock pin.
set path_groups {}

lappend path_groups [list id a kind sram type fakeram_256x128 \
    label "Data macros rd_out through the crossbar to the slot data" \
    from [list pins [macro_pins fakeram_256x128 clk]] \
    through [list pins [macro_pins fakeram_256x128 rd_out*]] \
    to {pins {u_back.u_slots.slot*.position*.data*/D}}]

lappend path_groups [list id b kind group type {} \
    label "Fill select (fill_q) to the slots" \
    from {pins {u_back.u_databuf.fill_q*/CLK}} \
    to {pins {u_back.u_slots.slot*/D u_back.u_slots.slot*/ENA}}]

lappend path_groups [list id c.read kind sram type fakeram7_256x34 \
    label "Data tag rd_out, compare and allocate" \
    from [list pins [macro_pins fakeram7_256x34 clk]] \
    through [list pins [macro_pins fakeram7_256x34 rd_out*]]]

lappend path_groups [list id c.address kind sram type fakeram7_256x34 \
    label "Lookup return into the data tag address" \
    to [list pins [macro_pins fakeram7_256x34 addr_in*]]]

lappend path_groups [list id d.data kind sram type fakeram7_64x256 \
    label "Index data macros rd_out to the index line register" \
    from [list pins [macro_pins fakeram7_64x256 clk]] \
    through [list pins [macro_pins fakeram7_64x256 rd_out*]]]

lappend path_groups [list id d.tag kind sram type fakeram7_64x28 \
    label "Index tag rd_out, compare and lookup control" \
    from [list pins [macro_pins fakeram7_64x28 clk]] \
    through [list pins [macro_pins fakeram7_64x28 rd_out*]]]

lappend path_groups [list id d.line kind group type {} \
    label "Index line register to the address generators" \
    from {pins {u_index.line_*/CLK}} \
    to {pins {u_addrgen.*/D u_addrgen.*/ENA}}]

foreach {type patterns} $macro_types {
    foreach {part names} $macro_inputs {
        lappend path_groups [list id e.$type.$part kind sram type $type \
            label "Flip-flops into $type $part" \
            from {flops {}} \
            to [list pins [macro_pins $type $names]]]
    }
}

lappend path_groups [list id f.in kind group type {} \
    label "Into the merge entries (u_back.u_merge)" \
    to {pins {u_back.u_merge.*/D u_back.u_merge.*/ENA}}]

lappend path_groups [list id f.out kind group type {} \
    label "Out of the merge entries (u_back.u_merge)" \
    from {pins {u_back.u_merge.*$_*/CLK}}]

set port_groups {
    g.host.in "Host request inputs" from {host_req_valid host_req_addr[*] host_req_tag[*] host_req_write host_resp_ready}
    g.host.out "Host response outputs" to {host_req_ready host_resp_valid host_resp_data[*] host_resp_tag[*] host_resp_error}
    g.memory.in "Memory inputs" from {mem_req_ready mem_resp_valid mem_resp_data[*] mem_resp_tag[*]}
    g.memory.out "Memory outputs" to {mem_req_valid mem_req_addr[*] mem_req_tag[*] mem_resp_ready}
    g.control.in "Control port inputs" from {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}
    g.control.out "Control port outputs" to {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}
}
foreach {id label side ports} $port_groups {
    lappend path_groups [list id $id kind group type {} label $label $side [list ports $ports]]
}

lappend path_groups [list id h.cfg_to_core kind group type {} \
    label "cfg_clk launch, core_clk capture" \
    from {clocks cfg_clk} to {clocks core_clk}]
lappend path_groups [list id h.core_to_cfg kind group type {} \
    label "core_clk launch, cfg_clk capture" \
    from {clocks core_clk} to {clocks cfg_clk}]

# Read the database, the functional constraints and the parasitics of this session's corner
proc load_placed {results sdc} {
    set database $results/3_3_place_gp.odb
    require_file $database "placed database"
    require_file $sdc "constraints"

    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $database
    puts "timing_groups: read $database"

    # Time with ideal clocks and wires estimated from placement, before any tree
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "timing_groups: ideal clocks, parasitics estimated from placement"
}

proc load_routed {results sdc} {
    set database $results/6_final.odb
    set parasitics $results/6_final.spef
    require_file $database "routed database"
    require_file $parasitics "parasitics"
    require_file $sdc "constraints"

    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $database
    puts "timing_groups: read $database"

    # The port budgets count from the built tree's mean arrival only when this is set.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $parasitics
    puts "timing_groups: read $parasitics"

    # Check that every unannotated driver is an open output
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "parasitic annotation report not understood"
    }
    set loaded {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {$partial || [llength $loaded]} {
        fail "parasitics miss loaded nets: $partial partial, [llength $loaded] whole ([lrange $loaded 0 4])"
    }
    puts "timing_groups: parasitics on every loaded net ($unannotated open outputs left out)"
}

# Check the SRAM table against the netlist
proc check_macros {} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
        dict lappend found [get_property $cell ref_name] [get_full_name $cell]
    }
    foreach {type patterns} $::macro_types {
        set matched [get_cells -quiet $patterns]
        set names [lsort [lmap cell $matched { get_full_name $cell }]]
        set expected [dict get $::macro_counts $type]
        if {[llength $names] != $expected} {
            fail "$type: $patterns match [llength $names] instances, not $expected"
        }
        if {![dict exists $found $type] || $names ne [lsort [dict get $found $type]]} {
            fail "$type: the netlist holds [expr {[dict exists $found $type] ? [dict get $found $type] : {none}}], the table $names"
        }
        foreach name $names {
            puts "timing_groups: $type $name"
        }
    }
    if {[llength [dict keys $found]] != [dict size $::macro_types]} {
        fail "SRAM types in the netlist: [dict keys $found]"
    }

    # Add the paths out of and into each instance
    foreach {type patterns} $::macro_types {
        foreach name [lsort [dict get $found $type]] {
            set pattern [string map {[ \\[ ] \\]} $name]
            lappend ::path_groups [list id "$name out" kind macro type $type instance $name \
                label "Launched at $name/clk" \
                from [list pins [list $pattern/clk]]]
            lappend ::path_groups [list id "$name in" kind macro type $type instance $name \
                label "Captured at $name" \
                to [list pins [lmap pin {addr_in* wd_in* ce_in we_in} { string cat $pattern/ $pin }]]]
        }
    }
}

# Objects of one side of a group; every pattern must match
proc group_objects {id side spec} {
    set objects {}
    foreach {kind patterns} $spec {
        if {$kind eq "flops"} {
            set matched {}
            foreach pin [all_registers -edge_triggered -clock_pins] {
                if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
                    lappend matched $pin
                }
            }
            puts [format "timing_groups: %-36s %-7s flops %6d flip-flop clock pins" $id $side [llength $matched]]
            if {![llength $matched]} {
                fail "$id: no flip-flops"
            }
            lappend objects {*}$matched
            continue
        }
        foreach pattern $patterns {
            switch $kind {
                pins { set matched [get_pins -quiet $pattern] }
                cells { set matched [get_cells -quiet $pattern] }
                ports { set matched [get_ports -quiet $pattern] }
                clocks { set matched [get_clocks -quiet $pattern] }
                default { fail "$id: unknown object kind $kind" }
            }
            puts [format "timing_groups: %-36s %-7s %-6s %6d %s" $id $side $kind [llength $matched] $pattern]
            if {![llength $matched]} {
                fail "$id: $side $kind pattern $pattern matches nothing"
            }
            lappend objects {*}$matched
        }
    }
    return $objects
}

proc resolve_groups {} {
    set resolved {}
    foreach group $::path_groups {
        set id [dict get $group id]
        set arguments {}
        foreach side {from through to} {
            if {[dict exists $group $side]} {
                lappend arguments -$side [group_objects $id $side [dict get $group $side]]
            }
        }
        dict set group arguments $arguments
        lappend resolved $group
    }
    return $resolved
}

# Cells on a path between its launch and capture
proc logic_depth {end} {
    set points [get_property $end points]
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            lappend cells {}
        } else {
            lappend cells [get_full_name [get_property $pin instance]]
        }
    }
    if {[lindex $cells 0] ne ""} {
        set cells [lrange $cells 1 end]
    }
    if {[lindex $cells end] ne ""} {
        set cells [lrange $cells 0 end-1]
    }
    set count 0
    set previous ""
    foreach cell $cells {
        if {$cell ne "" && $cell ne $previous} {
            incr count
        }
        set previous $cell
    }
    return $count
}

# Worst slack, endpoint count and worst path of a group; delay is max or min
proc measure_group {group delay} {
    set id [dict get $group id]
    set ends [find_timing_paths {*}[dict get $group arguments] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "$id: no $delay paths"
    }
    set worst [lindex $ends 0]
    set endpoints {}
    foreach end $ends {
        dict set endpoints [get_full_name [get_property $end endpoint]] 1
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return [dict create slack [get_property $worst slack] endpoints [dict size $endpoints] \
        depth [logic_depth $worst] start [get_full_name [get_property $worst startpoint]] \
        end [get_full_name [get_property $worst endpoint]] end_pin [get_property $worst endpoint]]
}

# Append the worst path of a group to a report
proc report_worst {group result delay title report} {
    set arguments {}
    foreach {option objects} [dict get $group arguments] {
        if {$option ne "-to"} {
            lappend arguments $option $objects
        }
    }
    set stream [open $report a]
    puts $stream "\n==== $title"
    close $stream
    report_checks {*}$arguments -to [dict get $result end_pin] -path_delay $delay \
        -format full_clock_expanded -fields {fanout cap slew} -digits 2 >> $report
}

# Identity of the database, so that sessions on different layouts are never merged
proc database_stamp {results} {
    set database $results/6_final.odb
    if {[info exists ::env(PATH_GROUPS_STAGE)] && $::env(PATH_GROUPS_STAGE) eq "placed"} {
        set database $results/3_3_place_gp.odb
    }
    return "[file normalize $database] [file size $database] [file mtime $database]"
}

proc format_slack {value} {
    if {$value eq ""} {
        return ""
    }
    format %.1f $value
}
