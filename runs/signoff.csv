name,figure,value
fjc_tile,bench_cycles,6632
fjc_tile,bench_samples_per_cycle,48
fjc_tile,bench_workload_end_ns,4485
fjc_tile,bench_workload_start_ns,3241.5
fjc_tile,cell_area_um2,2308.25
fjc_tile,core_area_um2,3435.95
fjc_tile,die_area_um2,3467.62
fjc_tile,excepted_endpoints,1272
fjc_tile,exceptions,9
fjc_tile,hold_slack_ns,0.008385
fjc_tile,max_delays_ns,0.7779
fjc_tile,period_ns,0.6779
fjc_tile,power_mw,16.8109
fjc_tile,setup_slack_ns,0.016363
fjc_tile,synth_cells,12610
fjc_tile,timed_endpoints,15852
fjc_tile,wire_length_um,67145
fjc_tile_fast,bench_cycles,6985
fjc_tile_fast,bench_samples_per_cycle,48
fjc_tile_fast,bench_workload_end_ns,4362
fjc_tile_fast,bench_workload_start_ns,3238.9
fjc_tile_fast,cell_area_um2,2328
fjc_tile_fast,core_area_um2,3435.95
fjc_tile_fast,die_area_um2,3467.62
fjc_tile_fast,excepted_endpoints,1272
fjc_tile_fast,exceptions,9
fjc_tile_fast,hold_slack_ns,0.004099
fjc_tile_fast,max_delays_ns,0.725
fjc_tile_fast,period_ns,0.625
fjc_tile_fast,power_mw,18.731
fjc_tile_fast,setup_slack_ns,0.009377
fjc_tile_fast,synth_cells,12712
fjc_tile_fast,timed_endpoints,15852
fjc_tile_fast,wire_length_um,66606.5
fjc_tile_lp,bench_cycles,6632
fjc_tile_lp,bench_samples_per_cycle,48
fjc_tile_lp,bench_workload_end_ns,4485
fjc_tile_lp,bench_workload_start_ns,3241.5
fjc_tile_lp,cell_area_um2,2261.69
fjc_tile_lp,core_area_um2,3435.95
fjc_tile_lp,die_area_um2,3467.62
fjc_tile_lp,excepted_endpoints,1272
fjc_tile_lp,exceptions,9
fjc_tile_lp,hold_slack_ns,0.008388
fjc_tile_lp,max_delays_ns,0.7779
fjc_tile_lp,period_ns,0.6779
fjc_tile_lp,power_mw,16.2281
fjc_tile_lp,setup_slack_ns,0.017388
fjc_tile_lp,synth_cells,12610
fjc_tile_lp,timed_endpoints,15852
fjc_tile_lp,wire_length_um,67248.5
fjc_top,bench_cycles,6632
fjc_top,bench_samples_per_cycle,48
fjc_top,bench_workload_end_ns,4485
fjc_top,bench_workload_start_ns,3241.5
fjc_top,cell_area_um2,1844.71
fjc_top,core_area_um2,71865
fjc_top,die_area_um2,72160.7
fjc_top,excepted_endpoints,518
fjc_top,exceptions,19
fjc_top,hold_slack_ns,0.006497
fjc_top,max_delays_ns,10.6779
fjc_top,period_ns,0.6779
fjc_top,power_mw,331.602
fjc_top,setup_slack_ns,0.016117
fjc_top,synth_cells,7881
fjc_top,timed_endpoints,28066
fjc_top,wire_length_um,97207.8
fjc_top_eco,bench_cycles,6632
fjc_top_eco,bench_samples_per_cycle,48
fjc_top_eco,bench_workload_end_ns,4485
fjc_top_eco,bench_workload_start_ns,3241.5
fjc_top_eco,cell_area_um2,1888.71
fjc_top_eco,core_area_um2,71865
fjc_top_eco,die_area_um2,72160.7
fjc_top_eco,excepted_endpoints,560
fjc_top_eco,exceptions,19
fjc_top_eco,hold_slack_ns,0.0051
fjc_top_eco,max_delays_ns,10.6779
fjc_top_eco,period_ns,0.6779
fjc_top_eco,power_mw,332.142
fjc_top_eco,setup_slack_ns,0.034913
fjc_top_eco,synth_cells,7487
fjc_top_eco,timed_endpoints,28211
fjc_top_eco,wire_length_um,98465.9
fjc_top_fast,bench_cycles,6985
fjc_top_fast,bench_samples_per_cycle,48
fjc_top_fast,bench_workload_end_ns,4362
fjc_top_fast,bench_workload_start_ns,3238.9
fjc_top_fast,cell_area_um2,1837.21
fjc_top_fast,core_area_um2,71865
fjc_top_fast,die_area_um2,72160.7
fjc_top_fast,excepted_endpoints,560
fjc_top_fast,exceptions,19
fjc_top_fast,hold_slack_ns,0.003095
fjc_top_fast,max_delays_ns,10.625
fjc_top_fast,period_ns,0.625
fjc_top_fast,power_mw,365.842
fjc_top_fast,setup_slack_ns,0.014518
fjc_top_fast,synth_cells,7554
fjc_top_fast,timed_endpoints,28211
fjc_top_fast,wire_length_um,99166
fjc_top_long,bench_cycles,6632
fjc_top_long,bench_samples_per_cycle,48
fjc_top_long,bench_workload_end_ns,4485
fjc_top_long,bench_workload_start_ns,3241.5
fjc_top_long,cell_area_um2,1942.95
fjc_top_long,core_area_um2,77307
fjc_top_long,die_area_um2,77625.1
fjc_top_long,excepted_endpoints,578
fjc_top_long,exceptions,19
fjc_top_long,hold_slack_ns,0.006925
fjc_top_long,max_delays_ns,10.6779
fjc_top_long,period_ns,0.6779
fjc_top_long,power_mw,382.941
fjc_top_long,setup_slack_ns,0.031161
fjc_top_long,synth_cells,7543
fjc_top_long,timed_endpoints,30427
fjc_top_long,wire_length_um,113884
fjc_top_lp,bench_cycles,6632
fjc_top_lp,bench_samples_per_cycle,48
fjc_top_lp,bench_workload_end_ns,4485
fjc_top_lp,bench_workload_start_ns,3241.5
fjc_top_lp,cell_area_um2,1891.04
fjc_top_lp,core_area_um2,71865
fjc_top_lp,die_area_um2,72160.7
fjc_top_lp,excepted_endpoints,560
fjc_top_lp,exceptions,19
fjc_top_lp,hold_slack_ns,0.0051
fjc_top_lp,max_delays_ns,10.6779
fjc_top_lp,period_ns,0.6779
fjc_top_lp,power_mw,322.814
fjc_top_lp,setup_slack_ns,0.034913
fjc_top_lp,synth_cells,7487
fjc_top_lp,timed_endpoints,28211
fjc_top_lp,wire_length_um,98469
