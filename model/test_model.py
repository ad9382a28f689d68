#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py
# Directed checks of the reference model
# ------------------------------------------------------------------

import multiprocessing
import random
import sys

import echo_dpd_model as model
from channel import ClosedLoop, EchoPath, Plan, TransmitDac, decaying_echo, write


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

class LoggingModel(model.EchoDpd):
    """Keeps the references, indices and taps loaded at every core edge."""

    def __init__(self, taps=32):
        super().__init__(taps)
        self.blocks_sent = []
        self.tap_log = []

    def core_edge(self, port):
        cycle = super().core_edge(port)
        self.blocks_sent.append((self.dac_valid, list(self.block_references),
                                 self.ring_word_in[1]))
        self.tap_log.append(self.tap_values())
        return cycle


def quiet_register_side(line, outputs):
    return model.RegInputs(rst_reg_n=0 if line < 2 else 1)


def symbols_of(line):
    return tuple((line * 7 + 3 * p + line // 5) % 4 for p in range(model.PHASES))


def adc_of(line):
    return tuple(((line * 37 + 101 * p) % 1024) - 512 for p in range(model.PHASES))


def rises(values):
    return [i for i in range(1, len(values)) if values[i] and not values[i - 1]]


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def test_rounding():
    cases = [(0, 0), (31, 0), (32, 0), (33, 1), (95, 1), (96, 2), (97, 2), (160, 2),
             (224, 4), (-31, 0), (-32, 0), (-33, -1), (-64, -1), (-96, -2), (-160, -2),
             (-224, -4), (-65, -1), ((1 << 23) - 1, 1 << 17), (-(1 << 23), -(1 << 17))]
    for echo_sum, expected in cases:
        result = model.round_half_even(echo_sum)
        assert result == expected, "round_half_even(%d) = %d, expected %d" % (
            echo_sum, result, expected)


def test_saturation():
    cases = [(2047, 12, 2047), (2048, 12, 2047), (-2048, 12, -2048), (-2049, 12, -2048),
             (4 * 511 + 100, 12, 2047), (-4 * 512 - 1, 12, -2048), (0, 12, 0),
             ((1 << 21) + 5, 22, (1 << 21) - 1), (-(1 << 21) - 5, 22, -(1 << 21))]
    for value, bits, expected in cases:
        result = model.saturate(value, bits)
        assert result == expected, "sat%d(%d) = %d, expected %d" % (bits, value, result, expected)
    bands = [(0x00, -32 << 18, (-16 << 18) - 1), (0x15, -16 << 18, -1),
             (0x2A, 0, (16 << 18) - 1), (0x3F, 16 << 18, (32 << 18) - 1)]
    for index, low, high in bands:
        assert model.level_band(index) == (low, high), "level band of entry %#x: %s" % (
            index, model.level_band(index))


def test_code_rule():
    cases = [
        (-24 << 18, 0, -96),
        (24 << 18, 63, 96),
        (-8 << 18, 0x15, -32),
        (8 << 18, 0x2A, 32),
        (-(1 << 23), 0x30, 127),
        ((1 << 23) - 1, 0x00, -128),
        (16 << 18, 0x30, 127),
        (17 << 18, 0x30, 124),
        (-16 << 18, 0x00, -128),
        (-15 << 18, 0x00, -128),
        ((8 << 18) + 0x3FFFF, 0x20, 32),
        (-1, 0x20, 68),
    ]
    for accumulator, index, expected in cases:
        result = model.code_rule(accumulator, index)
        assert result == expected, "code_rule(%#x, %d) = %d, expected %d" % (
            accumulator, index, result, expected)
    assert model.nominal_word(0x2A) == (8 << 18, 32, 8)
    assert model.clamp_delay(0) == 1 and model.clamp_delay(127) == 100
    assert model.clamp_delay(0x80000005) == 100 and model.clamp_delay(37) == 37


# ------------------------------------------------------------------
# Pattern index and latency
# ------------------------------------------------------------------

def test_pattern_index():
    assert model.pattern_index(3, 2, 1) == 0b111001, "index %#x" % model.pattern_index(3, 2, 1)
    indices = model.block_indices((3, 0, 1, 2, 3), 2, 1)
    assert indices == [57, 14, 19, 36, 57], "block indices %s" % indices

    pcs_valid = {100: 1, 101: 0, 102: 1}
    blocks = {99: (0, 1, 2, 3, 2), 100: (1, 2, 3, 0, 1), 101: (3, 3, 3, 3, 3),
              102: (2, 0, 3, 1, 2)}

    def core_source(line, outputs):
        return model.CoreInputs(rst_core_n=0 if line < 10 else 1,
                                pcs_valid=pcs_valid.get(line, int(line == 99)),
                                pcs_symbol=blocks.get(line, (0,) * 5))

    dut = LoggingModel()
    model.run(dut, 120, core_source, quiet_register_side)
    sent = dut.blocks_sent
    assert sent[103][0] and sent[103][2] == [
        model.pattern_index(1, 2, 3), model.pattern_index(2, 1, 2), model.pattern_index(3, 2, 1),
        model.pattern_index(0, 3, 2), model.pattern_index(1, 0, 3)], "indices %s" % sent[103][2]
    assert not sent[104][0]
    assert sent[105][0] and sent[105][2][:2] == [
        model.pattern_index(2, 1, 0), model.pattern_index(0, 2, 1)], "indices %s" % sent[105][2]


def test_latency():
    pcs_gap = set(range(150, 153))
    adc_gap = set(range(200, 202))

    def core_source(line, outputs):
        return model.CoreInputs(rst_core_n=0 if line < 10 else 1,
                                pcs_valid=int(20 <= line and line not in pcs_gap),
                                pcs_symbol=symbols_of(line),
                                adc_valid=int(line >= 12 and line not in adc_gap),
                                adc_sample=adc_of(line))

    dut = model.EchoDpd()
    core, _ = model.run(dut, 300, core_source, quiet_register_side)
    dac_valid = [outputs.dac_valid for _, outputs in core]
    cancel_valid = [outputs.cancel_valid for _, outputs in core]
    pcs_valid = [inputs.pcs_valid for inputs, _ in core]
    adc_valid = [inputs.adc_valid for inputs, _ in core]

    # first valid block is the one seen in the cycle in which initialisation has ended
    assert rises(dac_valid) == [76 + 4, 153 + 4], "afe_dac_valid rises %s" % rises(dac_valid)
    assert rises(pcs_valid) == [20, 153] and rises(adc_valid) == [12, 202]
    assert rises(cancel_valid) == [12 + 4, 202 + 4], \
        "eq_cancel_valid rises %s" % rises(cancel_valid)
    for line in range(80, 300):
        inputs, _ = core[line - 4]
        outputs = core[line][1]
        expected = [4 * model.nominal_level(symbol) for symbol in inputs.pcs_symbol]
        if inputs.pcs_valid:
            assert outputs.dac_valid and list(outputs.dac_code) == expected, line
        else:
            assert not outputs.dac_valid and outputs.dac_code == (0,) * 5, line
        if inputs.adc_valid:
            assert list(outputs.cancel_sample) == [4 * s for s in inputs.adc_sample], line
        else:
            assert outputs.cancel_sample == (0,) * 5, line


# ------------------------------------------------------------------
# Every tap from the right reference (TAPS 24 and 40)
# ------------------------------------------------------------------

def run_tap_check(taps):
    delay = 20
    step = 4
    plan = Plan(1400)
    plan.operations = [write(model.ADDRESS_ERROR_DELAY, delay),
                       write(model.ADDRESS_TAP_STEP, step),
                       write(model.ADDRESS_CONTROL, 0)]
    dut = LoggingModel(taps)
    echo = EchoPath(decaying_echo([768, 410, -230, 128, -70], 45, -0.85, 44))
    loop = ClosedLoop(dut, plan, echo, far_amplitude=16, seed=7)
    core, _ = model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)

    # register writes, counted independently of the model's own state
    writes = {address: cycle for cycle, address, flag, _ in dut.accesses if flag}
    first_cycle = max(plan.core_reset) + 2
    guard_full = max(first_cycle, writes[model.ADDRESS_ERROR_DELAY] + 1) + model.GUARD_FULL
    open_cycle = max(guard_full, writes[model.ADDRESS_CONTROL] + 1)

    # references by symbol number
    references = []
    for valid, block, _ in dut.blocks_sent:
        references.extend(block if valid else [0] * 5)

    # tap accumulators from the errors at the ports
    expected = [0] * taps
    moved = [0] * taps
    for m in range(open_cycle, len(dut.blocks_sent) - 1):
        inputs, _ = core[m]
        block = m - 6 - delay
        phase = (m - 1 - first_cycle) % model.PHASES
        if not inputs.error_valid or not dut.blocks_sent[block][0]:
            continue
        sign = -1 if (inputs.error_sign >> phase) & 1 else 1
        for j in range(taps):
            change = sign * (references[5 * block + phase - j] << step)
            expected[j] += change
            moved[j] += change != 0
    assert all(abs(value) < 1 << 21 for value in expected)
    assert all(count > 100 for count in moved), moved
    mismatched = [j for j in range(taps) if expected[j] != dut.tap_accumulators[j]]
    assert not mismatched, "TAPS=%d: taps %s differ from their references" % (taps, mismatched)

    # every estimate from the taps of its DAC block's cycle
    for line in range(open_cycle, plan.core_lines):
        inputs, outputs = core[line]
        if not outputs.cancel_valid:
            continue
        block = line - 6
        adc = core[line - 4][0].adc_sample
        for p in range(model.PHASES):
            echo_sum = sum(dut.tap_log[block][j] * references[5 * block + p - j]
                           for j in range(taps))
            value = model.saturate(4 * adc[p] - model.round_half_even(echo_sum), 12)
            assert outputs.cancel_sample[p] == value, "TAPS=%d line %d phase %d" % (taps, line, p)


def test_taps_24_and_40():
    run_tap_check(24)
    run_tap_check(40)


# ------------------------------------------------------------------
# Ports do not depend on state before the first reset
# ------------------------------------------------------------------

def scramble(dut, generator):
    for name, value in list(vars(dut).items()):
        if name.endswith("sync1") or name.endswith("sync2") or name in ("taps", "blocks"):
            continue
        if isinstance(value, int) and not isinstance(value, bool):
            setattr(dut, name, generator.randrange(0, 4))
    dut.history = [generator.randrange(-32, 32) for _ in dut.history]
    dut.tap_accumulators = [generator.randrange(-1 << 21, 1 << 21) for _ in dut.tap_accumulators]
    dut.table = [model.table_word(generator.randrange(-1 << 23, 1 << 23), i) for i in range(64)]
    dut.ring = [(generator.randrange(0, 2), [generator.randrange(0, 64) for _ in range(5)],
                 tuple(generator.randrange(-32, 32) for _ in range(5)))
                for _ in range(model.RING_ENTRIES)]
    dut.delayed = [dut.ring[i] for i in range(dut.blocks)]
    dut.dac_code = [generator.randrange(-128, 128) for _ in range(5)]
    dut.cancel_sample = [generator.randrange(-2048, 2048) for _ in range(5)]


def test_unknown_start():
    generator = random.Random(5)
    records = []
    for start in range(3):
        plan = Plan(900)
        plan.operations = [write(model.ADDRESS_ERROR_DELAY, 5), write(model.ADDRESS_CONTROL, 0)]
        dut = model.EchoDpd()
        if start:
            scramble(dut, generator)
        loop = ClosedLoop(dut, plan, EchoPath([768, 300]), seed=3)
        core, reg = model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)
        # reg_rdata is cleared by the second edge of the reset at the latest
        records.append(([vars(outputs) for _, outputs in core[1:]],
                        [vars(outputs) for _, outputs in reg[2:]]))
    assert records[0] == records[1] == records[2], "outputs depend on the state before reset"


