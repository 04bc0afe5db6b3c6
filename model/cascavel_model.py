import bisect
import heapq
import math
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "cascavel_pkg.sv"


def package_lanes():
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if found is None:
        raise RuntimeError(f"no LANES in {PACKAGE}")
    return int(found.group(1))


# SIZING
LANES = package_lanes()
SLOTS = 8
TARGETS = 32 * LANES
CODE_MEMS = 4 * LANES
CODE_PHASES = 2048
CLUTTER_BINS = 2048

# TIMING
LOAD_CYCLES = 32 * LANES + 32
RING_START = 5                          # first head pass after reset release
WINDOW_OFFSET = 5                       # trigger edge to the first window cycle
TRIGGER_LATENCY = 32
CONFIG_SETTLE = 40                      # register write to the first sample that must see it
SAMPLE_LIMIT = 8191

# REGISTER MAP
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
CODE_LENGTH = 0x000C
SCAN_STEP = 0x0010
SCAN_POS = 0x0014
CLUTTER_A1 = 0x0018
CLUTTER_A2 = 0x001C
NOISE_LEVEL = 0x0020
TARGET_TABLE = 0x1000
ANTENNA_TABLE = 0x2000
CLUTTER_PROFILE = 0x4000
CODE_MEMORY = 0x8000
CODE_WINDOW = 0x800

ID_VALUE = 0xCA5C0001

RUN = 1 << 0
BANK = 1 << 1
CLUTTER_EN = 1 << 2
NOISE_EN = 1 << 3

LOAD_BUSY = 1 << 0
LATCHED_BANK = 1 << 1
OVERRUN = 1 << 2

# STIMULUS OPCODES
OP_END_OF_LIST = 0
OP_WRITE = 1
OP_READ = 2
OP_TRIGGER_RISE = 3
OP_TRIGGER_FALL = 4
OP_END = 5

# Seeds of the clutter I, clutter Q, noise I and noise Q generators.
SEEDS = (0x2545F491, 0x9E3779B9, 0x6A09E667, 0xBB67AE85)

MASK32 = 0xFFFFFFFF


class ScenarioError(Exception):
    """The stimulus leaves an outcome that the interface does not fix."""


# ARITHMETIC
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def quarter_sine():
    return [math.floor(2047 * math.sin(2 * math.pi * (j + 0.5) / 1024) + 0.5) for j in range(256)]


QUARTER = quarter_sine()


def sine(theta):
    theta &= 1023
    quadrant = theta >> 8
    j = theta & 255
    if quadrant == 0:
        return QUARTER[j]
    if quadrant == 1:
        return QUARTER[255 - j]
    if quadrant == 2:
        return -QUARTER[j]
    return -QUARTER[255 - j]


def cosine(theta):
    return sine(theta + 256)


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def gaussian(state):
    """One draw: the new state and the sum of its four bytes less 510."""
    state = xorshift(state)
    value = (state & 0xFF) + ((state >> 8) & 0xFF) + ((state >> 16) & 0xFF) + (state >> 24) - 510
    return state, value


def ar2_step(y1, y2, a1, a2, x):
    """One complex AR(2) update on (real, imaginary) pairs."""
    real = a1[0] * y1[0] - a1[1] * y1[1] + a2[0] * y2[0] - a2[1] * y2[1]
    imag = a1[0] * y1[1] + a1[1] * y1[0] + a2[0] * y2[1] + a2[1] * y2[0]
    return (sat16((real >> 14) + 16 * x[0]), sat16((imag >> 14) + 16 * x[1]))


def complex_coefficient(word):
    return (signed(word, 16), signed(word >> 16, 16))


def dac_round(total):
    return sat16((total + 8) >> 4)


