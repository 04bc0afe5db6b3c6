  // VECTOR FILES
  localparam int STIMULUS_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_TRIGGER_RISE = 3;
  localparam int OP_TRIGGER_FALL = 4;
  localparam int OP_STOP = 5;

  logic [31:0] stimulus [STIMULUS_WORDS];
  logic [31:0] expectation [EXPECT_WORDS];
  int stimulus_count;
  bit axi_stream_done;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(input string name, output int stop_cycle);
    string stimulus_path;
    string expect_path;
    int records;
    stimulus_path = {"tests/cases/", name, ".stim.hex"};
    expect_path = {"tests/cases/", name, ".expect.hex"};
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "/") begin
        stimulus_path = {name, ".stim.hex"};
        expect_path = {name, ".expect.hex"};
      end
    end
    stop_cycle = -1;
    stimulus_count = 0;
    expect_count = 0;
    if (!file_exists(stimulus_path) || !file_exists(expect_path)) begin
      error($sformatf("vectors of case '%s' not found under tests/cases", name));
      return;
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expect_path, expectation);

    for (records = 0; 4 * records + 3 < STIMULUS_WORDS; records++) begin
      logic [31:0] operation;
      operation = stimulus[4 * records + 1];
      if ($isunknown(operation) || operation > OP_STOP) begin
        error($sformatf("stimulus record %0d has operation %h", records, operation));
        return;
      end
      if (operation == OP_END) break;
      if (operation == OP_STOP) stop_cycle = int'(stimulus[4 * records]);
    end
    stimulus_count = records;
    if (stop_cycle < 0) error("stimulus has no end of stimulus record");

    for (records = 0; 3 * records + 2 < EXPECT_WORDS; records++) begin
      if (expectation[3 * records] === 32'hFFFF_FFFF && expectation[3 * records + 1] === 32'hFFFF_FFFF &&
          expectation[3 * records + 2] === 32'hFFFF_FFFF) break;
      if ($isunknown(expectation[3 * records])) begin
        error($sformatf("expected sample record %0d is unknown or the file has no end record", records));
        return;
      end
      expect_cycle.push_back(int'(expectation[3 * records]));
      expect_i.push_back(expectation[3 * records + 1][15:0]);
      expect_q.push_back(expectation[3 * records + 2][15:0]);
      if (records > 0 && expect_cycle[records] <= expect_cycle[records - 1])
        error($sformatf("expected sample record %0d is not after the one before it", records));
    end
    expect_count = records;
    expect_index = 0;
    $display("case %s: %0d stimulus records, %0d expected samples, end at cycle %0d", name, stimulus_count, expect_count, stop_cycle);
  endtask

  // AXI records run in file order, each from its cycle or when the one before it has finished.
  task automatic replay_axi();
    for (int record = 0; record < stimulus_count; record++) begin
      int when;
      int operation;
      logic [31:0] data;
      int response;
      when = int'(stimulus[4 * record]);
      operation = int'(stimulus[4 * record + 1]);
      if (operation != OP_WRITE && operation != OP_READ) continue;
      axi_sync();
      while (cycle < when) axi_align();
      if (operation == OP_WRITE) begin
        axi_write(stimulus[4 * record + 2][15:0], stimulus[4 * record + 3], response);
        if (response != OKAY)
          error($sformatf("record %0d: write of %h to %h got %s", record, stimulus[4 * record + 3],
                          stimulus[4 * record + 2][15:0], response_name(response)));
      end else begin
        axi_read(stimulus[4 * record + 2][15:0], data, response);
        if (response != OKAY || data !== stimulus[4 * record + 3])
          error($sformatf("record %0d: read of %h got %h %s, expected %h OKAY", record, stimulus[4 * record + 2][15:0],
                          data, response_name(response), stimulus[4 * record + 3]));
      end
    end
    axi_stream_done = 1'b1;
  endtask

  // Trigger records keep their own time, independent of the AXI records.
  task automatic replay_trigger();
    for (int record = 0; record < stimulus_count; record++) begin
      int when;
      int operation;
      when = int'(stimulus[4 * record]);
      operation = int'(stimulus[4 * record + 1]);
      if (operation != OP_TRIGGER_RISE && operation != OP_TRIGGER_FALL) continue;
      if (cycle > when) begin
        error($sformatf("record %0d: trigger edge due between edges %0d and %0d came late", record, when, when + 1));
        continue;
      end
      wait_cycle(when);
      #(period / 2);
      if (operation == OP_TRIGGER_RISE) begin
        trigger = 1'b1;
        trigger_edge.push_back(when + 1);
        trigger_time.push_back($realtime);
      end else begin
        trigger = 1'b0;
      end
    end
  endtask

  task automatic run_vectors(input string name);
    int stop_cycle;
    int longest;
    int shortest;
    int measured;
    int intervals;
    int interval;
    real longest_ns;
    real shortest_ns;
    load_vectors(name, stop_cycle);
    if (error_count > 0) return;
    start_watchdog(stop_cycle + 4000);
    vector_mode = 1'b1;
    axi_stream_done = 1'b0;
    power_up(1'b1);
    fork
      replay_axi();
      replay_trigger();
    join_none
    wait_cycle(stop_cycle);
    @(negedge core_clk);
    #(period / 4);
    monitor_on = 1'b0;
    if (!axi_stream_done) error("AXI records still running at the end of stimulus");
    if (expect_index != expect_count)
      error($sformatf("%0d of %0d expected samples seen by the end of stimulus", expect_index, expect_count));

    measure_latency(longest, shortest, measured, longest_ns, shortest_ns);
    interval = longest_interval(intervals);
    if (name == "workload") begin
      if (intervals == 0) error("no sample interval within a pulse was seen");
      else if (interval != 8) error($sformatf("longest sample interval within a pulse is %0d cycles, not 8", interval));
      if (measured == 0) error("no trigger was followed by a sample");
      else if (longest > LATENCY_LIMIT) error($sformatf("trigger latency %0d cycles is over %0d", longest, LATENCY_LIMIT));
      $display("FIGURE cycles_per_sample %0d", interval);
      $display("FIGURE trigger_latency_cycles %0d", longest);
    end
    $display("%s: %0d samples checked, %0d triggers, latency %0d to %0d cycles, longest interval in a pulse %0d",
             name, expect_count, trigger_edge.size(), shortest, longest, interval);
  endtask
