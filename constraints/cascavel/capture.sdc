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
# bypasses the reset synchronisers, and scan_en is low, so every flop takes
# its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/cascavel/drivers.sdc
source constraints/cascavel/ports.sdc
source constraints/cascavel/async.sdc
source constraints/cascavel/crossings.sdc

# RESETS
# The reset synchronisers are bypassed in test mode, and the tester drives
# both resets in step with core_clk.
set_input_delay {*}[at_mean_arrival core_clk] -max $core_outside [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {core_rst_n axi_rst_n}]
