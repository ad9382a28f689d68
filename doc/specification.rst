============================================
echo_dpd echo canceller and DAC predistorter
============================================

1 Overview
==========

echo_dpd is the echo canceller and transmit-DAC predistorter of one port of
a four-port 10GBASE-T1 PHY. One instance sits in each port, between the
port's AFE and its receive equalizer. The block is hardened flat on ASAP7
with seven two-port register-file macros and runs from one core clock of
1.125 GHz (0.8889 ns). Each core cycle carries five PAM4 symbols
(5.625 GBd), five DAC codes, five ADC samples and five cancelled samples.
No stream ever stalls.

The transmit side looks up each symbol, with its two predecessors, in a
64-entry DAC model. The entry gives the predistorted DAC code and the level
that the DAC really produces. That level is the canceller's reference. The
receive side subtracts from each ADC sample the sum of ``TAPS`` products of
an adaptive tap and a past reference. Taps and table levels adapt by
sign-error LMS from the slicer error that the equalizer returns.

The sign-off level is ``echo_dpd``. There is no other level.

2 Parameters and formats
========================

The block has one size parameter. The value is fixed after first synthesis
and recorded in runs/.

.. table:: Parameter

   ========== ========= ======= ==============================================
   Name       Range     Default Meaning
   ========== ========= ======= ==============================================
   ``TAPS``   24 to 40  26      Canceller taps shared by the five phases
   ========== ========= ======= ==============================================

The number formats below are used throughout. All signed values are two's
complement.

.. table:: Number formats

   ===================== ======= ===========================================
   Quantity              Bits    Meaning of one LSB
   ===================== ======= ===========================================
   PAM4 symbol ``s``     2       index 0 to 3 for levels -3, -1, +1, +3
   Reference ``r``       6 s     one level unit (nominal -24, -8, +8, +24)
   DAC code              8 s     a quarter level unit (ideal DAC)
   ADC sample            10 s    one ADC LSB
   Tap ``h``             12 s    2^-8 ADC LSB per level unit
   Tap accumulator       22 s    2^-18 ADC LSB per level unit (tap = [21:10])
   Level accumulator     24 s    2^-18 level unit (level = [23:18])
   Echo sum              24 s    2^-8 ADC LSB
   Cancelled sample      12 s    2^-2 ADC LSB
   ===================== ======= ===========================================

The nominal level of symbol ``s`` is ``N(s) = 16*s - 24``, so symbols 0 to 3
give -24, -8, +8 and +24.

3 Function
==========

3.1 Symbol order and pattern index
----------------------------------

Phase ``p`` (0 to 4) of a bus occupies bits ``[W*p+W-1 : W*p]`` for a field
of ``W`` bits. Phase 0 is the oldest symbol of a cycle. The symbol stream is
``x[5k+p]`` for block ``k`` and phase ``p``.

The pattern index of symbol ``x[i]`` is the 6-bit value
``{x[i], x[i-1], x[i-2]}``, with ``x[i]`` in bits [5:4]. Predecessors are the
last symbols of valid blocks. A block with ``pcs_valid`` low is skipped, so
the two symbols that precede phase 0 of a valid block are the last two
symbols of the most recent valid block captured since the core reset, or
symbol 0 where there is none.

3.2 DAC model table
-------------------

Each of the 64 entries holds a 24-bit level accumulator ``A``. The level is
``L = A[23:18]`` and the code follows from it by the code rule::

    code = sat8( 4 * (2*N(s) - L) )     s = index[5:4]

``sat8`` clamps to -128 to +127. After a core reset every entry is written
with ``A = N(s) << 18``, which gives ``L = N(s)`` and ``code = 4*N(s)``.

Entries 3, 12, 48 and 63 are the level references. Their patterns
(``x[i]``, ``x[i-1]``, ``x[i-2]``) are 0-0-3, 0-3-0, 3-0-0 and 3-3-3. They
are never adapted, so their levels and codes stay nominal. Only products of
taps and levels reach the error, so the taps can make up for a common scale
of the levels and for parts of them in proportion to the nominal levels of
the two predecessors. The four patterns give independent values of a
constant and of the three nominal levels, so the fixed entries pin all of
these terms. Section 8 gives the levels at which the other entries settle.

