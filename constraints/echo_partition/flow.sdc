set period 1000
source constraints/echo_partition/clocks.sdc
source constraints/echo_partition/drivers.sdc
source constraints/echo_partition/ports.sdc

# SCAN
# test_mode and scan_en stay free, so that placement and the tree repair
# hold on the shift paths too. The chains move only at 10 ns, so the path
# from the lockup latches to scan_out needs no setup repair at 1.0 GHz.
set_false_path -setup -to [get_ports scan_out*]
