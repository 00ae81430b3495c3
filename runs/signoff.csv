name,figure,value
iller_lane,bench_replay_gap_cycles,0
iller_lane,bench_replay_latency_cycles,8
iller_lane,cell_area_um2,2267.7
iller_lane,core_area_um2,3579.51
iller_lane,die_area_um2,3844.05
iller_lane,excepted_endpoints,241
iller_lane,exceptions,45
iller_lane,hold_slack_ns,0.006279
iller_lane,max_delays_ns,1.25
iller_lane,period_ns,0.8889
iller_lane,power_mw,8.2801
iller_lane,setup_slack_ns,0.041348
iller_lane,synth_cells,13743
iller_lane,timed_endpoints,12302
iller_lane,wire_length_um,60714.4
