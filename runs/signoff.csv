name,figure,value
iller_lane,bench_replay_gap_cycles,0
iller_lane,bench_replay_latency_cycles,8
iller_lane,cell_area_um2,2262.93
iller_lane,core_area_um2,3579.51
iller_lane,die_area_um2,3844.05
iller_lane,excepted_endpoints,3272
iller_lane,exceptions,43
iller_lane,hold_slack_ns,0.007611
iller_lane,max_delays_ns,1
iller_lane,period_ns,0.8889
iller_lane,power_mw,8.2481
iller_lane,setup_slack_ns,0.013596
iller_lane,synth_cells,13743
iller_lane,timed_endpoints,9262
iller_lane,wire_length_um,62133.7
