# Cumulative antenna ratio of gates on long nets, from the routed wires
#
# The kit's antenna rule takes, for each gate and each metal layer, the area
# of that layer in the piece of the net that the gate reaches through that
# layer and the ones below, over all gate area in the piece, and adds the
# ratios from Metal1 up; the sum may not reach 200 where no diffusion (a
# driver or a diode) is in the piece. The installed antenna checker reads a
# block pin's largest gate entry on every layer and no partial metal, so
# it passes lane inputs whose own metal, added to the top's, breaks the
# rule (strict deck on run s1).
#
# gate_antenna_misses reads every signal net whose routed wire is at least
# min_length long, and returns each input pin of a standard cell or of a
# hardened block (the lanes) whose summed ratio is at trigger or more
# (block_trigger for a block's pin), as {iterm net ratio}. It grows the
# pin's piece level by level over the top's wire and all pins of the net,
# and counts a block pin's gate, diffusion and partial metal from its LEF
# entry for the level (lef_antenna.tcl reads them from the loaded
# libraries). A piece with more than 0.16 um2 of diffusion counts 0 at that
# level, as the deck does. What a block's own wiring adds below its pin's
# layer is not in the LEF, so a block's pins have a trigger of their own:
# on run s1 the strict deck put a lane gate 20 um inside the edge over 200
# where this reading of its pin gave 161, so the lane's own Metal1 and
# Metal2 added about 40. SRAM inputs are left to sram_antenna.tcl.

source flow/scripts/lef_antenna.tcl

# Nodes of a net: {level layers x0 y0 x1 y1 area owner}, owner the iterm of
# a pin shape or "wire"
proc gate_antenna_nodes {net figures} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nodes {}
  set owners [dict create]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set entries {}
    foreach kind {GATE DIFF PARTIALMETAL} {
      set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
      lappend entries [expr {[dict exists $figures $key] ? [dict get $figures $key] : {}}]
    }
    dict set owners $iterm $entries
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getRoutingLevel] == 0} {
        continue
      }
      lappend nodes [list [$layer getRoutingLevel] [list [$layer getName]] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 0.0 $iterm]
    }
  }
  set wire [$net getWire]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set upper [$via getTopLayer]
        lappend nodes [list [$upper getRoutingLevel] \
          [list [[$via getBottomLayer] getName] [$upper getName]] {*}$coords 0.0 wire]
      } else {
        set layer [$shape cget -layer]
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
        lappend nodes [list [$layer getRoutingLevel] [list [$layer getName]] {*}$coords $area wire]
      }
    }
  }
  return [list $nodes $owners]
}

# Edges between touching nodes on a shared layer, with the level from which
# they join: a dict from node to {other level}
proc gate_antenna_edges {nodes} {
  set count [llength $nodes]
  set order [lsort -integer -indices -index 2 $nodes]
  set edges [dict create]
  for {set p 0} {$p < $count} {incr p} {
    set i [lindex $order $p]
    lassign [lindex $nodes $i] level_i layers_i x0 y0 x1 y1
    for {set q [expr {$p + 1}]} {$q < $count} {incr q} {
      set j [lindex $order $q]
      lassign [lindex $nodes $j] level_j layers_j u0 v0 u1 v1
      if {$u0 > $x1} {
        break
      }
      if {$v0 > $y1 || $v1 < $y0} {
        continue
      }
      foreach layer $layers_i {
        if {$layer in $layers_j} {
          set level [expr {max($level_i, $level_j)}]
          dict lappend edges $i [list $j $level]
          dict lappend edges $j [list $i $level]
          break
        }
      }
    }
  }
  return $edges
}

# Summed ratio of one gate pin over all levels, and the ratio at each level
proc gate_antenna_ratio {target nodes owners edges top} {
  set count [llength $nodes]
  set reached [dict create]
  set sum 0.0
  set levels {}
  for {set level 1} {$level <= $top} {incr level} {
    set queue [dict keys $reached]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $nodes $i] node_level
      if {[lindex $nodes $i 7] eq $target && $node_level <= $level && ![dict exists $reached $i]} {
        dict set reached $i 1
        lappend queue $i
      }
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
      set i [lindex $queue $head]
      if {![dict exists $edges $i]} {
        continue
      }
      foreach edge [dict get $edges $i] {
        lassign $edge j edge_level
        if {$edge_level <= $level && ![dict exists $reached $j]} {
          dict set reached $j 1
          lappend queue $j
        }
      }
    }
    set gate 0.0
    set diff 0.0
    set metal 0.0
    set joined [dict create]
    foreach i [dict keys $reached] {
      lassign [lindex $nodes $i] node_level layers x0 y0 x1 y1 area owner
      if {$node_level == $level} {
        set metal [expr {$metal + $area}]
      }
      if {[dict exists $owners $owner] && ![dict exists $joined $owner]} {
        dict set joined $owner 1
        lassign [dict get $owners $owner] gate_entries diff_entries partial_entries
        set gate [expr {$gate + [lef_antenna_at $gate_entries $level]}]
        set diff [expr {$diff + [lef_antenna_at $diff_entries $level]}]
        foreach entry $partial_entries {
          if {[lindex $entry 0] == $level} {
            set metal [expr {$metal + [lindex $entry 1]}]
          }
        }
      }
    }
    set ratio 0.0
    if {$gate > 0 && $diff <= 0.16} {
      set ratio [expr {$metal / $gate}]
    }
    lappend levels [format %.1f $ratio]
    set sum [expr {$sum + $ratio}]
  }
  return [list $sum $levels]
}

# Gates at trigger (a block's pins at block_trigger) or more on nets with
# at least min_length um of wire; every gate read is written to csv,
# highest first
proc gate_antenna_misses {figures trigger block_trigger min_length sram_master csv} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[ord::get_db_tech] getRoutingLayerCount]
  set read {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $min_length * $dbu} {
      continue
    }
    set targets {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master getName] eq $sram_master} {
        continue
      }
      if {[dict exists $figures [list [$master getName] [[$iterm getMTerm] getName] GATE]]} {
        lappend targets $iterm
      }
    }
    if {[llength $targets] == 0} {
      continue
    }
    incr nets
    lassign [gate_antenna_nodes $net $figures] nodes owners
    set edges [gate_antenna_edges $nodes]
    foreach iterm $targets {
      lassign [gate_antenna_ratio $iterm $nodes $owners $edges $top] sum levels
      lappend read [list $iterm $net $sum $levels]
    }
  }
  set read [lsort -real -decreasing -index 2 $read]
  set channel [open $csv w]
  puts $channel "pin,master,net,x_um,y_um,ratio,ratio_by_level"
  set misses {}
  foreach entry $read {
    lassign $entry iterm net sum levels
    set box [$iterm getBBox]
    puts $channel [join [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [[[$iterm getInst] getMaster] getName] [$net getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [format %.1f $sum] [join $levels " "]] ,]
    set limit [expr {[[[$iterm getInst] getMaster] isBlock] ? $block_trigger : $trigger}]
    if {$sum >= $limit} {
      lappend misses [list $iterm $net $sum]
    }
  }
  close $channel
  puts "Antenna reading: [llength $read] gates on $nets nets of $min_length um or more, [llength $misses] at $trigger or more (block pins at $block_trigger)"
  return $misses
}
