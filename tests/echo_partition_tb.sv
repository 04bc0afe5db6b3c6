// Bench of the partition at its own pins, for the shadow sets and bist_fail around resets.
`timescale 1ns/1ps

module echo_partition_tb;
  import cascavel_pkg::*;

  localparam logic [7:0] CODE_BYTE = 8'h80;    // theta 0x200: cosine -QUARTER_SINE[255], sine -QUARTER_SINE[0]
  localparam int SAMPLES = 24;

  // CLOCK AND PINS
  real period;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic                        pulse_start = 1'b0;
  logic                        pulse_commit = 1'b0;
  logic                        cfg_run = 1'b0;
  logic [11:0]                 cfg_code_length = 12'd2048;
  logic                        param_valid = 1'b0;
  logic [TARGET_BITS-1:0]      param_target = '0;
  logic [11:0]                 param_delay = '0;
  logic [31:0]                 param_step = '0;
  logic [15:0]                 param_gain = '0;
  logic [15:0]                 param_phase = '0;
  logic                        code_req = 1'b0;
  logic                        code_write = 1'b0;
  logic [LANE_BITS-1:0]        code_lane = '0;
  logic [7:0]                  code_addr = '0;
  logic [63:0]                 code_wdata = '0;
  logic                        code_rvalid;
  logic [63:0]                 code_rdata;
  logic                        bist_start = 1'b0;
  logic                        bist_done;
  logic [LANES-1:0]            bist_fail;
  logic                        sum_valid;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #(period / 2.0) core_clk = !core_clk;

  // CHECKS
  int errors = 0;
  int cycle = 0;
  bit fail_checked = 1'b0;

  task automatic error(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // No BIST runs here, so bist_fail stays 0 in every cycle after the first reset, resets included.
  always @(posedge core_clk) begin
    cycle++;
    if (fail_checked && bist_fail !== '0)
      error($sformatf("bist_fail is %b without a BIST run", bist_fail));
  end

  // Sums of the current pulse, in order.
  logic signed [SUM_WIDTH-1:0] sums_i [$];
  logic signed [SUM_WIDTH-1:0] sums_q [$];

  always @(posedge core_clk) begin
    if (sum_valid === 1'b1) begin
      sums_i.push_back(sum_i);
      sums_q.push_back(sum_q);
    end
  end

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(period / 4.0);
  endtask

  task automatic reset_partition();
    core_rst_n = 1'b0;
    wait_cycles(16);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic write_code(input int lane, input int address, input logic [63:0] data);
    code_req = 1'b1;
    code_write = 1'b1;
    code_lane = LANE_BITS'(lane);
    code_addr = 8'(address);
    code_wdata = data;
    wait_cycles(1);
    code_req = 1'b0;
    code_write = 1'b0;
    wait_cycles(3);
  endtask

  task automatic write_target(input int lane, input int slot, input logic [15:0] gain);
    param_valid = 1'b1;
    param_target = TARGET_BITS'(8 * lane + slot);
    param_delay = '0;
    param_step = '0;
    param_gain = gain;
    param_phase = '0;
    wait_cycles(1);
    param_valid = 1'b0;
    param_gain = '0;
  endtask

  // A pulse that commits the shadow sets, then SAMPLES sums.
  task automatic play_pulse();
    sums_i.delete();
    sums_q.delete();
    cfg_run = 1'b1;
    wait_cycles(2);
    pulse_start = 1'b1;
    pulse_commit = 1'b1;
    wait_cycles(1);
    pulse_start = 1'b0;
    pulse_commit = 1'b0;
    wait_cycles(8 * SAMPLES + 2 * PART_LATENCY);
    cfg_run = 1'b0;
    wait_cycles(40);
    if (sums_i.size() < SAMPLES)
      error($sformatf("%0d sums in a pulse, expected at least %0d", sums_i.size(), SAMPLES));
  endtask

  // Every sum from the third on is the expected one. The first two may hold
  // passes of the set before the commit, which is silent here.
  task automatic expect_sums(input string what, input logic signed [SUM_WIDTH-1:0] value_i,
                             input logic signed [SUM_WIDTH-1:0] value_q);
    for (int sample = 0; sample < sums_i.size(); sample++) begin
      if (sample >= 2 && (sums_i[sample] !== value_i || sums_q[sample] !== value_q))
        error($sformatf("%s: sample %0d is %0d %0d, expected %0d %0d", what, sample, sums_i[sample], sums_q[sample],
                        value_i, value_q));
      if (sample < 2 && (sums_i[sample] !== value_i || sums_q[sample] !== value_q) && (sums_i[sample] !== '0 || sums_q[sample] !== '0))
        error($sformatf("%s: sample %0d is %0d %0d, expected %0d %0d or silence", what, sample, sums_i[sample],
                        sums_q[sample], value_i, value_q));
    end
  endtask

  // One target's contribution to a sum, as the lane forms it.
  function automatic logic signed [SUM_WIDTH-1:0] contribution(input logic [10:0] magnitude, input logic [15:0] gain);
    logic signed [27:0] product;
    product = 28'(-$signed({1'b0, magnitude})) * $signed({12'd0, gain});
    return SUM_WIDTH'($signed(14'(product >>> 14)));
  endfunction

  // RUN
  logic signed [SUM_WIDTH-1:0] one_target_i;
  logic signed [SUM_WIDTH-1:0] one_target_q;
  logic [15:0]                 gain;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    fork
      begin
        #(period * 20000);
        error("watchdog: still running after 20000 core cycles");
        $display("BENCH FAIL with %0d errors", errors);
        $fatal(1, "watchdog");
      end
    join_none

    gain = 16'hF00F;
    one_target_i = contribution(cascavel_sine_pkg::QUARTER_SINE[8'hFF], gain);
    one_target_q = contribution(cascavel_sine_pkg::QUARTER_SINE[8'h00], gain);

    reset_partition();
    fail_checked = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      for (int address = 0; address < 4; address++)
        write_code(lane, address, {8{CODE_BYTE}});

    // Reset values: a commit with no load after a reset plays a silent set.
    reset_partition();
    play_pulse();
    expect_sums("reset set", '0, '0);

    // A loaded set does not survive a reset.
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        write_target(lane, slot, gain);
    reset_partition();
    play_pulse();
    expect_sums("set loaded before a reset", '0, '0);

    // Each slot keeps its write through later writes to other slots, in any order.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        reset_partition();
        write_target(lane, slot, gain);
        for (int other = 0; other < SLOTS; other++)
          if (other != slot)
            write_target(lane, other, 16'h0000);
        play_pulse();
        expect_sums($sformatf("lane %0d slot %0d written first", lane, slot), one_target_i, one_target_q);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
