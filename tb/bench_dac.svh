  // DAC EXPECTATIONS
  localparam int SCENE_STATIC = 1;                  // samples from the static scene
  localparam int SCENE_ANY = 2;                     // timing only
  localparam int SCENE_SOURCES = 3;                 // static scene with clutter and noise switched together

  bit vector_mode;
  int late_checked;                                 // static samples checked after a stop, where they may be left out
  int expect_count;
  int expect_index;
  int expect_cycle [$];
  logic [15:0] expect_i [$];
  logic [15:0] expect_q [$];

  int pulse_start [$];                              // T of each pulse that the bench started
  int pulse_stop [$];                               // cycle of the stop that ended it
  int pulse_scene [$];
  bit pulse_cut [$];                                // stopped by an AXI reset, which also clears CODE_LENGTH
  int free_from [$];                                // windows where dac_* are not judged
  int free_to [$];
  int zero_from [$];                                // windows where dac_* must be 0
  int zero_to [$];

  // OBSERVATIONS
  int trigger_edge [$];                             // T of every trigger rise
  realtime trigger_time [$];
  int valid_cycle [$];
  realtime valid_time [$];
  logic [15:0] last_i;
  logic [15:0] last_q;

  function automatic void dac_init();
    vector_mode = 1'b0;
    late_checked = 0;
    expect_count = 0;
    expect_index = 0;
    last_i = '0;
    last_q = '0;
  endfunction

  function automatic bit in_window(input int now, input int from [$], input int to [$]);
    foreach (from[index])
      if (now >= from[index] && now < to[index]) return 1'b1;
    return 1'b0;
  endfunction

  // PULSES
  function automatic void pulse_add(input int start, input int scene);
    pulse_start.push_back(start);
    pulse_stop.push_back(NEVER);
    pulse_scene.push_back(scene);
    pulse_cut.push_back(1'b0);
  endfunction

  function automatic void pulse_stop_at(input int stop);
    if (pulse_stop.size() > 0 && pulse_stop[pulse_stop.size() - 1] == NEVER) pulse_stop[pulse_stop.size() - 1] = stop;
  endfunction

  function automatic void pulse_cut_at(input int stop);
    if (pulse_stop.size() > 0 && pulse_stop[pulse_stop.size() - 1] == NEVER) begin
      pulse_stop[pulse_stop.size() - 1] = stop;
      pulse_cut[pulse_cut.size() - 1] = 1'b1;
    end
  endfunction

  // A core reset ends every pulse at once, and the outputs must read 0 from a few edges after assertion.
  function automatic void pulses_reset(input int asserted, input int released);
    pulse_start.delete();
    pulse_stop.delete();
    pulse_scene.delete();
    pulse_cut.delete();
    free_from.push_back(asserted);
    free_to.push_back(asserted + RESET_GRACE);
    zero_from.push_back(asserted + RESET_GRACE);
    zero_to.push_back(released + 1);
  endfunction

  // Finds the pulse whose sample, if any, is due in this cycle.
  function automatic void sample_due(input int now, output bit expected, output bit optional, output bit cut, output int sample,
                                    output int scene);
    expected = 1'b0;
    optional = 1'b0;
    cut = 1'b0;
    sample = 0;
    scene = SCENE_ANY;
    foreach (pulse_start[index]) begin
      int offset;
      int number;
      offset = now - (pulse_start[index] + SAMPLE_LATENCY);
      if (offset < 0 || offset % 8 != 0) continue;
      number = offset / 8;
      if (index + 1 < pulse_start.size() &&
          pulse_start[index] + WINDOW_START + 8 * number + 7 >= pulse_start[index + 1] + WINDOW_START) continue;
      if (pulse_stop[index] != NEVER && now >= pulse_stop[index] + STOP_QUIET) continue;
      expected = 1'b1;
      optional = (pulse_stop[index] != NEVER && now > pulse_stop[index] + STOP_SURE);
      cut = pulse_cut[index];
      sample = number > 8191 ? 8191 : number;
      scene = pulse_scene[index];
    end
  endfunction

  // MONITOR
  task automatic dac_monitor();
    forever begin
      @(negedge core_clk);
      if (monitor_on) dac_check(cycle);
    end
  endtask

  function automatic void dac_check(input int now);
    bit expected;
    bit optional;
    bit cut;
    int sample;
    int scene;
    logic [15:0] want_i;
    logic [15:0] want_q;

    if (dac_valid === 1'b1) begin
      valid_cycle.push_back(now);
      valid_time.push_back($realtime - period / 2);
    end

    if (in_window(now, zero_from, zero_to)) begin
      if (dac_valid !== 1'b0 || dac_i !== 16'h0 || dac_q !== 16'h0)
        error($sformatf("DAC outputs valid=%b i=%h q=%h in core reset, expected 0", dac_valid, dac_i, dac_q));
      last_i = '0;
      last_q = '0;
      return;
    end
    if (in_window(now, free_from, free_to)) begin
      last_i = dac_i;
      last_q = dac_q;
      return;
    end
    if ($isunknown({dac_valid, dac_i, dac_q})) begin
      error($sformatf("DAC outputs unknown: valid=%b i=%h q=%h", dac_valid, dac_i, dac_q));
      return;
    end

    if (vector_mode) begin
      while (expect_index < expect_count && expect_cycle[expect_index] < now) begin
        error($sformatf("no dac_valid for the sample expected at cycle %0d", expect_cycle[expect_index]));
        expect_index++;
      end
      if (expect_index < expect_count && expect_cycle[expect_index] == now) begin
        if (!dac_valid) error($sformatf("no dac_valid for the sample expected at cycle %0d", now));
        else if (dac_i !== expect_i[expect_index] || dac_q !== expect_q[expect_index])
          error($sformatf("sample at cycle %0d is %h %h, expected %h %h", now, dac_i, dac_q,
                          expect_i[expect_index], expect_q[expect_index]));
        expect_index++;
      end else if (dac_valid) begin
        error($sformatf("dac_valid at cycle %0d where no sample is expected", now));
      end
    end else begin
      sample_due(now, expected, optional, cut, sample, scene);
      if (dac_valid) begin
        if (!expected) begin
          error($sformatf("dac_valid at cycle %0d where no sample is expected", now));
          foreach (pulse_start[index]) $display("  expected pulse from T = %0d, stopped at %0d", pulse_start[index], pulse_stop[index]);
        end else if (scene == SCENE_STATIC && !(optional && cut)) begin
          scene_sample(sample, want_i, want_q);
          if (optional) late_checked++;
          if (dac_i !== want_i || dac_q !== want_q)
            error($sformatf("sample %0d at cycle %0d is %h %h, expected %h %h", sample, now, dac_i, dac_q, want_i, want_q));
        end else if (scene == SCENE_SOURCES && !optional) begin
          sources_check(sample, now);
        end
      end else if (expected && !optional) begin
        error($sformatf("no dac_valid for sample %0d due at cycle %0d", sample, now));
      end
    end

    if (!dac_valid && (dac_i !== last_i || dac_q !== last_q))
      error($sformatf("DAC outputs changed to %h %h without dac_valid", dac_i, dac_q));
    last_i = dac_i;
    last_q = dac_q;
  endfunction

  // FIGURES
  // For each trigger, sample 0 is the first dac_valid after the old pulse has drained and before the next pulse's.
  task automatic measure_latency(output int longest, output int shortest, output int measured, output real longest_ns, output real shortest_ns);
    longest = 0;
    shortest = NEVER;
    measured = 0;
    longest_ns = 0.0;
    shortest_ns = 1.0e9;
    foreach (trigger_edge[index]) begin
      int limit;
      limit = index + 1 < trigger_edge.size() ? trigger_edge[index + 1] + PULSE_BOUNDARY : NEVER;
      foreach (valid_cycle[found]) begin
        if (valid_cycle[found] >= trigger_edge[index] + PULSE_BOUNDARY && valid_cycle[found] < limit) begin
          int latency;
          real nanoseconds;
          latency = valid_cycle[found] - (trigger_edge[index] - 1);
          nanoseconds = valid_time[found] - trigger_time[index];
          measured++;
          if (latency > longest) longest = latency;
          if (latency < shortest) shortest = latency;
          if (nanoseconds > longest_ns) longest_ns = nanoseconds;
          if (nanoseconds < shortest_ns) shortest_ns = nanoseconds;
          break;
        end
      end
    end
  endtask

  // Longest interval between samples, leaving out each interval that holds a pulse boundary.
  function automatic int longest_interval(output int intervals);
    int longest;
    longest = 0;
    intervals = 0;
    for (int index = 1; index < valid_cycle.size(); index++) begin
      bit spans;
      spans = 1'b0;
      foreach (trigger_edge[trigger_index])
        if (valid_cycle[index - 1] < trigger_edge[trigger_index] + PULSE_BOUNDARY &&
            valid_cycle[index] >= trigger_edge[trigger_index] + PULSE_BOUNDARY) spans = 1'b1;
      if (spans) continue;
      intervals++;
      if (valid_cycle[index] - valid_cycle[index - 1] > longest) longest = valid_cycle[index] - valid_cycle[index - 1];
    end
    return longest;
  endfunction
