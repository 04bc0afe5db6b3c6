# SCAN MODES
# The flow's own repair after global route is skipped, so that this one
# times the flow mode, shift and capture together on the global-route
# parasitics, and pads no endpoint that meets the hold margin (run TH2).
# The estimates foretell the router's extraction, and the kit's hold
# buffers are let in, as after the tree.
source $::env(SCAN_MODES_TCL)
source [file join [file dirname [info script]] .. .. tools cascavel_estimates.tcl]
estimate_parasitics -global_routing
repair_design
repair_timing_helper -setup
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold -hold_missed_only
set_dont_use $hold_cells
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
