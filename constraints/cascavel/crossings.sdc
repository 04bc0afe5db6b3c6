# TCK AND CORE CLOCK
# The TAP's start bit enters the core domain through one synchroniser, and
# the BIST done bit returns through another, with the fail bits held steady
# behind it. tck is asynchronous to core_clk, so each way keeps a bound of
# one core period, without the trees' latency, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
