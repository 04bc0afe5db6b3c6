set period 1000
source constraints/echo_partition/clocks.sdc

# MODE
# Mission mode: test_mode and scan_en are tied low, so the clock gates follow
# their enables and every flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/echo_partition/drivers.sdc
source constraints/echo_partition/ports.sdc

# SCAN OUTPUTS
# The chains move only in shift mode, at 10 ns, so the path from the lockup
# latches to scan_out carries nothing at 1.0 GHz.
set_false_path -to [get_ports scan_out*]
