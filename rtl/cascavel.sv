// Top of cascavel-rtg: control, parameter loads, clutter, noise and the sum of four partitions.
module cascavel
  import cascavel_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // PULSE TRIGGER
  input  logic        trigger,

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // DAC
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        dac_valid,

  // TEST ACCESS PORT
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // CLOCK AND RESET NETS
  logic                                   axi_side_clk;
  logic                                   core_reset_n;
  logic                                   core_reset_early_n;
  logic                                   axi_reset_n;
  logic                                   axi_port_reset_n;
  logic                                   access_reset_n;
  logic                                   access_logic_reset_n;
  logic [PARTITIONS-1:0]                  part_reset_n;
  logic                                   core_ready;

  // AXI SIDE
  logic [15:0]                            register_address;
  logic                                   register_write;
  logic [31:0]                            register_wdata;
  logic                                   register_hit;
  logic [31:0]                            register_rdata;
  logic                                   core_request;
  logic                                   core_write;
  logic [15:0]                            core_address;
  logic [31:0]                            core_wdata;
  logic                                   core_acknowledge;
  logic                                   core_error;
  logic [31:0]                            core_rdata;
  logic                                   axi_run;
  logic                                   axi_bank;
  logic                                   axi_clutter_enable;
  logic                                   axi_noise_enable;
  logic                                   bank_select;
  logic [11:0]                            code_length;
  logic [7:0]                             scan_step;
  logic [31:0]                            clutter_a1;
  logic [31:0]                            clutter_a2;
  logic [15:0]                            noise_level;

  // CORE CONTROL
  logic                                   run;
  logic                                   run_rise;
  logic                                   lanes_stopped;
  logic                                   pulse_start;
  logic                                   pulse_load;
  logic                                   overrun;
  logic                                   overrun_clear;
  logic                                   load_busy;
  logic                                   load_window;
  logic                                   run_load_active;
  logic                                   latched_bank;
  logic [7:0]                             scan_position;
  logic                                   clutter_enable;
  logic                                   noise_enable;

  // TABLES AND PROFILE
  logic                                   table_hold;
  logic                                   engine_target_read;
  logic [7:0]                             engine_target_address;
  logic                                   engine_antenna_read;
  logic [7:0]                             engine_antenna_address;
  logic                                   target_ce;
  logic                                   target_we;
  logic [7:0]                             target_address;
  logic [63:0]                            target_wdata;
  logic [63:0]                            target_rdata;
  logic                                   antenna_ce;
  logic                                   antenna_we;
  logic [7:0]                             antenna_address;
  logic [31:0]                            antenna_wdata;
  logic [31:0]                            antenna_rdata;
  logic                                   clutter_profile_read;
  logic [7:0]                             clutter_profile_address;
  logic                                   profile_ce;
  logic                                   profile_we;
  logic [7:0]                             profile_address;
  logic [127:0]                           profile_wdata;
  logic [127:0]                           profile_rdata;

  // MEMORY BIST
  logic                                   bist_start;
  logic                                   bist_running;
  logic [2:0]                             top_bist_active;
  logic [2:0]                             top_bist_done;
  logic [2:0]                             top_bist_fail;
  logic                                   target_bist_ce;
  logic                                   target_bist_we;
  logic [7:0]                             target_bist_address;
  logic [63:0]                            target_bist_wdata;
  logic                                   antenna_bist_ce;
  logic                                   antenna_bist_we;
  logic [7:0]                             antenna_bist_address;
  logic [31:0]                            antenna_bist_wdata;
  logic                                   profile_bist_ce;
  logic                                   profile_bist_we;
  logic [7:0]                             profile_bist_address;
  logic [127:0]                           profile_bist_wdata;

  // TAP
  logic                                   test_logic_reset;
  logic                                   capture_dr;
  logic                                   shift_dr;
  logic                                   update_dr;
  logic                                   select_bist_control;
  logic                                   select_bist_status;
  logic                                   bist_control_tdo;
  logic                                   bist_status_tdo;

  // PARAMETER BUS AND CODE ACCESS
  logic [PARTITIONS-1:0]                  param_valid;
  logic [TARGET_BITS-1:0]                 param_target;
  logic [11:0]                            param_delay;
  logic [31:0]                            param_step;
  logic [15:0]                            param_gain;
  logic [15:0]                            param_phase;
  logic [PARTITIONS-1:0]                  code_request;
  logic                                   code_write;
  logic [LANE_BITS-1:0]                   code_lane;
  logic [7:0]                             code_address;
  logic                                   code_high;
  logic [63:0]                            code_wdata;
  logic [PARTITIONS-1:0]                  code_rvalid;
  logic [PARTITIONS-1:0][31:0]            code_rdata;

  // PARTITION PINS
  logic [PARTITIONS-1:0]                  part_pulse_start;
  logic [PARTITIONS-1:0]                  part_pulse_commit;
  logic [PARTITIONS-1:0]                  part_run;
  logic [PARTITIONS-1:0][11:0]            part_code_length;
  logic [PARTITIONS-1:0]                  part_param_valid;
  logic [PARTITIONS-1:0][TARGET_BITS-1:0] part_param_target;
  logic [PARTITIONS-1:0][11:0]            part_param_delay;
  logic [PARTITIONS-1:0][31:0]            part_param_step;
  logic [PARTITIONS-1:0][15:0]            part_param_gain;
  logic [PARTITIONS-1:0][15:0]            part_param_phase;
  logic [PARTITIONS-1:0]                  part_code_request;
  logic [PARTITIONS-1:0]                  part_code_write;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]   part_code_lane;
  logic [PARTITIONS-1:0][7:0]             part_code_address;
  logic [PARTITIONS-1:0]                  part_code_high;
  logic [PARTITIONS-1:0][63:0]            part_code_wdata;
  logic [PARTITIONS-1:0]                  part_code_rvalid;
  logic [PARTITIONS-1:0][63:0]            part_code_rdata;
  logic [PARTITIONS-1:0]                  part_bist_start;
  logic [PARTITIONS-1:0]                  part_bist_done;
  logic [PARTITIONS-1:0][LANES-1:0]       part_bist_fail;
  logic [PARTITIONS-1:0]                  part_sum_valid;
  logic [PARTITIONS-1:0][SUM_WIDTH-1:0]   part_sum_i;
  logic [PARTITIONS-1:0][SUM_WIDTH-1:0]   part_sum_q;
  logic [PARTITIONS-1:0][PART_CHAINS-1:0] part_scan_out;

  // SUM PATH
  logic                                   sample_valid;
  logic signed [15:0]                     clutter_i;
  logic signed [15:0]                     clutter_q;
  logic signed [14:0]                     noise_i;
  logic signed [14:0]                     noise_q;

  // CLOCKS
  clock_mux u_axi_clock_mux (
    .functional_clk (axi_clk),
    .test_clk       (core_clk),
    .test_select    (test_mode),
    .muxed_clk      (axi_side_clk)
  );

  // RESETS
  reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .reset_in_n    (core_rst_n),
    .reset_out_n   (core_reset_n),
    .reset_early_n (core_reset_early_n)
  );

  reset_sync u_axi_reset_sync (
    .clk           (axi_side_clk),
    .test_mode     (test_mode),
    .reset_in_n    (axi_rst_n),
    .reset_out_n   (axi_reset_n),
    .reset_early_n (axi_port_reset_n)
  );

  reset_sync u_access_reset_sync (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .reset_in_n    (axi_rst_n),
    .reset_out_n   (access_reset_n),
    .reset_early_n ()
  );

  // The partitions' reset leaves one register per partition. Its AND is
  // registered once more, so the AXI side sees the core ready only after
  // every partition has left reset.
  always_ff @(posedge core_clk) begin
    part_reset_n <= {PARTITIONS{core_reset_n}};
    core_ready <= &part_reset_n;
  end

  assign access_logic_reset_n = core_reset_n && access_reset_n;

  // AXI SLAVE AND REGISTERS
  axi_lite_slave u_axi_lite_slave (
    .clk              (axi_side_clk),
    .reset_n          (axi_reset_n),
    .port_reset_n     (axi_port_reset_n),
    .access_reset_n   (access_reset_n),
    .core_ready       (core_ready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .register_address (register_address),
    .register_write   (register_write),
    .register_wdata   (register_wdata),
    .register_hit     (register_hit),
    .register_rdata   (register_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_wdata       (core_wdata),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  register_file u_register_file (
    .clk            (axi_side_clk),
    .reset_n        (axi_reset_n),
    .address        (register_address),
    .write          (register_write),
    .wdata          (register_wdata),
    .hit            (register_hit),
    .rdata          (register_rdata),
    .run            (axi_run),
    .bank           (axi_bank),
    .clutter_enable (axi_clutter_enable),
    .noise_enable   (axi_noise_enable),
    .bank_select    (bank_select),
    .code_length    (code_length),
    .scan_step      (scan_step),
    .clutter_a1     (clutter_a1),
    .clutter_a2     (clutter_a2),
    .noise_level    (noise_level)
  );

  // CORE COPIES OF THE CONFIGURATION
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clutter_enable <= 1'b0;
      noise_enable <= 1'b0;
    end else begin
      clutter_enable <= axi_clutter_enable;
      noise_enable <= axi_noise_enable;
    end
  end

  // CORE-SIDE ACCESS
  core_access u_core_access (
    .clk                     (core_clk),
    .reset_n                 (access_logic_reset_n),
    .core_reset_next_n       (core_reset_early_n),
    .test_mode               (test_mode),
    .request                 (core_request),
    .request_write           (core_write),
    .request_address         (core_address),
    .request_wdata           (core_wdata),
    .acknowledge             (core_acknowledge),
    .error                   (core_error),
    .rdata                   (core_rdata),
    .load_busy               (load_busy),
    .latched_bank            (latched_bank),
    .overrun                 (overrun),
    .scan_position           (scan_position),
    .bist_running            (bist_running),
    .lanes_stopped           (lanes_stopped),
    .overrun_clear           (overrun_clear),
    .table_hold              (table_hold),
    .engine_target_read      (engine_target_read),
    .engine_target_address   (engine_target_address),
    .engine_antenna_read     (engine_antenna_read),
    .engine_antenna_address  (engine_antenna_address),
    .target_ce               (target_ce),
    .target_we               (target_we),
    .target_address          (target_address),
    .target_wdata            (target_wdata),
    .target_rdata            (target_rdata),
    .antenna_ce              (antenna_ce),
    .antenna_we              (antenna_we),
    .antenna_address         (antenna_address),
    .antenna_wdata           (antenna_wdata),
    .antenna_rdata           (antenna_rdata),
    .clutter_profile_read    (clutter_profile_read),
    .clutter_profile_address (clutter_profile_address),
    .profile_ce              (profile_ce),
    .profile_we              (profile_we),
    .profile_address         (profile_address),
    .profile_wdata           (profile_wdata),
    .profile_rdata           (profile_rdata),
    .code_request            (code_request),
    .code_write              (code_write),
    .code_lane               (code_lane),
    .code_address            (code_address),
    .code_high               (code_high),
    .code_wdata              (code_wdata),
    .code_rvalid             (code_rvalid),
    .code_rdata              (code_rdata)
  );

  // PULSES
  pulse_timer u_pulse_timer (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .trigger           (trigger),
    .axi_run           (axi_run),
    .load_window       (load_window),
    .run_load_active   (run_load_active),
    .overrun_clear     (overrun_clear),
    .run               (run),
    .run_rise          (run_rise),
    .lanes_stopped     (lanes_stopped),
    .pulse_start       (pulse_start),
    .pulse_load        (pulse_load),
    .overrun           (overrun),
    .part_pulse_start  (part_pulse_start),
    .part_pulse_commit (part_pulse_commit),
    .part_run          (part_run)
  );

  // PARAMETER LOADS
  param_engine u_param_engine (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .run             (run),
    .run_rise        (run_rise),
    .bank            (axi_bank),
    .bank_select     (bank_select),
    .scan_step       (scan_step),
    .pulse_load      (pulse_load),
    .load_busy       (load_busy),
    .load_window     (load_window),
    .run_load_active (run_load_active),
    .latched_bank    (latched_bank),
    .scan_position   (scan_position),
    .table_hold      (table_hold),
    .target_read     (engine_target_read),
    .target_address  (engine_target_address),
    .target_rdata    (target_rdata),
    .antenna_read    (engine_antenna_read),
    .antenna_address (engine_antenna_address),
    .antenna_rdata   (antenna_rdata),
    .param_valid     (param_valid),
    .param_target    (param_target),
    .param_delay     (param_delay),
    .param_step      (param_step),
    .param_gain      (param_gain),
    .param_phase     (param_phase)
  );

  // TOP MEMORIES
  sram_256x64 u_target_table (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .bist_active (bist_running),
    .bist_select (top_bist_active[0]),
    .ce          (target_ce),
    .we          (target_we),
    .addr        (target_address),
    .wdata       (target_wdata),
    .bist_ce     (target_bist_ce),
    .bist_we     (target_bist_we),
    .bist_addr   (target_bist_address),
    .bist_wdata  (target_bist_wdata),
    .rdata       (target_rdata)
  );

  sram_256x32 u_antenna_table (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .bist_active (bist_running),
    .bist_select (top_bist_active[1]),
    .ce          (antenna_ce),
    .we          (antenna_we),
    .addr        (antenna_address),
    .wdata       (antenna_wdata),
    .bist_ce     (antenna_bist_ce),
    .bist_we     (antenna_bist_we),
    .bist_addr   (antenna_bist_address),
    .bist_wdata  (antenna_bist_wdata),
    .rdata       (antenna_rdata)
  );

  sram_256x128 u_clutter_profile (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .bist_active (bist_running),
    .bist_select (top_bist_active[2]),
    .ce          (profile_ce),
    .we          (profile_we),
    .addr        (profile_address),
    .wdata       (profile_wdata),
    .bist_ce     (profile_bist_ce),
    .bist_we     (profile_bist_we),
    .bist_addr   (profile_bist_address),
    .bist_wdata  (profile_bist_wdata),
    .rdata       (profile_rdata)
  );

  // TOP MEMORY BIST
  march_c #(
    .WIDTH (64)
  ) u_target_bist (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .start     (bist_start),
    .active    (top_bist_active[0]),
    .done      (top_bist_done[0]),
    .fail      (top_bist_fail[0]),
    .mem_ce    (target_bist_ce),
    .mem_we    (target_bist_we),
    .mem_addr  (target_bist_address),
    .mem_wdata (target_bist_wdata),
    .mem_rdata (target_rdata)
  );

  march_c #(
    .WIDTH (32)
  ) u_antenna_bist (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .start     (bist_start),
    .active    (top_bist_active[1]),
    .done      (top_bist_done[1]),
    .fail      (top_bist_fail[1]),
    .mem_ce    (antenna_bist_ce),
    .mem_we    (antenna_bist_we),
    .mem_addr  (antenna_bist_address),
    .mem_wdata (antenna_bist_wdata),
    .mem_rdata (antenna_rdata)
  );

  march_c #(
    .WIDTH (128)
  ) u_profile_bist (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .start     (bist_start),
    .active    (top_bist_active[2]),
    .done      (top_bist_done[2]),
    .fail      (top_bist_fail[2]),
    .mem_ce    (profile_bist_ce),
    .mem_we    (profile_bist_we),
    .mem_addr  (profile_bist_address),
    .mem_wdata (profile_bist_wdata),
    .mem_rdata (profile_rdata)
  );

  // CLUTTER AND NOISE
  clutter_gen u_clutter_gen (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .test_mode       (test_mode),
    .bist_active     (bist_running),
    .enable          (clutter_enable),
    .a1              (clutter_a1),
    .a2              (clutter_a2),
    .pulse_start     (pulse_start),
    .sample_valid    (sample_valid),
    .profile_read    (clutter_profile_read),
    .profile_address (clutter_profile_address),
    .profile_rdata   (profile_rdata),
    .clutter_i       (clutter_i),
    .clutter_q       (clutter_q)
  );

  noise_gen u_noise_gen (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .test_mode    (test_mode),
    .bist_active  (bist_running),
    .enable       (noise_enable),
    .level        (noise_level),
    .sample_valid (sample_valid),
    .noise_i      (noise_i),
    .noise_q      (noise_q)
  );

  // OUTPUT SUM
  adder_tree u_adder_tree (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .part_sum_valid (part_sum_valid),
    .part_sum_i     (part_sum_i),
    .part_sum_q     (part_sum_q),
    .clutter_i      (clutter_i),
    .clutter_q      (clutter_q),
    .noise_i        (noise_i),
    .noise_q        (noise_q),
    .sample_valid   (sample_valid),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_valid      (dac_valid)
  );

  // TEST ACCESS PORT
  jtag_tap u_jtag_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .test_logic_reset    (test_logic_reset),
    .capture_dr          (capture_dr),
    .shift_dr            (shift_dr),
    .update_dr           (update_dr),
    .select_bist_control (select_bist_control),
    .select_bist_status  (select_bist_status),
    .bist_control_tdo    (bist_control_tdo),
    .bist_status_tdo     (bist_status_tdo)
  );

  bist_control u_bist_control (
    .tck              (tck),
    .trst_n           (trst_n),
    .tdi              (tdi),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .select_control   (select_bist_control),
    .select_status    (select_bist_status),
    .control_tdo      (bist_control_tdo),
    .status_tdo       (bist_status_tdo),
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .part_bist_done   (part_bist_done),
    .part_bist_fail   (part_bist_fail),
    .top_bist_done    (top_bist_done),
    .top_bist_fail    (top_bist_fail),
    .bist_start       (bist_start),
    .part_bist_start  (part_bist_start),
    .bist_running     (bist_running)
  );

  // PARTITION PORT REGISTERS
  // Each partition has its own copy of the registers that drive its
  // parameter, configuration and code request pins, and its own register of
  // the read data, so that every copy can stand at its partition's notch.
  // The parameter bus and code accesses take one cycle more for it, which
  // the load schedule and the AXI handshake absorb. The copies have no
  // reset of their own, because every valid or request copy follows a
  // source that is reset.
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_port
    always_ff @(posedge core_clk) begin
      part_code_length[partition] <= code_length;
      part_param_valid[partition] <= param_valid[partition];
      part_param_target[partition] <= param_target;
      part_param_delay[partition] <= param_delay;
      part_param_step[partition] <= param_step;
      part_param_gain[partition] <= param_gain;
      part_param_phase[partition] <= param_phase;
    end

    always_ff @(posedge core_clk) begin
      part_code_request[partition] <= code_request[partition];
      part_code_write[partition] <= code_write;
      part_code_lane[partition] <= code_lane;
      part_code_address[partition] <= code_address;
      part_code_high[partition] <= code_high;
      part_code_wdata[partition] <= code_wdata;
    end

    // Only the addressed word goes on to the access logic.
    always_ff @(posedge core_clk) begin
      code_rvalid[partition] <= part_code_rvalid[partition];
      code_rdata[partition] <= part_code_high[partition] ? part_code_rdata[partition][63:32] : part_code_rdata[partition][31:0];
    end
  end

  // PARTITIONS
  echo_partition u_part_sw (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[0]),
    .pulse_start     (part_pulse_start[0]),
    .pulse_commit    (part_pulse_commit[0]),
    .cfg_run         (part_run[0]),
    .cfg_code_length (part_code_length[0]),
    .param_valid     (part_param_valid[0]),
    .param_target    (part_param_target[0]),
    .param_delay     (part_param_delay[0]),
    .param_step      (part_param_step[0]),
    .param_gain      (part_param_gain[0]),
    .param_phase     (part_param_phase[0]),
    .code_req        (part_code_request[0]),
    .code_write      (part_code_write[0]),
    .code_lane       (part_code_lane[0]),
    .code_addr       (part_code_address[0]),
    .code_wdata      (part_code_wdata[0]),
    .code_rvalid     (part_code_rvalid[0]),
    .code_rdata      (part_code_rdata[0]),
    .bist_start      (part_bist_start[0]),
    .bist_done       (part_bist_done[0]),
    .bist_fail       (part_bist_fail[0]),
    .sum_valid       (part_sum_valid[0]),
    .sum_i           (part_sum_i[0]),
    .sum_q           (part_sum_q[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0 +: PART_CHAINS]),
    .scan_out        (part_scan_out[0])
  );

  echo_partition u_part_se (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[1]),
    .pulse_start     (part_pulse_start[1]),
    .pulse_commit    (part_pulse_commit[1]),
    .cfg_run         (part_run[1]),
    .cfg_code_length (part_code_length[1]),
    .param_valid     (part_param_valid[1]),
    .param_target    (part_param_target[1]),
    .param_delay     (part_param_delay[1]),
    .param_step      (part_param_step[1]),
    .param_gain      (part_param_gain[1]),
    .param_phase     (part_param_phase[1]),
    .code_req        (part_code_request[1]),
    .code_write      (part_code_write[1]),
    .code_lane       (part_code_lane[1]),
    .code_addr       (part_code_address[1]),
    .code_wdata      (part_code_wdata[1]),
    .code_rvalid     (part_code_rvalid[1]),
    .code_rdata      (part_code_rdata[1]),
    .bist_start      (part_bist_start[1]),
    .bist_done       (part_bist_done[1]),
    .bist_fail       (part_bist_fail[1]),
    .sum_valid       (part_sum_valid[1]),
    .sum_i           (part_sum_i[1]),
    .sum_q           (part_sum_q[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PART_CHAINS +: PART_CHAINS]),
    .scan_out        (part_scan_out[1])
  );

  echo_partition u_part_nw (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[2]),
    .pulse_start     (part_pulse_start[2]),
    .pulse_commit    (part_pulse_commit[2]),
    .cfg_run         (part_run[2]),
    .cfg_code_length (part_code_length[2]),
    .param_valid     (part_param_valid[2]),
    .param_target    (part_param_target[2]),
    .param_delay     (part_param_delay[2]),
    .param_step      (part_param_step[2]),
    .param_gain      (part_param_gain[2]),
    .param_phase     (part_param_phase[2]),
    .code_req        (part_code_request[2]),
    .code_write      (part_code_write[2]),
    .code_lane       (part_code_lane[2]),
    .code_addr       (part_code_address[2]),
    .code_wdata      (part_code_wdata[2]),
    .code_rvalid     (part_code_rvalid[2]),
    .code_rdata      (part_code_rdata[2]),
    .bist_start      (part_bist_start[2]),
    .bist_done       (part_bist_done[2]),
    .bist_fail       (part_bist_fail[2]),
    .sum_valid       (part_sum_valid[2]),
    .sum_i           (part_sum_i[2]),
    .sum_q           (part_sum_q[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out        (part_scan_out[2])
  );

  echo_partition u_part_ne (
    .core_clk        (core_clk),
    .core_rst_n      (part_reset_n[3]),
    .pulse_start     (part_pulse_start[3]),
    .pulse_commit    (part_pulse_commit[3]),
    .cfg_run         (part_run[3]),
    .cfg_code_length (part_code_length[3]),
    .param_valid     (part_param_valid[3]),
    .param_target    (part_param_target[3]),
    .param_delay     (part_param_delay[3]),
    .param_step      (part_param_step[3]),
    .param_gain      (part_param_gain[3]),
    .param_phase     (part_param_phase[3]),
    .code_req        (part_code_request[3]),
    .code_write      (part_code_write[3]),
    .code_lane       (part_code_lane[3]),
    .code_addr       (part_code_address[3]),
    .code_wdata      (part_code_wdata[3]),
    .code_rvalid     (part_code_rvalid[3]),
    .code_rdata      (part_code_rdata[3]),
    .bist_start      (part_bist_start[3]),
    .bist_done       (part_bist_done[3]),
    .bist_fail       (part_bist_fail[3]),
    .sum_valid       (part_sum_valid[3]),
    .sum_i           (part_sum_i[3]),
    .sum_q           (part_sum_q[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out        (part_scan_out[3])
  );

  // SCAN
  // The top's chains and the partition chain ends are stitched after the
  // floorplan, so the outputs stay low here.
  assign scan_out = '0;

endmodule
