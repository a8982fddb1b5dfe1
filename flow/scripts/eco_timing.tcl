# Timing ECO on the routed top

# Load the routed database with sign-off's extraction at each corner and
# sign-off's on-chip variation
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set spef_files [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
foreach corner $::env(CORNERS) {
  set file $::env(ECO_SPEF_DIR)/[dict get $spef_files $corner].spef
  if {![file exists $file]} {
    utl::error FLW 940 "No sign-off parasitics for corner $corner: $file"
  }
  read_spef -corner $corner $file
}

# Report the misses before the round
puts "ECO: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_drv_before.rpt
report_check_types -max_slew -max_capacitance -violators

# Leave a database that has nothing to repair as it is
set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || \
  [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
if {!$misses} {
  puts "ECO: nothing to repair, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  # The script runs as openroad's main script, where a return outside a
  # procedure is an error
  exit 0
}

# Note every cell's place and master, to find what the round changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair with the flow's routing layers and reserves. The clock tree is left
# alone: repair_design and repair_timing skip clock nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/scripts/global_route.tcl
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -skip_pin_swap
repair_timing -hold -hold_margin 0.02

# Delay the endpoints that the hold repair leaves, one cell before each. It
# left an SRAM data input of r14's first round at -0.019 ns.
set hold_count 0
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin -location $location \
    -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
  puts "ECO: delay cell eco_hold_$hold_count before [get_full_name $pin] ([format %.3f [get_property $path slack]] ns)"
  incr hold_count
}

# Legalize with every unchanged cell locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict get $before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins were added, moved or resized, so
# that the incremental routes reach the new pins
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $added cells added, $changed moved or resized, [dict size $touched] nets touched, $rerouted wires taken off"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Repair antennas that the new routes break, as the flow's detailed route does
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
