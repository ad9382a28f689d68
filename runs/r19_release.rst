==========================
r19: release run of 1.4
==========================

1 Run
=====

``make signoff`` ran once from a fresh clone of commit dd98cb5 with build/
empty, at the default 12 threads: synthesis and every stage to GDS and
views, ``signoff run`` and the project's own checks. The run started at
01:56 UTC and ended at 03:36 UTC, 5,987 s (1 h 40 min) of wall time.

.. code-block:: text

   signoff run echo_dpd:  SIGNOFF PASS echo_dpd: 30 passed; not applicable: lock, frozen, antenna, levels
   own checks echo_dpd:   OWN CHECKS PASS

The clean clone stands outside the development folder, so sign-off's lock
check found no locked limits to compare and was not applicable.
``signoff lock`` in the development repository at the same commit ends in
``LOCK PASS``.

2 Against r18
=============

The run repeated r18 exactly. The synthesized netlist and the reports of
detailed placement and of the clock tree stage are byte for byte r18's, the
router's passes are r18's (detailed route 12599, 1807, 1116, 20, 0; ECO
route 538, 254, 251, 2, 0), and the netlist, the LEF, both Liberty models
and both SDC files have the checksums of r18 in doc/release_notes.rst,
section 1.2. Sign-off's figures equal r18's: setup +25.41 ps at SS, hold
+14.705 ps, 8,102.9 um2 of cells, 90.202 mW. Its record check found all 20
main figures within their bound of runs/signoff.csv, the rebuilt check
found the views in handoff/ equal to the fresh ones, and the faults check
caught all 13 faults. The own checks read as on r18 (logic cells 50,412,
555 spares, SLVT 0.7%, scan shift through all eight chains).
