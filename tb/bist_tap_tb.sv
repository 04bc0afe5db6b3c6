// Memory BIST of the final netlists run through the TAP as a tester runs it.
`timescale 1ns/1ps

module bist_tap_tb;

  import cascavel_pkg::*;

  // PORTS
  logic              core_clk = 1'b0;
  logic              axi_clk = 1'b0;
  logic              core_rst_n;
  logic              axi_rst_n;
  logic              tck = 1'b0;
  logic              trst_n;
  logic              tms;
  logic              tdi;
  wire               tdo;
  logic              s_axi_awready;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  wire [15:0]        dac_i;
  wire [15:0]        dac_q;
  wire               dac_valid;
  wire [CHAINS-1:0]  scan_out;

  cascavel dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .trigger       (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // TAP CODES
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;
  localparam int STATUS_BITS = MEMS + 2;

  // CLOCKS
  // tck runs at 50 MHz from an offset that is not a multiple of the core
  // period, since it is asynchronous to the core clock.
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real TCK_OFFSET_NS = 7.3;
  localparam int CYCLE_LIMIT = 20000;
  localparam int DEFAULT_WAIT_TCK = 130;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD_NS / 2);
    forever #(CORE_PERIOD_NS) axi_clk = ~axi_clk;
  end

  initial begin
    #(TCK_OFFSET_NS);
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  int cycle;
  always @(posedge core_clk) cycle++;

  int errors;

  task automatic error(input string text);
    $display("ERROR: %s", text);
    errors++;
  endtask

  // TAP ACCESS
  // tms and tdi change on the falling edge of tck, and tdo, which the block
  // launches on the falling edge, is read at the rising one.
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int count);
    logic out;
    repeat (count) step(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle back to it. Capture happens at the third edge, and
  // its core cycle is kept.
  int capture_cycle;

  task automatic shift(input logic [63:0] data_in, input int width, output logic [63:0] data_out);
    logic out;
    data_out = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      step(bit_index == width - 1, data_in[bit_index], out);
      data_out[bit_index] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic out;
    logic [63:0] captured;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    shift({60'd0, code}, 4, captured);
    if (captured[3:0] !== IR_CAPTURE)
      error($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
  endtask

  task automatic data(input logic [63:0] data_in, input int width, output logic [63:0] data_out);
    logic out;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    capture_cycle = cycle;
    shift(data_in, width, data_out);
  endtask

  // trst_n is held low for one tck period with tms high, then the
  // controller is taken to Run-Test/Idle.
  task automatic reset_by_trst();
    logic out;
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    step(1'b0, 1'b0, out);
  endtask

  task automatic reset_by_tms();
    logic out;
    repeat (5) step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // CHECKS
  task automatic check_status(input logic [STATUS_BITS-1:0] status, input string when);
    logic [MEMS-1:0] fails;
    fails = status[STATUS_BITS-1:2];
    if ($isunknown(status)) begin
      error($sformatf("%s: status %b has unknown bits", when, status));
    end else if (status[0] !== 1'b1) begin
      error($sformatf("%s: status %b is not done", when, status));
    end else if (status[1] !== 1'b1 || fails != '0) begin
      error($sformatf("%s: status %b, done without pass", when, status));
      for (int memory = 0; memory < MEMS; memory++)
        if (fails[memory]) $display("%s: fail bit of memory %0d (status bit %0d)", when, memory, memory + 2);
    end
  endtask

  // The DAC outputs hold and dac_valid stays low while playback is stopped,
  // BIST or not.
  logic [31:0] dac_held;
  bit dac_watch;

  always @(posedge core_clk) begin
    if (dac_watch && (dac_valid !== 1'b0 || {dac_i, dac_q} !== dac_held))
      error($sformatf("DAC outputs changed during BIST: valid %b, i %h, q %h", dac_valid, dac_i, dac_q));
  end

  // STUCK READ BITS
  // +fault holds one read data bit of the target table and one of code
  // memory 10 (u_part_ne, lane 1) at 0, which the r1 elements must find.
  initial begin
    if ($test$plusargs("fault")) begin
      force dut.\u_target_table.u_macro .rd_out[17] = 1'b0;
      force dut.u_part_ne.\g_lane[1].u_lane.u_code_memory.u_macro .rd_out[42] = 1'b0;
    end
  end

  // SEQUENCES
  initial begin
    logic [63:0] shifted;
    logic [STATUS_BITS-1:0] status;
    int wait_tck;
    int start_cycle;
    int done_cycles;
    int polls;
    int first_cycle;
    int total_cycles;

    if (!$value$plusargs("wait_tck=%d", wait_tck))
      wait_tck = DEFAULT_WAIT_TCK;

    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    repeat (32) @(posedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    dac_held = {dac_i, dac_q};
    if ($isunknown(dac_held) || dac_valid !== 1'b0)
      error($sformatf("DAC outputs after reset: valid %b, i %h, q %h", dac_valid, dac_i, dac_q));
    dac_watch = 1'b1;

    // Start, then poll done with one-bit scans, every six tck cycles
    reset_by_trst();
    data(64'd0, 32, shifted);
    if (shifted[31:0] !== IDCODE_VALUE)
      error($sformatf("IDCODE %h, expected %h", shifted[31:0], IDCODE_VALUE));
    instruction(IR_BIST_CTRL);
    data(64'd1, 1, shifted);
    start_cycle = cycle;
    instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      data(64'd0, 1, shifted);
      polls++;
    end while (shifted[0] !== 1'b1 && cycle - start_cycle < CYCLE_LIMIT);
    done_cycles = capture_cycle - start_cycle;
    data(64'd0, STATUS_BITS, shifted);
    status = shifted[STATUS_BITS-1:0];
    check_status(status, "polled");
    $display("polled: done captured %0d core cycles after the start bit's update, %0d polls, status %b", done_cycles, polls, status);

    // Tester's sequence after a TAP reset by trst_n
    first_cycle = cycle;
    reset_by_trst();
    instruction(IR_BIST_CTRL);
    data(64'd1, 1, shifted);
    idle(wait_tck);
    instruction(IR_BIST_STATUS);
    data(64'd0, STATUS_BITS, shifted);
    total_cycles = cycle - first_cycle;
    status = shifted[STATUS_BITS-1:0];
    check_status(status, "trst_n sequence");
    $display("trst_n sequence: %0d tck cycles of wait, %0d core cycles in all, status %b", wait_tck, total_cycles, status);
    if (total_cycles > CYCLE_LIMIT) error($sformatf("trst_n sequence took %0d core cycles, over %0d", total_cycles, CYCLE_LIMIT));

    // The same after five tck cycles with tms high, which also clear the start bit
    first_cycle = cycle;
    reset_by_tms();
    instruction(IR_BIST_CTRL);
    data(64'd1, 1, shifted);
    idle(wait_tck);
    instruction(IR_BIST_STATUS);
    data(64'd0, STATUS_BITS, shifted);
    total_cycles = cycle - first_cycle;
    status = shifted[STATUS_BITS-1:0];
    check_status(status, "tms sequence");
    $display("tms sequence: %0d tck cycles of wait, %0d core cycles in all, status %b", wait_tck, total_cycles, status);
    if (total_cycles > CYCLE_LIMIT) error($sformatf("tms sequence took %0d core cycles, over %0d", total_cycles, CYCLE_LIMIT));

    dac_watch = 1'b0;
    if (errors != 0) begin
      $display("BIST TAP FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BIST TAP PASS");
    end
    $finish;
  end

endmodule
