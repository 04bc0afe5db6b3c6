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
