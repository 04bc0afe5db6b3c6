// Four-state reset check of the echo partition, with playback off and then on.
`timescale 1ns/1ps

module reset_check_partition_tb;

  import cascavel_pkg::*;

  // PORTS
  logic                        core_clk;
  logic                        core_rst_n;
  logic                        pulse_start;
  logic                        pulse_commit;
  logic                        cfg_run;
  logic [11:0]                 cfg_code_length;
  logic                        param_valid;
  logic [TARGET_BITS-1:0]      param_target;
  logic [11:0]                 param_delay;
  logic [31:0]                 param_step;
  logic [15:0]                 param_gain;
  logic [15:0]                 param_phase;
  logic                        code_req;
  logic                        code_write;
  logic [LANE_BITS-1:0]        code_lane;
  logic [7:0]                  code_addr;
  logic [63:0]                 code_wdata;
  logic                        code_rvalid;
  logic [63:0]                 code_rdata;
  logic                        bist_start;
  logic                        bist_done;
  logic [LANES-1:0]            bist_fail;
  logic                        sum_valid;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic                        scan_en;
  logic                        test_mode;
  logic [PART_CHAINS-1:0]      scan_in;
  logic [PART_CHAINS-1:0]      scan_out;

  echo_partition dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pulse_start     (pulse_start),
    .pulse_commit    (pulse_commit),
    .cfg_run         (cfg_run),
    .cfg_code_length (cfg_code_length),
    .param_valid     (param_valid),
    .param_target    (param_target),
    .param_delay     (param_delay),
    .param_step      (param_step),
    .param_gain      (param_gain),
    .param_phase     (param_phase),
    .code_req        (code_req),
    .code_write      (code_write),
    .code_lane       (code_lane),
    .code_addr       (code_addr),
    .code_wdata      (code_wdata),
    .code_rvalid     (code_rvalid),
    .code_rdata      (code_rdata),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // TIMING
  // The reset pin is registered once inside, and the control outputs leave
  // registers that it clears, so they are known two edges after assertion.
  // The sums pass the lane pipeline from the input register to the output
  // register, PART_LATENCY + 1 edges, and must be known after that. Both
  // fall inside the 16-cycle reset, so every output is known at release.
  localparam int RESET_CYCLES = 16;
  localparam int CONTROL_KNOWN = 2;
  localparam int DATA_KNOWN = PART_LATENCY + 1;
  localparam int PLAYBACK_OFF_CYCLES = 300;
  localparam int CODE_LENGTH = 16;
  localparam int CODE_WORDS = CODE_LENGTH / 8;
  localparam int WINDOWS = 24;                      // beyond CODE_LENGTH, so unwritten code words are read too
  localparam int SUM_DELAY = 22;                    // pulse_start register to the first sum_valid
  localparam int STOP_CYCLES = 100;

  // CLOCK AND CYCLE COUNT
  int cycle;                                        // core_clk edges since time 0

  initial begin
    core_clk = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      core_clk = 1'b1;
      cycle = cycle + 1;
      #0.5;
      core_clk = 1'b0;
    end
  end

  // Inputs change a quarter period after an edge.
  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge core_clk);
    #0.25;
  endtask

  // RESULTS
  int error_count;
  int first_unknown_control;
  int first_unknown_data;
  string phase;

  function automatic string cycle_or_none(input int value);
    return value == 0 ? "none" : $sformatf("%0d", value);
  endfunction

  function automatic void error(input string message);
    error_count++;
    if (error_count <= 20)
      $display("RESET CHECK ERROR cycle %0d (%s): %s", cycle, phase, message);
  endfunction

  // KNOWN OUTPUTS
  always @(negedge core_clk) begin
    if (cycle >= CONTROL_KNOWN && $isunknown({sum_valid, code_rvalid, bist_done, bist_fail})) begin
      if (first_unknown_control == 0)
        first_unknown_control = cycle;
      error($sformatf("control output unknown: sum_valid %b code_rvalid %b bist_done %b bist_fail %b",
                      sum_valid, code_rvalid, bist_done, bist_fail));
    end
    if (cycle >= DATA_KNOWN && $isunknown({sum_i, sum_q})) begin
      if (first_unknown_data == 0)
        first_unknown_data = cycle;
      error($sformatf("sum unknown: sum_i %h sum_q %h", sum_i, sum_q));
    end
    if (code_rvalid === 1'b1 && $isunknown(code_rdata))
      error($sformatf("code read data unknown: %h", code_rdata));
  end

  // SUM MONITOR
  int sum_count;
  int first_sum_cycle;
  bit sum_nonzero;

  always @(negedge core_clk) begin
    if (sum_valid === 1'b1) begin
      sum_count++;
      if (first_sum_cycle == 0)
        first_sum_cycle = cycle;
      if (sum_i !== '0 || sum_q !== '0)
        sum_nonzero = 1'b1;
    end
  end

  // CODE READ MONITOR
  int read_request_cycle;
  logic [63:0] read_expected;
  int read_count;

  always @(negedge core_clk) begin
    if (code_rvalid === 1'b1) begin
      read_count++;
      if (cycle != read_request_cycle + CODE_READ_LATENCY)
        error($sformatf("code_rvalid %0d cycles after the request, expected %0d", cycle - read_request_cycle,
                        CODE_READ_LATENCY));
      if (code_rdata !== read_expected)
        error($sformatf("code read data %h, expected %h", code_rdata, read_expected));
    end
  end

  // STIMULUS HELPERS
  function automatic logic [63:0] code_word(input int lane, input int word);
    return {16'(lane * 4 + word + 1), 16'h5A3C ^ 16'(word * 97), 16'h0F1E + 16'(lane), 16'hC0DE - 16'(word)};
  endfunction

  task automatic code_access(input bit write, input int lane, input int word);
    code_req = 1'b1;
    code_write = write;
    code_lane = LANE_BITS'(lane);
    code_addr = 8'(word);
    code_wdata = code_word(lane, word);
    read_request_cycle = cycle;
    read_expected = code_word(lane, word);
    next_cycle();
    code_req = 1'b0;
    next_cycle(3);
  endtask

  task automatic load_target(input int lane, input int slot);
    param_valid = 1'b1;
    param_target = TARGET_BITS'(lane * SLOTS + slot);
    param_delay = 12'(slot);
    param_step = 32'h0400_0000 * (slot + 1) + 32'h0001_2345 * lane;
    param_gain = 16'h2000 >> slot;
    param_phase = 16'h1000 * (lane + 1);
    next_cycle();
    param_valid = 1'b0;
  endtask

  // RUN
  int pulse_cycle;

  initial begin
    error_count = 0;
    first_unknown_control = 0;
    first_unknown_data = 0;
    sum_count = 0;
    first_sum_cycle = 0;
    sum_nonzero = 1'b0;
    read_count = 0;
    read_request_cycle = 0;
    phase = "reset";

    core_rst_n = 1'b0;
    pulse_start = 1'b0;
    pulse_commit = 1'b0;
    cfg_run = 1'b0;
    cfg_code_length = 12'(CODE_LENGTH);
    param_valid = 1'b0;
    param_target = '0;
    param_delay = '0;
    param_step = '0;
    param_gain = '0;
    param_phase = '0;
    code_req = 1'b0;
    code_write = 1'b0;
    code_lane = '0;
    code_addr = '0;
    code_wdata = '0;
    bist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // RESET
    next_cycle(RESET_CYCLES);
    core_rst_n = 1'b1;
    $display("reset released before edge %0d", cycle + 1);

    // PLAYBACK OFF
    phase = "playback off";
    next_cycle(20);
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < CODE_WORDS; word++)
        code_access(1'b1, lane, word);
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < CODE_WORDS; word++)
        code_access(1'b0, lane, word);
    if (read_count != LANES * CODE_WORDS)
      error($sformatf("%0d code reads answered, expected %0d", read_count, LANES * CODE_WORDS));
    while (cycle < RESET_CYCLES + PLAYBACK_OFF_CYCLES)
      next_cycle();
    if (sum_count != 0)
      error($sformatf("%0d sums with playback off", sum_count));

    // PLAYBACK ON
    phase = "playback on";
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 4; slot++)
        load_target(lane, slot);
    cfg_run = 1'b1;
    next_cycle(4);
    pulse_start = 1'b1;
    pulse_commit = 1'b1;
    pulse_cycle = cycle + 1;                        // the input register holds it after the next edge
    next_cycle();
    pulse_start = 1'b0;
    pulse_commit = 1'b0;
    next_cycle(SUM_DELAY + 8 * WINDOWS);
    if (first_sum_cycle != pulse_cycle + SUM_DELAY)
      error($sformatf("first sum in cycle %0d, expected %0d", first_sum_cycle, pulse_cycle + SUM_DELAY));
    if (sum_count < WINDOWS)
      error($sformatf("%0d sums in %0d windows", sum_count, WINDOWS));
    if (!sum_nonzero)
      error("every sum was zero, so the lane datapath was not exercised");

    // STOP
    phase = "stopped";
    cfg_run = 1'b0;
    next_cycle(STOP_CYCLES);

    $display("sums %0d, code reads %0d, first cycle with an unknown control output %s, with an unknown sum %s",
             sum_count, read_count, cycle_or_none(first_unknown_control), cycle_or_none(first_unknown_data));
    if (error_count == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL with %0d errors", error_count);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
