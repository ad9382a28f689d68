==========================================
r10: clock tree balance and timing models
==========================================

1 Run
=====

Run r07 left two of the project's checks open: the skew of clk_core among
the registers outside the reference history (69.0 ps at SS, 63.9 ps at FF,
against 44.4 ps) and the SS timing model's hold at the equalizer inputs
(8.09 ps over the 8.0 ps tolerance of ``make check-views``). This run takes
both at their cause.

``make signoff`` ran from a fresh clone of commit f792347 with build/ empty,
at 12 threads. It was stopped during the ECO route when the routed trim of
section 4 was ready. The clone then took commit 650f328, which changes only
flow/route_repair.tcl, and ``make signoff`` continued in the same build: the
content stamps kept synthesis to detailed route and ran the routed repair,
the ECO route, the final stage, the views, sign-off and the own checks
again (2,804 s). Synthesis to the end of detailed route had taken 66
minutes, so the whole flow takes about 1 h 53 min.

Run r09, from commit 6f6c212 with a first version of the new tree, reached
global route (setup +15.7 ps, hold +13.5 ps at FF) and was stopped during
detailed routing, when the tree of section 2 was ready. It is not recorded
further.

2 Clock tree
============

In r07 the tree was balanced on the mean of each column, gated registers
included, and gates were moved between bands in steps of about 22 ps. The
phase0 column's 105 ungated registers had a tree two levels deep and came
first. The gates on the table-phase0 edge stood up to 22 um from their
band buffer and their registers came last. Comparing r07's routed clock
arrivals with the estimate at the tree showed where the estimate fails: the
nets that run far, the table column's early band to gates 30 to 40 um away
(10 to 24 ps late once routed) and the table column's east leaf
(clkbuf_leaf_17, 22 um from its parent, 17 ps late once routed).

The tree of this run (specification section 7.4) works with finer knobs.
Each clock gate is placed at the centre of its registers before the tree is
built. Every column has a head buffer that feeds its column buffer, its gate
bands and its history branch, so that the gates are reached one stage
early. Columns are held to the latest column by delay buffers between head
and column buffer, sized pass by pass, and each gated tree's root buffer is
sized down a step at a time until its registers meet the mean of the column
trees. The table below gives the check's measure (rising edges, derates
off, estimated parasitics) for the trees tried on the r07 placement.

.. table:: Skew outside the history by tree, on the r07 placement (ps)

   ============================================ ======= ======= ========
   Tree                                         SS      FF      Lead SS
   ============================================ ======= ======= ========
   r07, as built                                61.2    44.6    45.2
   gates at their registers, BUFx8 under the    52.1    33.4    46.6
   phase0 tree, early bands (6f6c212, r09)
   heads, delay and root sizing (f792347, r10)  37.3    31.9    45.1
   ============================================ ======= ======= ========

The tree stage logs the result of each pass. Five columns got delay
buffers (phase0 two, a BUFx12f and a BUFx4). 23 of the 30 tuned gates
reached the smallest root and got a buffer ahead of their clock pin, and
their roots ended between BUFx2 and BUFx12f.

3 Timing by stage
=================

The table below follows the worst slack through the stages. Setup at the
tree and after it reads a few ps lower than in r07, and the routed repair
had one endpoint to mend.

.. table:: Timing by stage (ps)

   ============================== ========= ========= ========= =========
   Stage                          Setup SS  TNS SS    Hold SS   Hold FF
   ============================== ========= ========= ========= =========
   tree, after repair             +10.8     0         +22.2     +10.0
   global route, before repair    -64.4     -10109.1  +14.9     -6.1
   global route, after repair     +10.3     0         +23.7     +5.7
   detailed route, extracted      -2.8      -2.8      +8.5      -3.9
   after the ECO route (sign-off) +6.0      0         +29.8     +14.2
   ============================== ========= ========= ========= =========

Detailed routing ended without violations in its eighth pass, after 33.5
minutes:

.. code-block:: text

   iteration   0      1     2     3    4    5    6    7
   violations  11674  1766  1064  29   4    3    3    0

The estimate at global route read 13.1 ps better than the extraction after
detailed routing, where r07 read 4.4 ps worse. The worst path is still from
the reference history into the first reduction stage (history[79] to
phase[1].first_stage[38]).

4 Routed trim
=============

On the extraction of the detailed route the check's measure read 46.8 ps at
SS and 35.2 ps at FF, with the east leaf of the table column again the
latest group and the written-entry registers of the table adaptation the
earliest. The routed repair stage now trims the tree before its timing
repair. It reads the spread as the check does, gives the latest leaf group
an SLVT driver (or its parent), which keeps every wire, and the earliest a
driver one size smaller, whose two nets are routed again, and keeps a
change only where the spread narrows:

