// Test clock multiplexer; its select is static within every mode.
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic muxed_clk
);

  logic functional_select;

  // The kit has no two-input multiplexer, and one built by synthesis may add
  // a consensus term that lets the unselected clock through. An AND-OR cell
  // keeps each clock behind its own select.
  INVx1_ASAP7_75t_R u_select_invert (
    .A (test_select),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (muxed_clk)
  );

endmodule
