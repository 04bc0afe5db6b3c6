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
  localparam int ENABLE_DELAY = 24;
  localparam int BINS = 2048;

  logic                    gate_enable;
  logic                    gated_clk;
  logic                    enable_previous;
  logic [4:0]              settle_count;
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

  logic                    issue_second;
  logic                    issue_first_next;
  logic [1:0]              issue_tag;
  logic signed [15:0]      coefficient_i;
  logic signed [15:0]      coefficient_q;
  logic signed [15:0]      state_i;
  logic signed [15:0]      state_q;
  logic signed [31:0]      product_ii;
  logic signed [31:0]      product_qq;
  logic signed [31:0]      product_iq;
  logic signed [31:0]      product_qi;
  logic signed [33:0]      first_i;
  logic signed [33:0]      first_q;
  logic signed [33:0]      sum_i;
  logic signed [33:0]      sum_q;
  logic signed [20:0]      filtered_i;
  logic signed [20:0]      filtered_q;
  logic signed [33:0]      scaled_i;
  logic signed [33:0]      scaled_q;

  // ENABLE AND CLOCK GATE
  // A sample's source is enabled or not as the enable stood when its window
  // began, about 22 cycles before its sums reach the adder tree. The enable
  // is therefore followed once it has held for ENABLE_DELAY cycles, which
  // also lets the gated pipeline refresh its output before the first use.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_previous <= 1'b0;
      settle_count <= '0;
      active <= 1'b0;
    end else begin
      enable_previous <= enable;
      if (enable != enable_previous) begin
        settle_count <= '0;
      end else if (settle_count != 5'(ENABLE_DELAY)) begin
        settle_count <= settle_count + 5'd1;
      end
      if (settle_count == 5'(ENABLE_DELAY - 1)) begin
        active <= enable_previous;
      end
    end
  end

  assign commit = sample_valid && active;
  assign gate_enable = enable || active || !reset_n || bist_active;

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
      fetch_done <= fetch_now;
    end
  end

  always_ff @(posedge clk) begin
    if (tracking && fetch_phase == 3'd6) begin
      profile_address <= fetch_bin[10:3];
      scale_slot <= fetch_bin[2:0];
      scale_zero <= fetch_bin == 12'(BINS);
    end
  end

  assign profile_read = fetch_now && !scale_zero && (enable || active);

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
      y1_i <= next_i;
      y1_q <= next_q;
      y2_i <= y1_i;
      y2_q <= y1_q;
    end
  end

  // SHARED COMPLEX MULTIPLIER
  // a1*y1 issues in the cycle after a commit and a2*y2 in the next. Between
  // commits the pair repeats, so a new coefficient reaches the next value.
  // The operands are registered a cycle ahead, which keeps the select's
  // fan-out out of the half products.
  assign issue_first_next = commit || issue_second;

  always_ff @(posedge gated_clk) begin
    if (!reset_n || commit) begin
      issue_second <= 1'b0;
    end else begin
      issue_second <= !issue_second;
    end
    issue_tag <= {issue_tag[0], issue_second};
  end

  always_ff @(posedge gated_clk) begin
    if (issue_first_next) begin
      coefficient_i <= a1[15:0];
      coefficient_q <= a1[31:16];
      state_i <= commit ? next_i : y1_i;
      state_q <= commit ? next_q : y1_q;
    end else begin
      coefficient_i <= a2[15:0];
      coefficient_q <= a2[31:16];
      state_i <= y2_i;
      state_q <= y2_q;
    end
  end

  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_ii (
    .clk     (gated_clk),
    .a       (coefficient_i),
    .b       (state_i),
    .product (product_ii)
  );

  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_qq (
    .clk     (gated_clk),
    .a       (coefficient_q),
    .b       (state_q),
    .product (product_qq)
  );

  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_iq (
    .clk     (gated_clk),
    .a       (coefficient_i),
    .b       (state_q),
    .product (product_iq)
  );

  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_qi (
    .clk     (gated_clk),
    .a       (coefficient_q),
    .b       (state_i),
    .product (product_qi)
  );

  // PRODUCT SUMS
  always_ff @(posedge gated_clk) begin
    if (!issue_tag[1]) begin
      first_i <= 34'(product_ii) - 34'(product_qq);
      first_q <= 34'(product_iq) + 34'(product_qi);
    end else begin
      sum_i <= first_i + 34'(product_ii) - 34'(product_qq);
      sum_q <= first_q + 34'(product_iq) + 34'(product_qi);
    end
  end

  // SHIFT, DRAW AND SATURATION
  always_ff @(posedge gated_clk) begin
    filtered_i <= 21'(sum_i >>> 14) + (21'(draw_i) <<< 4);
    filtered_q <= 21'(sum_q >>> 14) + (21'(draw_q) <<< 4);
    next_i <= saturate(filtered_i);
    next_q <= saturate(filtered_q);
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
  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_scale_i (
    .clk     (gated_clk),
    .a       (17'(next_i)),
    .b       ($signed({1'b0, scale})),
    .product (scaled_i)
  );

  pipelined_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_scale_q (
    .clk     (gated_clk),
    .a       (17'(next_q)),
    .b       ($signed({1'b0, scale})),
    .product (scaled_q)
  );

  assign clutter_i = contribute ? 16'(scaled_i >>> 16) : 16'sd0;
  assign clutter_q = contribute ? 16'(scaled_q >>> 16) : 16'sd0;

endmodule
