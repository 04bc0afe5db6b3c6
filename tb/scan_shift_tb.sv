// Scan shift testbench of a netlist, checked against its level's chain order file.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "taps.svh"

`ifdef SCAN_PARTITION
  localparam int PORTS = 6;
`else
  localparam int PORTS = 32;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA = 256;                 // shifts past the longest chain
  localparam int WINDOW = 32;                 // last shifts with every element checked
  localparam int CYCLES = LONGEST + EXTRA;
  localparam int REPORTS = 5;                 // mismatches printed per chain

  typedef struct packed {
    logic valid;
    logic [13:0] elements;
    logic [15:0] flops;
    logic inversion;
  } chain_t;

  typedef struct packed {
    logic [7:0] chain;
    logic [22:0] index;
    logic inversion;
  } tap_t;

  logic core_clk = 1'b0;
  logic test_mode;
  logic scan_en;
  logic [PORTS-1:0] scan_in;
  wire [PORTS-1:0] scan_out;

  // DEVICE
`ifdef SCAN_PARTITION
  echo_partition dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_start      (1'b0),
    .cfg_run         (1'b0),
    .cfg_code_length (12'd0),
    .code_req        (1'b0),
    .code_write      (1'b0),
    .code_lane       (2'd0),
    .code_addr       (8'd0),
    .code_wdata      (64'd0),
    .param_valid     (1'b0),
    .param_target    (5'd0),
    .param_step      (32'd0),
    .param_delay     (12'd0),
    .param_gain      (16'd0),
    .param_phase     (16'd0),
    .pulse_start     (1'b0),
    .pulse_commit    (1'b0)
  );
`else
  // The TAP is held in reset, which keeps the BIST control register clear.
  cascavel dut (
    .core_clk      (core_clk),
    .axi_clk       (1'b0),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .trigger       (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (1'b0)
  );
`endif

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // EXPECTATIONS
  chain_t chains [CHAIN_COUNT];
  tap_t taps [TAP_COUNT];
  bit [CYCLES-1:0] pattern [PORTS];

  int compared [PORTS];
  int unknown [PORTS];
  int mismatched [PORTS];
  int tap_mismatched [PORTS];
  int failures;

  task automatic check_outputs(int shifts);
    for (int chain = 0; chain < PORTS; chain++) begin
      int latency;
      logic expected;
      latency = chains[chain].flops;
      if (shifts < latency) continue;
      expected = pattern[chain][shifts - latency] ^ chains[chain].inversion;
      compared[chain]++;
      if ($isunknown(scan_out[chain])) begin
        if (unknown[chain] < REPORTS) $display("chain %0d: scan_out is %b after %0d shifts", chain, scan_out[chain], shifts);
        unknown[chain]++;
      end else if (scan_out[chain] !== expected) begin
        if (mismatched[chain] < REPORTS) $display("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain], shifts, expected);
        mismatched[chain]++;
      end
    end
  endtask

  // Each element holds the bit shifted in as many shifts ago as there are
  // flops from scan_in up to it, complemented where the order file says so.
  task automatic check_taps(int shifts);
    for (int number = 0; number < TAP_COUNT; number++) begin
      tap_t entry;
      logic expected;
      entry = taps[number];
      expected = pattern[entry.chain][shifts - entry.index] ^ entry.inversion;
      if (tap[number] !== expected) begin
        if (tap_mismatched[entry.chain] < REPORTS) $display("chain %0d: element %0d of the tap list is %b after %0d shifts, expected %b", entry.chain, number, tap[number], shifts, expected);
        tap_mismatched[entry.chain]++;
      end
    end
  endtask

  // SHIFT
  initial begin
    string chain_table;
    string tap_table;

    if (!$value$plusargs("chain_table=%s", chain_table) || !$value$plusargs("tap_table=%s", tap_table))
      $fatal(1, "+chain_table= and +tap_table= are needed");
    $readmemh(chain_table, chains);
    $readmemh(tap_table, taps);

    if (CHAIN_COUNT != PORTS) begin
      $display("the order file has %0d chains for %0d scan ports", CHAIN_COUNT, PORTS);
      failures++;
    end
    for (int chain = 0; chain < PORTS; chain++) begin
      if (chain >= CHAIN_COUNT || chains[chain].valid !== 1'b1) begin
        $display("chain %0d: not in the order file", chain);
        failures++;
      end
      for (int shift = 0; shift < CYCLES; shift++)
        pattern[chain][shift] = $urandom_range(1, 0);
    end

    test_mode = 1'b1;
    scan_en = 1'b1;

    // Outputs are sampled and inputs changed in the low phase, while every
    // lockup latch is open and shows the flop ahead of it.
    for (int shifts = 1; shifts <= CYCLES; shifts++) begin
      for (int chain = 0; chain < PORTS; chain++)
        scan_in[chain] = pattern[chain][shifts - 1];
      @(posedge core_clk);
      @(negedge core_clk);
      #(PERIOD_NS / 4);
      check_outputs(shifts);
      if (shifts > CYCLES - WINDOW)
        check_taps(shifts);
    end

    // RESULTS
    for (int chain = 0; chain < PORTS; chain++) begin
      if (chain >= CHAIN_COUNT) continue;
      $display("chain %2d: %0d elements, %0d flops, inversion %0d, %0d bits compared, %0d unknown, %0d wrong, %0d element mismatches",
               chain, chains[chain].elements, chains[chain].flops, chains[chain].inversion,
               compared[chain], unknown[chain], mismatched[chain], tap_mismatched[chain]);
      if (compared[chain] < EXTRA || unknown[chain] != 0 || mismatched[chain] != 0 || tap_mismatched[chain] != 0) begin
        $display("chain %0d FAIL", chain);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d scan shift failures", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
