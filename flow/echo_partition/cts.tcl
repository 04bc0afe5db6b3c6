# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the
# constraints can find only once the tree stands, so they are read again.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# TREE AND SLACK
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
