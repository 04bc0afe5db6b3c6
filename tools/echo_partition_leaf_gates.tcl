# CHAIN LEAVES
# The router's tree builder builds a tree of its own behind every buffer
# that it finds on a clock net, and copies such buffers where it likes.
# Marked as leaf gates, the partition's chain leaves stay as they are and
# become the sinks of the levels above.
set_cts_config -leaf_gates $::chain_leaves
