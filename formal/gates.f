--single-unit
--compat vcs
--ignore-timing
--blackboxed-module fakeram_256x64
--blackboxed-module fakeram7_256x32
--blackboxed-module fakeram_256x128
cell_models.sv
fakeram_256x64.v
fakeram7_256x32.v
fakeram_256x128.v
cascavel_pkg.sv
cascavel_sine_pkg.sv
clock_gate.sv
sram_256x64.sv
sram_256x32.sv
sram_256x128.sv
lane.sv
core_access.sv
gate_binds.sv
