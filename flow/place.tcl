source flow/setup.tcl
load_stage 4_global_place

# every input meets a buffer first, so that a port never drives logic and hold cells directly
buffer_ports -inputs

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > [stage_file 5_place_ends txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} > [stage_file 5_place_paths txt]

report_stages [stage_file 5_place_stages txt]

save_stage 5_place
