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
rpe_top,bench_profile_cycles,1794
rpe_top,bench_result_latency,1816
rpe_top,cell_area_um2,889863
rpe_top,core_area_um2,4.12712e+06
rpe_top,die_area_um2,4.22455e+06
rpe_top,excepted_endpoints,788
rpe_top,exceptions,15
rpe_top,hold_slack_ns,0.024455
rpe_top,max_delays_ns,7
rpe_top,period_ns,7
rpe_top,power_mw,58.9634
rpe_top,setup_slack_ns,0.047282
rpe_top,synth_cells,47028
rpe_top,timed_endpoints,28495
rpe_top,wire_length_um,3.11527e+06
rpe_top_revb,bench_profile_cycles,1794
rpe_top_revb,bench_result_latency,1816
rpe_top_revb,cell_area_um2,889920
rpe_top_revb,core_area_um2,4.12712e+06
rpe_top_revb,die_area_um2,4.22455e+06
rpe_top_revb,excepted_endpoints,788
rpe_top_revb,exceptions,15
rpe_top_revb,hold_slack_ns,0.024489
rpe_top_revb,max_delays_ns,7
rpe_top_revb,period_ns,7
rpe_top_revb,power_mw,58.9614
rpe_top_revb,setup_slack_ns,0.047425
rpe_top_revb,synth_cells,47116
rpe_top_revb,timed_endpoints,28495
rpe_top_revb,wire_length_um,3.11657e+06
