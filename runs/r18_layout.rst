==================================
r18: the layout of release 1.4
==================================

1 Run
=====

Release 1.4 mends three defects of release 1.3 in the RTL, so it is a new
layout and not a metal change. INVERT_ERROR, which release 1.3 made in metal
on release 1.2's database, is now part of the RTL, with the freeze bits on
the register clock gate. The register bridge's hold registers and its read
data register have no reset, and its requester side steps one ``clk_reg``
edge at a time (doc/interface.rst, sections 3 and 5). Table entries 3, 12,
48 and 63 keep their nominal levels (specification, sections 3.2 and 8).

``make signoff`` ran from a fresh clone of commit bec9f43 with build/ empty
at 12 threads. It started at 00:24 UTC and had built every stage to the
views by 01:38, in about 74 minutes. Its own sign-off run was then stopped,
since it would have judged the vectors and configuration of bec9f43, and
sign-off ran from the development repository on r18's build instead:

.. code-block:: text

   signoff run signoff/echo_dpd.toml --record
   SIGNOFF PASS echo_dpd: 30 passed; not applicable: frozen, antenna, levels, record

That run started at commit 5e1aece, whose RTL, constraints and flow equal
bec9f43's, and took 16 minutes. Commit 995e065, which lets Icarus leave the
RTL's assertion out in the own checks, landed while it ran, and its faults
check read it (all 13 faults caught). The record was committed as dd98cb5.
The project's own checks pass on the same build (``OWN CHECKS PASS``, 8 of
8), and so does ``make check-views``.

2 Timing by stage
=================

The table gives r18's slack at each stage beside r13's, release 1.2's base.

.. table:: Timing by stage (ps)

   ============================== ================= =================
   Stage                          r18 setup / hold  r13 setup / hold
   ============================== ================= =================
   tree, after repair             +12.5 / +10.0     +10.7 / +9.9
   global route, before repair    -67.1 / -3.7      -114.1 / -28.1
   global route, after repair     +30.1 / +15.0     +30.0 / +14.5
   detailed route, extracted      +25.7 / +5.3      +14.7 / -10.0
   after the ECO route            +25.4 / +14.7     +26.3 / +14.6
   sign-off, SS setup / FF hold   +25.4 / +14.7     +26.3 / +14.6
   ============================== ================= =================

Setup is at SS and hold the worst of SS and FF, on the flow's estimate up
to global route and on extracted parasitics after it. Global route ended
with no overflow. Detailed routing took 25 minutes and left no violation
(iterations 12599, 1807, 1116, 20, 0). The routed repair trimmed 16 clock
drivers, which took the spread at SS from 42.3 to 34.8 ps, and changed 408
nets, and the ECO route rerouted them in five passes (538, 254, 251, 2, 0)
and 16 minutes.

3 Results
=========

.. table:: Sign-off and own-check figures of r18

   ====================================== ============================== ===================================
   Figure                                 Limit                          r18
   ====================================== ============================== ===================================
   Setup at SS, functional mode           no violation                   +25.4 ps
   Hold, worst of SS, TT and FF           no violation                   +14.7 ps (FF)
   Logic cells of the synthesized netlist 50,000 within 10%              50,412; 555 spares and 50 ties
   SLVT share                             at most 35%                    0.7% of the cells
   Starting utilization                   45% within 3 points            45.2% (final 52.0%)
   Static IR drop                         at most 3% per rail            1.90% VDD, 1.59% VSS
   Power on the workload at TT            --                             90.2 mW
   Clock skew of clk_core                 at most 44.4 ps                34.8 ps SS, 30.8 ps FF
   Reference history's lead               0 to 60 ps                     42.7 ps SS, 25.3 ps FF
   Global-route usage over the columns    at most 90% per layer          41.3% on M2, 34.3% on M4
   Views against the block                within 8 ps                    3.52 ps SS, 1.77 ps FF
   DRC                                    no violation                   0 (26,897 stock markers in 17
                                                                         rules not judged)
   ====================================== ============================== ===================================

The cell area is 8,102.9 um2 against r13's 8,174.4 um2, and the wire
length 485 mm against 497 mm. The floorplan sizes regions and phase columns
from the units' cell areas, so the south and north pins, which are spread
over them, lie up to 0.336 um east of r13's.

4 What failed on the way
========================

Run r17 built commit b59f4b4, with the bridge's resets mended but its
requester side as in release 1.3. It reached global route with no overflow
and +30.1 ps of setup, and was stopped in detailed routing when a probe of
that bridge with reset skew and slow requesters found two more faults
(doc/design_review.rst, rows D4 and D5). The requester side was redesigned
in bec9f43, on which r18 was started.

CI on commit 89915a3 failed one model check, test_unknown_start
(``outputs depend on the state before reset``): ``reg_rdata`` is now
cleared by the second edge of a reset at the latest, and the register
vectors checked it one line earlier. Commit 27900d2 moved the check. The
first own-check run on r18 stopped its four-state check with an error,
since Icarus cannot compile the RTL's concurrent assertion, and commit
995e065 mended that.

5 Not checked
=============

A reset that arrives at a ``clk_reg`` edge and is seen by some flops and not
others cannot be shown in a zero-delay simulation, and no test of the
project covers the requester side's answer to it (row D4). The register
files have typical-only timing views and no layout, so their paths, power
and IR drop are estimates, as in earlier releases.
