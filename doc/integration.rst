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

Figures marked r18 come from the final database and sign-off run of r18,
the layout of release 1.4, built from a clean checkout of commit bec9f43
with 555 spare cells. They were not renewed for release 1.5, whose layout
r21 differs from r18 in place and route (doc/release_notes.rst, section
1.3, gives r21's main figures: the south and north pins moved by up to
0.288 um, and the views agree with the block within 4.00 ps), and the
LEF and Liberty in handoff/ are r21's. Both layouts carry 555 spare cells
for later metal-only changes (doc/specification.rst, section 7.6).
signoff/pending holds no item.

2 Hand-off views
================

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
SDC variable ``model_early_derate`` (r18: 0.903 at SS and 0.911 at FF, in
both modes), so that the early arrival at the outputs matches the
block's. The models cover the functional mode, so the scan ports have no
arcs, and their setup and hold values are single numbers. Each clock port
of a model is given the slew that the block's driving cell gives it (r18:
14.4 to 16.0 ps for clk_core at SS), without the cell's delay, so that the
first trunk buffer inside the model switches as it does in the block.

``make check-views`` instances the block from the LEF and a model in a small
top, with every block port on a chip port of its name, reads the functional
SDC and compares the worst setup and hold slack of each port group with the
block's own on its database and SPEF, at SS and FF. Its tolerance is 8 ps,
because a model counts each input's driving cell into its setup and hold
values, which the top adds again at its own port, and the top derates every
early delay of a model by one mean factor. On r18 the models' slacks lie
within 3.52 ps of the block's at SS and 1.77 ps at FF, the largest on the
hold paths of the register port outputs (111.43 ps in the model against
107.91 ps in the block at SS), and ``make check-views`` passes. The models
read the hold slack of every input group higher than the block does, by up
to 3.5 ps at SS and 1.8 ps at FF on the equalizer inputs (r18), so a top
that checks input hold on the models should keep that much margin.

3 Outline and pins
==================

The die is 280.800 x 70.200 um. The LEF is the authority for every pin
position. The signal pins are grouped as follows (r18). Against the LEF of
releases 1.2 and 1.3, the south and north pins lie up to 0.336 um further
east, and the west and east pins are unchanged.

.. table:: Pin groups

   ============================== ===== ====== ===================
   Pins                           Edge  Layer  Span (um)
   ============================== ===== ====== ===================
   ``afe_dac_valid``,             south M5     x 1.692 to 51.132
   ``afe_dac_code``
   ``afe_adc_valid``,             south M5     x 63.516 to 272.220
   ``afe_adc_sample``
   ``eq_error_valid``,            north M5     x 52.524 to 60.492
   ``eq_error_sign``
   ``eq_cancel_valid``,           north M5     x 63.180 to 272.556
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
(90.2 mW at TT, r18), with an ideal supply on each rail's 26 pins. In it
each 64x64 register file draws 7.2 to 7.5 mW and the 128x64 8.7 mW, which
is its Liberty power (5.7 to 6.0 mW and 6.2 mW) with the 1.5 mW and 2.5 mW
of the specification's limit added. Their views are typical only, so the
figures are estimates. The worst drop lies at the table's register files
(working copy 3 on VDD, working copy 0 on VSS). The drops of the block and
the top add, so the specification's limit of 3% per rail is shared between
them.

.. table:: Static drop (r18, estimate)

   ====== =============== ============= ==========================
   Rail   Drop            Share of 3%   Left for the top's grid
   ====== =============== ============= ==========================
   VDD    13.3 mV, 1.90%  63%           1.10% of the supply
   VSS    11.1 mV, 1.59%  53%           1.41% of the supply
   ====== =============== ============= ==========================

The workload's power at TT divides by unit as below (r18, from ``make
power-breakdown`` on sign-off's power table). Each cell counts with the unit
that its name gives, or else with the unit to which the flow's placement
labels assign it. The register files include the 11.5 mW of the
specification's limit, and their views are typical only, so their figures
are estimates. These figures are the starting point of later power work.

.. table:: Power by unit (r18, TT, workload)

   ===================================== ========== =======
   Unit                                  Power (mW) Share
   ===================================== ========== =======
   register files (seven)                53.24      59.0%
   reduction, five phases                21.72      24.1%
   clock network                         6.34       7.0%
   tap adaptation                        5.18       5.7%
   cancel output                         1.57       1.7%
   reference history                     0.72       0.8%
   pattern table logic                   0.69       0.8%
   table adaptation                      0.29       0.3%
   register port and control registers   0.23       0.3%
   reference delay logic                 0.14       0.2%
   spare cells                           0.08       0.1%
   other                                 0.01       0.0%
   total                                 90.20      100%
   ===================================== ========== =======

Leakage is 0.98 mW (r18), of which 0.90 mW is in the register files. Of the
clock network, the tree builder's column trees take 4.05 mW, the gated
trees 0.97 mW and the clock gates 0.27 mW. The flops' clock pins take about
4.0 mW more, estimated from the flops whose output never toggled, within
the flops' 6.4 mW of internal power. The reference history and tap nets
whose pins span more than one phase column switch 0.82 mW over 23.5 mm and
0.49 mW over 71.5 mm (half perimeter), out of 16.0 mW of switching power.

