=======================
echo_dpd design review
=======================

1 Scope
=======

The plan of the block was reviewed before design work against its
requirements. The reviewers worked concrete cases through it and reported
only faults that they could show. A second reading of the plan added cases
S1 to S5. Rows P1 to P5 come from a reading of the plan for the spare cells
of release 1.2, and rows C1 to C5 from a reading of the plan for
INVERT_ERROR as a metal-only change of release 1.3 (runs/r15_change.rst).
Rows C2, C3 and C5 concern that metal change alone, since the bit is now in
the RTL. Rows D1 to D3 come from simulation of release 1.3 at its ports
against a model written from the documents, and rows D4 and D5 from a probe
of the mended bridge with reset skew and slow requesters. Rows D6 and D7 come
from closed-loop simulation of release 1.4 at its ports, followed further in
the model. The specification in
doc/specification.rst and doc/interface.rst carries every fix below, and no
requirement was eased.

2 Findings
==========

Each finding is listed with its failing case, its severity, the fix, and the
test or run that covers it. Test names are runs of the testbench
(``+test=NAME``) or checks of the model (model/test_model.py).

.. table:: Review findings

   ==== ======== ============================================= ============================================= ==================================================
   Id   Severity Failing case                                  Fix                                           Covered by
   ==== ======== ============================================= ============================================= ==================================================
   R1   serious  Latency counted between register edges paired Latency is counted at the ports. Tap 0 pairs  workload (``dac_latency_cycles`` 4,
                 tap 0 with an ADC block captured one edge     the DAC block of port cycle n with the ADC    ``cancel_latency_cycles`` 4); single_tap (tap 0
                 after the code left, and gave the ADC path    block of port cycle n+1; both paths have      converges, taps 1 to 4 stay near zero)
                 five registers against a limit of four.       exactly four registers.
   R2   serious  Eight delayed blocks miss reference 5B-39 at  The delayed history holds ceil((TAPS+4)/5)    model checks at TAPS 24 and 40; freeze and
                 TAPS = 40, so taps 36 to 39 update on wrong   blocks (nine from 37 taps).                   readback compare every tap by readback
                 data.
   R3   minor    An error delay counted from a later edge and  d counts port cycles from the cancelled       delay_limits (d = 1 and d = 100, writes of 0 and
                 a 7-bit field allowed d = 124, where the      block to its error, 1 to 100, and writes      127 read back as 1 and 100)
                 ring's read and write addresses meet.         are clamped.
   R4   serious  A gated delayed history let the ring pointer  The delayed history shifts every cycle,       freeze (freeze and unfreeze, every tap compared);
                 move on while the history held, and gated     ungated. The synchronized reset is ORed into  four-state reset simulation; gate-level runs from
                 registers missed the synchronous reset.       every clock gate's enable.                    random and all-ones starts
   R5   serious  A core reset in mid-traffic at d = 100 let    No update until initialisation has ended and  reset_core (core reset in mid-traffic at d = 100
                 errors of pre-reset blocks and stale ring     the guard count, which covers the longest     with errors still arriving, bit-exact afterwards)
                 words move taps and levels, and updates met   delay, is full.
                 the initialisation writes.
   R6   serious  A write performed just before a core reset    The core neither accesses nor acknowledges    reset_core and reset_reg (each reset during a
                 lost its acknowledge and was performed again; until initialisation ends; a request held     register access, and an access in the first cycle
                 a readback right after the reset met an       across a core reset is performed once from    after each reset ends)
                 initialisation write.                         the reset state.
   R7   minor    A readback granted the cycle after an update  The readback takes the forwarded value, as    readback (readback of an entry being updated, with
                 of the same entry read the store while it was the update pipeline does.                     levels not frozen)
                 being written.
   R8   serious  The register files' own clock energy (1.345   Each macro clock is gated by its port's       sign-off checks power and ir, drop per rail in the
                 pJ an edge) puts about 6 mW in each macro,    enable, and the grid over the macros is sized run record
                 against a grid sized for 11.5 mW in all.      for about 8 mW a macro.
   R9   minor    The canceller region held 51% of its area in  Each region is sized from its own cell area.  floorplan check in CI (utilization by region);
                 cells while the table and control regions sat                                               global-route usage over the reduction columns
                 near 15%.
   S1   serious  With tap 0 negative, a level moved by the     The level moves by the error sign times the   inverted (negative tap 0: levels converge)
                 error sign alone runs away.                   sign of tap 0, and not at all when tap 0 is
                                                               zero.
   S2   serious  Taps and levels can settle at any common      Entries 3, 12, 48 and 63 keep their nominal   inverted part B and the model checks of the
                 scale, so the transmit amplitude drifts.      levels (row D3).                              transmit amplitude (row D3)
   S3   serious  The guard used the current d, which a core    Both freeze bits reset to 1, and the guard    reset_core (adaptation frozen after the reset
                 reset returns to its reset value, so errors   waits 128 cycles whatever d holds; a write to until software writes d and clears the freeze
                 of pre-reset blocks still moved taps.         d restarts it.                                bits)
   S4   serious  The polarity of ``eq_error_sign`` was not     A sign bit of 1 means equalized sample minus  every closed-loop case; doc/integration.rst
                 defined, so the loop could diverge against    decision is negative, and the tap moves with  states the polarity for the equalizer
                 the real equalizer.                           the reference for a positive error.
   S5   serious  DAC codes, references and predecessors were   An invalid cycle sends code zero and shifts   gaps (symbol, ADC and error streams dropping and
                 undefined when ``pcs_valid`` dropped.         in zero references; predecessors are the      returning)
                                                               last valid symbols.
   P1   serious  Spare flops added after placement could stay  Spare flops are created before the chains are check-floorplan (every scan flop on a chain,
                 off the scan chains, which the scan check     stitched and stitched like any flop: clk_core chains within 10%); spare check (SI on a chain, SE
                 counts, or unbalance them.                    spares in chains 0 to 6, clk_reg spares in    on scan_en); scan-shift simulation of the final
                                                               chain 7.                                      netlist; run r13
   P2   serious  A spare flop on a history branch (clocked     Spare flops hang on the clock ports before    spare check (clock path with no gate and no
                 about 42 ps early) or under a clock gate      the tree, so the tree builder puts them on    history net); clock_tree check on run r13 with the
                 widens the skew of the others past 44.4 ps.   the ungated buffer of their column.           spares in place
   P3   serious  The history's clock lead shortens every path  Both repair margins cover every endpoint. The make path-groups on run r13 (runs/r13_base.rst)
                 into it (new references, synchronous reset),  slack into the history is reported beside the
                 which the margin for metal-only changes must  lead. In r11 it was +44.4 ps at a lead of
                 also cover.                                   41.8 ps, so the 60 ps lead ceiling still
                                                               leaves it over 15 ps.
   P4   minor    The placement comparison at global route      The comparison scales R and C by net length   run r12 (runs/r12_placement.rst, section 4)
                 flatters the placement with the longest nets, and states the rule, or takes close variants
                 since the estimate reads nets over 50 um 14%  through extraction.
                 low.
   P5   serious  The mean route usage over the phase columns   The spare check gives the usage of every      spare check on run r13
                 does not show crowding where a spare stands,  layer in a 10.8 um window around each group,
                 and the control region lies in no column.     held to 90%.
   C1   serious  Each tap's flipped register takes phase_sign  The XOR sits between the phase_sign driver    invert_error (opposite convention, bit set, bit-
                 directly, so an XOR at captured_sign alone    and its buffer tree, and is timed on the path exact on taps, table and outputs);
                 leaves the taps' direction unchanged while    from eq_error_sign.                           test_invert_mirror; equiv of the edited and the
                 the level rule flips.                                                                       final netlist in run r15; equiv in run r17
   C2   serious  ASAP7 scan flops have QN only. With the AOI22 The flop holds the complement, so QN is the   four-state simulation of the changed netlist;
                 feeding QN back through one inverter, a clear bit, and an OR2 with the active-high core     invert_error (readback at 0x3 and 0x7, core reset
                 by AND2 leaves the bit at 1 after every       reset drives D to 1.                          alone, register reset alone); equiv in run r15
                 reset.
   C3   serious  A plain detailed route on the routed block    Changed nets are routed in a scratch session  frozen (base_layers, layers) and the goal
                 moves neighbours and clock trunks, and        with every other net held as special wiring,  nets_rerouted at most 14 in the change's sign-off;
                 tearing up nets on DRT-1231 reroutes nets     and spliced back. Fillers are never removed   the splice's count of nets whose wires differ, run
                 that the change does not name.                from the final database.                      r15
   C4   minor    A model that inverts where the freeze bits    The inversion is taken at the capture: after  test_invert_capture_edge; invert_error part D
                 act is one error early, so every later tap    a write in access cycle a, the first error    (CONTROL written with adaptation open, taps read
                 and output differs from the hardware.         inverted is the one captured at edge a+2.     back)
   C5   serious  The spare check holds every spare to the      The spare check reads the change's record,    spare check on run r15; fault
                 plan, so the changed database, with seven     holds the used spares to it and the others to spares_unrecorded_use
                 spares in use, fails it.                      the plan.
   D1   serious  A read acknowledged across a lone core reset  ``rdata_core`` has no reset, so an            reset_core parts C and D (reads of ID and STATUS
                 returned 0: the reset cleared ``rdata_core``  acknowledge that reaches ``clk_reg`` carries  with the core reset 3 ns after ``ack_s1`` takes
                 while ``ack_s1`` already held the             the read that the core performed.             the acknowledge); fault bridge_rdata_reset
                 acknowledge, and ``reg_rdata`` loaded the
                 cleared value.
   D2   moderate A lone register-port reset cleared the hold   The hold registers have no reset and load     assertion hold_stable in register_bridge;
                 registers while ``req_s2``, cleared only by   only out of reset, so they never change while reset_reg part D (a write of ERROR_DELAY caught
                 the core reset, could still start an access,  ``req_s2`` can start an access.               by the reset in the cycle before initialisation
                 so a write could land on another register                                                   ends is performed with its own data); fault
                 with part of its data.                                                                      bridge_hold_reset
   D3   serious  With entry 63 alone fixed, the table took on  Entries 3, 12, 48 and 63 keep nominal levels, inverted part B; test_amplitude_reset_steps,
                 a scale and a term in the predecessor's       which pins scale, offset and both predecessor test_amplitude_step_corners and
                 nominal level that the taps made up for, and  terms. TAP_STEP 0 to 6 and LEVEL_STEP 0 to 14 test_amplitude_after_wrong_polarity; fault
                 the transmit amplitude drifted below          are the allowed steps.                        model_one_reference (0.85 of nominal at
                 nominal.                                                                                    TAP_STEP 6 and LEVEL_STEP 14)
   D4   moderate A reset arriving at the ``clk_reg`` edge that The hold registers load one edge before       not covered by a test: a zero-delay simulation
                 loads the hold registers, seen by some flops  ``req_q`` rises, and ``reg_rdata`` one edge   cannot show flops that see one edge differently
                 and not by others, raised ``req_q`` with a    before ``reg_ack`` rises, so every flop sees
                 partial load; at the edge where ``reg_ack``   the reset before either.
                 rose it cleared ``reg_rdata``.
   D5   moderate After a lone core reset a read acknowledged   ``req_q`` falls as the acknowledge arrives,   reset_core part E (ID read held 8 cycles past
                 before it, whose request was still held when  ``reg_ack`` holds until ``reg_req`` falls,    its acknowledge, then TAP_STEP read back)
                 initialisation ended, was performed again,    and a request is taken only once the last
                 and its second acknowledge could answer the   acknowledge has left the synchronizer.
                 next request.
   D6   serious  After 80,000 cycles of the wrong error        Each level stays in the band of its symbol,   test_recovery_after_long_wrong_polarity (seeds 4
                 polarity at TAP_STEP 6 and LEVEL_STEP 14, 4   N(s) - 8 to N(s) + 8 (A[23:22] fixed), so no  and 11 lock without the bands); saturation (levels
                 of 28 model runs locked with tap 0 and most   level changes sign and a common scale stays   held at both band edges); faults
                 levels of the opposite sign. The level rule   positive.                                     model_level_saturation and table_level_saturation
                 held the mirrored table, codes clamped at
                 +127 and -128, the transmit amplitude stayed
                 at 1.51 and the residual echo at 39 LSB RMS.
   D7   moderate The recovery time after the wrong polarity    Specification 8 states a recovery bound for   test_amplitude_after_wrong_polarity (6/14, 6/8,
                 was stated for TAP_STEP 6 and LEVEL_STEP 14   each step setting run, the reset steps        4/8); test_recovery_at_reset_steps
                 only. At the reset steps the amplitude was    included, and the integration notes put the
                 still 2% low 70,000 cycles after the polarity polarity right at TAP_STEP 6 and LEVEL_STEP
                 was put right.                                14.
   ==== ======== ============================================= ============================================= ==================================================

3 Left open
===========

The SRAM read time at SS, the level read-modify-write cycle, the IR drop,
global-route usage and clock skew at the port registers could not be worked
out from the plan. They are judged by the placement, routing and sign-off runs
recorded in runs/.
