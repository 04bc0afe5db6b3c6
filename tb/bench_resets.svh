  // RESET STEPS
  int core_reset_from;                              // cycle in which core_rst_n fell
  int core_reset_to;                                // last cycle with core_rst_n low

  task automatic core_reset_now(input int length);
    core_reset_from = cycle;
    core_reset_to = cycle + length;
    core_rst_n = 1'b0;
    pulses_reset(core_reset_from, core_reset_to);
    #(period * length);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset_now(input int axi_cycles);
    axi_rst_n = 1'b0;
    pulse_cut_at(cycle);
    #(period * 2 * axi_cycles);
    axi_rst_n = 1'b1;
  endtask

  // With 'present' the bench also holds every valid high from the first AXI edge inside the reset, and no
  // transfer may be taken from the next edge on.
  task automatic axi_reset_pulse(input int axi_cycles, input real fraction, input bit present);
    realtime asserted;
    @(posedge core_clk);
    #(period * fraction);
    asserted = $realtime;
    axi_rst_n = 1'b0;
    pulse_cut_at(cycle);
    if (present) begin
      axi_align();
      s_axi_araddr = target_address(3);
      s_axi_awaddr = CODE_LENGTH;
      s_axi_wdata = 32'h7;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      #(asserted + period * (2 * axi_cycles - 2) - $realtime);
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    #(asserted + period * 2 * axi_cycles - $realtime);
    axi_rst_n = 1'b1;
  endtask

  // Outcome of an access that a reset may have cut: OKAY with the right data, or the given alternative.
  task automatic judge_cut(input string what, input int response, input int alternative, input logic [31:0] data,
                           input logic [31:0] expected);
    if (response == OKAY) begin
      if (data !== expected) error($sformatf("%s: OKAY with %h, expected %h", what, data, expected));
    end else if (response != alternative) begin
      error($sformatf("%s: %s, expected OKAY or %s", what, response_name(response), response_name(alternative)));
    end
  endtask

  // CORE RESET ALONE
  task automatic core_reset_checks_in_reset();
    int response;
    wait_cycle(core_reset_from + 2 * STATUS_DELAY);
    axi_sync();
    reset_window_read(STATUS, 1'b0, CORE_RESET);
    reset_window_read(SCAN_POS, 1'b1, 32'h0);
    reset_window_read(target_address(5) + 4, 1'b1, scene_entry_high(5));
    axi_write(target_address(200) + 4, 32'h0BAD_0BAD, response);
    if (response_cycle <= core_reset_to && response != SLVERR)
      error($sformatf("table write in core reset: %s, expected SLVERR", response_name(response)));
    reset_window_read(code_address(3, 1), 1'b1, scene_code_word(3, 1)[31:0]);
    reset_window_read(ANTENNA_TABLE + 4, 1'b1, {16'(scene_phase[1]), 16'(scene_amplitude[1])});
    reset_window_read(CONTROL, 1'b0, RUN);
    write_ok(SCAN_STEP, 32'h0);
    reset_window_read(CODE_LENGTH, 1'b0, SCENE_CODE_LENGTH);
    reset_window_read(STATUS, 1'b0, CORE_RESET);
    if (cycle > core_reset_to) error("checks inside the core reset ran past its end; lengthen the reset");
  endtask

  // Within the reset a core-side access gets SLVERR; across its end OKAY is also right.
  task automatic reset_window_read(input logic [15:0] address, input bit core_side, input logic [31:0] expected);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response_cycle > core_reset_to) begin
      judge_cut($sformatf("read of %h at the end of a core reset", address), response, SLVERR, data, expected);
    end else if (core_side) begin
      if (response != SLVERR) error($sformatf("read of %h in core reset: %s, expected SLVERR", address, response_name(response)));
    end else if (response != OKAY || data !== expected) begin
      error($sformatf("read of %h in core reset: %h %s, expected %h OKAY", address, data, response_name(response), expected));
    end
  endtask

  // From the first cycle after release: SLVERR until CORE_RESET clears, then OKAY for good.
  task automatic core_reset_checks_after(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int response;
    bit served;
    wait (core_rst_n === 1'b1);
    axi_sync();
    served = 1'b0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      axi_read(address, data, response);
      if (response == OKAY) begin
        served = 1'b1;
        if (data !== expected) error($sformatf("read of %h after core reset: %h, expected %h", address, data, expected));
      end else if (response != SLVERR || served || start_cycle >= core_reset_to + 1 + 2 * STATUS_DELAY) begin
        error($sformatf("read of %h %0d cycles after core reset: %s", address, start_cycle - core_reset_to,
                        response_name(response)));
      end
      axi_read(STATUS, data, response);
      if (start_cycle >= core_reset_to + 1 + 2 * STATUS_DELAY && (data & CORE_RESET) != 0)
        error($sformatf("CORE_RESET still set %0d cycles after release", start_cycle - core_reset_to));
      if (served && (data & CORE_RESET) == 0) break;
    end
    if (!served) error("core-side reads never served after the core reset");
  endtask

  task automatic cut_code_write(input int offset, input int word, input logic [63:0] old_value,
                                input logic [63:0] new_value, output logic [63:0] now_value);
    int response;
    logic [63:0] data;
    write_ok(code_address(0, word), new_value[31:0]);
    axi_sync();
    fork
      begin
        #(period * (real'(offset) + 0.05));
        core_reset_now(CORE_RESET_MINIMUM);
      end
      axi_write(code_address(0, word) + 4, new_value[63:32], response);
    join
    wait_core_ready("core side after a reset across a code memory write");
    read_entry(code_address(0, word), data);
    if (response == OKAY && data !== new_value)
      error($sformatf("code write answered OKAY across a core reset, word holds %h, expected %h", data, new_value));
    else if (response != OKAY && response != SLVERR)
      error($sformatf("code write across a core reset: %s", response_name(response)));
    else if (data !== new_value && data !== old_value)
      error($sformatf("code write cut by a core reset left %h, expected %h or %h", data, old_value, new_value));
    now_value = data;
    check_entry(code_address(0, word - 1), 64'h0101_0101_0101_0101 * (word - 1), "code word below a write cut by a core reset");
    check_entry(code_address(0, word + 1), 64'h0101_0101_0101_0101 * (word + 1), "code word above a write cut by a core reset");
    check_entry(code_address(0, 0), scene_code_word(0, 0), "code word 0 at a write cut by a core reset");
  endtask

  task automatic cut_table_write(input int step, input logic [63:0] old_value, input logic [63:0] new_value,
                                 output logic [63:0] now_value);
    int response;
    logic [63:0] data;
    write_ok(target_address(101), new_value[31:0]);
    axi_sync();
    fork
      begin
        #(period * real'(step) * 0.35);
        core_reset_now(CORE_RESET_MINIMUM);
      end
      axi_write(target_address(101) + 4, new_value[63:32], response);
    join
    wait_core_ready("core side after a reset across a table write");
    read_entry(target_address(101), data);
    if (response == OKAY && data !== new_value)
      error($sformatf("table write answered OKAY across a core reset, entry holds %h, expected %h", data, new_value));
    else if (data !== new_value && data !== old_value)
      error($sformatf("table write cut by a core reset left %h, expected %h or %h", data, old_value, new_value));
    now_value = data;
    check_entry(target_address(100), 64'h1000_0000_0000_0100, "table entry below a write cut by a core reset");
    check_entry(target_address(102), 64'h1020_0000_0000_0102, "table entry above a write cut by a core reset");
    check_entry(target_address(0), {scene_entry_high(0), 32'h0}, "table entry 0 beside a write cut by a core reset");
    check_entry(target_address(229), 64'h2290_0000_0000_0229, "table entry in the other bank at a write cut by a core reset");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [63:0] value;
    int response;
    int length;

    start_directed(60000, 1'b1);
    scene_write();
    write_entry(target_address(200), 64'h0700_0070_0000_0070);
    for (int word = 0; word < 4; word++) write_ok(CLUTTER_PROFILE + 16'(16 * 5 + 4 * word), 32'h0505_0000 + word);

    // Doppler steps move every phase until the long reset, which must clear them. The table's steps go back
    // to 0 before it, so the pulse after it plays the static scene.
    for (int target = 0; target < TARGETS; target++)
      write_entry(target_address(target), {scene_entry_high(target), random_next() | 32'h0040_0000});
    playback_start(32'h0);
    trigger_at(cycle + 4, random_phase(), SCENE_ANY, 1'b1);
    wait_cycles(60);
    for (int target = 0; target < TARGETS; target++) write_entry(target_address(target), {scene_entry_high(target), 32'h0});

    // Long reset in mid-pulse and mid-access, checked inside and after
    fork
      begin
        wait_cycles(3);
        @(posedge core_clk);
        #(period * random_phase());
        core_reset_now(120);
      end
      begin
        axi_read(target_address(5) + 4, data, response);
        judge_cut("table read cut by a core reset", response, SLVERR, data, scene_entry_high(5));
        wait (core_rst_n === 1'b0);
        core_reset_checks_in_reset();
        // The clutter profile is read because the tables wait behind the load that RUN restarts.
        core_reset_checks_after(CLUTTER_PROFILE + 16'(16 * 5 + 4), 32'h0505_0001);
      end
    join
    poll_status(LOAD_BUSY, LOAD_BUSY, 80, "load restarted by RUN after a core reset");
    poll_status(32'hFFFF_FFFF, 32'h0, LOAD_LENGTH + 60, "end of the load after a core reset");
    read_ok(SCAN_POS, 32'h0);
    check_entry(target_address(200), 64'h0700_0070_0000_0070, "table entry written while the core was in reset");
    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
    wait_cycles(80);

    // Reset at its minimum length with a table read in flight
    fork
      begin
        wait_cycles(2);
        core_reset_pulse(CORE_RESET_MINIMUM, random_phase());
      end
      begin
        axi_read(target_address(9) + 4, data, response);
        judge_cut("table read cut by a short core reset", response, SLVERR, data, scene_entry_high(9));
      end
    join
    wait_core_ready("core side after a short reset");
    poll_status(32'hFFFF_FFFF, 32'h0, LOAD_LENGTH + 60, "end of the load after a short core reset");
    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
    wait_cycles(120);
    playback_stop();
    wait_cycles(RUN_CLEAR_WAIT + 8);

    // Reset in each cycle of a code memory write, then of a read
    for (int word = 8; word <= 10; word++) write_entry(code_address(0, word), 64'h0101_0101_0101_0101 * word);
    write_entry(code_address(0, 9), 64'h0909_0909_0909_0909);
    write_ok(code_address(0, 9) + 4, 32'h0909_0909);
    length = response_cycle - start_cycle;
    value = 64'h0909_0909_0909_0909;
    for (int offset = 0; offset <= length + 2; offset++) begin
      logic [63:0] now_value;
      cut_code_write(offset, 9, value, {32'h9000_0000 + offset, 32'h0090_0000 + offset}, now_value);
      value = now_value;
    end
    read_value(code_address(0, 1), data);
    length = response_cycle - start_cycle;
    for (int offset = 0; offset <= length + 2; offset++) begin
      axi_sync();
      fork
        begin
          #(period * (real'(offset) + 0.3));
          core_reset_now(CORE_RESET_MINIMUM);
        end
        axi_read(code_address(0, 1), data, response);
      join
      judge_cut("code read cut by a core reset", response, SLVERR, data, scene_code_word(0, 1)[31:0]);
      wait_core_ready("core side after a reset across a code memory read");
    end

    // Reset at sub-cycle offsets around a table write, then every nearby word read back
    write_entry(target_address(100), 64'h1000_0000_0000_0100);
    write_entry(target_address(102), 64'h1020_0000_0000_0102);
    write_entry(target_address(229), 64'h2290_0000_0000_0229);
    write_entry(target_address(101), 64'h1010_0000_0000_0101);
    length = response_cycle - start_cycle;
    value = 64'h1010_0000_0000_0101;
    for (int step = 0; real'(step) * 0.35 <= real'(length + 2); step++) begin
      logic [63:0] now_value;
      cut_table_write(step, value, {32'hA000_0000 + step, 32'h00A0_0000 + step}, now_value);
      value = now_value;
    end
  endtask

  // AXI RESET ALONE
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [63:0] value;
    int response;
    int length;

    start_directed(60000, 1'b1);
    scene_write();
    for (int entry = 0; entry < 16; entry++) write_entry(target_address(128 + entry), {32'hB000_0000 + entry, 32'h0B00_0000 + entry});
    playback_start(32'h0);
    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);

    // A table read waits behind the pulse's load when the reset comes, and valids are held inside it.
    fork
      begin
        wait_cycles(6);
        axi_reset_pulse(AXI_RESET_MINIMUM, random_phase(), 1'b1);
      end
      begin
        axi_read(target_address(128 + 3) + 4, data, response);
        judge_cut("table read cut by an AXI reset", response, ABORTED, data, 32'hB000_0003);
      end
    join
    wait (axi_rst_n === 1'b1);
    read_ok(target_address(128 + 9) + 4, 32'hB000_0009);
    read_ok(target_address(128 + 3) + 4, 32'hB000_0003);
    read_ok(target_address(128 + 4), 32'h0B00_0004);
    read_ok(ID, ID_VALUE);
    read_ok(CONTROL, 32'h0);
    read_ok(CODE_LENGTH, 32'h0);
    read_expect(STATUS, 32'h0, ~LOAD_BUSY, OKAY);

    // RUN fell, so a trigger starts nothing
    wait_cycles(STOP_QUIET);
    trigger_at(cycle + 4, random_phase(), SCENE_ANY, 1'b0);
    wait_cycles(60);

    // Valids held through a reset of an idle slave, whose write must not land, in both AXI phases
    for (int phase = 0; phase < 2; phase++) begin
      wait_cycles(8);
      while (cycle[0] != phase[0]) @(posedge core_clk);
      axi_reset_pulse(AXI_RESET_MINIMUM, random_phase(), 1'b1);
      read_ok(CODE_LENGTH, 32'h0);
    end

    // AXI reset in each cycle of a code memory read, then a read of another word in the first cycle after it
    read_ok(code_address(2, 1), scene_code_word(2, 1)[31:0]);
    length = response_cycle - start_cycle;
    for (int offset = 0; offset <= length + 2; offset++) begin
      axi_sync();
      fork
        begin
          #(period * (real'(offset) + 0.3));
          axi_reset_now(AXI_RESET_MINIMUM);
        end
        axi_read(code_address(2, 1), data, response);
      join
      judge_cut("code read cut by an AXI reset", response, ABORTED, data, scene_code_word(2, 1)[31:0]);
      read_ok(code_address(2, 2) + 4, scene_code_word(2, 2)[63:32]);
    end

    // AXI reset in each cycle of a code memory write
    write_entry(code_address(6, 199), 64'h1990_0000_0000_0199);
    write_entry(code_address(6, 201), 64'h2010_0000_0000_0201);
    write_entry(code_address(6, 200), 64'h2000_0000_0000_0200);
    length = response_cycle - start_cycle;
    value = 64'h2000_0000_0000_0200;
    for (int offset = 0; offset <= length + 2; offset++) begin
      logic [63:0] new_value;
      logic [63:0] data_now;
      new_value = {32'hC000_0000 + offset, 32'h00C0_0000 + offset};
      write_ok(code_address(6, 200), new_value[31:0]);
      axi_sync();
      fork
        begin
          #(period * (real'(offset) + 0.6));
          axi_reset_now(AXI_RESET_MINIMUM);
        end
        axi_write(code_address(6, 200) + 4, new_value[63:32], response);
      join
      read_entry(code_address(6, 200), data_now);
      if (response == OKAY && data_now !== new_value)
        error($sformatf("code write answered OKAY before an AXI reset, word holds %h, expected %h", data_now, new_value));
      else if (response != OKAY && response != ABORTED)
        error($sformatf("code write across an AXI reset: %s", response_name(response)));
      else if (data_now !== new_value && data_now !== value)
        error($sformatf("code write cut by an AXI reset left %h, expected %h or %h", data_now, value, new_value));
      value = data_now;
    end
    check_entry(code_address(6, 199), 64'h1990_0000_0000_0199, "code word below writes cut by AXI resets");
    check_entry(code_address(6, 201), 64'h2010_0000_0000_0201, "code word above writes cut by AXI resets");

    // Playback restarts from the kept tables and phases
    write_ok(CODE_LENGTH, SCENE_CODE_LENGTH);
    playback_start(32'h0);
    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
    wait_cycles(150);
  endtask

  // TAP RESET ALONE
  task automatic trst_pulse(input realtime length);
    trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #(length);
    trst_n = 1'b1;
  endtask

  task automatic run_tap_reset();
    logic out;
    logic previous;
    logic [STATUS_BITS-1:0] status;

    start_directed(40000, 1'b1);
    scene_write();
    tap_reset_by_tms();

    // trst_n during a Shift-DR of BYPASS, with tck running
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 5; bit_index++) tap_step(1'b0, 1'b1, out);
    @(negedge tck);
    #3.0;
    trst_pulse(30.0);
    tap_steps(1'b0, 1);
    tap_check_idcode();

    // trst_n during a Shift-IR
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b1, out);
    tap_step(1'b0, 1'b1, out);
    @(negedge tck);
    #7.0;
    trst_pulse(20.0);
    tap_steps(1'b0, 1);
    tap_check_idcode();

    // trst_n after a 1 was shifted into BIST_CTRL but before Update-DR: BIST must not start
    tap_instruction(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b1, out);
    @(negedge tck);
    #4.0;
    trst_pulse(25.0);
    tap_steps(1'b0, 1);
    wait_cycles(100);
    read_ok(target_address(13) + 4, scene_entry_high(13));
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status !== '0) error($sformatf("BIST_STATUS is %b after a start bit that was never updated", status));
    read_ok(code_address(7, 3), scene_code_word(7, 3)[31:0]);

    // trst_n with tck stopped while BIST runs: BIST goes on to its end, and the start bit clears
    tap_bist_control(1'b1, previous);
    wait_cycles(200);
    read_expect(target_address(0), 32'h0, 32'h0, SLVERR);
    tck_enable = 1'b0;
    wait_cycles(30);
    trst_pulse(40.0);
    wait_cycles(20);
    read_expect(target_address(0), 32'h0, 32'h0, SLVERR);
    tck_enable = 1'b1;
    tap_steps(1'b0, 1);
    tap_bist_control(1'b0, previous);
    if (previous !== 1'b0) error("BIST_CTRL start bit survived trst_n");
    tap_instruction(IR_BIST_STATUS);
    for (int poll = 0; poll < 40; poll++) begin
      tap_bist_status(status);
      if (status[0] === 1'b1) break;
    end
    if (status[1:0] !== 2'b11 || status[STATUS_BITS-1:2] !== '0)
      error($sformatf("BIST_STATUS is %b after trst_n during BIST, expected done and pass", status));
    read_expect(target_address(0), 32'h0, 32'h0, OKAY);
  endtask

  // ALL RESETS TOGETHER
  task automatic all_resets_now(input realtime length);
    core_reset_from = cycle;
    core_reset_to = cycle + int'($ceil(length / period));
    pulses_reset(core_reset_from, core_reset_to);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #(length);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    trst_n = 1'b1;
  endtask

  task automatic after_all_resets(input logic [63:0] old_value, input logic [63:0] new_value, input int response,
                                  output logic [63:0] now_value);
    logic [63:0] data;
    wait (axi_rst_n === 1'b1);
    read_ok(ID, ID_VALUE);
    wait_core_ready("core side after all resets");
    read_ok(CONTROL, 32'h0);
    read_ok(CODE_LENGTH, 32'h0);
    read_ok(STATUS, 32'h0);
    read_entry(code_address(3, 100), data);
    if (data !== old_value && data !== new_value)
      error($sformatf("code word cut by all resets holds %h, expected %h or %h", data, old_value, new_value));
    if (response == OKAY && data !== new_value)
      error($sformatf("code write answered OKAY before all resets, word holds %h", data));
    now_value = data;
  endtask

  task automatic run_all_resets();
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] now_value;
    int response;
    int length;
    realtime hold;

    start_directed(60000, 1'b1);
    read_ok(ID, ID_VALUE);
    read_ok(CONTROL, 32'h0);
    read_ok(CODE_LENGTH, 32'h0);
    read_ok(SCAN_POS, 32'h0);
    tap_steps(1'b0, 1);
    tap_state = RUN_TEST_IDLE;
    tap_check_idcode();
    scene_write();

    // Longest of the three minimum lengths, released together at a random phase
    hold = period * CORE_RESET_MINIMUM;
    if (period * 2 * AXI_RESET_MINIMUM > hold) hold = period * 2 * AXI_RESET_MINIMUM;
    if (hold < 20.0) hold = 20.0;

    write_entry(code_address(3, 100), 64'h3100_0000_0000_0300);
    length = response_cycle - start_cycle;
    value = 64'h3100_0000_0000_0300;
    for (int offset = 0; offset <= length + 2; offset++) begin
      logic [63:0] new_value;
      new_value = {32'h3000_0000 + random_below(1 << 16), 32'h0000_3000 + offset};
      write_ok(code_address(3, 100), new_value[31:0]);
      axi_sync();
      fork
        begin
          #(period * (real'(offset) + random_phase()));
          all_resets_now(hold + period * random_phase());
        end
        axi_write(code_address(3, 100) + 4, new_value[63:32], response);
      join
      after_all_resets(value, new_value, response, now_value);
      value = now_value;
    end
    read_value(code_address(3, 100), data);
    length = response_cycle - start_cycle;
    for (int offset = 0; offset <= length + 2; offset++) begin
      axi_sync();
      fork
        begin
          #(period * (real'(offset) + random_phase()));
          all_resets_now(hold + period * random_phase());
        end
        axi_read(code_address(3, 100), data, response);
      join
      judge_cut("code read cut by all resets", response, ABORTED, data, value[31:0]);
      after_all_resets(value, value, OKAY, now_value);
    end

    // Every domain works after the last reset
    tap_steps(1'b0, 1);
    tap_state = RUN_TEST_IDLE;
    tap_check_idcode();
    write_ok(CODE_LENGTH, SCENE_CODE_LENGTH);
    playback_start(32'h0);
    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
    wait_cycles(150);
  endtask
