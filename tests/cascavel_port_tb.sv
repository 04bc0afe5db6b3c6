// Bench of the top at its own ports, for setting changes during playback and code writes around a core reset.
`timescale 1ns/1ps

module cascavel_port_tb;
  import cascavel_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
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
  localparam logic [31:0] CORE_RESET = 32'h8;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int TIMED_OUT = -1;

  // TIMING
  localparam int WINDOW_START = 5;              // T to the first cycle of window 0
  localparam int SAMPLE_LATENCY = 32;           // T to dac_valid of sample 0
  localparam int SETTLE = 40;                   // write response to the first window that must follow it
  localparam int KEEP = 20;                     // a window this far ahead of a response keeps the old setting
  localparam int CORE_RESET_LENGTH = 16;        // core cycles
  localparam int AXI_RESET_LENGTH = 16;         // core cycles, eight AXI cycles
  localparam int AXI_WAIT = 200;                // AXI cycles before an access counts as hung
  localparam int NEVER = 32'h3FFF_FFFF;

  // SCENE
  localparam int PROFILE_ROWS = 32;             // bins 0 to 255
  localparam int PROFILE_BINS = 8 * PROFILE_ROWS;
  localparam logic [15:0] LEVEL = 16'h3000;
  localparam logic [31:0] A2_VALUE = 32'h1000_ECCD;                 // -0.30 + 0.25i
  localparam logic [31:0] A1_VALUES [4] = '{32'h0000_399A,          // 0.9
                                            32'h28BB_D745,          // 0.9 at 135 degrees
                                            32'h0000_C666,          // -0.9
                                            32'hD745_28BB};         // 0.9 at -45 degrees
  localparam int CODE_ENTRY = 2;

  // SETTING LOGS
  localparam int LOG_CONTROL = 0;
  localparam int LOG_A1 = 1;
  localparam int LOG_A2 = 2;
  localparam int LOG_LEVEL = 3;
  localparam int LOGS = 4;
  localparam int MAX_ALTERNATIVES = 8;
  localparam int MAX_MODELS = 32;
  localparam int SPLIT_SAMPLES = 4;             // samples that a split state is followed for

  // PORTS
  logic              core_clk = 1'b0;
  logic              axi_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              axi_rst_n = 1'b1;
  logic              trigger = 1'b0;
  logic [15:0]       s_axi_awaddr = '0;
  logic              s_axi_awvalid = 1'b0;
  logic              s_axi_awready;
  logic [31:0]       s_axi_wdata = '0;
  logic [3:0]        s_axi_wstrb = '0;
  logic              s_axi_wvalid = 1'b0;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_bready = 1'b1;
  logic [15:0]       s_axi_araddr = '0;
  logic              s_axi_arvalid = 1'b0;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              s_axi_rready = 1'b1;
  logic [15:0]       dac_i;
  logic [15:0]       dac_q;
  logic              dac_valid;
  logic              tdo;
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
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Partition pins, in the order sw, se, nw, ne
  logic [PARTITIONS-1:0] pin_code_req;
  logic [PARTITIONS-1:0] pin_core_rst_n;

  assign pin_code_req = {dut.u_part_ne.code_req, dut.u_part_nw.code_req, dut.u_part_se.code_req,
                         dut.u_part_sw.code_req};
  assign pin_core_rst_n = {dut.u_part_ne.core_rst_n, dut.u_part_nw.core_rst_n, dut.u_part_se.core_rst_n,
                           dut.u_part_sw.core_rst_n};

  // RUN STATE
  real     period;
  string   test;
  int      cycle = 0;                           // core_clk rising edges
  realtime drive_time = -1.0;
  bit      monitoring = 1'b0;
  bit      pins_checked = 1'b0;
  bit      trace;                               // +trace prints every sample's fit

  // ERRORS AND COUNTS
  localparam int SHOWN_ERRORS = 40;
  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    else if (errors == SHOWN_ERRORS + 1)
      $display("BENCH FAIL cycle %0d: later errors are counted, not shown", cycle);
  endfunction

  task automatic report(input string text);
    $display("CHECKED %s (%0d errors so far)", text, errors);
  endtask

  int samples_fitted = 0;
  int samples_ambiguous = 0;
  int samples_unchecked = 0;
  int settle_judged [LOGS] = '{0, 0, 0, 0};
  int keep_judged [LOGS] = '{0, 0, 0, 0};
  int free_old = 0;
  int free_new = 0;
  int free_either = 0;
  int with_sources [4] = '{0, 0, 0, 0};        // by {clutter, noise}
  int pin_cycles_in_reset = 0;
  int pin_requests = 0;
  int okay_written = 0;
  int slverr_written = 0;
  int slverr_kept = 0;

  // CLOCKS
  // Both clocks come from one process, and axi_clk rises with every even core edge.
  task automatic run_clocks();
    forever begin
      #(period / 2.0);
      cycle++;
      core_clk = 1'b1;
      axi_clk = !cycle[0];
      #(period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // Every input changes a quarter period after an edge.
  task automatic wait_edge(input int number);
    if (cycle == number && $realtime == drive_time)
      return;
    if (cycle >= number)
      error($sformatf("the scenario is late: it drives after edge %0d", number));
    while (cycle < number)
      @(posedge core_clk);
    #(period / 4.0);
    drive_time = $realtime;
  endtask

  task automatic wait_cycles(input int count);
    wait_edge(cycle + count);
  endtask

  // AXI MASTER
  int write_start;                              // AXI edge that first sees the write's valids
  int write_accept;                             // AXI edge that takes the last of address and data
  int write_response;                           // AXI edge that raises BVALID

  // The drive point after an odd edge, so that the next edge is an AXI edge.
  task automatic axi_drive_point();
    if ($realtime == drive_time && cycle % 2 == 1)
      return;
    wait_edge(cycle % 2 == 1 ? cycle + 2 : cycle + 1);
  endtask

  // Half a core period before the next AXI edge.
  task automatic axi_sample();
    do
      @(negedge core_clk);
    while (cycle % 2 == 0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;

    axi_drive_point();
    address_done = 1'b0;
    data_done = 1'b0;
    response = TIMED_OUT;
    write_start = cycle + 1;
    write_accept = NEVER;
    write_response = NEVER;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int waited = 0; waited < AXI_WAIT; waited++) begin
      axi_sample();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_done && data_done && s_axi_bvalid === 1'b1) begin
        write_response = cycle - 1;
        response = int'(s_axi_bresp);
        wait_edge(cycle + 1);
        return;
      end
      wait_edge(cycle + 1);
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done && write_accept == NEVER)
        write_accept = cycle;
    end
    error($sformatf("write of %h to %h: no response in %0d AXI cycles", data, address, AXI_WAIT));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    bit address_done;
    bit address_taken;

    axi_drive_point();
    address_done = 1'b0;
    response = TIMED_OUT;
    data = 'x;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int waited = 0; waited < AXI_WAIT; waited++) begin
      axi_sample();
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (address_done && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
        wait_edge(cycle + 1);
        return;
      end
      wait_edge(cycle + 1);
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
    end
    error($sformatf("read of %h: no response in %0d AXI cycles", address, AXI_WAIT));
    s_axi_arvalid = 1'b0;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != OKAY)
      error($sformatf("write of %h to %h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY)
      error($sformatf("read of %h answered %0d, expected OKAY", address, response));
  endtask

  // SETTINGS AS WRITTEN
  // Each log holds the reset value first, then every write that was answered
  // OKAY and every AXI reset, with the edges that the timing rules count from.
  typedef struct {
    int          start;                         // first edge that sees the write, or the fall of axi_rst_n
    int          response;                      // edge that raises BVALID, or the AXI reset's clearing edge
    int          keep;                          // first window that may take the change
    logic [31:0] value;
  } change_t;

  change_t logs [LOGS][$];
  int      profile_scale [2048];
  int      triggers [$];

  function automatic void logs_reset();
    for (int which = 0; which < LOGS; which++) begin
      logs[which].delete();
      logs[which].push_back('{start: -NEVER, response: -NEVER, keep: -NEVER, value: 32'h0});
    end
  endfunction

  task automatic set_register(input int which, input logic [15:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response == OKAY)
      logs[which].push_back('{start: write_start, response: write_response, keep: write_response - KEEP + 1,
                              value: data});
    else
      error($sformatf("write of %h to %h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic set_register_at(input int which, input logic [15:0] address, input logic [31:0] data,
                                 input int start);
    if (start % 2 != 0)
      error($sformatf("the scenario starts a write at odd edge %0d", start));
    wait_edge(start - 1);
    set_register(which, address, data);
    if (write_start != start)
      error($sformatf("write to %h first seen at edge %0d, planned %0d", address, write_start, start));
  endtask

  // The trigger is first seen high at edge T, of the given parity.
  task automatic trigger_pulse(input int parity, output int pulse_edge);
    pulse_edge = cycle + 1;
    if (pulse_edge % 2 != parity)
      pulse_edge++;
    wait_edge(pulse_edge - 1);
    trigger = 1'b1;
    triggers.push_back(pulse_edge);
    wait_cycles(3);
    trigger = 1'b0;
    wait_cycles(3);
  endtask

  // axi_rst_n falls a quarter period after the given edge, for the minimum
  // length. The settings clear at the third AXI edge after the fall. A reset
  // has no response, so the windows that must keep the old settings are
  // counted back from its fall.
  task automatic axi_reset_after(input int fall_edge);
    int clearing_edge;
    wait_edge(fall_edge);
    axi_rst_n = 1'b0;
    clearing_edge = fall_edge % 2 == 0 ? fall_edge + 6 : fall_edge + 5;
    for (int which = 0; which < LOGS; which++)
      logs[which].push_back('{start: fall_edge + 1, response: clearing_edge, keep: fall_edge + 1 - KEEP + 1,
                              value: 32'h0});
    wait_cycles(AXI_RESET_LENGTH);
    axi_rst_n = 1'b1;
    if (trace)
      $display("TRACE axi_rst_n low from edge %0d to %0d, settings cleared at edge %0d", fall_edge, cycle,
               clearing_edge);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          response;
    for (int attempt = 0; attempt < 40; attempt++) begin
      axi_read(STATUS, status, response);
      if (response == OKAY && (status & CORE_RESET) == 0)
        return;
      wait_cycles(8);
    end
    error("CORE_RESET still set 40 reads after a reset");
  endtask

  // POWER-UP AND SCENE
  task automatic power_up();
    #(period / 8.0);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_edge(24);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_edge(60);
    wait_core_ready();
    monitoring = 1'b1;
  endtask

  function automatic int bin_scale(input int bin);
    return 8192 + (bin * 7919) % 57344;
  endfunction

  function automatic logic [31:0] profile_word(input int row, input int word);
    return {16'(bin_scale(8 * row + 2 * word + 1)), 16'(bin_scale(8 * row + 2 * word))};
  endfunction

  // Silent targets, so the DAC carries clutter and noise alone, and distinct scales in every bin.
  task automatic write_scene();
    for (int target = 0; target < TARGETS; target++) begin
      write_okay(TARGET_TABLE + 16'(8 * target), 32'h0);
      write_okay(TARGET_TABLE + 16'(8 * target + 4), 32'h0);
    end
    write_okay(ANTENNA_TABLE, 32'h0);
    for (int bin = 0; bin < 2048; bin++)
      profile_scale[bin] = -1;
    for (int row = 0; row < PROFILE_ROWS; row++)
      for (int word = 0; word < 4; word++) begin
        int bin;
        bin = 8 * row + 2 * word;
        write_okay(CLUTTER_PROFILE + 16'(16 * row + 4 * word), profile_word(row, word));
        profile_scale[bin] = bin_scale(bin);
        profile_scale[bin + 1] = bin_scale(bin + 1);
      end
    report("scene written: silent targets and a distinct clutter scale in each of 256 bins");
  endtask

  task automatic start_playback(input logic [31:0] sources);
    set_register(LOG_CONTROL, CONTROL, RUN | sources);
    wait_cycles(LOAD_CYCLES + 16);
  endtask

  task automatic stop_playback();
    set_register(LOG_CONTROL, CONTROL, 32'h0);
    wait_cycles(SETTLE + 8);
  endtask

  // MONITOR
  typedef struct {
    int          valid_cycle;                   // cycle in which dac_valid is high
    logic [15:0] value_i;
    logic [15:0] value_q;
  } sample_t;

  sample_t samples [$];

  // Outputs are read in the middle of each cycle, so cycle is the edge that set them.
  always @(negedge core_clk) begin
    if (monitoring) begin
      if (dac_valid === 1'b1)
        samples.push_back('{valid_cycle: cycle, value_i: dac_i, value_q: dac_q});
      else if (dac_valid !== 1'b0)
        error("dac_valid unknown");
    end
    if (pins_checked)
      check_pins();
  end

  function automatic void check_pins();
    string names [PARTITIONS] = '{"u_part_sw", "u_part_se", "u_part_nw", "u_part_ne"};
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (pin_core_rst_n[partition] === 1'b0) begin
        pin_cycles_in_reset++;
        if (pin_code_req[partition] !== 1'b0)
          error($sformatf("code_req is %b at %s's pins in a cycle in which its core_rst_n is low",
                          pin_code_req[partition], names[partition]));
      end else if (pin_code_req[partition] === 1'b1) begin
        pin_requests++;
      end
    end
  endfunction

  // REFERENCE OF CLUTTER AND NOISE
  // The bench follows every state that the DAC samples so far allow: the
  // filter state, the four generators, and for the split diagnosis the other
  // values of y that the last sample could have left.
  typedef struct {
    int unsigned clutter_state [2];
    int unsigned noise_state [2];
    int          y1 [2];
    int          y2 [2];
    int          alternatives;
    int          alternative_y [MAX_ALTERNATIVES][2];
    int          alternative_a1 [MAX_ALTERNATIVES];
    int          alternative_a2 [MAX_ALTERNATIVES];
    int          fitted_a1;                     // log entries of the fitting setting, -1 where unused
    int          fitted_a2;
    int          fitted_sources;                // {clutter, noise}
    int          split_cycle;                   // dac_valid of the sample whose output and state differ, or -1
    int          split_output_a1;
    int          split_output_a2;
    int          split_state_a1;
    int          split_state_a2;
    int          split_age;                     // samples fitted since the split
    int          floor [LOGS];                  // oldest log entry that later samples may have
  } model_t;

  model_t models [$];
  model_t fitted [$];

  function automatic model_t model_reset();
    model_t model;
    model.clutter_state = '{32'h2545_F491, 32'h9E37_79B9};
    model.noise_state = '{32'h6A09_E667, 32'hBB67_AE85};
    model.y1 = '{0, 0};
    model.y2 = '{0, 0};
    model.alternatives = 0;
    model.fitted_a1 = -1;
    model.fitted_a2 = -1;
    model.fitted_sources = 0;
    model.split_cycle = -1;
    model.split_age = 0;
    model.floor = '{0, 0, 0, 0};
    return model;
  endfunction

  function automatic int draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state[7:0]) + int'(state[15:8]) + int'(state[23:16]) + int'(state[31:24]) - 510;
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic void advance(input model_t present, input bit clutter, input bit noise, input logic [31:0] a1,
                                  input logic [31:0] a2, input logic [15:0] level, input int scale,
                                  output model_t after, output int out_i, output int out_q);
    longint a1_re;
    longint a1_im;
    longint a2_re;
    longint a2_im;
    longint sum_re;
    longint sum_im;
    longint part [2];
    int     y [2];

    after = present;
    part = '{0, 0};
    if (clutter) begin
      a1_re = longint'($signed(a1[15:0]));
      a1_im = longint'($signed(a1[31:16]));
      a2_re = longint'($signed(a2[15:0]));
      a2_im = longint'($signed(a2[31:16]));
      sum_re = a1_re * present.y1[0] - a1_im * present.y1[1] + a2_re * present.y2[0] - a2_im * present.y2[1];
      sum_im = a1_re * present.y1[1] + a1_im * present.y1[0] + a2_re * present.y2[1] + a2_im * present.y2[0];
      y[0] = sat16((sum_re >>> 14) + 16 * draw(after.clutter_state[0]));
      y[1] = sat16((sum_im >>> 14) + 16 * draw(after.clutter_state[1]));
      after.y2 = present.y1;
      after.y1 = y;
      part[0] = (longint'(y[0]) * longint'(scale)) >>> 16;
      part[1] = (longint'(y[1]) * longint'(scale)) >>> 16;
    end
    if (noise) begin
      part[0] += (longint'(draw(after.noise_state[0])) * longint'(level)) >>> 12;
      part[1] += (longint'(draw(after.noise_state[1])) * longint'(level)) >>> 12;
    end
    out_i = sat16(part[0]);
    out_q = sat16(part[1]);
  endfunction

  function automatic bit same_state(input model_t a, input model_t b);
    for (int part = 0; part < 2; part++)
      if (a.clutter_state[part] != b.clutter_state[part] || a.noise_state[part] != b.noise_state[part] ||
          a.y1[part] != b.y1[part] || a.y2[part] != b.y2[part])
        return 1'b0;
    return 1'b1;
  endfunction

  // Every setting in the ranges against one sample, from one state. Fits go
  // to fitted. A state does not go back to a setting older than one that an
  // earlier sample had, unless every_setting is set, which also tries the four
  // source combinations whether they were written or not.
  function automatic void try_sample(input model_t base, input int low [LOGS], input int high [LOGS],
                                     input int scale, input int observed_i, input int observed_q,
                                     input bit every_setting);
    model_t after;
    model_t found [$];
    int     first [LOGS];
    int     sources [$];
    int     controls [$];                       // CONTROL entry of each source combination, -1 if none
    int     out_i;
    int     out_q;
    int     alternatives;
    int     alternative_y [MAX_ALTERNATIVES][2];
    int     alternative_a1 [MAX_ALTERNATIVES];
    int     alternative_a2 [MAX_ALTERNATIVES];
    bit     clutter;
    bit     noise;
    bit     known;

    for (int which = 0; which < LOGS; which++)
      first[which] = every_setting || base.floor[which] < low[which] ? low[which] : base.floor[which];
    if (every_setting) begin
      sources = '{0, 1, 2, 3};
      controls = '{-1, -1, -1, -1};
    end else begin
      for (int entry = first[LOG_CONTROL]; entry <= high[LOG_CONTROL]; entry++) begin
        sources.push_back({logs[LOG_CONTROL][entry].value[2], logs[LOG_CONTROL][entry].value[3]});
        controls.push_back(entry);
      end
    end

    alternatives = 0;
    foreach (sources[index]) begin
      clutter = sources[index][1];
      noise = sources[index][0];
      for (int a1 = first[LOG_A1]; a1 <= (clutter ? high[LOG_A1] : first[LOG_A1]); a1++)
        for (int a2 = first[LOG_A2]; a2 <= (clutter ? high[LOG_A2] : first[LOG_A2]); a2++)
          for (int level = first[LOG_LEVEL]; level <= (noise ? high[LOG_LEVEL] : first[LOG_LEVEL]); level++) begin
            advance(base, clutter, noise, logs[LOG_A1][a1].value, logs[LOG_A2][a2].value,
                    logs[LOG_LEVEL][level].value[15:0], scale, after, out_i, out_q);
            if (clutter && level == first[LOG_LEVEL]) begin
              known = 1'b0;
              for (int other = 0; other < alternatives; other++)
                if (alternative_a1[other] == a1 && alternative_a2[other] == a2)
                  known = 1'b1;
              if (!known && alternatives < MAX_ALTERNATIVES) begin
                alternative_y[alternatives] = after.y1;
                alternative_a1[alternatives] = a1;
                alternative_a2[alternatives] = a2;
                alternatives++;
              end
            end
            if (out_i == observed_i && out_q == observed_q) begin
              after.fitted_a1 = clutter ? a1 : -1;
              after.fitted_a2 = clutter ? a2 : -1;
              after.fitted_sources = sources[index];
              if (controls[index] >= 0)
                after.floor[LOG_CONTROL] = controls[index];
              if (clutter) begin
                after.floor[LOG_A1] = a1;
                after.floor[LOG_A2] = a2;
              end
              if (noise)
                after.floor[LOG_LEVEL] = level;
              found.push_back(after);
            end
          end
    end

    foreach (found[index]) begin
      found[index].alternatives = alternatives;
      found[index].alternative_y = alternative_y;
      found[index].alternative_a1 = alternative_a1;
      found[index].alternative_a2 = alternative_a2;
      known = 1'b0;
      foreach (fitted[other])
        if (same_state(fitted[other], found[index]) && fitted[other].floor == found[index].floor)
          known = 1'b1;
      if (!known)
        fitted.push_back(found[index]);
    end
  endfunction

  // The settings that a sample whose window begins at window may have. A
  // change must be taken by the window that begins SETTLE cycles after its
  // response, and not by one that began KEEP or more cycles before it.
  function automatic void allowed(input int window, output int low [LOGS], output int high [LOGS]);
    for (int which = 0; which < LOGS; which++) begin
      low[which] = 0;
      high[which] = 0;
      for (int entry = 0; entry < logs[which].size(); entry++) begin
        if (logs[which][entry].response + SETTLE <= window)
          low[which] = entry;
        if (logs[which][entry].keep <= window)
          high[which] = entry;
      end
      if (high[which] < low[which])
        high[which] = low[which];
    end
  endfunction

  function automatic string setting_name(input int which);
    case (which)
      LOG_CONTROL: return "CONTROL";
      LOG_A1: return "CLUTTER_A1";
      LOG_A2: return "CLUTTER_A2";
      default: return "NOISE_LEVEL";
    endcase
  endfunction

  function automatic string describe_entry(input int which, input int entry);
    change_t change;
    change = logs[which][entry];
    if (entry == 0)
      return $sformatf("%s %h (reset)", setting_name(which), change.value);
    return $sformatf("%s %h (started %0d, answered %0d)", setting_name(which), change.value, change.start,
                     change.response);
  endfunction

  function automatic string describe_range(input int which, input int low, input int high);
    string text;
    text = describe_entry(which, low);
    for (int entry = low + 1; entry <= high; entry++)
      text = {text, " or ", describe_entry(which, entry)};
    return text;
  endfunction

  // The settings that an earlier sample already had, where they narrow the rules' range.
  function automatic string describe_floor(input model_t model, input int low [LOGS]);
    string text;
    text = "";
    for (int which = 0; which < LOGS; which++)
      if (model.floor[which] > low[which])
        text = {text, ". An earlier sample had ", describe_entry(which, model.floor[which])};
    return text;
  endfunction

  function automatic string describe_fit(input model_t model);
    string text;
    text = $sformatf("clutter %0d noise %0d", model.fitted_sources[1], model.fitted_sources[0]);
    if (model.fitted_a1 >= 0)
      text = {text, $sformatf(", CLUTTER_A1 %h, CLUTTER_A2 %h", logs[LOG_A1][model.fitted_a1].value,
                              logs[LOG_A2][model.fitted_a2].value)};
    return text;
  endfunction

  // Counts of the rules that a fitted sample was judged by.
  function automatic void count_rules(input int window, input int low [LOGS], input int high [LOGS]);
    for (int which = 0; which < LOGS; which++) begin
      int boundary;
      if (low[which] > 0 && window < logs[which][low[which]].response + SETTLE + 8)
        settle_judged[which]++;
      if (high[which] + 1 < logs[which].size()) begin
        boundary = logs[which][high[which] + 1].keep;
        if (window + 8 >= boundary)
          keep_judged[which]++;
      end
    end
  endfunction

  // Walks every sample taken, from the reset state. Beside the states that
  // fit, the bench follows for a few samples the states in which a sample's
  // output and the y that it leaves come from different settings. Such a
  // split can stay hidden while the coefficients are 0, so it is reported
  // only when no consistent state fits a later sample.
  function automatic void check_samples();
    bit lost;

    models.delete();
    models.push_back(model_reset());
    lost = 1'b0;

    foreach (samples[index]) begin
      sample_t sample;
      model_t  consistent [$];
      model_t  split [$];
      int      pulse_edge;
      int      offset;
      int      number;
      int      window;
      int      scale;
      int      observed_i;
      int      observed_q;
      int      low [LOGS];
      int      high [LOGS];
      int      every_low [LOGS];
      int      every_high [LOGS];
      bit      old_fit;
      bit      new_fit;
      string   name;

      sample = samples[index];
      if (lost) begin
        samples_unchecked++;
        continue;
      end

      // Pulse, sample number and window
      pulse_edge = -NEVER;
      foreach (triggers[entry])
        if (triggers[entry] + SAMPLE_LATENCY <= sample.valid_cycle)
          pulse_edge = triggers[entry];
      if (pulse_edge == -NEVER) begin
        error($sformatf("dac_valid in cycle %0d before any pulse", sample.valid_cycle));
        continue;
      end
      offset = sample.valid_cycle - pulse_edge - SAMPLE_LATENCY;
      if (offset % 8 != 0) begin
        error($sformatf("dac_valid in cycle %0d is off the sample grid of the pulse from T = %0d", sample.valid_cycle,
                        pulse_edge));
        continue;
      end
      number = offset / 8;
      window = pulse_edge + WINDOW_START + 8 * number;
      if (number >= 2048) begin
        scale = 0;
      end else if (profile_scale[number] < 0) begin
        error($sformatf("sample %0d uses a clutter bin that the scene did not write", number));
        lost = 1'b1;
        continue;
      end else begin
        scale = profile_scale[number];
      end
      observed_i = int'($signed(sample.value_i));
      observed_q = int'($signed(sample.value_q));
      if ($isunknown({sample.value_i, sample.value_q})) begin
        error($sformatf("sample %0d of the pulse from T = %0d (cycle %0d) is unknown", number, pulse_edge,
                        sample.valid_cycle));
        lost = 1'b1;
        continue;
      end

      name = $sformatf("sample %0d of the pulse from T = %0d (dac_valid in cycle %0d, window from %0d)", number,
                       pulse_edge, sample.valid_cycle, window);

      // Settings that the rules allow
      allowed(window, low, high);
      fitted.delete();
      foreach (models[entry])
        try_sample(models[entry], low, high, scale, observed_i, observed_q, 1'b0);
      foreach (fitted[entry])
        if (fitted[entry].split_cycle < 0)
          consistent.push_back(fitted[entry]);
        else if (fitted[entry].split_age < SPLIT_SAMPLES)
          split.push_back(fitted[entry]);

      // Split: an earlier sample's output from one y, the state from another
      if (consistent.size() == 0 && split.size() > 0) begin
        error({name, " fits no consistent filter state. ",
               $sformatf("It fits if the sample with dac_valid in cycle %0d, ", split[0].split_cycle),
               $sformatf("whose output is the clutter of y from CLUTTER_A1 %h and CLUTTER_A2 %h, ",
                         logs[LOG_A1][split[0].split_output_a1].value, logs[LOG_A2][split[0].split_output_a2].value),
               $sformatf("had left as its y1 the y from CLUTTER_A1 %h and CLUTTER_A2 %h",
                         logs[LOG_A1][split[0].split_state_a1].value, logs[LOG_A2][split[0].split_state_a2].value)});
        foreach (split[entry]) begin
          split[entry].split_cycle = -1;
          consistent.push_back(split[entry]);
        end
        split.delete();
      end

      // A setting outside the rules
      if (consistent.size() == 0) begin
        for (int which = 0; which < LOGS; which++) begin
          every_low[which] = 0;
          every_high[which] = logs[which].size() - 1;
        end
        fitted.delete();
        foreach (models[entry])
          if (models[entry].split_cycle < 0)
            try_sample(models[entry], every_low, every_high, scale, observed_i, observed_q, 1'b1);
        if (fitted.size() > 0)
          error({name, " fits ", describe_fit(fitted[0]), ", which the rules do not allow here. Allowed: ",
                 describe_range(LOG_CONTROL, low[LOG_CONTROL], high[LOG_CONTROL]), ". ",
                 describe_range(LOG_A1, low[LOG_A1], high[LOG_A1]), ". ",
                 describe_range(LOG_A2, low[LOG_A2], high[LOG_A2]), describe_floor(models[0], low)});
        consistent = fitted;
      end

      // A scale other than the bin's own
      if (consistent.size() == 0) begin
        fitted.delete();
        for (int bin = 0; bin <= PROFILE_BINS && fitted.size() == 0; bin++) begin
          int other_scale;
          other_scale = bin == PROFILE_BINS ? 0 : profile_scale[bin];
          foreach (models[entry])
            if (models[entry].split_cycle < 0)
              try_sample(models[entry], low, high, other_scale, observed_i, observed_q, 1'b0);
          if (fitted.size() > 0)
            error({name, $sformatf(" has its clutter scaled by %0d (%0s), not by %0d, the scale of bin %0d",
                                   other_scale, bin == PROFILE_BINS ? "zero" : $sformatf("the scale of bin %0d", bin),
                                   scale, number)});
        end
        consistent = fitted;
      end

      if (consistent.size() == 0) begin
        error({name, $sformatf(" is %0d %0d, which no setting gives; the later samples of the run are not checked",
                               observed_i, observed_q)});
        lost = 1'b1;
        continue;
      end

      // Counts
      samples_fitted++;
      count_rules(window, low, high);
      with_sources[consistent[0].fitted_sources]++;
      if (consistent.size() > 1)
        samples_ambiguous++;
      if (low[LOG_A1] < high[LOG_A1] && consistent[0].fitted_a1 >= 0) begin
        old_fit = 1'b0;
        new_fit = 1'b0;
        foreach (consistent[entry]) begin
          if (consistent[entry].fitted_a1 == high[LOG_A1])
            new_fit = 1'b1;
          else
            old_fit = 1'b1;
        end
        if (old_fit && new_fit)
          free_either++;
        else if (new_fit)
          free_new++;
        else
          free_old++;
      end
      if (trace)
        $display("TRACE sample %0d of T = %0d, dac_valid in cycle %0d, window from %0d: %0d %0d fits %s (%0d states)",
                 number, pulse_edge, sample.valid_cycle, window, observed_i, observed_q, describe_fit(consistent[0]),
                 consistent.size());
      if (consistent.size() > MAX_MODELS) begin
        error($sformatf("sample %0d fits %0d states; the bench cannot follow them", number, consistent.size()));
        lost = 1'b1;
      end

      // States for the next sample, with the split ones that this sample opens
      models = consistent;
      foreach (split[entry]) begin
        split[entry].split_age++;
        models.push_back(split[entry]);
      end
      foreach (consistent[entry])
        for (int other = 0; other < consistent[entry].alternatives && consistent[entry].fitted_a1 >= 0; other++) begin
          model_t variant;
          bit     known;
          variant = consistent[entry];
          variant.y1 = variant.alternative_y[other];
          variant.split_cycle = sample.valid_cycle;
          variant.split_output_a1 = consistent[entry].fitted_a1;
          variant.split_output_a2 = consistent[entry].fitted_a2;
          variant.split_state_a1 = consistent[entry].alternative_a1[other];
          variant.split_state_a2 = consistent[entry].alternative_a2[other];
          variant.split_age = 0;
          known = 1'b0;
          foreach (models[model])
            if (same_state(models[model], variant))
              known = 1'b1;
          if (!known)
            models.push_back(variant);
        end
    end
  endfunction

  task automatic print_sample_counts();
    $display("COUNTS samples %0d fitted (%0d by more than one state), %0d not checked",
             samples_fitted, samples_ambiguous, samples_unchecked);
    $display("COUNTS sources: clutter and noise %0d, clutter only %0d, noise only %0d, neither %0d",
             with_sources[3], with_sources[2], with_sources[1], with_sources[0]);
    $display("COUNTS first windows due after a change: CONTROL %0d, CLUTTER_A1 %0d, CLUTTER_A2 %0d",
             settle_judged[LOG_CONTROL], settle_judged[LOG_A1], settle_judged[LOG_A2]);
    $display("COUNTS last windows held to the old setting: CONTROL %0d, CLUTTER_A1 %0d, CLUTTER_A2 %0d",
             keep_judged[LOG_CONTROL], keep_judged[LOG_A1], keep_judged[LOG_A2]);
    $display("COUNTS windows free to take either CLUTTER_A1: old %0d, new %0d, either %0d",
             free_old, free_new, free_either);
  endtask

  // COEFFICIENTS RUN
  task automatic run_coefficients();
    int pulse_edge;
    int start;
    int writes;

    power_up();
    write_scene();
    set_register(LOG_A2, CLUTTER_A2, A2_VALUE);
    set_register(LOG_A1, CLUTTER_A1, A1_VALUES[0]);
    start_playback(CLUTTER_EN);

    // CLUTTER_A1 writes swept over the eight cycles of a sample: four AXI
    // phases in each of two pulses whose triggers differ in parity
    writes = 0;
    for (int parity = 0; parity < 2; parity++) begin
      trigger_pulse(parity, pulse_edge);
      for (int step = 0; step < 8; step++) begin
        start = pulse_edge + WINDOW_START + 8 * (4 + 12 * step) + 2 * step;
        start += start % 2;
        writes++;
        set_register_at(LOG_A1, CLUTTER_A1, A1_VALUES[writes % 4], start);
      end
      wait_cycles(8 * 12);
    end
    report("16 CLUTTER_A1 writes during playback, their responses at every cycle of a sample");

    // AXI resets swept over sixteen cycles. Each next pulse writes the
    // coefficients again, so its first samples show the state that the reset left.
    for (int step = 0; step <= 16; step++) begin
      if (step > 0) begin
        wait_core_ready();
        set_register(LOG_A2, CLUTTER_A2, A2_VALUE);
        set_register(LOG_A1, CLUTTER_A1, A1_VALUES[step % 4]);
        start_playback(CLUTTER_EN);
      end
      trigger_pulse(step % 2, pulse_edge);
      if (step < 16)
        axi_reset_after(pulse_edge + WINDOW_START + 8 * 8 + step - 6);
      else
        wait_cycles(8 * 10);
    end
    stop_playback();
    report("16 AXI resets during playback, the clearing edge at every cycle of a sample, each followed by a pulse");

    check_samples();
    report("every sample against the filter reference");
    print_sample_counts();
  endtask

  // ENABLES RUN
  task automatic run_enables();
    int pulse_edge;
    int first;

    power_up();
    write_scene();
    set_register(LOG_A2, CLUTTER_A2, A2_VALUE);
    set_register(LOG_A1, CLUTTER_A1, A1_VALUES[1]);
    set_register(LOG_LEVEL, NOISE_LEVEL, {16'h0, LEVEL});
    start_playback(NOISE_EN);

    // Four quick writes from noise alone, the first answered about 120 cycles after T
    for (int step = 0; step < 8; step++) begin
      if (step > 0)
        set_register(LOG_CONTROL, CONTROL, RUN | NOISE_EN);
      wait_cycles(LOAD_CYCLES);
      trigger_pulse(step % 2, pulse_edge);
      first = pulse_edge + 118 + 2 * (step / 2);
      first += first % 2;
      set_register_at(LOG_CONTROL, CONTROL, RUN | CLUTTER_EN | NOISE_EN, first);
      set_register_at(LOG_CONTROL, CONTROL, RUN, first + 16);
      set_register_at(LOG_CONTROL, CONTROL, RUN | CLUTTER_EN | NOISE_EN, first + 32);
      set_register_at(LOG_CONTROL, CONTROL, RUN, first + 46);
      wait_cycles(8 * 12);
    end
    report("four CONTROL writes answered 16, 16 and 14 cycles apart, at eight phases of a sample");

    // Both on, both off, then clutter alone 22 cycles later
    for (int step = 0; step < 8; step++) begin
      set_register(LOG_CONTROL, CONTROL, RUN | CLUTTER_EN | NOISE_EN);
      wait_cycles(LOAD_CYCLES);
      trigger_pulse(step % 2, pulse_edge);
      first = pulse_edge + 118 + 2 * (step / 2);
      first += first % 2;
      set_register_at(LOG_CONTROL, CONTROL, RUN, first);
      set_register_at(LOG_CONTROL, CONTROL, RUN | CLUTTER_EN, first + 22);
      wait_cycles(8 * 12);
    end
    stop_playback();
    report("both sources cleared, then clutter set 22 cycles later, at eight phases of a sample");

    check_samples();
    report("every sample against the clutter and noise reference");
    print_sample_counts();
  endtask

  // PROFILE RUN
  task automatic run_profile();
    int          pulse_edge;
    int          start;
    int          gap [2];
    int          row;
    int          word;
    logic [31:0] data;

    power_up();
    write_scene();
    set_register(LOG_A2, CLUTTER_A2, A2_VALUE);
    set_register(LOG_A1, CLUTTER_A1, A1_VALUES[3]);
    start_playback(32'h0);

    // CLUTTER_EN set, then cleared with its response exactly 24 cycles later.
    // A sample takes its scale from a row read that may be skipped, and only
    // the first bin of a row shows a stale row, so each of the eight phases
    // in a sample is tried at each of the eight bins of a row.
    for (int phase = 0; phase < 8; phase++) begin
      trigger_pulse(phase % 2, pulse_edge);
      for (int step = 0; step < 8; step++) begin
        start = pulse_edge + WINDOW_START + 8 * (4 + 9 * step) + 2 * (phase / 2);
        start += start % 2;
        set_register_at(LOG_CONTROL, CONTROL, RUN | CLUTTER_EN, start);
        gap[0] = write_response;
        set_register_at(LOG_CONTROL, CONTROL, RUN, start + 24);
        gap[1] = write_response;
        if (gap[1] - gap[0] != 24)
          error($sformatf("CLUTTER_EN held %0d cycles between responses, planned 24", gap[1] - gap[0]));
      end
      wait_cycles(8 * 10);
    end
    report("CLUTTER_EN held exactly 24 cycles, at every cycle of a sample and every bin of a profile row");

    // Profile reads with clutter on. A read puts another row on the memory's
    // output, and no sample may take its scale from there, so reads of a row
    // 16 rows away from the one in use start in each cycle of a sample.
    set_register(LOG_CONTROL, CONTROL, RUN | CLUTTER_EN);
    wait_cycles(SETTLE);
    for (int phase = 0; phase < 8; phase++) begin
      trigger_pulse(phase % 2, pulse_edge);
      for (int step = 0; step < 8; step++) begin
        start = pulse_edge + WINDOW_START + 8 * (4 + 6 * step) + 2 * (phase / 2);
        start += start % 2;
        row = ((start - pulse_edge) / 64 + 16) % PROFILE_ROWS;
        word = (phase + step) % 4;
        wait_edge(start - 1);
        read_okay(CLUTTER_PROFILE + 16'(16 * row + 4 * word), data);
        if (data !== profile_word(row, word))
          error($sformatf("clutter profile row %0d word %0d reads %h during playback, written %h", row, word, data,
                          profile_word(row, word)));
      end
      wait_cycles(8 * 4);
    end
    stop_playback();
    report("clutter profile rows read back during playback with clutter on, starting in every cycle of a sample");

    check_samples();
    report("every sample against the clutter reference and its bin's scale");
    print_sample_counts();
  endtask

  // CODE RESET RUN
  logic [31:0] code_copy [CODE_MEMS][2];

  function automatic logic [15:0] code_address(input int memory, input int word);
    return CODE_MEMORY + 16'(32'h800 * memory + 8 * CODE_ENTRY + 4 * word);
  endfunction

  task automatic run_code_reset();
    logic [31:0] random_state;
    logic [31:0] data [2];
    logic [31:0] read [2];
    int          accept_offset;
    int          response_offset;
    int          start;
    int          response;
    int          memory;
    int          reset_edge;
    string       outcome;

    pins_checked = 1'b1;
    random_state = 32'h1F2E_3D4C;
    power_up();

    // Known entries in every code memory, and the timing of one write
    for (memory = 0; memory < CODE_MEMS; memory++)
      for (int word = 0; word < 2; word++) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        code_copy[memory][word] = random_state;
        write_okay(code_address(memory, word), random_state);
      end
    for (memory = 0; memory < CODE_MEMS; memory++)
      for (int word = 0; word < 2; word++) begin
        read_okay(code_address(memory, word), read[word]);
        if (read[word] !== code_copy[memory][word])
          error($sformatf("code memory %0d word %0d reads %h, written %h", memory, word, read[word],
                          code_copy[memory][word]));
      end
    write_okay(code_address(0, 0), code_copy[0][0]);
    wait_cycles(8);
    start = cycle + 2 + cycle % 2;
    wait_edge(start - 1);
    write_okay(code_address(0, 1), code_copy[0][1]);
    accept_offset = write_accept - start;
    response_offset = write_response - start;
    $display("CODE WRITE last word first seen at edge S, accepted at S + %0d, answered at S + %0d",
             accept_offset, response_offset);
    report("a code memory entry in each of the 12 memories, written and read back");

    // A core reset asserted in each cycle from six before the acceptance of
    // the last word to six after its response
    for (int offset = accept_offset - 6; offset <= response_offset + 6; offset++) begin
      memory = (offset - accept_offset + 6 + 10) % CODE_MEMS;
      for (int word = 0; word < 2; word++) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        data[word] = random_state;
      end
      write_okay(code_address(memory, 0), data[0]);
      wait_cycles(8);
      start = cycle + 8 + cycle % 2;
      reset_edge = start + offset;
      fork
        begin
          wait_edge(reset_edge);
          core_rst_n = 1'b0;
          wait_cycles(CORE_RESET_LENGTH);
          core_rst_n = 1'b1;
        end
        begin
          wait_edge(start - 1);
          axi_write(code_address(memory, 1), data[1], response);
        end
      join
      wait_cycles(4);
      wait_core_ready();
      for (int word = 0; word < 2; word++)
        read_okay(code_address(memory, word), read[word]);
      if (response == OKAY) begin
        okay_written++;
        if (read[0] !== data[0] || read[1] !== data[1])
          error({$sformatf("code memory %0d entry %0d reads %h %h after a write answered OKAY in cycle %0d ",
                           memory, CODE_ENTRY, read[0], read[1], write_response),
                 $sformatf("with core_rst_n asserted after edge %0d; written %h %h", reset_edge, data[0], data[1])});
      end else if (response == SLVERR) begin
        for (int word = 0; word < 2; word++)
          if (read[word] !== data[word] && read[word] !== code_copy[memory][word])
            error($sformatf("code memory %0d entry %0d word %0d reads %h after a write that got SLVERR, not %h or %h",
                            memory, CODE_ENTRY, word, read[word], code_copy[memory][word], data[word]));
        if (read[1] === data[1])
          slverr_written++;
        else
          slverr_kept++;
      end else begin
        error($sformatf("code write with core_rst_n asserted after edge %0d answered %0d", reset_edge, response));
      end
      outcome = response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : $sformatf("response %0d", response);
      if (read[0] === data[0] && read[1] === data[1])
        outcome = {outcome, ", entry written"};
      else if (read[0] === code_copy[memory][0] && read[1] === code_copy[memory][1])
        outcome = {outcome, ", entry kept"};
      else
        outcome = {outcome, ", entry neither written nor kept"};
      $display("CODE WRITE core_rst_n asserted after edge S %0s %0d: %0s", offset < 0 ? "-" : "+",
               offset < 0 ? -offset : offset, outcome);
      for (int word = 0; word < 2; word++)
        if (!$isunknown(read[word]))
          code_copy[memory][word] = read[word];
    end
    report("a core reset asserted in each cycle around the acceptance and response of a code write");

    $display("COUNTS pins: %0d partition cycles in reset judged, %0d code requests seen out of reset",
             pin_cycles_in_reset, pin_requests);
    $display("COUNTS code writes: %0d answered OKAY and read back, %0d SLVERR and written, %0d SLVERR and kept",
             okay_written, slverr_written, slverr_kept);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "coefficients";
    trace = $test$plusargs("trace");
    logs_reset();
    fork
      run_clocks();
      begin
        #(period * 40000);
        error("watchdog: still running after 40000 core cycles");
        $error("bench failed");
        $display("BENCH FAIL with %0d errors", errors);
        $finish;
      end
    join_none

    case (test)
      "coefficients": run_coefficients();
      "enables": run_enables();
      "profile": run_profile();
      "code_reset": run_code_reset();
      default: error($sformatf("no run named %s", test));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("bench failed");
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
