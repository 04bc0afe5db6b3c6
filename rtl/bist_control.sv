// BIST data registers of the TAP and their crossing to the core clock.
module bist_control
  import cascavel_pkg::*;
(
  // TEST CLOCK SIDE
  input  logic                               tck,
  input  logic                               trst_n,
  input  logic                               tdi,
  input  logic                               test_logic_reset,
  input  logic                               capture_dr,
  input  logic                               shift_dr,
  input  logic                               update_dr,
  input  logic                               select_control,
  input  logic                               select_status,
  output logic                               control_tdo,
  output logic                               status_tdo,

  // CORE SIDE
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [PARTITIONS-1:0]              part_bist_done,
  input  logic [PARTITIONS-1:0][LANES-1:0]   part_bist_fail,
  input  logic [2:0]                         top_bist_done,      // target, antenna, profile
  input  logic [2:0]                         top_bist_fail,
  output logic                               bist_start,
  output logic [PARTITIONS-1:0]              part_bist_start,
  output logic                               bist_running
);

  localparam int STATUS_BITS = MEMS + 2;
  localparam int GUARD_CYCLES = 7;

  logic                    start_bit;
  logic                    control_shift;
  logic [STATUS_BITS-1:0]  status_shift;
  logic                    done_tck;
  logic [MEMS-1:0]         fail_qualified;

  logic                    start_sync;
  logic                    start_previous;
  logic                    start_rise;
  logic [2:0]              guard_count;
  logic                    all_done;
  logic                    done;
  logic [MEMS-1:0]         fail;

  // CONTROL REGISTER
  always_ff @(posedge tck) begin
    if (capture_dr && select_control) begin
      control_shift <= start_bit;
    end else if (shift_dr && select_control) begin
      control_shift <= tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_bit <= 1'b0;
    end else if (test_logic_reset) begin
      start_bit <= 1'b0;
    end else if (update_dr && select_control) begin
      start_bit <= control_shift;
    end
  end

  assign control_tdo = control_shift;

  // STATUS REGISTER
  // The fail bits are held steady once done is set, and they are captured
  // only behind the synchronised done.
  synchronizer u_done_sync (
    .clk      (tck),
    .data_in  (done),
    .data_out (done_tck)
  );

  assign fail_qualified = fail & {MEMS{done_tck}};

  always_ff @(posedge tck) begin
    if (capture_dr && select_status) begin
      status_shift <= {fail_qualified, done_tck && fail_qualified == '0, done_tck};
    end else if (shift_dr && select_status) begin
      status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
    end
  end

  assign status_tdo = status_shift[0];

  // START CROSSING
  synchronizer u_start_sync (
    .clk      (clk),
    .data_in  (start_bit),
    .data_out (start_sync)
  );

  // The previous value follows through reset, so a start bit left high
  // does not restart the BIST when the core reset ends.
  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start_rise = start_sync && !start_previous;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_start <= 1'b0;
      part_bist_start <= '0;
    end else begin
      bist_start <= start_rise;
      part_bist_start <= {PARTITIONS{start_rise}};
    end
  end

  // RESULT
  // The controllers' done bits still show the previous run for a few cycles
  // after a start, so they are read only after a guard time.
  assign all_done = &part_bist_done && &top_bist_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_running <= 1'b0;
      guard_count <= '0;
      done <= 1'b0;
      fail <= '0;
    end else if (start_rise) begin
      bist_running <= 1'b1;
      guard_count <= '0;
      done <= 1'b0;
      fail <= '0;
    end else if (bist_running) begin
      if (guard_count != 3'(GUARD_CYCLES)) begin
        guard_count <= guard_count + 3'd1;
      end else if (all_done) begin
        bist_running <= 1'b0;
        done <= 1'b1;
        fail <= {top_bist_fail, part_bist_fail};
      end
    end
  end

endmodule
