diff -ruN a/model/channel.py b/model/channel.py
--- a/model/channel.py
+++ b/model/channel.py
@@ -63,14 +63,27 @@
 
 
 class Slicer:
-    """Far-end PAM4 decision on the cancelled sample."""
+    """Far-end PAM4 decision on the cancelled sample.
 
-    def __init__(self, amplitude):
+    An error bit of 1 means a negative error, or with positive_one (the
+    opposite convention) a positive one.
+    """
+
+    def __init__(self, amplitude, positive_one=False):
         self.levels = [4 * amplitude * (2 * symbol - 3) for symbol in range(4)]
+        self.positive_one = positive_one
 
-    def error_negative(self, cancelled):
+    def error_of(self, cancelled):
         decision = min(self.levels, key=lambda level: abs(cancelled - level))
-        return int(cancelled - decision < 0)
+        return cancelled - decision
+
+    def error_negative(self, cancelled):
+        return int(self.error_of(cancelled) < 0)
+
+    def error_bit(self, cancelled):
+        if self.positive_one:
+            return int(self.error_of(cancelled) > 0)
+        return self.error_negative(cancelled)
 
 
 # ------------------------------------------------------------------
@@ -181,13 +194,14 @@
 
 
 class ClosedLoop:
-    def __init__(self, model, plan, echo, dac=None, far_amplitude=16, noise=0.4, seed=1):
+    def __init__(self, model, plan, echo, dac=None, far_amplitude=16, noise=0.4, seed=1,
+                 positive_one=False):
         self.model = model
         self.plan = plan
         self.echo = echo
         self.dac = dac or TransmitDac()
         self.far_amplitude = far_amplitude
-        self.slicer = Slicer(far_amplitude)
+        self.slicer = Slicer(far_amplitude, positive_one)
         self.noise = noise
         self.random = random.Random(seed)
         self.requester = Requester(plan.operations, plan.reg_reset)
@@ -247,7 +261,7 @@
             error_valid = 1
             error_sign = 0
             for p, sample in enumerate(source[1]):
-                error_sign |= self.slicer.error_negative(sample) << p
+                error_sign |= self.slicer.error_bit(sample) << p
 
         # PCS symbols
         pcs_valid = int(line not in plan.pcs_gaps)
diff -ruN a/model/echo_dpd_model.py b/model/echo_dpd_model.py
--- a/model/echo_dpd_model.py
+++ b/model/echo_dpd_model.py
@@ -37,6 +37,9 @@
 ADDRESS_TAP           = 0x2000
 
 CONTROL_RESET         = 0x3
+CONTROL_BITS          = 0x7
+INVERT_ERROR          = 0x4
+ALL_PHASES            = (1 << PHASES) - 1
 TAP_STEP_RESET        = 0x4
 LEVEL_STEP_RESET      = 0x8
 ERROR_DELAY_RESET     = 100
@@ -516,6 +519,10 @@
         n.error_sign = port.error_sign
         n.error_phase = self.phase
 
+        # inverted at the capture, a stage before the freeze bits
+        if self.control & INVERT_ERROR:
+            n.error_sign = port.error_sign ^ ALL_PHASES
+
         # delayed history, never gated
         n.delayed = [self.ring_read_word] + self.delayed[:-1]
 
@@ -590,7 +597,7 @@
             return
         data = self.hold_wdata
         if c.access_address == ADDRESS_CONTROL:
-            n.control = data & 3
+            n.control = data & CONTROL_BITS
         elif c.access_address == ADDRESS_TAP_STEP:
             n.tap_step = data & 15
         elif c.access_address == ADDRESS_LEVEL_STEP:
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -121,8 +121,28 @@
 # Case runner
 # ------------------------------------------------------------------
 
+class TracedModel(EchoDpd):
+    """Keeps the lines of tap updates and of CONTROL writes."""
+
+    def __init__(self, taps):
+        super().__init__(taps)
+        self.tap_update_lines = set()
+        self.control_writes = []
+
+    def core_edge(self, port):
+        line = self.core_edge_index
+        data = self.hold_wdata
+        c = super().core_edge(port)
+        if c.tap_update:
+            self.tap_update_lines.add(line)
+        if c.access_write and c.access_address == ADDRESS_CONTROL:
+            self.control_writes.append((line, data))
+        return c
+
+
 class Case:
