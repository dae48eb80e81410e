set ::design table_xbar
set ::sram_master fakeram_256x64
set ::threshold_flavours {R L SL}
set ::site asap7sc7p5t
set ::site_width 0.054
set ::tap_master TAPCELL_ASAP7_75t_R
set ::signal_layers M2-M7
set ::clock_layers M4-M7

# scan
# The first stage of every synchronizer and the reset synchronizers stay out of the chains.
set ::scan_exclude {*_sync.stage1_q* u_core_reset.* u_port_reset.*}
set ::core_clock_port clk
set ::register_clock_port reg_clk
set ::core_chains 16
set ::register_chains 1
set ::scan_enable_port scan_en

# placement
# The placer's target leaves margin under the 55% that no region may exceed, the east band included. Setup
# repair at placement resizes about 3,000 cells up, which took the densest 10.8 um bin from 50% after
# global placement to 60% at a target of 0.50; 0.46 gave 54%.
set ::place_density 0.46

# reports: the registers that end each pipeline stage, by instance name
set ::stage_endpoints {
    E0_capture {gen_bus*.u_capture.*}
    E1_hash {gen_bus*.u_hash.*}
    E2_grant {u_scheduler.*}
    E3_E6_sram_inputs {gen_bank*.u_bank.u_sram.u_ram}
    E4_compare {gen_bank*.u_bank.*_q*}
    E5_merge {gen_merge*.u_merge.*}
    E7_result {u_result_crossbar.*}
    tables_and_queue {u_map_table.* u_entry_queue.* u_key_crossbar.*}
    register_port {u_reg_core.* u_reg_bridge.*}
}

# clock tree
# The tree is held to 30 ps of skew, the port-register spread that sign-off allows on ASAP7.
set ::clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::clock_root_buffer BUFx12f_ASAP7_75t_R
set ::clock_max_skew 30
set ::hold_margin 5

# hold repair
# The delay cells, barred with the fractional drives, are freed for hold repair alone. One HB4xp67 gives the
# fast-corner delay of two or three BUFx2, and hold cells took under half the area they took as buffers.
set ::hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set ::route_adjustment 0.05
