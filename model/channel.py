# ------------------------------------------------------------------
# channel.py
# Echo channel, DAC, slicer and register requester
# ------------------------------------------------------------------

import random

from echo_dpd_model import (PHASES, CoreInputs, CoreOutputs, RegInputs, nominal_level,
                            pattern_index, core_line_time, reg_line_time)

ADC_BITS = 10


# ------------------------------------------------------------------
# Analog stand-ins
# ------------------------------------------------------------------

class EchoPath:
    """Echo taps in 2^-8 ADC LSB per DAC level unit, tap 0 the direct echo."""

    def __init__(self, coefficients):
        self.coefficients = list(coefficients)

    def echo(self, levels, newest):
        total = 0.0
        for lag, coefficient in enumerate(self.coefficients):
            position = newest - lag
            if position < 0:
                break
            total += coefficient * levels[position]
        return total / 256.0


def decaying_echo(dominant, tail_start, tail_ratio, length):
    coefficients = list(dominant)
    value = tail_start
    while len(coefficients) < length:
        coefficients.append(int(round(value)))
        value *= tail_ratio
    return coefficients


class TransmitDac:
    """Real output level of the DAC in level units.

    The code sets a compressive static curve and the two predecessor
    symbols of the pattern add a small intersymbol term.
    """

    def __init__(self, compression=0.03, offset=0.15, first_isi=0.03, second_isi=0.012):
        self.compression = compression
        self.offset = offset
        self.first_isi = first_isi
        self.second_isi = second_isi

    def level(self, code, index):
        ideal = code / 4.0
        compressed = ideal * (1.0 - self.compression * (ideal / 24.0) ** 2)
        previous = nominal_level((index >> 2) & 3)
        before_previous = nominal_level(index & 3)
        return (compressed + self.offset + self.first_isi * previous
                + self.second_isi * before_previous)


class Slicer:
    """Far-end PAM4 decision on the cancelled sample.

    An error bit of 1 means a negative error, or with positive_one (the
    opposite convention) a positive one.
    """

    def __init__(self, amplitude, positive_one=False):
        self.levels = [4 * amplitude * (2 * symbol - 3) for symbol in range(4)]
        self.positive_one = positive_one

    def error_of(self, cancelled):
        decision = min(self.levels, key=lambda level: abs(cancelled - level))
        return cancelled - decision

    def error_negative(self, cancelled):
        return int(self.error_of(cancelled) < 0)

    def error_bit(self, cancelled):
        if self.positive_one:
            return int(self.error_of(cancelled) > 0)
        return self.error_negative(cancelled)


# ------------------------------------------------------------------
# Register requester
# ------------------------------------------------------------------

class Operation:
    def __init__(self, kind, address, data=0, at_reg_line=None, after_core_line=None, label="",
                 in_reset=False, release_after=0):
        self.kind = kind
        self.release_after = release_after
        self.in_reset = in_reset
        self.address = address
        self.data = data
        self.at_reg_line = at_reg_line
        self.after_core_line = after_core_line
        self.label = label
        self.request_line = None
        self.ack_line = None
        self.rdata = None
        self.interrupted = False


def write(address, data, **timing):
    return Operation("write", address, data, **timing)


def read(address, **timing):
    return Operation("read", address, **timing)


