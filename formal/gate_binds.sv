// Binds of the gate edge check to the memory wrappers' macro clocks and the lanes' shadow clocks.
bind sram_256x64 gate_edge_check u_macro_clock_check (
  .clk       (clk),
  .enable    (macro_ce),
  .gated_clk (macro_clk)
);

bind sram_256x32 gate_edge_check u_macro_clock_check (
  .clk       (clk),
  .enable    (macro_ce),
  .gated_clk (macro_clk)
);

bind sram_256x128 gate_edge_check u_macro_clock_check (
  .clk       (clk),
  .enable    (macro_ce),
  .gated_clk (macro_clk)
);

// A shadow write is pending in reset and at every parameter write.
bind lane gate_edge_check u_shadow_clock_check (
  .clk       (clk),
  .enable    (param_write || !rst_n),
  .gated_clk (shadow_clk)
);

// The access logic loads its capture registers on these conditions alone.
bind core_access gate_edge_check u_capture_clock_check (
  .clk       (clk),
  .enable    ((state == IDLE && request) || (state == DECODE && code_selected) || !reset_n
              || (state == DECODE && access_write && !last_word && !bist_running)),
  .gated_clk (capture_clk)
);
