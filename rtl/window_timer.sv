// Ring index, accumulation windows and sample counter shared by the lanes of a partition.
module window_timer
  import cascavel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic                   pulse_start,
  input  logic                   pulse_commit,
  input  logic                   bist_active,

  output logic [2:0]             ring_index,       // slot at the ring's head
  output logic                   commit,           // head loads its next slot from the shadow set
  output logic [SAMPLE_BITS-1:0] sample,
  output logic                   read_valid,       // head pass of the previous cycle is in a window
  output logic                   accumulate_first, // contribution of a window's first pass
  output logic                   window_done,      // lane sums are complete
  output logic                   gate_enable
);

  localparam int FIRST_DELAY = 9;    // head pass to its contribution at the accumulator
  localparam int DONE_DELAY = 10;    // last pass of a window to its complete lane sum

  // RING INDEX
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_index <= '0;
    else
      ring_index <= ring_index + 3'd1;
  end

  // WINDOWS AND SAMPLE COUNTER
  logic       active;
  logic [2:0] position;
  logic       pass_first;
  logic       pass_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      sample <= '0;
    end else if (pulse_start && run) begin
      active <= 1'b1;
      position <= '0;
      sample <= '0;
    end else if (!run) begin
      active <= 1'b0;
    end else if (active) begin
      position <= position + 3'd1;
      if (position == 3'd7 && sample != '1)
        sample <= sample + 1'b1;
    end
  end

  assign pass_first = active && (position == 3'd0);
  assign pass_last = active && (position == 3'd7);

  // SHADOW COMMIT
  // The head register loads one slot ahead, so the commit starts in the pulse_start cycle itself.
  logic       start_commit;
  logic [2:0] commit_left;

  assign start_commit = pulse_start && pulse_commit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_left <= '0;
    else if (start_commit)
      commit_left <= 3'd7;
    else if (commit_left != '0)
      commit_left <= commit_left - 3'd1;
  end

  assign commit = start_commit || (commit_left != '0);

  // PASS FLAGS
  logic [FIRST_DELAY-1:0] first_line;
  logic [DONE_DELAY-1:0]  done_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      first_line <= '0;
      done_line <= '0;
    end else begin
      read_valid <= active;
      first_line <= {first_line[FIRST_DELAY-2:0], pass_first};
      done_line <= {done_line[DONE_DELAY-2:0], pass_last};
    end
  end

  assign accumulate_first = first_line[FIRST_DELAY-1];
  assign window_done = done_line[DONE_DELAY-1];

  // LANE CLOCK ENABLE
  // A pass keeps the lane datapath clocked until its lane sum is taken, so a window that ends as run falls still completes.
  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain <= '0;
    else if (active)
      drain <= 4'(DONE_DELAY);
    else if (drain != '0)
      drain <= drain - 4'd1;
  end

  assign gate_enable = !rst_n || bist_active || active || (drain != '0);

endmodule