-    def __init__(self, name, lines, echo=WORKLOAD_ECHO, seed=1, far_amplitude=16, noise=0.4):
+    def __init__(self, name, lines, echo=WORKLOAD_ECHO, seed=1, far_amplitude=16, noise=0.4,
+                 positive_one=False):
         self.name = name
         self.plan = Plan(lines)
         self.echo = EchoPath(echo)
@@ -130,6 +150,8 @@
         self.taps = taps_parameter
         self.far_amplitude = far_amplitude
         self.noise = noise
+        self.positive_one = positive_one
+        self.model_class = EchoDpd
         self.figures = []
 
     def setup(self, error_delay, tap_step, level_step, **timing):
@@ -140,6 +162,15 @@
             write(ADDRESS_CONTROL, 0),
         ]
 
+    def setup_inverted(self, error_delay, tap_step, level_step, **timing):
+        self.plan.operations += [
+            write(ADDRESS_ERROR_DELAY, error_delay, **timing),
+            write(ADDRESS_TAP_STEP, tap_step),
+            write(ADDRESS_LEVEL_STEP, level_step),
+            write(ADDRESS_CONTROL, 7),
+            write(ADDRESS_CONTROL, 4),
+        ]
+
     def gear(self, after_core_line, tap_step, level_step):
         self.plan.operations += [
             write(ADDRESS_TAP_STEP, tap_step, after_core_line=after_core_line),
@@ -147,9 +178,9 @@
         ]
 
     def run(self):
-        self.model = EchoDpd(self.taps)
+        self.model = self.model_class(self.taps)
         self.loop = ClosedLoop(self.model, self.plan, self.echo, far_amplitude=self.far_amplitude,
-                               noise=self.noise, seed=self.seed)
+                               noise=self.noise, seed=self.seed, positive_one=self.positive_one)
         self.core, self.reg = run(self.model, self.plan.core_lines, self.loop.core_source,
                                   self.loop.reg_source)
         requester = self.loop.requester
@@ -565,8 +596,159 @@
     return case
 
 
