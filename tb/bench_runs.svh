  // An access to a table waits at most one load, then takes no longer than a clutter profile access.
  localparam int TABLE_ACCESS_LIMIT = LOAD_LENGTH + CLUTTER_ACCESS_LIMIT + 8;

  // COMMON STEPS
  task automatic start_directed(input int watchdog_cycles, input bit release_tap);
    start_watchdog(watchdog_cycles);
    scene_define();
    power_up(release_tap);
    poll_status(32'hFFFF_FFFF, 32'h0, 200, "core side ready after power-up");
  endtask

  task automatic playback_start(input logic [31:0] control);
    write_ok(CONTROL, RUN | control);
    poll_status(LOAD_BUSY, LOAD_BUSY, 100, "load after RUN rose");
    poll_status(LOAD_BUSY, 32'h0, LOAD_LENGTH + 100, "end of the load after RUN rose");
    wait_cycles(4);
  endtask

  // The first cycle of BVALID counts as the response, two core cycles before its handshake.
  task automatic playback_stop();
    write_ok(CONTROL, 32'h0);
    pulse_stop_at(response_cycle - 2);
  endtask

  // TRIGGER
  task automatic trigger_fall();
    @(posedge core_clk);
    #(period / 2);
    trigger = 1'b0;
  endtask

  // Rises after edge rise_after and falls four cycles later.
  task automatic trigger_at(input int rise_after, input real fraction, input int scene, input bit accepted);
    if (cycle >= rise_after) error($sformatf("trigger planned after edge %0d is late", rise_after));
    wait_cycle(rise_after);
    #(period * fraction);
    trigger = 1'b1;
    trigger_edge.push_back(rise_after + 1);
    trigger_time.push_back($realtime);
    if (accepted) pulse_add(rise_after + 1, scene);
    wait_cycles(4);
    trigger_fall();
  endtask

  task automatic core_reset_pulse(input int length, input real fraction);
    int asserted;
    @(posedge core_clk);
    #(period * fraction);
    asserted = cycle;
    core_rst_n = 1'b0;
    pulses_reset(asserted, asserted + length);
    #(period * length);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(input string what);
    poll_status(CORE_RESET, 32'h0, 200, what);
  endtask

  function automatic logic [15:0] code_address(input int memory, input int word);
    return CODE_MEMORY + 16'(32'h800 * memory + 8 * word);
  endfunction

  function automatic logic [15:0] target_address(input int entry);
    return TARGET_TABLE + 16'(8 * entry);
  endfunction

  // Reads both halves of a 64-bit entry.
  task automatic read_entry(input logic [15:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    read_value(address, low);
    read_value(address + 4, high);
    data = {high, low};
  endtask

  task automatic write_entry(input logic [15:0] address, input logic [63:0] data);
    write_ok(address, data[31:0]);
    write_ok(address + 4, data[63:32]);
  endtask

  task automatic check_entry(input logic [15:0] address, input logic [63:0] expected, input string what);
    logic [63:0] data;
    read_entry(address, data);
    if (data !== expected) error($sformatf("%s: entry at %h is %h, expected %h", what, address, data, expected));
  endtask

  // LATENCY AND MINIMUM TRIGGER INTERVAL
  bit writer_done;

  task automatic table_write_timed(input logic [15:0] address, input logic [31:0] data, inout int longest);
    int response;
    axi_write(address, data, response);
    if (response != OKAY) error($sformatf("table write during triggers: %s", response_name(response)));
    if (response_cycle - start_cycle > longest) longest = response_cycle - start_cycle;
  endtask

  task automatic table_writer(input int last_cycle);
    int written;
    int longest;
    written = 0;
    longest = 0;
    while (cycle < last_cycle) begin
      int target;
      target = written % TARGETS;
      table_write_timed(target_address(target), 32'h0, longest);
      table_write_timed(target_address(target) + 4, scene_entry_high(target), longest);
      written++;
    end
    if (longest > TABLE_ACCESS_LIMIT)
      error($sformatf("a table write took %0d core cycles with triggers at the minimum interval, limit %0d", longest, TABLE_ACCESS_LIMIT));
    $display("latency: %0d table entries written while triggers came %0d to %0d cycles apart, longest write %0d cycles",
             written, LOAD_LENGTH, LOAD_LENGTH + 5, longest);
    writer_done = 1'b1;
  endtask

  task automatic run_latency();
    int rise_after;                                   // edge that the next trigger follows
    int longest;
    int shortest;
    int measured;
    real longest_ns;
    real shortest_ns;
    start_directed(30000, 1'b1);
    scene_write();

    // Entries of the bank beyond the last target hold loud parameters that no target may take.
    for (int entry = TARGETS; entry < 128; entry += 7) write_entry(target_address(entry), {scene_entry_high(0), 32'h0123_4567});
    playback_start(32'h0);

    // First trigger after the start, then gaps that reach every ring and window phase.
    rise_after = cycle + 4;
    for (int index = 0; index < 10; index++) begin
      trigger_at(rise_after, random_phase(), SCENE_STATIC, 1'b1);
      rise_after = rise_after + LOAD_LENGTH + 4 + random_below(24);
    end

    // Triggers at and just above the minimum interval while the latched bank is written, so that some
    // land in a load and some start a load as the previous one ends.
    writer_done = 1'b0;
    fork
      table_writer(rise_after + 16 * LOAD_LENGTH);
    join_none
    for (int index = 0; index < 18; index++) begin
      trigger_at(rise_after, random_phase(), SCENE_STATIC, 1'b1);
      rise_after = rise_after + LOAD_LENGTH + index % 6;
    end
    wait_cycles(120);
    wait (writer_done);
    playback_stop();
    wait_cycles(60);

    measure_latency(longest, shortest, measured, longest_ns, shortest_ns);
    if (measured != trigger_edge.size())
      error($sformatf("%0d of %0d triggers were followed by a sample", measured, trigger_edge.size()));
    if (longest > LATENCY_LIMIT) error($sformatf("trigger latency %0d cycles is over %0d", longest, LATENCY_LIMIT));
    if (longest - shortest > 1) error($sformatf("trigger latency spreads from %0d to %0d cycles", shortest, longest));
    $display("latency: %0d triggers, %0d to %0d cycles, %.3f to %.3f ns", measured, shortest, longest, shortest_ns, longest_ns);
    $display("FIGURE trigger_latency_spread_cycles %0d", longest - shortest);
  endtask

  // MEMORY BIST THROUGH THE TAP
  localparam int MARCH_CYCLES = 10 * 256;           // ten March C- operations per word
  localparam int MID_BIST_RESET = 1000;             // start bit update to a core reset in mid-BIST

  task automatic run_bist();
    logic previous;
    logic [STATUS_BITS-1:0] status;
    realtime reset_time;
    int polls;
    int bist_cycles;

    // TAP held in reset with tck stopped, as a board keeps it in mission mode.
    tck_enable = 1'b0;
    start_directed(40000, 1'b0);
    scene_write();
    playback_start(32'h0);
    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
    wait_cycles(100);
    read_ok(target_address(13) + 4, scene_entry_high(13));
    wait_cycles(150);
    playback_stop();
    wait_cycles(RUN_CLEAR_WAIT + 10);
    check_entry(code_address(1, 2), scene_code_word(1, 2), "code memory after a power-up with the TAP in reset");

    // TAP reset, IDCODE and BYPASS
    tck_enable = 1'b1;
    reset_time = $realtime;
    repeat (2) @(posedge tck);
    #5.0;
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    tap_reset_by_tms();
    tap_check_idcode();
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status !== '0) error($sformatf("BIST_STATUS is %b before any start", status));
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0110);
    tap_instruction(IR_IDCODE);
    tap_check_idcode();

    // Start, then memories refuse AXI while it runs
    tap_bist_control(1'b1, previous);
    if (previous !== 1'b0) error("BIST_CTRL captured 1 before the first start");
    tap_instruction(IR_BIST_STATUS);
    read_expect(target_address(0) + 4, 32'h0, 32'h0, SLVERR);
    read_expect(code_address(4, 0), 32'h0, 32'h0, SLVERR);
    write_expect(ANTENNA_TABLE, 32'h0, SLVERR);
    read_ok(ID, ID_VALUE);

    polls = 0;
    forever begin
      tap_bist_status(status);
      polls++;
      if (status[0] === 1'b1) break;
      if (($realtime - reset_time) / period > BIST_CYCLE_LIMIT) begin
        error($sformatf("BIST not done %0d core cycles after the TAP reset", BIST_CYCLE_LIMIT));
        break;
      end
    end
    bist_cycles = int'(($realtime - reset_time) / period);
    if (status[1] !== 1'b1 || status[STATUS_BITS-1:2] !== '0)
      error($sformatf("BIST_STATUS is %b, expected done and pass with no fail bit", status));
    $display("bist: done after %0d status reads, status %b", polls, status);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles > BIST_CYCLE_LIMIT) error($sformatf("BIST took %0d core cycles, over %0d", bist_cycles, BIST_CYCLE_LIMIT));

    // Memories serve AXI again, and the start bit reads back
    read_expect(target_address(0), 32'h0, 32'h0, OKAY);
    write_ok(target_address(0), 32'h1234_5678);
    write_ok(target_address(0) + 4, 32'h9ABC_DEF0);
    check_entry(target_address(0), 64'h9ABC_DEF0_1234_5678, "target table after BIST");
    for (int memory = 0; memory < CODE_MEMS; memory++)
      write_entry(code_address(memory, 200 + memory), {32'h5A00_0000 + memory, 32'h0000_00A5 + memory});
    for (int memory = 0; memory < CODE_MEMS; memory++)
      check_entry(code_address(memory, 200 + memory), {32'h5A00_0000 + memory, 32'h0000_00A5 + memory}, "code memory after BIST");
    write_ok(ANTENNA_TABLE + 16'(4 * 77), 32'h7777_0770);
    read_ok(ANTENNA_TABLE + 16'(4 * 77), 32'h7777_0770);
    for (int word = 0; word < 4; word++) write_ok(CLUTTER_PROFILE + 16'(16 * 99 + 4 * word), 32'h0990_0099 + word);
    for (int word = 0; word < 4; word++) read_ok(CLUTTER_PROFILE + 16'(16 * 99 + 4 * word), 32'h0990_0099 + word);
    tap_bist_control(1'b0, previous);
    if (previous !== 1'b1) error("BIST_CTRL did not capture its start bit");

    // A core reset in mid-BIST stops it and keeps the memories' contents. The last word is all ones from the
    // up (r0, w1) element, about 770 cycles after the start, to the up (r1, w0) element, about 1,280 cycles after it.
    tap_bist_control(1'b1, previous);
    wait_cycles(MID_BIST_RESET);
    core_reset_pulse(CORE_RESET_MINIMUM, random_phase());
    wait_core_ready("core side after a reset in mid-BIST");
    wait_cycles(MARCH_CYCLES / 2);
    for (int memory = 0; memory < CODE_MEMS; memory++)
      check_entry(code_address(memory, 255), '1, "last code memory word after a reset in mid-BIST");
    tap_bist_control(1'b0, previous);

    // Every lane reads its code memory again in playback
    scene_write();
    playback_start(32'h0);
    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
    wait_cycles(250);
    playback_stop();
    wait_cycles(RUN_CLEAR_WAIT + 10);

    // A core reset clears done and the fail bits
    core_reset_pulse(CORE_RESET_MINIMUM, random_phase());
    wait_core_ready("core side after reset");
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status !== '0) error($sformatf("BIST_STATUS is %b after a core reset", status));
  endtask

  // REGISTERS
  task automatic register_pattern(input logic [15:0] address, input logic [31:0] mask);
    write_ok(address, 32'hFFFF_FFFF);
    read_ok(address, mask);
    write_ok(address, 32'hA5C3_5A3C);
    read_ok(address, 32'hA5C3_5A3C & mask);
    write_ok(address, 32'h5A3C_A5C3);
    read_ok(address, 32'h5A3C_A5C3 & mask);
    write_ok(address, 32'h0);
    read_ok(address, 32'h0);
  endtask

  task automatic check_access_time(input int limit, input string what);
    if (response_cycle - 2 - accept_cycle > limit)
      error($sformatf("%s completed %0d core cycles after it was accepted, limit %0d", what, response_cycle - 2 - accept_cycle, limit));
  endtask

  task automatic run_registers();
    logic [31:0] read_data;
    int response;
    int write_response;
    int read_response;
    int write_done;
    int read_done;
    logic [15:0] unmapped [10];

    start_directed(40000, 1'b1);

    // RESET VALUES
    read_ok(ID, ID_VALUE);
    read_ok(CONTROL, 32'h0);
    read_ok(STATUS, 32'h0);
    read_ok(CODE_LENGTH, 32'h0);
    read_ok(SCAN_STEP, 32'h0);
    read_ok(SCAN_POS, 32'h0);
    read_ok(CLUTTER_A1, 32'h0);
    read_ok(CLUTTER_A2, 32'h0);
    read_ok(NOISE_LEVEL, 32'h0);

    // READ-WRITE AND READ-ONLY FIELDS
    register_pattern(CODE_LENGTH, 32'h0000_0FFF);
    register_pattern(SCAN_STEP, 32'h0000_00FF);
    register_pattern(CLUTTER_A1, 32'hFFFF_FFFF);
    register_pattern(CLUTTER_A2, 32'hFFFF_FFFF);
    register_pattern(NOISE_LEVEL, 32'h0000_FFFF);
    write_ok(CONTROL, 32'hFFFF_FFF0);
    read_ok(CONTROL, 32'h0);
    write_ok(CONTROL, CLUTTER_EN | NOISE_EN);
    read_ok(CONTROL, CLUTTER_EN | NOISE_EN);
    write_ok(CONTROL, 32'h0);
    write_ok(ID, 32'h1234_5678);
    read_ok(ID, ID_VALUE);
    write_ok(SCAN_POS, 32'hFFFF_FFFF);
    read_ok(SCAN_POS, 32'h0);
    write_ok(STATUS, 32'hFFFF_FFFB);
    read_ok(STATUS, 32'h0);

    // DECODE ERRORS
    unmapped = '{16'h0024, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2400, 16'h3FFC, 16'h5000, 16'h7FFC,
                 16'(32'h8000 + 32'h800 * CODE_MEMS), 16'hFFFC};
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], 32'h0, 32'hFFFF_FFFF, DECERR);
      write_expect(unmapped[index], 32'hFFFF_FFFF, DECERR);
    end

    // STROBES AND ALIGNMENT
    write_ok(CODE_LENGTH, 32'h123);
    axi_write_skewed(CODE_LENGTH, 32'h456, 4'b0111, 0, response);
    if (response != SLVERR) error($sformatf("write with strobes 0111: %s", response_name(response)));
    axi_write_skewed(CODE_LENGTH, 32'h456, 4'b0000, 0, response);
    if (response != SLVERR) error($sformatf("write with strobes 0000: %s", response_name(response)));
    axi_write_skewed(target_address(3) + 4, 32'h456, 4'b1110, 0, response);
    if (response != SLVERR) error($sformatf("table write with strobes 1110: %s", response_name(response)));
    write_expect(CODE_LENGTH + 2, 32'h789, SLVERR);
    write_expect(target_address(3) + 1, 32'h789, SLVERR);
    read_ok(CODE_LENGTH, 32'h123);
    read_expect(CONTROL + 2, 32'h0, 32'h0, SLVERR);
    read_expect(target_address(3) + 3, 32'h0, 32'h0, SLVERR);
    read_expect(code_address(1, 1) + 1, 32'h0, 32'h0, SLVERR);

    // WRITE ORDER: data before address, address before data, read and write together
    axi_write_skewed(CODE_LENGTH, 32'h0AB, 4'hF, -3, response);
    if (response != OKAY) error($sformatf("write with data first: %s", response_name(response)));
    read_ok(CODE_LENGTH, 32'h0AB);
    axi_write_skewed(CODE_LENGTH, 32'h0CD, 4'hF, 3, response);
    if (response != OKAY) error($sformatf("write with address first: %s", response_name(response)));
    read_ok(CODE_LENGTH, 32'h0CD);
    axi_write_and_read(CODE_LENGTH, 32'h0EF, CODE_LENGTH, read_data, write_response, read_response, write_done, read_done);
    if (write_response != OKAY || read_response != OKAY)
      error($sformatf("write and read together: %s and %s", response_name(write_response), response_name(read_response)));
    else if (read_data !== 32'h0EF) error($sformatf("read beside a write returned %h, so the write was not served first", read_data));
    else if (read_done < write_done) error("read response came before the write response of the write served first");
    write_ok(CODE_LENGTH, 32'h0);

    // MEMORY WINDOWS, WRITE BUFFERS AND THE LAST ENTRIES
    memory_window_checks();

    // PLAYBACK REGISTERS
    playback_register_checks();

    // STOPS IN EVERY WINDOW PHASE
    stop_phase_checks();

    // SOURCE ENABLES
    source_enable_checks();

    // CLUTTER SCALE FETCH AT A PULSE CUT
    clutter_fetch_checks();

    // TRIGGERS AS RUN RISES
    run_rise_trigger_checks();
  endtask

  // A trigger around the write that sets RUN either finds RUN still low or
  // falls in the load that RUN starts, so it never starts a pulse. The
  // trigger steps through the cycles in which the write can land.
  task automatic run_rise_trigger_checks();
    int start;

    for (int offset = 0; offset < 12; offset++) begin
      start = cycle + 2;
      fork
        begin
          wait_cycle(start);
          write_ok(CONTROL, RUN);
        end
        trigger_at(start + offset, 0.3, SCENE_STATIC, 1'b0);
      join
      poll_status(LOAD_BUSY, 32'h0, LOAD_LENGTH + 100, "end of the load after RUN rose");
      wait_cycles(48);
      playback_stop();
      wait_cycles(48);
    end
  endtask

  task automatic memory_window_checks();
    // Target table: the low word waits in the buffer until the high word is written.
    write_entry(target_address(200), 64'h0A0B_0C0D_1122_3344);
    check_entry(target_address(200), 64'h0A0B_0C0D_1122_3344, "target entry 200");
    write_ok(target_address(200), 32'h5566_7788);
    read_ok(target_address(200), 32'h1122_3344);
    write_ok(target_address(200) + 4, 32'h99AA_BBCC);
    check_entry(target_address(200), 64'h99AA_BBCC_5566_7788, "target entry 200 through the write buffer");
    write_entry(target_address(255), 64'hFEDC_BA98_7654_3210);
    write_entry(target_address(0), 64'h0123_4567_89AB_CDEF);
    check_entry(target_address(255), 64'hFEDC_BA98_7654_3210, "target entry 255");
    check_entry(target_address(0), 64'h0123_4567_89AB_CDEF, "target entry 0");

    // Antenna table
    write_ok(ANTENNA_TABLE + 16'(4 * 250), 32'hC001_D00D);
    write_ok(ANTENNA_TABLE + 16'(4 * 255), 32'h8765_4321);
    read_ok(ANTENNA_TABLE + 16'(4 * 250), 32'hC001_D00D);
    read_ok(ANTENNA_TABLE + 16'(4 * 255), 32'h8765_4321);

    // Clutter profile: words 0 to 2 wait for word 3.
    for (int word = 0; word < 4; word++) write_ok(CLUTTER_PROFILE + 16'(16 * 33 + 4 * word), 32'h1000_0001 * (word + 1));
    for (int word = 0; word < 4; word++) read_ok(CLUTTER_PROFILE + 16'(16 * 33 + 4 * word), 32'h1000_0001 * (word + 1));
    for (int word = 0; word < 3; word++) write_ok(CLUTTER_PROFILE + 16'(16 * 33 + 4 * word), 32'h0300_0030 + word);
    for (int word = 0; word < 3; word++) read_ok(CLUTTER_PROFILE + 16'(16 * 33 + 4 * word), 32'h1000_0001 * (word + 1));
    write_ok(CLUTTER_PROFILE + 16'(16 * 33 + 12), 32'h0300_0033);
    for (int word = 0; word < 4; word++) read_ok(CLUTTER_PROFILE + 16'(16 * 33 + 4 * word), 32'h0300_0030 + word);
    for (int word = 0; word < 4; word++) write_ok(CLUTTER_PROFILE + 16'(16 * 255 + 4 * word), 32'hF0F0_0000 + word);
    for (int word = 0; word < 4; word++) read_ok(CLUTTER_PROFILE + 16'(16 * 255 + 4 * word), 32'hF0F0_0000 + word);

    // Code memories, the first and last words of each
    for (int memory = 0; memory < CODE_MEMS; memory++) begin
      write_entry(code_address(memory, 0), {32'hC0DE_0000 + memory, 32'h0000_C0DE + memory});
      write_entry(code_address(memory, 255), {32'hE11D_0000 + memory, 32'h0000_E11D + memory});
    end
    for (int memory = 0; memory < CODE_MEMS; memory++) begin
      check_entry(code_address(memory, 0), {32'hC0DE_0000 + memory, 32'h0000_C0DE + memory}, "code memory word 0");
      check_entry(code_address(memory, 255), {32'hE11D_0000 + memory, 32'h0000_E11D + memory}, "code memory word 255");
    end
    write_ok(code_address(5, 77), 32'h7777_0000);
    read_ok(code_address(5, 0), 32'h0000_C0DE + 5);
    write_ok(code_address(5, 77) + 4, 32'h0000_7777);
    check_entry(code_address(5, 77), 64'h0000_7777_7777_0000, "code memory word through the write buffer");
  endtask

  task automatic playback_register_checks();
    int start;

    // Tables for both banks, and antenna entries for every scan position used below
    scene_write();
    scene_write_table(1);
    for (int entry = SCENE_BEAMS; entry < 32; entry++) write_ok(ANTENNA_TABLE + 16'(4 * entry), 32'h0000_4000 + entry);
    write_ok(SCAN_STEP, 32'h5);

    // Code memory refuses access while RUN is 1 and for 40 cycles after it falls
    playback_start(32'h0);
    read_ok(SCAN_POS, 32'h0);
    read_expect(code_address(2, 3), 32'h0, 32'h0, SLVERR);
    write_expect(code_address(2, 3), 32'hDEAD_BEEF, SLVERR);
    write_expect(code_address(2, 3) + 4, 32'hDEAD_BEEF, SLVERR);

    // Pulse loads advance the scan position
    trigger_at(cycle + 2, random_phase(), SCENE_ANY, 1'b1);
    poll_status(LOAD_BUSY, 32'h0, LOAD_LENGTH + 60, "end of a pulse load");
    read_ok(SCAN_POS, 32'h5);
    trigger_at(cycle + 2, random_phase(), SCENE_ANY, 1'b1);
    poll_status(32'hFFFF_FFFF, LOAD_BUSY, 60, "load after a pulse");

    // Accesses during playback: table waits for the load, clutter profile within its limit
    read_ok(target_address(1) + 4, scene_entry_high(1));
    if (response_cycle - start_cycle > TABLE_ACCESS_LIMIT)
      error($sformatf("table read during a load took %0d core cycles, limit %0d", response_cycle - start_cycle, TABLE_ACCESS_LIMIT));
    read_ok(SCAN_POS, 32'hA);
    for (int word = 0; word < 4; word++) begin
      write_ok(CLUTTER_PROFILE + 16'(16 * 40 + 4 * word), 32'h0001_0001 * word);
      check_access_time(CLUTTER_ACCESS_LIMIT, "clutter profile write during playback");
    end
    read_ok(CLUTTER_PROFILE + 16'(16 * 40 + 8), 32'h0002_0002);
    check_access_time(CLUTTER_ACCESS_LIMIT, "clutter profile read during playback");

    // A trigger during a load sets OVERRUN and starts no load
    poll_status(LOAD_BUSY, 32'h0, LOAD_LENGTH + 60, "end of a pulse load");
    wait_cycles(8);
    trigger_at(cycle + 2, random_phase(), SCENE_ANY, 1'b1);
    start = cycle;
    wait_cycle(start + 20);
    trigger_at(cycle + 2, random_phase(), SCENE_ANY, 1'b1);
    poll_status(LOAD_BUSY, 32'h0, LOAD_LENGTH + 60, "end of a pulse load");
    wait_cycles(20);
    read_ok(STATUS, OVERRUN);
    read_ok(SCAN_POS, 32'hF);
    write_ok(STATUS, 32'hFFFF_FFFB);
    read_ok(STATUS, OVERRUN);
    write_ok(STATUS, OVERRUN);
    read_ok(STATUS, 32'h0);

    // Stop: code memory still refused at once, served after the wait
    playback_stop();
    read_expect(code_address(2, 3), 32'h0, 32'h0, SLVERR);
    wait_cycles(RUN_CLEAR_WAIT + 4);
    check_entry(code_address(2, 3), scene_code_word(2, 3), "code memory word written while RUN was 1");

    // A bank select while stopped loads that bank and keeps the scan position
    write_ok(CONTROL, BANK);
    poll_status(LOAD_BUSY | LATCHED_BANK, LOAD_BUSY | LATCHED_BANK, 100, "load after a bank select");
    poll_status(LOAD_BUSY, 32'h0, LOAD_LENGTH + 60, "end of the bank select load");
    read_ok(STATUS, LATCHED_BANK);
    read_ok(SCAN_POS, 32'hF);
    read_ok(CONTROL, BANK);
  endtask

  // Each stop falls in another cycle of the sample window, so that some window ends just as RUN clears.
  // Samples late after a stop may or may not come, but any that comes must be right.
  task automatic stop_phase_checks();
    int rise_after;
    int start;
    late_checked = 0;
    for (int phase = 0; phase < 8; phase++) begin
      playback_start(BANK);
      rise_after = cycle + 4;
      if ((rise_after + 1) % 2 != phase % 2) rise_after++;
      trigger_at(rise_after, random_phase(), SCENE_STATIC, 1'b1);
      start = rise_after + 1;
      wait_cycle(start + WINDOW_START + 8 * 12 + 2 * (phase / 2) - 1);
      playback_stop();
      wait_cycles(STOP_QUIET + 8);
    end
    $display("registers: %0d samples checked after the eight stops, beyond the %0d cycles in which they must come", late_checked,
             STOP_SURE);
  endtask

  task automatic sources_write(input logic [31:0] control);
    source_issue = cycle;
    source_response = NEVER;
    source_request = (control & CLUTTER_EN) != 0;
    write_ok(CONTROL, control);
    source_response = response_cycle - 2;
  endtask

  // Each write turns both sources on or off. Its start steps through the four AXI phases of the sample
  // window, and the two pulses start on an even and an odd edge, so the switch meets all eight window phases.
  task automatic source_enable_checks();
    int rise_after;
    int start;
    write_ok(SCAN_STEP, 32'h0);
    write_ok(CLUTTER_A1, SOURCE_A1);
    write_ok(CLUTTER_A2, SOURCE_A2);
    write_ok(NOISE_LEVEL, SOURCE_LEVEL);
    for (int row = 0; row < SOURCE_ROWS; row++)
      for (int word = 0; word < 4; word++)
        write_ok(CLUTTER_PROFILE + 16'(16 * row + 4 * word), {16'(source_scale(8 * row + 2 * word + 1)), 16'(source_scale(8 * row + 2 * word))});
    sources_reset();
    playback_start(BANK);

    for (int pulse = 0; pulse < 2; pulse++) begin
      rise_after = cycle + 4;
      if ((rise_after + 1) % 2 != pulse) rise_after++;
      trigger_at(rise_after, random_phase(), SCENE_SOURCES, 1'b1);
      start = rise_after + 1;
      for (int change = 0; change < 16; change++) begin
        wait_cycle(start + 40 + 96 * change + 2 * ((change / 2) % 4));
        sources_write(change % 2 == 0 ? RUN | BANK | CLUTTER_EN | NOISE_EN : RUN | BANK);
      end
      wait_cycles(96);
    end

    playback_stop();
    wait_cycles(STOP_QUIET + 8);
    if (source_switches != 32) error($sformatf("clutter and noise switched %0d times for 32 enable changes", source_switches));
    $display("registers: clutter and noise switched together %0d times", source_switches);
  endtask

  // The second pulse starts 79 cycles after the first (7 mod 8), so that its
  // fetch restarts in the cycle in which the first pulse fetches bin 9.
  // Clutter and noise are switched on for exactly their settling time, so
  // the enable falls in the cycle of the second pulse's first scale load,
  // and that sample must still take bin 0's scale, not the one that the cut
  // fetch of bin 9 left. The writes step through FETCH_LAGS AXI cycles
  // around the one that lines this up.
  localparam int FETCH_GAP = 79;                    // first to second trigger
  localparam int FETCH_CUT = FETCH_GAP + 15;        // first trigger to the cut fetch
  localparam int FETCH_ENABLE = FETCH_CUT - 16;     // first trigger to the enable's rise
  localparam int SOURCE_HOLD = 24;                  // enable held, the source's settling time
  localparam int FETCH_WRITE_LAG = 6;               // write start to the enable's core copy
  localparam int FETCH_LAGS = 5;

  task automatic clutter_fetch_checks();
    int first;
    int on_write;
    playback_start(BANK);
    for (int step = 0; step < FETCH_LAGS; step++) begin
      first = cycle + 8;
      if (first % 2 == 0) first++;
      on_write = first + FETCH_ENABLE - FETCH_WRITE_LAG + 2 * (step - FETCH_LAGS / 2);
      fork
        trigger_at(first - 1, random_phase(), SCENE_SOURCES, 1'b1);
        trigger_at(first + FETCH_GAP - 1, random_phase(), SCENE_SOURCES, 1'b1);
        begin
          wait_cycle(on_write);
          source_either_from = cycle;
          source_either_to = NEVER;
          sources_write(RUN | BANK | CLUTTER_EN | NOISE_EN);
          wait_cycle(on_write + SOURCE_HOLD);
          sources_write(RUN | BANK);
          source_either_to = source_response + SOURCE_SETTLE;
        end
      join
      wait_cycle(first + FETCH_GAP + LOAD_LENGTH);
    end
    playback_stop();
    wait_cycles(STOP_QUIET + 8);
    write_ok(STATUS, OVERRUN);
    source_either_from = NEVER;
    source_either_to = NEVER;
  endtask
