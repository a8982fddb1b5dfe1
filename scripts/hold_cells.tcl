# Hold cells by endpoint class
# Variables: HOLD_ODB database (r6 6_final.odb), HOLD_SDC constraints (the database's own SDC), HOLD_CORNER slow, fast or typ (fast), HOLD_SPEF parasitics (r6 sign-off SPEF of the corner, or placement for estimates), HOLD_PREFIX cell names (hold), HOLD_PATHS paths listed per class (5), HOLD_OUT folder of the tables (build/hold_cells)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what not found: '$path'"
  }
  return $path
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc fmt {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set corner [setting HOLD_CORNER fast]
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {![dict exists $cell_corners $corner]} {
  error "HOLD_CORNER must be slow, fast or typ, got '$corner'"
}
set odb_file [need [setting HOLD_ODB build/flow/rpe_top/results/ihp-sg13g2/rpe_top/r6/6_final.odb] database]
set sdc_file [need [setting HOLD_SDC [file rootname $odb_file].sdc] constraints]
set spef_file [setting HOLD_SPEF build/signoff-r6-open/parasitics/[dict get $cell_corners $corner].spef]
if {$spef_file ne "placement"} {
  need $spef_file SPEF
}
set prefix [setting HOLD_PREFIX hold]
set path_count [setting HOLD_PATHS 5]
set out_dir [setting HOLD_OUT build/hold_cells]
set tag $corner-[file rootname [file tail $sdc_file]][expr {$spef_file eq "placement" ? "-placement" : ""}]
file mkdir $out_dir
set_thread_count 4

# Read the views of the corner
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set libraries [list [need $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib "cell library"]]
set sram_libraries [glob -nocomplain build/flow/views/*_[dict get $sram_corners $corner].lib]
set lane_libraries [glob -nocomplain build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/*_$corner.lib]
foreach library [concat $libraries $sram_libraries $lane_libraries] {
  puts "Reading $library"
  read_liberty $library
}

# Read the design, its parasitics and its constraints
puts "Reading $odb_file"
read_db $odb_file
if {$spef_file eq "placement"} {
  puts "Estimating parasitics from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "Reading $spef_file"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  if {![read_spef $spef_file]} {
    error "read_spef could not read $spef_file"
  }
  sta::set_path_divider /
}
puts "Reading $sdc_file"

# Let the port budgets of the constraint files count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_parasitic_annotation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the hold cells
set hold_cells [get_cells -quiet ${prefix}*]
set masters [dict create]
foreach cell $hold_cells {
  dict incr masters [get_property $cell ref_name]
}
puts "Hold cells: [llength $hold_cells] named ${prefix}* ([join [lmap {name count} $masters {list $count $name}] {, }])"
if {![llength $hold_cells]} {
  error "no cells named ${prefix}* in $odb_file"
}

# Sort the instances that end a trace
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set kinds [dict create]
proc master_kind {cell} {
  set name [get_property $cell ref_name]
  if {![dict exists $::kinds $name]} {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
      set kind [expr {[string match RM_IHPSG13_* $name] ? "sram" : "block"}]
    } elseif {[get_property [get_lib_cells */$name] is_buffer]} {
      set kind buffer
    } else {
      set kind cell
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc is_hold_cell {cell} {
  return [string match ${::prefix}* [get_full_name $cell]]
}

# Return the endpoint class of an input pin that ends a trace
proc endpoint_class {pin} {
  set cell [$pin instance]
  set port [get_property $pin lib_pin_name]
  switch [master_kind $cell] {
    sram { return sram }
    block { return lane }
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return [expr {[sta::is_clock $pin] ? "other:clock" : "clock_gate"}]
    }
  }
  if {[dict exists $::registers [get_full_name $cell]]} {
    switch $port {
      SCD { return scan }
      D { return flop_d }
    }
    return other:$port
  }
  return logic
}

# Follow each hold cell forward through buffers and hold cells
puts "Tracing [llength $hold_cells] hold cells to their endpoints"
set cell_ends [dict create]
set end_pins [dict create]
set end_classes [dict create]
set through_logic [dict create]
set count 0
foreach cell $hold_cells {
  set queue [list $cell]
  set seen [dict create [get_full_name $cell] 1]
  set ends {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [get_pins -of_objects $current -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net] {
        set name [get_full_name $port]
        lappend ends $name
        dict set end_pins $name $port
        dict set end_classes $name output_port
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set next [$load instance]
        set next_name [get_full_name $next]
        if {[is_hold_cell $next] || [master_kind $next] eq "buffer"} {
          if {![dict exists $seen $next_name]} {
            dict set seen $next_name 1
            lappend queue $next
          }
          continue
        }
        set class_name [endpoint_class $load]
        if {$class_name eq "logic"} {
          dict set through_logic [get_full_name $cell] $cell
          continue
        }
        set name [get_full_name $load]
        lappend ends $name
        dict set end_pins $name $load
        dict set end_classes $name $class_name
      }
    }
  }
  dict set cell_ends [get_full_name $cell] $ends
  incr count
  if {$count % 500 == 0} {
    puts "  $count traced"
  }
}