The accumulator of an entry of symbol ``s`` stays in the level band of that
symbol::

    (N(s) - 8) << 18  <=  A  <=  ((N(s) + 8) << 18) - 1

that is, ``A[23:22]`` keep the value that the reset writes. The four bands
do not overlap, so no level takes the sign opposite to ``N(s)``, a common
scale of the levels stays positive, and the code rule clamps only at
``L = 16`` of symbol 3.

3.3 DAC path
------------

For a valid block, ``afe_dac_code`` of phase ``p`` is the code of the
pattern index of that symbol and the block's references are the levels of
the same entries. For an invalid block, and for every block captured before
table initialisation ends, ``afe_dac_valid`` is low, every code is zero and
the five references entering the history are zero. The AFE must drive zero
while ``afe_dac_valid`` is low.

3.4 Canceller
-------------

Let ``r[i]`` be the reference sent with DAC symbol ``i`` (zero for a symbol of
an invalid block). The ADC sample of phase ``p`` returned one port cycle after
DAC block ``n`` carries the direct echo of symbol ``5n+p``. Its estimate is::

    e = sum over j = 0 .. TAPS-1 of h_j * r[5n+p-j]

with the taps as they stand in the port cycle of DAC block ``n``. The sum is
exact (24 bits). It is rounded once, half to even, to two fractional ADC
bits::

    q = e >> 6 (floor);  f = e mod 64
    q = q + 1 if f > 32, or if f = 32 and q is odd

The cancelled sample is ``sat12(4*adc - q)``, clamped to -2048 to +2047.
While ``eq_cancel_valid`` is low, ``eq_cancel_sample`` is zero.

3.5 Error sign
--------------

``eq_error_sign[p] = 1`` means that the equalized sample minus its decision
is negative for phase ``p`` of the block. The error of a cancelled block
arrives ``d`` port cycles after that block left on ``eq_cancel_sample``,
where ``d`` is the ERROR_DELAY register (1 to 100). ``eq_error_valid``
qualifies the five signs of a cycle.

Let ``s`` be the sign bit XOR the INVERT_ERROR bit of CONTROL, and
``g = +1`` for ``s = 0`` and ``-1`` for ``s = 1``. A positive error means
that the estimate was too small. INVERT_ERROR serves an equalizer that gives
1 for a positive error. It is cleared by the core reset and kept by a reset
of the register port alone.

3.6 Adaptation
--------------

One phase is adapted each core cycle. The phase follows a free-running count
``ph`` that is 0 in the first cycle after core reset and steps 0, 1, 2, 3, 4,
0 each cycle. The error sign used is ``eq_error_sign[ph]``, taken from the
port cycle in which the count has that value.

Tap update. Each tap accumulator ``H_j`` takes::

    H_j = sat22( H_j + g * (r[5n+p-j] << TAP_STEP) )

for every ``j`` in the same cycle, where block ``n`` is the DAC block whose
cancelled samples produced the error and ``p`` its phase. The tap is
``h_j = H_j[21:10]``.

Level update. The level accumulator of the pattern index of symbol ``5n+p``
takes::

    A = band( A + g * sign(h_0) * (4 << LEVEL_STEP) )

where ``band`` clamps to the level band of the entry's symbol (section 3.2),
and ``sign(h_0)`` is +1, -1 or 0 from tap 0 in cycle ``m`` of section 4.4,
the cycle after the error's capture. No level update is made when ``h_0`` is
zero, for a reference entry (section 3.2), or in the cycle whose store read
is taken by a table readback. The estimate contains ``h_0`` times the level,
so a level must move by the error sign times the sign of ``h_0``. The same
rule would hold a table whose levels had all changed sign together with
``h_0``. The bands keep the sign of every level, so after any disturbance of
the error the taps return to the sign of the echo and the levels follow.

