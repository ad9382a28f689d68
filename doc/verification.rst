=====================
echo_dpd verification
=====================

1 Approach
==========

The reference model in model/ is written in Python from the specification
and is exact at the ports, cycle by cycle, in both clock domains. It also
runs the closed loop around the block: a synthetic echo channel, a DAC whose
output level depends on the symbol pattern, a far-end PAM4 signal, and a
slicer that returns the error sign after the programmed delay. For each test
case it writes the stimulus and the expected outputs as vector files in
tests/cases/. ``make model`` regenerates them, and CI checks that the
committed files are reproduced exactly.

The self-checking testbench in tb/ replays the vectors and compares every
output in every cycle in which the vector file asks for a check. The same
bench runs on the RTL and on the netlists.

2 Bench timing
==============

The bench runs with a 1 ps time unit. The core clock has a half period of
444 ps, derived from ``+period_ns`` (0.8889 ns rounded to whole picoseconds),
and the register clock a half period of 5000 ps.

.. table:: Clock edges

   ========== ============= =========================== ============================
   Clock      Starts        Rising edge ``k``           Line ``k`` applied and checked
   ========== ============= =========================== ============================
   clk_core   0 at 0 ps     444 + 888 k ps              888 k ps (falling edge)
   clk_reg    0 at 0 ps     5001 + 10000 k ps           1 + 10000 k ps (falling edge)
   ========== ============= =========================== ============================

Line ``k`` of a vector file describes the interval that ends at rising edge
``k`` of its clock. At the time given, the bench first compares the outputs
with the expected values of line ``k`` (if its check bit is set) and then
drives the inputs of line ``k``. Rising edge ``k`` captures them. Core edges
fall on even picoseconds and register edges on odd ones, so the two clocks
never meet and the crossings resolve the same way in the model and in
simulation.

Line ``k`` of the core file holds the inputs of port cycle ``k-1`` in the
numbering of the specification, so a latency counted in lines equals the
latency in port cycles. Both resets start released and fall with line 0, so
that the asynchronous clear of the reset synchronizers sees an edge from any
start state. test_mode, scan_en and scan_in are held at 0, and scan_out is
not compared.

3 Vector files
==============

Each case ``NAME`` has two files, tests/cases/NAME.core.hex and
tests/cases/NAME.reg.hex, read with ``$readmemh``. Each begins with a comment
line that names its generator. One word is one line. A word with the ``last``
bit set ends the file. The bench runs until the core file's last word; if the
register file ends first, its last inputs are held and its outputs are no
longer checked.

The core word is 176 bits (44 hex digits).

.. table:: Core word

   ========= ========================== ===========
   Bits      Field                      Direction
   ========= ========================== ===========
   [59:0]    ``eq_cancel_sample``       expected
   [60]      ``eq_cancel_valid``        expected
   [100:61]  ``afe_dac_code``           expected
   [101]     ``afe_dac_valid``          expected
   [106:102] ``eq_error_sign``          input
   [107]     ``eq_error_valid``         input
   [157:108] ``afe_adc_sample``         input
   [158]     ``afe_adc_valid``          input
   [168:159] ``pcs_symbol``             input
   [169]     ``pcs_valid``              input
   [170]     ``rst_core_n``             input
   [171]     check                      compare the outputs of this line
   [172]     last                       end of file
   [175:173] 0
   ========= ========================== ===========

The register word is 88 bits (22 hex digits).

.. table:: Register word

   ========= ========================== ===========
   Bits      Field                      Direction
   ========= ========================== ===========
   [31:0]    ``reg_rdata``              expected
   [32]      ``reg_ack``                expected
   [64:33]   ``reg_wdata``              input
   [80:65]   ``reg_addr``               input
   [81]      ``reg_write``              input
   [82]      ``reg_req``                input
   [83]      ``rst_reg_n``              input
   [84]      check                      compare the outputs of this line
   [85]      last                       end of file
   [87:86]   0
   ========= ========================== ===========

The check bit is clear only where the outputs are not yet defined: before
each domain's first reset has acted, and in the register file also in the
line after it, since ``reg_rdata`` is cleared by the second edge of the
reset at the latest (doc/interface.rst, section 3).

4 Cases
=======

The bench has at most twelve runs, named by ``+test=NAME``, and all of them
together finish in under 40 seconds.

