diff --git a/designs/cascavel.json b/designs/cascavel.json
index dba5af1..379a332 100644
--- a/designs/cascavel.json
+++ b/designs/cascavel.json
@@ -69,6 +69,9 @@
       "tb/cascavel_tb.sv"
     ],
     "inc": [],
+    "defines": {
+      "CASE_FOLDER": "\"tests/cases\""
+    },
     "data": [
       "tests/cases"
     ],
@@ -83,7 +86,8 @@
       "+test=core_reset +seed=5",
       "+test=axi_reset +seed=4",
       "+test=tap_reset",
-      "+test=all_resets +seed=11 +verilator+rand+reset+2"
+      "+test=all_resets +seed=11 +verilator+rand+reset+2",
+      "+test=dac_format"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/bench_dac.svh b/tb/bench_dac.svh
index 49ccd25..35260ae 100644
--- a/tb/bench_dac.svh
+++ b/tb/bench_dac.svh
@@ -33,10 +33,67 @@
     late_checked = 0;
     expect_count = 0;
     expect_index = 0;
+    foreach (format_codes_i[code]) begin
+      format_codes_i[code] = 0;
+      format_codes_q[code] = 0;
+    end
     last_i = '0;
     last_q = '0;
   endfunction
 
+  // OUTPUT FORMAT
+  // A sample is registered in the format that DAC_FORMAT holds before the edge that raises its dac_valid.
+  // The field changes at the edge that raises BVALID of a CONTROL write, and an AXI reset clears it at the
+  // third AXI edge after axi_rst_n falls.
+  localparam logic [15:0] FORMAT_CODES [4] = '{16'h0000, 16'h7FFF, 16'h8000, 16'hFFFF};
+
+  int format_edge [$];                              // edge at which DAC_FORMAT takes each value, in order
+  bit format_value [$];
+  int format_codes_i [4];                           // offset-binary samples of each code, as the case plays
+  int format_codes_q [4];
+  int judged_cycle [$];                             // static samples judged, with the format they were judged in
+  bit judged_format [$];
+
+  function automatic void format_change(input int at_edge, input bit value);
+    if (format_edge.size() > 0 && at_edge < format_edge[format_edge.size() - 1])
+      error($sformatf("DAC_FORMAT change at edge %0d is earlier than the one at %0d", at_edge, format_edge[format_edge.size() - 1]));
+    format_edge.push_back(at_edge);
+    format_value.push_back(value);
+  endfunction
+
+  function automatic bit format_at(input int now);
+    bit value;
+    value = 1'b0;
+    foreach (format_edge[index])
+      if (format_edge[index] < now) value = format_value[index];
+    return value;
+  endfunction
+
+  // AXI edges are the even ones.
+  function automatic int axi_reset_clear_edge(input int fell);
+    return fell + ((fell % 2 == 0) ? 2 : 1) + 4;
+  endfunction
+
+  function automatic void format_count(input int now);
+    if (!format_at(now)) return;
+    foreach (FORMAT_CODES[code]) begin
+      if (dac_i === FORMAT_CODES[code]) format_codes_i[code]++;
+      if (dac_q === FORMAT_CODES[code]) format_codes_q[code]++;
+    end
+  endfunction
+
+  // Offset binary either side of zero and at both rails, on both outputs.
+  function automatic void format_codes_check();
+    string counts;
+    counts = "";
+    foreach (FORMAT_CODES[code]) begin
+      if (format_codes_i[code] == 0) error($sformatf("no offset-binary sample showed %h on dac_i", FORMAT_CODES[code]));
+      if (format_codes_q[code] == 0) error($sformatf("no offset-binary sample showed %h on dac_q", FORMAT_CODES[code]));
+      counts = {counts, $sformatf(" %h %0d/%0d", FORMAT_CODES[code], format_codes_i[code], format_codes_q[code])};
+    end
+    $display("dac_format: offset-binary samples of each code on dac_i/dac_q:%s", counts);
+  endfunction
+
   function automatic bit in_window(input int now, input int from [$], input int to [$]);
     foreach (from[index])
       if (now >= from[index] && now < to[index]) return 1'b1;
