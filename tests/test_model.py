import filecmp
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from cascavel_model import (  # noqa: E402
    CLUTTER_A1, CLUTTER_EN, CODE_LENGTH, CODE_MEMS, CONTROL, NOISE_EN, NOISE_LEVEL, OVERRUN, QUARTER, RUN,
    SCAN_POS, SCAN_STEP, STATUS, TARGETS, Cascavel, ScenarioError, ar2_step, cosine, dac_round, gaussian, sine)
from gen_cases import Script  # noqa: E402

STEP = 0x10000000                       # 64 in theta per ring pass


def xorshift32(state):
    for shift, left in ((13, True), (17, False), (5, True)):
        state ^= ((state << shift) & 0xFFFFFFFF) if left else (state >> shift)
    return state


def byte_sum(state):
    return sum(state.to_bytes(4, "little")) - 510


def prepared(targets=None, antenna=None, phases=(0, 16, 0, 0, 0, 0, 0, 0), length=2):
    """A script with code, one bank and antenna entries written, still stopped."""
    script = Script()
    for memory in range(CODE_MEMS):
        script.code(memory, list(phases))
    script.write(CODE_LENGTH, length)
    targets = targets or {}
    for k in range(TARGETS):
        step, delay, gain, beam = targets.get(k, (0, 0, 0, 0))
        script.target(0, k, step, delay, gain, beam)
    for entry, (amplitude, phase) in (antenna or {0: (0, 0)}).items():
        script.antenna(entry, amplitude, phase)
    return script


def play(script):
    block = Cascavel()
    samples, reads = block.run(script.records)
    return block, samples, reads


def aligned_edge(script, residue):
    edge = script.quiet_edge()
    return edge + (residue - edge) % 8


# SINE AND COSINE
def test_sine_table_matches_package():
    text = (ROOT / "rtl" / "cascavel_sine_pkg.sv").read_text()
    body = text[text.index("'{"):text.index("};")]
    assert [int(value) for value in re.findall(r"11'd(\d+)", body)] == QUARTER


def test_sine_points():
    assert (QUARTER[0], QUARTER[64], QUARTER[127], QUARTER[128], QUARTER[191], QUARTER[255]) == \
        (6, 789, 1443, 1452, 1889, 2047)
    assert [sine(theta) for theta in (0, 255, 256, 511, 512, 768, 1023)] == [6, 2047, 2047, 6, -6, -2047, -6]
    assert [cosine(theta) for theta in (0, 256, 512, 768, 1023)] == [2047, -6, -2047, 6, 2047]


# ARITHMETIC
def test_dac_rounding_and_saturation():
    assert [dac_round(total) for total in (7, 8, -8, -9, 2047, -1452)] == [0, 1, 0, -1, 128, -91]
    assert dac_round(524279) == 32767
    assert dac_round(524280) == 32767
    assert dac_round(10 ** 7) == 32767
    assert dac_round(-524296) == -32768
    assert dac_round(-10 ** 7) == -32768


def test_ar2_step_by_hand():
    assert ar2_step((100, -50), (0, 0), (16384, 0), (0, 0), (3, -2)) == (148, -82)
    assert ar2_step((100, -50), (0, 0), (0, 16384), (0, 0), (3, -2)) == (98, 68)
    assert ar2_step((-3, 0), (0, 0), (8192, 0), (0, 0), (0, 0)) == (-2, 0)
    assert ar2_step((32767, -32768), (32767, -32768), (32767, 0), (16384, 0), (0, 0)) == (32767, -32768)


def test_gaussian_draws():
    assert gaussian(0x2545F491) == (0xE124B63A, -9)
    assert gaussian(0x9E3779B9) == (0x510C4619, -322)
    state = 0x6A09E667
    for value in (34, -103, 30):
        state, drawn = gaussian(state)
        assert drawn == value


# ONE TARGET
def test_one_target_by_hand():
    # gain (2048 * 32768) >> 12 = 16384, so I and Q equal the table values
    script = prepared({0: (STEP, 0, 2048, 0)}, {0: (32768, 0x4000)})
    script.write(CONTROL, RUN)
    first = aligned_edge(script, 3)
    second = first + 200
    script.trigger(first)
    script.trigger(second)
    script.end(second + 64)
    _, samples, _ = play(script)

    by_cycle = {sample.cycle: (sample.i, sample.q) for sample in samples}
    # theta = 0 + 4*0 + 256, then 64 + 4*16 + 256 one pass later
    assert by_cycle[first + 32] == (0, 128)
    assert by_cycle[first + 40] == (-91, 90)
    assert by_cycle[first + 48] == (0, 0)
    # 25 passes of the step before the second pulse: theta = 576 + 256 = 832
    assert by_cycle[second + 32] == (49, -118)
    assert [sample.cycle for sample in samples][:2] == [first + 32, first + 40]
    assert max(sample.cycle for sample in samples if sample.cycle < second + 32) == second + 24


