module cascavel_formal
  import cascavel_pkg::*;
(
  input  logic              core_clk,
  input  logic              axi_clk,
  input  logic              core_reset_request,
  input  logic              axi_rst_n,
  input  logic              trigger,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  input  logic              s_axi_bready,
  input  logic [15:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  input  logic              s_axi_rready,
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in
);

  // CORE RESET
  // The prover steps every register with core_clk. Registers of the AXI
  // clock and TCK then step faster than they do, which only adds behaviours,
  // since their inputs are free or cut. core_rst_n follows the free request,
  // but once low it stays low for the minimum length of 16 core cycles.
  localparam int RESET_CYCLES = 16;

  logic       core_rst_n;
  logic [4:0] reset_low_cycles = '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && reset_low_cycles < 5'(RESET_CYCLES))
      core_rst_n <= 1'b0;
    else
      core_rst_n <= core_reset_request;
    if (core_rst_n)
      reset_low_cycles <= '0;
    else if (reset_low_cycles < 5'(RESET_CYCLES))
      reset_low_cycles <= reset_low_cycles + 5'd1;
  end

  cascavel dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .trigger       (trigger),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .dac_i         (),
    .dac_q         (),
    .dac_valid     (),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );

endmodule
