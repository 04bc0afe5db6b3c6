set core_outside 600
set axi_clock axi_clk
set axi_outside 1000

# CLOCKS
# axi_clk is divided outside the block from the core clock's source and
# rises with every second core_clk edge, so both start at 0 and are timed as
# one family. tck is asynchronous to both.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
create_clock -name tck -period 20000 [get_ports tck]
source constraints/cascavel/clocks.sdc

# MODE
# Mission mode: test_mode and scan_en are tied low, so the test clock
# multiplexer passes axi_clk, the reset synchronisers are in use and every
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/cascavel/drivers.sdc
source constraints/cascavel/ports.sdc
source constraints/cascavel/async.sdc
source constraints/cascavel/resets.sdc
source constraints/cascavel/crossings.sdc

# SCAN PATHS
# The chains move only in shift mode, at 10 ns. The partitions' views keep
# their scan arcs whatever scan_en holds, so the paths from scan_in, through
# the partitions' scan_out pins and to scan_out are cut at 1.0 GHz.
set_false_path -from [get_ports scan_in*]
set_false_path -through [get_pins u_part_*/scan_out*]
set_false_path -to [get_ports scan_out*]