# Return the branch of the clock tree that a clock pin hangs on
proc branch {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  switch [master_kind [$pin instance]] {
    sram { return sram }
    block { return lane }
  }
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return "gate [get_full_name [$pin instance]]"
    }
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[string match *ring_clk* $net]} {
    return ring
  }
  if {[string match *clk_regs* $net]} {
    return free
  }
  if {[regexp {^clknet_[0-9_]*_(?:leaf_)?(.+)$} $net -> root] || [regexp {^clknet_leaf_[0-9]+_(.+)$} $net -> root]} {
    return "gated $root"
  }
  return "other $net"
}

# Time the worst hold paths through each cell. Each path is copied before
# any arrival is asked for, because a new query rebuilds the search and
# frees the paths that the path ends point to.
puts "Timing the worst hold paths through each cell ($corner corner)"
set records [dict create]
set count 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set path_ends [find_timing_paths -path_delay min -through $output -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]
  set loads [lmap path_end $path_ends {$path_end pin}]
  if {[llength $path_ends]} {
    set path_end [lindex $path_ends 0]
    set path [$path_end path]
    set start [get_property $path_end startpoint]
    set clock_pin ""
    if {![$start is_top_level_port]} {
      set pins [lmap pin [$path pins] {get_full_name $pin}]
      set clock_pin [lindex [$path pins] [expr {[lsearch -exact $pins [get_full_name $start]] + 1}]]
    }
    set points [lmap point [get_property $path_end points] {
      list [get_property $point pin] [get_property $point arrival]
    }]
    dict set records $name [dict create end [get_full_name [$path_end pin]] start $start \
      clock_pin $clock_pin points $points slack [ns [$path_end slack]] \
      arrival [ns [$path_end data_arrival_time]] capture [ns [$path_end target_clk_delay]] \
      capture_pin [[$path_end target_clk_path] pin] hold [ns [$path_end margin]]]
  }

  # Take the endpoints behind logic from these paths
  if {[dict exists $through_logic $name]} {
    foreach load $loads {
      set end [get_full_name $load]
      dict lappend cell_ends $name $end
      dict set end_pins $end $load
      dict set end_classes $end [endpoint_class $load]
    }
  }
  incr count
  if {$count % 500 == 0} {
    puts "  $count timed"
  }
}
dict for {name ends} $cell_ends {
  dict set cell_ends $name [lsort -unique $ends]
}
puts "Timed [dict size $records] of [llength $hold_cells] cells, which serve [dict size $end_pins] endpoints"

# Split each cell's need into skew and data path
set paths [dict create]
dict for {name record} $records {
  dict with record {}

  # Launch clock at the start's clock pin, or the port's arrival
  if {$clock_pin eq ""} {
    set launch [lindex $points 0 1]
    set launch_branch port
  } else {
    set launch [get_property $clock_pin arrival_min_rise]
    set launch_branch [branch $clock_pin]
  }

  # Add up the hold cells' delay on the path
  set padding 0.0
  set cells 0
  set previous ""
  foreach point $points {
    lassign $point pin time
    if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver] && [is_hold_cell [$pin instance]]} {
      set padding [expr {$padding + $time - $previous}]
      incr cells
    }
    set previous $time
  }

  set skew [expr {$capture - $launch}]
  set bare [expr {$slack - $padding}]
  set data [expr {$arrival - $launch - $padding}]
  if {$bare >= 0} {
    set cause spare
    set needed 0.0
  } else {
    set needed [expr {min(1.0, ceil(-$bare / ($padding / $cells)) / $cells)}]
    if {$bare + $skew >= 0} {
      set cause skew
    } elseif {$skew > 0} {
      set cause both
    } elseif {$hold > $data} {
      set cause requirement
    } else {
      set cause short
    }
  }
  set class_name [expr {[dict exists $end_classes $end] ? [dict get $end_classes $end] : [endpoint_class [dict get $end_pins $end]]}]
  dict set paths $name [dict create end $end class [lindex [split $class_name :] 0] start [get_full_name $start] \
    slack $slack launch $launch capture $capture skew $skew hold $hold data $data padding $padding \
    cells $cells bare $bare needed $needed cause $cause pair "$launch_branch -> [branch $capture_pin]"]
}

