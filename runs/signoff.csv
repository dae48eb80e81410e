name,figure,value
table_xbar,bench_latency_cycles,8
table_xbar,bench_lookups_per_ns,4
table_xbar,bench_window_end_ns,5038
table_xbar,bench_window_start_ns,3038
table_xbar,cell_area_um2,7445.92
table_xbar,core_area_um2,27127.4
table_xbar,die_area_um2,28715.5
table_xbar,excepted_endpoints,8768
table_xbar,exceptions,8
table_xbar,hold_slack_ns,0.00691
table_xbar,max_delays_ns,1
table_xbar,outline_aspect,2.40148
table_xbar,period_ns,1
table_xbar,power_mw,68.7684
table_xbar,setup_slack_ns,0.060911
table_xbar,synth_cells,40402
table_xbar,timed_endpoints,36616
table_xbar,wire_length_um,730068
table_xbar_1100,bench_latency_cycles,8
table_xbar_1100,bench_lookups_per_ns,4.4
table_xbar_1100,bench_window_end_ns,4668.6
table_xbar_1100,bench_window_start_ns,2850.6
table_xbar_1100,cell_area_um2,7408.58
table_xbar_1100,core_area_um2,27127.4
table_xbar_1100,die_area_um2,28715.5
table_xbar_1100,excepted_endpoints,8768
table_xbar_1100,exceptions,8
table_xbar_1100,hold_slack_ns,0.010988
table_xbar_1100,max_delays_ns,0.909
table_xbar_1100,outline_aspect,2.40148
table_xbar_1100,period_ns,0.909
table_xbar_1100,power_mw,72.9104
table_xbar_1100,setup_slack_ns,0.031047
table_xbar_1100,synth_cells,40602
table_xbar_1100,timed_endpoints,36616
table_xbar_1100,wire_length_um,754610
table_xbar_1100_grid,bench_latency_cycles,8
table_xbar_1100_grid,bench_lookups_per_ns,4.4
table_xbar_1100_grid,bench_window_end_ns,4668.6
table_xbar_1100_grid,bench_window_start_ns,2850.6
table_xbar_1100_grid,cell_area_um2,7408.58
table_xbar_1100_grid,core_area_um2,27127.4
table_xbar_1100_grid,die_area_um2,28715.5
table_xbar_1100_grid,excepted_endpoints,8768
table_xbar_1100_grid,exceptions,8
table_xbar_1100_grid,hold_slack_ns,0.010988
table_xbar_1100_grid,max_delays_ns,0.909
table_xbar_1100_grid,outline_aspect,2.40148
table_xbar_1100_grid,period_ns,0.909
table_xbar_1100_grid,power_mw,72.9108
table_xbar_1100_grid,setup_slack_ns,0.031047
table_xbar_1100_grid,synth_cells,40602
table_xbar_1100_grid,timed_endpoints,36616
table_xbar_1100_grid,wire_length_um,754610
table_xbar_8bank,bench_latency_cycles,8
table_xbar_8bank,bench_lookups_per_ns,4
table_xbar_8bank,bench_window_end_ns,5038
table_xbar_8bank,bench_window_start_ns,3038
table_xbar_8bank,cell_area_um2,6723.23
table_xbar_8bank,core_area_um2,23055.1
table_xbar_8bank,die_area_um2,24521.8
table_xbar_8bank,excepted_endpoints,8760
table_xbar_8bank,exceptions,8
table_xbar_8bank,hold_slack_ns,0.009987
table_xbar_8bank,max_delays_ns,1
table_xbar_8bank,outline_aspect,2.40481
table_xbar_8bank,period_ns,1
table_xbar_8bank,power_mw,55.8605
table_xbar_8bank,setup_slack_ns,0.043414
table_xbar_8bank,synth_cells,36736
table_xbar_8bank,timed_endpoints,34676
table_xbar_8bank,wire_length_um,608930
table_xbar_eco,bench_latency_cycles,8
table_xbar_eco,bench_lookups_per_ns,4
table_xbar_eco,bench_window_end_ns,5038
table_xbar_eco,bench_window_start_ns,3038
table_xbar_eco,cell_area_um2,7490.68
table_xbar_eco,core_area_um2,27127.4
table_xbar_eco,die_area_um2,28715.5
table_xbar_eco,excepted_endpoints,8768
table_xbar_eco,exceptions,8
table_xbar_eco,hold_slack_ns,0.008438
table_xbar_eco,max_delays_ns,1
table_xbar_eco,outline_aspect,2.40148
table_xbar_eco,period_ns,1
table_xbar_eco,power_mw,69.0614
table_xbar_eco,setup_slack_ns,0.013107
table_xbar_eco,synth_cells,40402
table_xbar_eco,timed_endpoints,36616
table_xbar_eco,wire_length_um,730250
table_xbar_eco_grid,bench_latency_cycles,8
table_xbar_eco_grid,bench_lookups_per_ns,4
table_xbar_eco_grid,bench_window_end_ns,5038
table_xbar_eco_grid,bench_window_start_ns,3038
table_xbar_eco_grid,cell_area_um2,7490.68
table_xbar_eco_grid,core_area_um2,27127.4
table_xbar_eco_grid,die_area_um2,28715.5
table_xbar_eco_grid,excepted_endpoints,8768
table_xbar_eco_grid,exceptions,8
table_xbar_eco_grid,hold_slack_ns,0.008438
table_xbar_eco_grid,max_delays_ns,1
table_xbar_eco_grid,outline_aspect,2.40148
table_xbar_eco_grid,period_ns,1
table_xbar_eco_grid,power_mw,69.0618
table_xbar_eco_grid,setup_slack_ns,0.013107
table_xbar_eco_grid,synth_cells,40402
table_xbar_eco_grid,timed_endpoints,36616
table_xbar_eco_grid,wire_length_um,730250
table_xbar_grid,bench_latency_cycles,8
table_xbar_grid,bench_lookups_per_ns,4
table_xbar_grid,bench_window_end_ns,5038
table_xbar_grid,bench_window_start_ns,3038
table_xbar_grid,cell_area_um2,7445.92
table_xbar_grid,core_area_um2,27127.4
table_xbar_grid,die_area_um2,28715.5
table_xbar_grid,excepted_endpoints,8768
table_xbar_grid,exceptions,8
table_xbar_grid,hold_slack_ns,0.00691
table_xbar_grid,max_delays_ns,1
table_xbar_grid,outline_aspect,2.40148
table_xbar_grid,period_ns,1
table_xbar_grid,power_mw,68.7687
table_xbar_grid,setup_slack_ns,0.060911
table_xbar_grid,synth_cells,40402
table_xbar_grid,timed_endpoints,36616
table_xbar_grid,wire_length_um,730068
