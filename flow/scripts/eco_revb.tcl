# Revision B ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# Note every cell's place, orientation and master, fill too
proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Find the site's registers by name, with the escapes and the flop suffix
# of synthesis taken off
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {} name
  dict lappend registers $name $inst
}

# Return the one register of a name
proc site_register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    utl::error FLW 950 "ECO: [llength $found] registers named $name, expected 1"
  }
  return [lindex $found 0]
}

# Return the net on a pin, which must be connected
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Collect the capture flops, the stage's valid bit and the registers that
# the ECO drives
set captures {}
foreach bank {0 1 2 3} {
  lappend captures [site_register "u_cal.cap_word${bank}\[63\]"]
}
set stage_valid [site_register "u_cal.stage_valid\[3\]"]
set quality5 [list [site_register "u_cal.quality5\[0\]"] [site_register "u_cal.quality5\[1\]"]]
set mark_flop [site_register "u_status.u_mark.u_flop"]
foreach flop [concat $captures [list $stage_valid] $quality5 [list $mark_flop]] {
  puts [format "ECO: %-40s %-18s at (%.2f, %.2f) um" [$flop getName] [[$flop getMaster] getName] \
    {*}[lmap v [$flop getLocation] {ord::dbu_to_microns $v}]]
}

# Return the mean place of cells
proc mean_location {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Return the free spares of some clusters by master, nearest to a place first
# A spare is free while every input sits on its cluster's tie net.
proc free_spares {master site pattern} {
  lassign $site site_x site_y
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lassign [$inst getLocation] x y
      lappend found [list [expr {abs($x - $site_x) + abs($y - $site_y)}] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Take the free spare of a master nearest to a place, by default of the
# ECO site's clusters nearest to the site
proc take_spare {master {place ""} {pattern spare_site*}} {
  if {$place eq ""} {
    set place $::site
  }
  set spares [free_spares $master $place $pattern]
  if {[llength $spares] == 0} {
    utl::error FLW 956 "ECO: no free $master spare in $pattern"
  }
  set inst [lindex $spares 0]
  lassign [$inst getLocation] x y
  puts [format "ECO: uses %-36s %-16s at (%.2f, %.2f) um, %.1f um from the site" [$inst getName] $master \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {abs($x - [lindex $::site 0]) + abs($y - [lindex $::site 1])}]]]
  return $inst
}

# Move a spare's pins from its tie net onto the given nets
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    dict set ::touched [$net getName] $net
  }
}
proc wire_spare {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}

# Move a register's D input onto a new net, returning the old net and the new
proc split_input {flop name} {
  set input [$flop findITerm D]
  set old [pin_net $flop D]
  set new [odb::dbNet_create $::block $name]
  $input disconnect
  $input connect $new
  touch $old
  touch $new
  return [list $old $new]
}

set site [mean_location [concat $quality5 [list $mark_flop]]]
puts [format "ECO: site at (%.2f, %.2f) um" {*}[lmap v $site {ord::dbu_to_microns $v}]]

# Start an incremental route with the flow's layers and reserves. Fill and
# decap stay where they are, since they are part of the base layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/scripts/global_route.tcl
global_route -start_incremental

# OR the captured bit 63 of the four banks: two NOR2 and a NAND2
set mark_low0 [odb::dbNet_create $block eco_revb_mark_low0]
set mark_low1 [odb::dbNet_create $block eco_revb_mark_low1]
set node_mark [odb::dbNet_create $block eco_revb_node_mark]
wire_spare [take_spare sg13g2_nor2_1] [list A [pin_net [lindex $captures 0] Q] B [pin_net [lindex $captures 1] Q] Y $mark_low0]
wire_spare [take_spare sg13g2_nor2_1] [list A [pin_net [lindex $captures 2] Q] B [pin_net [lindex $captures 3] Q] Y $mark_low1]
wire_spare [take_spare sg13g2_nand2_1] [list A $mark_low0 B $mark_low1 Y $node_mark]

# Force both quality bits, so the point becomes reject (3)
foreach flop $quality5 bit {0 1} {
  lassign [split_input $flop eco_revb_quality5_d$bit] old new
  wire_spare [take_spare sg13g2_or2_1] [list A $old B $node_mark X $new]
}

# Set MARK from the same OR, qualified by the stage's valid bit
lassign [split_input $mark_flop eco_revb_mark_d] old new
wire_spare [take_spare sg13g2_a21o_1] [list A1 $node_mark A2 [pin_net $stage_valid Q] B1 $old X $new]

# Time the new paths on placement estimates, and stop on a miss
proc report_eco_paths {parasitics} {
  puts "ECO: new paths on $parasitics"
  set pins [get_pins -of_objects [get_nets {eco_revb_node_mark eco_revb_quality5_d* eco_revb_mark_d}] -filter "direction == output"]
  report_checks -path_delay max -through $pins -format full_clock_expanded -digits 3
  report_checks -path_delay min -through $pins -format full_clock_expanded -digits 3
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "ECO: %-28s setup slack %7.3f ns, hold slack %7.3f ns" [get_full_name $pin] $setup $hold]
    if {$setup < 0 || $hold < 0} {
      utl::error FLW 953 "ECO: the path through [get_full_name $pin] misses timing"
    }
  }
}

estimate_parasitics -placement
report_eco_paths "placement estimates"

# Take the wires off every touched net, so that the incremental routes
# reach the new pins and leave the tie nets' old branches
proc reroute {} {
  set rerouted 0
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO: [dict size $::touched] nets touched, $rerouted wires taken off"
  global_route -end_incremental -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_revb_route_drc.rpt -verbose 1
}
reroute

# Close antenna misses on the touched nets with the spare diode nearest to
# the spare gates that the net reaches (its new wires end there), from any
# cluster, since revision B adds no cell. Each round opens a new
# incremental route, because a second end without a start crashes.
proc antenna_nets {} {
  set misses {}
  dict for {name net} $::touched {
    if {[check_antennas -net $name] > 0} {
      lappend misses $net
    }
  }
  return $misses
}

set antenna_rounds 0
set misses [antenna_nets]
while {[llength $misses] > 0 && $antenna_rounds < 2} {
  global_route -start_incremental
  foreach net $misses {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
    }
    puts "ECO: antenna miss on [$net getName]"
    wire_spare [take_spare sg13g2_antennanp [mean_location $loads] spare_*] [list A $net]
  }
  reroute
  set misses [antenna_nets]
  incr antenna_rounds
}
if {[llength $misses] > 0} {
  utl::error FLW 957 "ECO: antenna misses left on [lmap net $misses {$net getName}]"
}

if {![design_is_routed]} {
  utl::error FLW 955 "ECO: nets left unrouted"
}
check_placement -verbose

# Count what the ECO changed, fill and decap included
set added 0
set moved 0
set removed 0
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    puts [format "ECO: added %s (%s) at (%.2f, %.2f) um" $name [[$inst getMaster] getName] \
      {*}[lmap v [$inst getLocation] {ord::dbu_to_microns $v}]]
    incr added
  } elseif {[dict get $before $name] ne [cell_state $inst]} {
    puts "ECO: moved $name"
    incr moved
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    puts "ECO: removed $name"
    incr removed
  }
}
puts "ECO: $added cells added, $moved moved, $removed removed"
if {$added + $moved + $removed > 0} {
  utl::error FLW 954 "ECO: the base changed ($added added, $moved moved, $removed removed)"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the new paths again on the extracted routes, after the database is
# written, so that it carries no parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_revb.spef
read_spef $::env(RESULTS_DIR)/6_eco_revb.spef
report_eco_paths "extracted routes"
