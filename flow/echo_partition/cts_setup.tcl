# CLOCK WIRES
# The tree is routed on M4 and above, where the resistance is well under
# the platform's default for clock wires, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# CHAIN LEAVES
# The tree's own clusters cut the chains wherever they meet, and each cut is
# a link between two leaves that skew can break, so the leaves are formed
# from the chains. The tree builder takes them as its sinks and builds the
# levels above.
source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]
set ::chain_leaves [scan_chain_leaves $::env(SCAN_CHAIN_FILE) 40 25.0]
source [file join [file dirname [info script]] .. .. tools echo_partition_leaf_gates.tcl]
global_connect
detailed_placement
