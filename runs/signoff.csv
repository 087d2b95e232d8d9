name,figure,value
nfp_tile,bench_allneighbors_hold_cycles,0
nfp_tile,bench_allneighbors_pairs_per_kcycle,5333
nfp_tile,bench_busy_end_ns,6799
nfp_tile,bench_busy_start_ns,205
nfp_tile,bench_clustered_hold_cycles,0
nfp_tile,bench_clustered_pairs_per_kcycle,5333
nfp_tile,bench_hold_cycles,0
nfp_tile,bench_idle_end_ns,10875
nfp_tile,bench_idle_start_ns,8675
nfp_tile,bench_sweep_pairs_per_kcycle,5333
nfp_tile,cell_area_um2,4188.03
nfp_tile,core_area_um2,6478.65
nfp_tile,die_area_um2,6852.83
nfp_tile,excepted_endpoints,0
nfp_tile,exceptions,2
nfp_tile,hold_slack_ns,0.007453
nfp_tile,period_ns,1
nfp_tile,power_mw,7.02995
nfp_tile,setup_slack_ns,0.035021
nfp_tile,synth_cells,24670
nfp_tile,timed_endpoints,16628
nfp_tile,wire_length_um,125133
nfp_tile_1100,bench_allneighbors_hold_cycles,0
nfp_tile_1100,bench_allneighbors_pairs_per_kcycle,5333
nfp_tile_1100,bench_busy_end_ns,6192
nfp_tile_1100,bench_busy_start_ns,191
nfp_tile_1100,bench_clustered_hold_cycles,0
nfp_tile_1100,bench_clustered_pairs_per_kcycle,5333
nfp_tile_1100,bench_hold_cycles,0
nfp_tile_1100,bench_idle_end_ns,9914
nfp_tile_1100,bench_idle_start_ns,7912
nfp_tile_1100,bench_sweep_pairs_per_kcycle,5333
nfp_tile_1100,cell_area_um2,4194.33
nfp_tile_1100,core_area_um2,6478.65
nfp_tile_1100,die_area_um2,6852.83
nfp_tile_1100,excepted_endpoints,0
nfp_tile_1100,exceptions,2
nfp_tile_1100,hold_slack_ns,0.006682
nfp_tile_1100,period_ns,0.909
nfp_tile_1100,power_mw,7.81512
nfp_tile_1100,setup_slack_ns,0.022945
nfp_tile_1100,synth_cells,25445
nfp_tile_1100,timed_endpoints,16628
nfp_tile_1100,wire_length_um,123040
nfp_top,bench_allneighbors_hold_cycles,0
nfp_top,bench_allneighbors_pairs_per_kcycle,5333
nfp_top,bench_busy_end_ns,6799
nfp_top,bench_busy_start_ns,205
nfp_top,bench_clustered_hold_cycles,0
nfp_top,bench_clustered_pairs_per_kcycle,5333
nfp_top,bench_hold_cycles,0
nfp_top,bench_idle_end_ns,10875
nfp_top,bench_idle_start_ns,8675
nfp_top,bench_sweep_pairs_per_kcycle,5333
nfp_top,cell_area_um2,5681.52
nfp_top,core_area_um2,188154
nfp_top,die_area_um2,190147
nfp_top,excepted_endpoints,292
nfp_top,exceptions,17
nfp_top,hold_slack_ns,0.009331
nfp_top,max_delays_ns,1
nfp_top,period_ns,1
nfp_top,power_mw,138.348
nfp_top,setup_slack_ns,0.076925
nfp_top,synth_cells,22047
nfp_top,timed_endpoints,54662
nfp_top,wire_length_um,567789
nfp_top_1100,bench_allneighbors_hold_cycles,0
nfp_top_1100,bench_allneighbors_pairs_per_kcycle,5333
nfp_top_1100,bench_busy_end_ns,6192
nfp_top_1100,bench_busy_start_ns,191
nfp_top_1100,bench_clustered_hold_cycles,0
nfp_top_1100,bench_clustered_pairs_per_kcycle,5333
nfp_top_1100,bench_hold_cycles,0
nfp_top_1100,bench_idle_end_ns,9914
nfp_top_1100,bench_idle_start_ns,7912
nfp_top_1100,bench_sweep_pairs_per_kcycle,5333
nfp_top_1100,cell_area_um2,5777.06
nfp_top_1100,core_area_um2,188154
nfp_top_1100,die_area_um2,190147
nfp_top_1100,excepted_endpoints,292
nfp_top_1100,exceptions,17
nfp_top_1100,hold_slack_ns,0.005478
nfp_top_1100,max_delays_ns,1.909
nfp_top_1100,period_ns,0.909
nfp_top_1100,power_mw,153.814
nfp_top_1100,setup_slack_ns,0.019365
nfp_top_1100,synth_cells,22088
nfp_top_1100,timed_endpoints,54662
nfp_top_1100,wire_length_um,575297