# Give each cell the class of the end of its worst path
set classes {sram lane scan flop_d clock_gate output_port other}
set mixed 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set found [lsort -unique [lmap end [dict get $cell_ends $name] {lindex [split [dict get $end_classes $end] :] 0}]]
  if {[llength $found] > 1} {
    incr mixed
  }
  if {![dict exists $paths $name]} {
    dict set paths $name [dict create class [lindex $found 0] cause untimed needed 0.0 end - start - pair -]
  }
}
puts "Cells serving endpoints of more than one class: $mixed"

# Report the classes
proc class_cells {class} {
  return [lmap cell $::hold_cells {
    set name [get_full_name $cell]
    if {[dict get $::paths $name class] ne $class} continue
    set name
  }]
}

proc timed {names} {
  return [lmap name $names {
    if {[dict get $::paths $name cause] eq "untimed"} continue
    set name
  }]
}

set lines {}
lappend lines "Hold cells of [$block getName] by endpoint class, $corner corner"
lappend lines "database $odb_file, constraints $sdc_file, parasitics $spef_file"
lappend lines "[llength $hold_cells] cells named ${prefix}* ([join [lmap {name number} $masters {list $number $name}] {, }]), serving [dict size $end_pins] endpoints"
lappend lines "[dict size $through_logic] cells drive logic and serve the ends of the worst $path_count hold paths through them"
lappend lines "$mixed cells serve endpoints of more than one class and count in the class of their worst path's end"
lappend lines ""
lappend lines [format "%-12s %6s %9s %7s %7s %7s %7s %7s %7s  %s" class cells "area um2" needed worst skew hold data padding "cells by cause"]
set total_area 0.0
set total_needed 0.0
foreach class $classes {
  set names [class_cells $class]
  set area 0.0
  set needed 0.0
  set causes [dict create]
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set needed [expr {$needed + [dict get $paths $name needed]}]
    dict incr causes [dict get $paths $name cause]
  }
  set total_area [expr {$total_area + $area}]
  set total_needed [expr {$total_needed + $needed}]
  set names [timed $names]
  set slacks [lmap name $names {dict get $paths $name slack}]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  set values {}
  foreach key {skew hold data padding} {
    lappend values [fmt [median [lmap name $names {dict get $paths $name $key}]]]
  }
  lappend lines [format "%-12s %6d %9.1f %7.0f %7s %7s %7s %7s %7s  %s" $class [llength [class_cells $class]] $area \
    $needed [fmt $worst] {*}$values [join [lmap {cause number} $causes {list $cause $number}] {, }]]
}
lappend lines [format "%-12s %6d %9.1f %7.0f" total [llength $hold_cells] $total_area $total_needed]
lappend lines ""
lappend lines "Each cell is measured on the worst hold path through it. needed: cells that the path could not lose"
lappend lines "without failing hold at this corner. worst: worst slack. skew, hold, data, padding: medians in ns of capture"
lappend lines "less launch clock arrival, the capture pin's hold time, the data path less the hold cells, and the hold cells' delay."
lappend lines "cause: spare meets hold without the path's hold cells, skew would meet at zero skew, short and requirement"
lappend lines "fail at zero or negative skew (the data path is short, or the capture pin's hold time exceeds it), both fail either way."

# Report what is in other
set other_ends [dict create]
dict for {end class_name} $end_classes {
  if {[string match other* $class_name]} {
    dict incr other_ends $class_name
  }
}
if {[dict size $other_ends]} {
  lappend lines ""
  lappend lines "Endpoints in other: [join [lmap {class_name number} $other_ends {list $number $class_name}] {, }]"
}

# Report the clock branches behind each class
lappend lines ""
lappend lines "Launch and capture branches by class (cells, median skew, median slack without the hold cells, needed)"
foreach class $classes {
  set pairs [dict create]
  foreach name [timed [class_cells $class]] {
    dict lappend pairs [dict get $paths $name pair] $name
  }
  foreach pair [lsort [dict keys $pairs]] {
    set names [dict get $pairs $pair]
    set needed 0.0
    foreach name $names {
      set needed [expr {$needed + [dict get $paths $name needed]}]
    }
    lappend lines [format "  %-11s %-52s %5d %7s %7s %5.0f" $class $pair [llength $names] \
      [fmt [median [lmap name $names {dict get $paths $name skew}]]] \
      [fmt [median [lmap name $names {dict get $paths $name bare}]]] $needed]
  }
}

