============================
echo_dpd integration notes
============================

1 Placement in the chip
=======================

The chip has four instances of echo_dpd, one per port. Each sits between its
port's AFE, on the block's south edge, and its receive equalizer, on the
north edge. The PCS and the core clock enter on the west edge, and the
register port, its clock and the scan ports on the east edge. The outline is
fixed, and the pins of each group lie on the edge that faces its neighbour
(doc/interface.rst, section 1).

Figures marked r13 come from the final database and sign-off run of r13,
the base of release 1.2, with 555 spare cells for later metal-only changes
(doc/specification.rst, section 7.6). With the views of r13 committed, the
release run r14 repeats that build from a clean checkout (README), and the
release run r16 of 1.3 repeats it again, with change 1 on top (runs/r15_change.rst,
runs/r16_release.rst).
signoff/pending holds no item. The figures are renewed with every release
run.

2 Hand-off views
================

Release 1.3 is change 1, INVERT_ERROR in CONTROL bit 2, made in metal on
release 1.2's database (specification, section 7.7). Its views are built
the same way from build/echo_dpd_eco/6_final.odb by ``make eco-views``, and
``make eco-handoff`` copies its Liberty models and SDC files into
handoff/invert_error/. Its abstract LEF is byte for byte release 1.2's
handoff/echo_dpd.lef, which the change's sign-off holds it to. Its SDC files
differ from release 1.2's only in the clock arrival at the reference
register, by at most 0.13 ps, because the rerouted nets couple to the clock
wiring. A top built for release 1.2 takes release 1.3 by swapping the
Liberty models and the SDC files, with the pins and the outline unchanged.
The rest of this section describes both releases.

``make views`` builds the views below from the final database
(build/echo_dpd/6_final.odb) into build/echo_dpd/views. ``make handoff``
copies the small ones into handoff/ of the repository, and sign-off holds
those copies equal to a fresh build. Each committed view opens with a
comment line that names the target and script that generated it.

.. table:: Hand-off views

   ========================== ============== =====================================================
   File                       In handoff/    Content
   ========================== ============== =====================================================
   ``echo_dpd.gds``           no             layout, with the register files as empty cells
   ``echo_dpd.lef``           yes            abstract: outline, signal and supply pins, blockages
   ``echo_dpd.v``             no             scan-inserted netlist, fill and tap cells left out
   ``echo_dpd.spef``          no             extracted parasitics, for SS and FF alike
   ``echo_dpd_func.sdc``      yes            functional mode constraints
   ``echo_dpd_shift.sdc``     yes            scan shift mode constraints
   ``echo_dpd_ss.lib``        yes            timing model at SS (0.63 V, 100 C), functional mode
   ``echo_dpd_ff.lib``        yes            timing model at FF (0.77 V, 25 C), functional mode
   ========================== ============== =====================================================

The platform's extraction rules hold one corner only (one density model,
DensityModel 0, in rcx_patterns.rules), so one SPEF serves the slow and the
fast corner, and the corners differ in their cell Liberty alone.

The SDC files need neither this repository nor any helper script. The
block's own constraints measure every port budget from the clock arrival at
one reference register, late for setup and early for hold. In the hand-off
copies, that arrival is the latency of virtual clocks: ``clk_core_inputs``
and ``clk_reg_inputs`` launch the inputs, and ``clk_core_outputs`` and
``clk_reg_outputs`` capture the outputs with the early and late figures
swapped, because OpenSTA gives a capturing clock its early latency for
setup. OpenSTA sets no latency by corner, so the files apply the SS figures,
and a fast-corner analysis sets those of the variable ``fast_clock_arrival``
with ``set_clock_latency -min`` and ``-max``. The register file derates name
the platform's fakeregfile cells, so their Liberty must be loaded.

Each timing model is written in a session with its corner alone, with no
driving cell at the clock ports and no output load. OpenSTA's
write_timing_model leaves out the timing derates, so every setup and hold
value is measured again with the block's 5% OCV (late data against early
clock for setup, and the reverse for hold) and includes the delay of the
input's driving cell (BUFx4_ASAP7_75t_L, about 1 ps, which a top counts
again for its own driver). The clock-to-output tables hold
the late path without derates. A top applies its late derate (1.05) to
them as to any cell, and in place of its early derate the factor in the
SDC variable ``model_early_derate`` (r13: 0.905 at SS and 0.913 at FF, in
both modes), so that the early arrival at the outputs matches the
block's. The models cover the functional mode, so the scan ports have no
arcs, and their setup and hold values are single numbers. Each clock port
of a model is given the slew that the block's driving cell gives it (r13:
14.4 to 16.0 ps for clk_core at SS), without the cell's delay, so that the
first trunk buffer inside the model switches as it does in the block.