Each accepted level update rewrites the level and code of its entry in all
five working copies. A later table read of that entry returns the new entry,
including a read in the same cycle as the write.

Conditions. An update of either kind is made only when all of these hold:
``eq_error_valid`` was high for the error, the DAC block ``n`` was valid, the
table initialisation has ended, and the guard count (section 4.5) is full.
FREEZE_TAPS stops tap updates and FREEZE_LEVELS stops level updates.

4 Timing
========

4.1 Cycles and latency
----------------------

A port cycle ``k`` is the interval after core rising edge ``k``. An input
present in port cycle ``k`` is captured at edge ``k+1``. An output driven by a
register loaded at edge ``k`` is present in port cycle ``k``. Latency is
counted at the ports: a value on an input in port cycle ``c`` that appears on
an output in port cycle ``c+L`` has latency ``L``.

The latencies below are exact and fixed, because the AFE aligns the four
transmitters of the chip.

.. table:: Latencies

   ==================================== ======= ===================================
   Path                                 Latency Registers
   ==================================== ======= ===================================
   ``pcs_symbol`` to ``afe_dac_code``   4       capture, SRAM, read data, output
   ``afe_adc_sample`` to                4       capture, align, align, output
   ``eq_cancel_sample``
   DAC block to its estimate            4       history, three reduction stages
                                                (the last resolves the sum),
                                                rounded estimate
   ``eq_error_sign`` to tap register    2       error capture, accumulator
   ==================================== ======= ===================================

DAC block ``n`` leaves in port cycle ``n``. The AFE registers it at edge
``n+1`` and returns its direct echo in port cycle ``n+1``. The block's
references enter the history at edge ``n``, the same edge as its codes. The
ADC block of port cycle ``n+1`` leaves as cancelled samples in port cycle
``n+5``, and its error arrives in port cycle ``n+5+d``.

4.2 DAC path registers
----------------------

For symbols present in port cycle ``c``:

.. table:: DAC path

   ======== =====================================================================
   Edge     Action
   ======== =====================================================================
   c+1      capture ``pcs_valid`` and the symbols; the block is valid if
            ``pcs_valid`` was high and initialisation had ended in cycle c
   c+2      the five working copies are read at the five pattern indices
   c+3      read data register; a write to the same entry at edge c+2
            replaces the read data (bypass)
   c+4      ``afe_dac_code``, ``afe_dac_valid`` and the history are loaded
   ======== =====================================================================

The table value seen by the block is the entry after every write made at or
before edge c+2.

4.3 Reference delay
-------------------

A 128-entry ring holds one 61-bit word per core cycle: the five references,
the five pattern indices and the valid bit of the block loaded into the
history at that edge. The word of block ``n`` is written at edge ``n`` at
the address of a write pointer that steps every cycle, and is read back at
edge ``n+5+d``, with ``d`` as it stands in the cycle before that edge. It enters the delayed history at edge ``n+6+d``, the edge
that captures the block's error. The delayed history holds
``ceil((TAPS+4)/5)`` blocks and shifts every cycle.

4.4 Adaptation timing
---------------------

The error of the port cycle ``m-1`` is captured at edge ``m`` with the phase
``p = ph`` of cycle ``m-1``. In cycle ``m`` the newest block of the delayed
history is block ``n = m-6-d``. The tap accumulators load at edge ``m+1``.
The level update reads the adaptation store at edge ``m+1`` (with ``h_0`` of
cycle ``m``), computes the new accumulator in the next cycle, and writes all
six SRAMs at edge ``m+3``. Updates in flight are forwarded to later updates
and readbacks, so every update sees the previous one.

The conditions of section 3.6, the freeze bits, TAP_STEP and ``h_0`` are
taken as they stand in cycle ``m``. LEVEL_STEP is taken in cycle ``m+1``, in
which the level is added. INVERT_ERROR is taken in cycle ``m-1``, with the
error sign, and the sign captured at edge ``m`` already carries it. After a
write of CONTROL in access cycle ``a`` (interface, section 3) the first error
inverted is the one captured at edge ``a+2``, while the new freeze bits
already govern the update of the error captured at edge ``a+1``.

