name,figure,value
angle_engine,bench_cycles,3885
angle_engine,bench_pairs_per_lane_cycle,1
angle_engine,bench_short_window_cycles,256
angle_engine,cell_area_um2,843974
angle_engine,core_area_um2,2.17942e+06
angle_engine,die_area_um2,2.24469e+06
angle_engine,excepted_endpoints,2088
angle_engine,exceptions,14
angle_engine,hold_slack_ns,0.085025
angle_engine,max_delays_ns,7.142
angle_engine,period_ns,7.142
angle_engine,power_mw,45.1763
angle_engine,setup_slack_ns,0.556049
angle_engine,synth_cells,35105
angle_engine,timed_endpoints,34086
angle_engine,wire_length_um,2.27068e+06
angle_engine-eco,bench_cycles,3885
angle_engine-eco,bench_pairs_per_lane_cycle,1
angle_engine-eco,bench_short_window_cycles,256
angle_engine-eco,cell_area_um2,850925
angle_engine-eco,core_area_um2,2.17942e+06
angle_engine-eco,die_area_um2,2.24469e+06
angle_engine-eco,excepted_endpoints,2088
angle_engine-eco,exceptions,14
angle_engine-eco,hold_slack_ns,0.061025
angle_engine-eco,max_delays_ns,7.142
angle_engine-eco,period_ns,7.142
angle_engine-eco,power_mw,62.3796
angle_engine-eco,setup_slack_ns,0.713747
angle_engine-eco,synth_cells,36182
angle_engine-eco,timed_endpoints,34018
angle_engine-eco,wire_length_um,2.32887e+06
angle_engine_160,bench_cycles,3885
angle_engine_160,bench_pairs_per_lane_cycle,1
angle_engine_160,bench_short_window_cycles,256
angle_engine_160,cell_area_um2,843974
angle_engine_160,core_area_um2,2.17942e+06
angle_engine_160,die_area_um2,2.24469e+06
angle_engine_160,excepted_endpoints,2088
angle_engine_160,exceptions,14
angle_engine_160,hold_slack_ns,0.085025
angle_engine_160,max_delays_ns,6.25
angle_engine_160,period_ns,6.25
angle_engine_160,power_mw,51.6222
angle_engine_160,setup_slack_ns,0.19001
angle_engine_160,synth_cells,35105
angle_engine_160,timed_endpoints,34086
angle_engine_160,wire_length_um,2.27068e+06
angle_engine_4lane,bench_cycles,3885
angle_engine_4lane,bench_pairs_per_lane_cycle,1
angle_engine_4lane,bench_short_window_cycles,256
angle_engine_4lane,cell_area_um2,1.1132e+06
angle_engine_4lane,core_area_um2,2.85992e+06
angle_engine_4lane,die_area_um2,2.93463e+06
angle_engine_4lane,excepted_endpoints,2638
angle_engine_4lane,exceptions,14
angle_engine_4lane,hold_slack_ns,0.080767
angle_engine_4lane,max_delays_ns,7.142
angle_engine_4lane,period_ns,7.142
angle_engine_4lane,power_mw,57.1462
angle_engine_4lane,setup_slack_ns,0.783714
angle_engine_4lane,synth_cells,46748
angle_engine_4lane,timed_endpoints,44570
angle_engine_4lane,wire_length_um,3.06026e+06
angle_engine_4lane_revb,bench_cycles,3885
angle_engine_4lane_revb,bench_pairs_per_lane_cycle,1
angle_engine_4lane_revb,bench_short_window_cycles,256
angle_engine_4lane_revb,cell_area_um2,1.10868e+06
angle_engine_4lane_revb,core_area_um2,2.65882e+06
angle_engine_4lane_revb,die_area_um2,2.73032e+06
angle_engine_4lane_revb,excepted_endpoints,2638
angle_engine_4lane_revb,exceptions,14
angle_engine_4lane_revb,hold_slack_ns,0.070619
angle_engine_4lane_revb,max_delays_ns,7.142
angle_engine_4lane_revb,period_ns,7.142
angle_engine_4lane_revb,power_mw,56.693
angle_engine_4lane_revb,setup_slack_ns,0.742477
angle_engine_4lane_revb,synth_cells,46748
angle_engine_4lane_revb,timed_endpoints,44570
angle_engine_4lane_revb,wire_length_um,2.95417e+06
angle_engine_fine,bench_cycles,7769
angle_engine_fine,bench_pairs_per_lane_cycle,1
angle_engine_fine,bench_pairs_per_lane_cycle_256,0.5
angle_engine_fine,bench_result_latency_cycles,1058
angle_engine_fine,bench_short_window_cycles,512
angle_engine_fine,cell_area_um2,846439
angle_engine_fine,core_area_um2,2.50813e+06
angle_engine_fine,die_area_um2,2.57812e+06
angle_engine_fine,excepted_endpoints,2100
angle_engine_fine,exceptions,14
angle_engine_fine,hold_slack_ns,0.080433
angle_engine_fine,max_delays_ns,7.142
angle_engine_fine,period_ns,7.142
angle_engine_fine,power_mw,45.2248
angle_engine_fine,setup_slack_ns,0.151474
angle_engine_fine,synth_cells,35428
angle_engine_fine,timed_endpoints,34368
angle_engine_fine,wire_length_um,2.30746e+06
angle_engine_revb,bench_cycles,3885
angle_engine_revb,bench_pairs_per_lane_cycle,1
angle_engine_revb,bench_short_window_cycles,256
angle_engine_revb,cell_area_um2,841914
angle_engine_revb,core_area_um2,2.02541e+06
angle_engine_revb,die_area_um2,2.08788e+06
angle_engine_revb,excepted_endpoints,2088
angle_engine_revb,exceptions,14
angle_engine_revb,hold_slack_ns,0.076767
angle_engine_revb,max_delays_ns,7.142
angle_engine_revb,period_ns,7.142
angle_engine_revb,power_mw,45.2466
angle_engine_revb,setup_slack_ns,0.479221
angle_engine_revb,synth_cells,35105
angle_engine_revb,timed_endpoints,34086
angle_engine_revb,wire_length_um,2.28086e+06
angle_engine_revb-eco,bench_cycles,3885
angle_engine_revb-eco,bench_pairs_per_lane_cycle,1
angle_engine_revb-eco,bench_short_window_cycles,256
angle_engine_revb-eco,cell_area_um2,849268
angle_engine_revb-eco,core_area_um2,2.02541e+06
angle_engine_revb-eco,die_area_um2,2.08788e+06
angle_engine_revb-eco,excepted_endpoints,2088
angle_engine_revb-eco,exceptions,14
angle_engine_revb-eco,hold_slack_ns,0.055302
angle_engine_revb-eco,max_delays_ns,7.142
angle_engine_revb-eco,period_ns,7.142
angle_engine_revb-eco,power_mw,62.407
angle_engine_revb-eco,setup_slack_ns,0.526192
angle_engine_revb-eco,synth_cells,36182
angle_engine_revb-eco,timed_endpoints,34018
angle_engine_revb-eco,wire_length_um,2.37621e+06
angle_engine_revb_160,bench_cycles,3885
angle_engine_revb_160,bench_pairs_per_lane_cycle,1
angle_engine_revb_160,bench_short_window_cycles,256
angle_engine_revb_160,cell_area_um2,841914
angle_engine_revb_160,core_area_um2,2.02541e+06
angle_engine_revb_160,die_area_um2,2.08788e+06
angle_engine_revb_160,excepted_endpoints,2088
angle_engine_revb_160,exceptions,14
angle_engine_revb_160,hold_slack_ns,0.076767
angle_engine_revb_160,max_delays_ns,6.25
angle_engine_revb_160,period_ns,6.25
angle_engine_revb_160,power_mw,51.7025
angle_engine_revb_160,setup_slack_ns,0.16722
angle_engine_revb_160,synth_cells,35105
angle_engine_revb_160,timed_endpoints,34086
angle_engine_revb_160,wire_length_um,2.28086e+06
