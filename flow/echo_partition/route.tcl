# SCAN MODES
# The flow's repair after global route has timed the flow mode alone, so
# shift and capture are repaired here on the same global-route parasitics.
source $::env(SCAN_MODES_TCL)
estimate_parasitics -global_routing
repair_design
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# GLOBAL ROUTE RESULT
# Overflow and slack are judged here, before the detailed route.
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_scan_modes
