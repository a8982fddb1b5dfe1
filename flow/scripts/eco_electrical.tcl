# Electrical ECO on the routed top
#
# Sign-off's electrical check reads each driver's load from its own
# extraction. After the timing rounds, long nets still carried up to 395 fF
# on drivers that Liberty allows 300 fF (and two SRAM outputs 71 fF of
# their 64 fF): the resizer had judged them on estimates. This round judges
# them on sign-off's extraction of the round before and, for every driver
# whose load is above CAP_TRIGGER of its Liberty limit or whose net has a
# sink above SLEW_TRIGGER of the slew limit:
# - gives a standard cell the smallest drive of its own family whose limit
#   carries the load within CAP_TARGET (no new cell, no new net);
# - puts a buffer beside a driver that has no larger drive (an SRAM output,
#   a dont_touch scan port delay cell), so that the buffer carries the wire.
# Endpoints that then miss hold get a delay cell. Only changed cells move,
# and only the nets on their pins are routed again.

set cap_trigger 0.85
set slew_trigger 0.90
set cap_target 0.80
set wire_buffer sg13g2_buf_4
set delay_cell sg13g2_dlygate4sd3_1

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set spef_files [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
foreach corner $::env(CORNERS) {
  set file $::env(ECO_SPEF_DIR)/[dict get $spef_files $corner].spef
  if {![file exists $file]} {
    utl::error FLW 950 "No sign-off parasitics for corner $corner: $file"
  }
  read_spef -corner $corner $file
}
set scene [sta::find_scene slow]

# The largest output load each standard cell allows, from the slow Liberty
# (max_capacitance of its output pins, the smallest where it has several)
set cap_limit [dict create]
foreach lib_file $::env(SLOW_LIB_FILES) {
  set cell ""
  set channel [open $lib_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      if {![dict exists $cap_limit $cell] || $value < [dict get $cap_limit $cell]} {
        dict set cap_limit $cell $value
      }
    }
  }
  close $channel
}
puts "ECO: output limits of [dict size $cap_limit] Liberty cells"

# Cells the flow may not use
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use $::env(DONT_USE_CELLS)
}
proc usable {master dont_use} {
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# The same cell family in a larger drive, smallest first: sg13g2_buf_1 gives
# sg13g2_buf_2, _4, _8, _16 where the library and the flow have them
proc larger_drives {master cap_limit dont_use} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
    return {}
  }
  set found {}
  foreach lib_master [[ord::get_db] getLibs] {
    foreach m [$lib_master getMasters] {
      set name [$m getName]
      if {[regexp {^(.*_)([0-9]+)$} $name -> f d] && $f eq $family && $d > $drive \
          && [dict exists $cap_limit $name] && [usable $name $dont_use]} {
        lappend found [list $d $name]
      }
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Pins of a check_types report that break its limit
proc violating_pins {report_file} {
  set pins {}
  set channel [open $report_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+-?[0-9.eE+-]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

proc report_state {label {limits "the Liberty limits"}} {
  puts "ECO: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "ECO: $label: [sta::max_capacitance_violation_count] capacitance and [sta::max_slew_violation_count] slew misses at $limits"
}

report_state "before"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_before.rpt
report_check_types -max_slew -max_capacitance -violators

# Find the drivers to mend: tighten the limits to the triggers, report, and
# keep each driver whose own load is above the trigger of its own limit
set_max_capacitance [expr {$cap_trigger * 0.3}] [current_design]
set_max_transition [expr {$slew_trigger * 2.5074}] [current_design]
report_check_types -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_cap_trigger.rpt
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_electrical_slew_trigger.rpt
set drivers [dict create]
# Ports (their buffers are the flow's) and the clock tree (judged by the
# clock checks) are left out
proc data_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[llength [get_property $pin clocks]] > 0} {
      puts "ECO: $name is in a clock network, left"
      return ""
    }
    return $pin
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    puts "ECO: $name is a port, left"
    return ""
  }
  utl::error FLW 951 "Report pin $name not found"
}
foreach name [violating_pins $::env(REPORTS_DIR)/eco_electrical_cap_trigger.rpt] {
  set pin [data_pin $name]
  if {$pin ne ""} {
    dict set drivers [get_full_name $pin] cap
  }
}
foreach name [violating_pins $::env(REPORTS_DIR)/eco_electrical_slew_trigger.rpt] {
  set pin [data_pin $name]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "ECO: slew at $name has no single driving pin, left"
    continue
  }
  dict set drivers [get_full_name $driver] slew
}
# A macro's outputs: the report's limit is the tightest of all, so an SRAM
# output (64 fF) shows in it only above its own limit. Take each macro
# output above the trigger of its own Liberty limit; in the first round,
# one SRAM output at 63 fF before it read 64.5 fF after its neighbours
# were routed again.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![dict exists $cap_limit [$master getName]]} {
    continue
  }
  set limit [expr {[dict get $cap_limit [$master getName]] * 1e-12}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 953 "Macro pin $name not found"
    }
    if {[[get_nets -of_objects $pin] capacitance $scene max] > $cap_trigger * $limit} {
      dict set drivers [get_full_name $pin] cap
    }
  }
}

