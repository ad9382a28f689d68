==========================================
r07: closure pass on the r06 findings
==========================================

1 Run
=====

The whole flow ran again from synthesis with the scripts of commit cf91e8d,
because the estimate settings changed and every stage reads them. The
sign-off configuration and pending list are those of commit be1e5ce. Every
stage used 12 threads. The run took each finding of r06 at its cause,
as listed below, and one tree run was stopped and redone (section 3).

.. table:: Findings of r06 and their fixes

   === ================================= ================================================= ============================================
   No  Class                             Cause                                             Fix in this run
   === ================================= ================================================= ============================================
   1   estimate against extraction       the platform's layer RC reads about 12% low in    layer RC scaled to the extraction (C +12%,
                                         C on M2 to M7 against the extraction rules        R +3%), setup margin of 20 ps at global route
   2   setup, history into phase 1       the history registers were clocked up to 50 ps    a clock branch of their own in each column,
                                         after their loads                                 joined ahead of the column buffer
   3   grid DRC (M6.W.2, V7.M7.EN.1)     M5-to-M8 via stacks with M6 pads as tall as the   M7 straps, M6-M7 and M7-M8 connections
                                         M8 straps
   4   hold in shift mode                the functional constraints hold scan_in by case   shift-mode hold budget repaired after the
                                         analysis                                          functional hold, at global route and after
                                                                                           routing
   5   slew, scan_out port buffers       no slew repair after placement; stitching tied    repair_design with margins at placement,
                                         scan_out straight to its gate                     global route and the routed repair; a
                                                                                           buffer per scan output
   6   router short on M4                the ECO route ripped up only the named net        second ECO pass rips up every signal net
                                                                                           within 1 um of a marker
   7   clock skew                        see finding 2; history early, gated               history branch by design; late gates moved
                                         accumulators late                                 early from 10 ps
   8   scripts                           tree nets named like their buffers; double-width  nets named apart at the tree; trunk at the
                                         trunk broke rectangle-only on M4 and M5           default width and double spacing from the
                                                                                           tree; ECO route as two plain passes
   9   congestion figure                 two figures for one target                        defined once (specification section 7.1)
   10  picture                           routed-layer view does not read as a floorplan    floorplan picture by unit
   === ================================= ================================================= ============================================

2 Estimate against extraction
=============================

The wire estimate of global routing was compared net by net with the
extraction of the r06 detailed route, over the 966 nets of the worst 100 SS
paths and a fit over 21,187 signal nets. Resistance agrees within 3% and via
resistance within 5%. Capacitance per unit length reads about 11% higher in
extraction on M2, M3, M4 and M6.

.. table:: Capacitance by layer, r06 (fF/um, against global-route guide length)

   ====== ========= =========== ========= =======
   Layer  Platform  Estimate    Extracted Ratio
   ====== ========= =========== ========= =======
   M2     0.185     0.199       0.221     1.11
   M3     0.154     0.167       0.182     1.09
   M4     0.189     0.188       0.208     1.11
   M6     0.176     0.177       0.197     1.11
   ====== ========= =========== ========= =======

Tested on the r06 global-route database against its extracted detailed
route, the scaled layer RC moved the worst clk_core setup slack from +4.6 ps
to -33.0 ps, against -39.9 ps extracted, a residual of 6.9 ps. The error
still depends on net length (nets under 10 um read 30% high, nets over
50 um 14% low), so a margin of 20 ps is asked of the repair at global route.
The extracted worst path is still read 21 ps optimistic, since its long
branches are on the low side.

3 Tree and global route
=======================

The first tree run of r07 estimated clock wires with the extracted average of
all r06 clock nets (52.9 ohm/um, vias included). That average comes from
short leaf nets, and the tree builder answered it with more levels:
insertion 314 to 426 ps at SS by estimate, over the 400 ps limit. The run
was stopped after the tree, clock wires went back to the M5 estimate, and
the flow ran again from synthesis. The figures below are that second
run's.

The reference history now has a clock branch of its own in five columns
(180 registers), joined ahead of each column buffer after the tree is
balanced:

.. code-block:: text

   History clock pins 180, mean arrival 262.2 ps at SS, 49.4 ps ahead of the other clock pins
   Clock pins of clk_core at SS: 279.8 to 330.2 ps, mean 311.6 ps

.. table:: Timing by stage (ps)

   ============================== ========= ========= ========= =========
   Stage                          Setup SS  TNS SS    Hold SS   Hold FF
   ============================== ========= ========= ========= =========
   tree, after repair             +10.1     0         +15.7     +8.1
   global route, before repair    -70.3     -5904.3   +7.7      -31.6
   global route, after repair     +8.3      0         +24.3     +14.7
   detailed route, extracted      +12.7     0         +21.2     +6.8
   ============================== ========= ========= ========= =========

The calibrated estimate at global route read 4.4 ps worse than the
extraction after detailed routing, where the platform's estimate of r06 read
44.5 ps better. Repair at global route stopped at +8.3 ps of its 20 ps
margin. The shift-mode hold of the scan inputs read -1.1 ps at SS and
-1.7 ps at FF before its own repair and +24.3 and +15.0 ps after it.

Global routing left no overflow. Over the five phase columns, in the
specification's definition, usage was 41.5% on M2, 32.1% on M3, 34.8% on
M4, 6.2% on M5, 23.5% on M6 and 0.1% on M7 (r06: 0.0% on M7). The router's
own figures, which count its 25% reserve and the blocked tracks as used,
were 77.2%, 58.6%, 60.4%, 35.3%, 60.4% and 39.4%. The M7 straps block 11.8%
of the M7 tracks over the columns. runs/r07_congestion.png is the map of
this global route (``make congestion-picture``).