.. table:: Cases

   =============== ================================================================
   Case            Content
   =============== ================================================================
   workload        sustained traffic at full rate, adaptation from reset to
                   convergence; prints ``FIGURE samples_per_cycle``,
                   ``FIGURE dac_latency_cycles`` and ``FIGURE cancel_latency_cycles``
                   and gives the activity for power
   reset_core      ``rst_core_n`` alone in mid-traffic at d = 100 with errors still
                   arriving, and during a register access; an access in the first
                   cycle after initialisation ends; reads whose acknowledge has
                   reached ``clk_reg`` when the reset falls (section 4.2)
   reset_reg       ``rst_reg_n`` alone in mid-traffic and during a register access;
                   an access in the first cycle after the reset ends; a write
                   caught by the reset while it waits for initialisation
                   (section 4.2)
   initialise      table initialisation with traffic present, valid inputs dropping
                   and returning
   delay_limits    adaptation at d = 1 and at d = 100; writes of 0 and 127 read back
                   clamped
   freeze          freeze and unfreeze of taps and levels, every tap compared by
                   readback
   readback        table and tap readback, including an entry being updated with
                   levels not frozen
   saturation      tap accumulators driven into saturation and level accumulators to
                   both edges of their bands (section 4.3)
   single_tap      an echo of one tap: tap 0 converges, taps 1 to 4 stay near zero
   inverted        an inverting echo path: levels converge, transmit amplitude holds;
                   then an ideal DAC at LEVEL_STEP 14 (section 4.3)
   gaps            symbol, ADC and error streams dropping and returning
   invert_error    INVERT_ERROR with an equalizer of the opposite convention
                   (section 4.1)
   =============== ================================================================

The latency figures are measured at the ports, as the distance from the rise
of ``pcs_valid`` (or ``afe_adc_valid``) after a gap to the rise of
``afe_dac_valid`` (or ``eq_cancel_valid``) that follows it. A gap counts if it
follows at least 8 lines of steady traffic and starts after initialisation
has ended, and the figure is the largest over all such gaps. The throughput
figure is the lesser of DAC codes and cancelled samples delivered per cycle,
counted at the outputs over the longest window of full-rate input traffic
shifted by the measured latencies. If the core file ends first, the register
lines left over are not applied.

4.1 INVERT_ERROR
----------------

In the run invert_error the equalizer gives 1 for a positive error
throughout. The run has six parts:

.. table:: Parts of invert_error

   ==== ==================================================================
   Part Content
   ==== ==================================================================
   A    CONTROL read as the first access after power-up (0x3), a write of
        0xFFFFFFFF read back as 0x7, TAP_STEP unchanged, then 0x3, 0x5 and
        0x7 read back
   B    the bit set before the freeze bits are cleared: adaptation converges
        (residual 46.4 to 3.4 ADC LSB); a register-port reset alone in
        mid-traffic, its first access reading 0x4; all 26 taps and 64 table
        entries read back after freezing
   C    a register-port reset with a request raised in its last cycle; the
        access reads 0x7
   D    bit 2 changed four times with tap updates open on both sides of each
        write; three taps read back after each write, so an inversion one
        error early or late differs in every later tap
   E    the core reset alone in mid-traffic at d = 100 with errors arriving; a
        read held through the reset is performed in the first cycle after
        initialisation and returns 0x3, and tap 0 reads 0
   F    release 1.2's set-up after the reset, bit clear: the block adapts away
        from the echo (tap 0 from +808,672 to -1,805,760) and stays
        bit-exact to the model
   ==== ==================================================================

On RTL without the bit the run fails at its register line 26 (CONTROL
expected 0x7, read 0x3). Model checks test_invert_mirror,
test_invert_capture_edge and test_invert_resets hold the model to
specification sections 3.5 and 4.4: inverted signs with the bit set give the
outputs, taps and table of the bit clear with the usual convention exactly,
the first inverted error is the one captured at edge a+2, and the resets act
as the interface states.

4.2 Resets across the register bridge
-------------------------------------