# The limits set here stay in this session only: the round's SDC is its
# input's (below)

# Note every cell's place and master, to find what the round changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/scripts/global_route.tcl
remove_fillers
global_route -start_incremental

set resized 0
set buffered 0
set left 0
dict for {name why} $drivers {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set load [$net capacitance $scene max]
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  set master [[$inst getMaster] getName]
  set load_ff [format %.1f [expr {$load * 1e15}]]
  if {[dict exists $cap_limit $master]} {
    set limit [expr {[dict get $cap_limit $master] * 1e-12}]
    if {$why eq "cap" && $load <= $cap_trigger * $limit} {
      # Under the trigger of its own limit (the report's limit is the
      # tightest of all cells)
      continue
    }
    if {![$inst isDoNotTouch]} {
      set choice ""
      foreach candidate [larger_drives $master $cap_limit $dont_use] {
        if {$load <= $cap_target * [dict get $cap_limit $candidate] * 1e-12} {
          set choice $candidate
          break
        }
      }
      if {$choice ne ""} {
        replace_cell [get_cells -of_objects $pin] $choice
        puts "ECO: $name ($why, $load_ff fF on $master): resized to $choice"
        incr resized
        continue
      }
    }
  }
  # No larger drive: a buffer beside the driver carries the net's loads
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength [get_ports -quiet -of_objects $net]] > 0 || [llength $loads] == 0} {
    puts "ECO: $name ($why, $load_ff fF on $master): drives a port or nothing, left"
    incr left
    continue
  }
  set box [$db_pin getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell $wire_buffer -net $net -load_pins $loads -location $location \
    -buffer_name eco_wire_$buffered -net_name eco_wire_net_$buffered
  puts "ECO: $name ($why, $load_ff fF on $master): buffer eco_wire_$buffered beside it drives [llength $loads] loads"
  incr buffered
}
puts "ECO: [dict size $drivers] drivers above a trigger, $resized resized, $buffered buffered, $left left"

# Hold after the changes, on the extraction (the buffered nets keep their old
# wire on the driver's side, so their own timing reads pessimistic)
report_state "after the changes" "the triggers"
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
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin -location $location \
    -buffer_name eco_hold_e$hold_count -net_name eco_hold_net_e$hold_count
  puts "ECO: delay cell eco_hold_e$hold_count before [get_full_name $pin] ([format %.3f [get_property $path slack]] ns)"
  incr hold_count
}

# Diodes at the lanes' output buffers. Inside the lane, some outputs reach
# their drivers only through Metal4 and above. The lane's LEF gives each
# output's diffusion area with the layer from which it counts, but the
# installed antenna checker takes the largest entry on every layer, so it
# passes nets whose gates the strict deck flags: it found the input gates
# of the acc_data[7] buffers of both lanes at ratios of 263 and 267 in
# r14-eco2. A diode beside each lane output's buffer, on the pin's net,
# protects the buffer's gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set lane_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rpe_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set gate ""
    set protected 0
    foreach other [$net getITerms] {
      set other_master [[$other getInst] getMaster]
      if {[$other_master getName] eq [$diode_master getName]} {
        set protected 1
      } elseif {[$other isInputSignal] && ![$other_master isBlock]} {
        set gate $other
      }
    }
    if {$protected || $gate eq ""} {
      continue
    }
    # The stub is dont_touch for repair (global_route_top.tcl), which odb
    # also enforces on connect
    set diode [odb::dbInst_create $block $diode_master eco_lane_diode_$lane_diodes]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    set location [[$gate getInst] getLocation]
    $diode setLocation [lindex $location 0] [lindex $location 1]
    $diode setPlacementStatus PLACED
    incr lane_diodes
  }
}
puts "ECO: $lane_diodes diodes beside the lanes' output buffers"

# ECO_DRY_RUN stops here, to read the choices without routing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "ECO: dry run, nothing written"
  exit 0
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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_electrical_route_drc.rpt -verbose 1

# Repair antennas that the new routes break, as the flow's detailed route does
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_electrical_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
