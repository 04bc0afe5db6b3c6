set core_outside 600
set axi_clock axi_clk
set axi_outside 1000

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
create_clock -name tck -period 20000 [get_ports tck]
source constraints/cascavel/clocks.sdc

# VIEWS
# The block's timing views are written in mission mode from this file. It
# sets no driving cells, because write_timing_model would count the clock
# ports' driver into every arc.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/cascavel/ports.sdc
source constraints/cascavel/async.sdc
source constraints/cascavel/resets.sdc
source constraints/cascavel/crossings.sdc

# SCAN PATHS
set_false_path -from [get_ports scan_in*]
set_false_path -through [get_pins u_part_*/scan_out*]
set_false_path -to [get_ports scan_out*]