Two parts of reset_core read ID (part C) and STATUS (part D) with the core
reset falling 3 ns after the ``clk_reg`` edge at which ``ack_s1`` takes the
acknowledge, and holding for 23 cycles. The model asserts that each read is
performed once, before the reset, and acknowledged with 0xEC0D1A01 and 0x3.
In part E the requester reads ID the same way but keeps ``reg_req`` up for
8 ``clk_reg`` cycles after it sees ``reg_ack``, past the end of
initialisation, and then reads TAP_STEP. The model asserts that the ID read
is performed once and that TAP_STEP returns its own value, 4.
Part D of reset_reg raises a write of 7 to ERROR_DELAY while initialisation
runs after a core reset, and lets the register-port reset act at the
``clk_reg`` edge in the core cycle before initialisation ends, with
``req_s2`` still 1. The model asserts that the write is performed in that
cycle with its own address and data, and a later read of ERROR_DELAY
returns 7.

A zero-delay simulation cannot show hold registers taken half old and half
new, so the RTL also asserts (hold_stable, in register_bridge) that the hold
registers do not change between two core edges while ``req_s2`` is 1 and
``ack_core`` is 0. Verilator checks it in every run of the bench. Yosys
reads the RTL without it.

Part E fails on a bridge whose ``reg_ack`` follows ``ack_s2`` and whose
``req_q`` follows ``reg_req``: the model of that bridge performs the read
twice. Sign-off plants two faults that restore parts of the earlier bridge
(tests/faults/bridge_hold_reset.patch, bridge_rdata_reset.patch). With the
hold registers cleared by the register-port reset, reset_reg fails on
hold_stable. With ``rdata_core`` cleared by the core reset, reset_core fails
at register line 605 (``reg_rdata`` expected 0xec0d1a01, read 0).

A reset that arrives at a ``clk_reg`` edge, seen by some flops and not by
others, cannot be shown in a zero-delay simulation either. The requester
side therefore loads the hold registers one edge before ``req_q`` rises and
``reg_rdata`` one edge before ``reg_ack`` rises, so that every flop sees the
reset before a partial load is requested or acknowledged. No test of the
project covers this.

4.3 Transmit amplitude
----------------------

The transmit amplitude is the least-squares gain of the DAC output against
``N(s)``, here with an ideal DAC, the twelve-tap echo 2.5, -1.1, 0.7, 0.45,
-0.3, 0.2, 0.15, -0.1, 0.08, 0.05, -0.04, 0.03 ADC LSB per level unit, noise
of 0.4 LSB RMS, no far-end signal, ERROR_DELAY 7 and an equalizer that
signs the cancelled sample itself. Part B of the run inverted acquires at
TAP_STEP 6 and LEVEL_STEP 8 for 10,000 cycles and then runs 20,000 cycles at
LEVEL_STEP 14. The case generator asserts a gain within 1% of nominal and a
transmit error under 1 level unit RMS in the last 5,000 cycles.

The level bands are shown at the ports by the saturation case, in which an
echo of the opposite sign against a frozen positive tap 0 drives the levels
of symbols 3, 2 and 0 to their band edges (the generator asserts updates
held at both edges, and DAC codes of 127 and -124). A table that leaves its
bands, as release 1.4's did, changes the DAC codes there, and the bench
fails. A run in which the table locks mirrored needs 80,000 cycles of the
wrong polarity and 50,000 more to tell a recovery, about 140,000 cycles in
all, which is more than a case holds: the bench's runs must stay under
40 seconds together, and sign-off repeats them on both netlists from four
starts. That loop is therefore a model check. The model matches the RTL at
every port in every cycle of the cases, the band edges included.

Longer runs are model checks (model/test_model.py), since a case cannot be
long enough. A window has recovered when its transmit gain is within 1% of
nominal and its residual echo under 4.5 ADC LSB RMS:

