{
  "top": "table_xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_sram.sv",
    "rtl/xbar_map_table.sv",
    "rtl/xbar_entry_queue.sv",
    "rtl/xbar_reg_bridge.sv",
    "rtl/xbar_reg_core.sv",
    "rtl/xbar_capture.sv",
    "rtl/xbar_hash.sv",
    "rtl/xbar_scheduler.sv",
    "rtl/xbar_key_crossbar.sv",
    "rtl/xbar_bank.sv",
    "rtl/xbar_merge.sv",
    "rtl/xbar_result_crossbar.sv",
    "rtl/table_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "table_xbar_tb",
    "files": ["model/table_xbar_model.sv", "tb/fakeram_256x64.sv", "tb/table_xbar_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +reg_period_ns=2.0",
      "+test=conflicts +reg_period_ns=2.0",
      "+test=entry +reg_period_ns=1.3",
      "+test=registers +reg_period_ns=5.3 +reg_phase_ns=1.1",
      "+test=registers +reg_period_ns=8.0",
      "+test=reset_core,reset_port +reg_period_ns=2.0",
      "+test=mapping,grid +reg_period_ns=1.3",
      "+test=random +seed=1 +reg_period_ns=2.0",
      "+test=random +seed=2 +reg_period_ns=3.1",
      "+test=random +seed=4",
      "+test=bank_roles +reg_period_ns=2.0",
      "+test=reset_flag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/table_xbar_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/table_xbar/setup.tcl", "sdc": ["constraints/table_xbar.func.sdc"]},
  "goal": {"figure": "lookups_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
