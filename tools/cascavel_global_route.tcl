# NOISE REPAIR
# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. At the top it added 7,825
# buffers after global route and overflowed the channels, so it is off there.
set_signoff_parts -noise_cures 0

# CLOCK PORT WIRES
# Each clock's wire from its port to the tree's root is 60 to 70 um long and
# driven by the port's driver, so its layer moves the whole tree. The
# estimates price core_clk's on M7 and axi_clk's on M4, and a route of
# core_clk on M5 took its registers 6 ps earlier (run TB3).
set_net_routing -layers M6-M7 [get_nets core_clk]
set_net_routing -layers M4-M5 [get_nets axi_clk]
