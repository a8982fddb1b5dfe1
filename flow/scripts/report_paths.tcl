# Worst paths of a stage, one corner a session (CORNERS names it)
#
# PATHS_STAGE names the database (4_cts, 5_1_grt, 6_final). Parasitics come
# from the global route where there are guides, from extraction at 6_final,
# and from placement before.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  source $::env(FASTROUTE_TCL)
  source flow/scripts/global_route.tcl
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
set out $::env(REPORTS_DIR)/paths_${stage}_$corner.txt
report_worst_slack -max -digits 3 > $out
report_worst_slack -min -digits 3 >> $out
report_tns -digits 3 >> $out
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end -digits 3 >> $out
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end -digits 3 >> $out
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $out
report_checks -path_delay min -group_path_count 2 -digits 3 >> $out
puts "Paths in $out"
