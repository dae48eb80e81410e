# The 1.1 GHz grade of the block with the supply grid ECO.
include = "signoff/table_xbar_1100.limits.toml"
design = "design_1100.json"

[vars]
build = "build/table_xbar_1100"
grid = "build/table_xbar_1100_grid"

# The grid ECO changes supply metal only, so the grade's synthesized netlist stays the reference.
[files]
synth = "$build/synth/synth.v"
def = "$grid/8_final.def"
gds = "$grid/8_final.gds"

# M8 and vias to M9 added on the grade's layout; the cells, the signal wiring and every via down to M7
# stay as they were
[frozen]
start = "$build/8_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
reason = "supply grid ECO: M8 joins across the SRAM keep-outs and their vias to the M9 straps, added to the grade's layout"

# the late kit release's extraction rules, with 10 % more capacitance on M1 to M5, written into the build by
# flow/kit_update.tcl
[[corner]]
name = "SS"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/table_xbar_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/table_xbar_1100.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The workload run of the bench clocks the register port at 2 ns; power is taken at its signed-off 8 ns.
# The block is fed over its M9 pins, which the flow draws under the chip's supply bumps.
[power]
mode = "func"
workload = "+test=workload +reg_period_ns=8.0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface ignores its bits 1:0"

# register port into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q"]
reason = "four-phase request level, two-flop synchronizer u_reg_core.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_addr", "u_reg_bridge.hold_write", "u_reg_bridge.hold_wdata"]
reason = "held stable from before the request rises until the acknowledge returns, and read only behind the synchronized request"

# core back to the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.ack_q"]
reason = "four-phase acknowledge level, two-flop synchronizer u_reg_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data_q"]
reason = "held stable while the acknowledge is high, and loaded only behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_q"]
reason = "the core's released reset tells the register port when it may start a transfer, two-flop synchronizer u_reg_bridge.u_core_reset_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously and released through the reset synchronizers u_core_reset and u_port_reset"
