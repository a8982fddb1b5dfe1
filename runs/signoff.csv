name,figure,value
rpe_lane,bench_profile_cycles,1794
rpe_lane,bench_result_latency,1816
rpe_lane,cell_area_um2,401461
rpe_lane,core_area_um2,691978
rpe_lane,die_area_um2,704733
rpe_lane,excepted_endpoints,0
rpe_lane,exceptions,3
rpe_lane,hold_slack_ns,0.036232
rpe_lane,period_ns,7
rpe_lane,power_mw,9.89486
rpe_lane,setup_slack_ns,0.271611
rpe_lane,synth_cells,30393
rpe_lane,timed_endpoints,9092
rpe_lane,wire_length_um,884778
