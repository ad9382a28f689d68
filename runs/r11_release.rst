========================================
r11: release run of 1.1
========================================

1 Run
=====

``make signoff`` ran once from a fresh clone of commit 445f0a8 with build/
empty, at the default 12 threads: synthesis, every stage to GDS, the views,
``signoff run`` and the project's own checks. Continuous integration of a
later commit shared the machine for its first 16 minutes. The run took
6,673 s (1 h 51 min) of wall time.

.. code-block:: text

   signoff run:  SIGNOFF PASS echo_dpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own checks:   OWN CHECKS PASS

2 Against r10
=============

The run repeated r10 exactly. The tree, global-route and routed repair
reports are identical, the router's passes ended at the same counts
(detailed route 11674, 1766, 1064, 29, 4, 3, 3, 0; ECO route 610, 218, 216,
2, 0), and every sign-off figure equals r10's but the bench's simulation
time (setup +6.024 ps, hold +14.181 ps, 8,081.1 um2 of cells, 93.32 mW).
Sign-off's record check found every main figure within its bound of
runs/signoff.csv, and the rebuilt check found the committed views in
handoff/ equal to the fresh ones. The netlist and the models have the
checksums of r10 in doc/release_notes.rst. The own checks read as in r10:
clock_tree 37.1 ps at SS and 31.8 ps at FF, route usage 41.5% on M2.

The README's table of targets, written from r10, holds for this run
unchanged.
