# Antenna diodes at the hardened blocks' pins

# The SRAMs' LEF gives their pins' antenna figures, so they are left out.

# The block's abstract carries no antenna figures, so a top net that ends on
# a block's input can break the antenna rule in the GDS while the router's
# own check passes. Put a diode beside each block input, outside the block.
# Nets that a block output drives are left to the router's check, which
# counts the top gates on them. With diodes at the SRAM inputs as well
# (2,574), and beside those gates too (3,437), legalization displaced the
# placement so far that global routing did not converge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set gap [expr {$dbu * 2}]

proc add_diode {net x y} {
  set name "block_diode_$::block_diode_count"
  incr ::block_diode_count
  set inst [odb::dbInst_create [ord::get_db_block] $::block_diode_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set ::block_diode_count 0
set ::block_diode_master $diode

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(SRAM_MASTER)} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Beside a block input, just outside the edge that carries the pin
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMax] >= [$outline xMax] - $gap} {
        set x [expr {[$outline xMax] + $gap}]
      } else {
        set x [expr {[$outline xMin] - $gap - $diode_width}]
      }
      add_diode $net $x $y
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "Placed $::block_diode_count antenna diodes at the blocks' pins"
