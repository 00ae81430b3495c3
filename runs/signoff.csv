name,figure,value
iller_gpd,bench_replay_gap_cycles,0
iller_gpd,bench_replay_latency_cycles,8
iller_gpd,cell_area_um2,5070.63
iller_gpd,core_area_um2,89280.9
iller_gpd,die_area_um2,92278.1
iller_gpd,excepted_endpoints,5181
iller_gpd,exceptions,26
iller_gpd,hold_slack_ns,0.007752
iller_gpd,max_delays_ns,12.0886
iller_gpd,period_ns,0.8889
iller_gpd,power_mw,181.651
iller_gpd,setup_slack_ns,0.017192
iller_gpd,synth_cells,30723
iller_gpd,timed_endpoints,18424
iller_gpd,wire_length_um,622618
iller_lane,bench_replay_gap_cycles,0
iller_lane,bench_replay_latency_cycles,8
iller_lane,cell_area_um2,2252.58
iller_lane,core_area_um2,3579.51
iller_lane,die_area_um2,3844.05
iller_lane,excepted_endpoints,3273
iller_lane,exceptions,43
iller_lane,hold_slack_ns,0.008564
iller_lane,max_delays_ns,1
iller_lane,period_ns,0.8889
iller_lane,power_mw,8.26229
iller_lane,setup_slack_ns,0.015148
iller_lane,synth_cells,14016
iller_lane,timed_endpoints,9265
iller_lane,wire_length_um,60368.1
