// Entry to and exit from test mode on the top netlist, with resets asserted across each change.
`timescale 1ns/1ps

module test_mode_check_tb;

  import cascavel_pkg::*;

  // PORTS
  logic              core_clk;
  logic              axi_clk;
  logic              core_rst_n;
  logic              axi_rst_n;
  logic              trigger;
  logic [15:0]       s_axi_awaddr;
  logic              s_axi_awvalid;
  logic              s_axi_awready;
  logic [31:0]       s_axi_wdata;
  logic [3:0]        s_axi_wstrb;
  logic              s_axi_wvalid;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_bready;
  logic [15:0]       s_axi_araddr;
  logic              s_axi_arvalid;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              s_axi_rready;
  logic [15:0]       dac_i;
  logic [15:0]       dac_q;
  logic              dac_valid;
  logic              tck;
  logic              trst_n;
  logic              tms;
  logic              tdi;
  logic              tdo;
  logic              test_mode;
  logic              scan_en;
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
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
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
  localparam logic [15:0] NOISE_LEVEL = 16'h0020;

  localparam logic [31:0] CLUTTER_EN = 32'h4;
  localparam logic [31:0] NOISE_EN = 32'h8;
  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;

  localparam logic [1:0] OKAY = 2'b00;

  // TIMING
  localparam real FUNCTIONAL_HALF_NS = 0.5;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;            // also 8 axi_clk cycles
  localparam int KNOWN_FROM = 8;                    // core cycles after time 0
  localparam int TEST_CYCLES = 40;
  localparam int AXI_WAIT_LIMIT = 200;              // AXI cycles

  // CLOCKS
  // axi_clk rises with every second core_clk rising edge. Clearing
  // clocks_running stops both before the next rising edge of core_clk, so
  // core_clk stops low and axi_clk keeps its level.
  int  cycle;
  real half_ns;
  bit  clocks_running;

  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    half_ns = FUNCTIONAL_HALF_NS;
    clocks_running = 1'b1;
    forever begin
      #(half_ns);
      wait (clocks_running);
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = cycle[0];
      #(half_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #3.3;
    forever begin
      #10.0;
      tck = ~tck;
    end
  end

  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge core_clk);
    #(half_ns / 2);
  endtask

  // RESULTS
  int error_count;
  string phase;

  function automatic void error(input string message);
    error_count++;
    if (error_count <= 20)
      $display("TEST MODE CHECK ERROR cycle %0d (%s): %s", cycle, phase, message);
  endfunction

  // AXI REGISTER CLOCK
  // Rising edges at the test clock multiplexer's output, against those of
  // the clock that test_mode selects. The difference is the edges that a
  // change of test_mode made on its own.
  wire axi_register_clock = dut.\u_axi_clock_mux.u_select .Y;
  int  register_edges;
  int  selected_edges;

  always @(posedge axi_register_clock)
    register_edges++;

  always @(posedge axi_clk)
    if (test_mode === 1'b0)
      selected_edges++;

  always @(posedge core_clk)
    if (test_mode === 1'b1)
      selected_edges++;

  // KNOWN OUTPUTS
  always @(negedge core_clk) begin
    if (cycle >= KNOWN_FROM && $isunknown({dac_valid, dac_i, dac_q}))
      error($sformatf("DAC output unknown: dac_valid %b dac_i %h dac_q %h", dac_valid, dac_i, dac_q));
    if (cycle >= KNOWN_FROM && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                           s_axi_rvalid, s_axi_rresp, s_axi_rdata}))
      error($sformatf("AXI output unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                      s_axi_rresp, s_axi_rdata));
  end

  // AXI MASTER
  // Inputs change a quarter core period after an AXI edge, and the slave's
  // outputs are sampled half a core period before the next one.
  task automatic axi_edge();
    @(posedge axi_clk);
    #0.25;
  endtask

  task automatic axi_sample();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < AXI_WAIT_LIMIT) begin
      axi_sample();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_edge();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      waited++;
    end
    do begin
      axi_sample();
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < AXI_WAIT_LIMIT);
    if (s_axi_bvalid !== 1'b1)
      error($sformatf("write of %h to %h: no response", data, address));
    else if (s_axi_bresp !== OKAY)
      error($sformatf("write of %h to %h: response %b", data, address, s_axi_bresp));
    axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    bit address_taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < AXI_WAIT_LIMIT) begin
      axi_sample();
      address_taken = s_axi_arready === 1'b1;
      axi_edge();
      if (address_taken)
        s_axi_arvalid = 1'b0;
      waited++;
    end
    do begin
      axi_sample();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < AXI_WAIT_LIMIT);
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1)
      error($sformatf("read of %h: no response", address));
    else if (s_axi_rresp !== OKAY)
      error($sformatf("read of %h: response %b", address, s_axi_rresp));
    axi_edge();
    s_axi_arvalid = 1'b0;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      error($sformatf("read of %h: %h, expected %h", address, data, expected));
  endtask

  // TEST MODE CHANGES
  // A change while core_clk is high and axi_clk low switches the multiplexer
  // from a low clock to a high one, which is an edge of its own.
  task automatic set_test_mode_in_clock_high(input logic value);
    do begin
      @(posedge core_clk);
      #(half_ns / 2);
    end while (axi_clk !== 1'b0);
    test_mode = value;
  endtask

  task automatic assert_resets();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
  endtask

  // Both lengths are counted from the first rising edge after the call.
  task automatic release_resets();
    next_cycle(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // OUTSIDE THE PROTOCOL
  // A pulse on test_mode while the block runs, in the cycle after an AXI
  // edge that raised RVALID, clocks the slave once more before the master
  // samples RVALID, so the slave takes the response as accepted.
  task automatic test_mode_pulse_in_read(input logic [15:0] address);
    logic [31:0] data;
    fork
      axi_read(address, data);
      begin
        @(posedge s_axi_rvalid);
        set_test_mode_in_clock_high(1'b1);
        #0.1;
        test_mode = 1'b0;
      end
    join
  endtask

  // RUN
  int entry_edges;
  int exit_edges;

  initial begin
    error_count = 0;
    register_edges = 0;
    selected_edges = 0;
    phase = "power-up";

    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    trigger = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // POWER-UP
    #20.0;
    trst_n = 1'b1;
    release_resets();
    next_cycle(20);
    read_expect(ID, ID_VALUE);
    axi_write(CODE_LENGTH, 32'h0000_0123);
    axi_write(NOISE_LEVEL, 32'h0000_0456);
    axi_write(CONTROL, CLUTTER_EN | NOISE_EN);
    read_expect(CODE_LENGTH, 32'h0000_0123);
    if ($test$plusargs("outside_protocol")) begin
      phase = "outside the protocol";
      test_mode_pulse_in_read(CODE_LENGTH);
      read_expect(NOISE_LEVEL, 32'h0000_0456);
    end

    // ENTRY
    // Resets first, with the clocks at full rate, then test_mode at an edge
    // of its own and the scan rate.
    phase = "entry";
    assert_resets();
    next_cycle(4);
    entry_edges = register_edges - selected_edges;
    set_test_mode_in_clock_high(1'b1);
    next_cycle();
    entry_edges = register_edges - selected_edges - entry_edges;
    half_ns = SCAN_HALF_NS;

    // TEST MODE
    // The tester holds the reset pins high while it scans.
    phase = "test mode";
    next_cycle(2);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    next_cycle(TEST_CYCLES);

    // EXIT
    // Resets first, then the clocks stop with core_clk low and axi_clk high,
    // so that the multiplexer passes from a low clock to a high one.
    phase = "exit";
    assert_resets();
    next_cycle(2);
    @(negedge core_clk iff axi_clk === 1'b1);
    clocks_running = 1'b0;
    #(2 * SCAN_HALF_NS);
    exit_edges = register_edges - selected_edges;
    test_mode = 1'b0;
    #(2 * SCAN_HALF_NS);
    exit_edges = register_edges - selected_edges - exit_edges;
    half_ns = FUNCTIONAL_HALF_NS;
    clocks_running = 1'b1;
    release_resets();

    // FIRST ACCESSES
    // Every AXI register is back at its reset value.
    phase = "after exit";
    next_cycle(20);
    read_expect(ID, ID_VALUE);
    read_expect(CONTROL, 32'h0);
    read_expect(STATUS, 32'h0);
    read_expect(CODE_LENGTH, 32'h0);
    read_expect(NOISE_LEVEL, 32'h0);
    axi_write(CODE_LENGTH, 32'h0000_00AB);
    read_expect(CODE_LENGTH, 32'h0000_00AB);

    // The checks above mean something only if both changes clocked the AXI
    // registers on their own.
    if (entry_edges < 1)
      error("the change at entry made no edge of its own");
    if (exit_edges < 1)
      error("the change at exit made no edge of its own");

    $display("edges of their own on the AXI registers' clock: %0d at entry, %0d at exit, %0d in all",
             entry_edges, exit_edges, register_edges - selected_edges);
    if (error_count == 0) begin
      $display("TEST MODE CHECK PASS");
    end else begin
      $display("TEST MODE CHECK FAIL with %0d errors", error_count);
      $error("test mode check failed");
    end
    $finish;
  end

endmodule
