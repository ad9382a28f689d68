========================================================
r13: spare cells and setup margin for metal-only changes
========================================================

1 Run
=====

Release 1.1 (r10, r11) carried no spare cells and kept +6.0 ps of setup at
SS, too little for a late change made in metal alone. This run builds the
base of release 1.2: the same RTL (frozen at 6fcdb88), TAPS 26 and outline,
with the spare plan of specification section 7.6, the unfenced placement
that run r12 kept, and repair margins set for +15 ps of setup on
extraction.

``make signoff`` ran from a fresh clone of commit 8b51df6 with build/ empty,
at 12 threads. Synthesis to the hand-off views took 7,225 s. The plain
sign-off run of ``make signoff`` was stopped once it had started, because
the committed views were still those of release 1.1. ``make handoff`` then
copied this run's views, and ``signoff run signoff/echo_dpd.toml --record``
and the own checks ran on the same build (section 5).

2 Spare cells
=============

Spare gates and flops are created after global placement, before the scan
chains are stitched (flow/spares.tcl, plan in flow/spare_plan.tcl). The
detailed placement legalised them within 2.2 um of their planned centres.
The chains took the 55 spare flops: chains 0 to 6 hold 495 or 496 flops
each, and chain 7 holds the 83 clk_reg flops and the 5 clk_reg spares. The
tree stage hung the clk_core spares on the ungated column buffers.

The spare check on the final database, with the global-route database of
the same run for the windows:

.. code-block:: text

   spares  totals     spare gates 500 of 500, spare flops 55 of 55, tie cells 50 of 50
   spares  region     registers  limit   inv   buf nand2  nor2  and2   or2  xor2 xnor2 aoi22 flop_core flop_reg
   spares  table            664   26.0  16.8  18.1  17.5  17.5  18.0  18.9  17.8  18.1  18.7      19.0        -
   spares  delay             73   26.0  12.5  12.5  13.2  13.1  12.7  12.9  12.8  12.8  13.0      12.5        -
   spares  canceller       2685   26.0  21.2  22.1  22.3  21.5  21.6  21.7  22.1  22.2  21.7      22.4        -
   spares  control           85   12.0  10.0   9.1   9.7  10.6   9.9   9.3  10.2  10.2   9.5       9.1      8.8
   spares  worst window per layer: M2 56.2% (column2_east_south), M3 55.7% (column0_east_spine),
           M4 59.1% (column2_west_spine), M5 31.5% (delay_middle), M6 58.8% (column2_west_spine),
           M7 4.2% (delay_middle) (limit 90.0%)
   spares  PASS

The control region's bound (12 um) is the tightest, with 1.4 um to spare.
The windows leave at least 31 points of every layer free at each group.

3 Timing by stage
=================

The global-route repair works to a margin of 30 ps: the specification's
15 ps plus the larger of the estimate's errors against extraction in r07
(4.4 ps pessimistic) and r10 (13.1 ps optimistic). Its first round ended at
+24.2 ps by the repair's own reckoning, and at +1.1 ps once the 498 shift
hold buffers had been legalised and the nets routed again. A second round
(48 endpoints) brought it to +30.0 ps. The routed repair works to 25 ps on
extraction, 10 ps above the target for what its placement estimates and the
ECO route lose.

.. table:: Timing by stage (ps)

   ============================== ========= ========= ========= =========
   Stage                          Setup SS  TNS SS    Hold SS   Hold FF
   ============================== ========= ========= ========= =========
   tree, after repair             +10.7     0         +22.1     +9.9
   global route, before repair    -114.1    -17852.2  -11.1     -28.1
   global route, first round      +1.1      --        --        --
   global route, second round     +30.0     0         +29.1     +14.5
   detailed route, extracted      +14.7     0         -9.4      -10.0
   after the ECO route (sign-off) +26.3     0         +26.6     +14.6
   ============================== ========= ========= ========= =========

The estimate at global route read 15.3 ps better than the extraction, close
to r10's 13.1 ps. Over r07, r10 and r13 the estimate's error thus ranges
from 4.4 ps pessimistic to 15.3 ps optimistic, and the 30 ps margin covered
the worst of them with the routed repair's help. Before repair, global
route read 50 ps worse than in r10, and the cause was not traced. After
the first round the worst path ran from a control register (TAP_STEP) over
its 68-pin buffered net to tap 23's accumulator, with 53 ps of clock skew
against it.

Detailed routing took 40.7 minutes and left 2 violations (end-of-line
keep-out on M4 at the pins of working copy 4). The routed repair's clock
trim took the spread from 47.4 to 38.4 ps at SS with 9 drivers. Its timing
repair resized 14 cells for 4 endpoints, and added 2 hold buffers and 177
for the shift-mode hold of the scan inputs. The ECO route rerouted the 3
nets named by the 2 violations and the 365 changed nets without a
violation in five passes (816, 248, 246, 6, 0) and 24.1 minutes.

