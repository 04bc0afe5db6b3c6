// One lane: eight targets on a rotating ring, their code memory and the sample datapath.
module lane
  import cascavel_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             bist_active,
  input  logic                             gate_enable,

  // RING AND WINDOW TIMING
  input  logic [2:0]                       ring_index,
  input  logic                             commit,
  input  logic [SAMPLE_BITS-1:0]           sample,
  input  logic                             read_valid,
  input  logic                             accumulate_first,
  input  logic                             window_done,
  input  logic [11:0]                      code_limit,

  // SHADOW WRITE
  input  logic                             param_write,
  input  logic [2:0]                       param_slot,
  input  logic [11:0]                      param_delay,
  input  logic [31:0]                      param_step,
  input  logic [15:0]                      param_gain,
  input  logic [PHASE_BITS-1:0]            param_phase,

  // CODE MEMORY ACCESS
  input  logic                             access_valid,
  input  logic                             access_write,
  input  logic [7:0]                       access_addr,
  input  logic [63:0]                      access_wdata,
  output logic [63:0]                      code_rdata,

  // MEMORY BIST
  input  logic                             bist_select,
  input  logic                             bist_ce,
  input  logic                             bist_we,
  input  logic [7:0]                       bist_addr,
  input  logic [63:0]                      bist_wdata,

  output logic signed [LANE_SUM_WIDTH-1:0] total_i,
  output logic signed [LANE_SUM_WIDTH-1:0] total_q
);

  localparam int CONTRIBUTION_WIDTH = 14;

  // The ring doubles as the gain's delay line. Six cycles after its head pass, as its product starts, a target sits two places from the head.
  localparam int GAIN_SLOT = SLOTS - 6;

  typedef struct packed {
    logic [11:0]           delay;
    logic [31:0]           step;
    logic [15:0]           gain;
    logic [PHASE_BITS-1:0] phase;
  } target_t;

  // SHADOW SET
  // The set changes only at a parameter write or in reset, so its clock runs
  // only then.
  target_t shadow [SLOTS];
  logic    shadow_enable;
  logic    shadow_clk;

  assign shadow_enable = param_write || !rst_n || bist_active;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++)
        shadow[slot] <= '0;
    end else if (param_write) begin
      shadow[param_slot] <= '{delay: param_delay, step: param_step, gain: param_gain, phase: param_phase};
    end
  end

  // TARGET RING
  // Only the Doppler adder sits between the head and the tail, and the shadow copy enters one place ahead of the head.
  target_t     ring [SLOTS];
  logic [31:0] doppler [SLOTS];
  logic [2:0]  next_slot;

  assign next_slot = ring_index + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int place = 0; place < SLOTS; place++) begin
        ring[place] <= '0;
        doppler[place] <= '0;
      end
    end else begin
      for (int place = 0; place < SLOTS - 1; place++) begin
        ring[place] <= ring[place + 1];
        doppler[place] <= doppler[place + 1];
      end
      if (commit)
        ring[0] <= shadow[next_slot];
      ring[SLOTS - 1] <= ring[0];
      doppler[SLOTS - 1] <= doppler[0] + ring[0].step;
    end
  end

  // DATAPATH CLOCK
  logic lane_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // CODE INDEX
  logic signed [SAMPLE_BITS:0] code_index;
  logic [PHASE_BITS-1:0]       base_phase_1;

  always_ff @(posedge lane_clk) begin
    code_index <= $signed({1'b0, sample}) - $signed({2'b00, ring[0].delay});
    base_phase_1 <= doppler[0][31:22] + ring[0].phase;
  end

  // CODE MEMORY
  logic       memory_ce;
  logic       memory_we;
  logic [7:0] memory_addr;

  assign memory_ce = access_valid || read_valid;
  assign memory_we = access_valid && access_write;
  assign memory_addr = access_valid ? access_addr : code_index[10:3];

  sram_256x64 u_code_memory (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .ce          (memory_ce),
    .we          (memory_we),
    .addr        (memory_addr),
    .wdata       (access_wdata),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (code_rdata)
  );

  // RANGE CHECK
  logic                  in_range_2;
  logic [2:0]            byte_2;
  logic [PHASE_BITS-1:0] base_phase_2;

  always_ff @(posedge lane_clk) begin
    in_range_2 <= read_valid && !code_index[SAMPLE_BITS] && (code_index[SAMPLE_BITS-1:0] < {1'b0, code_limit});
    byte_2 <= code_index[2:0];
    base_phase_2 <= base_phase_1;
  end

  // WORD SELECT
  // The macro's read data arrives late in this cycle, so only the byte select stands before the register.
  logic [7:0]            code_3;
  logic                  in_range_3;
  logic [PHASE_BITS-1:0] base_phase_3;

  always_ff @(posedge lane_clk) begin
    code_3 <= code_rdata[8*byte_2 +: 8];
    in_range_3 <= in_range_2;
    base_phase_3 <= base_phase_2;
  end

  // PHASE SUM
  logic [PHASE_BITS-1:0] theta_4;
  logic                  in_range_4;

  always_ff @(posedge lane_clk) begin
    theta_4 <= base_phase_3 + {code_3, 2'b00};
    in_range_4 <= in_range_3;
  end

  // QUARTER TABLE
  logic [10:0] table_near_5;
  logic [10:0] table_far_5;
  logic [1:0]  quadrant_5;
  logic        in_range_5;

  always_ff @(posedge lane_clk) begin
    table_near_5 <= cascavel_sine_pkg::QUARTER_SINE[theta_4[7:0]];
    table_far_5 <= cascavel_sine_pkg::QUARTER_SINE[~theta_4[7:0]];
    quadrant_5 <= theta_4[9:8];
    in_range_5 <= in_range_4;
  end

  // COSINE AND SINE
  logic [10:0]                  cosine_magnitude;
  logic [10:0]                  sine_magnitude;
  logic                         cosine_negative;
  logic                         sine_negative;
  logic signed [TRIG_WIDTH-1:0] cosine_6;
  logic signed [TRIG_WIDTH-1:0] sine_6;

  assign cosine_magnitude = quadrant_5[0] ? table_near_5 : table_far_5;
  assign sine_magnitude = quadrant_5[0] ? table_far_5 : table_near_5;
  assign cosine_negative = quadrant_5[1] ^ quadrant_5[0];
  assign sine_negative = quadrant_5[1];

  // Out-of-range passes are zeroed here, ahead of the multiplier, so an unwritten code word cannot reach the sum.
  always_ff @(posedge lane_clk) begin
    if (!in_range_5)
      cosine_6 <= '0;
    else if (cosine_negative)
      cosine_6 <= -$signed({1'b0, cosine_magnitude});
    else
      cosine_6 <= $signed({1'b0, cosine_magnitude});

    if (!in_range_5)
      sine_6 <= '0;
    else if (sine_negative)
      sine_6 <= -$signed({1'b0, sine_magnitude});
    else
      sine_6 <= $signed({1'b0, sine_magnitude});
  end

  // GAIN PRODUCTS
  // The 12x16 product takes three stages: four 12x4 products, two pair sums and the final sum.
  logic [15:0]        gain;
  logic signed [15:0] cosine_nibble_7 [4];
  logic signed [15:0] sine_nibble_7 [4];

  assign gain = ring[GAIN_SLOT].gain;

  always_ff @(posedge lane_clk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      cosine_nibble_7[nibble] <= cosine_6 * $signed({1'b0, gain[4*nibble +: 4]});
      sine_nibble_7[nibble] <= sine_6 * $signed({1'b0, gain[4*nibble +: 4]});
    end
  end

  logic signed [19:0] cosine_low_8;
  logic signed [19:0] cosine_high_8;
  logic signed [19:0] sine_low_8;
  logic signed [19:0] sine_high_8;

  always_ff @(posedge lane_clk) begin
    cosine_low_8 <= 20'(cosine_nibble_7[0]) + (20'(cosine_nibble_7[1]) <<< 4);
    cosine_high_8 <= 20'(cosine_nibble_7[2]) + (20'(cosine_nibble_7[3]) <<< 4);
    sine_low_8 <= 20'(sine_nibble_7[0]) + (20'(sine_nibble_7[1]) <<< 4);
    sine_high_8 <= 20'(sine_nibble_7[2]) + (20'(sine_nibble_7[3]) <<< 4);
  end

  logic signed [27:0] product_i;
  logic signed [27:0] product_q;

  assign product_i = 28'(cosine_low_8) + (28'(cosine_high_8) <<< 8);
  assign product_q = 28'(sine_low_8) + (28'(sine_high_8) <<< 8);

  logic signed [CONTRIBUTION_WIDTH-1:0] contribution_i_9;
  logic signed [CONTRIBUTION_WIDTH-1:0] contribution_q_9;

  always_ff @(posedge lane_clk) begin
    contribution_i_9 <= CONTRIBUTION_WIDTH'(product_i >>> 14);
    contribution_q_9 <= CONTRIBUTION_WIDTH'(product_q >>> 14);
  end

  // ACCUMULATION
  logic signed [LANE_SUM_WIDTH-1:0] accumulator_i;
  logic signed [LANE_SUM_WIDTH-1:0] accumulator_q;

  always_ff @(posedge lane_clk) begin
    if (accumulate_first) begin
      accumulator_i <= LANE_SUM_WIDTH'(contribution_i_9);
      accumulator_q <= LANE_SUM_WIDTH'(contribution_q_9);
    end else begin
      accumulator_i <= accumulator_i + LANE_SUM_WIDTH'(contribution_i_9);
      accumulator_q <= accumulator_q + LANE_SUM_WIDTH'(contribution_q_9);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      total_i <= '0;
      total_q <= '0;
    end else if (window_done) begin
      total_i <= accumulator_i;
      total_q <= accumulator_q;
    end
  end

endmodule
