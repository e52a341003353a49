name,figure,value
angle_engine,bench_cycles,3885
angle_engine,bench_pairs_per_lane_cycle,1
angle_engine,bench_short_window_cycles,256
angle_engine,cell_area_um2,839539
angle_engine,core_area_um2,2.17942e+06
angle_engine,die_area_um2,2.24469e+06
angle_engine,excepted_endpoints,2088
angle_engine,exceptions,14
angle_engine,hold_slack_ns,0.041536
angle_engine,max_delays_ns,7.142
angle_engine,period_ns,7.142
angle_engine,power_mw,61.6057
angle_engine,setup_slack_ns,0.689269
angle_engine,synth_cells,35930
angle_engine,timed_endpoints,34018
angle_engine,wire_length_um,2.32054e+06
angle_engine_revb,bench_cycles,3885
angle_engine_revb,bench_pairs_per_lane_cycle,1
angle_engine_revb,bench_short_window_cycles,256
angle_engine_revb,cell_area_um2,833388
angle_engine_revb,core_area_um2,2.02541e+06
angle_engine_revb,die_area_um2,2.08788e+06
angle_engine_revb,excepted_endpoints,2088
angle_engine_revb,exceptions,14
angle_engine_revb,hold_slack_ns,0.031542
angle_engine_revb,max_delays_ns,7.142
angle_engine_revb,period_ns,7.142
angle_engine_revb,power_mw,60.1863
angle_engine_revb,setup_slack_ns,0.459762
angle_engine_revb,synth_cells,35930
angle_engine_revb,timed_endpoints,34018
angle_engine_revb,wire_length_um,2.35532e+06
