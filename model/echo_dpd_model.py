# ------------------------------------------------------------------
# echo_dpd_model.py
# Cycle-exact reference model of echo_dpd
# ------------------------------------------------------------------

import operator

# ------------------------------------------------------------------
# Sizes and fixed values
# ------------------------------------------------------------------

PHASES          = 5
TABLE_ENTRIES   = 64
REFERENCE_ENTRIES = (3, 12, 48, 63)
RING_ENTRIES    = 128
GUARD_FULL      = 128
DELAY_MIN       = 1
DELAY_MAX       = 100
TAP_BITS        = 22
LEVEL_BAND_BITS = 22
CANCEL_BITS     = 12
ID_CODE         = 0xEC0D
ID_VERSION      = 0x01

CORE_HALF_PERIOD_PS   = 444
CORE_PERIOD_PS        = 888
REG_FIRST_EDGE_PS     = 5001
REG_PERIOD_PS         = 10000

ADDRESS_ID            = 0x0000
ADDRESS_CONTROL       = 0x0004
ADDRESS_TAP_STEP      = 0x0008
ADDRESS_LEVEL_STEP    = 0x000C
ADDRESS_ERROR_DELAY   = 0x0010
ADDRESS_STATUS        = 0x0014
ADDRESS_TABLE         = 0x1000
ADDRESS_TAP           = 0x2000

CONTROL_RESET         = 0x3
CONTROL_BITS          = 0x7
INVERT_ERROR          = 0x4
ALL_PHASES            = (1 << PHASES) - 1
TAP_STEP_RESET        = 0x4
LEVEL_STEP_RESET      = 0x8
ERROR_DELAY_RESET     = 100


# ------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def round_half_even(echo_sum):
    quotient = echo_sum >> 6
    fraction = echo_sum & 63
    if fraction > 32 or (fraction == 32 and quotient & 1):
        quotient += 1
    return quotient


def nominal_level(symbol):
    return 16 * symbol - 24


def level_of(accumulator):
    return accumulator >> 18


def level_band(index):
    """Lowest and highest level accumulator of the entry's symbol band."""
    low = (nominal_level(index >> 4) - 8) << 18
    return low, low + (1 << LEVEL_BAND_BITS) - 1


def code_rule(accumulator, index):
    return saturate(4 * (2 * nominal_level(index >> 4) - level_of(accumulator)), 8)


def pattern_index(symbol, previous, before_previous):
    return (symbol << 4) | (previous << 2) | before_previous


def block_indices(symbols, previous, before_previous):
    history = [before_previous, previous] + list(symbols)
    return [pattern_index(history[p + 2], history[p + 1], history[p]) for p in range(PHASES)]


def table_word(accumulator, index):
    return (accumulator, code_rule(accumulator, index), level_of(accumulator))


def nominal_word(index):
    return table_word(nominal_level(index >> 4) << 18, index)


def clamp_delay(data):
    return min(max(data, DELAY_MIN), DELAY_MAX)


def delayed_blocks(taps):
    return (taps + 4 + PHASES - 1) // PHASES


# ------------------------------------------------------------------
# Port values of one line
# ------------------------------------------------------------------

class CoreInputs:
    def __init__(self, rst_core_n=1, pcs_valid=0, pcs_symbol=(0,) * PHASES,
                 adc_valid=0, adc_sample=(0,) * PHASES, error_valid=0, error_sign=0):
        self.rst_core_n = rst_core_n
        self.pcs_valid = pcs_valid
        self.pcs_symbol = tuple(pcs_symbol)
        self.adc_valid = adc_valid
        self.adc_sample = tuple(adc_sample)
        self.error_valid = error_valid
        self.error_sign = error_sign


class CoreOutputs:
    def __init__(self, dac_valid, dac_code, cancel_valid, cancel_sample):
        self.dac_valid = dac_valid
        self.dac_code = tuple(dac_code)
        self.cancel_valid = cancel_valid
        self.cancel_sample = tuple(cancel_sample)


class RegInputs:
    def __init__(self, rst_reg_n=1, req=0, write=0, address=0, wdata=0):
        self.rst_reg_n = rst_reg_n
        self.req = req
        self.write = write
        self.address = address
        self.wdata = wdata


