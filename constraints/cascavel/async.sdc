# TRIGGER
# trigger has no clock and enters one two-stage synchroniser. It keeps a
# bound of one core period from the pin, without the tree's latency, and no
# hold check.
set_input_delay -clock core_clk 0 [get_ports trigger]
set_max_delay 1000 -ignore_clock_latency -from [get_ports trigger]
set_false_path -hold -from [get_ports trigger]

# TAP RESET
# trst_n is the asynchronous reset of the TAP's and the BIST control's
# registers, with no synchroniser, so that it clears them while tck is
# stopped. It keeps the TAP's 8 ns budget from the pin, without the tree's
# latency, and no removal check.
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