def target_location(k):
    """Partition, lane, slot and code memory of target k."""
    partition = k // (8 * LANES)
    lane = (k // 8) % LANES
    return partition, lane, k % 8, partition * LANES + lane


class Parameters:
    __slots__ = ("step", "delay", "gain", "phase")

    def __init__(self, step=0, delay=0, gain=0, phase=0):
        self.step = step
        self.delay = delay
        self.gain = gain
        self.phase = phase

    def copy(self):
        return Parameters(self.step, self.delay, self.gain, self.phase)


def first_pass(slot, cycle):
    """Index of the slot's first head pass in or after the cycle."""
    offset = cycle - RING_START - slot
    return max(0, -(-offset // 8))


class Load:
    __slots__ = ("start", "kind")

    def __init__(self, start, kind):
        self.start = start
        self.kind = kind

    def busy(self, cycle):
        return self.start <= cycle < self.start + LOAD_CYCLES

    @property
    def end(self):
        return self.start + LOAD_CYCLES


class History:
    """Values of a register or memory row against the cycle from which they hold."""

    def __init__(self, value):
        self.cycles = [-1]
        self.values = [value]

    def set(self, cycle, value):
        if cycle < self.cycles[-1]:
            raise ScenarioError("writes must land in order")
        self.cycles.append(cycle)
        self.values.append(value)

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]

    @property
    def now(self):
        return self.values[-1]


class Sample:
    __slots__ = ("cycle", "pulse", "number", "i", "q", "targets", "clutter", "noise")

    def __init__(self, cycle, pulse, number, i, q, targets, clutter, noise):
        self.cycle = cycle
        self.pulse = pulse
        self.number = number
        self.i = i
        self.q = q
        self.targets = targets
        self.clutter = clutter
        self.noise = noise


class Cascavel:
    """Cycle-exact behaviour of the block at its ports, from the release of the core reset.

    Writes land at their record's cycle plus write_delay and reads plus read_delay, and
    accesses to the target or antenna table that land during a load wait for its end.
    With any_control_write_selects set, every CONTROL write while stopped counts as a
    bank select, not only one that changes BANK.
    """

    def __init__(self, write_delay=0, read_delay=0, any_control_write_selects=False):
        self.write_delay = write_delay
        self.read_delay = read_delay
        self.any_control_write_selects = any_control_write_selects

        # AXI side
        self.control = History(0)
        self.code_length = History(0)
        self.scan_step = 0
        self.a1 = History((0, 0))
        self.a2 = History((0, 0))
        self.noise_level = History(0)
        self.buffers = {}
        self.stopped_at = None

        # memories, None where never written
        self.target_table = [None] * 256
        self.antenna_table = [None] * 256
        self.profile_rows = [History(None) for _ in range(CLUTTER_BINS // 8)]
        self.code = [[None] * CODE_PHASES for _ in range(CODE_MEMS)]

        # lanes
        self.active = [Parameters() for _ in range(TARGETS)]
        self.shadow = [Parameters() for _ in range(TARGETS)]
        self.phase_base = [0] * TARGETS
        self.pass_base = [0] * TARGETS

        # parameter engine and pulse timer
        self.load = None
        self.latched_bank = 0
        self.scan_position = 0
        self.overrun = 0
        self.trigger_high = False
        self.pulse = None
        self.pulse_count = 0
        self.played_since_run = False
        self.next_number = 0

        # clutter and noise
        self.generators = list(SEEDS)
        self.y1 = (0, 0)
        self.y2 = (0, 0)
        self.filter_saturations = 0

        # results
        self.samples = []
        self.reads = []
        self.triggers = []

    # LANES
    def phase_at(self, k, index):
        return (self.phase_base[k] + self.active[k].step * (index - self.pass_base[k])) & MASK32

    def commit(self, start, parameters):
        for k in range(TARGETS):
            index = first_pass(k % 8, start)
            self.phase_base[k] = self.phase_at(k, index)
            self.pass_base[k] = index
            self.active[k] = parameters[k].copy()

    def code_phase(self, memory, index):
        value = self.code[memory][index]
        if value is None:
            raise ScenarioError(f"code memory {memory} phase {index} is read but never written")
        return value

    def target_sums(self, start, number):
        """Sum of every target's contribution to the window that starts in the cycle."""
        total_i = 0
        total_q = 0
        if number >= SAMPLE_LIMIT:
            return total_i, total_q
        length = min(self.code_length.at(start), CODE_PHASES)
        for k in range(TARGETS):
            active = self.active[k]
            index = number - active.delay
            if not 0 <= index < length:
                continue
            slot = k % 8
            pass_index = first_pass(slot, start)
            phase = self.phase_at(k, pass_index)
            code = self.code_phase(target_location(k)[3], index)
            theta = ((phase >> 22) + 4 * code + (active.phase >> 6)) & 1023
            total_i += (cosine(theta) * active.gain) >> 14
            total_q += (sine(theta) * active.gain) >> 14
        return total_i, total_q

    # CLUTTER AND NOISE
    def profile_scale(self, start, number):
        if number >= CLUTTER_BINS:
            return 0
        row = self.profile_rows[number >> 3].at(start)
        if row is None:
            raise ScenarioError(f"clutter bin {number} is read but never written")
        return row[number & 7]

    def clutter(self, start, number):
        self.generators[0], x_i = gaussian(self.generators[0])
        self.generators[1], x_q = gaussian(self.generators[1])
        y = ar2_step(self.y1, self.y2, self.a1.at(start), self.a2.at(start), (x_i, x_q))
        self.filter_saturations += sum(1 for part in y if abs(part) >= 32767)
        self.y2 = self.y1
        self.y1 = y
        scale = self.profile_scale(start, number)
        return ((y[0] * scale) >> 16, (y[1] * scale) >> 16)

    def noise(self, start):
        self.generators[2], v_i = gaussian(self.generators[2])
        self.generators[3], v_q = gaussian(self.generators[3])
        level = self.noise_level.at(start)
        return ((v_i * level) >> 12, (v_q * level) >> 12)

    # SAMPLES
    def emit_window(self, number):
        trigger = self.pulse
        start = trigger + WINDOW_OFFSET + 8 * number
        capped = min(number, SAMPLE_LIMIT)
        target_i, target_q = self.target_sums(start, capped)
        control = self.control.at(start)
        clutter = self.clutter(start, capped) if control & CLUTTER_EN else (0, 0)
        noise = self.noise(start) if control & NOISE_EN else (0, 0)
        total_i = target_i + 16 * clutter[0] + 16 * noise[0]
        total_q = target_q + 16 * clutter[1] + 16 * noise[1]
        cycle = trigger + TRIGGER_LATENCY + 8 * number
        self.samples.append(Sample(cycle, self.pulse_count, number, dac_round(total_i), dac_round(total_q),
                                   (target_i, target_q), clutter, noise))

    def advance(self, cycle):
        """Output every window of the running pulse that ends before the cycle."""
        if self.pulse is None:
            return
        while self.pulse + WINDOW_OFFSET + 8 * self.next_number + 7 < cycle:
            self.emit_window(self.next_number)
            self.next_number += 1

    # PARAMETER ENGINE
    def start_load(self, cycle, kind, position):
        bank = 1 if self.control.now & BANK else 0
        self.load = Load(cycle, kind)
        self.latched_bank = bank
        self.scan_position = position
        loaded = []
        for k in range(TARGETS):
            entry = self.target_table[128 * bank + k]
            if entry is None:
                raise ScenarioError(f"target table entry {128 * bank + k} is loaded but never written")
            beam = (entry >> 56) & 0xFF
            pattern = self.antenna_table[(beam + position) & 0xFF]
            if pattern is None:
                raise ScenarioError(f"antenna entry {(beam + position) & 0xFF} is loaded but never written")
            gain = (((entry >> 44) & 0xFFF) * (pattern & 0xFFFF)) >> 12
            loaded.append(Parameters(entry & MASK32, (entry >> 32) & 0xFFF, gain, pattern >> 16))
        self.shadow = loaded

    def load_busy(self, cycle):
        return self.load is not None and self.load.busy(cycle)

    def trigger(self, cycle):
        self.advance(cycle)
        control = self.control.now
        if not control & RUN:
            self.triggers.append((cycle, "ignored, stopped"))
            return None
        if self.load_busy(cycle) and self.load.kind != "pulse":
            self.triggers.append((cycle, f"ignored, {self.load.kind} load"))
            return None
        if self.load_busy(cycle):
            self.overrun = 1
            parameters = None
            self.triggers.append((cycle, "overrun"))
        else:
            parameters = self.shadow
            self.start_load(cycle, "pulse", (self.scan_position + self.scan_step) & 0xFF)
            self.triggers.append((cycle, "commit"))
        return parameters

    def switch_pulse(self, trigger, parameters):
        start = trigger + WINDOW_OFFSET
        self.advance(start)
        if parameters is not None:
            self.commit(start, parameters)
        self.pulse = trigger
        self.pulse_count += 1
        self.played_since_run = True
        self.next_number = 0

    # REGISTERS AND MEMORIES
    def waits_for_load(self, address):
        return TARGET_TABLE <= address < ANTENNA_TABLE + 0x400

    def write(self, cycle, address, data):
        self.advance(cycle)
        if address & 3:
            raise ScenarioError(f"unaligned write to {address:#x}")
        if address == CONTROL:
            self.write_control(cycle, data & 0xF)
        elif address == STATUS:
            if data & OVERRUN:
                self.overrun = 0
        elif address == CODE_LENGTH:
            self.code_length.set(cycle, data & 0xFFF)
        elif address == SCAN_STEP:
            self.scan_step = data & 0xFF
        elif address == CLUTTER_A1:
            self.a1.set(cycle, complex_coefficient(data))
        elif address == CLUTTER_A2:
            self.a2.set(cycle, complex_coefficient(data))
        elif address == NOISE_LEVEL:
            self.noise_level.set(cycle, data & 0xFFFF)
        elif TARGET_TABLE <= address < TARGET_TABLE + 0x800:
            entry = (address - TARGET_TABLE) >> 3
            if address & 4:
                self.target_table[entry] = (data << 32) | self.buffers.pop("target")
            else:
                self.buffers["target"] = data
        elif ANTENNA_TABLE <= address < ANTENNA_TABLE + 0x400:
            self.antenna_table[(address - ANTENNA_TABLE) >> 2] = data
        elif CLUTTER_PROFILE <= address < CLUTTER_PROFILE + 0x1000:
            self.write_profile(cycle, address, data)
        elif CODE_MEMORY <= address < CODE_MEMORY + CODE_WINDOW * CODE_MEMS:
            self.write_code(cycle, address, data)
        elif address in (ID, SCAN_POS):
            raise ScenarioError(f"write to read-only {address:#x}")
        else:
            raise ScenarioError(f"write to unmapped {address:#x}")

    def write_control(self, cycle, value):
        old = self.control.now
        self.control.set(cycle, value)
        if not old & RUN and value & RUN:
            if self.load_busy(cycle):
                raise ScenarioError("RUN rises during a load")
            self.played_since_run = False
            self.start_load(cycle, "run", 0)
        elif old & RUN and not value & RUN:
            if self.played_since_run:
                raise ScenarioError("RUN cleared during playback leaves the last samples free")
            if self.load_busy(cycle):
                raise ScenarioError("RUN cleared during a load")
            self.stopped_at = cycle
        elif not value & RUN:
            selected = self.any_control_write_selects or (old ^ value) & BANK
            if selected and not self.load_busy(cycle):
                self.start_load(cycle, "bank", self.scan_position)

    def write_profile(self, cycle, address, data):
        offset = address - CLUTTER_PROFILE
        word = (offset >> 2) & 3
        buffer = self.buffers.setdefault("clutter", [None, None, None])
        if word < 3:
            buffer[word] = data
            return
        if None in buffer:
            raise ScenarioError("clutter entry written without its low words")
        words = buffer + [data]
        row = []
        for value in words:
            row += [value & 0xFFFF, value >> 16]
        self.profile_rows[offset >> 4].set(cycle, row)
        del self.buffers["clutter"]

    def write_code(self, cycle, address, data):
        if self.control.now & RUN or (self.stopped_at is not None and cycle < self.stopped_at + CONFIG_SETTLE):
            raise ScenarioError(f"code memory write at cycle {cycle} while playing (SLVERR)")
        offset = address - CODE_MEMORY
        memory = offset // CODE_WINDOW
        entry = (offset % CODE_WINDOW) >> 3
        key = f"code{memory}"
        if not address & 4:
            self.buffers[key] = data
            return
        word = (data << 32) | self.buffers.pop(key)
        for byte in range(8):
            self.code[memory][8 * entry + byte] = (word >> (8 * byte)) & 0xFF

    def read(self, cycle, address):
        self.advance(cycle)
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return self.control.now
        if address == STATUS:
            busy = 1 if self.load_busy(cycle) else 0
            return busy | (self.latched_bank << 1) | (self.overrun << 2)
        if address == CODE_LENGTH:
            return self.code_length.now
        if address == SCAN_STEP:
            return self.scan_step
        if address == SCAN_POS:
            return self.scan_position
        if address in (CLUTTER_A1, CLUTTER_A2):
            pair = (self.a1 if address == CLUTTER_A1 else self.a2).now
            return (pair[0] & 0xFFFF) | ((pair[1] & 0xFFFF) << 16)
        if address == NOISE_LEVEL:
            return self.noise_level.now
        if TARGET_TABLE <= address < TARGET_TABLE + 0x800:
            entry = self.target_table[(address - TARGET_TABLE) >> 3]
            return self.known(entry, address) >> (32 * ((address >> 2) & 1)) & MASK32
        if ANTENNA_TABLE <= address < ANTENNA_TABLE + 0x400:
            return self.known(self.antenna_table[(address - ANTENNA_TABLE) >> 2], address)
        if CLUTTER_PROFILE <= address < CLUTTER_PROFILE + 0x1000:
            offset = address - CLUTTER_PROFILE
            row = self.known(self.profile_rows[offset >> 4].now, address)
            word = (offset >> 2) & 3
            return row[2 * word] | (row[2 * word + 1] << 16)
        if CODE_MEMORY <= address < CODE_MEMORY + CODE_WINDOW * CODE_MEMS:
            if self.control.now & RUN or (self.stopped_at is not None and cycle < self.stopped_at + CONFIG_SETTLE):
                raise ScenarioError(f"code memory read at cycle {cycle} while playing (SLVERR)")
            offset = address - CODE_MEMORY
            base = 8 * ((offset % CODE_WINDOW) >> 3) + 4 * ((address >> 2) & 1)
            phases = [self.known(self.code[offset // CODE_WINDOW][base + i], address) for i in range(4)]
            return sum(phase << (8 * i) for i, phase in enumerate(phases))
        raise ScenarioError(f"read of unmapped {address:#x}")

    @staticmethod
    def known(value, address):
        if value is None:
            raise ScenarioError(f"read of never written {address:#x}")
        return value

    # STIMULUS
    def run(self, records):
        """Replay stimulus records, returning the samples and the data of every read.

        Accesses are served one at a time in record order, as the bench waits for each
        response, so none lands before the one ahead of it.
        """
        events = []
        accesses = []
        end = None
        fall_cycle = None
        for sequence, (cycle, op, arg0, arg1) in enumerate(records):
            if op == OP_END_OF_LIST:
                break
            if op == OP_WRITE:
                accesses.append((cycle + self.write_delay, sequence, op, arg0, arg1))
            elif op == OP_READ:
                accesses.append((cycle + self.read_delay, sequence, op, arg0, arg1))
            elif op == OP_TRIGGER_RISE:
                if self.trigger_high or (fall_cycle is not None and cycle <= fall_cycle):
                    raise ScenarioError(f"trigger rise at {cycle} without a low cycle before it")
                self.trigger_high = True
                heapq.heappush(events, (cycle + 1, 0, sequence, op, arg0, arg1))
            elif op == OP_TRIGGER_FALL:
                if not self.trigger_high:
                    raise ScenarioError(f"trigger fall at {cycle} while low")
                self.trigger_high = False
                fall_cycle = cycle
            elif op == OP_END:
                end = cycle
        if end is None:
            raise ScenarioError("no end record")

        pending = iter(accesses)
        first = next(pending, None)
        if first is not None:
            heapq.heappush(events, (first[0], 1) + first[1:])
        read_data = []
        waiting = set()
        while events:
            cycle, order, sequence, op, arg0, arg1 = heapq.heappop(events)
            if order == 2:
                self.switch_pulse(arg0, arg1)
                continue
            if op == OP_TRIGGER_RISE:
                if cycle in waiting:
                    raise ScenarioError(f"an access that waited for a load lands with the trigger at {cycle}")
                parameters = self.trigger(cycle)
                if self.triggers[-1][1] in ("commit", "overrun"):
                    heapq.heappush(events, (cycle + WINDOW_OFFSET, 2, sequence, None, cycle, parameters))
                continue

            if self.waits_for_load(arg0) and self.load_busy(cycle):
                waiting.add(self.load.end)
                heapq.heappush(events, (self.load.end, 1, sequence, op, arg0, arg1))
                continue
            if op == OP_WRITE:
                self.write(cycle, arg0, arg1)
            else:
                read_data.append(self.read(cycle, arg0))
            following = next(pending, None)
            if following is not None:
                heapq.heappush(events, (max(following[0], cycle + 1), 1) + following[1:])

        self.advance(end - TRIGGER_LATENCY + 12)
        self.samples = [sample for sample in self.samples if sample.cycle < end]
        self.reads = read_data
        return self.samples, self.reads