``make check-views`` instances the block from the LEF and a model in a small
top, with every block port on a chip port of its name, reads the functional
SDC and compares the worst setup and hold slack of each port group with the
block's own on its database and SPEF, at SS and FF. Its tolerance is 8 ps,
because a model counts each input's driving cell into its setup and hold
values, which the top adds again at its own port, and the top derates every
early delay of a model by one mean factor. On r13 the models' slacks lie
within 3.95 ps of the block's at SS and 1.82 ps at FF, the largest on the
hold paths of the register port outputs (105.65 ps in the model against
101.70 ps in the block at SS), and ``make check-views`` passes. The models
read the hold slack of every input group higher than the block does, by up
to 3.6 ps at SS and 1.8 ps at FF on the equalizer inputs (r13), so a top
that checks input hold on the models should keep that much margin.

3 Outline and pins
==================

The die is 280.800 x 70.200 um. The LEF is the authority for every pin
position. The signal pins are grouped as follows (r13, unchanged since r06).

.. table:: Pin groups

   ============================== ===== ====== ===================
   Pins                           Edge  Layer  Span (um)
   ============================== ===== ====== ===================
   ``afe_dac_valid``,             south M5     x 1.692 to 51.084
   ``afe_dac_code``
   ``afe_adc_valid``,             south M5     x 63.420 to 271.884
   ``afe_adc_sample``
   ``eq_error_valid``,            north M5     x 52.476 to 60.396
   ``eq_error_sign``
   ``eq_cancel_valid``,           north M5     x 63.036 to 272.220
   ``eq_cancel_sample``
   ``clk_core``, ``rst_core_n``,  west  M4     y 23.580 to 46.620
   ``pcs_valid``, ``pcs_symbol``
   ``reg_*``, ``clk_reg``,        east  M4     y 1.404 to 56.892
   ``rst_reg_n``
   ``test_mode``, ``scan_en``,    east  M4     y 57.564 to 68.796
   ``scan_in``, ``scan_out``
   ============================== ===== ====== ===================

The LEF blocks M1 to M9 over the whole outline, so no top-level wire crosses
the block below the Pad layer.

4 Power
=======

VDD and VSS each have 26 pins, which are the block's vertical M9 straps:
1.6 um wide, from y 1.071 to 69.129 um, at a pitch of 10.8 um (VDD from
x 4.68 um, VSS from x 2.28 um). The top connects to them from above, through
V9 from its Pad-layer straps or bumps. Every strap should be reached, since
the block's drop figure assumes a supply on all of them. Below the M9 pins,
the M8 straps reach the M6 straps through vertical M7 straps, 0.544 um wide
at a pitch of 10.8 um (doc/specification.rst, section 7.3).

The static drop below was taken by sign-off at the workload's power
(93.8 mW at TT, r13), with an ideal supply on each rail's 26 pins. In it
each 64x64 register file draws 7.5 to 7.6 mW and the 128x64 8.7 mW, which
is its Liberty power (6.0 to 6.1 mW and 6.2 mW) with the 1.5 mW and 2.5 mW
of the specification's limit added. Their views are typical only, so the
figures are estimates. The worst drop lies at the table's register files
(working copy 3 on VDD, working copy 0 on VSS). The drops of the block and
the top add, so the specification's limit of 3% per rail is shared between
them.

.. table:: Static drop (r13, estimate)

   ====== =============== ============= ==========================
   Rail   Drop            Share of 3%   Left for the top's grid
   ====== =============== ============= ==========================
   VDD    13.4 mV, 1.92%  64%           1.08% of the supply
   VSS    11.4 mV, 1.62%  54%           1.38% of the supply
   ====== =============== ============= ==========================

The workload's power at TT divides by unit as below (r13, from ``make
power-breakdown`` on sign-off's power table). Each cell counts with the unit
that its name gives, or else with the unit to which the flow's placement
labels assign it. The register files include the 11.5 mW of the
specification's limit, and their views are typical only, so their figures
are estimates. These figures are the starting point of later power work.

.. table:: Power by unit (r13, TT, workload)

   ===================================== ========== =======
   Unit                                  Power (mW) Share
   ===================================== ========== =======
   register files (seven)                54.19      57.8%
   reduction, five phases                23.78      25.4%
   clock network                         6.43       6.9%
   tap adaptation                        5.45       5.8%
   cancel output                         1.59       1.7%
   reference history                     0.88       0.9%
   pattern table logic                   0.73       0.8%
   table adaptation                      0.31       0.3%
   register port and control registers   0.17       0.2%
   reference delay logic                 0.14       0.2%
   spare cells                           0.08       0.1%
   other                                 0.02       0.0%
   total                                 93.77      100%
   ===================================== ========== =======