.. table:: Model checks of the transmit amplitude

   ======================================= ================================================================
   Check                                   Run and bound
   ======================================= ================================================================
   test_amplitude_reset_steps              2,000,000 cycles at TAP_STEP 4 and LEVEL_STEP 8. Every window of
                                           250,000 cycles after the first within 1%, error under 0.5 level
                                           units RMS
   test_amplitude_step_corners             acquisition at the reset steps, then 300,000 cycles at each
                                           corner of the allowed steps (TAP_STEP 0 and 6, LEVEL_STEP 0 and
                                           14). Every window of 10,000 cycles in the last 200,000 within 1%
   test_recovery_after_long_wrong_polarity acquisition at the reset steps for 10,000 cycles, TAP_STEP 6 and
                                           LEVEL_STEP 14, 5,000 cycles later INVERT_ERROR set (the wrong
                                           polarity) for 80,000 cycles, then cleared. Seeds 1 to 12 with 26
                                           taps, 1 and 2 with 40. Every window of 10,000 cycles from 50,000
                                           to 100,000 cycles after the clear has recovered
   test_recovery_at_reset_steps            the same, with the reset steps written after the clear. Seeds 4,
                                           7, 11 and 12. Every window from 1,800,000 to 2,000,000 cycles
                                           after the clear has recovered
   test_amplitude_after_wrong_polarity     the equalizer of the opposite convention and INVERT_ERROR 0 for
                                           the first 20,000 cycles of adaptation, then INVERT_ERROR set, at
                                           TAP_STEP 6 and LEVEL_STEP 14, at 6 and 8, and at the reset
                                           steps. Seeds 3 to 6. Every window from 50,000 (at 6 and 14) or
                                           150,000 cycles after the write up to 200,000 has recovered
   ======================================= ================================================================

``make check-model`` prints each check's range of gains or recovery times.
Sign-off plants two faults in the model. With entry 63 alone fixed
(tests/faults/model_one_reference.patch) the model checks must report a gain
more than 1% from nominal. With the level accumulators saturating at 24 bits
in place of the bands (tests/faults/model_level_saturation.patch), seeds 4
and 11 of the first recovery check lock with the table mirrored, and the
checks must report a run not recovered 50,000 cycles after the clear. A
third fault, tests/faults/table_level_saturation.patch, plants the same rule
in the RTL, and the bench must fail.

5 Coverage and mutants
======================

Coverage and mutants are run by ``signoff run --only coverage,mutants`` on
every landing. The runs reach the bars of 90% of lines and branches. Of the
mutants drawn from the RTL of release 1.5, the bench catches all 30 of the
first draw and 18 of the 20 in control logic. The two that survive change no
output under any legal input:

.. table:: Surviving mutants

   ==================================== ==============================================================
   Mutant                               Why no test can see it
   ==================================== ==============================================================
   read clock gate of working copy 2    the macro reads only while ``ren_in`` is high, and ``ren_in``
   and of working copy 4 stuck open     is the same enable, so an open gate only adds clock edges
   ==================================== ==============================================================

A reset synchronizer whose first stage is never cleared is caught only
because the reset_reg case raises a request in the last cycle of a
register-side reset.

6 Own checks
============

The sign-off command judges function, logic, timing, layout and the decks.
The scripts below cover the targets that it does not measure, and ``make
own-checks`` runs them. Each prints one verdict line, exits 1 on a miss and 2
when it cannot run. A miss listed in signoff/pending is reported as open.

.. table:: Own checks

   ============== =============================================== =========================================
   Check          Target                                          Limit
   ============== =============================================== =========================================
   cell_count     logic cells of the synthesized netlist, and     50,000, within 10%; spares as planned
                  spare cells of the final database
   slvt_share     SLVT cells among all cells                      at most 35%
   utilization    cells and macros over the core at floorplan     45%, within 3 points
   route_usage    mean global-route usage per layer over the      at most 90% on every layer
                  five reduction columns
   clock_tree     skew and insertion delay of each clock, rising  skew 5% of the period within the history
                  edge; the reference history's lead over the     and among the rest, lead 0 to 60 ps,
                  other registers of clk_core                     insertion 45%
   four_state     no control output unknown after reset (Icarus)  none unknown
   scan_shift     a pattern through every chain in shift mode     arrives after the chain's length
   spares         spare gates, flops and tie cells by group:      as planned (specification 7.6), each cell
                  count, master, place, ties, scan and clock;     within 10 um of its group's centre,
                  distance from each register to the nearest      distance 26 um (control 12 um), usage at
                  spare of each kind; global-route usage in a     most 90% on every layer
                  window around each group
   ============== =============================================== =========================================

The clock limits are the project's. Skew adds to the setup uncertainty of
every internal path, so it is held to the 5% that sign-off allows at the
port registers. Insertion delay is held to 45% of the period because the
chip-level derates act on all of it.