@@ -148,6 +205,7 @@
         else if (dac_i !== expect_i[expect_index] || dac_q !== expect_q[expect_index])
           error($sformatf("sample at cycle %0d is %h %h, expected %h %h", now, dac_i, dac_q,
                           expect_i[expect_index], expect_q[expect_index]));
+        else format_count(now);
         expect_index++;
       end else if (dac_valid) begin
         error($sformatf("dac_valid at cycle %0d where no sample is expected", now));
@@ -160,7 +218,11 @@
           foreach (pulse_start[index]) $display("  expected pulse from T = %0d, stopped at %0d", pulse_start[index], pulse_stop[index]);
         end else if (scene == SCENE_STATIC && !(optional && cut)) begin
           scene_sample(sample, want_i, want_q);
+          want_i[15] ^= format_at(now);
+          want_q[15] ^= format_at(now);
           if (optional) late_checked++;
+          judged_cycle.push_back(now);
+          judged_format.push_back(format_at(now));
           if (dac_i !== want_i || dac_q !== want_q)
             error($sformatf("sample %0d at cycle %0d is %h %h, expected %h %h", sample, now, dac_i, dac_q, want_i, want_q));
         end else if (scene == SCENE_SOURCES && !optional) begin
diff --git a/tb/bench_resets.svh b/tb/bench_resets.svh
index 8c89ade..ce892d6 100644
--- a/tb/bench_resets.svh
+++ b/tb/bench_resets.svh
@@ -14,6 +14,7 @@
   task automatic axi_reset_now(input int axi_cycles);
     axi_rst_n = 1'b0;
     pulse_cut_at(cycle);