# ------------------------------------------------------------------
# INVERT_ERROR (CONTROL bit 2)
# ------------------------------------------------------------------

class ComplementLoop(ClosedLoop):
    """Equalizer of the opposite convention: every error sign complemented."""

    def core_source(self, line, outputs):
        inputs = super().core_source(line, outputs)
        inputs.error_sign ^= model.ALL_PHASES
        return inputs


def run_loop(loop_class, controls, lines=1500):
    plan = Plan(lines)
    plan.operations = [write(model.ADDRESS_ERROR_DELAY, 20), write(model.ADDRESS_TAP_STEP, 6),
                       write(model.ADDRESS_LEVEL_STEP, 11)]
    plan.operations += [write(model.ADDRESS_CONTROL, value) for value in controls]
    dut = model.EchoDpd(26)
    loop = loop_class(dut, plan, EchoPath([768, 410, -230, 128, -70]), seed=9)
    core, _ = model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)
    return dut, [vars(outputs) for _, outputs in core]


def test_invert_mirror():
    base, base_outputs = run_loop(ClosedLoop, (3, 0))
    mirror, mirror_outputs = run_loop(ComplementLoop, (7, 4))
    away, away_outputs = run_loop(ComplementLoop, (3, 0))
    assert mirror.control == 4 and base.control == 0
    assert mirror_outputs == base_outputs, "complemented signs with the bit set differ"
    assert mirror.tap_accumulators == base.tap_accumulators
    assert mirror.table == base.table, "the level rule is not inverted with the taps"
    assert away_outputs != base_outputs and away.tap_accumulators[0] < 0 < base.tap_accumulators[0]


