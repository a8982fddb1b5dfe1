# Table SRAM of the lane

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the table by its master
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend tables $inst
  }
}
if {[llength $tables] != 1 || ![string match *u_table* [[lindex $tables 0] getName]]} {
  utl::error FLW 901 "Expected one table SRAM u_table, found [llength $tables]"
}
set table [lindex $tables 0]
set master [$table getMaster]

# Place it centred along the north edge, pins facing the logic below (R0)
set x [expr {([$core xMin] + [$core xMax] - [$master getWidth]) / 2}]
set y [expr {[$core yMax] - [$master getHeight]}]
set x [expr {$x - $x % [ord::microns_to_dbu 0.48]}]
place_macro -macro_name [$table getName] -orientation R0 \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -exact
$table setPlacementStatus FIRM
puts "Table [$table getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) R0"
