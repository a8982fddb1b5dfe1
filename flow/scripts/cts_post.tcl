# Macro clock branch and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# Return the mean location of a list of instance pins
proc pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Group the macro pins by their former net and side of the die, at most
# eight to a group, because the kit's fanout limit holds on clock nets too
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set groups [dict create]
foreach iterm $::macro_clock_pins root $::macro_clock_nets {
  lassign [pin_centre [list $iterm]] x y
  set side [expr {$x < $middle ? "west" : "east"}]
  dict lappend groups [list $root $side] $iterm
}

# Drive each group from one buffer on its root net at the group's centre
set count 0
foreach key [dict keys $groups] {
  lassign $key root side
  set iterms [dict get $groups $key]
  if {[llength $iterms] > 8} {
    utl::error FLW 911 "[llength $iterms] macro clock pins under $root on the $side side, at most 8"
  }
  set name clk_macro_$count
  incr count
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
  [$buffer findITerm A] connect [$block findNet $root]
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [pin_centre $iterms] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Branch $name from $root drives [llength $iterms] macro clock pins on the $side side"
}

# Legalize the branch buffers
detailed_placement

# Time the built tree with the port budgets at the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
