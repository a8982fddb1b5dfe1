# rpe_top functional constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer, in a word held behind a request and acknowledge handshake,
# or in a Gray pointer of the table FIFO, so each data path is bounded by
# one clk period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 7.0
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 7.0
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Test inputs
# The chip holds test_mode and scan_in low in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_in*]

# scan_en is low in operation as well. The flow leaves it free, because the
# resizer buffers no net that is held constant.
set free_inputs {}
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set free_inputs [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Stripe port, west
set clk_outside [at_mean_arrival clk]
set stripe_inputs [get_ports {stripe_valid stripe_sop stripe_row* stripe_im* stripe_i0* stripe_ip*}]
set_input_delay {*}$clk_outside -max 4.55 $stripe_inputs
set_input_delay {*}$clk_outside -min 0.0 $stripe_inputs
set_output_delay {*}$clk_outside -max 4.55 [get_ports stripe_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports stripe_ready]

# Result port, east
set_input_delay {*}$clk_outside -max 3.15 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 3.15 [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {res_valid res_last res_data*}]

# Scan enable in the flow
# It arrives at the clock edge, which gives its buffer tree a functional
# period. Its budget in shift is 20 ns.
if {[llength $free_inputs]} {
  set_input_delay {*}$clk_outside 0.0 $free_inputs
}

# Ring port, north
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data*}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Core reset
# rst_n is asynchronous to clk and reaches only the first stage of its
# synchronizer in operation, so its path is bounded by one period and has
# no hold check. It is given the clock edge as its arrival, so that the
# synchronizer's first stage is not an unclocked endpoint.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 7.0
set_false_path -hold -from [get_ports rst_n]

# Scan outputs
# Nothing reads scan_out in operation. It gets half the period, which a
# flop at the north edge meets. Chain 7 ends on a ring_clk flop.
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 3.5 $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
