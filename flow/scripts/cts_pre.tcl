# Macro clock pins before the tree

# Take the SRAM and lane clock pins off their clock nets. The tree is then
# built for the registers alone, and the macros get a short branch of their
# own from the root of their net afterwards, so they are clocked ahead of
# the registers.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SRAM_MASTER)} {
    set iterm [$inst findITerm A_CLK]
  } elseif {$master eq "rpe_lane"} {
    set iterm [$inst findITerm clk]
  } else {
    continue
  }
  lappend ::macro_clock_pins $iterm
}

# Note each pin's net, which is the port or a clock gate's output
set ::macro_clock_nets {}
foreach iterm $::macro_clock_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 910 "Macro clock pin $name is not on a clock net"
  }
  lappend ::macro_clock_nets [$net getName]
  $iterm disconnect
  puts "Took $name off clock net [$net getName]"
}
