kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.5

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

# Outline at RTL freeze: the L holds the synthesized partition's cells and
# code memories at 54%, around a 51.84 um notch. That gives a bounding box
# of 119.232 x 112.32 um (13,392 um2), or 112.32 x 120.96 um (13,586 um2)
# with the height taken one grid step up.
[[goal]]
figure = "die_area_um2"
max = 13600
