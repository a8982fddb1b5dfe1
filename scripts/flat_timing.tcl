# Flat timing of rpe_top with both lanes

# One mode at one corner per session. With several corners loaded, the
# propagated latencies that the port budgets count from mix corners.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set develop [expr {[info exists ::env(FLAT_DEVELOP)] && $::env(FLAT_DEVELOP)}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set report_file $::env(FLAT_REPORT)
set failures {}

proc need {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what not found: '$path'"
  }
  return $path
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Return 1 when a driver has a load anywhere in the hierarchy
proc loaded {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Read a SPEF with its own hierarchy divider
proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  set ok [read_spef {*}$args $file]
  sta::set_path_divider /
  if {!$ok} {
    error "read_spef could not read $file"
  }
}

# Return the worst slack of the paths through some pins, or "none"
proc worst_through {pins side} {
  set slacks [lmap end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    get_property $end slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

if {[catch {
  set lines {}
  if {$develop} {
    lappend lines "DEVELOPMENT RUN: the top's parasitics are estimated from placement, so this is no sign-off result"
  }
  lappend lines "Flat timing of rpe_top, mode $mode, $corner corner"

  # Read the cells, the lane and the top
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty [need $library "Liberty file"]
  }
  set lane_netlist [need $::env(FLAT_LANE_NETLIST) "lane netlist"]
  set top_netlist [need $::env(FLAT_TOP_NETLIST) "top netlist"]
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes rpe_top
  lappend lines "netlists: $top_netlist, $lane_netlist"

  # Find the lanes, each linked to its gates and not to a timing view
  set lanes [get_cells -quiet -filter "ref_name == rpe_lane" *]
  if {![llength $lanes]} {
    error "no instance of rpe_lane at the top of $top_netlist"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is a leaf cell, not the lane's netlist"
    }
  }
  set lane_names [lmap lane $lanes {get_full_name $lane}]
  lappend lines "lanes: [join $lane_names {, }]"

  # Read the top's parasitics and the lane's once for each instance
  set top_spef [need $::env(FLAT_TOP_SPEF) "top SPEF"]
  read_parasitics $top_spef
  lappend lines "top parasitics: $top_spef"
  set lane_spef [need $::env(FLAT_LANE_SPEF) "lane SPEF"]
  foreach name $lane_names {
    read_parasitics $lane_spef -path $name
  }
  lappend lines "lane parasitics: $lane_spef"

  # Read the top's constraints of the mode with the clocks propagated
  # at_mean_arrival tells macros from registers only in a database, so the
  # ten SRAM clock pins count in the mean arrival here. They move it by well under
  # a picosecond among the registers of three levels.
  set sdc [need $::env(FLAT_SDC) "SDC"]
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  lappend lines "constraints: $sdc"

  # Count the loaded nets without parasitics
  # The tree builder's dummy loads drive no net, and constant ports may
  # drive nothing, so only drivers with a load count. The report indents
  # drivers by one space and the loads that a network misses by two.
  report_parasitic_annotation -report_unannotated > $report_file.annotation
  set handle [open $report_file.annotation]
  set annotation [split [read $handle] \n]
  close $handle
  file delete $report_file.annotation
  set counts {}
  set missing {}
  set kind ""
  foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [loaded $pin]} {
        lappend missing "$kind $name"
      }
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set unannotated [llength $missing]
  lappend lines "drivers without parasitics: $unannotated loaded\
    ([dict get $counts unannotated] unannotated, [dict get $counts {partially unannotated}] partially, loaded or not)"
  foreach entry [lrange $missing 0 19] {
    lappend lines "  $entry"
  }
  if {$unannotated && !$develop} {
    lappend failures "$unannotated loaded drivers without parasitics"
  }

  # Find endpoints that nothing constrains
  check_setup -verbose -unconstrained_endpoints > $report_file.unconstrained
  set handle [open $report_file.unconstrained]
  set unconstrained_text [string trim [read $handle]]
  close $handle
  file delete $report_file.unconstrained
  set unconstrained 0
  if {[regexp {(\d+) unconstrained endpoints?} $unconstrained_text -> unconstrained] && $unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints"
  } elseif {$unconstrained_text ne ""} {
    error "check_setup gave a line that is not a count of unconstrained endpoints: [lindex [split $unconstrained_text \n] 0]"
  }
  lappend lines "unconstrained endpoints: $unconstrained"

  # Sum setup and hold over the whole design
  set setup_wns [ns [sta::worst_slack_cmd max]]
  set setup_tns [ns [sta::total_negative_slack_cmd max]]
  set hold_wns [ns [sta::worst_slack_cmd min]]
  set hold_tns [ns [sta::total_negative_slack_cmd min]]
  lappend lines "setup WNS $setup_wns ns, TNS $setup_tns ns; hold WNS $hold_wns ns, TNS $hold_tns ns"
  if {$setup_wns < 0} {
    lappend failures "setup WNS $setup_wns ns"
  }
  if {$hold_wns < 0} {
    lappend failures "hold WNS $hold_wns ns"
  }

  # Time the paths that enter or leave each lane, clock pins aside
  set crossing_pins {}
  foreach lane $lanes {
    set name [get_full_name $lane]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $lane] {
      if {[sta::is_clock $pin]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    lappend crossing_pins {*}$inputs {*}$outputs
    lappend lines [format "%s entering: setup %s ns, hold %s ns; leaving: setup %s ns, hold %s ns" $name \
      [worst_through $inputs max] [worst_through $inputs min] [worst_through $outputs max] [worst_through $outputs min]]
  }

  # Write the summary ahead of the worst paths
  set status [expr {[llength $failures] ? "fail" : "pass"}]
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  set handle [open $report_file w]
  puts $handle [join $lines \n]
  if {$unconstrained} {
    puts $handle "\n$unconstrained_text"
  }
  close $handle
  puts [join $lines \n]

  # Append the worst paths, overall and across the lane boundary
  set fields {-fields {slew cap fanout} -digits 3 -format full_clock_expanded}
  puts "Writing the worst paths to $report_file"
  foreach {side title} {max "Worst setup paths" min "Worst hold paths"} {
    set handle [open $report_file a]
    puts $handle "\n$title"
    close $handle
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
      {*}$fields >> $report_file
  }
  foreach {side title} {max "Worst setup paths across the lane boundary" min "Worst hold paths across the lane boundary"} {
    set handle [open $report_file a]
    puts $handle "\n$title"
    close $handle
    report_checks -through $crossing_pins -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
      -sort_by_slack {*}$fields >> $report_file
  }

  puts "FLAT SESSION $mode $corner setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns\
    unconstrained $unconstrained unannotated $unannotated develop $develop result $status"
} error]} {
  puts "Error: [regsub {^Error:?\s*} $error {}]"
  exit 1
}
exit [expr {$status eq "pass" ? 0 : 1}]
