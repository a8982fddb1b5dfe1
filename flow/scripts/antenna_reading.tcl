# The antenna round's reading of a routed top, without changing it:
# writes READING_CSV from the database of READING_STAGE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(READING_STAGE).odb $::env(READING_STAGE).sdc
source flow/scripts/sram_antenna.tcl
set figures [sram_antenna_lef $::env(ADDITIONAL_LEFS)]
set pins [sram_antenna_report [sram_antenna_pins $::env(SRAM_MASTER) $figures] $::env(READING_CSV)]
puts "Antenna reading: [llength $pins] SRAM inputs in $::env(READING_CSV)"
if {[info exists ::env(GATE_READING_CSV)]} {
  source flow/scripts/gate_antenna.tcl
  set gate_figures [lef_antenna_masters $::env(RESULTS_DIR)/antenna_reading.masters]
  gate_antenna_misses $gate_figures $::env(ANTENNA_TRIGGER) $::env(ANTENNA_BLOCK_TRIGGER) $::env(GATE_ANTENNA_LENGTH) \
    $::env(SRAM_MASTER) $::env(GATE_READING_CSV)
}