5 Clocks
========

The budgets of section 7 count from the mean clock arrival at the block's
registers, so the top must clock each neighbour's port registers that much
after the block's clock pin. The mean arrival below is sign-off's, with the
driving cell at the clock port and the 5% derates. The models state the
nominal spread from the clock pin on (their minimum and maximum clock-tree
path, rising edge), with the driving cell's slew at the pin but without its
delay, which is about 4 ps at SS and 2 ps at FF for clk_core and 5 ps and
3 ps for clk_reg (r18).

.. table:: Clock insertion delay (r18, ps)

   ========== ======= ============ =================
   Clock      Corner  Mean arrival Model, min to max
   ========== ======= ============ =================
   clk_core   SS      292.7        222.0 to 308.2
   clk_core   FF      184.1        140.4 to 199.9
   clk_reg    SS      59.4         51.3 to 60.0
   clk_reg    FF      36.2         31.5 to 37.0
   ========== ======= ============ =================

The reference history registers (180 clock pins of clk_core) are clocked
early on purpose. They launch long paths into the first reduction stage of
every phase, and a branch of their own gives those paths more of the period
(doc/specification.rst, section 7.4). Their mean arrival leads that of the
other registers by 42.7 ps at SS and 25.3 ps at FF (r18, without derates).
No port budget starts or ends at them, so the ports do not see the lead,
but the models' minimum clock-tree path belongs to a history register. A
top that balances its clock tree against the block's insertion delay should
therefore use the mean arrival above, or the reference arrival of section
7, and not the models' minimum, which lies about 70 ps below the mean at
SS.

Among the other clk_core registers the arrival spreads over 34.8 ps at SS
and 30.8 ps at FF, and within the history over 38.4 ps and 25.1 ps (r18,
without derates). The spare flops are among them. This is inside the
44.4 ps that the project's clock_tree check allows, and the check passes.
The port registers lie within 11.7 ps of the mean arrival at SS and 12.0 ps
at FF (r18), inside sign-off's limit of 44.4 ps.

Setup and hold pass sign-off in both modes at SS, TT and FF (r18). The
worst setup slack is 25.4 ps at SS, on a path from an accumulator of tap 22
into the first reduction stage of phase 4, and the worst from the reference
history is 29.3 ps. The block keeps at least 15 ps of setup
slack on every path for later metal-only changes (doc/specification.rst,
section 7.6). The worst functional hold slack is 19.9 ps at SS, on the AFE
inputs (``afe_adc_sample[18]``), and 14.7 ps at FF, inside the block on the
scan input of a tap accumulator register. By input group the worst hold
slack is as follows (r18, ps):

.. table:: Hold slack of the inputs (r18, ps)

   ============ ====== ======
   Inputs       SS     FF
   ============ ====== ======
   ``afe_*``    19.9   16.1
   ``eq_*``     53.8   16.9
   ``pcs_*``    56.7   18.6
   ``reg_*``    41.0   15.3
   ============ ====== ======

The top's own variation comes on top of it, so hold at every input group
should be checked in flat timing with the netlist and SPEF. Scan shift mode
keeps the same worst hold slack, and its chain inputs keep at least 19.6 ps
at FF, from ``scan_in[7]`` (r18).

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
latency, is given below for the functional mode (r18). The shift mode's
reference register is another, and its clk_core figures differ from these
by at most 1.5 ps.

.. table:: Reference arrival (r18, ps)

   ========== ======= ======= =======
   Clock      Corner  Early   Late
   ========== ======= ======= =======
   clk_core   SS      269.11  316.61
   clk_core   FF      170.29  198.26
   clk_reg    SS      53.40   65.54
   clk_reg    FF      33.03   39.36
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
allowed settings, TAP_STEP 0 to 6 and LEVEL_STEP 0 to 14, for which
doc/specification.rst, section 8, gives the transmit amplitude.
INVERT_ERROR is cleared by the core reset and kept by a reset of the
register port alone, so software writes it again after every core reset.

Where the equalizer's convention is not known, software tries one value of
INVERT_ERROR and judges it by the residual echo. A wrong value moves the
levels towards the edges of their bands, and the block recovers once the
value is right, within the times of doc/specification.rst, section 8, which
are shortest at TAP_STEP 6 and LEVEL_STEP 14. Software therefore writes the
right value with TAP_STEP 6 and LEVEL_STEP 14, waits for the recovery time
given there, and then writes the steps that it uses.

Before a table readback, software sets FREEZE_LEVELS. Before a change of
ERROR_DELAY in operation, software freezes both kinds of adaptation; the
write restarts the guard count in any case. The register map is in
doc/interface.rst, section 2.

9 Test
======

Eight scan chains are stitched by placement. Chain 7 holds the 85 ``clk_reg``
flops and the 5 ``clk_reg`` spare flops, and chains 0 to 6 the ``clk_core``
flops with their 50 spares, 495 or 496 each (r18), so no chain crosses a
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
