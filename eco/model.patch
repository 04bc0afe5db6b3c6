diff --git a/model/cascavel_model.py b/model/cascavel_model.py
index 3f910a4..f318d40 100644
--- a/model/cascavel_model.py
+++ b/model/cascavel_model.py
@@ -46,12 +46,14 @@ CLUTTER_PROFILE = 0x4000
 CODE_MEMORY = 0x8000
 CODE_WINDOW = 0x800
 
-ID_VALUE = 0xCA5C0001
+ID_VALUE = 0xCA5C0002
 
 RUN = 1 << 0
 BANK = 1 << 1
 CLUTTER_EN = 1 << 2
 NOISE_EN = 1 << 3
+DAC_FORMAT = 1 << 4
+CONTROL_FIELDS = 0x1F
 
 LOAD_BUSY = 1 << 0
 LATCHED_BANK = 1 << 1
@@ -64,6 +66,7 @@ OP_READ = 2
 OP_TRIGGER_RISE = 3
 OP_TRIGGER_FALL = 4
 OP_END = 5
+OP_TIMED_WRITE = 6                      # CONTROL write whose response edge is the record's cycle
 
 # Seeds of the clutter I, clutter Q, noise I and noise Q generators.
 SEEDS = (0x2545F491, 0x9E3779B9, 0x6A09E667, 0xBB67AE85)
@@ -201,7 +204,7 @@ class History:
 
 
 class Sample:
-    __slots__ = ("cycle", "pulse", "number", "i", "q", "targets", "clutter", "noise")
+    __slots__ = ("cycle", "pulse", "number", "i", "q", "targets", "clutter", "noise", "offset_binary")
 
     def __init__(self, cycle, pulse, number, i, q, targets, clutter, noise):
         self.cycle = cycle
@@ -212,6 +215,19 @@ class Sample:
         self.targets = targets
         self.clutter = clutter
         self.noise = noise
+        self.offset_binary = False
+
+    # PORT VALUES
+    def port(self, value):
+        return (value & 0xFFFF) ^ (0x8000 if self.offset_binary else 0)
+
+    @property
+    def port_i(self):
+        return self.port(self.i)
+
+    @property
+    def port_q(self):
+        return self.port(self.q)
 
 
 class Cascavel:
@@ -219,6 +235,8 @@ class Cascavel:
 
     Writes land at their record's cycle plus write_delay and reads plus read_delay, and
     accesses to the target or antenna table that land during a load wait for its end.
