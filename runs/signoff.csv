name,figure,value
skew_lane,bench_block_half_cycles,200
skew_lane,bench_idle_end_ns,6379.41
skew_lane,bench_idle_start_ns,5065.94
skew_lane,bench_measure_end_ns,4677.24
skew_lane,bench_measure_start_ns,1421.63
skew_lane,cell_area_um2,4943.36
skew_lane,core_area_um2,6333.6
skew_lane,die_area_um2,6750.8
skew_lane,excepted_endpoints,0
skew_lane,exceptions,3
skew_lane,hold_slack_ns,0.009954
skew_lane,period_ns,0.6757
skew_lane,power_mw,12.044
skew_lane,setup_slack_ns,0.015514
skew_lane,synth_cells,30846
skew_lane,timed_endpoints,25474
skew_lane,wire_length_um,200954
skew_tracker,bench_block_half_cycles,200
skew_tracker,bench_idle_end_ns,6379.41
skew_tracker,bench_idle_start_ns,5065.94
skew_tracker,bench_measure_end_ns,4677.24
skew_tracker,bench_measure_start_ns,1421.63
skew_tracker,cell_area_um2,4307.59
skew_tracker,core_area_um2,105160
skew_tracker,die_area_um2,106671
skew_tracker,die_aspect,2.07377
skew_tracker,excepted_endpoints,124
skew_tracker,exceptions,11
skew_tracker,hold_slack_ns,0.001637
skew_tracker,max_delays_ns,0.6757
skew_tracker,multicycles,7
skew_tracker,period_ns,0.6757
skew_tracker,power_mw,183.677
skew_tracker,setup_slack_ns,0.058323
skew_tracker,standard_cell_power_mw,8.68035
skew_tracker,synth_cells,23286
skew_tracker,timed_endpoints,37217
skew_tracker,wire_length_um,496050
