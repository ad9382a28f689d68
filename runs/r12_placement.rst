=======================================
r12: reduction placement by variant
=======================================

1 Run
=====

Release 1.1 places the canceller unfenced. Each phase's reduction spreads
over three or four columns, and history bits of the longest paths cross 80
to 150 um. This run compares that placement with two fenced arrangements,
on scratch builds that start from release 1.1's power grid (3_1_scan_swap
of r11) and run global placement, the tree and global route at 4 threads.
The fences are written in flow/place_fences.tcl and chosen by
PLACE_VARIANT. The measurements are scripts/placement/.

.. table:: Variants

   ========== ===================================================================
   Variant    Arrangement
   ========== ===================================================================
   unfenced   release 1.1 (PLACE_VARIANT unset)
   phase      each phase's reduction fenced in its own phase column, the history
              and the rest of the canceller fenced on the spine band
   tap        the first reduction stage of every phase fenced in five columns by
              tap group, the rest of the canceller on a band at mid-height
   ========== ===================================================================

The tap arrangement follows the data flow. Tap j of every phase reads
coefficient j and history entry j + 4 - p, so a group of taps keeps its
coefficients, its history entries and the partial products of all five
phases within one column of about 40 um. The phase arrangement keeps each
reduction tree together but must carry every history bit to all five
columns.

2 Placer limits
===============

On this OpenROAD both placers treat an INCLUSIVE region as exclusive, so
every cell that joins no group is kept out of all regions. The fences
therefore hold during global placement only and are removed after it, so
that the tree and repair buffers can stand anywhere. The placer also counts
every hard blockage against each region's area (GPL-0301 at 115 to 160%),
so the macros' hard halos are lifted while it runs. With the fences in
place, timing-driven placement kept 9,368 buffers (925 unfenced) and left a
macro pin unconstrained, so the fenced runs keep none of the placer's
buffers and the resize stage repairs them. The first tap run, which also
fenced the later reduction stages by tap group, read -754 ps after global
placement and was stopped. The second ended in GPL-0305. The third, with
only the first stage in tap columns, is the one below.

3 Results
=========

The table gives each variant's figures at the stages that it reached. Net
spans are half perimeters of the history nets (180 history registers and
their repeater nets) and the tap nets (312 coefficient bits and their
repeater nets). Setup is at SS.

.. table:: Placement variants (r12)

   ==================================== ============ ============ ============
   Figure                               unfenced     phase        tap
   ==================================== ============ ============ ============
   placement HPWL before legalisation   414k um      760k um      874k um
   history nets, span total / longest   13.7 mm /    23.3 mm /    11.6 mm /
   (detailed placement)                 163 um       237 um       217 um
   tap nets, span total / longest       56.0 mm /    67.6 mm /    48.3 mm /
   (detailed placement)                 217 um       255 um       312 um
   legalisation, mean / largest move    0.2 / 10.9   0.7 / 10.6   0.5 / 10.6
   (um)
   setup after detailed placement (ps)  +7.5         -111.6       -223.1
   TNS after detailed placement (ns)    0            -77.5        -146.5
   SLVT share after detailed placement  0.2%         9.8%         8.6%
   tree stage, setup before / after     -22.9 /      -168.3 /     -247.0 /
   repair (ps)                          +10.8        -83.7        stopped
   global route, setup before / after   -64.4 /      overflow,    not run
   repair (ps)                          +10.3        stopped
   usage over the columns, M2 to M7 (%) 77.4, 58.8,  --           --
                                        60.4, 34.9,
                                        60.6, 39.4
   ==================================== ============ ============ ============

The unfenced run at 4 threads repeated r11's global route exactly. Both
fenced placements pack a dense band through the middle of the canceller,
because the placer spreads each two-box region over its bounding box, and
1,700 to 3,300 cells a column end up in that band. The phase fences add 70%
to the history span and double the total wirelength. The tap groups shorten
the history and tap spans by 15% and 14%, but the later levels of the
first reduction tree combine rows of distant taps, so the tree nets grow
and total wirelength doubles. The tap run was stopped in the tree stage's
repair as not converging. The phase run's global route overflowed in the
dense band. After 2 h 10 min at 3 threads the router was in the 40th of
its 50 extra iterations to remove overflow, and the run was stopped, so it
has no repair or usage figures.

4 Length correction
===================

The estimate reads long nets low and short nets high (r07: nets over 50 um
14% low, under 10 um 30% high). The correction scales every signal net's R
and C by 1/1.30 up to 10 um of routed guide length and by 1/0.86 from 50 um,
linearly in between, on a SPEF written from the global-route estimate and
read back. On the unfenced database, reading the unscaled SPEF back already
moved worst setup from +10.3 to +20.2 ps, and the corrected one read
-23.2 ps (TNS -366 ps), with the worst endpoints at the control register
gate's enable and the history registers' D inputs. The fenced variants were
behind by about 120 ps and more before any correction, far outside the
estimate's error, so the correction did not decide the choice, and no
variant was taken through detailed routing.

5 Choice
========

The unfenced placement is kept. It is the only variant with positive setup
at every stage, and it holds the specification's 90% usage over the columns
with 12.6 points to spare on M2. Fencing loses because the reduction's
second and later stages combine what the fences pull apart: fenced by phase,
every history bit must reach all five columns, and fenced by tap group,
each phase's tree must gather rows from every column. The specification's
section 7.1 says so.

Estimated power (timer default activity, global-route parasitics, TT) was
taken on the unfenced database only (345.7 mW, an activity far above the
workload's, for comparison between variants). The pictures are the placed
databases: runs/r12_unfenced.png, runs/r12_phase.png, runs/r12_tap.png.

6 Not run
=========

Only one placement and one set of column widths was tried for each
variant. The fenced variants were not taken to detailed routing, and the
length correction was taken at SS setup only.