def test_overrun_keeps_the_active_set():
    script = prepared({0: (STEP, 0, 2048, 0)}, {0: (32768, 0x4000), 0xC0: (32768, 0), 0x80: (32768, 0)})
    script.write(SCAN_STEP, 0xC0)
    script.write(CONTROL, RUN)
    first = aligned_edge(script, 3)
    script.trigger(first)
    script.trigger(first + 40)
    script.at(first + 240)
    script.read(STATUS)
    script.read(SCAN_POS)
    script.write(STATUS, OVERRUN)
    script.read(STATUS)
    second = script.quiet_edge()
    second += (first - second) % 8
    script.trigger(second)
    script.at(second + 200)
    script.read(SCAN_POS)
    script.end(script.cursor + 100)
    block, samples, reads = play(script)

    assert [outcome for _, outcome in block.triggers] == ["commit", "overrun", "commit"]
    assert reads == [OVERRUN, 0xC0, 0, 0x80]
    by_cycle = {sample.cycle: (sample.i, sample.q) for sample in samples}
    # five passes after the first commit, still the pattern phase of position 0
    assert by_cycle[first + 40 + 32] == (-118, -49)
    # position 0xC0 pattern phase 0 after (second - first) / 8 passes
    theta = (second - first) // 8 * 64 % 1024
    assert by_cycle[second + 32] == (dac_round(cosine(theta)), dac_round(sine(theta)))


# DISCARDED SAMPLES
@pytest.mark.parametrize("offset", range(8))
def test_discarded_sample_interval_and_noise(offset):
    # NOISE_LEVEL 4096 puts each noise draw on the DAC unchanged
    script = prepared()
    script.write(NOISE_LEVEL, 4096)
    script.write(CONTROL, NOISE_EN)
    script.at(script.cursor + 300)
    script.write(CONTROL, RUN | NOISE_EN)
    first = script.quiet_edge()
    second = first + 40 + offset
    script.trigger(first)
    script.trigger(second)
    script.end(second + 32 + 8 * 3 + 4)
    _, samples, _ = play(script)

    # window 4 ends at first + 44, before second + 5; window 5 runs past it and is dropped
    cycles = [sample.cycle for sample in samples]
    assert cycles[:5] == [first + 32 + 8 * n for n in range(5)]
    assert cycles[5] == second + 32
    assert cycles[5] - cycles[4] == 8 + offset

    state = 0x6A09E667
    draws = []
    for _ in samples:
        state = xorshift32(state)
        draws.append(byte_sum(state))
    assert [sample.i for sample in samples] == draws


# CLUTTER
def test_clutter_first_samples_by_hand():
    # a1 = 0.5, scale 0x8000: y0 = 16 x0, y1 = 8 x0 + 16 x1, and dac = y / 2
    script = prepared()
    for row in range(2):
        script.profile_row(row, [0x8000] * 8)
    script.write(CLUTTER_A1, 8192)
    script.write(CONTROL, CLUTTER_EN)
    script.at(script.cursor + 300)
    script.write(CONTROL, RUN | CLUTTER_EN)
    first = script.quiet_edge()
    script.trigger(first)
    script.end(first + 32 + 8 * 15 + 4)
    _, samples, _ = play(script)

    assert (samples[0].i, samples[0].q) == (-72, -2576)
    assert samples[1].i == 524
    assert len(samples) == 16


def test_clutter_bins_past_the_profile():
    block = Cascavel()
    assert block.profile_scale(0, 2048) == 0
    assert block.profile_scale(0, 8191) == 0
    with pytest.raises(ScenarioError):
        block.profile_scale(0, 2047)


# GENERATOR
def test_clutter_case_reaches_both_rails():
    words = (ROOT / "tests" / "cases" / "clutter.expect.hex").read_text().split()[4:-3]
    values = {int(word, 16) for index, word in enumerate(words) if index % 3}
    assert 0x7FFF in values and 0x8000 in values


def test_generator_is_deterministic_and_committed(tmp_path):
    for folder in ("first", "second"):
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--fast", "--out",
                        str(tmp_path / folder)], check=True, capture_output=True)
    names = sorted(path.name for path in (tmp_path / "first").iterdir())
    assert len(names) == 8
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first", tmp_path / "second", names, shallow=False)
    assert mismatch == [] and errors == []
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first", ROOT / "tests" / "cases", names, shallow=False)
    assert mismatch == [] and errors == []
