# Spare cells and decap on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster contents: master, count
# Enough for revision B's mark logic from one or two clusters (two NOR2 and
# a NAND2 for the four-input OR, two OR2, an AND-OR), and for the usual
# small fixes. No flop, because a spare flop would need a clock leaf and a
# scan position that the frozen tree cannot give.
set cluster_cells {
  sg13g2_inv_2 2
  sg13g2_buf_2 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_a21o_1 1
  sg13g2_a21oi_1 1
  sg13g2_mux2_1 1
  sg13g2_antennanp 2
}

# A tie cell drives at most this many spare inputs, the kit's fanout limit
set tie_fanout 8
set tie_master [$db findMaster sg13g2_tielo]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Note every cell's place and master, fill aside
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
puts "Spares: [dict size $before] cells in [$block getName] before the stage"

# Keep-outs: every macro with its halo and a margin
set keepout_margin [expr {($::env(MACRO_HALO) + 10) * $dbu}]
set keepouts {}
set ::decap_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
      [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]]
  }
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Cluster centres on a regular grid over the standard-cell area
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set centres {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![in_keepout $x $y]} {
      lappend centres [list grid $x $y]
    }
  }
}
set grid_clusters [llength $centres]

# Add clusters around the mean place of named cells
proc cells_matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc mean_place {boxes} {
  set x 0
  set y 0
  foreach box $boxes {
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}

# Add the site clusters around the ECO site, in a ring of 20 um
# Only registers count: the tie cells of their reset pins carry their names
# and can sit hundreds of um away.
if {[info exists ::env(SPARE_SITE_CELLS)] && $::env(SPARE_SITE_CELLS) ne ""} {
  set site [lmap inst [cells_matching $::env(SPARE_SITE_CELLS)] {
    expr {[[$inst getMaster] isSequential] ? $inst : [continue]}
  }]
  if {[llength $site] == 0} {
    utl::error FLW 960 "Spares: no cell matches $::env(SPARE_SITE_CELLS)"
  }
  lassign [mean_place [lmap inst $site {$inst getBBox}]] site_x site_y
  set ring [expr {20 * $dbu}]
  set count $::env(SPARE_SITE_CLUSTERS)
  for {set i 0} {$i < $count} {incr i} {
    set angle [expr {2 * 3.14159265 * $i / $count}]
    lappend centres [list site [expr {$site_x + int($ring * cos($angle))}] [expr {$site_y + int($ring * sin($angle))}]]
  }
  puts [format "Spares: ECO site of %d cells at (%.1f, %.1f) um" [llength $site] [microns $site_x] [microns $site_y]]

  # Keep decap out of a box around the site, so that a later fix on a new
  # base finds free sites there
  set room [expr {$::env(SPARE_SITE_ROOM) * $dbu / 2}]
  set ::decap_keepouts [list [list [expr {$site_x - $room}] [expr {$site_y - $room}] \
    [expr {$site_x + $room}] [expr {$site_y + $room}]]]
}

# Add port clusters 30 um inside the edge that carries each group of ports
set inset [expr {30 * $dbu}]
foreach pattern [expr {[info exists ::env(SPARE_PORTS)] ? $::env(SPARE_PORTS) : {}}] {
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend boxes [$bterm getBBox]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 961 "Spares: no port matches $pattern"
  }
  lassign [mean_place $boxes] port_x port_y
  set x [expr {min(max($port_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($port_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach offset {-1 1} {
    set step [expr {$offset * 15 * $dbu}]
    if {$port_x <= [$core xMin] || $port_x >= [$core xMax]} {
      lappend centres [list port $x [expr {$y + $step}]]
    } else {
      lappend centres [list port [expr {$x + $step}] $y]
    }
  }
}
puts "Spares: [llength $centres] clusters, $grid_clusters of them on the grid of $::env(SPARE_PITCH) um"

# Return the standard-cell point farthest from every cluster, on a 25 um grid
proc farthest_point {centres} {
  set step [expr {25 * $::dbu}]
  set reach -1
  set where {}
  for {set y [$::core yMin]} {$y <= [$::core yMax]} {incr y $step} {
    for {set x [$::core xMin]} {$x <= [$::core xMax]} {incr x $step} {
      if {[in_keepout $x $y]} {
        continue
      }
      set nearest inf
      foreach centre $centres {
        lassign $centre kind cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $reach} {
        set reach $nearest
        set where [list $x $y]
      }
    }
  }
  return [list $reach {*}$where]
}

# Add a cluster at the farthest point until every point lies within one
# pitch of a cluster, since macros and edges leave holes in the grid
lassign [farthest_point $centres] reach x y
while {$reach > $pitch} {
  puts [format "Spares: (%.1f, %.1f) um lies %.1f um from a cluster, a cluster added there" \
    [microns $x] [microns $y] [microns $reach]]
  lappend centres [list hole $x $y]
  lassign [farthest_point $centres] reach x y
}
puts [format "Spares: every standard-cell point lies within %.1f um of a cluster centre" [microns $reach]]
puts "Spares: [llength $centres] clusters in all"

# Start an incremental route with the flow's layers and reserves, fill taken out
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/scripts/global_route.tcl
remove_fillers
global_route -start_incremental

# Create each cluster at its centre, inputs on tie nets
set spares {}
set cluster 0
foreach centre $centres {
  lassign $centre kind x y
  set inputs {}
  foreach {master_name count} $cluster_cells {
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set name [format "spare_%s%d_%s_%d" $kind $cluster [string range $master_name 7 end] $i]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares [list $inst $kind $cluster]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
  }

  # Tie the inputs low, a tie cell for every few
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set index [expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master [format "spare_%s%d_tie_%d" $kind $cluster $index]]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares [list $tie $kind $cluster]
    set net [odb::dbNet_create $block [format "spare_%s%d_low_%d" $kind $cluster $index]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  incr cluster
}
puts "Spares: [llength $spares] cells created"

# Legalize with every earlier cell locked, so that only spares move
proc lock_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set locked [lock_cells]
detailed_placement -max_displacement {150 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Report each spare's distance from its centre
set farthest 0.0
foreach entry $spares {
  lassign $entry inst kind index
  lassign [lindex $centres $index] centre_kind x y
  lassign [$inst getLocation] ix iy
  set distance [microns [expr {abs($ix - $x) + abs($iy - $y)}]]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Spares: legalized, farthest %.1f um from its cluster's centre" $farthest]

# Fill the free row space with the widest of the masters that fits, a
# clearance away from every cell at both ends of each free stretch
proc fill_gaps {master_names clearance prefix {keepouts {}}} {
  set block $::block
  set masters [lmap name $master_names {$::db findMaster $name}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_ys [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]

  # Collect the taken stretches of each row height
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach y $row_ys {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    foreach y $row_ys {
      if {$y + $row_height > $y0 && $y < $y1} {
        dict lappend occupied $y [list $x0 $x1]
      }
    }
  }

  # Place the masters into each free stretch
  set placed [dict create]
  set count 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    set free_from [$row_box xMin]
    foreach interval [concat $taken [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $interval x0 x1
      set start [expr {$free_from == [$row_box xMin] ? $free_from : $free_from + $clearance}]
      set start [expr {[$row_box xMin] + ($start - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
      set end [expr {min($x0, [$row_box xMax]) - ($x0 >= [$row_box xMax] ? 0 : $clearance)}]
      foreach master $masters {
        set width [$master getWidth]
        while {$start + $width <= $end} {
          set inst [odb::dbInst_create $block $master "${prefix}_$count"]
          $inst setOrient [$row getOrient]
          $inst setLocation $start $y
          $inst setPlacementStatus PLACED
          dict incr placed [$master getName]
          incr count
          incr start $width
        }
      }
      set free_from [expr {max($free_from, $x1)}]
    }
  }
  dict for {name number} $placed {
    puts "Spares: $number $name placed"
  }
  return $count
}

# Add decap one site clear of every cell
# The clearance keeps the decap's Metal1 away from the Via1 landings of the
# routed neighbours, which the router then needs to move less.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decaps [fill_gaps {sg13g2_decap_8 sg13g2_decap_4} $site_width decap $::decap_keepouts]

# Route the tie nets, then let the router clear its wires from the decap
global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 962 "Spares: nets left unrouted"
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# Fill the rest and join the supplies
# filler_placement takes decap for fill and would overlap it.
fill_gaps [lsort -decreasing $::env(FILL_CELLS)] 0 FILLER_spares
global_connect
check_placement -verbose

# Count what the stage changed, fill and decap aside
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller] || [string match decap_* $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [$master getName]]} {
    puts "Spares: moved $name"
    incr moved
  }
}
puts "Spares: $added cells added, $moved earlier cells moved, $decaps decap"
if {$moved > 0} {
  utl::error FLW 963 "Spares: $moved earlier cells moved"
}

# List the spares for later ECOs
set list_file [open $::env(RESULTS_DIR)/spares.csv w]
puts $list_file "name,master,kind,cluster,x_um,y_um"
foreach entry $spares {
  lassign $entry inst kind index
  lassign [$inst getLocation] x y
  puts $list_file [format "%s,%s,%s,%d,%.2f,%.2f" [$inst getName] [[$inst getMaster] getName] $kind $index \
    [microns $x] [microns $y]]
}
close $list_file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