+    A write's landing cycle stands for its response edge, where DAC_FORMAT changes.
+    A timed write lands exactly at its record's cycle.
     With any_control_write_selects set, every CONTROL write while stopped counts as a
     bank select, not only one that changes BANK.
     """
@@ -230,6 +248,7 @@ class Cascavel:
 
         # AXI side
         self.control = History(0)
+        self.dac_format = History(0)            # against the edge of the write's response
         self.code_length = History(0)
         self.scan_step = 0
         self.a1 = History((0, 0))
@@ -418,7 +437,7 @@ class Cascavel:
         if address & 3:
             raise ScenarioError(f"unaligned write to {address:#x}")
         if address == CONTROL:
-            self.write_control(cycle, data & 0xF)
+            self.write_control(cycle, data & CONTROL_FIELDS)
         elif address == STATUS:
             if data & OVERRUN:
                 self.overrun = 0
@@ -452,6 +471,7 @@ class Cascavel:
     def write_control(self, cycle, value):
         old = self.control.now
         self.control.set(cycle, value)
+        self.dac_format.set(cycle, 1 if value & DAC_FORMAT else 0)
         if not old & RUN and value & RUN:
             if self.load_busy(cycle):
                 raise ScenarioError("RUN rises during a load")
@@ -498,6 +518,21 @@ class Cascavel:
         for byte in range(8):
             self.code[memory][8 * entry + byte] = (word >> (8 * byte)) & 0xFF
 
+    def timed_write(self, cycle, address, data):
+        """A write whose response edge is known, which only DAC_FORMAT may follow exactly."""
+        if address != CONTROL:
+            raise ScenarioError(f"timed write to {address:#x}, not to CONTROL")
+        if (data ^ self.control.now) & CONTROL_FIELDS & ~DAC_FORMAT:
+            raise ScenarioError(f"timed write at cycle {cycle} changes more than DAC_FORMAT")
+        self.write(cycle, address, data)
+
+    # OUTPUT FORMAT
+    # A sample takes the format that the field holds at the edge that raises its dac_valid, which a
+    # response in that same edge does not change yet.
+    def set_formats(self):
+        for sample in self.samples:
+            sample.offset_binary = self.dac_format.at(sample.cycle - 1) == 1
+
     def read(self, cycle, address):
         self.advance(cycle)
         if address == ID:
@@ -559,6 +594,8 @@ class Cascavel:
                 break
             if op == OP_WRITE:
                 accesses.append((cycle + self.write_delay, sequence, op, arg0, arg1))
+            elif op == OP_TIMED_WRITE:
+                accesses.append((cycle, sequence, op, arg0, arg1))
             elif op == OP_READ:
                 accesses.append((cycle + self.read_delay, sequence, op, arg0, arg1))
             elif op == OP_TRIGGER_RISE:
@@ -599,7 +636,11 @@ class Cascavel:
                 waiting.add(self.load.end)
                 heapq.heappush(events, (self.load.end, 1, sequence, op, arg0, arg1))
                 continue
-            if op == OP_WRITE:
+            if op == OP_TIMED_WRITE:
+                if cycle != records[sequence][0]:
+                    raise ScenarioError(f"timed write of cycle {records[sequence][0]} waits for the access before it")
+                self.timed_write(cycle, arg0, arg1)
+            elif op == OP_WRITE:
                 self.write(cycle, arg0, arg1)
             else:
                 read_data.append(self.read(cycle, arg0))
@@ -609,5 +650,6 @@ class Cascavel:
 
         self.advance(end - TRIGGER_LATENCY + 12)
         self.samples = [sample for sample in self.samples if sample.cycle < end]
+        self.set_formats()
         self.reads = read_data
         return self.samples, self.reads
diff --git a/model/gen_cases.py b/model/gen_cases.py
index bd26414..6c0c949 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,9 +10,9 @@ sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from cascavel_model import (  # noqa: E402
     ANTENNA_TABLE, BANK, CLUTTER_A1, CLUTTER_A2, CLUTTER_EN, CLUTTER_PROFILE, CODE_LENGTH, CODE_MEMORY,
-    CODE_MEMS, CODE_WINDOW, CONTROL, ID, LOAD_CYCLES, NOISE_EN, NOISE_LEVEL, OP_END, OP_END_OF_LIST, OP_READ,
-    OP_TRIGGER_FALL, OP_TRIGGER_RISE, OP_WRITE, OVERRUN, RUN, SCAN_POS, SCAN_STEP, STATUS, TARGET_TABLE,
-    TARGETS, TRIGGER_LATENCY, Cascavel, ScenarioError)
+    CODE_MEMS, CODE_WINDOW, CONTROL, DAC_FORMAT, ID, LOAD_CYCLES, NOISE_EN, NOISE_LEVEL, OP_END, OP_END_OF_LIST,
+    OP_READ, OP_TIMED_WRITE, OP_TRIGGER_FALL, OP_TRIGGER_RISE, OP_WRITE, OVERRUN, RUN, SCAN_POS, SCAN_STEP, STATUS,
+    TARGET_TABLE, TARGETS, TRIGGER_LATENCY, WINDOW_OFFSET, Cascavel, ScenarioError, target_location)
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 HEADER = "// written by model/gen_cases.py"
@@ -29,6 +29,17 @@ FIRST_ACCESS = 100
 LANDING_DELAYS = (0, 40, 120, 200)
 READ_DELAY = 40
 
+# DAC FORMAT CASE
+FORMAT_TARGET = TARGETS - 1
+FORMAT_DELAY = 60                       # past every other target's delay and code
+FORMAT_BEAM = 8
+FORMAT_GAIN = 180
+FORMAT_AMPLITUDE = 0x1000               # so the effective gain is FORMAT_GAIN
+FORMAT_THETA = 640                      # cosine -1443 and sine -1452, each times 180 >> 14 is -16
+FORMAT_ROWS = 35                        # bins 0 to 279
+FORMAT_SECOND_SAMPLES = 280             # the last of them in row 34
+TRAIN_SPACING = 7                       # a window is cut when the next trigger is at most 7 edges later
+
 
 class Script:
     def __init__(self):
@@ -51,6 +62,12 @@ class Script:
         self.last_access = self.cursor
         self.cursor += ACCESS_GAP
 
+    def timed_control(self, response, data):
+        """CONTROL write whose response rises at the given edge, an AXI edge in the bench."""
+        if response % 2:
+            raise ScenarioError(f"timed write response at odd cycle {response}, which has no AXI edge")
+        self.add(response, OP_TIMED_WRITE, CONTROL, data & 0xFFFFFFFF)
+
     def at(self, cycle):
         if cycle < self.cursor:
             raise ScenarioError(f"cursor moves back from {self.cursor} to {cycle}")
@@ -381,11 +398,103 @@ def clutter():
     return script
 
 
+def dac_format():
+    rng = random.Random(0x5EED0005)
+    script = Script()
+    script.read(ID)
+    script.read(CONTROL)
+
+    length = 40
+    phases = [code_phases(rng, length) for _ in range(CODE_MEMS)]
+    for memory in range(CODE_MEMS):
+        script.code(memory, phases[memory])
+    script.write(CODE_LENGTH, length)
+
+    # The last target is silent until sample FORMAT_DELAY, when every other target has left its code, and its
+    # Doppler step is 0, so its phase stays at 0 and its first code phase alone sets theta.
+    steps = rng.sample(range(1 << 32), TARGETS)
+    for k in range(TARGETS):
+        step, delay, gain, beam = steps[k], rng.randrange(12), rng.randrange(1000, 4096), rng.randrange(8)
+        if k == FORMAT_TARGET:
+            step, delay, gain, beam = 0, FORMAT_DELAY, FORMAT_GAIN, FORMAT_BEAM
+        script.target(0, k, step, delay, gain, beam)
+    for beam in range(8):
+        script.antenna(beam, rng.randrange(20000, 65536), rng.randrange(1 << 16))
+    first_phase = phases[target_location(FORMAT_TARGET)[3]][0]
+    script.antenna(FORMAT_BEAM, FORMAT_AMPLITUDE, ((FORMAT_THETA - 4 * first_phase) % 1024) << 6)
+
+    # Loud clutter takes a few samples to the rails, in both formats. From bin 64 on, where the second pulse
+    # has the field set, the profile is at full scale, so that the filter's rails reach the outputs.
+    for row in range(8):
+        script.profile_row(row, [rng.choice((0, 0xFFFF, rng.randrange(0x1000, 0x10000))) for _ in range(8)])
+    for row in range(8, FORMAT_ROWS):
+        script.profile_row(row, [0xFFFF] * 8)
+    a1, a2 = ar2_words(cmath.rect(0.99, 0.15), cmath.rect(0.98, -0.6))
+    script.write(CLUTTER_A1, a1)
+    script.write(CLUTTER_A2, a2)
+    script.write(NOISE_LEVEL, 0x2000)
+    sources = CLUTTER_EN | NOISE_EN
+    script.write(CONTROL, sources)
+    script.at(script.cursor + QUIET)
+    script.write(CONTROL, RUN | sources)
+
+    # The first pulse starts on an even edge, so its samples meet responses up to 8 cycles before and after
+    # them in even steps, and the second starts on an odd edge for the odd distances. The first ten samples
+    # are in two's complement, as every CONTROL write so far left the field at 0.
+    first = script.quiet_edge() + 4 * len(script.records)
+    first += first % 2
+    script.trigger(first)
+    offsets = [0, -2, 2, -4, 4, -6, 6, -8]
+    formats = [DAC_FORMAT, 0] * 4
+    for index, (offset, value) in enumerate(zip(offsets, formats)):
+        response = first + TRIGGER_LATENCY + 8 * (10 + 8 * index) + offset
+        script.timed_control(response, RUN | sources | value)
+        if index < 3:
+            script.at(response + 2)
+            script.read(CONTROL)
+
+    # The second trigger is 7 cycles after a window start, so one sample is dropped, and a response falls
+    # where that sample would have been.
+    second = first + 8 * 80 + 7
+    script.trigger(second)
+    last = max(n for n in range(80) if first + WINDOW_OFFSET + 8 * n + 7 < second + WINDOW_OFFSET)
+    dropped = first + TRIGGER_LATENCY + 8 * (last + 1)
+    script.timed_control(dropped + dropped % 2, RUN | sources | DAC_FORMAT)
+
+    offsets = [-1, 1, -3, 3, -5, 5, -7, 7]
+    formats = [0, DAC_FORMAT] * 4
+    for index, (offset, value) in enumerate(zip(offsets, formats)):
+        response = second + TRIGGER_LATENCY + 8 * (6 + 8 * index) + offset
+        script.timed_control(response, RUN | sources | value)
+
+    # The second pulse plays on with the field set until its full-scale bins have taken both outputs to both
+    # rails. Then a train of triggers, each cutting the window of the one before, leaves no sample while a
+    # CONTROL write turns clutter and noise off and keeps the field set. The write changes neither RUN nor
+    # BANK, so the triggers may come within QUIET cycles of it. The last trigger's pulse then plays the targets
+    # alone.
+    train = second + WINDOW_OFFSET + 8 * FORMAT_SECOND_SAMPLES
+    switch = train + 2 * TRAIN_SPACING + TRIGGER_WIDTH
+    edges = list(range(train, switch + max(LANDING_DELAYS) + TRAIN_SPACING, TRAIN_SPACING))
+    for edge in edges:
+        if edge - 1 > switch and script.last_access < switch:
+            script.at(switch)
+            script.write(CONTROL, RUN | DAC_FORMAT)
+        script.add(edge - 1, OP_TRIGGER_RISE)
+        script.add(edge - 1 + TRIGGER_WIDTH, OP_TRIGGER_FALL)
+    script.cursor = edges[-1] + TRIGGER_WIDTH
+
+    # Samples from the last target's delay on hold its contribution alone: 0 before it, then a sum of -16,
+    # which rounds to -1.
+    script.end(edges[-1] + TRIGGER_LATENCY + 8 * (FORMAT_DELAY + 4))
+    return script
+
+
 SCENARIOS = {
     "workload": workload,
     "ring_phase": ring_phase,
     "bank": bank,
     "clutter": clutter,
+    "dac_format": dac_format,
 }
 
 
@@ -397,7 +506,7 @@ def simulate(records, landing_delay=0, any_control_write_selects=False):
 
 
 def expected(samples, reads):
-    return [(s.cycle, s.i, s.q) for s in samples], list(reads)
+    return [(s.cycle, s.port_i, s.port_q) for s in samples], list(reads)
 
 
 def check_robust(name, records, reference):
@@ -432,7 +541,7 @@ def write_stimulus(path, records):
 def write_expect(path, samples):
     lines = [HEADER]
     for sample in samples:
-        lines.append(f"{sample.cycle:08x} {sample.i & 0xFFFF:08x} {sample.q & 0xFFFF:08x}")
+        lines.append(f"{sample.cycle:08x} {sample.port_i:08x} {sample.port_q:08x}")
     lines.append("ffffffff ffffffff ffffffff")
     path.write_text("\n".join(lines) + "\n")
 
@@ -447,7 +556,8 @@ def summary(name, script, block, samples, stim_path, expect_path):
     intervals = sorted({after.cycle - before.cycle for before, after in zip(samples, samples[1:])})
     print(f"{name}: {script.records[-2][0]} cycles, first accepted trigger at {first}")
     ignored = len(outcomes) - outcomes.count("commit") - outcomes.count("overrun")
-    print(f"  records {len(script.records)}: {ops.count(OP_WRITE)} writes, {ops.count(OP_READ)} reads, "
+    print(f"  records {len(script.records)}: {ops.count(OP_WRITE) + ops.count(OP_TIMED_WRITE)} writes "
+          f"({ops.count(OP_TIMED_WRITE)} timed), {ops.count(OP_READ)} reads, "
           f"{ops.count(OP_TRIGGER_RISE)} triggers ({outcomes.count('commit')} commit, "
           f"{outcomes.count('overrun')} overrun, {ignored} ignored)")
     print(f"  samples {len(samples)}, intervals {intervals}, peak |dac_i| {peak_i}, |dac_q| {peak_q}, "
@@ -466,13 +576,29 @@ def settle_end(script):
 
 
 def write_trace(path, samples):
-    lines = ["cycle pulse sample dac_i dac_q target_i target_q clutter_i clutter_q noise_i noise_q"]
+    lines = ["cycle pulse sample dac_i dac_q offset_binary target_i target_q clutter_i clutter_q noise_i noise_q"]
     for s in samples:
-        parts = (s.cycle, s.pulse, s.number, s.i, s.q) + s.targets + s.clutter + s.noise
+        parts = (s.cycle, s.pulse, s.number, s.i, s.q, int(s.offset_binary)) + s.targets + s.clutter + s.noise
         lines.append(" ".join(str(part) for part in parts))
     path.write_text("\n".join(lines) + "\n")
 
 
+# Codes either side of zero and at both rails, each to be seen on both outputs in offset binary.
+FORMAT_CODES = (0x0000, 0x7FFF, 0x8000, 0xFFFF)
+
+
+def format_codes_missing(samples):
+    seen = {(part, sample.port(value)) for sample in samples if sample.offset_binary
+            for part, value in (("dac_i", sample.i), ("dac_q", sample.q))}
+    return [(part, code) for part in ("dac_i", "dac_q") for code in FORMAT_CODES if (part, code) not in seen]
+
+
+def check_format_codes(name, samples):
+    missing = format_codes_missing(samples)
+    if missing:
+        raise ScenarioError(f"{name}: no offset-binary sample gives " + ", ".join(f"{part} {code:04x}" for part, code in missing))
+
+
 def generate(name, folder, robust=True, trace=None):
     script = SCENARIOS[name]()
     settle_end(script)
@@ -481,6 +607,8 @@ def generate(name, folder, robust=True, trace=None):
     if robust:
         check_robust(name, script.records, reference)
     check_spacing(name, samples)
+    if name == "dac_format":
+        check_format_codes(name, samples)
 
     read_data = iter(reads)
     for record in script.records:
diff --git a/tests/test_model.py b/tests/test_model.py
index 2fbd5f6..82ffa43 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,9 +10,10 @@ ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "model"))
 
 from cascavel_model import (  # noqa: E402
-    CLUTTER_A1, CLUTTER_EN, CODE_LENGTH, CODE_MEMS, CONTROL, NOISE_EN, NOISE_LEVEL, OVERRUN, QUARTER, RUN,
-    SCAN_POS, SCAN_STEP, STATUS, TARGETS, Cascavel, ScenarioError, ar2_step, cosine, dac_round, gaussian, sine)
-from gen_cases import Script  # noqa: E402
+    CLUTTER_A1, CLUTTER_EN, CODE_LENGTH, CODE_MEMS, CONTROL, DAC_FORMAT, ID, NOISE_EN, NOISE_LEVEL, OP_TIMED_WRITE,
+    OVERRUN, QUARTER, RUN, SCAN_POS, SCAN_STEP, STATUS, TARGETS, TRIGGER_LATENCY, Cascavel, ScenarioError, ar2_step,
+    cosine, dac_round, gaussian, sine)
+from gen_cases import FORMAT_DELAY, SCENARIOS, Script, format_codes_missing  # noqa: E402
 
 STEP = 0x10000000                       # 64 in theta per ring pass
 
@@ -204,6 +205,89 @@ def test_clutter_bins_past_the_profile():
         block.profile_scale(0, 2047)
 
 
+# OUTPUT FORMAT
+def format_script(responses):
+    """Noise alone at level 4096 from an even trigger, with timed DAC_FORMAT writes at the given cycles."""
+    script = prepared()
+    script.read(ID)
+    script.read(CONTROL)
+    script.write(NOISE_LEVEL, 4096)
+    script.write(CONTROL, NOISE_EN)
+    script.at(script.cursor + 300)
+    script.write(CONTROL, RUN | NOISE_EN)
+    first = script.quiet_edge()
+    first += first % 2
+    script.trigger(first)
+    value = 0
+    for response in responses:
+        value ^= DAC_FORMAT
+        script.timed_control(first + response, RUN | NOISE_EN | value)
+    script.end(first + TRIGGER_LATENCY + 8 * 12 + 4)
+    return script, first
+
+
+def test_id_and_format_reset_value():
+    script, _ = format_script([])
+    _, samples, reads = play(script)
+    assert reads == [0xCA5C0002, 0]
+    assert samples and not any(sample.offset_binary for sample in samples)
+    assert all((sample.port_i, sample.port_q) == (sample.i & 0xFFFF, sample.q & 0xFFFF) for sample in samples)
+
+
+def test_format_follows_the_response_edge():
+    # samples at 32 + 8n; the response in a sample's own edge leaves it in the old format
+    script, first = format_script([32 + 8 * 2, 32 + 8 * 5 - 2, 32 + 8 * 8 + 4])
+    _, samples, _ = play(script)
+    by_number = {sample.number: sample for sample in samples}
+    assert [int(by_number[n].offset_binary) for n in range(12)] == [0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 1]
+    sample = by_number[3]
+    assert sample.port_i == (sample.i & 0xFFFF) ^ 0x8000
+    assert sample.port_q == (sample.q & 0xFFFF) ^ 0x8000
+    assert [sample.cycle for sample in samples][:2] == [first + 32, first + 40]
+
+
+def test_timed_write_changes_only_the_format():
+    script, first = format_script([])
+    script.records.insert(-2, [first + 100, OP_TIMED_WRITE, CONTROL, RUN | NOISE_EN | CLUTTER_EN])
+    with pytest.raises(ScenarioError):
+        play(script)
+    with pytest.raises(ScenarioError):
+        script.timed_control(first + 101, RUN | NOISE_EN)
+
+
+def test_format_case_meets_every_distance():
+    records = SCENARIOS["dac_format"]().records
+    samples, _ = Cascavel().run(records)
+    cycles = [sample.cycle for sample in samples]
+    distances = set()
+    for cycle, op, _, _ in records:
+        if op == OP_TIMED_WRITE:
+            following = min(c for c in cycles if c >= cycle)
+            distances.add(cycle - following)
+    assert set(range(-7, 1)) <= distances
+    assert {sample.offset_binary for sample in samples} == {False, True}
+
+
+def test_format_case_reaches_every_code():
+    samples, _ = Cascavel().run(SCENARIOS["dac_format"]().records)
+    assert format_codes_missing(samples) == []
+
+    # the last pulse plays the targets alone: nothing past every code, then the last target's sum of -16
+    last = {sample.number: sample for sample in samples if sample.pulse == samples[-1].pulse}
+    assert all(sample.clutter == (0, 0) and sample.noise == (0, 0) for sample in last.values())
+    assert all((last[n].port_i, last[n].port_q) == (0x8000, 0x8000) for n in range(52, FORMAT_DELAY))
+    edge = last[FORMAT_DELAY]
+    assert edge.offset_binary and edge.targets == (-16, -16) and (edge.i, edge.q) == (-1, -1)
+    assert (edge.port_i, edge.port_q) == (0x7FFF, 0x7FFF)
+
+
+def test_format_codes_missing_names_each_output():
+    samples, _ = Cascavel().run(SCENARIOS["dac_format"]().records)
+    before_train = [sample for sample in samples if sample.pulse <= 2]
+    assert ("dac_i", 0x7FFF) in format_codes_missing(before_train)
+    assert ("dac_q", 0x8000) in format_codes_missing(before_train)
+
+
 # GENERATOR
 def test_clutter_case_reaches_both_rails():
     words = (ROOT / "tests" / "cases" / "clutter.expect.hex").read_text().split()[4:-3]
@@ -216,7 +300,7 @@ def test_generator_is_deterministic_and_committed(tmp_path):
         subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--fast", "--out",
                         str(tmp_path / folder)], check=True, capture_output=True)
     names = sorted(path.name for path in (tmp_path / "first").iterdir())
-    assert len(names) == 8
+    assert len(names) == 10
     match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first", tmp_path / "second", names, shallow=False)
     assert mismatch == [] and errors == []
     match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first", ROOT / "tests" / "cases", names, shallow=False)
