# SCAN MODES
set_wire_rc -clock -layer M5
source $::env(SCAN_MODES_TCL)
estimate_parasitics -placement

# TIMING REPAIR
# The repair pads no endpoint that meets the hold margin already, as at the
# top (run TH2).
repair_design
repair_timing_helper -hold_missed_only
detailed_placement
check_placement
estimate_parasitics -placement

# TREE AND SLACK
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_scan_modes
