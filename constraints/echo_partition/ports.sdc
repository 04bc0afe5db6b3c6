# LOADS
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered next to its pin, so the top takes most of the
# period. Its side of a path is the clock to output of its own register
# (about 50 ps at SS), up to 120 um of buffered wire from the notch to the
# top's logic (about 150 ps), 30 ps of skew between the two trees and 30 ps
# of uncertainty, about 260 ps in all. It gets 60% of the period, 600 ps at
# 1.0 GHz, which leaves 400 ps here for the pin buffer, the short wire and
# the register.
set outside [expr {0.6 * $period}]

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival core_clk]
set outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$reference -max $outside [all_inputs -no_clocks]
set_input_delay {*}$reference -min 0 [all_inputs -no_clocks]
set_output_delay {*}$reference -max $outside $outputs
set_output_delay {*}$reference -min 0 $outputs

# SCAN OUTPUTS
# Each chain ends in a lockup latch that passes its bit at the falling edge.
# scan_out leaves the top 30% of the period, so 20% remain after the latch
# opens.
set_output_delay {*}$reference -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]
