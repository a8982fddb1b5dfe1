# Clock tree report

# Load the stage with the one corner named in CORNERS
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "report_clock.tcl needs one corner in CORNERS, got '$corner'"
}
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# Take extracted parasitics where the stage has them
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set failures {}
set lines {}
lappend lines "Clock tree of [$block getName], $stage, $corner corner, parasitics $parasitics"
lappend lines "Arrivals are the rising edge at the clock pin, midway between early and late, in ns."

# Return the arrival of a clock pin, midway between early and late
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# Return 1 for a pin on a macro or a hardened block
proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

# Sum the register arrivals of each clock
set register_pins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![llength [get_property $clock sources]]} {
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[is_macro $pin]} {
      continue
    }
    dict set register_pins $pin 1
    lappend arrivals [pin_arrival $pin]
  }
  lappend lines ""
  if {![llength $arrivals]} {
    lappend lines "$name: no registers"
    continue
  }
  set count [llength $arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set register_mean($name) $mean
  lappend lines [format "%s: %d registers, arrival min %.3f mean %.3f max %.3f, spread %.3f" \
    $name $count $earliest $mean $latest [expr {$latest - $earliest}]]
  lappend lines [format "%s: insertion delay %.3f (mean register arrival)" $name $mean]
}

# Walk the clock nets for sinks, leaves and macro clock pins
set largest 0
set largest_net ""
set leaves {}
set macro_pins {}
foreach net [sta::find_all_clk_nets] {
  set sinks 0
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
      continue
    }
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }

    # Antenna diodes that the router adds load the net but are no fanout
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    incr sinks
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $register_pins $pin]} {
      incr registers
    } elseif {[[[$iterm getInst] getMaster] isBlock] && $pin ne "NULL" && [sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
  if {$sinks > $largest} {
    set largest $sinks
    set largest_net [$net getName]
  }
  if {$registers && $driver ne ""} {
    lappend leaves [list $net $driver $sinks]
  }
}

# Report each macro clock pin against its clock's register mean
lappend lines ""
lappend lines "Macro clock pins"
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
  set clocks [get_name [get_property $pin clocks]]
  set arrival [pin_arrival $pin]
  if {[llength $clocks] != 1 || ![info exists register_mean($clocks)]} {
    lappend lines [format "  %-40s %.3f, clocked by '%s'" [get_full_name $pin] $arrival $clocks]
    lappend failures "[get_full_name $pin] is not clocked by one clock with registers"
    continue
  }
  lappend lines [format "  %-40s %s arrival %.3f, %+.3f from the register mean" \
    [get_full_name $pin] $clocks $arrival [expr {$arrival - $register_mean($clocks)}]]
}
if {![llength $macro_pins]} {
  lappend lines "  none"
}

# Hold every clock net to the kit's fanout limit
lappend lines ""
lappend lines [format "Largest clock net: %d sinks on %s (at most %d), %d leaves" \
  $largest $largest_net $fanout_limit [llength $leaves]]
if {$largest > $fanout_limit} {
  lappend failures "$largest_net has $largest sinks, more than $fanout_limit"
}

# List the leaves near the calibration capture area
# A leaf counts when its driver lies within the distance of any instance
# under u_cal. The bounding box of u_cal reaches far outside the CAL
# channel through a few stray cells, so the instances are taken one by one.
set near_um [expr {[info exists ::env(CLOCK_NEAR_UM)] ? $::env(CLOCK_NEAR_UM) : 150}]
set near_patterns [expr {[info exists ::env(CLOCK_NEAR_CELLS)] ? $::env(CLOCK_NEAR_CELLS) : "u_cal.* u_cal/*"}]
set near [expr {$near_um * $dbu}]
set buckets [dict create]
set capture_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set match 0
  foreach pattern $near_patterns {
    if {[string match $pattern $name]} {
      set match 1
      break
    }
  }
  if {!$match} {
    continue
  }
  incr capture_cells
  set box [$inst getBBox]
  set key [list [expr {[$box xMin] / $near}] [expr {[$box yMin] / $near}]]
  dict lappend buckets $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend lines ""
if {!$capture_cells} {
  lappend lines "No instance matches '$near_patterns', so no leaves near the capture area are listed"
} else {
  lappend lines "Clock leaves within $near_um um of the $capture_cells instances matching '$near_patterns'"
  lappend lines [format "  %-36s %-9s %18s %6s %5s" leaf clock "driver x, y (um)" sinks free]
  set near_leaves 0
  set free_total 0
  set two_free 0
  foreach leaf [lsort -index 2 -integer $leaves] {
    lassign $leaf net driver sinks
    lassign [[$driver getInst] getLocation] x y
    set found 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$x / $near + $dx}] [expr {$y / $near + $dy}]]
        if {$found || ![dict exists $buckets $key]} {
          continue
        }
        foreach box [dict get $buckets $key] {
          lassign $box x0 y0 x1 y1
          set gap_x [expr {max($x0 - $x, $x - $x1, 0)}]
          set gap_y [expr {max($y0 - $y, $y - $y1, 0)}]
          if {hypot($gap_x, $gap_y) <= $near} {
            set found 1
            break
          }
        }
      }
    }
    if {!$found} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set free [expr {$fanout_limit - $sinks}]
    incr near_leaves
    incr free_total [expr {max($free, 0)}]
    if {$free >= 2} {
      incr two_free
    }
    if {$near_leaves > 40} {
      continue
    }
    lappend lines [format "  %-36s %-9s %8.1f, %8.1f %6d %5d" [$net getName] \
      [get_name [get_property $pin clocks]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $sinks $free]
  }
  if {$near_leaves > 40} {
    lappend lines "  ... and [expr {$near_leaves - 40}] more"
  }
  lappend lines [format "%d leaves near the capture area, %d free sinks, %d leaves with at least two free" \
    $near_leaves $free_total $two_free]
  if {$near_leaves && $two_free == 0} {
    lappend failures "no leaf near the capture area has two free sinks"
  }
}

# Write the report and print it
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
set report $::env(REPORTS_DIR)/clock_$corner.txt
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts "Report in $report"
if {[llength $failures]} {
  exit 1
}