class RegOutputs:
    def __init__(self, ack, rdata):
        self.ack = ack
        self.rdata = rdata


class Cycle:
    pass


# ------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------

class EchoDpd:
    """Registers of both clock domains, updated edge by edge.

    Values that the hardware leaves unknown (SRAM words never written,
    pipeline registers without reset before their first load) are held as
    None. Any use of such a value where it reaches a port raises.
    """

    def __init__(self, taps=26):
        assert 24 <= taps <= 40
        self.taps = taps
        self.blocks = delayed_blocks(taps)
        self.core_edge_index = 0
        self.events = {name: 0 for name in (
            "dac_bypass", "level_forward_accumulator", "level_forward_written",
            "readback_forward_accumulator", "readback_forward_written", "level_dropped",
            "guard_blocked", "tap_saturated_high", "tap_saturated_low",
            "level_band_high", "level_band_low")}
        self.accesses = []
        self.init_end_cycles = []

        # reset synchronizers
        self.core_sync1 = 0
        self.core_sync2 = 0
        self.reg_sync1 = 0
        self.reg_sync2 = 0

        # memories
        self.table = [None] * TABLE_ENTRIES
        self.ring = [None] * RING_ENTRIES

        # pattern table
        self.capture_valid = 0
        self.capture_symbols = None
        self.previous_symbol = 0
        self.before_previous_symbol = 0
        self.read_valid = 0
        self.read_indices = None
        self.read_words = None
        self.bypass_hits = None
        self.bypass_word = None
        self.data_valid = 0
        self.data_indices = None
        self.data_words = None
        self.dac_valid = 0
        self.dac_code = [0] * PHASES

        # reference history and reduction
        self.history = [0] * (taps + 4)
        self.reduction_stage1 = None
        self.reduction_stage2 = None
        self.reduction_stage3 = None
        self.estimate = None

        # cancel output
        self.adc_capture_valid = 0
        self.adc_capture = None
        self.adc_align1_valid = 0
        self.adc_align1 = None
        self.adc_align2_valid = 0
        self.adc_align2 = None
        self.cancel_valid = 0
        self.cancel_sample = [0] * PHASES

        # reference delay
        self.write_pointer = 0
        self.ring_read_word = None

        # tap adaptation
        self.phase = 0
        self.error_valid = 0
        self.error_sign = None
        self.error_phase = None
        self.delayed = [None] * self.blocks
        self.tap_accumulators = [0] * taps

        # table adaptation
        self.init_count = 0
        self.guard = 0
        self.store_read_word = None
        self.level_read_valid = 0
        self.readback_valid = 0
        self.level_read_index = None
        self.level_read_down = None
        self.accumulator_valid = 0
        self.accumulator_index = None
        self.accumulator_value = None
        self.written_valid = 0
        self.written_index = None
        self.written_value = None

        # control registers
        self.control = CONTROL_RESET
        self.tap_step = TAP_STEP_RESET
        self.level_step = LEVEL_STEP_RESET
        self.error_delay = ERROR_DELAY_RESET

        # register bridge, core side
        self.req_s1 = 0
        self.req_s2 = 0
        self.busy = 0
        self.ack_core = 0
        self.rdata_core = 0

        # register bridge, register side
        self.taken = 0
        self.req_q = 0
        self.data_ready = 0
        self.hold_address = 0
        self.hold_write = 0
        self.hold_wdata = 0
        self.ack_s1 = 0
        self.ack_s2 = 0
        self.reg_ack = 0
        self.reg_rdata = 0

    # --------------------------------------------------------------
    # Ports
    # --------------------------------------------------------------

    def core_outputs(self):
        return CoreOutputs(self.dac_valid, self.dac_code, self.cancel_valid, self.cancel_sample)

    def reg_outputs(self):
        return RegOutputs(self.reg_ack, self.reg_rdata)

    def core_reset_input(self, rst_core_n):
        if not rst_core_n:
            self.core_sync1 = 0
            self.core_sync2 = 0

    def reg_reset_input(self, rst_reg_n):
        if not rst_reg_n:
            self.reg_sync1 = 0
            self.reg_sync2 = 0

    # --------------------------------------------------------------
    # Derived state of the current core cycle
    # --------------------------------------------------------------

    def tap_values(self):
        return [accumulator >> 10 for accumulator in self.tap_accumulators]

    def init_ended(self):
        return self.init_count == TABLE_ENTRIES

    def guard_full(self):
        return self.guard == GUARD_FULL

    def forwarded(self, index):
        if self.accumulator_valid and self.accumulator_index == index:
            return self.accumulator_value, "accumulator"
        if self.written_valid and self.written_index == index:
            return self.written_value, "written"
        assert self.store_read_word is not None, "store read returned an unknown word"
        return self.store_read_word[0], "store"

    def read_register(self, address, write):
        address &= 0xFFFC
        if write:
            return 0
        if address == ADDRESS_ID:
            return (ID_CODE << 16) | (self.taps << 8) | ID_VERSION
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_TAP_STEP:
            return self.tap_step
        if address == ADDRESS_LEVEL_STEP:
            return self.level_step
        if address == ADDRESS_ERROR_DELAY:
            return self.error_delay
        if address == ADDRESS_STATUS:
            return int(self.init_ended()) | int(self.guard_full()) << 1
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + 4 * TABLE_ENTRIES:
            if not self.readback_valid:
                return 0
            accumulator, _ = self.forwarded(self.level_read_index)
            code = code_rule(accumulator, self.level_read_index)
            return (code & 0xFF) << 24 | (accumulator & 0xFFFFFF)
        if ADDRESS_TAP <= address < ADDRESS_TAP + 4 * TABLE_ENTRIES:
            tap = (address >> 2) & 63
            return self.tap_accumulators[tap] & 0xFFFFFFFF if tap < self.taps else 0
        return 0

    def combinational(self, port):
        c = Cycle()
        c.reset = not self.core_sync2
        c.init_ended = self.init_ended()
        c.adapt_open = c.init_ended and self.guard_full()
        taps = self.tap_values()
        c.taps = taps

        # register access
        c.access = (self.req_s2 and not self.ack_core and not self.busy
                    and not c.reset and c.init_ended)
        address = self.hold_address & 0xFFFC
        c.access_address = address
        c.access_write = c.access and self.hold_write
        c.readback_request = (c.access and not self.hold_write
                              and ADDRESS_TABLE <= address < ADDRESS_TABLE + 4 * TABLE_ENTRIES)
        c.readback_index = (address >> 2) & 63
        c.delay_write = c.access_write and address == ADDRESS_ERROR_DELAY

        # table write port
        c.write_enable = 0
        if not c.reset and not c.init_ended:
            c.write_enable = 1
            c.write_index = self.init_count
            c.write_word = nominal_word(self.init_count)
            assert not self.accumulator_valid
        elif not c.reset and self.accumulator_valid:
            c.write_enable = 1
            c.write_index = self.accumulator_index
            c.write_word = table_word(self.accumulator_value, self.accumulator_index)

        # pattern indices of the captured block
        c.indices = None
        if self.capture_symbols is not None:
            c.indices = block_indices(self.capture_symbols, self.previous_symbol,
                                      self.before_previous_symbol)

        # phase reductions
        c.sums = [sum(map(operator.mul, taps, self.history[4 - p:4 - p + self.taps]))
                  for p in range(PHASES)]

        # error of the newest delayed block
        c.tap_update = 0
        c.level_request = 0
        newest = self.delayed[0]
        error_used = self.error_valid and c.adapt_open
        if self.error_valid and c.init_ended and not c.adapt_open and not (self.control & 1):
            if newest is None or newest[0]:
                self.events["guard_blocked"] += 1
        if error_used:
            assert newest is not None, "adaptation used an unwritten ring word"
        if error_used and newest[0]:
            phase = self.error_phase
            c.sign = -1 if (self.error_sign >> phase) & 1 else 1
            c.tap_update = not (self.control & 1)
            if c.tap_update:
                assert all(word is not None for word in self.delayed)
                references = []
                for word in self.delayed:
                    references.extend(reversed(word[2]))
                c.tap_references = references[4 - phase:4 - phase + self.taps]
            index = newest[1][phase]
            c.level_request = taps[0] != 0 and index not in REFERENCE_ENTRIES
            c.level_index = index
            c.level_down = c.sign * (1 if taps[0] > 0 else -1) < 0
        c.level_accept = (c.level_request and not (self.control & 2)
                          and not c.readback_request)
        if c.level_request and not (self.control & 2) and c.readback_request:
            self.events["level_dropped"] += 1
        return c

    # --------------------------------------------------------------
    # Core clock edge
    # --------------------------------------------------------------

    def core_edge(self, port):
        c = self.combinational(port)
        n = Cycle()
        self.edge_reset_synchronizer(port, n)
        self.edge_pattern_table(port, c, n)
        self.edge_history(c, n)
        self.edge_cancel_output(port, c, n)
        self.edge_reference_delay(c, n)
        self.edge_tap_adapt(port, c, n)
        self.edge_table_adapt(c, n)
        self.edge_control_registers(c, n)
        self.edge_bridge_core(c, n)
        self.edge_memories(c, n)
        if not c.reset and self.init_count == TABLE_ENTRIES - 1:
            self.init_end_cycles.append(self.core_edge_index)
        self.__dict__.update(n.__dict__)
        self.core_edge_index += 1
        return c

    def edge_reset_synchronizer(self, port, n):
        n.core_sync1 = 1 if port.rst_core_n else 0
        n.core_sync2 = self.core_sync1 if port.rst_core_n else 0

    def edge_pattern_table(self, port, c, n):
        # input capture
        n.capture_symbols = port.pcs_symbol
        n.capture_valid = 0 if c.reset else int(port.pcs_valid and c.init_ended)
        if c.reset:
            n.previous_symbol = 0
            n.before_previous_symbol = 0
        elif self.capture_valid:
            n.previous_symbol = self.capture_symbols[4]
            n.before_previous_symbol = self.capture_symbols[3]

        # working copy read, one phase each
        n.read_valid = 0 if c.reset else self.capture_valid
        n.read_indices = c.indices
        if c.indices is None:
            n.read_words = None
            n.bypass_hits = None
        else:
            hits = [c.write_enable and c.write_index == index for index in c.indices]
            n.read_words = [None if hit else self.table[index]
                            for hit, index in zip(hits, c.indices)]
            n.bypass_hits = hits
        n.bypass_word = c.write_word if c.write_enable else None

        # read data register with bypass
        n.data_valid = 0 if c.reset else self.read_valid
        n.data_indices = self.read_indices
        if self.read_words is None:
            n.data_words = None
        else:
            n.data_words = [self.bypass_word if hit else word
                            for hit, word in zip(self.bypass_hits, self.read_words)]
            if self.read_valid and any(self.bypass_hits):
                self.events["dac_bypass"] += 1

        # DAC output
        if c.reset or not self.data_valid:
            n.dac_valid = 0
            n.dac_code = [0] * PHASES
            n.block_references = [0] * PHASES
        else:
            assert all(word is not None for word in self.data_words), "DAC read an unknown word"
            n.dac_valid = 1
            n.dac_code = [word[1] for word in self.data_words]
            n.block_references = [word[2] for word in self.data_words]
        n.ring_word_in = (n.dac_valid, self.data_indices, tuple(n.block_references))

    def edge_history(self, c, n):
        if c.reset:
            n.history = [0] * (self.taps + 4)
        else:
            newest_first = list(reversed(n.block_references))
            n.history = newest_first + self.history[:self.taps - 1]

    def edge_cancel_output(self, port, c, n):
        # phase reduction pipeline
        n.reduction_stage1 = c.sums
        n.reduction_stage2 = self.reduction_stage1
        n.reduction_stage3 = self.reduction_stage2
        n.estimate = (None if self.reduction_stage3 is None
                      else [round_half_even(total) for total in self.reduction_stage3])

        # ADC capture and alignment
        n.adc_capture = port.adc_sample
        n.adc_align1 = self.adc_capture
        n.adc_align2 = self.adc_align1
        n.adc_capture_valid = 0 if c.reset else int(port.adc_valid)
        n.adc_align1_valid = 0 if c.reset else self.adc_capture_valid
        n.adc_align2_valid = 0 if c.reset else self.adc_align1_valid

        # subtract and saturate
        if c.reset or not self.adc_align2_valid:
            n.cancel_valid = 0
            n.cancel_sample = [0] * PHASES
        else:
            assert self.estimate is not None, "cancelled sample from an unknown estimate"
            n.cancel_valid = 1
            n.cancel_sample = [saturate(4 * sample - estimate, CANCEL_BITS)
                               for sample, estimate in zip(self.adc_align2, self.estimate)]

    def edge_reference_delay(self, c, n):
        read_address = (self.write_pointer - (self.error_delay + 5)) % RING_ENTRIES
        n.ring_read_word = self.ring[read_address]
        n.write_pointer = 0 if c.reset else (self.write_pointer + 1) % RING_ENTRIES

    def edge_tap_adapt(self, port, c, n):
        # phase count and error capture
        n.phase = 0 if c.reset else (self.phase + 1) % PHASES
        n.error_valid = 0 if c.reset else int(port.error_valid)
        n.error_sign = port.error_sign
        n.error_phase = self.phase

        # inverted at the capture, a stage before the freeze bits
        if self.control & INVERT_ERROR:
            n.error_sign = port.error_sign ^ ALL_PHASES

        # delayed history, never gated
        n.delayed = [self.ring_read_word] + self.delayed[:-1]

        # tap accumulators
        if c.reset:
            n.tap_accumulators = [0] * self.taps
        elif c.tap_update:
            accumulators = []
            for accumulator, reference in zip(self.tap_accumulators, c.tap_references):
                total = accumulator + c.sign * (reference << self.tap_step)
                result = saturate(total, TAP_BITS)
                if result < total:
                    self.events["tap_saturated_high"] += 1
                elif result > total:
                    self.events["tap_saturated_low"] += 1
                accumulators.append(result)
            n.tap_accumulators = accumulators

    def edge_table_adapt(self, c, n):
        # initialisation and guard counts
        if c.reset:
            n.init_count = 0
            n.guard = 0
        else:
            n.init_count = min(self.init_count + 1, TABLE_ENTRIES)
            n.guard = 0 if c.delay_write else min(self.guard + 1, GUARD_FULL)

        # store read, shared by level updates and table readback
        store_read = c.readback_request or c.level_accept
        if store_read:
            index = c.readback_index if c.readback_request else c.level_index
            collides = c.write_enable and c.write_index == index
            n.store_read_word = None if collides else self.table[index]
            n.level_read_index = index
        n.level_read_valid = 0 if c.reset else int(c.level_accept)
        n.readback_valid = 0 if c.reset else int(c.readback_request)
        n.level_read_down = c.level_down if c.level_accept else None

        # accumulate with forwarding
        n.accumulator_valid = 0 if c.reset else self.level_read_valid
        if self.level_read_valid and not c.reset:
            accumulator, source = self.forwarded(self.level_read_index)
            if source != "store":
                self.events["level_forward_" + source] += 1
            step = 4 << self.level_step
            total = accumulator - step if self.level_read_down else accumulator + step
            low, high = level_band(self.level_read_index)
            result = min(max(total, low), high)
            if result < total:
                self.events["level_band_high"] += 1
            elif result > total:
                self.events["level_band_low"] += 1
            n.accumulator_index = self.level_read_index
            n.accumulator_value = result
        if self.readback_valid and not c.reset:
            _, source = self.forwarded(self.level_read_index)
            if source != "store":
                self.events["readback_forward_" + source] += 1

        # copy of the word written at this edge
        n.written_valid = 0 if c.reset else int(c.write_enable and self.accumulator_valid)
        n.written_index = self.accumulator_index
        n.written_value = self.accumulator_value

    def edge_control_registers(self, c, n):
        if c.reset:
            n.control = CONTROL_RESET
            n.tap_step = TAP_STEP_RESET
            n.level_step = LEVEL_STEP_RESET
            n.error_delay = ERROR_DELAY_RESET
            return
        if not c.access_write:
            return
        data = self.hold_wdata
        if c.access_address == ADDRESS_CONTROL:
            n.control = data & CONTROL_BITS
        elif c.access_address == ADDRESS_TAP_STEP:
            n.tap_step = data & 15
        elif c.access_address == ADDRESS_LEVEL_STEP:
            n.level_step = data & 15
        elif c.access_address == ADDRESS_ERROR_DELAY:
            n.error_delay = clamp_delay(data)

    def edge_bridge_core(self, c, n):
        if c.reset:
            n.req_s1 = 0
            n.req_s2 = 0
            n.busy = 0
            n.ack_core = 0
            return
        n.req_s1 = self.req_q
        n.req_s2 = self.req_s1
        n.busy = int(c.access)
        n.ack_core = int(self.req_s2 and (self.busy or self.ack_core))
        if self.busy:
            n.rdata_core = self.read_register(self.hold_address, self.hold_write)
        if c.access:
            self.accesses.append((self.core_edge_index - 1, c.access_address,
                                  self.hold_write, self.hold_wdata))

    def edge_memories(self, c, n):
        if c.write_enable:
            self.table[c.write_index] = c.write_word
        if not c.reset:
            self.ring[self.write_pointer] = n.ring_word_in

    # --------------------------------------------------------------
    # Register clock edge
    # --------------------------------------------------------------

    def reg_edge(self, port):
        reset = not self.reg_sync2
        n = Cycle()
        n.reg_sync1 = 1 if port.rst_reg_n else 0
        n.reg_sync2 = self.reg_sync1 if port.rst_reg_n else 0
        start = (port.req and not self.taken and not self.req_q and not self.data_ready
                 and not self.reg_ack and not self.ack_s2)
        if reset:
            n.taken = 0
            n.req_q = 0
            n.data_ready = 0
            n.ack_s1 = 0
            n.ack_s2 = 0
            n.reg_ack = 0
            if not self.data_ready:
                n.reg_rdata = 0
        else:
            n.taken = int(start)
            if start:
                n.hold_address = port.address
                n.hold_write = int(port.write)
                n.hold_wdata = port.wdata
            n.req_q = int(self.taken or (self.req_q and not self.ack_s2))
            n.data_ready = int(self.req_q and self.ack_s2)
            n.reg_ack = int(self.data_ready or (self.reg_ack and port.req))
            if self.req_q and self.ack_s2:
                n.reg_rdata = self.rdata_core
            n.ack_s1 = self.ack_core
            n.ack_s2 = self.ack_s1
        self.__dict__.update(n.__dict__)