def test_invert_capture_edge():
    delay = 20
    step = 4
    taps = 26
    plan = Plan(1600)
    plan.operations = [write(model.ADDRESS_ERROR_DELAY, delay),
                       write(model.ADDRESS_TAP_STEP, step),
                       write(model.ADDRESS_CONTROL, 0),
                       write(model.ADDRESS_CONTROL, 4, after_core_line=700),
                       write(model.ADDRESS_CONTROL, 0, after_core_line=1000),
                       write(model.ADDRESS_CONTROL, 4, after_core_line=1300)]
    dut = LoggingModel(taps)
    loop = ClosedLoop(dut, plan, EchoPath([768, 410, -230, 128, -70]), seed=8)
    core, _ = model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)

    # access lines of the CONTROL writes, counted from the model's record
    writes = [(cycle + 1, data) for cycle, address, flag, data in dut.accesses
              if flag and address == model.ADDRESS_CONTROL]
    assert [data for _, data in writes] == [0, 4, 0, 4], writes
    first_cycle = max(plan.core_reset) + 2
    delay_write = [cycle + 1 for cycle, address, flag, _ in dut.accesses
                   if flag and address == model.ADDRESS_ERROR_DELAY][0]
    open_line = max(first_cycle + model.GUARD_FULL, delay_write + model.GUARD_FULL, writes[0][0])

    references = []
    for valid, block, _ in dut.blocks_sent:
        references.extend(block if valid else [0] * 5)

    def expected_taps(shift):
        """Taps with the inversion starting at the error presented in line a+shift."""
        expected = [0] * taps
        for m in range(open_line, len(dut.blocks_sent) - 1):
            inputs, _ = core[m]
            block = m - 6 - delay
            phase = (m - 1 - first_cycle) % model.PHASES
            if not inputs.error_valid or not dut.blocks_sent[block][0]:
                continue
            inverted = 0
            for access, data in writes:
                if m >= access + shift:
                    inverted = data & model.INVERT_ERROR
            sign = -1 if ((inputs.error_sign >> phase) & 1) ^ bool(inverted) else 1
            for j in range(taps):
                expected[j] = model.saturate(
                    expected[j] + sign * (references[5 * block + phase - j] << step), 22)
        return expected

    at_capture = expected_taps(1)
    assert dut.tap_accumulators == at_capture, "inversion not from the error captured at a+2"
    assert expected_taps(0) != at_capture, "one error early does not show"
    assert expected_taps(2) != at_capture, "one error late does not show"


