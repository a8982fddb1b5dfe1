# rpe_lane functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 7.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test inputs
# The chip holds scan_in low in operation.
set_case_analysis 0 [get_ports scan_in*]

# scan_en is low in operation as well. The flow leaves it free, because the
# resizer buffers no net that is held constant. It then arrives at the clock
# edge, since its budget in shift is far longer than a functional period.
set free_inputs {}
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set free_inputs [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The timing views for the top are written without drivers, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# Every lane port joins a flop in the top's spine to a flop at the lane edge
# that faces it. Of the 6.79 ns left after setup uncertainty, the top side
# takes 3.0 ns: 0.5 ns clock to output, 2.0 ns for up to 0.8 mm of buffered
# wire in the spine and 0.5 ns for one level of selection. The lane keeps
# 3.79 ns for its own wire and the flop at the pin. The resets come from the
# top's synchronizer and take the same budget.
set outside [at_mean_arrival clk]
set lane_inputs [get_ports {rst_n sram_rst_n pt_* pose_* pass_* tw_valid tw_write tw_part* tw_addr* tw_data*}]
set lane_outputs [get_ports {acc_* wear_* tw_rdata*}]
set_input_delay {*}$outside -max 3.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 3.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
if {[llength $free_inputs]} {
  set_input_delay {*}$outside 0.0 $free_inputs
}

# Scan outputs
# They feed the top's chains, which leave the lane through the same spine
# flops as the other outputs, so they take the same budget.
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
