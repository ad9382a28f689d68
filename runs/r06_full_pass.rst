=========================================
r06: first full pass to GDS and sign-off
=========================================

1 Run
=====

The whole flow ran from an empty build at commit 18a8a5e with the route
stages of the following commits: synthesis, floorplan, placement, the tree,
global route, detailed route, a routed repair stage, the ECO route, fill,
GDS and the hand-off views. Placement and the tree used 8 threads, the
routing stages 12.

2 Tree and global route
=======================

The tree now puts one more buffer ahead of each column that is clocked more
than 15 ps before the latest one (every phase column here), and feeds a late
gate from the net ahead of its column buffer.

.. table:: Timing by stage (ps)

   ============================== ========= ========= ========= =========
   Stage                          Setup SS  TNS SS    Hold SS   Hold FF
   ============================== ========= ========= ========= =========
   tree, after repair             +10.3     0         +17.3     +9.2
   global route, after repair     +4.6      0         +21.0     +5.0
   detailed route, extracted      -39.9     -873.1    +4.4      -2.2
   ============================== ========= ========= ========= =========

Global routing left no overflow. The usage over the five phase columns was
77.7% on M2, 60.1% on M3, 62.0% on M4, 35.0% on M5, 57.6% on M6 and 32.4%
on M7, with the 25% layer adjustment counted as used.

3 Detailed route
================

The router stopped at its tenth iteration, as the stage now asks, after
83 minutes:

.. code-block:: text

   iteration   0     1     2     3    4    5    6    7    8    9
   violations  12648 2323  1584  102  59   58   58   37   37   33

From the fourth iteration on, each pass ran on one thread for about ten
minutes. All 33 violations left were of the rectangle-only rule on M4 and M5,
at jogs and via landings of the clock trunk, whose nets had twice the default
width. Earlier reports (every third iteration) showed the same nets against
VSS at the M4 rails.

The stage's own timing report is not valid. The tree's buffers and their
nets shared names, so the SPEF nodes of the trunk nets (such as
``clock_trunk_center:21``) read as buffer pins and those nets lost their
parasitics (STA-1652), which showed an insertion delay of 165 ps for 280.
The routed repair stage renames those nets before it extracts, and its
figure of -39.9 ps above is the valid one.

4 Routed repair and ECO route
=============================

The routed repair stage (flow/route_repair.tcl) extracts the routed database
in a session of its own, because extraction drops the router's patches from
the database that it works on, and a database written after it came back
with about a million violations in the ECO route. It then repairs setup by
sizing and threshold and pin swaps alone (211 cells resized, 146 of them to
SLVT, 20 pin swaps), since rebuffering on the routed database stopped on nets
whose global routes do not reach every pin (RSZ-0074), and repairs hold with
18 buffers. The trunk keeps twice the spacing at the default width, and its
wires are taken out. The ECO stage (flow/route_eco.tcl) routes every net
without wires and the nets named by the router's violations, up to the fifth
iteration:

.. code-block:: text

   iteration   0     1     2     3    4
   violations  4116  263   203   6    1

.. table:: Routed repair (ps, extracted)

   ============================== ========= ========= ========= =========
   Stage                          Setup SS  TNS SS    Hold SS   Hold FF
   ============================== ========= ========= ========= =========
   detailed route                 -39.9     -873.1    +4.4      -2.2
   after repair, estimated        +10.1     0         +23.2     +5.2
   after the ECO route            -19.7     -156.1    +22.4     +5.1
   ============================== ========= ========= ========= =========

The repaired nets, estimated from placement, and the trunk at the default
width took back 30 ps of setup, and the clock arrivals moved (insertion
273.7 to 308.4 ps at SS after the ECO, 280.3 to 316.3 before).

5 Sign-off
==========

``signoff run signoff/echo_dpd.toml --record`` ran on the final database and
GDS of this run, with the crossings of the register bridge and the unread
address bits listed in the configuration. Its own lines, shortened:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 17 pins over; worst _086747_/B 0.3514 ns (at most 0.32)
                      port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   OPEN  slack        setup/func/SS: -0.019651 ns, 25 of 7435 endpoints miss, by 0.1561 ns in all
                      hold/shift/FF: -0.006041 ns, scan_in[6] to cancel_output.delayed_sample[27]$_DFF_P_/SI
   OPEN  lvs          shorts: 1 shorts: VDD to net10389
   OPEN  drc          rule/M6.W.2: 154 of 'Max. vertical width of M6 : 640nm'
                      rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   PASS  ir           drop/VDD 1.1587 % (at most 3), drop/VSS 0.61229 %
   OPEN  routing      rules/Short/M4: VDD and net10389 at 163.572 35.913 um
   SIGNOFF OPEN echo_dpd (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical

Every failing item stands in signoff/pending with its cause, which is what
OPEN means: nothing is signed off. The DRC deck ran on 47 of the die's 232
windows. Its markers come from the grid, whose M5-to-M8 via stacks leave M6
pads as tall as the 1.6 um M8 straps, and need M7 straps between. The first
run of the command, before the crossings and unread inputs were listed,
failed structure and crossings as well. The power on the workload is
92.7 mW.

6 Project checks
================

``make own-checks`` on the same build:

.. code-block:: text

   cell_count   logic cells 50474, planned 50000, deviation +0.9% (limit +-10%)
   slvt_share   SLVT cells 419 of 61350, 0.7% (limit 35.0%)
   utilization  starting 45.3%, final 51.0% (table 60.0%, delay 65.3%, canceller 49.1%, control 20.3%)
   route_usage  M2 42.0%, M3 32.0%, M4 34.8%, M6 17.8% over the five columns (limit 90.0%)
   clock_tree   clk_core skew 60.2 ps at SS (limit 44.4 ps), 43.7 ps at FF; insertion 331.5 ps (limit 400)
   four_state   no control output unknown after reset, RTL and final netlist
   scan_shift   8 chains (seven of 488 or 489 flops, one of 83) flushed through the final netlist

The usage figures of the own check count only the guides on the tracks,
while the global-route stage's figures (77.7% on M2) count the 25% layer
adjustment as used. The clock skew stays open.

The picture runs/r06_routed.png is build/echo_dpd/6_final.png of this run,
drawn by ``make picture``.

7 Next
======

The grid needs M7 straps so that no via stack joins M5 to M8 directly. Hold
must be repaired with the shift mode's constraints as well, and scan_out needs
a buffer after its gate. Setup needs a margin at global route that covers the
45 ps that extraction adds here, since repair after routing cannot rebuffer.
