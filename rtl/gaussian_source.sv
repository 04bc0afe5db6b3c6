// Xorshift generator whose byte sum approximates a Gaussian draw.
module gaussian_source #(
  parameter logic [31:0] SEED = 32'h2545F491
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               advance,
  output logic signed [10:0] draw                  // the value that the next advance takes
);

  logic [31:0]        state;
  logic [31:0]        shifted_left;
  logic [31:0]        shifted_right;
  logic [31:0]        next_state;
  logic [9:0]         byte_sum;

  // XORSHIFT STEP
  assign shifted_left = state ^ (state << 13);
  assign shifted_right = shifted_left ^ (shifted_left >> 17);
  assign next_state = shifted_right ^ (shifted_right << 5);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SEED;
    end else if (advance) begin
      state <= next_state;
    end
  end

  // BYTE SUM
  assign byte_sum = 10'(next_state[7:0]) + 10'(next_state[15:8]) + 10'(next_state[23:16]) + 10'(next_state[31:24]);

  always_ff @(posedge clk) begin
    draw <= $signed({1'b0, byte_sum}) - 11'sd510;
  end

endmodule
