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
