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
index 49ccd25..0d82400 100644
--- a/tb/bench_dac.svh
+++ b/tb/bench_dac.svh
@@ -4,6 +4,7 @@
   localparam int SCENE_SOURCES = 3;                 // static scene with clutter and noise switched together
 
   bit vector_mode;
+  bit scene_offset_binary;                          // DAC_FORMAT as the static scene plays
   int late_checked;                                 // static samples checked after a stop, where they may be left out
   int expect_count;
   int expect_index;
@@ -30,6 +31,7 @@
 
   function automatic void dac_init();
     vector_mode = 1'b0;
+    scene_offset_binary = 1'b0;
     late_checked = 0;
     expect_count = 0;
     expect_index = 0;
@@ -160,6 +162,8 @@
           foreach (pulse_start[index]) $display("  expected pulse from T = %0d, stopped at %0d", pulse_start[index], pulse_stop[index]);
         end else if (scene == SCENE_STATIC && !(optional && cut)) begin
           scene_sample(sample, want_i, want_q);
+          want_i[15] ^= scene_offset_binary;
+          want_q[15] ^= scene_offset_binary;
           if (optional) late_checked++;
           if (dac_i !== want_i || dac_q !== want_q)
             error($sformatf("sample %0d at cycle %0d is %h %h, expected %h %h", sample, now, dac_i, dac_q, want_i, want_q));
diff --git a/tb/bench_runs.svh b/tb/bench_runs.svh
index 7a937df..80314bc 100644
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -159,6 +159,47 @@
     $display("FIGURE trigger_latency_spread_cycles %0d", longest - shortest);
   endtask
 
+  // OUTPUT FORMAT THROUGH RESETS
+  // Follows the dac_format case with DAC_FORMAT still set. A core reset alone clears the outputs to 0 and
+  // keeps the field, so the static scene then plays in offset binary. An AXI reset while stopped clears the
+  // field, and the scene plays in two's complement again.
+  localparam int FORMAT_RESET_CYCLES = 12000;
+
+  task automatic format_reset_checks();
+    vector_mode = 1'b0;
+    scene_define();
+    write_ok(CONTROL, DAC_FORMAT);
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
+    scene_offset_binary = 1'b1;
+    playback_start(DAC_FORMAT);
+    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
+    wait_cycles(8 * (SCENE_CODE_LENGTH + 12));
+    write_ok(CONTROL, DAC_FORMAT);
+    pulse_stop_at(response_cycle - 2);
+    wait_cycles(STOP_QUIET + 8);
+
+    // The AXI reset also clears CODE_LENGTH.
+    axi_reset_pulse(AXI_RESET_MINIMUM, random_phase(), 1'b0);
+    read_ok(CONTROL, 32'h0);
+    write_ok(CODE_LENGTH, SCENE_CODE_LENGTH);
+    scene_offset_binary = 1'b0;
+    playback_start(32'h0);
+    trigger_at(cycle + 4, random_phase(), SCENE_STATIC, 1'b1);
+    wait_cycles(8 * (SCENE_CODE_LENGTH + 12));
+    playback_stop();
+    wait_cycles(STOP_QUIET + 8);
+    $display("dac_format: static scene played in offset binary after a core reset and in two's complement after an AXI reset");
+  endtask
+
   // MEMORY BIST THROUGH THE TAP
   localparam int MARCH_CYCLES = 10 * 256;           // ten March C- operations per word
   localparam int MID_BIST_RESET = 1000;             // start bit update to a core reset in mid-BIST
@@ -315,7 +356,7 @@
     register_pattern(CLUTTER_A2, 32'hFFFF_FFFF);
     register_pattern(NOISE_LEVEL, 32'h0000_FFFF);
     write_ok(CONTROL, 32'hFFFF_FFF0);
-    read_ok(CONTROL, 32'h0);
+    read_ok(CONTROL, DAC_FORMAT);
     write_ok(CONTROL, CLUTTER_EN | NOISE_EN);
     read_ok(CONTROL, CLUTTER_EN | NOISE_EN);
     write_ok(CONTROL, 32'h0);
@@ -378,6 +419,9 @@
     // CLUTTER SCALE FETCH AT A PULSE CUT
     clutter_fetch_checks();
 
+    // NOISE DRAWS ACROSS THE NOISE SOURCE'S CLOSED GATE
+    noise_gate_checks();
+
     // TRIGGERS AS RUN RISES
     run_rise_trigger_checks();
   endtask
@@ -589,6 +633,44 @@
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
index 50ecb29..f21894d 100644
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
@@ -83,14 +86,19 @@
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
+        if (stimulus[4 * record + 2][15:0] == CONTROL) control_latency = response_cycle - 2 - start_cycle;
       end else begin
         axi_read(stimulus[4 * record + 2][15:0], data, response);
         if (response != OKAY || data !== stimulus[4 * record + 3])
@@ -101,6 +109,29 @@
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
@@ -125,7 +156,7 @@
     end
   endtask
 
-  task automatic run_vectors(input string name);
+  task automatic run_vectors(input string name, input int tail_cycles);
     int stop_cycle;
     int longest;
     int shortest;
@@ -136,7 +167,7 @@
     real shortest_ns;
     load_vectors(name, stop_cycle);
     if (error_count > 0) return;
-    start_watchdog(stop_cycle + 4000);
+    start_watchdog(stop_cycle + 4000 + tail_cycles);
     vector_mode = 1'b1;
     axi_stream_done = 1'b0;
     power_up(1'b1);
diff --git a/tb/cascavel_tb.sv b/tb/cascavel_tb.sv
index 99a256a..51ed968 100644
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
@@ -296,8 +303,12 @@ module cascavel_tb;
     trst_n = 1'b0;
 
     case (test_name)
-      "workload", "ring_phase", "bank", "clutter": run_vectors(case_name == "" ? test_name : case_name);
-      "vectors": run_vectors(case_name);
+      "workload", "ring_phase", "bank", "clutter": run_vectors(case_name == "" ? test_name : case_name, 0);
+      "vectors": run_vectors(case_name, 0);
+      "dac_format": begin
+        run_vectors(test_name, FORMAT_RESET_CYCLES);
+        format_reset_checks();
+      end
       "latency": run_latency();
       "bist": run_bist();
       "registers": run_registers();
