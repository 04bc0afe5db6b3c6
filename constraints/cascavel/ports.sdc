# LOADS
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rresp* s_axi_rdata*}]
set_input_delay {*}[at_mean_arrival $axi_clock] -max $axi_outside $axi_inputs
set_input_delay {*}[at_mean_arrival $axi_clock] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival $axi_clock] -max $axi_outside $axi_outputs
set_output_delay {*}[at_mean_arrival $axi_clock] -min 0 $axi_outputs

# DAC
set dac [get_ports {dac_i* dac_q* dac_valid}]
set_output_delay {*}[at_mean_arrival core_clk] -max $core_outside $dac
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $dac

# TAP
# tms and tdi are sampled on the rising edge of tck and tdo is launched on
# the falling edge, so each has 8 ns of the 20 ns period inside the block.
set_input_delay {*}[at_mean_arrival tck] -max 12000 [get_ports {tms tdi}]
set_input_delay {*}[at_mean_arrival tck] -min 0 [get_ports {tms tdi}]
set_output_delay {*}[at_mean_arrival tck] -max 2000 [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -min 0 [get_ports tdo]

# SCAN
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max $core_outside $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $core_outside [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]
