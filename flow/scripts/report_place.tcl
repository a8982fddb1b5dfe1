# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_summary.txt
set out [open $report w]

# Slack by corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts $out [format "%s corner: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns, TNS %.2f ns" \
    $corner $setup $tns $hold $hold_tns]
}

# Area and utilization
set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
      incr buffers
    }
  }
}
puts $out [format "cells %d (%d buffers and inverters), cell area %.0f um2, macro area %.0f um2, core %.0f um2" \
  $cells $buffers $cell_area $macro_area $core_area]
puts $out [format "utilization %.1f%% with macros, %.1f%% of the area outside them" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $out
puts [exec cat $report]

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $::env(REPORTS_DIR)/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_place_drv.rpt
puts "Reports in $::env(REPORTS_DIR)"
