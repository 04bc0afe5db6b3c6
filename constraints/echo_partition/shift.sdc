set period 10000
source constraints/echo_partition/clocks.sdc

# MODE
# Scan shift at 100 MHz: test_mode holds the clock gates open and scan_en
# turns every flop into a chain stage.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/echo_partition/drivers.sdc
source constraints/echo_partition/ports.sdc
