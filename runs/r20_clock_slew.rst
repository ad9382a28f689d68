======================================
r20: first layout of release 1.5
======================================

1 Run
=====

Release 1.5 holds every table level in the band of its symbol
(specification, sections 3.2 and 3.6), so it is a new layout. r20 built the
RTL of commit 252974c with the constraints and flow of release 1.4, in the
development repository with build/ empty, at 12 threads. It started at
05:15 UTC and had built every stage to the views by 06:44, in 89 minutes.
``signoff run signoff/echo_dpd.toml --record`` on that build failed one
check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 372 s
           fail slew/func/TT: 68.651 ps (at most 60), tap_adapt.tap[11].accumulator[15]$_SDFF_PN0_/CLK; 7 of 3565 pins over
           fail slew/shift/TT: 68.651 ps (at most 60), tap_adapt.tap[11].accumulator[15]$_SDFF_PN0_/CLK; 7 of 3565 pins over

The other 29 checks passed, DRC, LVS, IR, power, slack and the 15 faults
among them (the bench failed on tests/faults/table_level_saturation.patch
and the model checks on model_level_saturation.patch), and the project's
own checks and ``make check-views`` passed:

.. code-block:: text

   SIGNOFF FAIL echo_dpd (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record
   OWN CHECKS PASS

Its figures are in the table of section 3.

2 Cause and fix
===============

The seven pins are registers of tap 11's accumulator on one leaf of its
gated clock, ``clknet_1_0__leaf_tap_adapt.tap[11].gated_clk``. The leaf's
buffer stood at (61.9, 36.9) um beside the clock gate, while seven of its
ten registers lay at x 36.4 to 39.1 um, about 25 um away, so the slew was
set by the wire. Read at SS on the extracted parasitics, the pins saw
64.6 ps after detailed routing and 71.1 ps on the final database, where the
routed repair had given the buffer its SLVT flavour and the ECO route had
routed the net again. The typical corner reads about 3% below SS on these
pins (68.7 ps against 71.1 ps). The driver trim of the routed repair held
the slew to 80 ps at SS, which does not keep it under sign-off's 60 ps at
TT.

A larger buffer does not mend a wire-bound leaf. On the final database the
worst pin read 73.1 ps at SS with BUFx12f (LVT), 71.0 with BUFx16f, 68.9
with BUFx24 and 68.0 with BUFx24 in SLVT. Commit 4b4aac9 therefore moves
such a leaf buffer in the routed repair: every buffer whose register clock
pins see more than 55 ps at SS goes to the centre of its pins' bounding box,
and both of its nets are routed again. The trim's own slew bound becomes
60 ps at SS. Run r21 builds that commit.

3 Results
=========

.. table:: Figures of r20

   ====================================== ============================== ===================================
   Figure                                 Limit                          r20
   ====================================== ============================== ===================================
   Setup at SS, functional mode           no violation                   +27.0 ps
   Hold, worst of SS, TT and FF           no violation                   +10.8 ps (FF)
   Clock slew at TT                       at most 60 ps                  68.651 ps on 7 pins, failed
   Logic cells of the synthesized netlist 50,000 within 10%              50,475; 555 spares and 50 ties
   SLVT share                             at most 35%                    0.8% of the cells
   Starting utilization                   45% within 3 points            45.2% (final 52.1%)
   Clock skew of clk_core                 at most 44.4 ps                39.1 ps SS, 34.6 ps FF
   Global-route usage over the columns    at most 90% per layer          41.7% on M2, 34.3% on M4
   Static IR drop                         at most 3% per rail            1.89% VDD, 1.59% VSS
   Power on the workload at TT            --                             90.3 mW
   Views against the block                within 8 ps                    4.00 ps SS, 1.60 ps FF
   ====================================== ============================== ===================================

Global route ended with no overflow and detailed routing with no
violation, in 29 minutes (iterations 11685, 1766, and then down to 0 in
the later passes). The routed repair trimmed 6 clock drivers, which took
the spread at SS from 50.1 to 38.2 ps, and the ECO route took 22 minutes.

4 Not kept
==========

The record check wrote r20's figures to runs/signoff.csv without comparing
them, and neither that file nor r20's views were committed, since r21
replaces the layout.
