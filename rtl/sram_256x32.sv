// Single-port 256x32 memory with its BIST multiplexer and a clock gate that runs the macro only for an access.
module sram_256x32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        bist_active,
  input  logic        bist_select,

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,

  // BIST PORT
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,

  output logic [31:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  assign macro_ce = bist_select ? bist_ce : ce;
  assign macro_we = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? bist_wdata : wdata;

  // MACRO CLOCK
  // The macro holds its read data in a cycle without an access, so its clock
  // stops there. It runs throughout reset and BIST, as every gate's does.
  logic gate_enable;
  logic macro_clk;

  assign gate_enable = macro_ce || !reset_n || bist_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
