========================================
r14: release run of 1.2
========================================

1 Run
=====

``make signoff`` ran once from a fresh clone of commit 4e83065 with build/
empty, at the default 12 threads: synthesis, every stage to GDS, the views,
``signoff run`` and the project's own checks. Scratch runs and continuous
integration shared the machine for part of it. The run took 8,679 s
(2 h 25 min) of wall time.

.. code-block:: text

   signoff run:  SIGNOFF PASS echo_dpd: 30 passed; not applicable: lock, frozen, antenna, levels
   own checks:   OWN CHECKS PASS

2 Against r13
=============

The run repeated r13 exactly. The tree, global-route, routed repair and
ECO route reports are identical, and the router's passes ended at the same
counts (detailed route 11962, 1907, 1029, 31, 5, 5, 2, 2, 2, 2; ECO route
816, 248, 246, 6, 0). Every sign-off figure equals r13's but the
bench's simulation time (setup +26.301 ps, hold +14.592 ps, 8,174.4 um2 of
cells, 93.77 mW), and the netlist, the LEF, the models and the SDC files
have the checksums of r13 in doc/release_notes.rst. Sign-off's record
check found every main figure within its bound of runs/signoff.csv, the
rebuilt check found the committed views in handoff/ equal to the fresh
ones, and the faults check caught all nine faults of the own checks.
The own checks read as in r13: clock_tree 38.8 ps at SS and 37.5 ps at FF,
route usage 41.6% on M2, spares 555 with the worst window at 59.1% (M4).

The README's table of targets, written from r13, holds for this run
unchanged.
