# ESTIMATES
# The router's estimates foretell its own extraction once its rules file is
# named. By the wire values alone, the axi_clk port's wire read 12 ps slow at
# the tree's root against the final extraction (run NT3).
set_extraction_rules_file $::env(RCX_RULES)
