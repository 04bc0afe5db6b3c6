// Bench of the partition at its own pins, for the gated memories, shadow sets and BIST around resets and idle gaps.
`timescale 1ns/1ps

module echo_partition_tb;
  import cascavel_pkg::*;

  localparam logic [7:0] CODE_BYTE = 8'h80;    // theta 0x200: cosine -QUARTER_SINE[255], sine -QUARTER_SINE[0]
  localparam int SAMPLES = 24;
  localparam int MARCH_CYCLES = 2560;           // ten operations on each of 256 words
  localparam int DONE_SPREAD = 10;              // start pin to done pin, beyond the March itself
  localparam int RESET_GRACE = 4;               // cycles for a reset to reach the output registers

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

  // ERRORS AND COUNTS
  int errors = 0;
  int cycle = 0;
  string test;

  task automatic error(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  int reads_checked = 0;
  int reads_unknown = 0;
  int reads_either = 0;
  int writes_taken = 0;
  int requests_refused = 0;
  int sums_checked = 0;
  int sums_nonzero = 0;
  int sums_optional = 0;
  int bist_runs_passed = 0;
  int bist_cycles = -1;

  // EXPECTED VALUES
  // The bench keeps its own copy of the code memories, shadow and active sets
  // and Doppler phases, and works out every read and sum from them. Cycle e is
  // the cycle after rising edge e, and the input registers hold in cycle e what
  // the pins carried before edge e.
  typedef struct packed {
    logic [11:0] delay;
    logic [31:0] step;
    logic [15:0] gain;
    logic [15:0] phase;
  } target_t;

  typedef struct {
    int          due;
    bit          optional;
    bit          known;
    logic [63:0] data;
    bit          either;
    logic [63:0] other;
  } read_t;

  typedef struct {
    int          due;
    bit          optional;
    bit          known;
    longint      value_i;
    longint      value_q;
  } sum_t;

  typedef struct {
    int          taken;
    int          lane;
    int          address;
    logic [63:0] old_word;
    bit          old_known;
  } write_t;

  logic [63:0] code_copy   [LANES][256];
  bit          code_known  [LANES][256];
  bit          code_either [LANES][256];
  logic [63:0] code_other  [LANES][256];

  target_t     shadow_copy [LANES][SLOTS];
  target_t     active_copy [LANES][SLOTS];
  logic [31:0] phi         [LANES][SLOTS];

  read_t  reads [$];
  sum_t   sums [$];
  write_t recent_writes [$];

  bit     armed = 1'b0;           // a reset has been seen
  bit     released = 1'b0;        // input reset register of the current cycle
  int     first_reset_edge = -1;
  int     reset_edge = -1000;     // first cycle of the last reset
  int     ring = -1;              // head slot of the current cycle
  bit     playing = 1'b0;
  int     pulse_edge = 0;
  bit     pulse_commits = 1'b0;
  longint window_i = 0;
  longint window_q = 0;
  bit     window_known = 1'b1;

  bit     bist_running = 1'b0;
  int     bist_start_edge = 0;
  bit     bist_done_held = 1'b0;

  function automatic int sine(input logic [9:0] theta);
    case (theta[9:8])
      2'd0: return int'(cascavel_sine_pkg::QUARTER_SINE[theta[7:0]]);
      2'd1: return int'(cascavel_sine_pkg::QUARTER_SINE[8'd255 - theta[7:0]]);
      2'd2: return -int'(cascavel_sine_pkg::QUARTER_SINE[theta[7:0]]);
      default: return -int'(cascavel_sine_pkg::QUARTER_SINE[8'd255 - theta[7:0]]);
    endcase
  endfunction

  function automatic longint scaled(input int value, input logic [15:0] gain);
    longint product;
    product = longint'(value) * longint'({48'd0, gain});
    return product >>> 14;
  endfunction

  task automatic forget_code(input bit known);
    for (int lane = 0; lane < LANES; lane++)
      for (int address = 0; address < 256; address++) begin
        code_copy[lane][address] = '0;
        code_known[lane][address] = known;
        code_either[lane][address] = 1'b0;
      end
  endtask

  // One head pass of one target in a window of the current pulse.
  task automatic add_pass(input int lane, input int slot, input int number, input int code_length);
    target_t     target;
    int          index;
    int          word;
    logic [7:0]  code;
    logic [9:0]  theta;

    target = active_copy[lane][slot];
    index = number - int'(target.delay);
    if (index < 0 || index >= code_length || target.gain == '0)
      return;
    word = index / 8;
    if (!code_known[lane][word] || code_either[lane][word]) begin
      window_known = 1'b0;
      return;
    end
    code = code_copy[lane][word][8 * (index % 8) +: 8];
    theta = phi[lane][slot][31:22] + {code, 2'b00} + target.phase[15:6];
    window_i += scaled(sine(theta + 10'd256), target.gain);
    window_q += scaled(sine(theta), target.gain);
  endtask

  task automatic model_reset();
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        shadow_copy[lane][slot] = '0;
        active_copy[lane][slot] = '0;
        phi[lane][slot] = '0;
      end
    playing = 1'b0;
    sums.delete();
    foreach (reads[entry])
      reads[entry].optional = 1'b1;
    foreach (recent_writes[entry]) begin
      if (cycle - recent_writes[entry].taken <= CODE_READ_LATENCY) begin
        int lane = recent_writes[entry].lane;
        int address = recent_writes[entry].address;
        code_either[lane][address] = 1'b1;
        code_other[lane][address] = recent_writes[entry].old_word;
        if (!recent_writes[entry].old_known)
          code_known[lane][address] = 1'b0;
      end
    end
    recent_writes.delete();
    bist_running = 1'b0;
    bist_done_held = 1'b0;
  endtask

  // The current cycle of the partition, from its input registers.
  task automatic model_cycle();
    int offset;
    int number;
    int position;
    int code_length;
    int lane;
    int slot;

    if (!armed)
      return;

    // Ring and passes
    ring = released ? (ring + 1) % SLOTS : -1;
    if (!released)
      return;

    code_length = (int'(cfg_code_length) < 2048) ? int'(cfg_code_length) : 2048;
    offset = cycle - pulse_edge - 1;
    number = offset / 8;
    position = offset % 8;
    if (playing && offset >= 0 && position == 0) begin
      window_i = 0;
      window_q = 0;
      window_known = 1'b1;
    end

    for (lane = 0; lane < LANES; lane++) begin
      slot = ring;
      if (playing && offset >= 0) begin
        if (pulse_commits && number == 0)
          active_copy[lane][slot] = shadow_copy[lane][slot];
        add_pass(lane, slot, number, code_length);
      end
      phi[lane][slot] += active_copy[lane][slot].step;
    end

    if (playing && offset >= 0 && position == 7) begin
      sum_t entry;
      entry.due = cycle + PART_LATENCY + 1;
      entry.optional = 1'b0;
      entry.known = window_known;
      entry.value_i = window_i;
      entry.value_q = window_q;
      if (!window_known)
        error("the scenario plays a code word that the bench does not know");
      sums.push_back(entry);
    end

    // A window in progress at a stop is dropped, and the one that ended just
    // before may or may not be sent.
    if (playing && !cfg_run) begin
      playing = 1'b0;
      foreach (sums[entry])
        if (sums[entry].due >= cycle + PART_LATENCY)
          sums[entry].optional = 1'b1;
    end

    // Shadow writes
    if (param_valid) begin
      lane = int'(param_target) / SLOTS;
      slot = int'(param_target) % SLOTS;
      if (playing && pulse_commits && offset < 8 && lane < LANES)
        error("the scenario writes a shadow set inside window 0 of a committing pulse");
      if (lane < LANES)
        shadow_copy[lane][slot] = '{delay: param_delay, step: param_step, gain: param_gain, phase: param_phase};
    end

    // Pulse start, after the old window has had this cycle's pass
    if (pulse_start) begin
      if (!cfg_run)
        error("the scenario starts a pulse with cfg_run low");
      playing = 1'b1;
      pulse_edge = cycle;
      pulse_commits = pulse_commit;
    end
  endtask

  task automatic code_cycle();
    int lane;
    int address;

    while (recent_writes.size() > 0 && cycle - recent_writes[0].taken > CODE_READ_LATENCY)
      void'(recent_writes.pop_front());

    if (!code_req || !armed)
      return;
    lane = int'(code_lane);
    address = int'(code_addr);
    if (!released) begin
      requests_refused++;
      return;
    end
    if (lane >= LANES) begin
      error($sformatf("the scenario asks for lane %0d", lane));
      return;
    end
    if (code_write) begin
      write_t entry;
      entry = '{taken: cycle, lane: lane, address: address, old_word: code_copy[lane][address],
                old_known: code_known[lane][address]};
      recent_writes.push_back(entry);
      code_copy[lane][address] = code_wdata;
      code_known[lane][address] = 1'b1;
      code_either[lane][address] = 1'b0;
      writes_taken++;
    end else begin
      read_t entry;
      entry.due = cycle + CODE_READ_LATENCY;
      entry.optional = 1'b0;
      entry.known = code_known[lane][address];
      entry.data = code_copy[lane][address];
      entry.either = code_either[lane][address];
      entry.other = code_other[lane][address];
      reads.push_back(entry);
    end
  endtask

  // Outputs of the previous cycle against what is due at this edge.
  task automatic check_outputs();
    bit grace;

    grace = (cycle - reset_edge) <= RESET_GRACE;

    // Code reads
    while (reads.size() > 0 && reads[0].due < cycle)
      void'(reads.pop_front());
    if (reads.size() > 0 && reads[0].due == cycle) begin
      read_t entry;
      entry = reads.pop_front();
      if (code_rvalid !== 1'b1) begin
        if (!entry.optional)
          error($sformatf("no code_rvalid %0d cycles after a read", CODE_READ_LATENCY));
      end else if (!entry.known) begin
        reads_unknown++;
      end else if (entry.either && (code_rdata === entry.data || code_rdata === entry.other)) begin
        reads_either++;
      end else if (code_rdata !== entry.data) begin
        error($sformatf("code_rdata %h, expected %h", code_rdata, entry.data));
      end else begin
        reads_checked++;
      end
    end else if (armed && code_rvalid !== 1'b0 && !grace) begin
      error("code_rvalid without a read");
    end

    // Sums
    while (sums.size() > 0 && sums[0].due < cycle)
      void'(sums.pop_front());
    if (sums.size() > 0 && sums[0].due == cycle) begin
      sum_t entry;
      entry = sums.pop_front();
      if (sum_valid !== 1'b1) begin
        if (!entry.optional)
          error("no sum_valid for a window that ended 14 cycles ago");
      end else if (entry.known && (longint'(sum_i) != entry.value_i || longint'(sum_q) != entry.value_q || $isunknown({sum_i, sum_q}))) begin
        error($sformatf("sum %0d %0d, expected %0d %0d", sum_i, sum_q, entry.value_i, entry.value_q));
      end else if (entry.optional) begin
        sums_optional++;
      end else begin
        sums_checked++;
        if (entry.value_i != 0 || entry.value_q != 0)
          sums_nonzero++;
      end
    end else if (armed && sum_valid !== 1'b0 && (cycle - reset_edge) > RESET_GRACE) begin
      error("sum_valid without a window");
    end

    // BIST
    // No memory is faulty, so bist_fail stays 0 in every cycle, resets included.
    if (armed && cycle - first_reset_edge > RESET_GRACE && bist_fail !== '0)
      error($sformatf("bist_fail is %b", bist_fail));
    if (armed && !grace) begin
      if (bist_running && cycle - bist_start_edge > RESET_GRACE) begin
        if (bist_done === 1'b1) begin
          int taken;
          taken = cycle - bist_start_edge;
          if (taken < MARCH_CYCLES || taken > MARCH_CYCLES + DONE_SPREAD)
            error($sformatf("bist_done %0d cycles after bist_start, expected %0d to %0d", taken, MARCH_CYCLES,
                            MARCH_CYCLES + DONE_SPREAD));
          if (bist_cycles >= 0 && taken != bist_cycles)
            error($sformatf("bist_done %0d cycles after bist_start, %0d in an earlier run", taken, bist_cycles));
          bist_cycles = taken;
          bist_running = 1'b0;
          bist_done_held = 1'b1;
          bist_runs_passed++;
        end else if (bist_done !== 1'b0) begin
          error("bist_done unknown during BIST");
        end else if (cycle - bist_start_edge > MARCH_CYCLES + DONE_SPREAD) begin
          error("no bist_done after a BIST start");
          bist_running = 1'b0;
        end
      end else if (!bist_running && bist_done !== bist_done_held) begin
        error($sformatf("bist_done is %b, expected %b", bist_done, bist_done_held));
      end
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    check_outputs();

    if (core_rst_n === 1'b0) begin
      if (!armed) begin
        forget_code(1'b0);
        first_reset_edge = cycle;
      end
      if (!armed || released)
        reset_edge = cycle;
      armed = 1'b1;
      model_reset();
    end
    released = (core_rst_n === 1'b1);
    code_cycle();
    if (armed && released && bist_start === 1'b1) begin
      bist_running = 1'b1;
      bist_start_edge = cycle;
      bist_done_held = 1'b0;
    end
    model_cycle();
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

  // Reset for 16 cycles; the caller drives the pins of the first cycle after it.
  task automatic reset_only();
    core_rst_n = 1'b0;
    wait_cycles(16);
    core_rst_n = 1'b1;
  endtask

  task automatic code_idle();
    code_req = 1'b0;
    code_write = 1'b0;
    code_wdata = '0;
  endtask

  // One request, one cycle long. Calls in a row give back-to-back requests.
  task automatic code_access(input bit write, input int lane, input int address, input logic [63:0] data = '0);
    code_req = 1'b1;
    code_write = write;
    code_lane = LANE_BITS'(lane);
    code_addr = 8'(address);
    code_wdata = write ? data : 64'(0);
    wait_cycles(1);
    code_idle();
  endtask

  task automatic write_code(input int lane, input int address, input logic [63:0] data);
    code_access(1'b1, lane, address, data);
    wait_cycles(3);
  endtask

  task automatic write_full_target(input int lane, input int slot, input target_t target);
    param_valid = 1'b1;
    param_target = TARGET_BITS'(8 * lane + slot);
    param_delay = target.delay;
    param_step = target.step;
    param_gain = target.gain;
    param_phase = target.phase;
    wait_cycles(1);
    param_valid = 1'b0;
    param_delay = '0;
    param_step = '0;
    param_gain = '0;
    param_phase = '0;
  endtask

  task automatic write_target(input int lane, input int slot, input logic [15:0] gain);
    write_full_target(lane, slot, '{delay: '0, step: '0, gain: gain, phase: '0});
  endtask

  task automatic wait_for_checks();
    wait_cycles(PART_LATENCY + 4);
  endtask

  task automatic report(input string text);
    $display("CHECKED %s (%0d errors so far)", text, errors);
  endtask

  // STIMULUS VALUES
  logic [31:0] random_state = 32'h1F2E3D4C;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] draw_word();
    return {draw(), draw()};
  endfunction

  function automatic target_t draw_target(input int longest_delay);
    target_t target;
    target.delay = 12'(draw() % (longest_delay + 1));
    target.step = draw();
    target.gain = draw()[15:0];
    target.phase = draw()[15:0];
    return target;
  endfunction

  task automatic load_all(input int longest_delay);
    int order [SLOTS];
    for (int slot = 0; slot < SLOTS; slot++)
      order[slot] = (5 * slot + 3) % SLOTS;
    for (int slot = 0; slot < SLOTS; slot++)
      for (int lane = 0; lane < LANES; lane++)
        write_full_target(lane, order[slot], draw_target(longest_delay));
  endtask

  task automatic fill_code();
    for (int address = 0; address < 256; address++)
      for (int lane = 0; lane < LANES; lane++)
        code_access(1'b1, lane, address, draw_word());
  endtask

  task automatic read_all_code();
    for (int address = 0; address < 256; address++)
      for (int lane = 0; lane < LANES; lane++)
        code_access(1'b0, lane, address);
    wait_cycles(CODE_READ_LATENCY + 1);
  endtask

  // Pulse with pulse_start in the partition's register at ring slot phase.
  task automatic start_pulse(input int phase, input bit commit);
    if (!cfg_run) begin
      cfg_run = 1'b1;
      wait_cycles(2);
    end
    while ((ring + 1) % SLOTS != phase)
      wait_cycles(1);
    pulse_start = 1'b1;
    pulse_commit = commit;
    wait_cycles(1);
    pulse_start = 1'b0;
    pulse_commit = 1'b0;
  endtask

  task automatic stop_playback();
    cfg_run = 1'b0;
    wait_cycles(40);
  endtask

  // SHADOW RUN
  // Sums of the current pulse, in order.
  logic signed [SUM_WIDTH-1:0] pulse_sums_i [$];
  logic signed [SUM_WIDTH-1:0] pulse_sums_q [$];

  always @(posedge core_clk) begin
    if (sum_valid === 1'b1) begin
      pulse_sums_i.push_back(sum_i);
      pulse_sums_q.push_back(sum_q);
    end
  end

  // A pulse that commits the shadow sets, then SAMPLES sums.
  task automatic play_pulse();
    pulse_sums_i.delete();
    pulse_sums_q.delete();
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
    if (pulse_sums_i.size() < SAMPLES)
      error($sformatf("%0d sums in a pulse, expected at least %0d", pulse_sums_i.size(), SAMPLES));
  endtask

  // Every sum from the third on is the expected one. The first two may hold
  // passes of the set before the commit, which is silent here.
  task automatic expect_sums(input string what, input logic signed [SUM_WIDTH-1:0] value_i,
                             input logic signed [SUM_WIDTH-1:0] value_q);
    for (int sample = 0; sample < pulse_sums_i.size(); sample++) begin
      if (sample >= 2 && (pulse_sums_i[sample] !== value_i || pulse_sums_q[sample] !== value_q))
        error($sformatf("%s: sample %0d is %0d %0d, expected %0d %0d", what, sample, pulse_sums_i[sample],
                        pulse_sums_q[sample], value_i, value_q));
      if (sample < 2 && (pulse_sums_i[sample] !== value_i || pulse_sums_q[sample] !== value_q) &&
          (pulse_sums_i[sample] !== '0 || pulse_sums_q[sample] !== '0))
        error($sformatf("%s: sample %0d is %0d %0d, expected %0d %0d or silence", what, sample, pulse_sums_i[sample],
                        pulse_sums_q[sample], value_i, value_q));
    end
  endtask

  // One target's contribution to a sum, as the lane forms it.
  function automatic logic signed [SUM_WIDTH-1:0] contribution(input logic [10:0] magnitude, input logic [15:0] gain);
    logic signed [27:0] product;
    product = 28'(-$signed({1'b0, magnitude})) * $signed({12'd0, gain});
    return SUM_WIDTH'($signed(14'(product >>> 14)));
  endfunction

  task automatic run_shadow();
    logic signed [SUM_WIDTH-1:0] one_target_i;
    logic signed [SUM_WIDTH-1:0] one_target_q;
    logic [15:0]                 gain;

    gain = 16'hF00F;
    one_target_i = contribution(cascavel_sine_pkg::QUARTER_SINE[8'hFF], gain);
    one_target_q = contribution(cascavel_sine_pkg::QUARTER_SINE[8'h00], gain);

    reset_partition();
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
    report("reset values of the shadow sets");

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
    report("each slot written first, then the others");
  endtask

  // CODE RUN
  task automatic run_code();
    logic [63:0] word;
    int          gaps [8] = '{1, 2, 3, 5, 9, 64, 700, 2000};

    reset_partition();

    // Every word of every lane, back to back, then read in both orders
    fill_code();
    wait_cycles(2);
    read_all_code();
    for (int address = 255; address >= 0; address--)
      for (int lane = LANES - 1; lane >= 0; lane--)
        code_access(1'b0, lane, address);
    wait_cycles(CODE_READ_LATENCY + 1);
    report("back-to-back writes and reads of every code word in every lane");

    // Write and read of one word in consecutive cycles
    for (int step = 0; step < 48; step++) begin
      code_access(1'b1, step % LANES, 37 * step, draw_word());
      code_access(1'b0, step % LANES, 37 * step);
      code_access(1'b1, step % LANES, 37 * step, draw_word());
      code_access(1'b0, step % LANES, 37 * step);
      code_access(1'b0, (step + 1) % LANES, 37 * step);
    end
    wait_cycles(CODE_READ_LATENCY + 1);
    report("a read in the cycle after a write to the same word");

    // Idle gaps, in which the memory gates stay closed
    foreach (gaps[gap]) begin
      int length;
      length = gaps[gap];
      for (int lane = 0; lane < LANES; lane++) begin
        wait_cycles(length);
        code_access(1'b0, lane, 200 + gap);
        wait_cycles(length);
        code_access(1'b1, lane, 200 + gap, draw_word());
        wait_cycles(length);
        code_access(1'b0, lane, 200 + gap);
      end
    end
    wait_cycles(CODE_READ_LATENCY + 1);
    report("reads and writes after idle gaps of 1 to 2000 cycles");

    // Words kept through a reset, and requests in the first cycle after it
    for (int lane = 0; lane < LANES; lane++) begin
      reset_only();
      code_access(1'b0, lane, 10);
      code_access(1'b0, lane, 11);
      wait_cycles(8);

      reset_only();
      code_access(1'b1, lane, 12, draw_word());
      code_access(1'b0, lane, 12);
      wait_cycles(8);
    end
    wait_cycles(CODE_READ_LATENCY + 1);
    report("words kept through a reset, and requests in the first cycle after a reset");

    // A write in flight when a reset asserts leaves the old or the new word
    for (int delay = 0; delay <= CODE_READ_LATENCY; delay++) begin
      code_access(1'b1, delay % LANES, 40 + delay, draw_word());
      code_access(1'b0, (delay + 1) % LANES, 41 + delay);
      repeat (delay)
        wait_cycles(1);
      reset_only();
      code_access(1'b0, delay % LANES, 40 + delay);
      code_access(1'b0, (delay + 1) % LANES, 41 + delay);
      code_access(1'b1, delay % LANES, 42 + delay, draw_word());
      code_access(1'b0, delay % LANES, 42 + delay);
      wait_cycles(8);
    end
    report("reads and writes after a reset that cut an access short");

    // Playback reads every memory in every cycle, then the port takes over
    fill_code();
    cfg_code_length = 12'd2048;
    load_all(40);
    wait_cycles(8);
    start_pulse(2, 1'b1);
    wait_cycles(8 * 60);
    stop_playback();
    read_all_code();
    for (int lane = 0; lane < LANES; lane++) begin
      word = draw_word();
      code_access(1'b1, lane, 99, word);
      code_access(1'b0, lane, 99);
    end
    wait_cycles(CODE_READ_LATENCY + 1);
    wait_for_checks();
    report("every code word read back after 60 samples of playback");
  endtask

  // RESET REQUESTS RUN
  // Requests presented while the partition's reset register reads low, in the
  // middle of a reset and in its last cycle. The top forwards no request then,
  // so this run is not among the configuration's.
  task automatic run_reset_requests();
    reset_partition();
    fill_code();
    for (int lane = 0; lane < LANES; lane++) begin
      core_rst_n = 1'b0;
      wait_cycles(3);
      code_access(1'b1, lane, 10, ~code_copy[lane][10]);
      code_access(1'b0, lane, 20);
      wait_cycles(10);
      code_access(1'b1, lane, 11, ~code_copy[lane][11]);
      core_rst_n = 1'b1;
      code_access(1'b0, lane, 10);
      code_access(1'b0, lane, 11);
      wait_cycles(8);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      core_rst_n = 1'b0;
      wait_cycles(15);
      code_access(1'b0, lane, 12);
      core_rst_n = 1'b1;
      wait_cycles(8);
    end
    report("no write performed and no read answered during a reset");
  endtask

  // PLAYBACK RUN
  task automatic run_playback();
    reset_partition();
    fill_code();
    cfg_code_length = 12'd2048;

    // A full load, long before the first pulse
    load_all(24);
    wait_cycles(500);
    start_pulse(3, 1'b1);
    wait_cycles(8 * 4);
    report("a set loaded 500 cycles before its pulse");

    // A new set loaded during the pulse, committed at every ring phase
    for (int phase = 0; phase < SLOTS; phase++) begin
      for (int slot = 0; slot < SLOTS; slot += 1 + phase % 3)
        for (int lane = 0; lane < LANES; lane++)
          write_full_target(lane, slot, draw_target(24));
      wait_cycles(8 * 3 + phase);
      start_pulse((phase * 5 + 1) % SLOTS, 1'b1);
      wait_cycles(10 + 8 * (phase % 4));
    end
    wait_cycles(8 * 8);
    report("loads during a pulse, committed at each of the eight ring phases");

    // A pulse without a commit keeps the active sets
    load_all(24);
    wait_cycles(6);
    start_pulse(6, 1'b0);
    wait_cycles(8 * 12);
    report("a pulse without a commit");

    // Code length below the delays, and above the memory
    cfg_run = 1'b0;
    wait_cycles(40);
    cfg_code_length = 12'd21;
    start_pulse(0, 1'b1);
    wait_cycles(8 * 40);
    stop_playback();
    cfg_code_length = 12'd4095;
    start_pulse(5, 1'b0);
    wait_cycles(8 * 30);
    report("code lengths 21 and 4095");

    // Stopped, a long idle gap, then a load and a pulse
    stop_playback();
    wait_cycles(3000);
    load_all(24);
    wait_cycles(4);
    start_pulse(7, 1'b1);
    wait_cycles(8 * 30);
    report("a load and a pulse after 3000 idle cycles");

    // A reset in mid-traffic, and a load from the first cycle after it
    load_all(24);
    wait_cycles(3);
    start_pulse(4, 1'b1);
    wait_cycles(20);
    param_valid = 1'b1;
    param_target = TARGET_BITS'(9);
    param_gain = 16'hFFFF;
    reset_only();
    cfg_run = 1'b0;
    load_all(24);
    wait_cycles(4);
    start_pulse(1, 1'b1);
    wait_cycles(8 * 30);
    report("a reset during a pulse and a load, then a load from the first cycle after it");

    // A reset alone, then a commit in the first cycle after it plays the reset set
    cfg_run = 1'b1;
    reset_only();
    pulse_start = 1'b1;
    pulse_commit = 1'b1;
    wait_cycles(1);
    pulse_start = 1'b0;
    pulse_commit = 1'b0;
    wait_cycles(8 * 12);
    stop_playback();
    wait_for_checks();
    report("a commit in the first cycle after a reset");
  endtask

  // BIST RUN
  task automatic bist_pulse();
    bist_start = 1'b1;
    wait_cycles(1);
    bist_start = 1'b0;
  endtask

  task automatic wait_for_bist();
    wait_cycles(MARCH_CYCLES + DONE_SPREAD + 2);
    if (bist_running)
      error("BIST still running");
  endtask

  task automatic run_bist();
    reset_partition();

    // Functional traffic first: code writes and a pulse
    fill_code();
    load_all(30);
    wait_cycles(6);
    start_pulse(1, 1'b1);
    wait_cycles(8 * 20);
    stop_playback();
    wait_for_checks();

    bist_pulse();
    wait_for_bist();
    wait_cycles(100);
    forget_code(1'b1);
    read_all_code();
    report("BIST after playback passes, done after the March, and leaves every word at 0");

    // The port works after BIST, and a second start clears done
    fill_code();
    read_all_code();
    bist_pulse();
    wait_for_bist();
    forget_code(1'b1);
    wait_cycles(50);
    report("a second BIST with done set before it");

    // A reset clears done
    reset_partition();
    wait_cycles(50);
    report("bist_done cleared by a reset");

    // A reset stops a BIST and clears done, a start during a reset is refused
    bist_pulse();
    wait_cycles(1000);
    reset_only();
    wait_cycles(MARCH_CYCLES + 100);
    forget_code(1'b0);
    core_rst_n = 1'b0;
    wait_cycles(5);
    bist_pulse();
    wait_cycles(10);
    core_rst_n = 1'b1;
    wait_cycles(MARCH_CYCLES + 100);
    report("a BIST stopped by a reset, and a start during a reset");

    // A start in the first cycle after a reset
    reset_only();
    bist_pulse();
    wait_for_bist();
    forget_code(1'b1);
    read_all_code();
    fill_code();
    read_all_code();
    wait_cycles(20);
    report("a BIST started in the first cycle after a reset, and the port after it");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "shadow";
    fork
      begin
        #(period * 60000);
        error("watchdog: still running after 60000 core cycles");
        $display("BENCH FAIL with %0d errors", errors);
        $fatal(1, "watchdog");
      end
    join_none

    case (test)
      "shadow": run_shadow();
      "code": run_code();
      "playback": run_playback();
      "bist": run_bist();
      "reset_requests": run_reset_requests();
      default: error($sformatf("no run named %s", test));
    endcase

    $display("COUNTS reads %0d, reads of a word never written %0d, reads of a word cut by a reset %0d, writes %0d, requests refused in reset %0d",
             reads_checked, reads_unknown, reads_either, writes_taken, requests_refused);
    $display("COUNTS sums %0d (%0d not zero), optional sums at a stop %0d, BIST runs %0d, bist_done after %0d cycles",
             sums_checked, sums_nonzero, sums_optional, bist_runs_passed, bist_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