4.5 Reset, initialisation and guard
-----------------------------------

``rst_core_n`` is asserted asynchronously and released through a two-stage
synchronizer. The core logic is in reset during port cycle ``k`` if
``rst_core_n`` was low in any of port cycles ``k-2``, ``k-1`` or ``k``, and
every reset register takes its reset value at edge ``k+1``. ``rst_core_n``
counts as low in port cycle ``k`` if it is low at edge ``k+1``, so a release
in port cycle ``j`` makes ``j+2`` the first cycle out of reset (``j+3`` for a
release close to edge ``j+1``). ``rst_core_n`` must be held low for at least
8 core cycles. ``rst_reg_n`` acts alike in the
``clk_reg`` domain.

The output registers and the valid bits of the DAC, ADC and error pipelines
are reset registers. The outputs are therefore low and zero from edge
``k+1``, and nothing captured in a cycle in reset reaches an output or an
update. The table, the ring, the delayed history and the data registers of
the pipelines need no reset, because none of them reaches an output or an
update before it is loaded again. The register bridge's hold registers and
its read data register ``rdata_core`` have no reset either. The other clock
domain takes them under the request and the acknowledge, and a reset of one
domain alone must not change a value that the other may still take
(interface, section 5). ADC samples are accepted from the first
cycle out of reset, while the table is still being initialised, and are
cancelled with the reset taps of 0.

In the first cycle out of reset the initialisation count is 0, and it steps
by one each cycle up to 64. Entry ``i`` is written at the end of the cycle in
which the count is ``i`` (edges 1 to 64 after reset), and initialisation has
ended from the cycle in which the count is 64, the 65th cycle out of reset.

The guard count starts at 0 in the first cycle out of reset, counts every
cycle and saturates at 128, and is full at 128. A write to ERROR_DELAY sets
it to 0 again. 128 cycles cover the longest ring delay (d = 100) plus the
delayed history, so no update pairs an error with a block sent before a core
reset or before a change of ``d``, whatever ``d`` holds.

5 Memories
==========

Seven two-port register files hold the table and the ring. Each stands behind
a wrapper whose read and write clocks are gated by their port's enable.

.. table:: Memories

   ============================ ========= ========================================
   Instance                     Macro     Contents
   ============================ ========= ========================================
   working copy 0 to 4          64x64     ``{A[23:0], code[7:0], L[5:0]}``, read
                                          by one phase each
   adaptation store             64x64     the same word, read for updates and
                                          readback
   reference ring               128x64    ``{valid, index[29:0], ref[29:0]}``
   ============================ ========= ========================================

A read and a write of one address at one edge return an unknown value from
the macro. The design never uses that value: the DAC path takes the bypass
and the level pipeline and readback take the forwarded value.

6 Clocks and modes
==================

.. table:: Clocks

   ========== =========== ===================================================
   Clock      Period      Use
   ========== =========== ===================================================
   clk_core   0.8889 ns   every datapath, SRAM and adaptation register
   clk_reg    10 ns       register port requester side, asynchronous
   ========== =========== ===================================================

The modes are ``func`` (scan_en and test_mode at 0) and ``shift`` (both at
1, both clocks at 10 ns). test_mode bypasses the reset synchronizers and
scan_en selects the shift path and opens every clock gate.

7 Physical design
=================

7.1 Outline and regions
-----------------------

The block is one flat level with the data flowing west to east: the DAC model
table, then the reference delay ring, then the canceller, then the register
port. The outline is derived from the synthesized netlist of TAPS 26
(6,894.5 um2 of cells, 1,685.4 um2 of macros) at a starting utilization of
45% and an aspect ratio of 4, with a 1.08 um margin between die and core.
Heights snap to pairs of 0.27 um rows and widths to pairs of 0.054 um sites.

