# Porrima timing views and abstract, one mode and corner a session

# Load the design with the constraints of this session's one corner, the SS file for the slow view and
# the FF file for the fast one
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(VIEW_MODE)
set corner [lindex $::env(CORNERS) 0]
load_design 6_final.odb 6_views_${mode}_[dict get {slow ss fast ff} $corner].sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the timing view
set view porrima_${mode}_$corner
write_timing_model -library_name $view $::env(RESULTS_DIR)/$view.lib
puts "views: $view.lib written"

# Write the abstract once, from the functional slow session
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/porrima.lef
    puts "views: porrima.lef written"
}
