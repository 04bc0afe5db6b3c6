// Hardened partition: the lanes, their code memories and BIST, and the partition's sample sum.
module echo_partition
  import cascavel_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // PULSE AND CONFIGURATION
  input  logic                        pulse_start,
  input  logic                        pulse_commit,
  input  logic                        cfg_run,
  input  logic [11:0]                 cfg_code_length,

  // PARAMETER LOAD
  input  logic                        param_valid,
  input  logic [TARGET_BITS-1:0]      param_target,
  input  logic [11:0]                 param_delay,
  input  logic [31:0]                 param_step,
  input  logic [15:0]                 param_gain,
  input  logic [15:0]                 param_phase,

  // CODE MEMORY ACCESS
  input  logic                        code_req,
  input  logic                        code_write,
  input  logic [LANE_BITS-1:0]        code_lane,
  input  logic [7:0]                  code_addr,
  input  logic [63:0]                 code_wdata,
  output logic                        code_rvalid,
  output logic [63:0]                 code_rdata,

  // MEMORY BIST
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [LANES-1:0]            bist_fail,

  // SAMPLE SUM
  output logic                        sum_valid,
  output logic signed [SUM_WIDTH-1:0] sum_i,
  output logic signed [SUM_WIDTH-1:0] sum_q,

  // SCAN
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_CHAINS-1:0]      scan_in,
  output logic [PART_CHAINS-1:0]      scan_out
);

  localparam int TOTAL_LATENCY = 11;                               // last ring pass to the lane totals
  localparam int PAD_STAGES = PART_LATENCY - TOTAL_LATENCY - 2;    // between the lane sum and the output register

  // INPUT REGISTERS
  // test_mode and scan_en stay steady through a test and go straight to their cells, so they are not registered.
  logic                   rst_q;
  logic                   pulse_start_q;
  logic                   pulse_commit_q;
  logic                   run_q;
  logic [11:0]            code_length_q;
  logic                   param_valid_q;
  logic [TARGET_BITS-1:0] param_target_q;
  logic [11:0]            param_delay_q;
  logic [31:0]            param_step_q;
  logic [15:0]            param_gain_q;
  logic [PHASE_BITS-1:0]  param_phase_q;    // theta takes phase[15:6]
  logic                   code_req_q;
  logic                   code_write_q;
  logic [LANE_BITS-1:0]   code_lane_q;
  logic [7:0]             code_addr_q;
  logic [63:0]            code_wdata_q;
  logic                   bist_start_q;

  always_ff @(posedge core_clk) begin
    rst_q <= core_rst_n;
    pulse_start_q <= pulse_start;
    pulse_commit_q <= pulse_commit;
    run_q <= cfg_run;
    code_length_q <= cfg_code_length;
    param_valid_q <= param_valid;
    param_target_q <= param_target;
    param_delay_q <= param_delay;
    param_step_q <= param_step;
    param_gain_q <= param_gain;
    param_phase_q <= param_phase[15:6];
    code_req_q <= code_req;
    code_write_q <= code_write;
    code_lane_q <= code_lane;
    code_addr_q <= code_addr;
    code_wdata_q <= code_wdata;
    bist_start_q <= bist_start;
  end

  // CODE LIMIT
  logic [11:0] code_limit;

  always_ff @(posedge core_clk) begin
    code_limit <= (code_length_q > 12'd2048) ? 12'd2048 : code_length_q;
  end

  // WINDOW TIMING
  logic [2:0]             ring_index;
  logic                   commit;
  logic [SAMPLE_BITS-1:0] sample;
  logic                   read_valid;
  logic                   accumulate_first;
  logic                   window_done;
  logic                   gate_enable;
  logic                   bist_active;

  window_timer u_timer (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .run              (run_q),
    .pulse_start      (pulse_start_q),
    .pulse_commit     (pulse_commit_q),
    .bist_active      (bist_active),
    .ring_index       (ring_index),
    .commit           (commit),
    .sample           (sample),
    .read_valid       (read_valid),
    .accumulate_first (accumulate_first),
    .window_done      (window_done),
    .gate_enable      (gate_enable)
  );

  // LANES AND MEMORY BIST
  logic [63:0]                      lane_rdata [LANES];
  logic signed [LANE_SUM_WIDTH-1:0] total_i [LANES];
  logic signed [LANE_SUM_WIDTH-1:0] total_q [LANES];
  logic [LANES-1:0]                 march_active;
  logic [LANES-1:0]                 march_done;
  logic [LANES-1:0]                 march_fail;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        param_write;
    logic        access_valid;
    logic        bist_ce;
    logic        bist_we;
    logic [7:0]  bist_addr;
    logic [63:0] bist_wdata;

    assign param_write = param_valid_q && ((param_target_q >> 3) == TARGET_BITS'(l));
    assign access_valid = code_req_q && rst_q && (code_lane_q == LANE_BITS'(l));

    march_c #(
      .WIDTH (64)
    ) u_march (
      .clk       (core_clk),
      .rst_n     (rst_q),
      .start     (bist_start_q),
      .active    (march_active[l]),
      .done      (march_done[l]),
      .fail      (march_fail[l]),
      .mem_ce    (bist_ce),
      .mem_we    (bist_we),
      .mem_addr  (bist_addr),
      .mem_wdata (bist_wdata),
      .mem_rdata (lane_rdata[l])
    );

    lane u_lane (
      .clk              (core_clk),
      .rst_n            (rst_q),
      .test_mode        (test_mode),
      .bist_active      (bist_active),
      .gate_enable      (gate_enable),
      .ring_index       (ring_index),
      .commit           (commit),
      .sample           (sample),
      .read_valid       (read_valid),
      .accumulate_first (accumulate_first),
      .window_done      (window_done),
      .code_limit       (code_limit),
      .param_write      (param_write),
      .param_slot       (param_target_q[2:0]),
      .param_delay      (param_delay_q),
      .param_step       (param_step_q),
      .param_gain       (param_gain_q),
      .param_phase      (param_phase_q),
      .access_valid     (access_valid),
      .access_write     (code_write_q),
      .access_addr      (code_addr_q),
      .access_wdata     (code_wdata_q),
      .code_rdata       (lane_rdata[l]),
      .bist_select      (march_active[l]),
      .bist_ce          (bist_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_wdata       (bist_wdata),
      .total_i          (total_i[l]),
      .total_q          (total_q[l])
    );
  end

  assign bist_active = |march_active;

  // CODE READ DATA
  logic                 read_pending;
  logic [LANE_BITS-1:0] read_lane;
  logic [63:0]          read_data;

  // A request that meets the reset at the input registers is dropped, as is
  // one that the registers hold from their start state at power-up.
  always_ff @(posedge core_clk) begin
    read_pending <= code_req_q && !code_write_q && rst_q;
    read_lane <= code_lane_q;
  end

  always_comb begin
    read_data = '0;
    for (int l = 0; l < LANES; l++)
      if (read_lane == LANE_BITS'(l))
        read_data = lane_rdata[l];
  end

  // LANE SUM
  logic                        total_valid;
  logic                        lane_sum_valid;
  logic signed [SUM_WIDTH-1:0] lane_sum_i;
  logic signed [SUM_WIDTH-1:0] lane_sum_q;
  logic signed [SUM_WIDTH-1:0] lane_sum_i_next;
  logic signed [SUM_WIDTH-1:0] lane_sum_q_next;

  always_comb begin
    lane_sum_i_next = '0;
    lane_sum_q_next = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_i_next = lane_sum_i_next + SUM_WIDTH'(total_i[l]);
      lane_sum_q_next = lane_sum_q_next + SUM_WIDTH'(total_q[l]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      total_valid <= 1'b0;
      lane_sum_valid <= 1'b0;
    end else begin
      total_valid <= window_done;
      lane_sum_valid <= total_valid;
    end
    lane_sum_i <= lane_sum_i_next;
    lane_sum_q <= lane_sum_q_next;
  end

  // OUTPUT PADDING
  // Plain stages bring the sum to PART_LATENCY and carry it across the notch to the pins.
  logic [PAD_STAGES-1:0]       pad_valid;
  logic signed [SUM_WIDTH-1:0] pad_i [PAD_STAGES];
  logic signed [SUM_WIDTH-1:0] pad_q [PAD_STAGES];

  always_ff @(posedge core_clk) begin
    if (!rst_q)
      pad_valid <= '0;
    else
      pad_valid <= PAD_STAGES'({pad_valid, lane_sum_valid});
    pad_i[0] <= lane_sum_i;
    pad_q[0] <= lane_sum_q;
    for (int stage = 1; stage < PAD_STAGES; stage++) begin
      pad_i[stage] <= pad_i[stage - 1];
      pad_q[stage] <= pad_q[stage - 1];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      sum_valid <= 1'b0;
      code_rvalid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      sum_valid <= pad_valid[PAD_STAGES - 1];
      code_rvalid <= read_pending;
      bist_done <= &march_done;
      bist_fail <= march_fail;
    end
    sum_i <= pad_i[PAD_STAGES - 1];
    sum_q <= pad_q[PAD_STAGES - 1];
    if (read_pending)
      code_rdata <= read_data;
  end

  // Chains are stitched into the netlist after the floorplan.
  assign scan_out = '0;

endmodule
