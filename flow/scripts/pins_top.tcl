# Top pins by edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Turn a core-relative span into a die span for -region
proc span {origin low high} {
  return [format "%.2f-%.2f" [expr {$origin + $low}] [expr {$origin + $high}]]
}

# Stripe port on the west edge at the CAL and PB channels
set_io_pin_constraint -region left:[span $core_y 119 300] \
  -pin_names [get_ports {stripe_valid stripe_sop stripe_ready stripe_row* stripe_im*}]
set_io_pin_constraint -region left:[span $core_y 550 731] \
  -pin_names [get_ports {stripe_i0* stripe_ip*}]

# Result port on the east edge at the PB channel
set_io_pin_constraint -region right:[span $core_y 550 731] -pin_names [get_ports res_*]

# Ring, clocks, resets, test and scan on the north edge at the spine
set_io_pin_constraint -region top:[span $core_x 990 1175] \
  -pin_names [get_ports {ring_* clk ring_clk rst_n test_mode scan_*}]