.. table:: Outline

   ==================== ===================== ================
   Item                 Size (um)             Area (um2)
   ==================== ===================== ================
   Die                  280.800 x 70.200      19,712
   Core                 278.640 x 68.040      18,959
   ==================== ===================== ================

The starting utilization is 45.3%. The regions below divide the core from
west to east. The reference history runs along the spine, a horizontal band
at mid-height (y from 27.810 to 42.390 um), and the five phase columns of the
canceller lie across it, so that each column reads the references from the
spine.

.. table:: Regions

   ============== ===================== ==========================================
   Region         x (um)                Contents
   ============== ===================== ==========================================
   table          1.080 to 51.678       adaptation store, working copies, table
                                        adaptation
   delay          51.678 to 61.182      reference ring and its control
   canceller      61.182 to 273.942     history, five phase columns of about
                                        42 um, tap adaptation, output
   control        273.942 to 279.720    register bridge and control registers
   ============== ===================== ==========================================

The phase columns are not fenced. The placer spreads the reduction logic
of each phase over three or four columns, so the history bits of the
longest paths cross 80 to 150 um (runs/r07_floorplan.png). Fences by phase
column and by tap group were both tried in r12 and read 119 and 231 ps
worse setup after detailed placement, because the later reduction stages
combine what either fence pulls apart (runs/r12_placement.rst). The labels
of the phase columns in the pictures name the columns of the clock tree and
of the usage limit, not the place of each phase's logic.

The mean global-route usage over the five phase columns must stay at or below
90% on every routing layer, to leave room for late ECOs. The usage of a layer
is its demand divided by its free tracks, both summed over the GCell edges of
the layer whose GCell centre lies in a phase column. A net takes one track at
each edge that its route guides on the layer cross, or more where its
non-default spacing reaches over the next track. The free tracks of an edge
are the layer's tracks across it, less those that a supply wire, a supply via
or a macro obstruction blocks between the two GCell centres. Tracks that the
router holds back by its layer adjustment count as free and not as used,
because the adjustment is a setting of the flow and not wiring. The router's
own figure counts them and the blocked tracks as used, over all tracks, so it
reads higher (r06: 77.6% on M2 against 41.9%) and serves only as a
cross-check.

7.2 Macros and pins
-------------------

The six 64x64 macros stand in three columns of two against the north edge of
the table region. Every macro has its pins on its west edge, so the first
column faces a west channel, the second is mirrored back to back with it and
the third faces it across an east channel. The channels share the free width
in the ratio of the macros that face them (two to four). The 128x64 ring is
mirrored at the north edge of the delay region, its pins facing the table.
Each macro has a hard halo of 1.08 um and, in front of its pins, a soft
keep-out that is cleared after global placement.

.. table:: Macro placement

   ====================== ======== ====================== ======
   Instance               Macro    Lower left (um)        Orient
   ====================== ======== ====================== ======
   adaptation store       64x64    9.558, 41.088          R0
   working copy 0         64x64    9.558, 13.056          R0
   working copy 1         64x64    17.918, 41.088         MY
   working copy 2         64x64    17.918, 13.056         MY
   working copy 3         64x64    43.318, 41.088         R0
   working copy 4         64x64    43.318, 13.056         R0
   reference ring         128x64   51.678, 35.520         MY
   ====================== ======== ====================== ======

Ports are placed by neighbour. clk_core, rst_core_n and the PCS symbols sit
on the west edge level with the spine. The DAC codes leave on the south edge
below the table, and the error signs enter on the north edge above the ring.
Each phase's ADC samples enter on the south edge below its column and its
cancelled samples leave on the north edge above it. The register port,
clk_reg, rst_reg_n and the test pins are on the east edge.

7.3 Power grid
--------------

Signals route on M1 to M7 and the grid owns M8 and M9, where the block's
supply pins are. The rails on M1 and M2 follow the rows, and M5 and M6
straps at a 5.4 um pitch carry them up. M7 straps at a 10.8 um pitch join M6
to the M8 and M9 straps above, so every via connects two adjacent layers. A
via stack from M5 to M8 would need M6 pads as tall as the M8 straps, wider
than M6 allows. Over each macro, M5 straps at a 2.0 um pitch cross the
macro's M4 supply pins.