class Requester:
    """Four-phase handshake against the predicted reg_ack."""

    def __init__(self, operations, reset_lines):
        self.pending = list(operations)
        self.done = []
        self.current = None
        self.state = "idle"
        self.reset_lines = reset_lines
        self.held = None
        self.hold_left = 0

    def ready(self, line, operation):
        if operation.at_reg_line is not None and line < operation.at_reg_line:
            return False
        if operation.after_core_line is not None:
            if reg_line_time(line) < core_line_time(operation.after_core_line):
                return False
        return True

    def inputs(self, line, outputs):
        rst_reg_n = 0 if line in self.reset_lines else 1
        if not rst_reg_n:
            if self.current is not None and not self.current.in_reset:
                self.current.interrupted = True
                self.done.append(self.current)
                self.current = None
                self.state = "idle"
            if self.state == "holding":
                self.state = "idle"

            # A request raised while the bridge is still in reset
            if self.current is None and self.pending and self.pending[0].in_reset:
                if self.ready(line, self.pending[0]):
                    self.current = self.pending.pop(0)
                    self.current.request_line = line
                    self.state = "request"
            if self.current is not None:
                operation = self.current
                return RegInputs(rst_reg_n=0, req=1, write=int(operation.kind == "write"),
                                 address=operation.address, wdata=operation.data)
            return RegInputs(rst_reg_n=0)

        if self.state == "request" and outputs.ack:
            self.current.ack_line = line
            self.current.rdata = outputs.rdata
            self.done.append(self.current)
            self.held = self.current
            self.hold_left = self.current.release_after
            self.current = None
            self.state = "holding"

        # A slow requester keeps the request up for release_after more lines
        if self.state == "holding":
            if self.hold_left:
                self.hold_left -= 1
                operation = self.held
                return RegInputs(req=1, write=int(operation.kind == "write"),
                                 address=operation.address, wdata=operation.data)
            self.state = "release"
        if self.state == "release" and not outputs.ack:
            self.state = "idle"
        if self.state == "idle" and not outputs.ack and self.pending:
            if self.ready(line, self.pending[0]):
                self.current = self.pending.pop(0)
                self.current.request_line = line
                self.state = "request"

        if self.state == "request":
            operation = self.current
            return RegInputs(req=1, write=int(operation.kind == "write"),
                             address=operation.address, wdata=operation.data)
        return RegInputs()


# ------------------------------------------------------------------
# Closed loop
# ------------------------------------------------------------------

class Plan:
    """Stimulus of one case, by core line unless named reg."""

    def __init__(self, core_lines):
        self.core_lines = core_lines
        self.core_reset = set(range(0, 10))
        self.reg_reset = set(range(0, 2))
        self.pcs_gaps = set()
        self.adc_gaps = set()
        self.error_gaps = set()
        self.symbol_override = {}
        self.echo_changes = {}
        self.dac_changes = {}
        self.far_changes = {}
        self.operations = []