class ControlLog(model.EchoDpd):
    def __init__(self, taps=26):
        super().__init__(taps)
        self.control_log = []

    def core_edge(self, port):
        cycle = super().core_edge(port)
        self.control_log.append(self.control)
        return cycle


def test_invert_resets():
    plan = Plan(1400)
    plan.operations = [write(model.ADDRESS_CONTROL, 0xFFFFFFFF)]
    plan.reg_reset |= set(range(40, 43))
    plan.core_reset |= set(range(900, 910))
    dut = ControlLog()
    loop = ClosedLoop(dut, plan, EchoPath([768]), seed=4)
    model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)
    log = dut.control_log
    assert log[20] == 3 and log[880] == 7, (log[20], log[880])
    assert 7 in log[:300] and log[300:900] == [7] * 600, "a register reset changed CONTROL"
    assert log[905] == 3 and log[-1] == 3, "the core reset left INVERT_ERROR set"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Transmit amplitude over long closed-loop runs
# ------------------------------------------------------------------

# Twelve-tap echo of 2.5, -1.1, 0.7, ... ADC LSB per level unit
SHORT_ECHO = [640, -281.6, 179.2, 115.2, -76.8, 51.2, 38.4, -25.6, 20.48, 12.8, -10.24, 7.68]


def amplitude_windows(lines, operations, window, positive_one=False, seed=3, taps=26, origin=0):
    """Transmit gain, its RMS error and the residual echo per window of an
    ideal-DAC loop without far-end signal, the windows counted from origin."""
    plan = Plan(lines)
    plan.operations = operations
    dut = model.EchoDpd(taps)
    loop = ClosedLoop(dut, plan, EchoPath(SHORT_ECHO), dac=TransmitDac(0.0, 0.0, 0.0, 0.0),
                      far_amplitude=0, seed=seed, positive_one=positive_one)
    windows = []

    def source(line, outputs):
        if line > origin and (line - origin) % window == 0:
            windows.append((line,) + loop.transmit_gain(line - window, line)
                           + (loop.residual_rms(line - window, line),))
            loop.forget(line)
        return loop.core_source(line, outputs)

    model.run(dut, lines, source, loop.reg_source, record=False)
    return windows


