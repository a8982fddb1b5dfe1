# Scan chains by location

set block [ord::get_db_block]

# Return the net on a flop's Q, creating one for a flop that uses only Q_N
proc output_net {flop} {
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $output connect $net
  }
  return [$output getNet]
}

# Return the instance that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SCAN_CHAINS lists each clock with the numbers of its chains
foreach {clock chains} $::env(SCAN_CHAINS) {
  # Take the scan flops of the clock in a serpentine over strips of 50 um
  set strip [ord::microns_to_dbu 50.0]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {[$flop findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $flop]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]

  set index 0
  foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set segment [lrange $flops $index [expr {$index + $length - 1}]]
    incr index $length

    # A chain that already runs through a hardened block goes on from the
    # block's scan output, else it starts at the port
    set old_net [$out_port getNet]
    set driver [driver_of $old_net]
    if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
      set previous $old_net
    } else {
      set previous [$in_port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $previous
      }
    }

    # End no chain on a synchronizer's first stage, whose output may be
    # metastable when the chain is unloaded
    if {[llength $segment] > 1 && [string match *stage1* [[lindex $segment end 2] getName]]} {
      set segment [lreplace $segment end-1 end [lindex $segment end] [lindex $segment end-1]]
    }

    foreach entry $segment {
      set flop [lindex $entry 2]
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop]
    }

    # Move the port to the last flop and drop the tie cell that held it
    $out_port disconnect
    $out_port connect $previous
    if {$driver ne "NULL" && ![[$driver getMaster] isBlock] && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
    puts "Scan chain $chain on $clock: [llength $segment] flops"
  }
}
