// Receiver noise: a complex Gaussian draw scaled by the programmed level.
module noise_gen (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               bist_active,
  input  logic               enable,
  input  logic [15:0]        level,
  input  logic               sample_valid,        // partition sums at the adder tree's input register
  output logic signed [14:0] noise_i,
  output logic signed [14:0] noise_q
);

  localparam int ENABLE_DELAY = 25;

  logic               gate_enable;
  logic               gated_clk;
  logic [ENABLE_DELAY-1:0] enable_history;
  logic               enable_pending;
  logic               active;
  logic               commit;
  logic signed [10:0] draw_i;
  logic signed [10:0] draw_q;
  logic [15:0]        level_copy;
  logic signed [27:0] scaled_i;
  logic signed [27:0] scaled_q;

  // ENABLE AND CLOCK GATE
  // The enable is taken ENABLE_DELAY cycles late in every cycle, as the
  // clutter source takes its own, so one CONTROL write switches both at the
  // same sample and no value that was written is skipped. The gate opens
  // with the enable and stays open while a set value is still in the delay,
  // so the gated pipeline has caught up before the first sample that uses it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_history <= '0;
    end else begin
      enable_history <= {enable_history[ENABLE_DELAY-2:0], enable};
    end
  end

  assign active = enable_history[ENABLE_DELAY-1];
  assign enable_pending = enable || |enable_history;
  assign commit = sample_valid && active;
  assign gate_enable = enable_pending || !reset_n || bist_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // GAUSSIAN DRAWS
  gaussian_source #(
    .SEED (32'h6A09E667)
  ) u_source_i (
    .clk     (gated_clk),
    .reset_n (reset_n),
    .advance (commit),
    .draw    (draw_i)
  );

  gaussian_source #(
    .SEED (32'hBB67AE85)
  ) u_source_q (
    .clk     (gated_clk),
    .reset_n (reset_n),
    .advance (commit),
    .draw    (draw_q)
  );

  // LEVEL
  // The level is copied into the core clock first, so the multiplier has a
  // full core cycle.
  always_ff @(posedge gated_clk) begin
    level_copy <= level;
  end

  pipelined_multiplier #(
    .A_WIDTH (11),
    .B_WIDTH (17)
  ) u_level_i (
    .clk     (gated_clk),
    .a       (draw_i),
    .b       ($signed({1'b0, level_copy})),
    .product (scaled_i)
  );

  pipelined_multiplier #(
    .A_WIDTH (11),
    .B_WIDTH (17)
  ) u_level_q (
    .clk     (gated_clk),
    .a       (draw_q),
    .b       ($signed({1'b0, level_copy})),
    .product (scaled_q)
  );

  // OUTPUT REGISTER
  // The noise leaves through a register on the free-running clock, so the
  // multiplier's sum stage stays beside the multiplier and the wire to the
  // adder tree has a cycle of its own. A draw holds for a whole sample, so
  // the adder tree takes the same value as from the product directly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      noise_i <= '0;
      noise_q <= '0;
    end else begin
      noise_i <= active ? 15'(scaled_i >>> 12) : 15'sd0;
      noise_q <= active ? 15'(scaled_q >>> 12) : 15'sd0;
    end
  end

endmodule
