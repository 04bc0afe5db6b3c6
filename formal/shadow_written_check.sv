// Check that a lane copies only shadow slots written since its partition's reset.
module shadow_written_check
  import cascavel_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,          // core_reset_n of the top

  // LOAD ENGINE AND PULSES
  input  logic                             run,
  input  logic                             run_rise,
  input  logic                             run_pending,
  input  logic                             run_load,
  input  logic                             load_busy,
  input  logic [$clog2(LOAD_CYCLES)-1:0]   count,
  input  logic                             read_active,
  input  logic [$clog2(TARGETS)-1:0]       read_index,

  // PARTITIONS AND LANES
  input  logic [PARTITIONS-1:0]            partition_reset_n, // rst_q
  input  logic [PARTITIONS-1:0][2:0]       commit_left,
  input  logic [PARTITIONS*LANES-1:0]      lane_param_write,
  input  logic [PARTITIONS*LANES-1:0][2:0] lane_param_slot,
  input  logic [PARTITIONS*LANES-1:0]      lane_commit,
  input  logic [PARTITIONS*LANES-1:0][2:0] lane_next_slot
);

  localparam int INDEX_BITS = $clog2(TARGETS);
  localparam int WRITE_DELAY = 13;                 // load count at which a target's write has landed, less its index

  // CHOSEN TARGET
  // One target, chosen freely at the start and kept, stands for all of them.
  logic [INDEX_BITS-1:0] chosen;
  int                    chosen_lane;
  logic [2:0]            chosen_slot;
  int                    chosen_partition;

  always_ff @(posedge clk)
    chosen <= chosen;

  always_comb
    assume (chosen < INDEX_BITS'(TARGETS));

  assign chosen_lane = int'(chosen) / SLOTS;
  assign chosen_slot = chosen[2:0];
  assign chosen_partition = int'(chosen) / PART_TARGETS;

  // RESET
  // A core reset counts once it has held for 8 cycles, which a random start
  // state alone cannot give, since the reset pipelines are shorter.
  logic [3:0] reset_cycles = '0;
  logic       settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      if (reset_cycles != 4'd8)
        reset_cycles <= reset_cycles + 4'd1;
      else
        settled <= 1'b1;
    end else begin
      reset_cycles <= '0;
    end
  end

  // WRITE OF THE CHOSEN SLOT
  logic written;

  always_ff @(posedge clk) begin
    if (!partition_reset_n[chosen_partition])
      written <= 1'b0;
    else if (lane_param_write[chosen_lane] && lane_param_slot[chosen_lane] == chosen_slot)
      written <= 1'b1;
  end

  // RUN LOAD
  logic run_load_done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      run_load_done <= 1'b0;
    else if (load_busy && run_load && count == $bits(count)'(LOAD_CYCLES - 1))
      run_load_done <= 1'b1;
  end

  // PROPERTY
  // The ring ignores commit while its lane is in reset.
  always_comb begin
    if (settled && partition_reset_n[chosen_partition] && lane_commit[chosen_lane] && lane_next_slot[chosen_lane] == chosen_slot)
      assert (written);
  end

  // LEMMAS
  // These hold in every state after a reset. With them the property is
  // inductive over the 40 cycles of the induction step.
  always_comb begin
    if (settled) begin
      if (read_active)
        assert (load_busy && count >= 4 && count < 100 && int'(read_index) == int'(count) - 4);
      if (load_busy && count >= 4 && count < 100)
        assert (read_active);
      if (run && !run_rise && !run_pending && !(load_busy && run_load))
        assert (run_load_done);
      if (reset_n && run_load_done)
        assert (written || !partition_reset_n[chosen_partition]);
      if (reset_n && load_busy && run_load && int'(count) >= int'(chosen) + WRITE_DELAY)
        assert (written || !partition_reset_n[chosen_partition]);
      if (partition_reset_n[chosen_partition] && commit_left[chosen_partition] != '0)
        assert (written);
    end
  end

endmodule

// Lane g of the port lists is lane g % 3 of partition g / 3, numbered sw, se,
// nw, ne, as in the target numbering. The lists are written for three lanes.
`define LANE_LIST(signal) { \
  u_part_ne.g_lane[2].u_lane.signal, u_part_ne.g_lane[1].u_lane.signal, u_part_ne.g_lane[0].u_lane.signal, \
  u_part_nw.g_lane[2].u_lane.signal, u_part_nw.g_lane[1].u_lane.signal, u_part_nw.g_lane[0].u_lane.signal, \
  u_part_se.g_lane[2].u_lane.signal, u_part_se.g_lane[1].u_lane.signal, u_part_se.g_lane[0].u_lane.signal, \
  u_part_sw.g_lane[2].u_lane.signal, u_part_sw.g_lane[1].u_lane.signal, u_part_sw.g_lane[0].u_lane.signal}

`define PARTITION_LIST(signal) {u_part_ne.signal, u_part_nw.signal, u_part_se.signal, u_part_sw.signal}

bind cascavel shadow_written_check u_shadow_written_check (
  .clk               (core_clk),
  .reset_n           (core_reset_n),
  .run               (run),
  .run_rise          (run_rise),
  .run_pending       (u_param_engine.run_pending),
  .run_load          (u_param_engine.run_load),
  .load_busy         (u_param_engine.load_busy),
  .count             (u_param_engine.count),
  .read_active       (u_param_engine.read_active),
  .read_index        (u_param_engine.read_index),
  .partition_reset_n (`PARTITION_LIST(rst_q)),
  .commit_left       (`PARTITION_LIST(u_timer.commit_left)),
  .lane_param_write  (`LANE_LIST(param_write)),
  .lane_param_slot   (`LANE_LIST(param_slot)),
  .lane_commit       (`LANE_LIST(commit)),
  .lane_next_slot    (`LANE_LIST(next_slot))
);
