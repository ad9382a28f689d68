================================
r21: the layout of release 1.5
================================

1 Run
=====

r21 built commit 4b4aac9 from a clean checkout with build/ empty at 12
threads, with ``make views picture floorplan-picture congestion-picture``.
It started at 07:09 UTC and ended at 08:53, in 1 h 44 min, while a trial
of the same routed repair ran beside it at 6 threads. That commit holds the
level bands in the RTL and moves a wire-bound clock leaf buffer in the
routed repair, the fix for r20's clock slew (runs/r20_clock_slew.rst).
``make handoff`` copied the views into handoff/ of the checkout, and sign-off
ran there on r21's build:

.. code-block:: text

   signoff run signoff/echo_dpd.toml --record
   SIGNOFF PASS echo_dpd: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock is not applicable in a checkout that has no locked limits beside
it, and record wrote r21's figures to runs/signoff.csv, which is committed.
The 15 faults were all caught.

The project's own checks pass on the same build (``OWN CHECKS PASS``), and
so does ``make check-views``.

2 Clock leaf and skew
=====================

The routed repair moved the buffer of ``clknet_1_0__leaf_tap_adapt.tap[11]
.gated_clk`` from (61.18, 36.72) to (48.32, 30.65) um, and legalization
placed it at 53.76 um. Its registers no longer appear among the clock pins
over 50 ps at SS, where r20 read 71.1 ps. With the trim held to 60 ps of
slew, the trim made two changes (spread at SS 50.1 to 42.7 ps) where r20's
made six (to 38.2 ps), and the final spread of clk_core outside the history
is 43.5 ps at SS and 35.3 ps at FF, against the limit of 44.4 ps.

.. code-block:: text

   clock_tree  clk_core  SS          888.9 228.6-323.1       400.0       43.5       44.4      43.9    0-60
   clock_tree  clk_core  FF          888.9 145.0-210.3       400.0       35.3       44.4      26.5    0-60

The late end is ``tap_adapt.tap[7].flipped[5]`` at both corners, and the
0.9 ps left at SS is the thinnest margin of the release.

3 Results
=========

.. table:: Sign-off and own-check figures of r21

   ====================================== ============================== ===================================
   Figure                                 Limit                          r21
   ====================================== ============================== ===================================
   Setup at SS, functional mode           no violation                   +27.0 ps
   Hold, worst of SS, TT and FF           no violation                   +10.8 ps (FF)
   Clock slew at the register pins, TT    at most 60 ps                  passed
   Logic cells of the synthesized netlist 50,000 within 10%              50,475; 555 spares and 50 ties
   SLVT share                             at most 35%                    0.8% of the cells
   Starting utilization                   45% within 3 points            45.2% (final 52.1%)
   Static IR drop                         at most 3% per rail            1.89% VDD, 1.59% VSS
   Clock skew of clk_core                 at most 44.4 ps                43.5 ps SS, 35.3 ps FF
   Reference history's lead               0 to 60 ps                     43.9 ps SS, 26.5 ps FF
   Global-route usage over the columns    at most 90% per layer          41.7% on M2, 34.3% on M4
   Views against the block                within 8 ps                    4.00 ps SS, 1.60 ps FF
   ====================================== ============================== ===================================

The worst setup path runs from ``reference_history.history[91]`` into the
first reduction stage of phase 3, and the worst hold at FF ends on the scan
input of ``cancel_output.estimates[80]``.

4 Model checks
==============

``python3 -B model/test_model.py`` on the release's model, the figures that
specification section 8 refers to:

.. code-block:: text

   pass  test_recovery_after_long_wrong_polarity
       TAPS 26 and 40, 14 runs: recovered from 20000 to 30000 cycles after CONTROL 0
   pass  test_recovery_at_reset_steps
       4 runs: recovered from 960000 to 1420000 cycles after CONTROL 0
   pass  test_amplitude_after_wrong_polarity
       TAP_STEP 6, LEVEL_STEP 14: recovered from 20000 to 20000 cycles after CONTROL 4; TAP_STEP 6, LEVEL_STEP 8: recovered from 100000 to 110000 cycles after CONTROL 4; TAP_STEP 4, LEVEL_STEP 8: recovered from 100000 to 100000 cycles after CONTROL 4
   pass  test_amplitude_reset_steps
       reset steps, cycles 250000-2000000: transmit gain 0.9978 to 0.9984, error up to 0.25 level units rms
   all 15 model checks passed

With release 1.4's level rule (the fault model_level_saturation),
test_recovery_after_long_wrong_polarity fails at seed 1, whose gain is
0.9885 in the window from 50,000 cycles, and seeds 4 and 11 lock with tap 0
near -945 and the transmit gain near 1.51 (model runs with those seeds).

5 Not checked
=============

No second run repeated r21 from a clean checkout of the release commit.
The recovery below LEVEL_STEP 8 from the band edges was not run. The
register files have typical-only timing views and no layout, so their
paths, power and IR drop are estimates, as in earlier releases.
