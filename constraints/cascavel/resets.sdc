# RESETS
# core_rst_n and axi_rst_n clear their reset synchronisers at once and are
# released through them. axi_rst_n also has a synchroniser on core_clk, so
# both keep a bound of one core period from the pin, without the tree's
# latency, and no removal check.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n axi_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
