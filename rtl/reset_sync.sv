// Reset synchroniser with asynchronous assertion and two plain stages behind it.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_early_n                     // one stage ahead, for port handshakes only
);

  logic [1:0] release_stage;
  logic       released_n;
  logic [1:0] plain_stage;

  // ASYNCHRONOUS ASSERTION
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stage <= '0;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Scan holds the reset pin steady, so test mode passes it straight on.
  assign released_n = test_mode ? reset_in_n : release_stage[1];

  // PLAIN STAGES
  // Every synchronous reset and clock-gate reset term is taken from here, so
  // no asynchronous edge reaches a synchronously reset flop or a memory enable.
  always_ff @(posedge clk) begin
    plain_stage <= {plain_stage[0], released_n};
  end

  assign reset_out_n = plain_stage[1];
  assign reset_early_n = plain_stage[0];

endmodule
