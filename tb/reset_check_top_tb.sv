// Four-state reset check of cascavel, with playback off and then on.
`timescale 1ns/1ps

module reset_check_top_tb;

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
  localparam logic [15:0] CLUTTER_A1 = 16'h0018;
  localparam logic [15:0] CLUTTER_A2 = 16'h001C;
  localparam logic [15:0] NOISE_LEVEL = 16'h0020;
  localparam logic [15:0] TARGET_TABLE = 16'h1000;
  localparam logic [15:0] ANTENNA_TABLE = 16'h2000;
  localparam logic [15:0] CLUTTER_PROFILE = 16'h4000;
  localparam logic [15:0] CODE_MEMORY = 16'h8000;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] CLUTTER_EN = 32'h4;
  localparam logic [31:0] NOISE_EN = 32'h8;
  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;

  localparam logic [1:0] OKAY = 2'b00;

  // TIMING
  // Assertion reaches every port of its domain within four cycles of that
  // domain's clock, and the DAC outputs and the AXI responses are cleared by
  // it, so both are checked from the fourth cycle of their clock on. Later
  // samples reach the DAC through the whole 32-cycle trigger path, so a stage
  // that the reset left unknown shows in them. tdo is cleared directly by
  // trst_n and is checked from the first cycle.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS = 20.0;
  localparam int RESET_REACH = 4;
  localparam int DAC_KNOWN = RESET_REACH;           // core cycles
  localparam int AXI_KNOWN = 2 * RESET_REACH;       // core cycles, two per AXI cycle
  localparam int PLAYBACK_OFF_CYCLES = 300;
  localparam int CODE_LENGTH_VALUE = 16;
  localparam int CODE_ENTRIES = CODE_LENGTH_VALUE / 8;
  localparam int PROFILE_ROWS = 8;                  // bins 0 to 63, more than the pulse reaches
  localparam int SAMPLES = 40;
  localparam int SAMPLE_LATENCY = 32;
  localparam int STOP_CYCLES = 100;
  localparam int AXI_WAIT_LIMIT = 200;              // AXI cycles

  // CLOCKS
  // axi_clk rises with every second core_clk rising edge, from the same process so that both share a time step.
  int cycle;                                        // core_clk edges since time 0

  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      cycle = cycle + 1;
      core_clk = 1'b1;
      axi_clk = cycle[0];
      #0.5;
      core_clk = 1'b0;
    end
  end

  // tck runs free at 50 MHz, at a phase unrelated to the core clock.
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
    #0.25;
  endtask

  // RESULTS
  int error_count;
  int first_unknown_dac;
  int first_unknown_axi;
  int first_unknown_tdo;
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
    if (cycle >= DAC_KNOWN && $isunknown({dac_valid, dac_i, dac_q})) begin
      if (first_unknown_dac == 0)
        first_unknown_dac = cycle;
      error($sformatf("DAC output unknown: dac_valid %b dac_i %h dac_q %h", dac_valid, dac_i, dac_q));
    end
    if (cycle >= AXI_KNOWN && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                         s_axi_rvalid, s_axi_rresp, s_axi_rdata})) begin
      if (first_unknown_axi == 0)
        first_unknown_axi = cycle;
      error($sformatf("AXI output unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                      s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                      s_axi_rresp, s_axi_rdata));
    end
    if (cycle >= 1 && $isunknown(tdo)) begin
      if (first_unknown_tdo == 0)
        first_unknown_tdo = cycle;
      error("tdo unknown");
    end
  end

  // DAC MONITOR
  int sample_count;
  int first_sample_cycle;
  bit sample_nonzero;

  always @(negedge core_clk) begin
    if (dac_valid === 1'b1) begin
      sample_count++;
      if (first_sample_cycle == 0)
        first_sample_cycle = cycle;
      if (dac_i !== '0 || dac_q !== '0)
        sample_nonzero = 1'b1;
    end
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

  // TAP
  // tms and tdi change at the falling edge of tck, and tdo is read at the rising edge.
  logic [31:0] idcode;
  bit          tap_done;

  task automatic tap_step(input bit tms_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_read_idcode();
    logic bit_out;
    repeat (5) tap_step(1'b1, bit_out);             // Test-Logic-Reset
    tap_step(1'b0, bit_out);                        // Run-Test/Idle
    tap_step(1'b1, bit_out);                        // Select-DR-Scan
    tap_step(1'b0, bit_out);                        // Capture-DR
    tap_step(1'b0, bit_out);                        // Shift-DR
    for (int position = 0; position < 32; position++) begin
      tap_step(position == 31, bit_out);
      idcode[position] = bit_out;
    end
    tap_step(1'b1, bit_out);                        // Update-DR
    tap_step(1'b0, bit_out);                        // Run-Test/Idle
    if (idcode !== IDCODE_VALUE)
      error($sformatf("IDCODE %h, expected %h", idcode, IDCODE_VALUE));
    tap_done = 1'b1;
  endtask

  // PLAYBACK SET-UP
  function automatic logic [31:0] target_step(input int target);
    return 32'h0100_0000 * (target % 7 + 1) + 32'(target * 4099);
  endfunction

  function automatic logic [31:0] target_high(input int target);
    logic [11:0] delay;
    logic [11:0] gain;
    delay = 12'(target % 4);
    gain = 12'h400 >> (target % 3);
    return {8'd0, gain, delay};                     // beam 0
  endfunction

  function automatic logic [31:0] code_word(input int memory, input int entry, input int half);
    return {8'(memory), 8'(entry * 37 + half), 8'(memory * 11 + 5), 8'(entry + half * 128)};
  endfunction

  task automatic write_playback_setup();
    for (int target = 0; target < TARGETS; target++) begin
      axi_write(TARGET_TABLE + 16'(8 * target), target_step(target));
      axi_write(TARGET_TABLE + 16'(8 * target + 4), target_high(target));
    end
    axi_write(ANTENNA_TABLE, {16'h2400, 16'h4000});
    for (int memory = 0; memory < CODE_MEMS; memory++)
      for (int entry = 0; entry < CODE_ENTRIES; entry++)
        for (int half = 0; half < 2; half++)
          axi_write(CODE_MEMORY + 16'(16'h800 * memory + 8 * entry + 4 * half), code_word(memory, entry, half));
    for (int row = 0; row < PROFILE_ROWS; row++)
      for (int word = 0; word < 4; word++)
        axi_write(CLUTTER_PROFILE + 16'(16 * row + 4 * word), {16'h3000 + 16'(row), 16'h2000 + 16'(word)});
    axi_write(CODE_LENGTH, 32'(CODE_LENGTH_VALUE));
    axi_write(CLUTTER_A1, {16'h0400, 16'h3000});
    axi_write(CLUTTER_A2, {16'h0000, 16'hE000});
    axi_write(NOISE_LEVEL, 32'h0000_0400);
  endtask

  // RUN
  int trigger_cycle;

  initial begin
    error_count = 0;
    first_unknown_dac = 0;
    first_unknown_axi = 0;
    first_unknown_tdo = 0;
    sample_count = 0;
    first_sample_cycle = 0;
    sample_nonzero = 1'b0;
    tap_done = 1'b0;
    phase = "reset";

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

    // RESETS
    // Each is held for its minimum length from time 0.
    fork
      begin
        next_cycle(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        $display("core_rst_n released before core edge %0d", cycle + 1);
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #0.25;
        axi_rst_n = 1'b1;
        $display("axi_rst_n released before core edge %0d, after %0d AXI edges", cycle + 1, AXI_RESET_CYCLES);
      end
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        $display("trst_n released at %0.1f ns", $realtime);
      end
    join

    // PLAYBACK OFF
    phase = "playback off";
    fork
      tap_read_idcode();
    join_none
    next_cycle(20);
    read_expect(ID, ID_VALUE);
    read_expect(STATUS, 32'h0);
    wait (tap_done);
    while (cycle < CORE_RESET_CYCLES + PLAYBACK_OFF_CYCLES)
      next_cycle();

    // SET-UP
    // The tables are written with RUN still low, so playback stays off.
    phase = "set-up";
    write_playback_setup();
    if (sample_count != 0)
      error($sformatf("%0d DAC samples with playback off", sample_count));
    $display("playback off and set-up ended in cycle %0d", cycle);

    // PLAYBACK ON
    phase = "playback on";
    axi_write(CONTROL, RUN | CLUTTER_EN | NOISE_EN);
    next_cycle(LOAD_CYCLES + 40);
    trigger = 1'b1;
    trigger_cycle = cycle + 1;                      // the first edge that samples it
    next_cycle(4);
    trigger = 1'b0;
    next_cycle(SAMPLE_LATENCY + 8 * SAMPLES);
    if (sample_count < SAMPLES)
      error($sformatf("%0d DAC samples in the first %0d sample times", sample_count, SAMPLES));
    if (first_sample_cycle != trigger_cycle + SAMPLE_LATENCY)
      error($sformatf("first sample %0d cycles after the trigger", first_sample_cycle - trigger_cycle));
    if (!sample_nonzero)
      error("every DAC sample was zero, so the sum path was not exercised");

    // STOP
    phase = "stopped";
    axi_write(CONTROL, 32'h0);
    next_cycle(STOP_CYCLES);
    read_expect(STATUS, 32'h0);

    $display("DAC samples %0d, IDCODE %h, first cycle with an unknown DAC output %s, AXI output %s, tdo %s",
             sample_count, idcode, cycle_or_none(first_unknown_dac), cycle_or_none(first_unknown_axi),
             cycle_or_none(first_unknown_tdo));
    if (error_count == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL with %0d errors", error_count);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