def gain_range(windows):
    gains = [window[1] for window in windows]
    return "transmit gain %.4f to %.4f, error up to %.2f level units rms" % (
        min(gains), max(gains), max(window[2] for window in windows))


def test_amplitude_reset_steps():
    operations = [write(model.ADDRESS_ERROR_DELAY, 7), write(model.ADDRESS_CONTROL, 0)]
    windows = amplitude_windows(2000001, operations, 250000)
    outside = [(window[0], round(window[1], 4)) for window in windows[1:]
               if abs(window[1] - 1.0) > 0.01]
    assert len(windows) == 8 and not outside, \
        "transmit gain more than 1%% from nominal in windows ending %s" % outside
    assert all(window[2] < 0.5 for window in windows[1:]), windows
    return "reset steps, cycles 250000-2000000: " + gain_range(windows[1:])


# Acquisition at the reset steps, then 300,000 cycles at a corner of the
# allowed steps, judged over the last 200,000
def corner_windows(steps):
    tap_step, level_step = steps
    operations = [write(model.ADDRESS_ERROR_DELAY, 7), write(model.ADDRESS_CONTROL, 0),
                  write(model.ADDRESS_TAP_STEP, tap_step, after_core_line=100000),
                  write(model.ADDRESS_LEVEL_STEP, level_step)]
    windows = amplitude_windows(400001, operations, 10000)
    return [window for window in windows if window[0] > 200000]


