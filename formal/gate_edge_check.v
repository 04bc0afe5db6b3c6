// Check that a gated clock passes every core clock edge that its enable asks for, and no other.
module gate_edge_check (
  input clk,
  input enable,       // as the gated registers or macro sample it at the edge
  input gated_clk
);

  // STEP HISTORY
  // The prover's steps run on the global clock, finer than any edge, so that
  // both clocks are plain signals here. The Verilog front end reads this
  // file, because it alone takes the global clock.
  reg started = 1'b0;
  reg clk_previous = 1'b0;
  reg enable_previous = 1'b0;
  reg gated_previous = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_previous <= clk;
    enable_previous <= enable;
    gated_previous <= gated_clk;
  end

  // EDGES
  wire clk_rise = started && !clk_previous && clk;
  wire gated_rise = started && !gated_previous && gated_clk;

  always @* begin
    if (clk_rise && enable_previous)
      assert (gated_rise);
    if (gated_rise)
      assert (clk_rise);
  end

endmodule