Route usage is worked out from the database saved after global routing, as
specification section 7.1 defines it. The spare check counts the usage of
its windows by the same code (scripts/route_usage_common.tcl), around the
mean position of each group's cells. A spare counts only under its planned
name and master, and a spare flop's clock must reach its port through
buffers alone, with no clock gate or history branch on the way. The check prints the router's own
figure beside it as a cross-check, with the reason that they differ.

Each check was seen to fail once on a deliberate bad input, kept under
tests/faults/.

.. table:: Failing inputs

   ============== =================================================== ==============================================
   Check          Bad input                                           Result
   ============== =================================================== ==============================================
   cell_count     netlist with two cell types removed                 41,727 logic cells, -16.5%
   slvt_share     every other cell swapped to SLVT                    SLVT on 49.5% of the cells
   utilization    floorplan report with a larger cell area            starting utilization 55.0%
   route_usage    one M4 track in three kept                          error: M4 tracks disagree with the router's
                                                                      grid (182,138 against 547,162), exit 2
   route_usage    limit lowered to 10%                                misses on M2, M3, M4 and M6, exit 1
   clock_tree     clock root buffers made delay cells (r10 database)  skew 41.4 ps at SS; insertion 348.3 ps, under
                                                                      400 ps, so the check passes
   clock_tree     head buffer of the phase2 column made a delay cell  skew 128.7 ps at SS and 75.7 ps at FF, history
                  (r10 database)                                      skew 126.1 ps and insertion 400.2 ps at SS,
                                                                      exit 1
   four_state     reset removed from the DAC valid register           afe_dac_valid unknown after reset
   scan_shift     one flop cut out of chain 1                         pattern arrives after 488 of 489 cycles
   cell_count     final database of release 1.1, built without spares no spare cells against 555 planned, exit 1
   spares         final database of release 1.1, built without spares all 50 groups missing, exit 1
   spares         every spare of the control region removed           5 groups and every clk_reg spare flop missing,
                  (tests/faults/spares_region_removed.tcl)            control registers 24.9 to 27.0 um from the
                                                                      nearest spare of each kind, exit 1
   route_usage    new nets with M4 guides across the five columns,    mean M4 usage 112.6% over the five columns,
                  70% of each row's M4 tracks, tracks unchanged       exit 1
                  (tests/faults/route_usage_crowded_guides.tcl)
   ============== =================================================== ==============================================

The spare fault was first seen to fail on a scratch build with the spares
(global route of the plan's first version). On r13 the spare check passes
(largest distance 22.4 um in the canceller and 10.6 um in the control
region, worst window 59.1% on M4), and sign-off plants the fault on each
run (below).

A delay cell at the root of clk_core delays every register alike, so on
r10 it raises the insertion delay at SS by about 40 ps and the skew by
4.3 ps, and the check still passes. The column fault delays one column and
the history branch on its head, and turns r10, which passes the check (skew
37.1 ps at SS and 31.8 ps at FF, insertion at most 308.7 ps), into a miss of
the skew, history skew and insertion limits.

``make check-views`` holds the hand-off views to the block (doc/integration.rst,
section 2). It times a top made of the abstract, the Liberty model and the
hand-off SDC, and compares each port group's worst setup and hold slack at SS
and FF with the block's own figure on extracted parasitics, within 8 ps. On
r10 it passes, every group within 3.62 ps of the block at SS and 1.59 ps at
FF, the largest on the hold of the register port outputs. A fast model
written with both corners loaded (tests/faults/check_views_both_corners.tcl)
fails it with 11 misses at FF (r10).

Sign-off plants these failing inputs itself on each run as faults
(signoff/echo_dpd.toml, section faults): cell_count, slvt_share,
utilization, both route_usage inputs, the column clock fault, spares,
four_state, scan_shift and check-views. Each must turn a passing own check into a miss
that prints the stated text. The root clock fault is not registered, since
the check passes it. The route-usage fault ends on the check's error line
(the M4 tracks no longer match the router's grid) and not on a usage miss,
so it shows that the check refuses a database that it cannot count, and
the lowered limit shows the miss. On the build of r13 sign-off caught all
nine (318 s), once the SLVT input had been taught to leave the dont_touch
spare cells alone. The crowded guides pass the grid reading and end on a
usage miss.
