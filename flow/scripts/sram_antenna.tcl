# Antenna ratio at the SRAMs' input gates, from the routed wires
#
# The kit's antenna rule at Metal2 takes, for each gate, the cumulative ratio
# of the metal connected to it through Metal2 and below: Metal1's ratio
# inside the SRAM plus all Metal2 on that net, over the gate area, at most
# 200 where no diffusion (a diode or a driver) joins through Metal2 or below.
# The SRAM's LEF gives each input pin's gate area (ANTENNAGATEAREA) and the
# cumulative ratio of its own wiring (ANTENNAMAXAREACAR), both on Metal2.
# The router's antenna check takes a net with a driver as protected, even
# where the driver joins only through Metal3 and above, so it passes SRAM
# inputs that the stricter reading of the rule flags.
#
# sram_antenna_pins returns, for each SRAM input on a routed signal net, the
# ratio predicted by that reading: the SRAM's own Metal1 ratio, plus all
# Metal2 in the piece that the pin reaches through Metal1, Via1 and Metal2
# only (the top's wires and each SRAM pin's own Metal2 from its LEF), over
# all gate area in that piece (SRAM and standard-cell inputs with LEF
# figures). A standard cell's output pin or a diode in the same piece
# protects the gate.

# Pin antenna figures of every cell in the LEF files: a dict from CELL/PIN
# to {gate_area cumulative_ratio partial_metal2_area}. The gate area is the
# Metal2 entry where the pin has one (the SRAMs), else the first (standard
# cells, on Metal1); the cumulative ratio and the partial area are the
# Metal2 entries, empty and 0 where the pin has none.
proc sram_antenna_lef {lef_files} {
  set figures [dict create]
  foreach lef $lef_files {
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set gate ""
        set car ""
        set partial 0.0
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)\s*;} $line -> value layer]} {
        if {$gate eq "" || $layer eq "Metal2"} {
          set gate $value
        }
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER\s+Metal2\s*;} $line -> value]} {
        set car $value
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)\s+LAYER\s+Metal2\s*;} $line -> value]} {
        set partial $value
      } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
        if {$gate ne ""} {
          dict set figures $macro/$pin [list $gate $car $partial]
        }
        set pin ""
      }
    }
    close $channel
  }
  return $figures
}

# Boxes of a net's routed wire: a list of {layers xmin ymin xmax ymax area}
# where layers lists the routing layers the box joins and area is the box's
# Metal2 area in um2 (0 for other layers and for vias)
proc sram_antenna_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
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
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lappend boxes [list $layers {*}$coords 0.0]
      } else {
        set layer [[$shape cget -layer] getName]
        set area 0.0
        if {$layer eq "Metal2"} {
          set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
        }
        lappend boxes [list [list $layer] {*}$coords $area]
      }
    }
  }
  return $boxes
}

# The two boxes touch and share a layer
proc sram_antenna_joined {a b} {
  lassign $a layers_a ax0 ay0 ax1 ay1
  lassign $b layers_b bx0 by0 bx1 by1
  if {$ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} {
    return 0
  }
  foreach layer $layers_a {
    if {$layer in $layers_b} {
      return 1
    }
  }
  return 0
}

# For each SRAM input pin on a routed net: a list of
# {iterm net ratio m2_area gate_area car protected}, where m2_area is the
# top's Metal2 in the pin's piece and gate_area all gate area in it
proc sram_antenna_pins {sram_master figures} {
  set block [ord::get_db_block]
  set low_layers {Metal1 Metal2}
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      set key $sram_master/[[$iterm getMTerm] getName]
      if {![dict exists $figures $key] || [lindex [dict get $figures $key] 1] eq ""} {
        continue
      }
      lassign [dict get $figures $key] gate car partial

      # Wire boxes on Metal1 and Metal2, and Via1; a Via2 box counts as
      # Metal2 (its lower enclosure), and higher vias and metals are cut off
      set nodes {}
      foreach box [sram_antenna_boxes $net] {
        set low {}
        foreach layer [lindex $box 0] {
          if {$layer in $low_layers} {
            lappend low $layer
          }
        }
        if {[llength $low] == 0} {
          continue
        }
        lappend nodes [lreplace $box 0 0 $low]
      }
      if {[llength $nodes] == 0} {
        continue
      }

      # The pins on the net: macro pins on Metal2, standard cells' pins on
      # Metal1. A standard cell's output or a diode is diffusion; an input
      # with antenna figures is a gate, with its macro's own Metal2
      set target -1
      set diffusion {}
      set gates [dict create]
      foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        set other_key [$master getName]/[[$other getMTerm] getName]
        set box [$other getBBox]
        set layer [expr {[$master isBlock] ? "Metal2" : "Metal1"}]
        set index [llength $nodes]
        if {$other eq $iterm} {
          set target $index
        } elseif {![$master isBlock] && ([$other isOutputSignal] || [string match *antenna* [$master getName]])} {
          lappend diffusion $index
        } elseif {![$other isInputSignal] || ![dict exists $figures $other_key]} {
          continue
        }
        if {[$other isInputSignal] && [dict exists $figures $other_key]} {
          dict set gates $index [dict get $figures $other_key]
        }
        lappend nodes [list [list $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0.0]
      }

      # The piece that the pin reaches through Metal2 and below
      set count [llength $nodes]
      set seen [dict create $target 1]
      set queue [list $target]
      while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set current_box [lindex $nodes $current]
        for {set i 0} {$i < $count} {incr i} {
          if {![dict exists $seen $i] && [sram_antenna_joined $current_box [lindex $nodes $i]]} {
            dict set seen $i 1
            lappend queue $i
          }
        }
      }
      set area 0.0
      set metal2 0.0
      set gate_area 0.0
      foreach i [dict keys $seen] {
        set area [expr {$area + [lindex $nodes $i 5]}]
        if {[dict exists $gates $i]} {
          lassign [dict get $gates $i] other_gate other_car other_partial
          set gate_area [expr {$gate_area + $other_gate}]
          set metal2 [expr {$metal2 + $other_partial}]
        }
      }
      set protected 0
      foreach i $diffusion {
        if {[dict exists $seen $i]} {
          set protected 1
        }
      }

      # The SRAM's own Metal1 ratio, plus all Metal2 of the piece over all
      # its gates
      set ratio [expr {$car - $partial / $gate + ($area + $metal2) / $gate_area}]
      lappend result [list $iterm $net $ratio $area $gate_area $car $protected]
    }
  }
  return $result
}

# Write the pins to a CSV file, highest ratio first, and return them sorted
proc sram_antenna_report {pins file} {
  set sorted [lsort -real -decreasing -index 2 $pins]
  set channel [open $file w]
  puts $channel "pin,net,x_um,y_um,ratio,m2_area_um2,gate_area_um2,sram_ratio,protected"
  foreach entry $sorted {
    lassign $entry iterm net ratio area gate car protected
    set box [$iterm getBBox]
    puts $channel [join [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [format %.1f $ratio] [format %.2f $area] $gate $car $protected] ,]
  }
  close $channel
  return $sorted
}