+# ------------------------------------------------------------------
+# INVERT_ERROR (CONTROL bit 2), one run
+# ------------------------------------------------------------------
+
+def signed_word(value, bits=32):
+    value &= (1 << bits) - 1
+    return value - (1 << bits) if value >> (bits - 1) else value
+
+
+def read_taps(case, prefix, count):
+    case.plan.operations += [read(ADDRESS_TAP + 4 * j, label="%s tap%d" % (prefix, j))
+                             for j in range(count)]
+
+
+def read_table(case, prefix, entries):
+    case.plan.operations += [read(ADDRESS_TABLE + 4 * i, label="%s entry%d" % (prefix, i))
+                             for i in entries]
+
+
+def read_values(case, prefix, count, entries):
+    taps = [signed_word(case.operation("%s tap%d" % (prefix, j)).rdata) for j in range(count)]
+    levels = [signed_word(case.operation("%s entry%d" % (prefix, i)).rdata, 24) / float(1 << 18)
+              for i in entries]
+    return taps, levels
+
+
+def case_invert_error():
+    """Opposite equalizer convention throughout, in six parts."""
+    case = Case("invert_error", 23800, seed=31, positive_one=True)
+    plan = case.plan
+    taps = case.taps
+    case.model_class = TracedModel
+
+    # A: CONTROL readback, first access after the power-up resets
+    plan.operations += [
+        read(ADDRESS_CONTROL, at_reg_line=2, label="control reset"),
+        write(ADDRESS_CONTROL, 0xFFFFFFFF),
+        read(ADDRESS_CONTROL, label="all ones"),
+        read(ADDRESS_CONTROL + 3, label="all ones alias"),
+        read(ADDRESS_TAP_STEP, label="tap step"),
+        write(ADDRESS_CONTROL, 0xFFFFFFFB),
+        read(ADDRESS_CONTROL, label="bit 2 clear"),
+        write(ADDRESS_CONTROL, 0x5),
+        read(ADDRESS_CONTROL, label="bit 2 and freeze taps"),
+        write(ADDRESS_CONTROL, 0x7),
+        read(ADDRESS_CONTROL, label="three bits"),
+    ]
+
+    # B: bit set in software order, convergence across a register reset
+    case.setup_inverted(40, 6, 11, after_core_line=1400)
+    case.gear(4000, 5, 10)
+    reset_a = reg_line_after_core_line(5000)
+    plan.reg_reset |= line_range(reset_a, 2)
+    first_a = reg_line_after_reset(reset_a + 1)
+    plan.operations += [read(ADDRESS_CONTROL, at_reg_line=first_a, label="first access A"),
+                        write(ADDRESS_CONTROL, 7, after_core_line=8000),
+                        read(ADDRESS_CONTROL, label="frozen")]
+    read_taps(case, "converged", taps)
+    read_table(case, "converged", range(64))
+
+    # C: register reset with a request raised in its last line
+    request_b = reg_line_after_core_line(16700)
+    plan.reg_reset |= line_range(request_b - 2, 3)
+    plan.operations += [read(ADDRESS_CONTROL, at_reg_line=request_b, in_reset=True,
+                             label="first access B")]
+
+    # D: bit 2 changed with tap updates open on both sides of each write
+    for k, (line, value) in enumerate(((17000, 0), (17500, 4), (18000, 0), (18500, 4))):
+        plan.operations += [write(ADDRESS_CONTROL, value, after_core_line=line)]
+        read_taps(case, "write%d" % k, 3)
+
+    # E: core reset alone in mid-traffic, errors still arriving at d = 100
+    reset = 19600
+    plan.core_reset |= line_range(reset, 10)
+    plan.operations += [write(ADDRESS_ERROR_DELAY, 100, after_core_line=19000),
+                        read(ADDRESS_CONTROL, label="control before"),
+                        read(ADDRESS_TAP, label="tap0 before"),
+                        read(ADDRESS_CONTROL, at_reg_line=reg_line_after_core_line(reset + 4),
+                             label="control after"),
+                        read(ADDRESS_TAP, label="tap0 after")]
+
+    # F: software of release 1.2 opens the adaptation, which goes away from the echo
+    case.setup(100, 6, 11)
+    plan.operations += [write(ADDRESS_CONTROL, 3, after_core_line=22600),
+                        read(ADDRESS_CONTROL, label="final control")]
+    read_taps(case, "final", 4)
+    case.run()
+
+    model = case.model
+    loop = case.loop
+
+    # A
+    assert model.accesses[0][0] == model.init_end_cycles[0], model.accesses[0]
+    for label, value in (("control reset", 3), ("all ones", 7), ("all ones alias", 7),
+                         ("tap step", 4), ("bit 2 clear", 3), ("bit 2 and freeze taps", 5),
+                         ("three bits", 7)):
+        case.expect_read(label, value)
+
+    # B and C
+    case.expect_read("first access A", 4)
+    case.expect_read("frozen", 7)
+    case.expect_read("first access B", 7)
+    assert case.operation("first access A").request_line == first_a
+    assert case.operation("first access B").request_line == request_b
+    start = case.residual(1800, 2800)
+    converged = case.residual(7000, 8000)
+    assert start > 20.0 and converged < 4.0, (start, converged)
+    tap_values, levels = read_values(case, "converged", taps, range(64))
+    targets = loop.tap_targets()
+    tap_error = max(abs((tap_values[j] >> 10) - targets[j]) for j in range(8)) / 256.0
+    level_targets = loop.level_targets()
+    scale = (sum(a * t for a, t in zip(levels, level_targets))
+             / sum(t * t for t in level_targets))
+    spread = max(abs(a - scale * t) for a, t in zip(levels, level_targets))
+    assert tap_error < 0.3 and abs(scale - 1.0) < 0.1 and spread < 2.0, (tap_error, scale, spread)
+
+    # D
+    writes = model.control_writes
+    toggles = [(access, data) for access, data in writes if 17000 < access < 19000]
+    assert [data for _, data in toggles] == [0, 4, 0, 4], writes
+    for access, _ in toggles:
+        assert {access + 1, access + 2} <= model.tap_update_lines, access
+    moved = [case.operation("write%d tap0" % k).rdata for k in range(4)]
+    assert len(set(moved)) == 4, moved
+
+    # E and F
+    reads = [cycle for cycle, address, write_flag, _ in model.accesses
+             if address == ADDRESS_CONTROL and not write_flag]
+    assert len(model.init_end_cycles) == 2 and model.init_end_cycles[1] in reads, reads
+    case.expect_read("control before", 4)
+    case.expect_read("control after", 3)
+    case.expect_read("tap0 after", 0)
+    case.expect_read("final control", 3)
+    before = signed_word(case.operation("tap0 before").rdata)
+    after = signed_word(case.operation("final tap0").rdata)
+    assert before > 0 > after, (before, after)
+
+    case.figure("CONTROL read 0x3 after reset, 0x7 after all ones, 0x3, 0x5, 0x7; "
+                "0x4 and 0x7 after register resets, 0x3 after the core reset")
+    case.figure("bit set: residual rms %.2f -> %.2f ADC LSB; taps 0-7 within %.3f ADC LSB "
+                "per level unit, levels scale %.3f, deviation %.2f"
+                % (start, converged, tap_error, scale, spread))
+    case.figure("bit 2 written in access cycles %s; tap 0 after each %s"
+                % ([access for access, _ in toggles],
+                   ", ".join("%d" % signed_word(value) for value in moved)))
+    case.figure("tap 0 accumulator %d before the core reset, %d with the bit clear after it"
+                % (before, after))
+    return case
+
+
 CASES = [case_workload, case_reset_core, case_reset_reg, case_initialise, case_delay_limits,
-         case_freeze, case_readback, case_saturation, case_single_tap, case_inverted, case_gaps]
+         case_freeze, case_readback, case_saturation, case_single_tap, case_inverted, case_gaps,
+         case_invert_error]
 
 
 # ------------------------------------------------------------------
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -264,11 +264,125 @@
 
 
 # ------------------------------------------------------------------