# ------------------------------------------------------------------
# Two-clock run at picosecond resolution
# ------------------------------------------------------------------

def core_line_time(line):
    return CORE_PERIOD_PS * line


def core_edge_time(line):
    return CORE_PERIOD_PS * line + CORE_HALF_PERIOD_PS


def reg_line_time(line):
    return REG_PERIOD_PS * line + 1


def reg_edge_time(line):
    return REG_PERIOD_PS * line + REG_FIRST_EDGE_PS


def run(model, core_lines, core_source, reg_source, record=True):
    """Interleave both clocks in time order.

    core_source(line, outputs) and reg_source(line, outputs) return the
    inputs of a line after seeing the outputs of that line. The result is
    two lists of (inputs, outputs), one entry per line, left empty without
    record.
    """
    core_record = []
    reg_record = []
    end_time = core_line_time(core_lines - 1)
    core_line = 0
    reg_line = 0
    core_inputs = None
    reg_inputs = None
    core_at_edge = False
    reg_at_edge = False
    while True:
        core_time = core_edge_time(core_line) if core_at_edge else core_line_time(core_line)
        reg_time = reg_edge_time(reg_line) if reg_at_edge else reg_line_time(reg_line)
        if core_line >= core_lines and reg_time > end_time:
            break
        if core_line < core_lines and core_time < reg_time:
            if core_at_edge:
                model.core_edge(core_inputs)
                core_line += 1
            else:
                outputs = model.core_outputs()
                core_inputs = core_source(core_line, outputs)
                model.core_reset_input(core_inputs.rst_core_n)
                if record:
                    core_record.append((core_inputs, outputs))
            core_at_edge = not core_at_edge
        else:
            if reg_at_edge:
                model.reg_edge(reg_inputs)
                reg_line += 1
            else:
                outputs = model.reg_outputs()
                reg_inputs = reg_source(reg_line, outputs)
                model.reg_reset_input(reg_inputs.rst_reg_n)
                if record:
                    reg_record.append((reg_inputs, outputs))
            reg_at_edge = not reg_at_edge
    return core_record, reg_record