.. table:: Grid layers

   ====== ============== ============ =========== ========================
   Layer  Direction      Width (um)   Pitch (um)  Use
   ====== ============== ============ =========== ========================
   M1, M2 horizontal     0.018        0.54        cell rails
   M5     vertical       0.120        5.4         core straps
   M5     vertical       0.216        2.0         straps over the macros
   M6     horizontal     0.288        5.4         core straps
   M7     vertical       0.544        10.8        core straps
   M8     horizontal     1.600        10.8        core straps
   M9     vertical       1.600        10.8        straps and block pins
   ====== ============== ============ =========== ========================

The V6 and V7 arrays stand at a 78 nm cut pitch and the V8 arrays at 114 nm,
to meet the via spacing rules.

The static drop on each rail must stay within 3% of the supply at the
workload's power, with 1.5 mW added for each 64x64 macro and 2.5 mW for the
128x64.

7.4 Clock tree
--------------

clk_core enters on the west edge and drives a trunk of BUFx12f buffers along
the spine: an entry buffer at the edge, a repeater, a centre buffer, and a
west and an east buffer that each feed three columns. The table column
takes the table and delay regions and the phase columns the canceller, the
last one with the control region. Each column has a head buffer, which
feeds its column buffer, its gate bands and its history branch. Below each
column buffer, the tree builder clusters the registers of the column. The
clock gates of a column are grouped in bands of up to eight by height, each
band with its own buffer on the head net, and a gate with more than one
register gets a tree of its own. Each clock gate is placed at the centre of
its registers before the tree is built, so that its tree is compact. The
SRAM clock pins are gated by their port's enable and hang on the register
tree like any other gated register.

The reference history is clocked ahead of the rest on purpose. Its
registers launch the longest paths of the block, into the first reduction
stage of every phase, and in r06 they were clocked up to 50 ps after those
loads, which cost more than the whole setup miss of that run. Each column's
history registers therefore get a branch of their own, which joins the
column's head through one buffer. The paths into the history (new
references and the synchronous reset) had 71 ps of setup slack at SS in
r06, which bounds the lead.

Balance is set after the tree is built, on estimated parasitics at SS. A
column whose registers are clocked more than 8 ps ahead of the latest
column gets a delay buffer between its head and its column buffer for
about every 22 ps, the last one sized down pass by pass until the column
is within 3 ps. The bands reach the gates one stage early, and the root
buffer of each gated tree is then sized down a step at a time until its
registers are within 2 ps of the mean of the column trees. A gate whose
next step would return its root to a size that it has already held takes
the size that came nearest the mean and keeps it, so the sizing ends
without a pass limit deciding. A gate still more than 6 ps early at the
smallest root gets a buffer ahead of its clock pin. Gates of SRAM clock pins are left out of the balance.

The routed tree is trimmed on its extracted parasitics, in the routed
repair ahead of timing repair, by the measure that the project's skew
limit uses. The leaf group clocked last gets an SLVT driver (or its parent
does), which keeps the wires, and the group clocked first a driver one size
smaller, whose nets are routed again. A change stays only where it narrows
the spread and keeps the clock slew at its registers within 80 ps. The trunk nets
keep twice the default spacing on M4 to M7 at the default width. clk_reg
has a small tree of its own in the control region.

The project holds the skew of clk_core's register clock pins, rising edge,
with the derates taken off, to 5% of the period (44.4 ps) at SS and FF,
within the history registers and among all the others. The history's mean
lead over the others must lie between 0 and 60 ps. The insertion delay of
every register clock pin is held to 45% of the period (400 ps). Macro clock
pins are left out of the skew, since sign-off times each SRAM path with its
own clock arrival.

7.5 Scan
--------

