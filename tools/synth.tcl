# Porrima synthesis with gatesyn
#
# Run from the project's root as
#   gatesyn tools/synth.tcl NETLIST REPORTS STAGES [units] -- RTL files
# with FLOW_HOME set. "units" keeps every module apart and writes only the cell counts by unit.

set split [lsearch -exact $argv --]
set options [lrange $argv 0 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
lassign $options netlist reports stages units
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $reports

# read the slow corner, every Vt, macros last
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]

# bar cells the layout can't take
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan step swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count 8

# read the RTL
read_rtl -top porrima {*}$sources

# keep registers by name for the sign-off rtl check and the equivalence checker
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$units eq "units"} {
    set_keep_hierarchy -all
}

# time against the flow's constraints
read_sdc -read_dir /opt/signoff constraints/porrima_flow.sdc

if {$units eq "units"} {
    synthesize
    report_cell_usage > $reports/synth_units.txt
    exit 0
}

synthesize -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist
