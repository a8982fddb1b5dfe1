# Lane timing view and abstract

# Load the placed or routed lane with the one corner named in CORNERS.
# A session holds one corner, because with several loaded every view gets
# the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Count the lane's own clock tree into its arcs from the tree stage on
set ::clock_tree_built [expr {[string index $::env(ABSTRACT_STAGE) 0] >= 4}]

# Read the lane's own constraints without port drivers
set ::timing_view 1
read_sdc $::env(SDC_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the view of this corner, and the abstract once
set corner $::env(CORNERS)
write_timing_model -library_name rpe_lane_$corner $::env(ABSTRACT_DIR)/rpe_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/rpe_lane.lef
  source flow/scripts/lef_antenna.tcl
  lef_antenna_annotate $::env(ABSTRACT_DIR)/rpe_lane.lef
}
puts "Wrote the $corner view of rpe_lane"
