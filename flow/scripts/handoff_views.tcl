# Top hand-off views

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
puts "Hand-off: $view view of rpe_top from $::env(RESULTS_DIR)"

# Load the final database, with sign-off's extraction of each corner in
# CORNERS for the timing views and the mode constraints. The parasitics are
# read ahead of the constraints, so that the port budgets count from the
# extracted clock tree.
if {$view ne "lef"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(RESULTS_DIR)/6_final.odb
if {$view ne "lef"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/rpe_top_$corner.spef
  }
  set ::clock_tree_built 1

  # Keep scan_en at 0 in the delivered functional mode, as sign-off does.
  # The flow's environment leaves it free, which the timing views keep,
  # like the lane's.
  if {$view eq "sdc"} {
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
  }
  read_sdc $::env(HANDOFF_SDC)
}

# Write the view
# A timing view holds one corner, because with several loaded every view
# gets the slow corner's clock-to-output.
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $output.tmp
    source flow/scripts/lef_antenna.tcl
    lef_antenna_annotate $output.tmp
  }
  lib {
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name rpe_top_$::env(CORNERS) $output.tmp
  }
  sdc {
    write_sdc -no_timestamp $output.tmp
  }
  default {
    error "unknown hand-off view $view"
  }
}
file rename -force $output.tmp $output
puts "Hand-off: wrote $output"
