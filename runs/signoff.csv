name,figure,value
monviso,bench_cycles,17976
monviso,bench_steady_end_ns,12489.7
monviso,bench_steady_start_ns,5043.1
monviso,bench_tile_cycles,512
monviso,cell_area_um2,9305.32
monviso,core_area_um2,32267.3
monviso,die_area_um2,33861.1
monviso,excepted_endpoints,2608
monviso,exceptions,16
monviso,hold_slack_ns,0.006441
monviso,max_delays_ns,5.909
monviso,period_ns,0.909
monviso,power_mw,101.682
monviso,setup_slack_ns,0.023335
monviso,synth_cells,48371
monviso,timed_endpoints,53361
monviso,wire_length_um,492961
monviso_1g25,bench_cycles,17977
monviso_1g25,bench_steady_end_ns,10991.2
monviso_1g25,bench_steady_start_ns,4437.6
monviso_1g25,bench_tile_cycles,512
monviso_1g25,cell_area_um2,10557.1
monviso_1g25,core_area_um2,32267.3
monviso_1g25,die_area_um2,33861.1
monviso_1g25,excepted_endpoints,2696
monviso_1g25,exceptions,16
monviso_1g25,hold_slack_ns,0.005214
monviso_1g25,max_delays_ns,5.8
monviso_1g25,period_ns,0.8
monviso_1g25,power_mw,122.167
monviso_1g25,setup_slack_ns,0.019119
monviso_1g25,synth_cells,55387
monviso_1g25,timed_endpoints,61151
monviso_1g25,wire_length_um,521269
monviso_1g25-added,bench_cycles,17977
monviso_1g25-added,bench_steady_end_ns,10991.2
monviso_1g25-added,bench_steady_start_ns,4437.6
monviso_1g25-added,bench_tile_cycles,512
monviso_1g25-added,cell_area_um2,10557.1
monviso_1g25-added,core_area_um2,32267.3
monviso_1g25-added,die_area_um2,33861.1
monviso_1g25-added,excepted_endpoints,2696
monviso_1g25-added,exceptions,16
monviso_1g25-added,hold_slack_ns,0.005214
monviso_1g25-added,max_delays_ns,5.8
monviso_1g25-added,period_ns,0.8
monviso_1g25-added,power_mw,122.167
monviso_1g25-added,setup_slack_ns,0.019119
monviso_1g25-added,synth_cells,55387
monviso_1g25-added,timed_endpoints,61151
monviso_1g25-added,wire_length_um,521269
monviso_1g25_eco1,bench_cycles,17977
monviso_1g25_eco1,bench_steady_end_ns,10991.2
monviso_1g25_eco1,bench_steady_start_ns,4437.6
monviso_1g25_eco1,bench_tile_cycles,512
monviso_1g25_eco1,cell_area_um2,10557.1
monviso_1g25_eco1,core_area_um2,32267.3
monviso_1g25_eco1,die_area_um2,33861.1
monviso_1g25_eco1,excepted_endpoints,2696
monviso_1g25_eco1,exceptions,16
monviso_1g25_eco1,hold_slack_ns,0.005214
monviso_1g25_eco1,max_delays_ns,5.8
monviso_1g25_eco1,period_ns,0.8
monviso_1g25_eco1,power_mw,122.167
monviso_1g25_eco1,setup_slack_ns,0.019119
monviso_1g25_eco1,synth_cells,55525
monviso_1g25_eco1,timed_endpoints,61151
monviso_1g25_eco1,wire_length_um,521290
monviso_1g25_lp,bench_cycles,17977
monviso_1g25_lp,bench_steady_end_ns,10991.2
monviso_1g25_lp,bench_steady_start_ns,4437.6
monviso_1g25_lp,bench_tile_cycles,512
monviso_1g25_lp,cell_area_um2,10561.5
monviso_1g25_lp,core_area_um2,32267.3
monviso_1g25_lp,die_area_um2,33861.1
monviso_1g25_lp,excepted_endpoints,2708
monviso_1g25_lp,exceptions,16
monviso_1g25_lp,hold_slack_ns,0.004007
monviso_1g25_lp,max_delays_ns,5.8
monviso_1g25_lp,period_ns,0.8
monviso_1g25_lp,power_mw,111.798
monviso_1g25_lp,setup_slack_ns,0.01603
monviso_1g25_lp,synth_cells,55575
monviso_1g25_lp,timed_endpoints,61189
monviso_1g25_lp,wire_length_um,519266
monviso_1g25_lp_eco1,bench_cycles,17977
monviso_1g25_lp_eco1,bench_steady_end_ns,10991.2
monviso_1g25_lp_eco1,bench_steady_start_ns,4437.6
monviso_1g25_lp_eco1,bench_tile_cycles,512
monviso_1g25_lp_eco1,cell_area_um2,10561.5
monviso_1g25_lp_eco1,core_area_um2,32267.3
monviso_1g25_lp_eco1,die_area_um2,33861.1
monviso_1g25_lp_eco1,excepted_endpoints,2708
monviso_1g25_lp_eco1,exceptions,16
monviso_1g25_lp_eco1,hold_slack_ns,0.004007
monviso_1g25_lp_eco1,max_delays_ns,5.8
monviso_1g25_lp_eco1,period_ns,0.8
monviso_1g25_lp_eco1,power_mw,111.799
monviso_1g25_lp_eco1,setup_slack_ns,0.01603
monviso_1g25_lp_eco1,synth_cells,55266
monviso_1g25_lp_eco1,timed_endpoints,61189
monviso_1g25_lp_eco1,wire_length_um,519340
monviso_eco1,bench_cycles,17976
monviso_eco1,bench_steady_end_ns,12489.7
monviso_eco1,bench_steady_start_ns,5043.1
monviso_eco1,bench_tile_cycles,512
monviso_eco1,cell_area_um2,9339.95
monviso_eco1,core_area_um2,32267.3
monviso_eco1,die_area_um2,33861.1
monviso_eco1,excepted_endpoints,2686
monviso_eco1,exceptions,16
monviso_eco1,hold_slack_ns,0.006267
monviso_eco1,max_delays_ns,5.909
monviso_eco1,period_ns,0.909
monviso_eco1,power_mw,101.75
monviso_eco1,setup_slack_ns,0.023346
monviso_eco1,synth_cells,48827
monviso_eco1,timed_endpoints,53501
monviso_eco1,wire_length_um,503127
monviso_wide,bench_cycles,17977
monviso_wide,bench_steady_end_ns,10991.2
monviso_wide,bench_steady_start_ns,4437.6
monviso_wide,bench_tile_cycles,512
monviso_wide,bench_tile_cycles_w64,512.125
monviso_wide,cell_area_um2,10729.8
monviso_wide,core_area_um2,41273.2
monviso_wide,die_area_um2,43073
monviso_wide,excepted_endpoints,2738
monviso_wide,exceptions,16
monviso_wide,hold_slack_ns,0.005904
monviso_wide,max_delays_ns,5.8
monviso_wide,period_ns,0.8
monviso_wide,power_mw,126.745
monviso_wide,setup_slack_ns,0.022513
monviso_wide,synth_cells,55551
monviso_wide,timed_endpoints,62137
monviso_wide,wire_length_um,595969
