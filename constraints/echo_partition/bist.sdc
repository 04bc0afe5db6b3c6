set period 1000
source constraints/echo_partition/clocks.sdc

# MODE
# Memory BIST at 1.0 GHz: test_mode and scan_en are low as in mission mode,
# and each lane's March C- controller holds its memory's multiplexer. The
# select is the controller's active register, so it is held there. ASAP7
# flops have only an inverted output, so QN at 0 holds active at 1.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -of_objects [get_cells *u_march.active*] -filter "direction == output"]

source constraints/echo_partition/drivers.sdc
source constraints/echo_partition/ports.sdc

# SCAN OUTPUTS
# The chains move only in shift mode, at 10 ns, so the path from the lockup
# latches to scan_out carries nothing at 1.0 GHz.
set_false_path -to [get_ports scan_out*]
