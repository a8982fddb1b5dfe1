# Antenna ECO on the routed top: diodes at SRAM inputs, lane inputs and
# standard-cell gates
#
# The strict antenna deck flagged four SRAM input gates at ratios of 202.5
# to 209.8 on Metal2 after the electrical round, on nets whose drivers join
# the SRAM pin only through Metal3 and above. The router's own check passes
# them (it takes any driver on the net as protection). This round reads the
# ratio of every SRAM input from the routed wires and the SRAM's LEF
# figures (sram_antenna.tcl) and, where it is at ANTENNA_TRIGGER or more
# with no diffusion in reach, puts a diode beside the pin, so that the
# router joins it to the pin's Metal2. It then routes the touched nets,
# reads the ratios again, and gives a second diode to any pin still over
# the trigger. Only the diodes move; unchanged cells are locked.
#
# The same round reads every other gate on a long net (gate_antenna.tcl):
# the lanes' input pins from the lane LEF's figures by layer, at
# ANTENNA_BLOCK_TRIGGER, and the top's standard-cell inputs at
# ANTENNA_TRIGGER. On run s1, where only SRAM inputs were read, the strict
# deck found three lane input gates and one standard-cell gate over 200.
# A lane pin gets its diode just outside the lane edge beside the pin, a
# standard cell beside the cell.

set trigger $::env(ANTENNA_TRIGGER)
set block_trigger $::env(ANTENNA_BLOCK_TRIGGER)
set min_length $::env(GATE_ANTENNA_LENGTH)
set limit 200.0
set rounds 2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source flow/scripts/sram_antenna.tcl
source flow/scripts/gate_antenna.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [sram_antenna_lef $::env(ADDITIONAL_LEFS)]
puts "ECO: antenna figures of [dict size $figures] macro pins"
set gate_figures [lef_antenna_masters $::env(RESULTS_DIR)/eco_antenna.masters]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set gap [expr {2 * $dbu}]

# Read the ratios, write them out, and return the pins to protect
proc antenna_misses {label} {
  set pins [sram_antenna_pins $::env(SRAM_MASTER) $::figures]
  set pins [sram_antenna_report $pins $::env(REPORTS_DIR)/eco_antenna_$label.csv]
  set misses {}
  set over_limit 0
  foreach entry $pins {
    lassign $entry iterm net ratio area gate car protected
    if {$protected || $ratio < $::trigger} {
      continue
    }
    lappend misses $entry
    if {$ratio >= $::limit} {
      incr over_limit
    }
    puts [format "ECO: %s/%s ratio %.1f (Metal2 %.2f um2, gate %.4f um2)" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $ratio $area $gate]
  }
  puts "ECO: $label: [llength $pins] SRAM inputs read, [llength $misses] unprotected at $::trigger or more, $over_limit of them at $::limit or more"
  set gates [gate_antenna_misses $::gate_figures $::trigger $::block_trigger $::min_length \
    $::env(SRAM_MASTER) $::env(REPORTS_DIR)/eco_antenna_gates_$label.csv]
  foreach entry $gates {
    lassign $entry iterm net ratio
    puts [format "ECO: %s/%s (%s) summed ratio %.1f" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] $ratio]
  }
  puts "ECO: $label: [llength $gates] other gates at their trigger or more"
  return [concat $misses $gates]
}

set misses [antenna_misses before]
if {[llength $misses] == 0} {
  puts "ECO: nothing to protect, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "ECO: dry run, nothing written"
  exit 0
}

# Note every cell's place and master, to find what the round changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/scripts/global_route.tcl
set diodes 0
for {set round 1} {$round <= $rounds && [llength $misses] > 0} {incr round} {
  remove_fillers
  global_route -start_incremental

  # A diode on the pin's net: just outside the SRAM or lane edge that
  # carries the pin, or beside a standard cell
  set touched [dict create]
  foreach entry $misses {
    lassign $entry iterm net
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outline [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$master getName] eq $::env(SRAM_MASTER)} {
      if {[$pin yMax] >= [$outline yMax] - $gap} {
        set y [expr {[$outline yMax] + $gap}]
      } else {
        set y [expr {[$outline yMin] - $gap - [$diode_master getHeight]}]
      }
    } elseif {[$master isBlock]} {
      if {[$pin xMax] >= [$outline xMax] - $gap} {
        set x [expr {[$outline xMax] + $gap}]
      } else {
        set x [expr {[$outline xMin] - $gap - [$diode_master getWidth]}]
      }
    } else {
      set x [$outline xMax]
      set y [$outline yMin]
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set touched [$net getName] $net
    incr diodes
  }

  # Legalize with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the nets with a new diode again
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round: [llength $misses] diodes placed, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt -verbose 1

  # Repair antennas that the new routes break, as the flow's detailed route
  # does
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt -verbose 1
    incr antenna_rounds
  }

  # Keep the new diodes in place for the next round's legalization
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  set misses [antenna_misses round$round]
  filler_placement $::env(FILL_CELLS)
}

# Supplies; a pin still over the trigger is reported, for the strict deck
# to judge
global_connect
check_placement -verbose
if {[llength $misses] > 0} {
  puts "ECO: [llength $misses] gates still at their trigger or more after $rounds rounds"
}
puts "ECO: $diodes antenna diodes"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
