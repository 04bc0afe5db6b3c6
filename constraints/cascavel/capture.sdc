set core_outside 6000
set axi_clock core_clk
set axi_outside 6000

# CLOCKS
# The test clock multiplexer puts core_clk on the AXI registers, so axi_clk
# is not used in the scan modes.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tck -period 20000 [get_ports tck]
source constraints/cascavel/clocks.sdc

# MODE
# Capture at the shift rate: test_mode holds the clock gates open and
# bypasses the reset synchronisers. scan_en is left free, because the tester
# turns it from shift to capture and back between two edges of the scan
# clock, within the budget of scan_in. Its paths to every scan flop's
# enable are timed here, and so are the shift paths that it selects.
set_case_analysis 1 [get_ports test_mode]

source constraints/cascavel/drivers.sdc
source constraints/cascavel/ports.sdc
source constraints/cascavel/async.sdc
source constraints/cascavel/crossings.sdc

# RESETS
# The reset synchronisers are bypassed in test mode, and the tester drives
# both resets in step with core_clk.
set_input_delay {*}[at_mean_arrival core_clk] -max $core_outside [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {core_rst_n axi_rst_n}]
