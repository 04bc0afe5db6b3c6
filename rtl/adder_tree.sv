// Sum of the four partitions, clutter and noise, rounded and saturated for the DAC.
module adder_tree
  import cascavel_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic [PARTITIONS-1:0]                     part_sum_valid,
  input  logic [PARTITIONS-1:0][SUM_WIDTH-1:0]      part_sum_i,
  input  logic [PARTITIONS-1:0][SUM_WIDTH-1:0]      part_sum_q,
  input  logic signed [15:0]                        clutter_i,
  input  logic signed [15:0]                        clutter_q,
  input  logic signed [14:0]                        noise_i,
  input  logic signed [14:0]                        noise_q,
  output logic                                      sample_valid,
  output logic [15:0]                               dac_i,
  output logic [15:0]                               dac_q,
  output logic                                      dac_valid
);

  localparam int PAIR_WIDTH = SUM_WIDTH + 1;
  localparam int PART_WIDTH = SUM_WIDTH + 2;
  localparam int TOTAL_WIDTH = SUM_WIDTH + 3;
  localparam int LOW_WIDTH = 12;                            // total bits below the carry select
  localparam int SPLIT = 11;                                // pair and partition sum bits below theirs
  localparam int LOW_SUM_WIDTH = LOW_WIDTH + 1;
  localparam int HIGH_WIDTH = TOTAL_WIDTH - LOW_WIDTH;

  logic signed [SUM_WIDTH-1:0]   input_i [PARTITIONS];
  logic signed [SUM_WIDTH-1:0]   input_q [PARTITIONS];
  logic                          pair_valid;
  logic signed [PAIR_WIDTH-1:0]  pair_i [2];
  logic signed [PAIR_WIDTH-1:0]  pair_q [2];
  logic                          part_valid;
  logic signed [PART_WIDTH-1:0]  part_total_i;
  logic signed [PART_WIDTH-1:0]  part_total_q;
  logic signed [20:0]            extra_i;
  logic signed [20:0]            extra_q;
  logic signed [HIGH_WIDTH-1:0]  part_high_i;
  logic signed [HIGH_WIDTH-1:0]  part_high_q;
  logic signed [HIGH_WIDTH-1:0]  extra_high_i;
  logic signed [HIGH_WIDTH-1:0]  extra_high_q;
  logic                          total_valid;
  logic [LOW_SUM_WIDTH-1:0]      total_low_i;               // with its carry out
  logic [LOW_SUM_WIDTH-1:0]      total_low_q;
  logic signed [HIGH_WIDTH-1:0]  total_high_i [2];          // for a low carry of 0 and of 1
  logic signed [HIGH_WIDTH-1:0]  total_high_q [2];
  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;
  logic                          saturated_valid;
  logic [15:0]                   saturated_i;
  logic [15:0]                   saturated_q;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      pair_valid <= 1'b0;
      part_valid <= 1'b0;
      total_valid <= 1'b0;
      saturated_valid <= 1'b0;
      dac_valid <= 1'b0;
    end else begin
      sample_valid <= &part_sum_valid;
      pair_valid <= sample_valid;
      part_valid <= pair_valid;
      total_valid <= part_valid;
      saturated_valid <= total_valid;
      dac_valid <= saturated_valid;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      input_i[partition] <= part_sum_i[partition];
      input_q[partition] <= part_sum_q[partition];
    end
  end

  // PAIRS
  // Partitions are paired by the side of the central square that their sum
  // pins lie on, the south-west and north-west ones on the west side and the
  // other two on the east side, and the two pairs meet at the square's centre.
  always_ff @(posedge clk) begin
    pair_i[0] <= PAIR_WIDTH'(select_sum(PART_WIDTH'(input_i[0]), PART_WIDTH'(input_i[2])));
    pair_i[1] <= PAIR_WIDTH'(select_sum(PART_WIDTH'(input_i[1]), PART_WIDTH'(input_i[3])));
    pair_q[0] <= PAIR_WIDTH'(select_sum(PART_WIDTH'(input_q[0]), PART_WIDTH'(input_q[2])));
    pair_q[1] <= PAIR_WIDTH'(select_sum(PART_WIDTH'(input_q[1]), PART_WIDTH'(input_q[3])));
  end

  // The wires from the partitions and to the crossing take a large part of
  // the cycle, so the pair and partition sums use a carry select: the lower
  // half's carry picks one of two upper sums, which are formed beside it.
  function automatic logic [PART_WIDTH-1:0] select_sum(input logic [PART_WIDTH-1:0] a, input logic [PART_WIDTH-1:0] b);
    logic [SPLIT:0]              low;
    logic [PART_WIDTH-SPLIT-1:0] high_zero;
    logic [PART_WIDTH-SPLIT-1:0] high_one;
    low = {1'b0, a[SPLIT-1:0]} + {1'b0, b[SPLIT-1:0]};
    high_zero = a[PART_WIDTH-1:SPLIT] + b[PART_WIDTH-1:SPLIT];
    high_one = a[PART_WIDTH-1:SPLIT] + b[PART_WIDTH-1:SPLIT] + 1'b1;
    return {low[SPLIT] ? high_one : high_zero, low[SPLIT-1:0]};
  endfunction

  // PARTITION TOTAL, CLUTTER AND NOISE
  // Both sources enter at 16 times their value, so the rounding constant 8
  // fills the empty low bits without an adder.
  always_ff @(posedge clk) begin
    part_total_i <= select_sum(PART_WIDTH'(pair_i[0]), PART_WIDTH'(pair_i[1]));
    part_total_q <= select_sum(PART_WIDTH'(pair_q[0]), PART_WIDTH'(pair_q[1]));
    extra_i <= {17'(clutter_i) + 17'(noise_i), 4'b1000};
    extra_q <= {17'(clutter_q) + 17'(noise_q), 4'b1000};
  end

  // TOTAL
  // The total is added in two halves, the upper one for both carries from
  // the lower, and the saturation stage selects by the carry. No 23-bit
  // carry chain then has to fit in one cycle.
  assign part_high_i = HIGH_WIDTH'(part_total_i >>> LOW_WIDTH);
  assign part_high_q = HIGH_WIDTH'(part_total_q >>> LOW_WIDTH);
  assign extra_high_i = HIGH_WIDTH'(extra_i >>> LOW_WIDTH);
  assign extra_high_q = HIGH_WIDTH'(extra_q >>> LOW_WIDTH);

  always_ff @(posedge clk) begin
    total_low_i <= LOW_SUM_WIDTH'(part_total_i[LOW_WIDTH-1:0]) + LOW_SUM_WIDTH'(extra_i[LOW_WIDTH-1:0]);
    total_low_q <= LOW_SUM_WIDTH'(part_total_q[LOW_WIDTH-1:0]) + LOW_SUM_WIDTH'(extra_q[LOW_WIDTH-1:0]);
    total_high_i[0] <= part_high_i + extra_high_i;
    total_high_i[1] <= part_high_i + extra_high_i + HIGH_WIDTH'(1);
    total_high_q[0] <= part_high_q + extra_high_q;
    total_high_q[1] <= part_high_q + extra_high_q + HIGH_WIDTH'(1);
  end

  // SATURATION
  assign total_i = {total_low_i[LOW_WIDTH] ? total_high_i[1] : total_high_i[0], total_low_i[LOW_WIDTH-1:0]};
  assign total_q = {total_low_q[LOW_WIDTH] ? total_high_q[1] : total_high_q[0], total_low_q[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    saturated_i <= saturate(total_i);
    saturated_q <= saturate(total_q);
  end

  function automatic logic [15:0] saturate(input logic signed [TOTAL_WIDTH-1:0] value);
    logic signed [TOTAL_WIDTH-1:0] shifted;
    shifted = value >>> 4;
    if (shifted > TOTAL_WIDTH'(32767)) begin
      return 16'h7FFF;
    end else if (shifted < -TOTAL_WIDTH'(32768)) begin
      return 16'h8000;
    end else begin
      return 16'(shifted);
    end
  endfunction

  // DAC REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dac_i <= '0;
      dac_q <= '0;
    end else if (saturated_valid) begin
      dac_i <= saturated_i;
      dac_q <= saturated_q;
    end
  end

endmodule
