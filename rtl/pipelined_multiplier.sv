// Signed multiplier with a carry-save first stage and a final sum stage.
module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  // The narrower operand is recoded into radix-4 digits, and the wider one
  // is multiplied by each digit. Ties recode b. The first stage ends in
  // carry-save form, so the second stage holds the only carry chain.
  localparam bit RECODE_A = A_WIDTH < B_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int RECODED_WIDTH = RECODE_A ? A_WIDTH : B_WIDTH;
  localparam int DIGITS = (RECODED_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;             // one row per digit and one of increments
  localparam int LEVELS = levels(ROWS);

  // Rows left after a number of levels of 3:2 compression.
  function automatic int remaining(int rows, int level);
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int levels(int rows);
    int count;
    count = 0;
    while (remaining(rows, count) > 2) begin
      count++;
    end
    return count;
  endfunction

  logic [WIDTH-1:0]              multiplicand;  // sign-extended to the product width
  logic [2*DIGITS:0]             recoded;       // with a zero below and sign bits above
  logic [DIGITS-1:0]             negative;
  logic [WIDTH-1:0]              rows [ROWS];
  logic [WIDTH-1:0]              sum_row;
  logic [WIDTH-1:1]              carry_row;     // bit 0 of a carry row is always 0

  // OPERANDS
  // The carry-save tree needs three rows, so two digits at least.
  if (DIGITS < 2) begin : g_too_narrow
    $error("pipelined_multiplier: both operands must be 3 bits wide or more");
  end

  if (RECODE_A) begin : g_recode_a
    assign multiplicand = WIDTH'(b);
    assign recoded = {{(2*DIGITS-A_WIDTH){a[A_WIDTH-1]}}, a, 1'b0};
  end else begin : g_recode_b
    assign multiplicand = WIDTH'(a);
    assign recoded = {{(2*DIGITS-B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  end

  // BOOTH ROWS
  // A negative digit enters as the complement of its multiple, and the one
  // that completes the negation is added in the last row.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       bits;
    logic             one;
    logic             two;
    logic [WIDTH-1:0] multiple;

    assign bits = recoded[2*digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b011) || (bits == 3'b100);
    assign negative[digit] = bits[2];
    assign multiple = one ? multiplicand : two ? multiplicand << 1 : '0;
    assign rows[digit] = (multiple ^ {WIDTH{negative[digit]}}) << (2 * digit);
  end

  always_comb begin
    rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[DIGITS][2*digit] = negative[digit];
    end
  end

  // CARRY-SAVE TREE
  // Each level turns every three rows into a sum row and a carry row, in
  // place. The sum of the rows modulo 2^WIDTH is the product, because the
  // product fits in WIDTH bits.
  function automatic logic [2*WIDTH-2:0] compress(logic [WIDTH-1:0] start [ROWS]);
    logic [WIDTH-1:0] level [ROWS];
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    int               count;
    int               groups;

    level = start;
    for (int step = 0; step < LEVELS; step++) begin
      count = remaining(ROWS, step);
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        x = level[3*group];
        y = level[3*group+1];
        z = level[3*group+2];
        level[2*group] = x ^ y ^ z;
        level[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        level[row-groups] = level[row];
      end
    end
    return {level[1][WIDTH-1:1], level[0]};
  endfunction

  always_ff @(posedge clk) begin
    {carry_row, sum_row} <= compress(rows);
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= sum_row + {carry_row, 1'b0};
  end

endmodule
