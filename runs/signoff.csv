name,figure,value
table_xbar,bench_latency_cycles,8
table_xbar,bench_lookups_per_ns,4
table_xbar,bench_window_end_ns,5022
table_xbar,bench_window_start_ns,3022
table_xbar,cell_area_um2,7312.98
table_xbar,core_area_um2,26984.1
table_xbar,die_area_um2,28568.1
table_xbar,excepted_endpoints,8720
table_xbar,exceptions,8
table_xbar,hold_slack_ns,0.012653
table_xbar,max_delays_ns,1
table_xbar,outline_aspect,2.40099
table_xbar,period_ns,1
table_xbar,power_mw,68.7033
table_xbar,setup_slack_ns,0.040403
table_xbar,synth_cells,39939
table_xbar,timed_endpoints,36558
table_xbar,wire_length_um,736416