class ClosedLoop:
    def __init__(self, model, plan, echo, dac=None, far_amplitude=16, noise=0.4, seed=1,
                 positive_one=False):
        self.model = model
        self.plan = plan
        self.echo = echo
        self.dac = dac or TransmitDac()
        self.far_amplitude = far_amplitude
        self.slicer = Slicer(far_amplitude, positive_one)
        self.noise = noise
        self.random = random.Random(seed)
        self.requester = Requester(plan.operations, plan.reg_reset)
        self.sent = {}
        self.previous = (0, 0)
        self.real_levels = []
        self.far_levels = {}
        self.cancelled = {}
        self.dac_amplitude = []
        self.transmitted = []
        self.residuals = []
        self.adc_clipped = 0
        self.outputs_defined = False

    # --------------------------------------------------------------
    # Core side
    # --------------------------------------------------------------

    def core_source(self, line, outputs):
        plan = self.plan
        rst_core_n = 0 if line in plan.core_reset else 1
        if not self.outputs_defined:
            outputs = CoreOutputs(0, (0,) * PHASES, 0, (0,) * PHASES)
        self.outputs_defined = self.outputs_defined or not rst_core_n
        if line in plan.echo_changes:
            self.echo = plan.echo_changes[line]
        if line in plan.dac_changes:
            self.dac = plan.dac_changes[line]
        if line in plan.far_changes:
            self.far_amplitude = plan.far_changes[line]
            self.slicer = Slicer(self.far_amplitude, self.slicer.positive_one)

        # ADC samples from the DAC blocks already sent
        adc = []
        far = []
        newest = len(self.real_levels) - PHASES
        for p in range(PHASES):
            far_level = self.far_amplitude * (2 * self.random.getrandbits(2) - 3)
            value = (self.echo.echo(self.real_levels, newest + p) + far_level
                     + self.random.gauss(0.0, self.noise))
            sample = int(round(value))
            limit = 1 << (ADC_BITS - 1)
            if sample >= limit or sample < -limit:
                self.adc_clipped += 1
            adc.append(min(max(sample, -limit), limit - 1))
            far.append(far_level)
        self.far_levels[line] = far

        # DAC block leaving in this line
        self.transmit(line, outputs)
        if not rst_core_n:
            self.previous = (0, 0)

        # slicer error, d lines after the cancelled block
        self.cancelled[line] = (outputs.cancel_valid, outputs.cancel_sample)
        if outputs.cancel_valid and line - 4 in self.far_levels:
            for sample, far_level in zip(outputs.cancel_sample, self.far_levels[line - 4]):
                self.residuals.append((line, sample / 4.0 - far_level))
        error_valid = 0
        error_sign = self.random.getrandbits(PHASES)
        source = self.cancelled.get(line - self.model.error_delay)
        if source is not None and source[0] and line not in plan.error_gaps:
            error_valid = 1
            error_sign = 0
            for p, sample in enumerate(source[1]):
                error_sign |= self.slicer.error_bit(sample) << p

        # PCS symbols
        pcs_valid = int(line not in plan.pcs_gaps)
        if line in plan.symbol_override:
            symbols = tuple(plan.symbol_override[line])
        else:
            symbols = tuple(self.random.getrandbits(2) for _ in range(PHASES))
        self.sent[line] = (pcs_valid, symbols)

        adc_valid = int(line not in plan.adc_gaps)
        if not adc_valid:
            offset = 1 << (ADC_BITS - 1)
            adc = [self.random.getrandbits(ADC_BITS) - offset for _ in range(PHASES)]
        return CoreInputs(rst_core_n=rst_core_n, pcs_valid=pcs_valid, pcs_symbol=symbols,
                          adc_valid=adc_valid, adc_sample=adc, error_valid=error_valid,
                          error_sign=error_sign)

    def transmit(self, line, outputs):
        if not outputs.dac_valid:
            self.real_levels.extend([0.0] * PHASES)
            return
        pcs_valid, symbols = self.sent[line - 4]
        assert pcs_valid, "valid DAC block without a valid PCS block"
        before_previous, previous = self.previous
        amplitude = 0.0
        for p in range(PHASES):
            index = pattern_index(symbols[p], previous, before_previous)
            level = self.dac.level(outputs.dac_code[p], index)
            self.real_levels.append(level)
            self.transmitted.append((line, level, nominal_level(symbols[p])))
            amplitude += abs(level)
            before_previous, previous = previous, symbols[p]
        self.previous = (before_previous, previous)
        self.dac_amplitude.append((line, amplitude / PHASES))

    # --------------------------------------------------------------
    # Register side
    # --------------------------------------------------------------

    def reg_source(self, line, outputs):
        return self.requester.inputs(line, outputs)

    # --------------------------------------------------------------
    # Figures
    # --------------------------------------------------------------

    def residual_rms(self, first_line, last_line):
        values = [value for line, value in self.residuals if first_line <= line < last_line]
        if not values:
            return float("nan")
        return (sum(value * value for value in values) / len(values)) ** 0.5

    def mean_amplitude(self, first_line, last_line):
        values = [value for line, value in self.dac_amplitude if first_line <= line < last_line]
        return sum(values) / len(values)

    def forget(self, line):
        """Drops what lines before line - 200 left behind, for long runs."""
        for kept in (self.sent, self.far_levels, self.cancelled):
            for old_line in [old_line for old_line in kept if old_line < line - 200]:
                del kept[old_line]
        for kept in (self.transmitted, self.residuals, self.dac_amplitude):
            kept[:] = [entry for entry in kept if entry[0] >= line - 200]

    def transmit_gain(self, first_line, last_line):
        """Least-squares gain of the DAC levels against nominal, and the RMS error."""
        pairs = [(level, nominal) for line, level, nominal in self.transmitted
                 if first_line <= line < last_line]
        gain = sum(level * nominal for level, nominal in pairs) / sum(nominal * nominal
                                                                      for _, nominal in pairs)
        error = (sum((level - nominal) ** 2 for level, nominal in pairs) / len(pairs)) ** 0.5
        return gain, error

    def tap_targets(self):
        """Taps that cancel the echo, scaled by entry 63's real DAC level against nominal."""
        reference_level = self.dac.level(96, 63)
        return [coefficient * reference_level / 24.0 for coefficient in self.echo.coefficients]

    def level_targets(self, iterations=60, dac=None):
        """Levels at which codes and real DAC levels agree, scaled as the taps are.

        The other reference entries also pin the DAC's linear terms, so the
        cases compare levels with these targets within a tolerance.
        """
        dac = dac or self.dac
        reference_level = dac.level(96, 63)
        targets = []
        for index in range(64):
            nominal = nominal_level(index >> 4)
            level = float(nominal)
            for _ in range(iterations):
                code = min(max(4 * (2 * nominal - level), -128), 127)
                level = 0.5 * level + 0.5 * 24.0 * dac.level(code, index) / reference_level
            targets.append(level)
        return targets