def test_amplitude_step_corners():
    corners = [(6, 14), (0, 14), (6, 0), (0, 0)]
    with multiprocessing.Pool(len(corners)) as pool:
        results = pool.map(corner_windows, corners)
    figures = []
    for (tap_step, level_step), windows in zip(corners, results):
        outside = [(window[0], round(window[1], 4)) for window in windows
                   if abs(window[1] - 1.0) > 0.01]
        assert len(windows) == 20 and not outside, \
            "TAP_STEP %d, LEVEL_STEP %d: transmit gain more than 1%% from nominal in windows " \
            "ending %s" % (tap_step, level_step, outside)
        figures.append("TAP_STEP %d, LEVEL_STEP %d: %s" % (tap_step, level_step,
                                                         gain_range(windows)))
    return "; ".join(figures)


# ------------------------------------------------------------------
# Recovery after the wrong error polarity
# ------------------------------------------------------------------

# A window has recovered when the transmit gain is within 1% of nominal and
# the residual echo is below 4.5 ADC LSB rms. Converged at TAP_STEP 6 it is
# 3.6 with 26 taps and 4.2 with 40.
RECOVERED_RESIDUAL = 4.5


def recovery(windows, origin, within):
    """Windows that start within cycles or more after origin and have not
    recovered, and the start of the first window from which all have."""
    window = windows[0][0] - origin
    recovered = [abs(gain - 1.0) <= 0.01 and residual < RECOVERED_RESIDUAL
                 for _, gain, _, residual in windows]
    late = [(end - window - origin, round(gain, 4), round(residual, 2))
            for (end, gain, _, residual), good in zip(windows, recovered)
            if end - window - origin >= within and not good]
    settled = len(windows)
    while settled and recovered[settled - 1]:
        settled -= 1
    return late, settled * window


# The equalizer gives 1 for a positive error, so the reset value of CONTROL
# is the wrong polarity for the first 20,000 cycles after the guard is full
SEARCH_END = 20300
SEARCH_BOUNDS = {(6, 14): 50000, (6, 8): 150000, (4, 8): 150000}


def search_windows(run):
    tap_step, level_step, seed = run
    operations = [write(model.ADDRESS_ERROR_DELAY, 7), write(model.ADDRESS_TAP_STEP, tap_step),
                  write(model.ADDRESS_LEVEL_STEP, level_step), write(model.ADDRESS_CONTROL, 0),
                  write(model.ADDRESS_CONTROL, 4, after_core_line=SEARCH_END)]
    return amplitude_windows(SEARCH_END + 200001, operations, 10000, positive_one=True,
                             seed=seed, origin=SEARCH_END)


def test_amplitude_after_wrong_polarity():
    runs = [steps + (seed,) for steps in SEARCH_BOUNDS for seed in (3, 4, 5, 6)]
    with multiprocessing.Pool(len(runs)) as pool:
        results = pool.map(search_windows, runs)
    figures = {}
    for (tap_step, level_step, seed), windows in zip(runs, results):
        bound = SEARCH_BOUNDS[(tap_step, level_step)]
        late, settled = recovery(windows, SEARCH_END, bound)
        assert len(windows) == 20 and not late, \
            "TAP_STEP %d, LEVEL_STEP %d, seed %d: not recovered %d cycles after CONTROL 4 " \
            "(window start, gain, residual): %s" % (tap_step, level_step, seed, bound, late)
        figures.setdefault((tap_step, level_step), []).append(settled)
    return "; ".join("TAP_STEP %d, LEVEL_STEP %d: recovered from %d to %d cycles after CONTROL 4"
                     % (steps + (min(times), max(times))) for steps, times in figures.items())


