# rpe_top scan shift constraints

source /opt/signoff/sdc.tcl

# Tester clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Crossings between clk and ring_clk
# No chain mixes the clocks, so only functional crossings join them. They
# keep the bound of the functional mode, one clk period without a hold
# check, because they end in synchronizers or held words.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 7.0
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 7.0
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Test inputs
# Shift runs with test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Ports on clk
# Every port takes half the tester period. Chain 7 holds the ring_clk
# flops, so its scan ports count from ring_clk.
set clk_outside [at_mean_arrival clk]
set ring_ports [get_ports {ring_in_* ring_out_* ring_rst_n scan_in[7] scan_out[7]}]
set clk_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $ring_ports} {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
foreach port [all_outputs] {
  if {$port ni $ring_ports} {
    lappend clk_outputs $port
  }
}
set_input_delay {*}$clk_outside -max 20.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 20.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Ports on ring_clk
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data* ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data* scan_out[7]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
