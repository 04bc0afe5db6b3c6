// Clutter source: complex AR(2) filter on Gaussian draws, scaled per range bin.
module clutter_gen
  import cascavel_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               bist_active,
  input  logic               enable,
  input  logic [31:0]        a1,                  // imaginary part in [31:16], scaled by 2^14
  input  logic [31:0]        a2,
  input  logic               pulse_start,
  input  logic               sample_valid,        // partition sums at the adder tree's input register

  // CLUTTER PROFILE
  output logic               profile_read,
  output logic [7:0]         profile_address,
  input  logic [127:0]       profile_rdata,

  // OUTPUT
  output logic signed [15:0] clutter_i,
  output logic signed [15:0] clutter_q
);

  // The profile read for sample n leaves FETCH_DELAY cycles after the
  // pulse_start that began its pulse, plus 8n. Tracking a delayed copy of the
  // pulse keeps the last samples of a pulse that a new trigger ends.
  localparam int FETCH_DELAY = 12;
  localparam int ENABLE_DELAY = 25;
  localparam int BINS = 2048;

  logic                    gate_enable;
  logic                    gated_clk;
  logic [ENABLE_DELAY-1:0] enable_history;
  logic                    enable_pending;
  logic                    active;
  logic                    contribute;
  logic                    commit;

  logic [FETCH_DELAY-1:0]  pulse_delay;
  logic                    tracking;
  logic [2:0]              fetch_phase;
  logic [11:0]             fetch_bin;
  logic                    fetch_now;
  logic                    fetch_done;
  logic [2:0]              scale_slot;
  logic                    scale_zero;
  logic [15:0]             scale;

  logic signed [10:0]      draw_i;
  logic signed [10:0]      draw_q;
  logic signed [15:0]      y1_i;
  logic signed [15:0]      y1_q;
  logic signed [15:0]      y2_i;
  logic signed [15:0]      y2_q;
  logic signed [15:0]      next_i;
  logic signed [15:0]      next_q;
  logic signed [15:0]      scaled_y_i;          // the value that the scale multipliers took
  logic signed [15:0]      scaled_y_q;

  logic [31:0]             a1_copy;
  logic [31:0]             a2_copy;
  logic signed [31:0]      product_ii [1:2];    // a1*y1 and a2*y2
  logic signed [31:0]      product_qq [1:2];
  logic signed [31:0]      product_iq [1:2];
  logic signed [31:0]      product_qi [1:2];
  logic [33:0]             rows_i [5];
  logic [33:0]             rows_q [5];
  logic [33:0]             sum_row_i;
  logic [33:0]             sum_row_q;
  logic [33:1]             carry_row_i;         // bit 0 of a carry row is always 0
  logic [33:1]             carry_row_q;
  logic signed [33:0]      sum_i;
  logic signed [33:0]      sum_q;
  logic signed [32:0]      scaled_i;
  logic signed [32:0]      scaled_q;

  // ENABLE AND CLOCK GATE
  // The enable is taken ENABLE_DELAY cycles late in every cycle, as the
  // noise source takes its own, so one CONTROL write switches both at the
  // same sample and no value that was written is skipped. The gate opens
  // with the enable and stays open while a set value is still in the delay,
  // so the gated pipeline and the scale have caught up before the first
  // sample that uses them.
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      contribute <= 1'b0;
    end else begin
      contribute <= active;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // PROFILE FETCH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pulse_delay <= '0;
      tracking <= 1'b0;
      fetch_phase <= '0;
      fetch_bin <= '0;
      fetch_now <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      pulse_delay <= {pulse_delay[FETCH_DELAY-2:0], pulse_start};
      if (pulse_delay[FETCH_DELAY-1]) begin
        tracking <= 1'b1;
        fetch_phase <= '0;
        fetch_bin <= '0;
      end else if (tracking) begin
        fetch_phase <= fetch_phase + 3'd1;
        if (fetch_phase == 3'd7 && fetch_bin != 12'(BINS)) begin
          fetch_bin <= fetch_bin + 12'd1;
        end
      end
      fetch_now <= tracking && fetch_phase == 3'd6;
      fetch_done <= fetch_now && enable_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (tracking && fetch_phase == 3'd6) begin
      profile_address <= fetch_bin[10:3];
      scale_slot <= fetch_bin[2:0];
      scale_zero <= fetch_bin == 12'(BINS);
    end
  end

  // The scale loads only after a row was read for it, with the gate open.
  assign profile_read = fetch_now && !scale_zero && enable_pending;

  always_ff @(posedge gated_clk) begin
    if (fetch_done) begin
      scale <= scale_zero ? 16'd0 : profile_rdata[16*scale_slot +: 16];
    end
  end

  // GAUSSIAN DRAWS
  gaussian_source #(
    .SEED (32'h2545F491)
  ) u_source_i (
    .clk     (gated_clk),
    .reset_n (reset_n),
    .advance (commit),
    .draw    (draw_i)
  );

  gaussian_source #(
    .SEED (32'h9E3779B9)
  ) u_source_q (
    .clk     (gated_clk),
    .reset_n (reset_n),
    .advance (commit),
    .draw    (draw_q)
  );

  // FILTER STATE
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      y1_i <= '0;
      y1_q <= '0;
      y2_i <= '0;
      y2_q <= '0;
    end else if (commit) begin
      y1_i <= scaled_y_i;
      y1_q <= scaled_y_q;
      y2_i <= y1_i;
      y2_q <= y1_q;
    end
  end

  // COEFFICIENTS
  // The coefficients are copied into the core clock first, so the
  // multipliers have a full core cycle.
  always_ff @(posedge gated_clk) begin
    a1_copy <= a1;
    a2_copy <= a2;
  end

  // COMPLEX PRODUCTS
  // Each term has its own four multipliers on the state registers, so its
  // products follow y1 and y2 from the cycle after a commit and hold until
  // the next one. Every register is the recoded operand b of exactly one
  // multiplier, so no recoding is shared between two multipliers.
  for (genvar term = 1; term <= 2; term++) begin : g_term
    logic signed [15:0] coefficient_i;
    logic signed [15:0] coefficient_q;
    logic signed [15:0] state_i;
    logic signed [15:0] state_q;

    assign coefficient_i = term == 1 ? a1_copy[15:0] : a2_copy[15:0];
    assign coefficient_q = term == 1 ? a1_copy[31:16] : a2_copy[31:16];
    assign state_i = term == 1 ? y1_i : y2_i;
    assign state_q = term == 1 ? y1_q : y2_q;

    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier_ii (
      .clk     (gated_clk),
      .a       (coefficient_i),
      .b       (state_i),
      .product (product_ii[term])
    );

    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier_qq (
      .clk     (gated_clk),
      .a       (coefficient_q),
      .b       (state_q),
      .product (product_qq[term])
    );

    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier_iq (
      .clk     (gated_clk),
      .a       (state_q),
      .b       (coefficient_i),
      .product (product_iq[term])
    );

    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier_qi (
      .clk     (gated_clk),
      .a       (state_i),
      .b       (coefficient_q),
      .product (product_qi[term])
    );
  end

  // CARRY-SAVE ROWS
  // The draw enters at 2^18, which the shift by 14 leaves at 16 times its
  // value. A subtracted product enters as its complement, and the two ones
  // that complete the negations sit in the draw's empty low bits.
  assign rows_i[0] = 34'(product_ii[1]);
  assign rows_i[1] = ~34'(product_qq[1]);
  assign rows_i[2] = 34'(product_ii[2]);
  assign rows_i[3] = ~34'(product_qq[2]);
  assign rows_i[4] = (34'(draw_i) << 18) | 34'd2;
  assign rows_q[0] = 34'(product_iq[1]);
  assign rows_q[1] = 34'(product_qi[1]);
  assign rows_q[2] = 34'(product_iq[2]);
  assign rows_q[3] = 34'(product_qi[2]);
  assign rows_q[4] = 34'(draw_q) << 18;

  always_ff @(posedge gated_clk) begin
    {carry_row_i, sum_row_i} <= compress(rows_i);
    {carry_row_q, sum_row_q} <= compress(rows_q);
  end

  // Five rows to two by three levels of full adders.
  function automatic logic [66:0] compress(input logic [33:0] rows [5]);
    logic [33:0] sum;
    logic [33:0] carry;
    logic [33:0] next_carry;

    sum = rows[0];
    carry = rows[1];
    for (int row = 2; row < 5; row++) begin
      next_carry = ((sum & carry) | (sum & rows[row]) | (carry & rows[row])) << 1;
      sum = sum ^ carry ^ rows[row];
      carry = next_carry;
    end
    return {carry[33:1], sum};
  endfunction

  // SUM AND SATURATION
  // Sample n commits in cycle t, and the next sample at t+8 at the earliest.
  // The products of the new y1 and y2 are registered at the end of t+2, the
  // rows at t+3 with the draw that is in place from t+2, and next_i holds
  // the following value from t+6. The coefficients follow their registers
  // in every cycle, so next_i can change again before the commit. The
  // commit therefore stores the copy of next_i from the cycle before, the
  // one that the scale multipliers read, and the output and the filter
  // state of a sample come from one value.
  always_ff @(posedge gated_clk) begin
    sum_i <= sum_row_i + {carry_row_i, 1'b0};
    sum_q <= sum_row_q + {carry_row_q, 1'b0};
    next_i <= saturate(21'(sum_i >>> 14));
    next_q <= saturate(21'(sum_q >>> 14));
    scaled_y_i <= next_i;
    scaled_y_q <= next_q;
  end

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sd32767;
    end else if (value < -21'sd32768) begin
      return -16'sd32768;
    end else begin
      return 16'(value);
    end
  endfunction

  // RANGE SCALE
  // The narrower operand is the one that a multiplier recodes, so each
  // multiplier recodes its own next value rather than the shared scale.
  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_scale_i (
    .clk     (gated_clk),
    .a       ($signed({1'b0, scale})),
    .b       (next_i),
    .product (scaled_i)
  );

  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_scale_q (
    .clk     (gated_clk),
    .a       ($signed({1'b0, scale})),
    .b       (next_q),
    .product (scaled_q)
  );

  assign clutter_i = contribute ? 16'(scaled_i >>> 16) : 16'sd0;
  assign clutter_q = contribute ? 16'(scaled_q >>> 16) : 16'sd0;

endmodule
