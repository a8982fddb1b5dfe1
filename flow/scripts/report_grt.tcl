# Global-route record: congestion map, overflow by layer, pin access
#
# Routes the stage's database again, with the flow's layer settings, in a
# session of its own, so that the router's congestion data is there for the
# picture, and writes GRT_RECORD.png. The router's table of overflow by layer
# goes to this session's log, from which scripts/grt_record.sh takes it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

source $::env(FASTROUTE_TCL)
source flow/scripts/global_route.tcl
set report $::env(GRT_RECORD).congestion.rpt
global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)

# Congestion map over the placed cells, under 200 kB
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 480.0}]
while {1} {
  save_image -resolution $resolution \
    -display_option {"Heat Maps/Routing Congestion" true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(GRT_RECORD).png
  if {[file size $::env(GRT_RECORD).png] < 200000} {
    break
  }
  set resolution [expr {$resolution * 1.25}]
}
puts "Record in $::env(GRT_RECORD).txt and $::env(GRT_RECORD).png"
