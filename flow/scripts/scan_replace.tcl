# Scan flop replacement

# Swap every plain flop for its scan twin here, ahead of the power grid,
# because scan_replace fails on IHP once the grid exists.
scan_replace

# Join the scan enables to the port. Each scan input holds its own flop's
# output until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  $enable connect $scan_enable
  [$inst findITerm SCD] connect [$output getNet]
  incr count
}
puts "Scan flops: $count"
