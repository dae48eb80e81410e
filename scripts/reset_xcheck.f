rtl/xbar_pkg.sv
rtl/xbar_clock_gate.sv
rtl/xbar_sync.sv
rtl/xbar_reset_sync.sv
rtl/xbar_sram.sv
rtl/xbar_map_table.sv
rtl/xbar_entry_queue.sv
rtl/xbar_reg_bridge.sv
rtl/xbar_reg_core.sv
rtl/xbar_capture.sv
rtl/xbar_hash.sv
rtl/xbar_scheduler.sv
rtl/xbar_key_crossbar.sv
rtl/xbar_bank.sv
rtl/xbar_merge.sv
rtl/xbar_result_crossbar.sv
rtl/table_xbar.sv
tb/fakeram_256x64.sv
model/table_xbar_model.sv
scripts/reset_xcheck_tb.sv
