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

# Put a buffer between a port and its loads or driver. The resizer leaves
# the scan ports alone, because operation holds them by case analysis, and
# would remove a plain buffer there, so the buffer is kept by dont_touch.
# Its supply pins are joined here, because the global connection skips it.
# An input gets a delay cell, because its shift hold is repaired nowhere.
proc buffer_port {port} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$port getName]]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block ${name}_core]
  set input [expr {[$port getIoType] eq "INPUT"}]
  set master [expr {$input ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  if {$input} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  }
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setDoNotTouch 1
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

  # Find the chains that already run through a hardened block, which go on
  # from the block's scan output. SCAN_BLOCK_FLOPS gives the flops on each
  # such block chain, so that all chains come out about equally long.
  set through_block {}
  foreach chain $chains {
    set driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    lappend through_block [expr {$driver ne "NULL" && [[$driver getMaster] isBlock]}]
  }
  set block_flops [expr {[info exists ::env(SCAN_BLOCK_FLOPS)] ? $::env(SCAN_BLOCK_FLOPS) : 0}]
  set blocks [tcl::mathop::+ {*}$through_block]
  set total [expr {$count + $blocks * $block_flops}]
  set length [expr {($total + [llength $chains] - 1) / [llength $chains]}]

  set index 0
  foreach chain $chains in_block $through_block {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set own [expr {$in_block ? max(1, $length - $block_flops) : $length}]
    if {$chain eq [lindex $chains end]} {
      set own [expr {$count - $index}]
    }
    set segment [lrange $flops $index [expr {$index + $own - 1}]]
    incr index $own

    # Rename the block's output net, which keeps the port's name otherwise
    # and then reads as a second driver of the port in the written netlist
    set old_net [$out_port getNet]
    set driver [driver_of $old_net]
    if {$in_block} {
      $old_net rename "[string map {[ _ ] {}} [$old_net getName]]_block"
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

    # Buffer both ports of the chain
    buffer_port $in_port
    buffer_port $out_port
    puts "Scan chain $chain on $clock: [llength $segment] flops"
  }
}
