# Antenna diodes at long SRAM inputs

# The SRAMs' LEF gives their pins' antenna figures, but the strict deck still
# found SRAM input gates at ratios of 200 to 268 on nets of 590 to 880 um
# (run r6), whose repair diodes joined above them. Only the SRAM inputs on
# nets longer than SRAM_DIODE_HPWL get a diode beside the pin: with one at every SRAM
# input and beside the lanes' driven gates (3,437 in all), legalization
# displaced the placement so far that global routing did not converge.
# The lanes' pins carry their antenna figures in the lane's LEF, so the
# router's repair judges the nets that reach them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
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

set sram_hpwl [expr {$::env(SRAM_DIODE_HPWL) * $dbu}]

# Return the half perimeter of a net's pins
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set sram_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[net_hpwl $net] <= $sram_hpwl} {
      continue
    }

    # Beside the pin, just outside the edge that carries it
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMax] >= [$outline yMax] - $gap} {
      set y [expr {[$outline yMax] + $gap}]
    } else {
      set y [expr {[$outline yMin] - $gap - [$diode getHeight]}]
    }
    incr sram_diodes
    add_diode $net $x $y
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "Placed $sram_diodes antenna diodes at SRAM inputs"