Every flop is replaced by a scan flop after synthesis and the chains are
stitched by placement. Chains 0 to 6 take the clk_core flops in equal parts,
within 10%, each in a strip from west to east. Chain 7 takes the clk_reg
flops. No chain ends on the first stage of a synchronizer. scan_en opens
every clock gate, and test_mode bypasses the reset synchronizers.

7.6 Spare cells
---------------

Late function changes are made in metal alone, so the layout carries spare
gates and flops in groups, each group within reach of the registers that a
change is likeliest to touch. Every group holds the same gates, and every
group has at least one spare flop.

.. table:: Spare group

   ============ ====================== ===== =================================
   Kind         Cell                   Count Use
   ============ ====================== ===== =================================
   inv          INVx1                  2     inversion, polarity fix
   buf          BUFx2                  1     repeater, delay
   nand2        NAND2x1                1     gating, decode
   nor2         NOR2x1                 1     gating, decode
   and2         AND2x2                 1     enable, qualifier
   or2          OR2x2                  1     enable, merge
   xor2         XOR2x1                 1     sign, parity, compare
   xnor2        XNOR2x1                1     sign, compare
   aoi22        AOI22x1                1     two-input select (with an inv)
   flop         SDFHx1                 1     register, stage, pipeline fix
   tie          TIELOx1                1     ties the group's inputs
   ============ ====================== ===== =================================

The control region's groups carry a second flop on clk_reg, since the
register port runs on that clock. The plan holds 50 groups with 500 gates
and 55 flops (5 of them on clk_reg), 555 spares in all or 1.1% of the
50,474 logic cells, and 50 tie cells that hold their inputs. This is a little over the usual 1%, because each
group must hold every kind and a change inside the canceller should find a
group within about one quarter of a column width.

.. table:: Spare groups

   ============ ====== ===================================================
   Region       Groups Sites (centre, um)
   ============ ====== ===================================================
   table        7      west channel at x 5.3 (y 12, 35, 58), east channel
                       at x 34.8 (y 12, 35, 58), south of the macros at
                       (18.0, 7.0)
   delay        2      south half at x 56.4 (y 7, 24)
   canceller    36     each phase column at its quarter widths in three
                       rows (y 12.4 on the south side, 35.1 on the spine,
                       57.8 on the north side), one at the north edge of
                       each column (y 66.5) by the cancelled outputs, and
                       one at (63.5, 66.5) for the error-sign inputs
   control      5      x 276.8 (y 8, 23, 38, 53, 64)
   ============ ====== ===================================================

The error-sign inputs enter on the north edge above the ring, whose macro
and halo fill the north half of the delay region. Their group therefore
stands at the west end of the first phase column, about 13 um (x plus y) from
the farthest error-sign pin and about 15 um from eq_error_valid.

Spare gates are created after global placement with every input on their
group's tie cell and no load, and are kept from any later repair
(dont_touch). Spare flops are created at the same point as scan flops with
D tied low, before the chains are stitched, so they are stitched like any
other flop: clk_core spares into chains 0 to 6, clk_reg spares into chain 7.
They are created before the clock tree, so the tree hangs them on the
ungated buffer of their column, never on a history branch or under a clock
gate.

For each kind, every register of a region has a spare of that kind within
the following distance (x plus y). The clk_reg flop kind counts over the
clk_reg registers alone.

.. table:: Spare distance bounds

   ============ ============
   Region       Bound (um)
   ============ ============
   table        26
   delay        26
   canceller    26
   control      12
   ============ ============

Each spare stands within 10 um (x plus y) of its group's planned centre.

A metal-only change also needs free tracks where the spares stand. In a
window of 10.8 um square centred on each group, the global-route usage of
every signal layer, counted as in section 7.1, must stay at or below 90%.

A metal-only change can neither resize nor buffer, so the base keeps a
margin for the wire that it adds. Worst setup slack at SS on extracted
parasitics must be at least +15 ps on every path of the functional mode,
the paths into the reference history included.

8 Known limitations
===================

The following properties of the specified algorithm were found in model runs.
They are stated here and not changed.