# Acquisition at the reset steps, then TAP_STEP 6 and LEVEL_STEP 14, and
# 80,000 cycles of the wrong polarity from cycle 15,300 on
MIRROR_END = 95300
MIRROR_BOUND = 50000


def mirror_operations(steps_after):
    operations = [write(model.ADDRESS_ERROR_DELAY, 7), write(model.ADDRESS_CONTROL, 0),
                  write(model.ADDRESS_TAP_STEP, 6, after_core_line=10300),
                  write(model.ADDRESS_LEVEL_STEP, 14),
                  write(model.ADDRESS_CONTROL, 4, after_core_line=15300),
                  write(model.ADDRESS_CONTROL, 0, after_core_line=MIRROR_END)]
    if steps_after:
        operations += [write(model.ADDRESS_TAP_STEP, steps_after[0]),
                       write(model.ADDRESS_LEVEL_STEP, steps_after[1])]
    return operations


def mirror_windows(run):
    seed, taps = run
    return amplitude_windows(MIRROR_END + 100001, mirror_operations(None), 10000, seed=seed,
                             taps=taps, origin=MIRROR_END)


def test_recovery_after_long_wrong_polarity():
    runs = [(seed, 26) for seed in range(1, 13)] + [(seed, 40) for seed in (1, 2)]
    with multiprocessing.Pool(len(runs)) as pool:
        results = pool.map(mirror_windows, runs)
    times = []
    for (seed, taps), windows in zip(runs, results):
        late, settled = recovery(windows, MIRROR_END, MIRROR_BOUND)
        assert len(windows) == 10 and not late, \
            "TAPS %d, seed %d: not recovered %d cycles after CONTROL 0 " \
            "(window start, gain, residual): %s" % (taps, seed, MIRROR_BOUND, late)
        times.append(settled)
    return "TAPS 26 and 40, %d runs: recovered from %d to %d cycles after CONTROL 0" % (
        len(runs), min(times), max(times))


# The same disturbance, with the reset steps written back with CONTROL 0
RESET_STEPS_BOUND = 1800000


def mirror_reset_steps_windows(seed):
    return amplitude_windows(MIRROR_END + 2000001, mirror_operations((4, 8)), 10000, seed=seed,
                             origin=MIRROR_END)


def test_recovery_at_reset_steps():
    seeds = (4, 7, 11, 12)
    with multiprocessing.Pool(len(seeds)) as pool:
        results = pool.map(mirror_reset_steps_windows, seeds)
    times = []
    for seed, windows in zip(seeds, results):
        late, settled = recovery(windows, MIRROR_END, RESET_STEPS_BOUND)
        assert len(windows) == 200 and not late, \
            "seed %d: not recovered %d cycles after CONTROL 0 at the reset steps " \
            "(window start, gain, residual): %s" % (seed, RESET_STEPS_BOUND, late)
        times.append(settled)
    return "%d runs: recovered from %d to %d cycles after CONTROL 0" % (
        len(seeds), min(times), max(times))


TESTS = [test_rounding, test_saturation, test_code_rule, test_pattern_index, test_latency,
         test_taps_24_and_40, test_unknown_start,
         test_invert_mirror, test_invert_capture_edge, test_invert_resets,
         test_recovery_after_long_wrong_polarity, test_recovery_at_reset_steps,
         test_amplitude_after_wrong_polarity, test_amplitude_step_corners,
         test_amplitude_reset_steps]


def main():
    failed = 0
    for test in TESTS:
        try:
            figure = test()
            print("pass  " + test.__name__)
            if figure:
                print("    " + figure)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s: %s" % (test.__name__, error))
    print("%d of %d model checks failed" % (failed, len(TESTS)) if failed
          else "all %d model checks passed" % len(TESTS))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
