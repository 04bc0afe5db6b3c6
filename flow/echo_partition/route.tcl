# SCAN MODES
# The flow's own repair after global route is skipped, so that this one
# times the flow mode, shift and capture together on the global-route
# parasitics, and pads no endpoint that meets the hold margin, as at the top.
source $::env(SCAN_MODES_TCL)
estimate_parasitics -global_routing
repair_design
repair_timing_helper -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
source $::env(RECOVER_POWER_TCL)

# GLOBAL ROUTE RESULT
# Overflow and slack are judged here, before the detailed route.
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_scan_modes