Leakage is 0.99 mW, of which 0.90 mW is in the register files. Of the
clock network, the tree builder's column trees take 4.12 mW, the gated
trees 1.01 mW and the clock gates 0.28 mW. The flops' clock pins take about
3.9 mW more, estimated from the flops whose output never toggled, within
the flops' 6.5 mW of internal power. The reference history and tap nets
whose pins span more than one phase column switch 0.90 mW over 21.6 mm and
0.52 mW over 80.2 mm (half perimeter), out of 17.3 mW of switching power.

5 Clocks
========

The budgets of section 7 count from the mean clock arrival at the block's
registers, so the top must clock each neighbour's port registers that much
after the block's clock pin. The mean arrival below is sign-off's, with the
driving cell at the clock port and the 5% derates. The models state the
nominal spread from the clock pin on (their minimum and maximum clock-tree
path, rising edge), with the driving cell's slew at the pin but without its
delay, which is about 4 ps at SS and 2 ps at FF for clk_core and 5 ps and
3 ps for clk_reg (r13).

.. table:: Clock insertion delay (r13, ps)

   ========== ======= ============ =================
   Clock      Corner  Mean arrival Model, min to max
   ========== ======= ============ =================
   clk_core   SS      290.0        229.0 to 306.7
   clk_core   FF      182.7        145.3 to 200.9
   clk_reg    SS      59.0         50.4 to 60.7
   clk_reg    FF      36.2         31.0 to 38.2
   ========== ======= ============ =================

The reference history registers (180 clock pins of clk_core) are clocked
early on purpose. They launch the longest paths of the block, into the first
reduction stage of every phase, and a branch of their own gives those paths
more of the period (doc/specification.rst, section 7.4). Their mean arrival
leads that of the other registers by 43.1 ps at SS and 27.0 ps at FF (r13,
without derates). No port budget starts or ends at them, so the ports do not
see the lead, but the models' minimum clock-tree path belongs to a history
register. A top that balances its clock tree against the block's insertion
delay should therefore use the mean arrival above, or the reference arrival
of section 7, and not the models' minimum, which lies about 60 ps below the
mean at SS.

Among the other clk_core registers the arrival spreads over 38.8 ps at SS
and 37.5 ps at FF, and within the history over 31.8 ps and 20.8 ps (r13,
without derates). The spare flops are among them. This is inside the
44.4 ps that the project's clock_tree check allows, and the check passes. The port registers lie within 12.8 ps
of the mean arrival at SS and 10.8 ps at FF (r13), inside sign-off's limit of
44.4 ps.

Setup and hold pass sign-off in both modes at SS, TT and FF (r13). The
worst setup slack is 26.3 ps at SS, on a path from the reference history
into the first reduction stage, and the block keeps at least 15 ps on every
path for later metal-only changes (doc/specification.rst, section 7.6). The
worst functional hold slack is 26.6 ps at SS and 14.6 ps at FF, both on the
AFE inputs (``afe_adc_sample[29]`` at FF). By input group the worst hold
slack is as follows (r13, ps):

.. table:: Hold slack of the inputs (r13, ps)

   ============ ====== ======
   Inputs       SS     FF
   ============ ====== ======
   ``afe_*``    26.6   14.6
   ``eq_*``     56.6   19.5
   ``pcs_*``    56.9   20.1
   ``reg_*``    45.5   15.1
   ============ ====== ======

The top's own variation comes on top of it, so hold at the AFE, register and
PCS inputs should be checked in flat timing with the netlist and SPEF. Scan
shift mode keeps the same worst hold slack, and its chain inputs keep at
least 20.4 ps at FF, from ``scan_in[6]`` (r13).

6 Neighbour agreements
======================

The block relies on the following behaviour of its neighbours.

.. table:: Agreements

   ============ ==========================================================================
   Neighbour    Agreement
   ============ ==========================================================================
   AFE          registers the DAC block of port cycle n at the next core edge and returns
                its direct echo in the ADC block of port cycle n+1, the same for all four
                transmitters; drives zero while ``afe_dac_valid`` is low
   Equalizer    returns the error of a cancelled block d port cycles after it, with d
                fixed and programmed in ERROR_DELAY; ``eq_error_sign[p] = 1`` when the
                equalized sample minus its decision is negative
   PCS          sends five symbols a cycle, phase 0 the oldest; symbol index 0 to 3 for
                levels -3, -1, +1, +3
   Register bus four-phase level handshake in ``clk_reg`` (doc/interface.rst, section 3)
   ============ ==========================================================================

The latencies at the ports are fixed, and the chip's transmit alignment
depends on them.

