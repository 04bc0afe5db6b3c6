// Top-level testbench of cascavel, replaying the reference model's vectors and running the directed checks.
`timescale 1ns/1ps

module cascavel_tb;

  import cascavel_pkg::*;

  // PORTS
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic trigger;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic dac_valid;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  cascavel dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .trigger       (trigger),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] CODE_LENGTH = 16'h000C;
  localparam logic [15:0] SCAN_STEP = 16'h0010;
  localparam logic [15:0] SCAN_POS = 16'h0014;
  localparam logic [15:0] CLUTTER_A1 = 16'h0018;
  localparam logic [15:0] CLUTTER_A2 = 16'h001C;
  localparam logic [15:0] NOISE_LEVEL = 16'h0020;
  localparam logic [15:0] TARGET_TABLE = 16'h1000;
  localparam logic [15:0] ANTENNA_TABLE = 16'h2000;
  localparam logic [15:0] CLUTTER_PROFILE = 16'h4000;
  localparam logic [15:0] CODE_MEMORY = 16'h8000;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] BANK = 32'h2;
  localparam logic [31:0] CLUTTER_EN = 32'h4;
  localparam logic [31:0] NOISE_EN = 32'h8;
  localparam logic [31:0] LOAD_BUSY = 32'h1;
  localparam logic [31:0] LATCHED_BANK = 32'h2;
  localparam logic [31:0] OVERRUN = 32'h4;
  localparam logic [31:0] CORE_RESET = 32'h8;

  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int ABORTED = 4;                       // an AXI reset cut the access off
  localparam int TIMED_OUT = 5;

  // TIMING
  localparam int LOAD_LENGTH = 32 * LANES + 32;
  localparam int SAMPLE_LATENCY = 32;               // T to dac_valid of sample 0
  localparam int WINDOW_START = 5;                  // T to the first cycle of window 0
  localparam int PULSE_BOUNDARY = 25;               // samples of the old pulse leave by T + 24
  localparam int STOP_QUIET = 40;                   // stop to the end of dac_valid
  localparam int STOP_SURE = 16;                    // stop to the last sample that must still come
  localparam int RESET_GRACE = 4;                   // core reset assertion to cleared DAC outputs
  localparam int CORE_RESET_MINIMUM = 16;           // core cycles
  localparam int AXI_RESET_MINIMUM = 8;             // AXI cycles
  localparam int STATUS_DELAY = 8;                  // AXI cycles for CORE_RESET to follow the pin
  localparam int RUN_CLEAR_WAIT = 40;
  localparam int CLUTTER_ACCESS_LIMIT = 16;
  localparam int LATENCY_LIMIT = 40;
  localparam int BIST_CYCLE_LIMIT = 20000;
  localparam int STATUS_BITS = 4 * LANES + 5;
  localparam int NEVER = 32'h3FFF_FFFF;

  // RUN SETTINGS
  real period;                                      // core clock in ns
  string test_name;
  string case_name;
  int unsigned seed;
  int unsigned random_state;

  // CLOCKS AND CYCLE COUNT
  int cycle;                                        // core_clk edges counted from R
  bit tck_enable;

  // RESULTS
  int error_count;
  bit monitor_on;

  // ERRORS
  function automatic void error(input string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic start_watchdog(input int cycles);
    fork
      begin
        #(period * cycles);
        error($sformatf("watchdog: %s still running after %0d core cycles", test_name, cycles));
        finish_run();
      end
    join_none
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // Sub-cycle fraction away from the edges.
  function automatic real random_phase();
    return 0.05 + 0.9 * real'(random_next() % 1000) / 1000.0;
  endfunction

  // CLOCK GENERATION
  // Both clocks come from one process so their edges share a time step, and axi_clk rises with every even edge.
  task automatic run_clocks();
    forever begin
      #(period / 2);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = ~cycle[0];
      #(period / 2);
      core_clk = 1'b0;
    end
  endtask

  // TCK keeps a fixed 0.37 ns offset from the core grid, and stops low.
  task automatic run_tck();
    forever begin
      wait (tck_enable);
      @(posedge core_clk);
      #0.37;
      while (tck_enable) begin
        #10.0;
        tck = 1'b1;
        #10.0;
        tck = 1'b0;
      end
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  `include "tb/bench_axi.svh"
  `include "tb/bench_tap.svh"
  `include "tb/bench_dac.svh"
  `include "tb/bench_scene.svh"
  `include "tb/bench_vectors.svh"
  `include "tb/bench_runs.svh"
  `include "tb/bench_resets.svh"

  // RESET SEQUENCE
  // core_rst_n is released between edges -1 and 0, so edge 0 is R.
  task automatic power_up(input bit release_tap);
    wait_cycle(-16);
    #(period / 2);
    axi_rst_n = 1'b1;
    if (release_tap) trst_n = 1'b1;
    wait_cycle(-1);
    #(period / 2);
    core_rst_n = 1'b1;
    wait_cycle(0);
    monitor_on = 1'b1;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;

    error_count = 0;
    monitor_on = 1'b0;
    cycle = -41;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    tck = 1'b0;
    tck_enable = 1'b1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
    trigger = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_init();
    tap_init();
    dac_init();

    fork
      run_clocks();
      run_tck();
      axi_sampler();
      axi_master_reset();
      axi_server();
      tap_server();
      dac_monitor();
      tap_pin_monitor();
    join_none

    // Resets fall just after time 0, before the first edge, so that asynchronous clears see an edge from
    // any start state.
    #(period / 8);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;

    case (test_name)
      "workload", "ring_phase", "bank", "clutter": run_vectors(case_name == "" ? test_name : case_name);
      "vectors": run_vectors(case_name);
      "latency": run_latency();
      "bist": run_bist();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "tap_reset": run_tap_reset();
      "all_resets": run_all_resets();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
