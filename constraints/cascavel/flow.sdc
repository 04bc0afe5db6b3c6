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
# scan_en stays free, so that placement and the tree repair hold on the
# shift paths too. test_mode stays low, because with both clocks through the
# test clock multiplexer the AXI registers would be timed at 1.0 GHz.
set_case_analysis 0 [get_ports test_mode]

source constraints/cascavel/drivers.sdc
source constraints/cascavel/ports.sdc
source constraints/cascavel/async.sdc
source constraints/cascavel/resets.sdc
source constraints/cascavel/crossings.sdc

# SCAN PATHS
# The chains move only in shift mode, at 10 ns, so the paths from scan_in,
# through the partitions' scan_out pins and to scan_out need no setup repair
# at 1.0 GHz. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -through [get_pins u_part_*/scan_out*]
set_false_path -setup -to [get_ports scan_out*]

# scan_en is held low in func and bist and changes only at the 10 ns scan
# clock in shift and capture, whose own modes time it. Left free here for
# hold repair, it would otherwise be timed at 1.0 GHz into every scan flop.
set_false_path -setup -from [get_ports scan_en]