+    format_change(axi_reset_clear_edge(cycle), 1'b0);
     #(period * 2 * axi_cycles);
     axi_rst_n = 1'b1;
   endtask
@@ -27,6 +28,7 @@
     asserted = $realtime;
     axi_rst_n = 1'b0;
     pulse_cut_at(cycle);
+    format_change(axi_reset_clear_edge(cycle), 1'b0);
     if (present) begin
       axi_align();
       s_axi_araddr = target_address(3);
@@ -459,6 +461,7 @@
     core_rst_n = 1'b0;
     axi_rst_n = 1'b0;
     trst_n = 1'b0;
+    format_change(axi_reset_clear_edge(cycle), 1'b0);
     tap_state = TEST_LOGIC_RESET;
     #(length);
     core_rst_n = 1'b1;
diff --git a/tb/bench_runs.svh b/tb/bench_runs.svh
index 7a937df..256a7e7 100644
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -9,8 +9,13 @@
     poll_status(32'hFFFF_FFFF, 32'h0, 200, "core side ready after power-up");
   endtask
 
+  task automatic control_write(input logic [31:0] value);
+    write_ok(CONTROL, value);
+    format_change(response_cycle - 2, value[4]);
+  endtask
+
   task automatic playback_start(input logic [31:0] control);
-    write_ok(CONTROL, RUN | control);
+    control_write(RUN | control);
     poll_status(LOAD_BUSY, LOAD_BUSY, 100, "load after RUN rose");
     poll_status(LOAD_BUSY, 32'h0, LOAD_LENGTH + 100, "end of the load after RUN rose");
     wait_cycles(4);
@@ -18,7 +23,7 @@
 
   // The first cycle of BVALID counts as the response, two core cycles before its handshake.
   task automatic playback_stop();
-    write_ok(CONTROL, 32'h0);
+    control_write(32'h0);
     pulse_stop_at(response_cycle - 2);
   endtask
 
@@ -159,6 +164,103 @@
     $display("FIGURE trigger_latency_spread_cycles %0d", longest - shortest);
   endtask
 
+  // OUTPUT FORMAT THROUGH RESETS
+  // Follows the dac_format case with DAC_FORMAT still set. A core reset alone clears the outputs to 0 and
+  // keeps the field, so the static scene then plays in offset binary. An AXI reset while stopped clears the
+  // field, and the scene plays in two's complement again.
+  localparam int FORMAT_RESET_CYCLES = 20000;
+
+  task automatic format_reset_checks();
+    vector_mode = 1'b0;
+    scene_define();
+    control_write(DAC_FORMAT);
+    wait_cycles(STOP_QUIET + 8);
+    last_i = dac_i;
+    last_q = dac_q;
+    monitor_on = 1'b1;
+    scene_write();
+    read_ok(CONTROL, DAC_FORMAT);
+
+    core_reset_pulse(CORE_RESET_MINIMUM, random_phase());
+    wait_core_ready("core side after a reset with DAC_FORMAT set");
+    read_ok(CONTROL, DAC_FORMAT);
+    playback_start(DAC_FORMAT);
+    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
+    wait_cycles(8 * (SCENE_CODE_LENGTH + 12));
+    control_write(DAC_FORMAT);
+    pulse_stop_at(response_cycle - 2);
+    wait_cycles(STOP_QUIET + 8);
+
+    // The AXI reset also clears CODE_LENGTH.
+    axi_reset_pulse(AXI_RESET_MINIMUM, random_phase(), 1'b0);
+    read_ok(CONTROL, 32'h0);
+    write_ok(CODE_LENGTH, SCENE_CODE_LENGTH);
+    playback_start(32'h0);
+    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
+    wait_cycles(8 * (SCENE_CODE_LENGTH + 12));
+    playback_stop();
+    wait_cycles(STOP_QUIET + 8);
+    $display("dac_format: static scene played in offset binary after a core reset and in two's complement after an AXI reset");
+
+    format_axi_reset_checks();
+  endtask
+
+  // AXI RESET IN MID-PULSE
+  // The static scene plays in offset binary, and an AXI reset falls so that the edge at which it clears the
+  // field lies at each of the eight offsets from the sample grid, once with the reset falling 5 and once 6
+  // cycles before that edge. The pulse counts as cut where the reset falls. Samples due up to STOP_SURE
+  // cycles later must come and match the scene, those due by the clearing edge in offset binary and the
+  // later ones in two's complement. The samples due after that may be left out, and CODE_LENGTH has
+  // cleared by then, so they are not judged.
+  localparam int FORMAT_RESET_OFFSETS = 8;
+  localparam int FORMAT_RESET_SAMPLE = 12;          // sample due at or just before the clearing edge
+
+  task automatic format_axi_reset_checks();
+    int judged_before;
+    int judged_after;
+    judged_before = 0;
+    judged_after = 0;
+    for (int step = 0; step < 2 * FORMAT_RESET_OFFSETS; step++) begin
+      int offset;
+      int rise_after;
+      int clearing;
+      int fell;
+      bit seen_before;
+      bit seen_after;
+      offset = step % FORMAT_RESET_OFFSETS;
+      write_ok(CODE_LENGTH, SCENE_CODE_LENGTH);
+      playback_start(DAC_FORMAT);
+
+      // The clearing edge is an AXI edge, so T takes the offset's parity.
+      rise_after = cycle + 4;
+      if ((rise_after + 1 - offset) % 2 != 0) rise_after++;
+      clearing = rise_after + 1 + SAMPLE_LATENCY + 8 * FORMAT_RESET_SAMPLE + offset;
+      fell = clearing - 5 - step / FORMAT_RESET_OFFSETS;
+      trigger_at(rise_after, random_phase(), SCENE_STATIC, 1'b1);
+      wait_cycle(fell - 1);
+      axi_reset_pulse(AXI_RESET_MINIMUM, random_phase(), 1'b0);
+      if (axi_reset_clear_edge(fell) != clearing)
+        error($sformatf("AXI reset fell in cycle %0d, which clears DAC_FORMAT at edge %0d, not %0d", fell,
+                        axi_reset_clear_edge(fell), clearing));
+      wait_cycles(STOP_QUIET + 8);
+
+      // The last sample due by the clearing edge and the first one after it must both have been judged.
+      seen_before = 1'b0;
+      seen_after = 1'b0;
+      foreach (judged_cycle[index]) begin
+        if (judged_cycle[index] > clearing - 8 && judged_cycle[index] <= clearing && judged_format[index]) seen_before = 1'b1;
+        if (judged_cycle[index] > clearing && judged_cycle[index] <= clearing + 8 && !judged_format[index]) seen_after = 1'b1;
+      end
+      if (!seen_before || !seen_after)
+        error($sformatf("AXI reset in cycle %0d: the samples either side of edge %0d were not both judged", fell, clearing));
+      judged_before += seen_before;
+      judged_after += seen_after;
+      read_ok(CONTROL, 32'h0);
+    end
+    $display("dac_format: %0d AXI resets in mid-pulse, last sample in offset binary judged %0d times, first in two's complement %0d times",
+             2 * FORMAT_RESET_OFFSETS, judged_before, judged_after);
+  endtask
+
   // MEMORY BIST THROUGH THE TAP
   localparam int MARCH_CYCLES = 10 * 256;           // ten March C- operations per word
   localparam int MID_BIST_RESET = 1000;             // start bit update to a core reset in mid-BIST
@@ -315,7 +417,7 @@
     register_pattern(CLUTTER_A2, 32'hFFFF_FFFF);
     register_pattern(NOISE_LEVEL, 32'h0000_FFFF);
     write_ok(CONTROL, 32'hFFFF_FFF0);
-    read_ok(CONTROL, 32'h0);
+    read_ok(CONTROL, DAC_FORMAT);
     write_ok(CONTROL, CLUTTER_EN | NOISE_EN);
     read_ok(CONTROL, CLUTTER_EN | NOISE_EN);
     write_ok(CONTROL, 32'h0);
@@ -378,6 +480,9 @@
     // CLUTTER SCALE FETCH AT A PULSE CUT
     clutter_fetch_checks();
 
+    // NOISE DRAWS ACROSS THE NOISE SOURCE'S CLOSED GATE
+    noise_gate_checks();
+
     // TRIGGERS AS RUN RISES
     run_rise_trigger_checks();
   endtask
@@ -589,6 +694,44 @@
   localparam int FETCH_WRITE_LAG = 6;               // write start to the enable's core copy
   localparam int FETCH_LAGS = 5;
 
+  // The noise source's clock gate is closed while neither its enable nor active is set. A long enable ends
+  // with its stop in one of four AXI phases of the sample period, so that in one of them active falls as a
+  // commit takes a draw and the next draw is left for the gate. Then the enable is held for exactly its
+  // settling time, so that the gate is closed at the edge that raises active, from each of four phases
+  // after the stop, and the samples that follow must carry fresh draws.
+  localparam int NOISE_PHASES = 4;
+  localparam int NOISE_ON = 96;                     // long enable, write to write
+  localparam int NOISE_OFF = 96;                    // stop to the short enable, beyond the settling time
+
+  task automatic noise_gate_checks();
+    int first;
+    int stop_write;
+    int short_write;
+    playback_start(BANK);
+    for (int step = 0; step < NOISE_PHASES * NOISE_PHASES; step++) begin
+      first = cycle + 8;
+      trigger_at(first - 1, random_phase(), SCENE_SOURCES, 1'b1);
+      wait_cycle(first + 16);
+      sources_write(RUN | BANK | CLUTTER_EN | NOISE_EN);
+      stop_write = first + 16 + NOISE_ON + 2 * (step % NOISE_PHASES);
+      wait_cycle(stop_write);
+      sources_write(RUN | BANK);
+      short_write = stop_write + NOISE_OFF + 2 * (step / NOISE_PHASES);
+      wait_cycle(short_write);
+      source_either_from = cycle;
+      source_either_to = NEVER;
+      sources_write(RUN | BANK | CLUTTER_EN | NOISE_EN);
+      wait_cycle(short_write + SOURCE_HOLD);
+      sources_write(RUN | BANK);
+      source_either_to = source_response + SOURCE_SETTLE;
+      wait_cycles(120);
+    end
+    playback_stop();
+    wait_cycles(STOP_QUIET + 8);
+    source_either_from = NEVER;
+    source_either_to = NEVER;
+  endtask
+
   task automatic clutter_fetch_checks();
     int first;
     int on_write;
diff --git a/tb/bench_vectors.svh b/tb/bench_vectors.svh
index 50ecb29..e1e2350 100644
--- a/tb/bench_vectors.svh
+++ b/tb/bench_vectors.svh
@@ -7,11 +7,13 @@
   localparam int OP_TRIGGER_RISE = 3;
   localparam int OP_TRIGGER_FALL = 4;
   localparam int OP_STOP = 5;
+  localparam int OP_TIMED_WRITE = 6;                // CONTROL write whose BVALID must rise in the record's cycle
 
   logic [31:0] stimulus [STIMULUS_WORDS];
   logic [31:0] expectation [EXPECT_WORDS];
   int stimulus_count;
   bit axi_stream_done;
+  int control_latency;                              // drive point to BVALID of the last CONTROL write
 
   function automatic bit file_exists(input string path);
     int handle;
@@ -25,8 +27,8 @@
     string stimulus_path;
     string expect_path;
     int records;
-    stimulus_path = {"tests/cases/", name, ".stim.hex"};
-    expect_path = {"tests/cases/", name, ".expect.hex"};
+    stimulus_path = {`CASE_FOLDER, "/", name, ".stim.hex"};
+    expect_path = {`CASE_FOLDER, "/", name, ".expect.hex"};
     for (int index = 0; index < name.len(); index++) begin
       if (name[index] == "/") begin
         stimulus_path = {name, ".stim.hex"};
@@ -37,7 +39,7 @@
     stimulus_count = 0;
     expect_count = 0;
     if (!file_exists(stimulus_path) || !file_exists(expect_path)) begin
-      error($sformatf("vectors of case '%s' not found under tests/cases", name));
+      error($sformatf("vectors of case '%s' not found under %s", name, `CASE_FOLDER));
       return;
     end
     $readmemh(stimulus_path, stimulus);
@@ -46,7 +48,7 @@
     for (records = 0; 4 * records + 3 < STIMULUS_WORDS; records++) begin
       logic [31:0] operation;
       operation = stimulus[4 * records + 1];
-      if ($isunknown(operation) || operation > OP_STOP) begin
+      if ($isunknown(operation) || operation > OP_TIMED_WRITE) begin
         error($sformatf("stimulus record %0d has operation %h", records, operation));
         return;
       end
@@ -76,6 +78,7 @@
 
   // AXI records run in file order, each from its cycle or when the one before it has finished.
   task automatic replay_axi();
+    control_latency = -1;
     for (int record = 0; record < stimulus_count; record++) begin
       int when;
       int operation;
@@ -83,14 +86,23 @@
       int response;
       when = int'(stimulus[4 * record]);
       operation = int'(stimulus[4 * record + 1]);
-      if (operation != OP_WRITE && operation != OP_READ) continue;
+      if (operation != OP_WRITE && operation != OP_READ && operation != OP_TIMED_WRITE) continue;
       axi_sync();
+      if (operation == OP_TIMED_WRITE) begin
+        replay_timed_write(record, when);
+        continue;
+      end
       while (cycle < when) axi_align();
       if (operation == OP_WRITE) begin
         axi_write(stimulus[4 * record + 2][15:0], stimulus[4 * record + 3], response);
         if (response != OKAY)
           error($sformatf("record %0d: write of %h to %h got %s", record, stimulus[4 * record + 3],
                           stimulus[4 * record + 2][15:0], response_name(response)));
+        // The case changes DAC_FORMAT with timed writes alone, so no sample falls before this late entry.
+        if (stimulus[4 * record + 2][15:0] == CONTROL) begin
+          control_latency = response_cycle - 2 - start_cycle;
+          format_change(response_cycle - 2, stimulus[4 * record + 3][4]);
+        end
       end else begin
         axi_read(stimulus[4 * record + 2][15:0], data, response);
         if (response != OKAY || data !== stimulus[4 * record + 3])
@@ -101,6 +113,30 @@
     axi_stream_done = 1'b1;
   endtask
 
+  // The case places a DAC_FORMAT change by its response edge, so the write starts as many cycles ahead as the
+  // last CONTROL write took. A response in another cycle leaves the samples around it unjudged, so it fails.
+  task automatic replay_timed_write(input int record, input int when);
+    int issue;
+    int response;
+    if (control_latency < 0) begin
+      error($sformatf("record %0d: timed write with no CONTROL write before it to time it by", record));
+      return;
+    end
+    issue = when - control_latency;
+    if (cycle > issue) begin
+      error($sformatf("record %0d: timed write due to start in cycle %0d came late", record, issue));
+      return;
+    end
+    while (cycle < issue) axi_align();
+    format_change(when, stimulus[4 * record + 3][4]);
+    axi_write(CONTROL, stimulus[4 * record + 3], response);
+    if (response != OKAY)
+      error($sformatf("record %0d: write of %h to CONTROL got %s", record, stimulus[4 * record + 3], response_name(response)));
+    else if (response_cycle - 2 != when)
+      error($sformatf("record %0d: BVALID of the timed CONTROL write rose in cycle %0d, the case needs %0d", record,
+                      response_cycle - 2, when));
+  endtask
+
   // Trigger records keep their own time, independent of the AXI records.
   task automatic replay_trigger();
     for (int record = 0; record < stimulus_count; record++) begin
@@ -125,7 +161,7 @@
     end
   endtask
 
-  task automatic run_vectors(input string name);
+  task automatic run_vectors(input string name, input int tail_cycles);
     int stop_cycle;
     int longest;
     int shortest;
@@ -136,7 +172,7 @@
     real shortest_ns;
     load_vectors(name, stop_cycle);
     if (error_count > 0) return;
-    start_watchdog(stop_cycle + 4000);
+    start_watchdog(stop_cycle + 4000 + tail_cycles);
     vector_mode = 1'b1;
     axi_stream_done = 1'b0;
     power_up(1'b1);
diff --git a/tb/cascavel_tb.sv b/tb/cascavel_tb.sv
index 99a256a..0de6d30 100644
--- a/tb/cascavel_tb.sv
+++ b/tb/cascavel_tb.sv
@@ -1,6 +1,11 @@
 // Top-level testbench of cascavel, replaying the reference model's vectors and running the directed checks.
 `timescale 1ns/1ps
 
+// Vectors are read from here, relative to the project's root.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases"
+`endif
+
 module cascavel_tb;
 
   import cascavel_pkg::*;
@@ -97,12 +102,13 @@ module cascavel_tb;
   localparam logic [31:0] BANK = 32'h2;
   localparam logic [31:0] CLUTTER_EN = 32'h4;
   localparam logic [31:0] NOISE_EN = 32'h8;
+  localparam logic [31:0] DAC_FORMAT = 32'h10;
   localparam logic [31:0] LOAD_BUSY = 32'h1;
   localparam logic [31:0] LATCHED_BANK = 32'h2;
   localparam logic [31:0] OVERRUN = 32'h4;
   localparam logic [31:0] CORE_RESET = 32'h8;
 
-  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;
+  localparam logic [31:0] ID_VALUE = 32'hCA5C0002;
   localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;
 
   localparam int OKAY = 0;
@@ -226,13 +232,14 @@ module cascavel_tb;
     repeat (count) @(posedge core_clk);
   endtask
 
-  `include "tb/bench_axi.svh"
-  `include "tb/bench_tap.svh"
-  `include "tb/bench_dac.svh"
-  `include "tb/bench_scene.svh"
-  `include "tb/bench_vectors.svh"
-  `include "tb/bench_runs.svh"
-  `include "tb/bench_resets.svh"
+  // Found beside this file, so that a patched copy of the bench takes its own parts.
+  `include "bench_axi.svh"
+  `include "bench_tap.svh"
+  `include "bench_dac.svh"
+  `include "bench_scene.svh"
+  `include "bench_vectors.svh"
+  `include "bench_runs.svh"
+  `include "bench_resets.svh"
 
   // RESET SEQUENCE
   // core_rst_n is released between edges -1 and 0, so edge 0 is R.
@@ -296,8 +303,13 @@ module cascavel_tb;
     trst_n = 1'b0;
 
     case (test_name)
-      "workload", "ring_phase", "bank", "clutter": run_vectors(case_name == "" ? test_name : case_name);
-      "vectors": run_vectors(case_name);
+      "workload", "ring_phase", "bank", "clutter": run_vectors(case_name == "" ? test_name : case_name, 0);
+      "vectors": run_vectors(case_name, 0);
+      "dac_format": begin
+        run_vectors(test_name, FORMAT_RESET_CYCLES);
+        format_codes_check();
+        format_reset_checks();
+      end
       "latency": run_latency();
       "bist": run_bist();
       "registers": run_registers();