# List the worst paths of each class
lappend lines ""
lappend lines "Worst paths by class (ns)"
foreach class $classes {
  set listed {}
  set names [lsort -command {apply {{a b} {
    expr {[dict get $::paths $a slack] < [dict get $::paths $b slack] ? -1 : 1}
  }}} [timed [class_cells $class]]]
  foreach name $names {
    set path [dict get $paths $name]
    if {[dict get $path end] in $listed} {
      continue
    }
    lappend listed [dict get $path end]
    if {[llength $listed] > $path_count} {
      break
    }
    lappend lines [format "  %-11s slack %6.3f launch %6.3f capture %6.3f skew %6.3f hold %6.3f data %6.3f padding %6.3f (%d cells) %s" \
      $class [dict get $path slack] [dict get $path launch] [dict get $path capture] [dict get $path skew] \
      [dict get $path hold] [dict get $path data] [dict get $path padding] [dict get $path cells] [dict get $path cause]]
    lappend lines "              [dict get $path start] -> [dict get $path end] ([dict get $path pair])"
  }
}

# Report the mean clock arrival of each branch
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend arrivals [branch $pin] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
lappend lines ""
lappend lines "Clock arrival by branch (clock pins, mean early and late rising arrival in ns, macro pins without their own insertion)"
foreach name [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $name]
  set early_sum 0.0
  set late_sum 0.0
  foreach value $values {
    set early_sum [expr {$early_sum + [lindex $value 0]}]
    set late_sum [expr {$late_sum + [lindex $value 1]}]
  }
  lappend lines [format "  %-52s %5d %7.3f %7.3f" $name [llength $values] \
    [expr {$early_sum / [llength $values]}] [expr {$late_sum / [llength $values]}]]
}

# Read the SRAM hold requirement from its Liberty view
foreach library $sram_libraries {
  lappend lines ""
  lappend lines "SRAM hold requirement in [file tail $library] (hold_rising, ns, rise and fall at the fastest slews, then the table's range)"
  set handle [open $library r]
  set text [read $handle]
  close $handle
  set pin ""
  set state ""
  set tables {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*([A-Za-z_]+)} $line -> name]} {
      set pin $name
      set state ""
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      set state [expr {$type eq "hold_rising" ? "hold" : ""}]
    } elseif {$state ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      set state $edge
    } elseif {$state in {rise fall} && [regexp {values\s*\(} $line]} {
      set state values_$state
      set numbers {}
    }
    if {[string match values_* $state]} {
      lappend numbers {*}[regexp -all -inline {[-0-9.]+} [regsub {^.*values\s*\(} $line ""]]
      if {[string match *)* $line]} {
        dict lappend tables $pin [list [string range $state 7 end] $numbers]
        set state hold
      }
    }
  }
  dict for {pin entries} $tables {
    set first {}
    set all {}
    foreach entry $entries {
      lassign $entry edge numbers
      lappend first "$edge [lindex $numbers 0]"
      lappend all {*}$numbers
    }
    lappend lines [format "  %-8s %-32s range %.3f to %.3f" $pin [join $first {, }] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }
}

# Read the lane's clock insertion from its view
set insertion_pattern {;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
foreach library $lane_libraries {
  set handle [open $library r]
  set text [read $handle]
  close $handle
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {[regexp $type$insertion_pattern $text -> value]} {
      lappend lines "Lane view [file tail $library]: $type $value ns"
    }
  }
}

# Write the tables behind the report
set handle [open $out_dir/$tag-cells.tsv w]
set keys {slack launch capture skew hold data padding}
puts $handle [join [concat cell master class cause start end branches $keys cells needed endpoints] \t]
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set path [dict get $paths $name]
  set values [lmap key $keys {
    if {[dict exists $path $key]} {fmt [dict get $path $key]} else {string cat -}
  }]
  puts $handle [join [concat [list $name [get_property $cell ref_name]] [lmap key {class cause start end pair} {dict get $path $key}] \
    $values [expr {[dict exists $path cells] ? [dict get $path cells] : "-"}] [format %.2f [dict get $path needed]] \
    [list [join [dict get $cell_ends $name] { }]]] \t]
}
close $handle

set handle [open $out_dir/$tag.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "Wrote $out_dir/$tag.txt and $tag-cells.tsv"
