# Clock branch balancing after the tree
#
# The tree builder balances the free register tree against the trees behind
# the clock gates by its own estimate, and at the top the free registers
# came out 0.6 ns ahead of the gated ones at the slow corner. It does not
# see the macro branches at all. This script measures the arrivals at the
# slow corner with the built tree and adds clock buffers in front of a
# branch until:
#   - the free registers of clk arrive with the gated ones (mean to mean),
#   - each hardened block's registers (its pin arrival plus the insertion
#     delay that its slow view gives) arrive with the top's registers, the
#     top's whole register tree being delayed where a block is late,
#   - each SRAM clock pin arrives SRAM_CLOCK_ADVANCE ahead of the registers.
# Every step is one buffer, then the arrivals are measured again.

set ::balance_tolerance 0.08
set ::balance_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::balance_limit 12

# Mean arrival (late, slow corner) of a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put one buffer in front of the input pin of an instance: the instance's
# input moves to a new net that the buffer drives
set ::balance_count 0
proc buffer_in_front {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set name balance_$::balance_count
  incr ::balance_count
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $::balance_buffer $name]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $old
  [$buffer findITerm X] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $name
}

proc remeasure {} {
  estimate_parasitics -placement
}

# Register clock pins of clk, free and gated. The free ones hang on the
# tree that the builder roots at clkbuf_regs_0_clk.
set free_root clkbuf_regs_0_clk
if {[[ord::get_db_block] findInst $free_root] eq "NULL"} {
  puts "Balance: no free register tree root $free_root, nothing to balance"
  return
}
set free {}
set gated {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [get_name [get_nets -of_objects $pin]]
  if {[string match *clk_regs* $net]} {
    lappend free $pin
  } else {
    lappend gated $pin
  }
}
puts [format "Balance: %d free and %d gated registers of clk" [llength $free] [llength $gated]]

# 1. Free registers with the gated ones
if {[llength $gated]} {
  for {set step 0} {$step < $::balance_limit} {incr step} {
    set gap [expr {[mean_arrival $gated] - [mean_arrival $free]}]
    puts [format "Balance: free registers %.3f ns ahead of the gated ones" $gap]
    if {$gap < $::balance_tolerance} {
      break
    }
    buffer_in_front $free_root A
    remeasure
  }
}
set registers [concat $free $gated]
set register_mean [mean_arrival $registers]
puts [format "Balance: register mean %.3f ns" $register_mean]

# The insertion delay that a block's slow view gives (max_clock_tree_path)
proc view_insertion {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *${master}_slow.lib $file]} {
      continue
    }
    set handle [open $file r]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  utl::error FLW 930 "No max_clock_tree_path for $master in SLOW_LIB_FILES"
}

# The roots of everything besides the macro branches on the net that feeds
# a branch buffer
proc register_roots {branch_buffer} {
  set roots {}
  set macro_buffers {}
  foreach branch $::macro_branches {
    lappend macro_buffers [[lindex $branch 1] getName]
  }
  foreach iterm [[[$branch_buffer findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch $macro_buffers [$inst getName]] < 0} {
      lappend roots [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $roots
}

# 2. Blocks with the registers: delay the block's branch where it is early,
# or every register tree where the block is late
foreach branch $::macro_branches {
  lassign $branch kind buffer iterms
  if {$kind ne "lane"} {
    continue
  }
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set insertion [view_insertion [[[[lindex $iterms 0] getInst] getMaster] getName]]
  for {set step 0} {$step < $::balance_limit} {incr step} {
    set block_mean [expr {[mean_arrival $pins] + $insertion}]
    set register_mean [mean_arrival $registers]
    set gap [expr {$block_mean - $register_mean}]
    puts [format "Balance: block registers under %s %.3f ns after the top's (view insertion %.3f)" \
      [$buffer getName] $gap $insertion]
    if {abs($gap) < $::balance_tolerance} {
      break
    }
    if {$gap < 0} {
      buffer_in_front [$buffer getName] A
    } else {
      foreach root [register_roots $buffer] {
        buffer_in_front {*}$root
      }
    }
    remeasure
  }
}
set register_mean [mean_arrival $registers]

# 3. SRAM clock pins the plan's advance ahead of the registers
set advance $::env(SRAM_CLOCK_ADVANCE)
foreach branch $::macro_branches {
  lassign $branch kind buffer iterms
  if {$kind ne "sram"} {
    continue
  }
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  for {set step 0} {$step < $::balance_limit} {incr step} {
    set lead [expr {$register_mean - [mean_arrival $pins]}]
    puts [format "Balance: SRAM clock pins under %s %.3f ns ahead of the registers (plan %.2f)" \
      [$buffer getName] $lead $advance]
    if {$lead < $advance + $::balance_tolerance} {
      break
    }
    buffer_in_front [$buffer getName] A
    remeasure
  }
}
puts "Balance: $::balance_count clock buffers added"
