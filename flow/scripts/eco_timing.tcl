# Timing ECO on the routed top

# Load the routed database and its extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_drv_before.rpt

# Note every cell's place and master, to find the nets that change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the routed database, with the flow's routing layers and reserves
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/scripts/global_route.tcl
remove_fillers
global_route -start_incremental

# Split each clock leaf whose far registers see slow edges. A clock buffer
# at their centre takes them, because the leaf's own buffer is already the
# largest and its wire to them is long. Macros keep their own branches.
set split_slew 0.16
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max_rise] > $split_slew} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set split_count 0
dict for {net pins} $slow_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$x / [llength $pins] / $dbu}]
  set y [expr {$y / [llength $pins] / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
  puts "ECO: [llength $pins] registers of $net moved to clock_split_$split_count"
  incr split_count
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins were added, moved or resized, so
# that the incremental routes reach the new pins
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
puts "ECO: [dict size $touched] nets touched, $rerouted wires taken off"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
