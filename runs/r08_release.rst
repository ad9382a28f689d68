========================================
r08: release run from a clean checkout
========================================

1 Run
=====

``make signoff`` ran once from a fresh clone of commit be1e5ce with build/
empty, at the default 12 threads: synthesis, every stage to GDS, the views,
``signoff run`` and the project's own checks. The continuous-integration run
of the same commit shared the machine for its first 16 minutes. The run took
7,671 s (2 h 8 min) of wall time.

.. code-block:: text

   SIGNOFF PASS echo_dpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   OWN CHECKS OPEN (1 of 7 in signoff/pending)
   exit 0 wall 7671 s

The lock check was not applicable because the clone has no locked limits
beside it; the limits file itself is the committed copy.

2 Against r07
=============

The run repeated r07 exactly. The global-route report is identical, the
router's passes ended at the same counts (12102, 1924, 1260, 38, 4, 4, 0),
and sign-off's record check found every main figure equal to runs/signoff.csv
(setup +13.365 ps, hold +14.144 ps, 8,096.1 um2 of cells, 93.22 mW). The
rebuilt check found the committed views in handoff/ equal to the fresh ones.
The own checks read as in r07: route usage 41.5% on M2, SLVT 0.5%, starting
utilization 45.3%, and clock_tree open at 69.0 ps at SS and 63.9 ps at FF.

The README's table of targets, written from r07, holds for this run
unchanged. doc/release_notes.rst gives the checksums of its views.
