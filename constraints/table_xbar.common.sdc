# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has only a typical view, so it takes 10% where the cells take 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# clock domain crossings
# clk and reg_clk are asynchronous. Each path between them ends on a two-flop synchronizer, or carries data held
# stable behind a synchronized request or acknowledge, so it is bounded to one core period with no hold check.
# The bound is the functional core period in both modes: 1000 ps unless a grade's constraints set
# ::crossing_bound before they source these.
if {![info exists ::crossing_bound]} {
    set ::crossing_bound 1000
}
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and reg_rst_n are asserted asynchronously and reach only the reset synchronizers' clear pins, so they are
# bounded like a crossing and have no removal check.
set_max_delay -ignore_clock_latency $::crossing_bound -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan ports by domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set register_scan_in [get_ports {scan_in[16]}]
set register_scan_out [get_ports {scan_out[16]}]
