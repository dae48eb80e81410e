kind = "block"
kit = "asap7"
cells = 48000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

# crossings and reset releases are bounded by one core period
[timing]
max_delay_ns = 0.909

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# core clock of the 1.1 GHz grade and register port clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the chip's budgets on the key and result paths stay as at 1.0 GHz
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# four lookups per cycle of the 1.1 GHz clock
[[goal]]
figure = "bench_lookups_per_ns"
min = 4.4

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 2.38
max = 2.42

# the grade takes no more die than release 1.0
[[goal]]
figure = "die_area_um2"
max = 28716