.. table:: Latencies

   ====================================== =========
   Path                                   Cycles
   ====================================== =========
   ``pcs_symbol`` to ``afe_dac_code``     4
   ``afe_adc_sample`` to                  4
   ``eq_cancel_sample``
   ====================================== =========

7 Timing budgets
================

Every port is timed against the mean clock arrival of the block's registers.
The budgets below are the specification's and hold in both modes.

.. table:: Port budgets

   ============== =================== ============ ==================================
   Group          Delay outside (ps)  Clock        Driver and load
   ============== =================== ============ ==================================
   ``afe_*``      320 in, 320 out     clk_core     BUFx4_ASAP7_75t_L, 10 fF
   ``eq_*``       360 in, 360 out     clk_core     BUFx4_ASAP7_75t_L, 10 fF
   ``pcs_*``      440 in              clk_core     BUFx4_ASAP7_75t_L
   ``reg_*``      5000 in, 5000 out   clk_reg      BUFx4_ASAP7_75t_L, 10 fF
   ``scan_*``     5000 in, 5000 out   chain clock  BUFx4_ASAP7_75t_L, 10 fF
   ============== =================== ============ ==================================

The resets are asynchronous and the register clock is asynchronous to the
core clock. Neither needs a phase relation at the chip level.

The reference register's arrival, which the hand-off SDC files carry as
latency, is given below for the functional mode (r13). The shift mode's
reference register is another, and its clk_core figures differ from these
by less than 1 ps.

.. table:: Reference arrival (r13, ps)

   ========== ======= ======= =======
   Clock      Corner  Early   Late
   ========== ======= ======= =======
   clk_core   SS      267.30  312.64
   clk_core   FF      169.09  196.02
   clk_reg    SS      53.11   65.04
   clk_reg    FF      32.98   39.27
   ========== ======= ======= =======

8 Resets and start-up
=====================

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously, active low,
and released through a two-stage synchronizer in their own clock domain.
Each must be held low for at least 8 cycles of its clock, with the clock
running. They can be released in either order, and each domain can be
reset alone (doc/interface.rst, section 5).

After ``rst_core_n`` is released the block initialises its table in 64 core
cycles and performs no register access until then. A request raised earlier
is held and performed once initialisation has ended, and STATUS bit 0 reads
1 from then on. Adaptation starts frozen. Software then:

1. writes ERROR_DELAY with the equalizer's error delay;
2. writes TAP_STEP and LEVEL_STEP for acquisition, or keeps the reset steps
   (LEVEL_STEP at most TAP_STEP + 4);
3. where the equalizer gives 1 for a positive error, writes CONTROL with
   INVERT_ERROR set and both freeze bits still set (0x7);
4. clears FREEZE_TAPS and FREEZE_LEVELS in CONTROL, keeping INVERT_ERROR
   as written (0x4 or 0x0).

Once the taps have converged, software may raise the steps within the
allowed settings, TAP_STEP 0 to 6 and LEVEL_STEP 0 to 14, for which the
transmit amplitude stays within 1% of nominal (doc/specification.rst,
section 8). INVERT_ERROR is cleared by the core reset and kept by a reset of
the register port alone, so software writes it again after every core reset.

Before a table readback, software sets FREEZE_LEVELS. Before a change of
ERROR_DELAY in operation, software freezes both kinds of adaptation; the
write restarts the guard count in any case. The register map is in
doc/interface.rst, section 2.

9 Test
======

Eight scan chains are stitched by placement. Chain 7 holds the 83 ``clk_reg``
flops and the 5 ``clk_reg`` spare flops, and chains 0 to 6 the ``clk_core``
flops with their 50 spares, 495 or 496 each (r13), so no chain crosses a
clock. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.

.. table:: Test pins by mode

   ============== ==================== ==================================
   Pin            Functional mode      Scan shift
   ============== ==================== ==================================
   ``test_mode``  0                    1, bypasses the reset synchronizers
   ``scan_en``    0                    1, selects the scan path and opens
                                       every clock gate
   ``scan_in``    0                    chain data
   clk_core,      1.125 GHz and        100 MHz each
   clk_reg        100 MHz
   ============== ==================== ==================================

``scan_out`` carries the last flop of its chain while ``scan_en`` is 1, and
is held at 0 while ``scan_en`` is 0.

10 Register files
=================

The seven register files are the platform's fakeregfile_64x64 (six) and
fakeregfile_128x64 (one), which have a LEF and a typical-only Liberty and
no layout. The block's GDS holds them as empty cells of those names, placed,
so the integrator merges a layout for each cell by name, or keeps them as
black boxes with the platform's LEF for DRC and LVS. Timing through them is
an estimate, with 10% derates on their typical views.
