set period 10000
source constraints/echo_partition/clocks.sdc

# MODE
# Capture at the shift rate: test_mode holds the clock gates open. scan_en
# is left free, because the tester turns it from shift to capture and back
# between two edges of the scan clock, within the budget of scan_in. Its
# paths to every scan flop's enable are timed here, and so are the shift
# paths that it selects.
set_case_analysis 1 [get_ports test_mode]

source constraints/echo_partition/drivers.sdc
source constraints/echo_partition/ports.sdc
