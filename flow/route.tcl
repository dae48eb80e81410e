source flow/setup.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
global_route -congestion_report_file [stage_file 7_route_congestion rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
unset_dont_use $::hold_cells
port_hold_delay global_routing
repair_timing -hold -hold_margin $::hold_margin

# A delay cell on a long wire can exceed the slew limit. The buffers of that repair moved hold by up to
# 26 ps, so hold is repaired once more behind them.
repair_design
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc [stage_file 7_route_drc rpt] -verbose 0
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_stages [stage_file 7_route_stages txt]

save_stage 7_route
