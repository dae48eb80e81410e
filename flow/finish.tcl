source flow/setup.tcl
load_stage 7_route

filler_placement [concat {*}[lmap flavour $::threshold_flavours { list "FILLER*_ASAP7_75t_$flavour" "DECAPx*_ASAP7_75t_$flavour" }]]
global_connect
check_placement

save_stage 8_final
write_verilog [stage_file 8_final v]
