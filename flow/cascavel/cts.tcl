# CHAIN ORDER BY LEAF
# A scan link between two leaves sees their skew and the derate on both
# branches below their common buffer, and such links took most of the hold
# buffers on the top's chains (run TH1). Once the tree stands, each chain
# is taken leaf by leaf, with its flops, latches and ends kept.
source [file join [file dirname [info script]] .. .. scripts scan_chains.tcl]
scan_order_by_leaf $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_FILE)

# AXI CLOCK BALANCE
# axi_clk meets core_clk at the test clock multiplexer, whose core_clk input
# the tree has delayed to the latency of the core registers. Buffers ahead
# of the multiplexer bring axi_clk to the same arrival, since the paths
# between the two clocks are timed as synchronous.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set axi_input [get_pins u_axi_clock_mux.u_select/A1]
set core_input [get_pins u_axi_clock_mux.u_select/B1]
set buffers 0
while {[get_property $core_input arrival_max_rise] - [get_property $axi_input arrival_max_rise] > 10 && $buffers < 40} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $axi_input -buffer_name axi_clk_balance -net_name axi_clk_balance]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr buffers
}
utl::report [format "Balance: %d buffers ahead of the AXI clock multiplexer, axi_clk at %.1f ps and core_clk at %.1f ps" \
    $buffers [get_property $axi_input arrival_max_rise] [get_property $core_input arrival_max_rise]]

# SCAN MODES
source $::env(SCAN_MODES_TCL)
estimate_parasitics -placement

# TIMING REPAIR
# The repair pads no endpoint that meets the hold margin already. Kept in
# hand beyond the margin, that slack took two to three buffers more on each
# path between the two clocks and from the partitions' pins (run TH2).
repair_design
repair_timing_helper -hold_missed_only
detailed_placement
check_placement
estimate_parasitics -placement

# TREES AND SLACK
foreach pin [get_pins u_part_*/core_clk] {
    utl::report [format "Partition clock: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_scan_modes
