# Top before global routing

source flow/scripts/global_route.tcl
source flow/scripts/block_antennas.tcl

# Buffer the long top nets before routing. On the first routed top, the
# extracted capacitance of a 1.1 mm net was 3.7 times the flow's estimate
# (0.71 pF against 0.19 pF), so repair by the estimate alone left slew and
# capacitance misses and 1.85 ns of setup on the result port.
# The scan port buffers are kept by dont_touch, which also stops a buffer
# in front of them, so it is lifted for this repair.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
estimate_parasitics -placement
repair_design -max_wire_length 400 -cap_margin 20 -slew_margin 20 -verbose
foreach inst $kept {
  $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose
