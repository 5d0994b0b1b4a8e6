# Porrima timing view and abstract, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this session's one corner
set corner [lindex $::env(CORNERS) 0]
write_timing_model $::env(RESULTS_DIR)/porrima_$corner.lib
puts "views: porrima_$corner.lib written"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/porrima.lef
    puts "views: porrima.lef written"
}