4 Slack by path group
=====================

``make path-groups`` on the final database and its SPEF (functional mode,
setup at SS, hold at FF) gives the groups where spares are likeliest to be
used:

.. table:: Slack by path group (r13, ps)

   ================================ ========= =========
   Group                            Setup SS  Hold FF
   ================================ ========= =========
   into the history (D pins)        +72.1     +19.3
   from the history                 +26.3     +15.6
   register port, clk_reg           +112.9    +15.1
   register port, core side         +112.9    +15.0
   control registers                +74.0     +15.8
   from eq_error_sign               +58.6     +77.2
   into the eq_cancel outputs       +204.1    +57.2
   rest of the block                +30.3     +14.6
   whole block                      +26.3     +14.6
   ================================ ========= =========

The history leads the other registers by 43.2 ps at SS. The worst path into
it is the synchronous reset (core_reset.second_stage to history[88]) with
+72.1 ps, so the lead ceiling of 60 ps would still leave it +55 ps, and the
ceiling was not tightened. The worst path of the block runs from the
history into the first reduction stage (history[69] to
phase[1].first_stage[7]).

5 Sign-off
==========

With this run's views in handoff/, ``signoff run --record`` on the same
build wrote runs/signoff.csv. Every check passed except faults:

.. code-block:: text

   ERROR faults       8 of 9 items passed, 328 s
           error slvt_share_swap: the fault's build failed, which is no catch ...
           [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_table_west_south_inv_0
   SIGNOFF FAIL echo_dpd (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, levels, record

The SLVT fault swapped every other cell, and odb refuses to swap a
dont_touch spare. The fault now skips dont_touch cells
(tests/faults/slvt_share_swap.tcl, commit 4e83065), and the SLVT check
fails on it with 50.5% of the cells in SLVT. With the mended input,
``signoff run --only faults`` on this build caught all nine faults:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 318 s

.. table:: Sign-off figures, r10 and r13

   ============================== ======================== ========================
   Item                           r10                      r13
   ============================== ======================== ========================
   setup, func, SS                +6.0 ps                  +26.3 ps
   hold, worst of modes and       +14.2 ps (FF)            +14.6 ps (FF)
   corners
   slew over the limit            0 (worst 290 ps)         0 (worst 295.2 ps)
   router violations              0                        0
   LVS shorts and opens           0                        0
   static drop VDD / VSS          1.92% / 1.62%            1.92% / 1.62%
   power on the workload          93.3 mW                  93.8 mW
   cell area                      8,081.1 um2              8,174.4 um2
   placed cells                   63,242                   64,023
   ============================== ======================== ========================

The spares and the larger repair cost 93.3 um2 of cell area and 0.46 mW.

6 Project checks
================

.. code-block:: text

   cell_count   logic cells 50474, planned 50000, deviation +0.9% (limit +-10%)
   cell_count   spare cells 555 (500 gates, 55 flops) and 50 ties, planned 555 (500 gates, 55 flops) and 50 ties
   slvt_share   SLVT cells 1812 of 64023, 2.8% (limit 35.0%); 2.5% of the cell area
   utilization  starting utilization 45.3%, final 52.4%
   route_usage  over the five columns: M2 41.6%, M3 32.3%, M4 34.5%, M5 5.9%, M6 24.0%, M7 0.1% (limit 90.0%)
   clock_tree   clk_core SS skew 38.8 ps, FF 37.5 ps (limit 44.4 ps); history 43.1 ps ahead at SS
   spares       PASS
   four_state   pass, RTL and final netlist
   scan_shift   8 chains flushed through the final netlist
   OWN CHECKS PASS

The clock_tree check ran with the spares in place. The history's own skew
is 31.8 ps at SS and 20.8 ps at FF, and the insertion delay at most
310.5 ps at SS. The skew at FF rose from 31.8 ps (r10) to 37.5 ps.

``make check-views`` passes on this run's views: every port group of the
top built from the LEF, the Liberty models and the hand-off SDC lies within
3.95 ps of the block's own timing at SS (register port outputs, hold) and
1.82 ps at FF (equalizer inputs, hold).

7 Power
=======

``make power-breakdown`` splits sign-off's power table of this run
(93.8 mW at TT on the workload) by unit and clock part. The register files
take 54.2 mW with the limits' addition, the logic 33.2 mW and the clock
network 6.4 mW. doc/integration.rst, section 4, gives the table.

8 Open and unchecked
====================

The metal-only ECO stage (flow/eco_metal.tcl) was tried on a copy of this
run's final database with one spare buffer taken into use. The router's
first pass over the whole die left 132 violations spread across it, not at
the changed nets, and the trial was stopped there, so the stage has not yet
completed a routed change. The cause of those violations was not found.