.. code-block:: text

   Clock spread before the trim 46.8 ps at SS (271.7 to 318.5 ps)
   Trim clkbuf_leaf_17_clock_column_table_net        BUFx8_ASAP7_75t_SL     late  spread 46.8 -> 40.4 ps
   Trim clkbuf_2_3__f_table_adapt.written_clk        BUFx10_ASAP7_75t_L     early spread 40.4 -> 40.4 ps
   Trim clkbuf_3_7__f_clock_column_table_net         BUFx12f_ASAP7_75t_SL   late  spread 40.4 -> 40.0 ps
   ...
   Clock spread after the trim 36.9 ps at SS (271.7 to 308.7 ps), 13 drivers changed

The trim took 79 s. The timing repair that follows it gave 3 cells an SLVT
flavour for setup, inserted 4 hold buffers in functional mode and 183 for
the shift-mode hold of the scan inputs. Of the 374 nets that the trim and
repair changed, 185 lost their wires. The ECO route routed them without a
violation in five passes (610, 218, 216, 2, 0), and its second pass had
nothing to do.

5 Sign-off
==========

``make signoff`` ended with sign-off failing only the rebuilt check, since
the committed views were still r07's:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed
   SIGNOFF FAIL echo_dpd (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

``make handoff`` then copied this run's views into handoff/. The LEF is
unchanged. With the two rows of signoff/pending removed (section 6),
``signoff run signoff/echo_dpd.toml --record`` on the same build wrote
runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS echo_dpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The views and the record went into commit 445f0a8. ``make signoff`` at that
commit, on the same build, found every stage up to date and reran sign-off
and the own checks (986 s):

.. code-block:: text

   signoff run:  SIGNOFF PASS echo_dpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own checks:   OWN CHECKS PASS

.. table:: Sign-off figures, r07 and r10

   ============================== ======================== ========================
   Item                           r07                      r10
   ============================== ======================== ========================
   setup, func, SS                +13.4 ps                 +6.0 ps
   hold, worst of modes and       +14.1 ps (FF)            +14.2 ps (FF)
   corners
   slew over the limit            0 (worst 304.7 ps)       0 (worst 290 ps)
   router violations              0                        0
   LVS shorts and opens           0                        0
   static drop VDD / VSS          1.92% / 1.63%            1.92% / 1.62%
   power on the workload          93.2 mW                  93.3 mW
   cell area                      8,096.1 um2              8,081.1 um2
   ============================== ======================== ========================

6 Project checks
================

The own checks of the same ``make signoff``:

.. code-block:: text

   cell_count   logic cells 50474, planned 50000, deviation +0.9% (limit +-10%)
   slvt_share   SLVT cells 426 of 63242, 0.7% (limit 35.0%)
   utilization  starting 45.3%, final 51.9%
   route_usage  M2 41.5%, M3 32.2%, M4 34.7%, M5 5.9%, M6 23.7%, M7 0.1% (limit 90.0%)
   clock_tree   clk_core skew 37.1 ps at SS, 31.8 ps at FF (limit 44.4 ps); history 41.7 ps ahead at SS
   four_state   pass, RTL and final netlist
   scan_shift   8 chains flushed through the final netlist

clock_tree passes for the first time. The history's own skew is 32.0 ps at
SS and 21.1 ps at FF, its lead 41.7 and 26.2 ps, and the insertion delay at
most 308.7 ps at SS. The check reported the clock_tree row of
signoff/pending as stale, and the row was removed.

``make check-views`` passes on this run's views: every port group of the
top built from the LEF, the Liberty models and the hand-off SDC lies within
3.62 ps of the block's own timing (reg_out hold at SS). The models now carry
the slew that the block's driving cell gives each clock port (clk_core 14.4
to 16.0 ps at SS, 8.0 to 8.8 ps at FF), without the cell's delay. The
check_views row of signoff/pending was removed as well.

7 Open and unchecked
====================

signoff/pending holds no row after this run. The setup margin at SS fell
from 13.4 to 6.0 ps, since the estimate at global route now reads long:
repair at global route stopped at +10.3 ps against its 20 ps margin, and
the extraction read 13.1 ps worse. The tree's balance and trim read arrival
with the sign-off helpers of the functional SDC, and the balance at the tree
stage reads the late arrival with derates where the check reads the mean of
early and late without them, which left the table adaptation's gates 6 to
9 ps early there. The register files' views are typical only, so their
paths, power and drop remain estimates.

8 Pictures
==========

runs/r10_floorplan.png (``make floorplan-picture``) shows the final layout
with the cells coloured by unit, runs/r10_routed.png (``make picture``) M6
and M7 over the cell outlines, and runs/r10_congestion.png the global-route
usage.
