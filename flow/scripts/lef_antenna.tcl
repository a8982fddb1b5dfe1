# Antenna figures of a block abstract

# Return each library pin's antenna areas by {master pin kind}
# The getters of dbMTerm and dbTechAntennaPinModel hand their entries back
# through a C++ vector that the Tcl binding cannot pass, so each library is
# written back to LEF from the database and read there. Gate area is taken
# from the default (OXIDE1) model only, as the antenna checker does.
proc lef_antenna_masters {scratch} {
  set tech [ord::get_db_tech]
  set figures [dict create]
  foreach lib [[ord::get_db] getLibs] {
    odb::write_macro_lef $lib $scratch
    set channel [open $scratch]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        continue
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set oxide 1
      } elseif {[regexp {^\s*ANTENNAMODEL\s+OXIDE(\d+)} $line -> oxide]} {
        continue
      } elseif {[regexp {^\s*ANTENNA(GATE|DIFF|PARTIALMETAL)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;} $line -> kind area layer]} {
        if {$kind eq "GATE" && $oxide != 1} {
          continue
        }
        set level [expr {$layer eq "" ? 0 : [[$tech findLayer $layer] getRoutingLevel]}]
        dict lappend figures [list $master $pin $kind] [list $level $area]
      }
    }
    close $channel
  }
  file delete $scratch
  return $figures
}

# Return the entry at or nearest below a routing level
proc lef_antenna_at {entries level} {
  set value 0.0
  set best -1
  foreach entry $entries {
    lassign $entry entry_level area
    if {$entry_level <= $level && $entry_level >= $best} {
      set value $area
      set best $entry_level
    }
  }
  return $value
}

# Return a block pin's {gate diff partial_metal} areas on each routing level
# A gate or diffusion counts from the lowest level at which the block's own
# wiring joins it to the pin, because while the layers below are etched it
# is not yet connected. Partial metal likewise counts only the wiring that
# is joined to the pin on its own level.
proc lef_antenna_pin {bterm figures} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[ord::get_db_tech] getRoutingLayerCount]
  set net [$bterm getNet]

  # Collect the pin shapes
  set nodes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend nodes [list [$layer getRoutingLevel] [list [$layer getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0.0 pin]
    }
  }

  # Add cell and macro pins with figures
  set owners [dict create]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set entries {}
    foreach kind {GATE DIFF PARTIALMETAL} {
      set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
      lappend entries [expr {[dict exists $figures $key] ? [dict get $figures $key] : {}}]
    }
    if {[join $entries ""] eq ""} {
      continue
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

  # Decode the routed wire
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          set layers [list [[$via getBottomLayer] getName] [$upper getName]]
          lappend nodes [list [$upper getRoutingLevel] $layers {*}$coords 0.0 wire]
        } else {
          set layer [$shape cget -layer]
          set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
          lappend nodes [list [$layer getRoutingLevel] [list [$layer getName]] {*}$coords $area wire]
        }
      }
    }
  }

  # Join touching shapes on a shared layer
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

  # Grow the pin's piece level by level
  set reached [dict create]
  set result {}
  for {set level 1} {$level <= $top} {incr level} {
    set queue [dict keys $reached]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $nodes $i] node_level
      if {[lindex $nodes $i 7] eq "pin" && $node_level <= $level && ![dict exists $reached $i]} {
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

    # Sum the piece's areas
    set gate 0.0
    set diff 0.0
    set partial 0.0
    set joined [dict create]
    foreach i [dict keys $reached] {
      lassign [lindex $nodes $i] node_level layers x0 y0 x1 y1 area owner
      if {$node_level == $level} {
        set partial [expr {$partial + $area}]
      }
      if {[dict exists $owners $owner] && ![dict exists $joined $owner]} {
        dict set joined $owner 1
        lassign [dict get $owners $owner] gate_entries diff_entries partial_entries
        set gate [expr {$gate + [lef_antenna_at $gate_entries $level]}]
        set diff [expr {$diff + [lef_antenna_at $diff_entries $level]}]
        foreach entry $partial_entries {
          if {[lindex $entry 0] == $level} {
            set partial [expr {$partial + [lindex $entry 1]}]
          }
        }
      }
    }
    lappend result [list $gate $diff $partial]
  }
  return $result
}

# Add the loaded block's antenna figures to a written abstract
proc lef_antenna_annotate {lef} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set macro [$block getName]
  set figures [lef_antenna_masters $lef.masters]

  # Read the abstract
  set channel [open $lef]
  set lines [split [read -nonewline $channel] \n]
  close $channel

  # Insert figures ahead of each signal pin's PORT
  set output {}
  set inside 0
  set found 0
  set pin ""
  set gate_pins 0
  set diff_pins 0
  set largest_gate {0.0 -}
  set largest_partial {0.0 - -}
  foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $macro}]
      set found [expr {$found || $inside}]
    } elseif {$inside && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "lef_antenna: pin $pin of $lef is not a port of $macro"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        set pin ""
      }
    } elseif {$inside && [regexp {^\s*ANTENNA} $line]} {
      error "lef_antenna: $macro in $lef already has antenna figures"
    } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
      set partials {}
      set diffs {}
      set gates {}
      set level 0
      foreach entry [lef_antenna_pin $bterm $figures] {
        lassign $entry gate diff partial
        incr level
        set layer [[$tech findRoutingLayer $level] getName]
        if {$partial > 0} {
          lappend partials [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $partial $layer]
          if {$partial > [lindex $largest_partial 0]} {
            set largest_partial [list $partial $pin $layer]
          }
        }
        if {$diff > 0} {
          lappend diffs [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
        }
        if {$gate > 0} {
          lappend gates [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
          if {$gate > [lindex $largest_gate 0]} {
            set largest_gate [list $gate $pin]
          }
        }
      }
      incr gate_pins [expr {[llength $gates] > 0}]
      incr diff_pins [expr {[llength $diffs] > 0}]
      lappend output {*}$partials {*}$diffs {*}$gates
      set pin ""
    }
    lappend output $line
  }
  if {!$found} {
    error "lef_antenna: $lef has no MACRO $macro"
  }

  # Replace the abstract
  set channel [open $lef.tmp w]
  puts $channel [join $output \n]
  close $channel
  file rename -force $lef.tmp $lef
  puts [format "Antenna figures of %s in %s: %d pins with gate area, %d with diffusion area, largest gate area %.4f um2 (%s), largest partial metal %.4f um2 (%s on %s)" \
    $macro [file tail $lef] $gate_pins $diff_pins {*}$largest_gate {*}$largest_partial]
}
