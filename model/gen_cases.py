#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cascavel_model import (  # noqa: E402
    ANTENNA_TABLE, BANK, CLUTTER_A1, CLUTTER_A2, CLUTTER_EN, CLUTTER_PROFILE, CODE_LENGTH, CODE_MEMORY,
    CODE_MEMS, CODE_WINDOW, CONTROL, ID, LOAD_CYCLES, NOISE_EN, NOISE_LEVEL, OP_END, OP_END_OF_LIST, OP_READ,
    OP_TRIGGER_FALL, OP_TRIGGER_RISE, OP_WRITE, OVERRUN, RUN, SCAN_POS, SCAN_STEP, STATUS, TARGET_TABLE,
    TARGETS, TRIGGER_LATENCY, Cascavel, ScenarioError)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER = "// written by model/gen_cases.py"

# The bench waits for each response before the next record, so records sit far
# enough apart that a slow access does not push the ones behind it late.
ACCESS_GAP = 32
QUIET = 300                             # last AXI access to the next trigger rise
TRIGGER_WIDTH = 4
FIRST_ACCESS = 100

# Vectors must not depend on when an access lands, nor on which reading of a bank select holds.
# A read waits for nothing but the access before it, so it lands sooner.
LANDING_DELAYS = (0, 40, 120, 200)
READ_DELAY = 40


