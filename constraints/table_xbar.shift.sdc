# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift mode
set_case_analysis 1 [get_ports scan_en]

source constraints/table_xbar.common.sdc
source /opt/signoff/sdc.tcl

# core domain ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {key_valid* key_table* key_data* scan_en}]
set core_outputs [get_ports {res_valid* res_hit* res_error* res_entry* res_action*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# register domain ports
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_input_delay {*}$register -max 4000 $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs
set_output_delay {*}$register -max 4000 $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out
