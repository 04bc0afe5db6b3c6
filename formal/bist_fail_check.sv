// Check that no partition's bist_fail is taken while it holds its reset value.
module bist_fail_check
  import cascavel_pkg::*;
(
  input  logic                  clk,
  input  logic [PARTITIONS-1:0] partition_reset_n,  // rst_q
  input  logic [PARTITIONS-1:0] part_bist_done
);

  // A partition's bist_fail holds its reset value in the cycle after one in
  // which rst_q was low. The flags start set, as after such a cycle.
  logic [PARTITIONS-1:0] reset_seen = '0;
  logic [PARTITIONS-1:0] fail_from_reset = '1;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~partition_reset_n;
    fail_from_reset <= ~partition_reset_n;
  end

  // bist_control reads part_bist_fail only in the cycle in which it takes
  // the result, which needs every partition's bist_done.
  always_comb begin
    if (&reset_seen && &part_bist_done)
      assert (fail_from_reset == '0);
  end

endmodule

bind cascavel bist_fail_check u_bist_fail_check (
  .clk               (core_clk),
  .partition_reset_n ({u_part_ne.rst_q, u_part_nw.rst_q, u_part_se.rst_q, u_part_sw.rst_q}),
  .part_bist_done    (part_bist_done)
);
