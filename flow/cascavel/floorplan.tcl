# SCAN FLOPS
source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]
scan_swap $::env(SCAN_EXCLUDE) $::env(SCAN_EXCLUDE_CLOCKS)
