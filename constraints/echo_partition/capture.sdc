set period 10000
source constraints/echo_partition/clocks.sdc

# MODE
# Capture at the shift rate: test_mode holds the clock gates open and
# scan_en is low, so every flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/echo_partition/drivers.sdc
source constraints/echo_partition/ports.sdc