+# INVERT_ERROR (CONTROL bit 2)
+# ------------------------------------------------------------------
+
+class ComplementLoop(ClosedLoop):
+    """Equalizer of the opposite convention: every error sign complemented."""
+
+    def core_source(self, line, outputs):
+        inputs = super().core_source(line, outputs)
+        inputs.error_sign ^= model.ALL_PHASES
+        return inputs
+
+
+def run_loop(loop_class, controls, lines=1500):
+    plan = Plan(lines)
+    plan.operations = [write(model.ADDRESS_ERROR_DELAY, 20), write(model.ADDRESS_TAP_STEP, 6),
+                       write(model.ADDRESS_LEVEL_STEP, 11)]
+    plan.operations += [write(model.ADDRESS_CONTROL, value) for value in controls]
+    dut = model.EchoDpd(26)
+    loop = loop_class(dut, plan, EchoPath([768, 410, -230, 128, -70]), seed=9)
+    core, _ = model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)
+    return dut, [vars(outputs) for _, outputs in core]
+
+
+def test_invert_mirror():
+    base, base_outputs = run_loop(ClosedLoop, (3, 0))
+    mirror, mirror_outputs = run_loop(ComplementLoop, (7, 4))
+    away, away_outputs = run_loop(ComplementLoop, (3, 0))
+    assert mirror.control == 4 and base.control == 0
+    assert mirror_outputs == base_outputs, "complemented signs with the bit set differ"
+    assert mirror.tap_accumulators == base.tap_accumulators
+    assert mirror.table == base.table, "the level rule is not inverted with the taps"
+    assert away_outputs != base_outputs and away.tap_accumulators[0] < 0 < base.tap_accumulators[0]
+
+
+def test_invert_capture_edge():
+    delay = 20
+    step = 4
+    taps = 26
+    plan = Plan(1600)
+    plan.operations = [write(model.ADDRESS_ERROR_DELAY, delay),
+                       write(model.ADDRESS_TAP_STEP, step),
+                       write(model.ADDRESS_CONTROL, 0),
+                       write(model.ADDRESS_CONTROL, 4, after_core_line=700),
+                       write(model.ADDRESS_CONTROL, 0, after_core_line=1000),
+                       write(model.ADDRESS_CONTROL, 4, after_core_line=1300)]
+    dut = LoggingModel(taps)
+    loop = ClosedLoop(dut, plan, EchoPath([768, 410, -230, 128, -70]), seed=8)
+    core, _ = model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)
+
+    # access lines of the CONTROL writes, counted from the model's record
+    writes = [(cycle + 1, data) for cycle, address, flag, data in dut.accesses
+              if flag and address == model.ADDRESS_CONTROL]
+    assert [data for _, data in writes] == [0, 4, 0, 4], writes
+    first_cycle = max(plan.core_reset) + 2
+    delay_write = [cycle + 1 for cycle, address, flag, _ in dut.accesses
+                   if flag and address == model.ADDRESS_ERROR_DELAY][0]
+    open_line = max(first_cycle + model.GUARD_FULL, delay_write + model.GUARD_FULL, writes[0][0])
+
+    references = []
+    for valid, block, _ in dut.blocks_sent:
+        references.extend(block if valid else [0] * 5)
+
+    def expected_taps(shift):
+        """Taps with the inversion starting at the error presented in line a+shift."""
+        expected = [0] * taps
+        for m in range(open_line, len(dut.blocks_sent) - 1):
+            inputs, _ = core[m]
+            block = m - 6 - delay
+            phase = (m - 1 - first_cycle) % model.PHASES
+            if not inputs.error_valid or not dut.blocks_sent[block][0]:
+                continue
+            inverted = 0
+            for access, data in writes:
+                if m >= access + shift:
+                    inverted = data & model.INVERT_ERROR
+            sign = -1 if ((inputs.error_sign >> phase) & 1) ^ bool(inverted) else 1
+            for j in range(taps):
+                expected[j] = model.saturate(
+                    expected[j] + sign * (references[5 * block + phase - j] << step), 22)
+        return expected
+
+    at_capture = expected_taps(1)
+    assert dut.tap_accumulators == at_capture, "inversion not from the error captured at a+2"
+    assert expected_taps(0) != at_capture, "one error early does not show"
+    assert expected_taps(2) != at_capture, "one error late does not show"
+
+
+class ControlLog(model.EchoDpd):
+    def __init__(self, taps=26):
+        super().__init__(taps)
+        self.control_log = []
+
+    def core_edge(self, port):
+        cycle = super().core_edge(port)
+        self.control_log.append(self.control)
+        return cycle
+
+
+def test_invert_resets():
+    plan = Plan(1400)
+    plan.operations = [write(model.ADDRESS_CONTROL, 0xFFFFFFFF)]
+    plan.reg_reset |= set(range(40, 43))
+    plan.core_reset |= set(range(900, 910))
+    dut = ControlLog()
+    loop = ClosedLoop(dut, plan, EchoPath([768]), seed=4)
+    model.run(dut, plan.core_lines, loop.core_source, loop.reg_source)
+    log = dut.control_log
+    assert log[20] == 3 and log[880] == 7, (log[20], log[880])
+    assert 7 in log[:300] and log[300:900] == [7] * 600, "a register reset changed CONTROL"
+    assert log[905] == 3 and log[-1] == 3, "the core reset left INVERT_ERROR set"
+
+
+# ------------------------------------------------------------------
 # Main
 # ------------------------------------------------------------------
 
 TESTS = [test_rounding, test_saturation, test_code_rule, test_pattern_index, test_latency,
-         test_taps_24_and_40, test_unknown_start]
+         test_taps_24_and_40, test_unknown_start,
+         test_invert_mirror, test_invert_capture_edge, test_invert_resets]
 
 
 def main():