* The level of an entry is learned while the DAC is driven with the
  predistorted code, so the code rule removes only half of a DAC level error:
  with a level error ``e`` the entry settles at ``L = N + e/2``.
* The error cannot tell the echo path from a linear part of the DAC's
  response, that is a gain, an offset, or terms in proportion to the nominal
  levels of the two predecessors. The four reference entries keep their
  nominal levels, so the table learns only how the DAC departs from the
  linear response through those four, and the taps take up the rest.
* With an ideal DAC every adapted level settles at ``N(s)``. The transmit
  amplitude, the least-squares gain of the DAC output against ``N(s)`` over
  10,000 cycles, then stays within 1% of nominal for TAP_STEP 0 to 6 and
  LEVEL_STEP 0 to 14 (interface, section 2), with one exception. At
  TAP_STEP 6 and LEVEL_STEP 14 it runs about 0.5% low, and a window falls to
  between 1% and 1.1% below nominal about once in 3,000 with 40 taps and
  more rarely with fewer (none of 18,816 with 26 taps,
  runs/r22_amplitude.rst). Above the allowed steps, the jitter of taps and
  levels carries it past 1% at times. The model checks of
  model/test_model.py hold the 1% with 26 taps at the reset steps over two
  million cycles and at the four corners of the allowed steps over 200,000
  cycles. Their figures for a release are in its run record.
* During acquisition the taps start from 0, and the levels at first make up
  for the echo that the taps do not yet cancel. With LEVEL_STEP well above
  TAP_STEP the amplitude therefore leaves the 1% limit until the taps have
  converged, as model runs at TAP_STEP 0 to 4 and LEVEL_STEP 12 to 15
  showed. Software acquires at the reset steps, or with LEVEL_STEP at most
  TAP_STEP + 4, and raises the steps afterwards.
* While the error polarity is wrong (INVERT_ERROR against the equalizer's
  convention), the taps and levels move away from the echo and from
  ``N(s)``, the levels at most to their band edges. Once it is right, both
  return, in the times of the table below.
* The residual echo settles near 3 ADC LSB RMS in the closed-loop cases. The
  one-unit level resolution sets this floor.

The recovery time is counted from the CONTROL write that puts the polarity
right to the start of the first 10,000-cycle window from which every window
has the transmit amplitude within 1% of nominal (1.1% at TAP_STEP 6 and
LEVEL_STEP 14) and the residual echo under 4.5 ADC LSB RMS (3.6 once
converged at TAP_STEP 6 with 26 taps, 4.2 with 40). The loop is that of the
amplitude checks (ideal DAC, the twelve-tap echo of doc/verification.rst,
section 4.3, no far-end signal). The model checks hold the bounds below, on
the seeds and with the measured times that the run record of a release
gives. Steps are given as TAP_STEP / LEVEL_STEP.

.. table:: Recovery after the wrong error polarity

   ================================== =========== =========== ============
   Wrong polarity                     Steps while Steps after Bound
                                      wrong                   (cycles)
   ================================== =========== =========== ============
   first 20,000 cycles of adaptation  6 / 14      6 / 14      50,000
   first 20,000 cycles of adaptation  6 / 8       6 / 8       150,000
   first 20,000 cycles of adaptation  4 / 8       4 / 8       150,000
   80,000 cycles after acquisition    6 / 14      6 / 14      50,000
   80,000 cycles after acquisition    6 / 14      4 / 8       1,800,000
   ================================== =========== =========== ============

After 80,000 cycles of the wrong polarity at 6 / 14, tap 0 stands at its
limit and a third to a half of the levels at their band edges, and no
longer wrong polarity can take a level past its band edge. 200,000 cycles
of the wrong polarity gave recovery times within the same bounds in 14
model runs (seeds 1 to 14, outside the model checks) at each of the last
two rows' settings. The levels return by steps of ``4 << LEVEL_STEP``, so
the time from the band edges grows as the level step falls. Below
LEVEL_STEP 8 it is expected to be about ``2^(8 - LEVEL_STEP)`` times the
last row's, which was not run.