4 Detailed route
================

The router ended at no violation in its seventh pass, after 35 minutes of
routing:

.. code-block:: text

   iteration   0      1     2     3    4    5    6
   violations  12102  1924  1260  38   4    4    0
   minutes     9.5    12.7  8.3   3.1  0.4  0.1  0.7

In r06 the passes from the fourth on took about ten minutes each on one
thread, because every violation left was of the rectangle-only rule at the
double-width trunk, which the router could not clear and worked again in
every pass. With the trunk at the default width from the tree stage, none
arose. The stage's timing report is valid now that the tree's nets are
named apart from their buffers.

5 Routed repair and ECO route
=============================

The routed repair stage extracted the detailed route in a session of its
own and found setup and functional hold met. Slew repair with a 10 ps margin
found 5 nets over and inserted 3 buffers. The shift-mode hold of the scan
inputs read +4.9 ps at SS and +3.0 ps at FF on the extraction, and its
repair at a 15 ps margin added 172 hold buffers (after: +21.2 and +15.0 ps
by estimate). The detailed route left no violation, so the ECO route's
first pass routed only the 348 nets that repair had changed, and the second
pass did not run:

.. code-block:: text

   iteration   0     1     2     3    4
   violations  409   186   176   3    0

.. table:: Routed repair (ps, extracted)

   ============================== ========= ========= ========= =========
   Stage                          Setup SS  TNS SS    Hold SS   Hold FF
   ============================== ========= ========= ========= =========
   detailed route                 +12.7     0         +21.2     +6.8
   after the ECO route            +13.4     0         +20.8     +14.1
   ============================== ========= ========= ========= =========

6 Sign-off
==========

``signoff run signoff/echo_dpd.toml --record`` ran on the final database,
GDS and views of this run. Its first pass failed only because the pending
rows of r06 (slack, electrical, routing, DRC and LVS) had nothing left to
fail under them. With those rows removed, the second pass reads:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   SIGNOFF PASS echo_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. table:: Sign-off figures, before and after

   ============================== ======================== ========================
   Item                           r06                      r07
   ============================== ======================== ========================
   setup, func, SS                -19.7 ps, 25 endpoints   +13.4 ps
   hold, func, FF                 +5.0 ps                  +14.1 ps
   hold, shift, FF                -6.0 ps (scan_in[6])     +14.1 ps
   slew over the limit, SS        17 pins (351 ps)         0 (worst 304.7 ps)
   port buffers missing           8 (scan_out)             0
   router violations              1 (M4 short to VDD)      0
   LVS shorts                     1                        0
   DRC M6.W.2 / V7.M7.EN.1        154 / 26                 0 / 0
   static drop VDD / VSS          1.16% / 0.61%            1.92% / 1.63%
   power on the workload          92.7 mW                  93.2 mW
   cell area                      7,912.8 um2              8,096.1 um2
   ============================== ======================== ========================

The worst setup path is still from the reference history into the first
reduction stage (history[33] to phase[3].first_stage[5]). The deck ran on 47
of the die's 232 windows, as the command draws them, and its 26,513 markers
there lie in the 18 rules that stock blocks break too. The static drop rose
with the new grid, worst at the register files of the table (13.4 mV on VDD
at working copy 3), since the M6 straps now reach M8 only where an M7 strap
crosses them, every 10.8 um, where the old stacks joined every 5.4 um. It
stays within the 3% limit on both rails.

7 Project checks
================

``make own-checks`` on the same build:

.. code-block:: text

   cell_count   pass
   slvt_share   SLVT cells 341 of 63472, 0.5% (limit 35.0%)
   utilization  starting 45.3%, final 52.0%
   route_usage  M2 41.5%, M3 32.1%, M4 34.8%, M5 6.2%, M6 23.5%, M7 0.1% (limit 90.0%)
   clock_tree   clk_core skew 69.0 ps at SS, 63.9 ps at FF (limit 44.4 ps); history 42.1 ps ahead at SS
   four_state   pass, RTL and final netlist
   scan_shift   8 chains flushed through the final netlist

The clock check of r06 read its figure from the falling-edge section of
report_clock_latency (60.2 ps). Read at the rising edge, r06's skew was
50.8 ps over all registers. The check now takes the rising edge of each
register clock pin, and keeps the history apart.

The skew stays open. The phase0 column holds only 105 ungated registers, so
the tree builder gives it two levels where the other columns get three or
four, and the column balance, which averages the gated tap registers into
the column, does not see it: cancel_output.delayed_valid is clocked first.
The gates of taps 5 to 7 stand on the edge between the table and phase0
columns, about 22 um from their band buffer, and their registers are last.
On a copy of this run's tree, a balance on ungated registers with a BUFx8
under the phase0 column buffer, those gates moved to the table's early band
and a buffer ahead of the control registers' gate read 40.5 ps at SS and
39.3 ps at FF by estimate, against 61.2 and 44.6 ps for the tree as built.
That change has not run through the flow.

``make check-views`` times a top made of the LEF, the Liberty models and the
hand-off SDC, against the block's own extracted timing, port group by port
group. Every group agrees within 8 ps except the hold of the equalizer
inputs at SS, where the model reads 66.69 ps against 58.60 ps (8.09 ps).

8 Pictures
==========

runs/r07_floorplan.png (``make floorplan-picture``) shows the final layout
with the cells coloured by unit. The phase columns do not hold their
phases: the reduction logic of each phase spreads over three or four
columns, which is why history bits still cross 80 to 150 um on the worst
paths. runs/r07_routed.png (``make picture``) shows M6 and M7 over the cell
outlines, and runs/r07_congestion.png the global-route usage.
