# Macro rows and columns of the top

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set halo $::env(MACRO_HALO)

# Place one macro at a core-relative corner. The rows are cut around its
# halo at the tapcell step.
proc place_in_core {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
  puts [format "%-22s %-5s at (%.2f, %.2f) in the core" [$inst getName] $orientation $x $y]
}

# Rows south to north: bottom edge in the core and the side the pins face
source flow/scripts/floorplan_top.tcl
set rows [list \
  R1 0.0      north \
  R2 $fp_row2 south \
  R3 $fp_row3 north \
  R4 $fp_row4 south]
set spine_west $fp_spine_west
set lane_band $fp_lane_band
puts [format "Channels %.2f um high, lane band from %.2f um, spine from %.2f um" \
  $fp_channel $fp_lane_band $fp_spine_west]

# Find the SRAMs by master and name. A calibration bank's column is its
# j parity and its row its i parity. A point buffer's column is its bank
# and its row its buffer.
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_cal_bank([0-3])} $name -> bank]} {
    set column [expr {$bank / 2}]
    set row [expr {$bank % 2 ? "R1" : "R2"}]
  } elseif {[regexp {u_pbuf([01])_bank([01])} $name -> buffer bank]} {
    set column $bank
    set row [expr {$buffer ? "R4" : "R3"}]
  } else {
    utl::error FLW 910 "SRAM $name has no place in the plan"
  }
  set y [lindex $rows [expr {[lsearch $rows $row] + 1}]]
  set facing [lindex $rows [expr {[lsearch $rows $row] + 2}]]
  set width [ord::dbu_to_microns [$master getWidth]]

  # Mirror the east column about y so that every bit 63 lies at the spine.
  # The pins sit on the macro's south edge in R0.
  if {$column == 0} {
    set x [expr {$spine_west - $halo - $width}]
    set orientation [expr {$facing eq "south" ? "R0" : "MX"}]
  } else {
    set x [expr {$core_width - $width}]
    set orientation [expr {$facing eq "south" ? "MY" : "R180"}]
  }
  place_in_core $inst $x $y $orientation
  incr placed
}
if {$placed != 8} {
  utl::error FLW 911 "Placed $placed SRAMs, the plan has 8"
}

# Lanes in the band above the point buffers, lane 1 mirrored about y so that
# both lanes face the spine with their pins
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "rpe_lane"} {
    continue
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  if {[string match *u_lane0* [$inst getName]]} {
    place_in_core $inst [expr {$spine_west - $width}] $lane_band R0
  } else {
    place_in_core $inst [expr {$core_width - $width}] $lane_band MY
  }
  incr lanes
}
if {$lanes != 2} {
  utl::error FLW 912 "Placed $lanes lanes, the plan has 2"
}
