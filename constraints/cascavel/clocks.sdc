# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The two ports may arrive up to 50 ps apart either way, the skew that the
# integration notes allow between core_clk and axi_clk, so paths between
# the two clocks carry it on top of the uncertainty.
if {[llength [get_clocks -quiet axi_clk]] > 0} {
    foreach {from to} {core_clk axi_clk axi_clk core_clk} {
        set_clock_uncertainty -setup 80 -from [get_clocks $from] -to [get_clocks $to]
        set_clock_uncertainty -hold 60 -from [get_clocks $from] -to [get_clocks $to]
    }
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so the memories carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