class Script:
    def __init__(self):
        self.records = []
        self.cursor = FIRST_ACCESS
        self.last_access = None

    def add(self, cycle, op, arg0=0, arg1=0):
        if self.records and cycle < self.records[-1][0]:
            raise ScenarioError(f"record at {cycle} before the previous one")
        self.records.append([cycle, op, arg0, arg1])

    def write(self, address, data):
        self.add(self.cursor, OP_WRITE, address, data & 0xFFFFFFFF)
        self.last_access = self.cursor
        self.cursor += ACCESS_GAP

    def read(self, address):
        self.add(self.cursor, OP_READ, address, None)
        self.last_access = self.cursor
        self.cursor += ACCESS_GAP

    def at(self, cycle):
        if cycle < self.cursor:
            raise ScenarioError(f"cursor moves back from {self.cursor} to {cycle}")
        self.cursor = cycle

    def trigger(self, edge, width=TRIGGER_WIDTH):
        """Trigger first seen high at edge, held for width cycles."""
        rise = edge - 1
        if self.last_access is not None and rise < self.last_access + QUIET:
            raise ScenarioError(f"trigger at {edge} within {QUIET} cycles of an access")
        self.at(rise)
        self.add(rise, OP_TRIGGER_RISE)
        self.add(rise + width, OP_TRIGGER_FALL)
        self.cursor = rise + width + 1

    def train(self, edges):
        """Triggers at the given edges, each falling before the next rises."""
        for edge, following in zip(edges, edges[1:] + [None]):
            width = TRIGGER_WIDTH if following is None else min(TRIGGER_WIDTH, following - edge - 1)
            self.trigger(edge, width)

    def quiet_edge(self):
        """First trigger edge allowed after the last access."""
        return max(self.cursor, self.last_access + QUIET) + 1

    def end(self, cycle):
        self.at(cycle)
        self.add(cycle, OP_END)
        self.records.append([0, OP_END_OF_LIST, 0, 0])

    # MEMORY CONTENTS
    def target(self, bank, k, step, delay, gain, beam):
        entry = 128 * bank + k
        self.write(TARGET_TABLE + 8 * entry, step)
        self.write(TARGET_TABLE + 8 * entry + 4, (delay & 0xFFF) | ((gain & 0xFFF) << 12) | ((beam & 0xFF) << 24))

    def antenna(self, entry, amplitude, phase):
        self.write(ANTENNA_TABLE + 4 * entry, (amplitude & 0xFFFF) | ((phase & 0xFFFF) << 16))

    def code(self, memory, phases):
        base = CODE_MEMORY + CODE_WINDOW * memory
        for entry in range(len(phases) // 8):
            chunk = phases[8 * entry:8 * entry + 8]
            self.write(base + 8 * entry, sum(value << (8 * i) for i, value in enumerate(chunk[:4])))
            self.write(base + 8 * entry + 4, sum(value << (8 * i) for i, value in enumerate(chunk[4:])))

    def profile_row(self, row, scales):
        for word in range(4):
            self.write(CLUTTER_PROFILE + 16 * row + 4 * word, scales[2 * word] | (scales[2 * word + 1] << 16))


def coefficient_word(value):
    real = round(value.real * 2 ** 14)
    imag = round(value.imag * 2 ** 14)
    if not (-32768 <= real < 32768 and -32768 <= imag < 32768):
        raise ScenarioError(f"coefficient {value} does not fit")
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def ar2_words(pole1, pole2):
    """CLUTTER_A1 and CLUTTER_A2 for y[n] = a1 y[n-1] + a2 y[n-2] + x with the given poles."""
    return coefficient_word(pole1 + pole2), coefficient_word(-pole1 * pole2)


def code_phases(rng, length):
    padded = 8 * math.ceil(length / 8)
    return [rng.randrange(256) for _ in range(padded)]


# SCENARIOS
def workload():
    rng = random.Random(0x5EED0001)
    script = Script()
    script.read(ID)

    length = 32
    for memory in range(CODE_MEMS):
        script.code(memory, code_phases(rng, length))
    script.write(CODE_LENGTH, length)

    # Beams differ modulo 64, so the four scan positions below select 32 distinct entries.
    beams = [(250 + 72 * j) % 256 for j in range(8)]
    steps = rng.sample(range(1 << 32), TARGETS)
    for k in range(TARGETS):
        delay = 0 if k % 8 == 0 else rng.randrange(1, 16)
        script.target(0, k, steps[k], delay, 4095, beams[rng.randrange(8)])
    for beam in beams:
        for position in (0, 64, 128, 192):
            script.antenna((beam + position) % 256, 65535, rng.randrange(1 << 16))
    script.write(SCAN_STEP, 0xC0)

    longest = 400
    for row in range(math.ceil(longest / 64)):
        script.profile_row(row, [rng.randrange(0x2000, 0xC000) for _ in range(8)])
    a1, a2 = ar2_words(cmath.rect(0.92, 0.4), cmath.rect(0.85, -1.1))
    script.write(CLUTTER_A1, a1)
    script.write(CLUTTER_A2, a2)
    script.write(NOISE_LEVEL, 0x3000)
    script.write(CONTROL, CLUTTER_EN | NOISE_EN)
    script.read(CLUTTER_A1)
    script.read(CONTROL)
    script.at(script.cursor + QUIET)
    script.write(CONTROL, RUN | CLUTTER_EN | NOISE_EN)

    edge = script.quiet_edge() + 4 * len(script.records)
    script.trigger(edge)
    while edge < 29000:
        edge += rng.randrange(LOAD_CYCLES + 4, longest + 1)
        script.trigger(edge)
    script.end(edge + TRIGGER_LATENCY + 8 * 45 + 4)
    return script


def de_bruijn(symbols):
    """Cyclic sequence in which every ordered pair of symbols follows once."""
    sequence = []
    word = [0] * 3

    def extend(t, p):
        if t > 2:
            if 2 % p == 0:
                sequence.extend(word[1:p + 1])
            return
        word[t] = word[t - p]
        extend(t + 1, p)
        for symbol in range(word[t - p] + 1, symbols):
            word[t] = symbol
            extend(t + 1, t)

    extend(1, 1)
    return sequence


def ring_phase():
    rng = random.Random(0x5EED0002)
    script = Script()
    script.read(ID)

    length = 32
    for memory in range(CODE_MEMS):
        script.code(memory, code_phases(rng, length))
    script.write(CODE_LENGTH, length)

    beams = [rng.randrange(256) for _ in range(8)]
    while len({beam % 64 for beam in beams}) < 8:
        beams = [rng.randrange(256) for _ in range(8)]
    steps = rng.sample(range(1 << 32), TARGETS)
    for k in range(TARGETS):
        script.target(0, k, steps[k], rng.randrange(8), rng.randrange(1500, 4096), beams[rng.randrange(8)])
    for beam in beams:
        for position in (0, 64, 128, 192):
            script.antenna((beam + position) % 256, rng.randrange(20000, 65536), rng.randrange(1 << 16))
    script.write(SCAN_STEP, 0x40)

    for row in range(4):
        script.profile_row(row, [rng.randrange(0x0800, 0x3000) for _ in range(8)])
    a1, a2 = ar2_words(cmath.rect(0.9, 1.2), cmath.rect(0.7, -0.3))
    script.write(CLUTTER_A1, a1)
    script.write(CLUTTER_A2, a2)
    script.write(NOISE_LEVEL, 0x0C00)
    script.write(CONTROL, CLUTTER_EN | NOISE_EN)
    script.at(script.cursor + QUIET)
    script.write(CONTROL, RUN | CLUTTER_EN | NOISE_EN)

    # Every pair of (T mod 8, T - T_previous mod 8), with spacings of a load and more.
    phases = de_bruijn(8)
    phases.append(phases[0])
    edge = script.quiet_edge() + 4 * len(script.records)
    edge += (phases[0] - edge) % 8
    script.trigger(edge)
    exact = False
    for previous, current in zip(phases, phases[1:]):
        offset = (current - previous) % 8
        extra = 0 if offset == 0 and not exact else rng.randrange(7)
        exact = exact or extra == 0 and offset == 0
        edge += LOAD_CYCLES + offset + 8 * extra
        script.trigger(edge)

    # Short spacings, most of them inside the last load, cutting windows at every offset.
    edges = [edge + LOAD_CYCLES + 40]
    for spacing in (9, 2, 15, 7, 12, 3, 30, 8, 11, 5, 14, 4, 13, 6, 10, 41, 16, 23, LOAD_CYCLES + 17):
        edges.append(edges[-1] + spacing)
    script.train(edges)
    edge = edges[-1]
    script.end(edge + TRIGGER_LATENCY + 8 * 30 + 4)
    return script


def bank():
    rng = random.Random(0x5EED0003)
    script = Script()
    script.read(STATUS)

    length = 16
    for memory in range(CODE_MEMS):
        script.code(memory, code_phases(rng, length))
    script.write(CODE_LENGTH, length)

    # Bank 0 points at beams 0 and 1, bank 1 at beams 2 and 3.
    for table in (0, 1):
        steps = rng.sample(range(1 << 32), TARGETS)
        for k in range(TARGETS):
            beam = 2 * table + rng.randrange(2)
            script.target(table, k, steps[k], rng.randrange(10), rng.randrange(500, 4096), beam)
    step = 0x50
    positions = sorted({(step * j) % 256 for j in range(14)})
    for beam in range(4):
        for position in positions:
            script.antenna(beam + position, rng.randrange(8000, 65536), rng.randrange(1 << 16))
    script.write(SCAN_STEP, step)
    script.write(NOISE_LEVEL, 0x1000)
    script.read(TARGET_TABLE + 8 * 130 + 4)
    script.read(ANTENNA_TABLE + 4 * (3 + 0x50))
    script.read(CODE_MEMORY + CODE_WINDOW * 5 + 8)

    # select while stopped, and a trigger while stopped
    script.write(CONTROL, BANK | NOISE_EN)
    script.at(script.cursor + QUIET)
    script.read(STATUS)
    script.read(SCAN_POS)
    script.trigger(script.quiet_edge())
    script.at(script.cursor + 100)
    script.read(STATUS)
    script.at(script.cursor + QUIET)
    script.write(CONTROL, RUN | BANK | NOISE_EN)

    # select while running, taken by the next load
    first = script.quiet_edge() + 4 * len(script.records)
    script.trigger(first)
    second = first + 250
    script.trigger(second)
    script.at(second + 20)
    script.read(STATUS)
    script.at(second + 150)
    script.write(CONTROL, RUN | NOISE_EN)
    script.read(STATUS)
    script.read(SCAN_POS)
    third = script.quiet_edge()
    script.trigger(third)
    fourth = third + LOAD_CYCLES
    script.trigger(fourth)

    # triggers inside the load of the fourth
    script.train([fourth + 40, fourth + 53])
    script.at(fourth + 53 + 200)
    script.read(STATUS)
    script.read(SCAN_POS)
    script.write(STATUS, OVERRUN)
    script.read(STATUS)

    # writes to the latched bank while its load runs
    fifth = script.quiet_edge()
    script.trigger(fifth)
    script.at(fifth + 20)
    steps = rng.sample(range(1 << 32), 8)
    for k in range(8):
        script.target(0, 8 * k + 3, steps[k], rng.randrange(10), rng.randrange(2000, 4096), rng.randrange(2))
    sixth = script.quiet_edge()
    script.trigger(sixth)
    script.at(sixth + 20)
    script.read(TARGET_TABLE + 8 * 11)
    seventh = script.quiet_edge()
    script.trigger(seventh)

    # the last cycle of a load, then the next trigger commits that load's set
    script.train([seventh + LOAD_CYCLES - 1, seventh + LOAD_CYCLES + 8])
    script.at(seventh + LOAD_CYCLES + 8 + 200)
    script.read(STATUS)
    script.read(SCAN_POS)
    script.end(script.cursor + 8 * 20 + 4)
    return script


def clutter():
    rng = random.Random(0x5EED0004)
    script = Script()
    script.read(ID)

    length = 16
    for memory in range(CODE_MEMS):
        script.code(memory, code_phases(rng, length))
    script.write(CODE_LENGTH, length)

    # One target in each lane and ring slot, the rest at zero gain. Each lane also has a target beyond
    # bin 2047, which only the last pulse reaches, so that the delay's top bit is played.
    active = [9 * j for j in range(8)]
    far = {8 * memory + (memory + 4) % 8: memory for memory in range(CODE_MEMS)}
    for k in range(TARGETS):
        gain = rng.randrange(2000, 4096) if k in active else 0
        beam = active.index(k) if k in active else 0
        step = rng.randrange(1 << 32)
        delay = rng.randrange(12)
        if k in far:
            delay, gain, beam = 2050 + far[k], 2500, far[k] % 8
        script.target(0, k, step, delay, gain, beam)
    for beam in range(8):
        script.antenna(beam, rng.randrange(30000, 65536), rng.randrange(1 << 16))

    # Rows 12 to 15 are zero, so clutter can be switched off there without a visible step.
    for row in range(12):
        scales = [rng.choice((0, 0xFFFF, rng.randrange(0x8000, 0x10000), rng.randrange(0x8000))) for _ in range(8)]
        script.profile_row(row, scales)
    for row in range(12, 16):
        script.profile_row(row, [0] * 8)
    a1, a2 = ar2_words(cmath.rect(0.99, 0.15), cmath.rect(0.98, -0.6))
    script.write(CLUTTER_A1, a1)
    script.write(CLUTTER_A2, a2)
    script.write(NOISE_LEVEL, 0xC000)
    script.read(CLUTTER_A2)
    script.read(NOISE_LEVEL)
    script.read(CLUTTER_PROFILE + 16 * 3 + 8)
    script.write(CONTROL, CLUTTER_EN | NOISE_EN)
    script.at(script.cursor + QUIET)
    script.write(CONTROL, RUN | CLUTTER_EN | NOISE_EN)

    edge = script.quiet_edge() + 4 * len(script.records)
    for spacing in (900, 700, 1000):
        script.trigger(edge)
        edge += spacing

    # one pulse past the last bin, clutter off in the zero rows and on again past bin 2047
    script.trigger(edge)
    script.at(edge + 5 + 8 * 97)
    script.write(CONTROL, RUN | NOISE_EN)
    script.at(edge + 5 + 8 * 2050)
    script.write(CONTROL, RUN | CLUTTER_EN | NOISE_EN)
    script.end(edge + TRIGGER_LATENCY + 8 * 2085 + 4)
    return script


SCENARIOS = {
    "workload": workload,
    "ring_phase": ring_phase,
    "bank": bank,
    "clutter": clutter,
}


# GENERATION
def simulate(records, landing_delay=0, any_control_write_selects=False):
    block = Cascavel(landing_delay, min(landing_delay, READ_DELAY), any_control_write_selects)
    samples, reads = block.run(records)
    return block, samples, reads


def expected(samples, reads):
    return [(s.cycle, s.i, s.q) for s in samples], list(reads)


def check_robust(name, records, reference):
    for delay in LANDING_DELAYS:
        for selects in (False, True):
            _, samples, reads = simulate(records, delay, selects)
            if expected(samples, reads) != reference:
                raise ScenarioError(f"{name}: vectors change with landing delay {delay}, any-write select {selects}")


def check_spacing(name, samples):
    for before, after in zip(samples, samples[1:]):
        interval = after.cycle - before.cycle
        if after.pulse == before.pulse:
            allowed = 8
        elif after.pulse == before.pulse + 1:
            trigger = before.cycle - TRIGGER_LATENCY - 8 * before.number
            allowed = 8 + (after.cycle - TRIGGER_LATENCY - trigger) % 8
        else:
            continue
        if interval != allowed:
            raise ScenarioError(f"{name}: DAC interval {interval} at {after.cycle}, {allowed} expected")


def write_stimulus(path, records):
    lines = [HEADER]
    for record in records:
        lines.append(" ".join(f"{word & 0xFFFFFFFF:08x}" for word in record))
    path.write_text("\n".join(lines) + "\n")


def write_expect(path, samples):
    lines = [HEADER]
    for sample in samples:
        lines.append(f"{sample.cycle:08x} {sample.i & 0xFFFF:08x} {sample.q & 0xFFFF:08x}")
    lines.append("ffffffff ffffffff ffffffff")
    path.write_text("\n".join(lines) + "\n")


def summary(name, script, block, samples, stim_path, expect_path):
    ops = [record[1] for record in script.records]
    outcomes = [outcome for _, outcome in block.triggers]
    peak_i = max(abs(s.i) for s in samples)
    peak_q = max(abs(s.q) for s in samples)
    saturated = sum(1 for s in samples for value in (s.i, s.q) if value in (32767, -32768))
    first = next(cycle for cycle, outcome in block.triggers if outcome == "commit")
    intervals = sorted({after.cycle - before.cycle for before, after in zip(samples, samples[1:])})
    print(f"{name}: {script.records[-2][0]} cycles, first accepted trigger at {first}")
    ignored = len(outcomes) - outcomes.count("commit") - outcomes.count("overrun")
    print(f"  records {len(script.records)}: {ops.count(OP_WRITE)} writes, {ops.count(OP_READ)} reads, "
          f"{ops.count(OP_TRIGGER_RISE)} triggers ({outcomes.count('commit')} commit, "
          f"{outcomes.count('overrun')} overrun, {ignored} ignored)")
    print(f"  samples {len(samples)}, intervals {intervals}, peak |dac_i| {peak_i}, |dac_q| {peak_q}, "
          f"saturated values {saturated}, clutter filter saturations {block.filter_saturations}")
    print(f"  {stim_path.name} {stim_path.stat().st_size} bytes, {expect_path.name} {expect_path.stat().st_size} bytes")


def settle_end(script):
    """Move the end record to 4 cycles after the last sample, half way to the next."""
    end = script.records[-2]
    _, samples, _ = simulate(script.records)
    last = samples[-1].cycle
    if last + 4 < script.records[-3][0]:
        raise ScenarioError(f"the last sample at {last} comes before the last record")
    end[0] = last + 4


def write_trace(path, samples):
    lines = ["cycle pulse sample dac_i dac_q target_i target_q clutter_i clutter_q noise_i noise_q"]
    for s in samples:
        parts = (s.cycle, s.pulse, s.number, s.i, s.q) + s.targets + s.clutter + s.noise
        lines.append(" ".join(str(part) for part in parts))
    path.write_text("\n".join(lines) + "\n")


def generate(name, folder, robust=True, trace=None):
    script = SCENARIOS[name]()
    settle_end(script)
    block, samples, reads = simulate(script.records)
    reference = expected(samples, reads)
    if robust:
        check_robust(name, script.records, reference)
    check_spacing(name, samples)

    read_data = iter(reads)
    for record in script.records:
        if record[1] == OP_READ:
            record[3] = next(read_data)

    stim_path = folder / f"{name}.stim.hex"
    expect_path = folder / f"{name}.expect.hex"
    write_stimulus(stim_path, script.records)
    write_expect(expect_path, samples)
    summary(name, script, block, samples, stim_path, expect_path)
    if trace is not None:
        trace.mkdir(parents=True, exist_ok=True)
        write_trace(trace / f"{name}.trace.txt", samples)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--fast", action="store_true", help="skip the landing-time checks")
    parser.add_argument("--trace", type=Path, help="folder for each sample's parts, to debug a mismatch")
    parser.add_argument("cases", nargs="*", default=list(SCENARIOS))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        generate(name, args.out, not args.fast, args.trace)


if __name__ == "__main__":
    main()
