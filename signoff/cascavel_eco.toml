include = "signoff/cascavel.limits.toml"
name = "cascavel-eco"
design = "build/eco/cascavel.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
partition_views = "build/flow/echo_partition/views"

[files]
synth = "build/eco/synth/cascavel.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# FROZEN LAYOUT
# The ECO starts from the routed top of the base layout. The new DAC_FORMAT
# flop, a spare flop wired in, is the one sink added to the AXI clock tree.
# The cells removed are those of the replaced cones that drove nothing once
# the patched logic took their registers' data pins. The list below was
# written from the record of run E5, the ECO on the repaired base; make signs
# off a copy of this file whose list comes from the ECO's record, and stops
# where the record and the list below differ.
[frozen]
start = "build/flow/cascavel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
except = [
    "spare_10_flop",
    "hold2709",
    "hold2710",
    "hold2719",
    "hold2720",
    "hold2725",
    "hold2726",
    "u_adder_tree._1381_",
    "u_adder_tree._1382_",
    "u_adder_tree._1797_",
    "u_adder_tree._1798_",
    "u_axi_lite_slave._0302_",
    "u_axi_lite_slave._0306_",
    "u_axi_lite_slave._0308_",
    "u_axi_lite_slave._0309_",
    "u_axi_lite_slave._0310_",
    "u_axi_lite_slave._0311_",
    "u_axi_lite_slave._0312_",
    "u_axi_lite_slave._0313_",
    "u_axi_lite_slave._0328_",
    "u_axi_lite_slave._0329_",
    "u_axi_lite_slave._0330_",
]
reason = "a functional ECO on the routed base: the new register's clock sink, and the cells of the replaced cones that the patched logic left without a load"

# ECO TARGETS
# No released cell moves, and the cells removed are the replaced cones'
# alone. The cells added and nets rerouted are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# POWER
# The block, each partition copy counted at its own run's figure, draws at
# least 10% less on the workload than release 1.1's 136.8 mW (run SO16), so
# that the new base pays for its memory and register clock gates.
[[goal]]
figure = "power_mw"
max = 123.1

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cascavel/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cascavel/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cascavel/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cascavel/capture.sdc"]

# PORTS IN THE SCAN MODES
# The test clock multiplexer puts core_clk on the AXI registers, and every
# port on core_clk keeps 4 ns of the 10 ns period inside, as the scan ports
# do. The TAP keeps its budgets of mission mode.
[[timing.port]]
name = ["s_axi_*", "dac_*", "core_rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]

# MACROS
[[macro]]
name = "echo_partition"
lef = "$partition_views/echo_partition.lef"
gds = "build/flow/echo_partition/final.gds"
lib = { slow = "$partition_views/echo_partition_slow.lib", typical = "$partition_views/echo_partition_typical.lib", fast = "$partition_views/echo_partition_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
reason = "the pulse trigger comes from outside, asynchronous to every clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test reset clears the TAP controller, its instruction register and the BIST control register at once, as IEEE Std 1149.1 asks, and is released with TMS high, so the controller stays in Test-Logic-Reset and none of them loads at the release"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts at once and is released through a synchroniser of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronisers; the tester holds the resets while the chains shift and drives them in step with core_clk in capture"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "bist"]
reason = "scan_en is held low in mission and BIST modes, so the scan inputs reach no register there"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.start_bit*"]
reason = "the TAP's BIST start bit enters the core domain through one synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done*"]
reason = "the BIST done bit returns to the TAP through one synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.fail*"]
reason = "the fail bits hold from done until the next start, and the TAP captures them only behind the synchronised done"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes from the core registers to the AXI registers, which have their own clock tree"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into chains after the floorplan"

# FAULTS
# Each is planted in the ECO's patched copy of the RTL, which make leaves in
# build/eco/src, and the patched bench must fail on it.
[[fault]]
patch = "eco/faults/revision_1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/one_msb.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/noise_gate.patch"
fails = "bench"
