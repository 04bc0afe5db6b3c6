// Signed multiplier split into two half products and one sum stage.
module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0]             b_low;
  logic signed [HIGH_WIDTH-1:0]          b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]     low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]  high_product;
  logic signed [A_WIDTH+B_WIDTH-1:0]     high_shifted;
  logic signed [A_WIDTH+B_WIDTH-1:0]     low_extended;

  assign b_low = $signed({1'b0, b[LOW_WIDTH-1:0]});
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  // HALF PRODUCTS
  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  // SUM
  assign high_shifted = {high_product, {LOW_WIDTH{1'b0}}};
  assign low_extended = (A_WIDTH+B_WIDTH)'(low_product);

  always_ff @(posedge clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
