# rpe_lane scan shift constraints

source /opt/signoff/sdc.tcl

# Tester clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test inputs
# Shift runs with scan_en high.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# The lane's scan ports join the top's chains directly, so every port takes
# the top's shift budget of half the period.
set outside [at_mean_arrival clk]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 20.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
