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

Figures marked r06 come from the final database and sign-off run of r06,
which is not signed off (README). They are renewed with every release run.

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
SDC variable ``model_early_derate`` (r06: 0.905 at SS and 0.911 at FF in
functional mode), so that the early arrival at the outputs matches the
block's. The models cover the functional mode, so the scan ports have no
arcs, and their setup and hold values are single numbers, taken with an
ideal clock edge at the clock pin.

``make check-views`` instances the block from the LEF and a model in a small
top, with every block port on a chip port of its name, reads the functional
SDC and compares the worst setup and hold slack of each port group with the
block's own on its database and SPEF, at SS and FF. Its tolerance is 8 ps:
the top clocks the model without the slew that the driving cell gives the
block's clock port, which moves every port path by about 5 ps at SS and
2.5 ps at FF. On r06 the model's slacks lay within 7.7 ps of the block's at
SS and 3.6 ps at FF, the largest on the ``eq_error_sign`` hold paths.

3 Outline and pins
==================

The die is 280.800 x 70.200 um. The LEF is the authority for every pin
position. The signal pins are grouped as follows (r06).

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
the block's drop figure assumes a supply on all of them.

The static drop below was taken at the workload's power (92.7 mW at TT) with
1.5 mW for each 64x64 register file and 2.5 mW for the 128x64, and with an
ideal supply on each rail's 26 pins (r06). The drops of the block and the top
add, so the specification's limit of 3% per rail is shared between them.

.. table:: Static drop (r06)

   ====== =============== ============= ==========================
   Rail   Drop            Share of 3%   Left for the top's grid
   ====== =============== ============= ==========================
   VDD    8.11 mV, 1.16%  39%           1.84% of the supply
   VSS    4.29 mV, 0.61%  20%           2.39% of the supply
   ====== =============== ============= ==========================

5 Clocks
========

The budgets of section 7 count from the mean clock arrival at the block's
registers, so the top must clock each neighbour's port registers that much
after the block's clock pin. The mean arrival below is sign-off's, with the
driving cell at the clock port and the 5% derates. The models state the
nominal spread from the clock pin on (their minimum and maximum clock-tree
path, rising edge), without the driving cell's delay of about 4 ps.

.. table:: Clock insertion delay (r06, ps)

   ========== ======= ============ =================
   Clock      Corner  Mean arrival Model, min to max
   ========== ======= ============ =================
   clk_core   SS      290.3        259.2 to 308.8
   clk_core   FF      188.9        167.7 to 204.3
   clk_reg    SS      57.3         44.3 to 52.2
   clk_reg    FF      34.8         27.9 to 33.2
   ========== ======= ============ =================

The worst functional hold slack that the block keeps is 22.4 ps at SS and
5.0 ps at FF, the latter on an input path from ``pcs_symbol[6]`` (r06).
The top's own variation comes on top of it, so hold at the PCS and AFE
inputs should be checked in flat timing with the netlist and SPEF. In shift
mode hold is missed by 6.0 ps at FF from ``scan_in[6]`` (r06, open).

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
latency, is given below for the functional mode (r06). The shift mode's
reference register is another, and its clk_core figures lie up to 1.5 ps
lower.

.. table:: Reference arrival (r06, ps)

   ========== ======= ======= =======
   Clock      Corner  Early   Late
   ========== ======= ======= =======
   clk_core   SS      268.49  312.03
   clk_core   FF      175.33  202.41
   clk_reg    SS      51.48   63.06
   clk_reg    FF      31.84   37.96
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
2. writes TAP_STEP and LEVEL_STEP;
3. clears FREEZE_TAPS and FREEZE_LEVELS in CONTROL.

Before a table readback, software sets FREEZE_LEVELS. Before a change of
ERROR_DELAY in operation, software freezes both kinds of adaptation; the
write restarts the guard count in any case. The register map is in
doc/interface.rst, section 2.

9 Test
======

Eight scan chains are stitched by placement. Chain 7 holds the 83 ``clk_reg``
flops and chains 0 to 6 the ``clk_core`` flops, 488 or 489 each (r06), so no
chain crosses a clock. Chain ``i`` runs from ``scan_in[i]`` to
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
