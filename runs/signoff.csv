name,figure,value
rpe_lane,bench_profile_cycles,1794
rpe_lane,bench_result_latency,1816
rpe_lane,cell_area_um2,405527
rpe_lane,core_area_um2,691978
rpe_lane,die_area_um2,704733
rpe_lane,excepted_endpoints,0
rpe_lane,exceptions,3
rpe_lane,hold_slack_ns,0.03724
rpe_lane,period_ns,7
rpe_lane,power_mw,9.90307
rpe_lane,setup_slack_ns,0.2758
rpe_lane,synth_cells,30393
rpe_lane,timed_endpoints,9092
rpe_lane,wire_length_um,889132
rpe_top,bench_profile_cycles,1794
rpe_top,bench_result_latency,1816
rpe_top,cell_area_um2,898498
rpe_top,core_area_um2,4.12712e+06
rpe_top,die_area_um2,4.22455e+06
rpe_top,excepted_endpoints,788
rpe_top,exceptions,15
rpe_top,hold_slack_ns,0.01943
rpe_top,max_delays_ns,7
rpe_top,period_ns,7
rpe_top,power_mw,58.7824
rpe_top,setup_slack_ns,0.185052
rpe_top,synth_cells,47028
rpe_top,timed_endpoints,28495
rpe_top,wire_length_um,3.10623e+06
rpe_top_revb,bench_profile_cycles,1794
rpe_top_revb,bench_result_latency,1816
rpe_top_revb,cell_area_um2,898498
rpe_top_revb,core_area_um2,4.12712e+06
rpe_top_revb,die_area_um2,4.22455e+06
rpe_top_revb,excepted_endpoints,788
rpe_top_revb,exceptions,15
rpe_top_revb,hold_slack_ns,0.013417
rpe_top_revb,max_delays_ns,7
rpe_top_revb,period_ns,7
rpe_top_revb,power_mw,58.7842
rpe_top_revb,setup_slack_ns,0.184976
rpe_top_revb,synth_cells,47116
rpe_top_revb,timed_endpoints,28495
rpe_top_revb,wire_length_um,3.10772e+06
