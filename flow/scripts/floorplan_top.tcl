# Top floorplan geometry

# Core-relative rows and spine of the plan. The lane band lies along the
# north edge of the core and the four SRAM rows below it. The CAL and PB
# channels share the height that is left equally, and 12 um separate R2
# from R3 and R4 from the lanes. The east column is flush with the core's
# east edge and the spine lies west of it.
set fp_core [[ord::get_db_block] getCoreArea]
set fp_sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set fp_sram_width [ord::dbu_to_microns [$fp_sram getWidth]]
set fp_sram_height [ord::dbu_to_microns [$fp_sram getHeight]]
set fp_lane_height [ord::dbu_to_microns [[[ord::get_db] findMaster rpe_lane] getHeight]]
set fp_core_width [ord::dbu_to_microns [$fp_core dx]]
set fp_core_height [ord::dbu_to_microns [$fp_core dy]]
set fp_gap 12.0
set fp_lane_band [expr {$fp_core_height - $fp_lane_height}]
set fp_row4 [expr {$fp_lane_band - $fp_gap - $fp_sram_height}]
set fp_channel [expr {($fp_row4 - 3 * $fp_sram_height - $fp_gap) / 2}]
set fp_row2 [expr {$fp_sram_height + $fp_channel}]
set fp_row3 [expr {$fp_row2 + $fp_sram_height + $fp_gap}]
set fp_spine_east [expr {$fp_core_width - $fp_sram_width}]
set fp_spine_west [expr {$fp_spine_east - $::env(SPINE_WIDTH)}]
