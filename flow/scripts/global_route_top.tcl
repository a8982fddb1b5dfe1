# Top before global routing

source flow/scripts/global_route.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/block_antennas.tcl

# Hold the stubs between the lanes' outputs and their buffers
# Repair at global routing tried to buffer such a stub and stopped
# (RSZ-3009 on u_lane0/wear_head[10]), because its only load, the output
# buffer, is dont_touch.
set stubs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rpe_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      incr stubs
    }
  }
}
puts "Held $stubs lane output stubs"
