# core clock, 1000 ps unless a grade's constraints set ::core_period before they source these
if {![info exists ::core_period]} {
    set ::core_period 1000
}
create_clock -name clk -period $::core_period [get_ports clk]

# register port clock
create_clock -name reg_clk -period 8000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode holds scan shift off. The layout flow sets ::scan_en_free to leave the enable live, so that
# shift paths get hold repair at the functional clock.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/table_xbar.common.sdc
source /opt/signoff/sdc.tcl

# key buses and results: the chip's budgets, in absolute time at every clock of the core
set core [at_mean_arrival clk]
set key_ports [get_ports {key_valid* key_table* key_data*}]
set_input_delay {*}$core -max 400 $key_ports
set_input_delay {*}$core -min 0 $key_ports

# results
set result_ports [get_ports {res_valid* res_hit* res_error* res_entry* res_action*}]
set_output_delay {*}$core -max 450 $result_ports
set_output_delay {*}$core -min 0 $result_ports

# register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan ports at 40% of their domain's period
set core_scan_budget [expr {0.4 * $::core_period}]
set_input_delay {*}$core -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 3200 $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max 3200 $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out
