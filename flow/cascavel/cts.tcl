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

# RESET PORT DELAY
# In shift and capture the tester drives core_rst_n and axi_rst_n in step
# with core_clk, and sign-off times their removal at the synchronisers' first
# stages and their hold through the test-mode bypass, which this flow's
# functional SDC cannot see. Those missed by 73 ps at SS and 51 ps at FF
# (run SO3), so ten buffers, about 80 ps at FF, stand behind each reset port.
set delay_buffers {}
foreach port {core_rst_n axi_rst_n} {
    for {set stage 0} {$stage < 10} {incr stage} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
        lappend delay_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
            -buffer_name ${port}_delay -net_name ${port}_delay]
    }
}
foreach buffer $delay_buffers {
    set_dont_touch $buffer
}
estimate_parasitics -placement

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the
# constraints can find only once the trees stand, so they are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TEST MODE NET
# The constraints hold test_mode at 0, so repair takes its net for a
# constant and leaves its slew alone, while sign-off holds every net to the
# slew limit. The net runs from the south port to the four partitions'
# notches and to the clock multiplexer and reset synchronisers in the
# central square, over two BUFx2 that drove about 200 um each, and reached
# 362 ps at SS against 320 ps (run N7). The buffers of its tree are sized
# up and kept.
set nets [list [get_nets -of_objects [get_ports test_mode]]]
set sized 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            replace_cell $cell BUFx6f_ASAP7_75t_R
            set_dont_touch $cell
            incr sized
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
utl::report "Test mode: $sized buffers sized to BUFx6f"
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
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
