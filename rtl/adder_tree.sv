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
  logic                          total_valid;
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
  always_ff @(posedge clk) begin
    pair_i[0] <= PAIR_WIDTH'(input_i[0]) + PAIR_WIDTH'(input_i[1]);
    pair_i[1] <= PAIR_WIDTH'(input_i[2]) + PAIR_WIDTH'(input_i[3]);
    pair_q[0] <= PAIR_WIDTH'(input_q[0]) + PAIR_WIDTH'(input_q[1]);
    pair_q[1] <= PAIR_WIDTH'(input_q[2]) + PAIR_WIDTH'(input_q[3]);
  end

  // PARTITION TOTAL, CLUTTER AND NOISE
  // Both sources enter at 16 times their value, so the rounding constant 8
  // fills the empty low bits without an adder.
  always_ff @(posedge clk) begin
    part_total_i <= PART_WIDTH'(pair_i[0]) + PART_WIDTH'(pair_i[1]);
    part_total_q <= PART_WIDTH'(pair_q[0]) + PART_WIDTH'(pair_q[1]);
    extra_i <= {17'(clutter_i) + 17'(noise_i), 4'b1000};
    extra_q <= {17'(clutter_q) + 17'(noise_q), 4'b1000};
  end

  // TOTAL
  always_ff @(posedge clk) begin
    total_i <= TOTAL_WIDTH'(part_total_i) + TOTAL_WIDTH'(extra_i);
    total_q <= TOTAL_WIDTH'(part_total_q) + TOTAL_WIDTH'(extra_q);
  end

  // SATURATION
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
