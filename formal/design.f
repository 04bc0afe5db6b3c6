--single-unit
--compat vcs
--ignore-timing
--blackboxed-module axi_lite_slave
--blackboxed-module register_file
--blackboxed-module core_access
--blackboxed-module jtag_tap
--blackboxed-module fakeram_256x64
--blackboxed-module fakeram7_256x32
--blackboxed-module fakeram_256x128
cell_models.sv
fakeram_256x64.v
fakeram7_256x32.v
fakeram_256x128.v
cascavel_pkg.sv
cascavel_sine_pkg.sv
adder_tree.sv
axi_lite_slave.sv
bist_control.sv
clock_gate.sv
clock_mux.sv
clutter_gen.sv
core_access.sv
echo_partition.sv
gaussian_source.sv
jtag_tap.sv
lane.sv
march_c.sv
noise_gen.sv
param_engine.sv
pipelined_multiplier.sv
pulse_timer.sv
register_file.sv
reset_sync.sv
sram_256x128.sv
sram_256x32.sv
sram_256x64.sv
synchronizer.sv
window_timer.sv
cascavel.sv
cascavel_formal.sv
