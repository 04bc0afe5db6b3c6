kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5
fakeram_256x128 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dac_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tms"
modes = ["func", "bist"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "tdi"
modes = ["func", "bist"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "tdo"
modes = ["func", "bist"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[goal]]
figure = "bench_cycles_per_sample"
min = 8
max = 8

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 40

[[goal]]
figure = "bench_trigger_latency_spread_cycles"
max = 1

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline at RTL freeze: the partition's L at 54% of the synthesized
# partition, and the notch sized so that the central square holds the top's
# cells and memories at 54%, with channels of one 8.64 um grid step. That
# gives a die of 247.104 x 233.28 um (57,644 um2), or 233.28 x 250.56 um
# (58,451 um2) with the partition's height taken one grid step up.
[[goal]]
figure = "die_area_um2"
max = 58500
