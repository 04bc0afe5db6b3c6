source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]

# FIRST PLACEMENT
# The pins are fixed, so the flow skips its placement without pins. The chains
# need locations, so this placement is made here and stands as the start of
# the timing-driven one.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density $::env(PLACE_DENSITY)
}

# CHAINS
# Every partition chain ends on a lockup latch, because the top's end flop
# takes it on another branch of the clock tree.
scan_stitch $::env(SCAN_CHAINS) 0 1 3.0 $::env(SCAN_CHAIN_FILE)

# SUPPLIES
# The lockup latches and end flops are new cells, so the global supply
# rules are applied once more.
global_connect
