# Top pins by edge

source flow/scripts/floorplan_top.tcl
set core_x [ord::dbu_to_microns [$fp_core xMin]]
set core_y [ord::dbu_to_microns [$fp_core yMin]]

# Turn a core-relative span into a die span for -region
proc span {origin low high} {
  return [format "%.2f-%.2f" [expr {$origin + $low}] [expr {$origin + $high}]]
}
set cal_channel [span $core_y $fp_sram_height $fp_row2]
set pb_channel [span $core_y [expr {$fp_row3 + $fp_sram_height}] $fp_row4]
set spine [span $core_x $fp_spine_west $fp_spine_east]
puts "CAL channel y $cal_channel, PB channel y $pb_channel, spine x $spine"

# Stripe port on the west edge at the CAL and PB channels
set_io_pin_constraint -region left:$cal_channel \
  -pin_names [get_ports {stripe_valid stripe_sop stripe_ready stripe_row* stripe_im*}]
set_io_pin_constraint -region left:$pb_channel \
  -pin_names [get_ports {stripe_i0* stripe_ip*}]

# Result port on the east edge at the PB channel
set_io_pin_constraint -region right:$pb_channel -pin_names [get_ports res_*]

# Ring, clocks, resets, test and scan on the north edge at the spine
set_io_pin_constraint -region top:$spine \
  -pin_names [get_ports {ring_* clk ring_clk rst_n test_mode scan_*}]
