==============
echo_dpd runs
==============

1 Table of runs
===============

Each run that decided something is listed below, newest last, with a record
of its own in this folder. Setup slack is at the SS corner in functional mode.
Hold is the worst of SS and FF. Area is the standard-cell area of the stage,
macros aside.

.. table:: Runs

   ===== ========== ======= ================== ======== ======== ======== ======== ===== ===========
   Run   Commit     TAPS    Stage reached      WNS (ps) TNS (ps) Hold(ps) Overflow DRC   Area (um2)
   ===== ========== ======= ================== ======== ======== ======== ======== ===== ===========
   r01   8752404    24-32   synthesis          +207.8   0        --       --       --    9,042
   r02   8752404    32      detailed placement -1.8     -5.3     --       --       --    9,930
   r03   be6b897    26      detailed placement +13.4    0        --       --       --    7,776
   r04   see record 26      global route       -11.3    -30.0    +5.1     0        --    7,885
   r05   see record 26      detailed route,    --       --       --       --       39    --
                            ended unfinished
   r06   see record 26      sign-off, FAIL     -19.7    -156.1   -6.0     0        1/180 7,913
   r07   cf91e8d    26      sign-off, PASS     +13.4    0        +14.1    0        0/0   8,096
   r08   be1e5ce    26      release run, PASS  +13.4    0        +14.1    0        0/0   8,096
   r09   6f6c212    26      global route,      +15.7    0        +13.5    0        --    8,049
                            stopped
   r10   650f328    26      sign-off, PASS     +6.0     0        +14.2    0        0/0   8,081
   r11   445f0a8    26      release run, PASS  +6.0     0        +14.2    0        0/0   8,081
   r12   see record 26      tree stage and     +10.3    0        +5.7     0        --    8,040
                            global route,
                            variants
   r13   8b51df6    26      sign-off           +26.3    0        +14.6    0        0/0   8,174
   r14   4e83065    26      release run, PASS  +26.3    0        +14.6    0        0/0   8,174
   r15   4c5c4fe    26      change 1 in metal, +18.1    0        +14.6    0        0/0   8,174
                            sign-off, PASS
   r16   d6ff26d    26      release run of     +18.1    0        +14.6    0        0/0   8,174
                            1.3, PASS
   r17   b59f4b4    26      detailed route,    +30.1    0        +14.7    0        --    8,060
                            stopped
   r18   bec9f43    26      sign-off, PASS     +25.4    0        +14.7    0        0/0   8,103
   r19   dd98cb5    26      release run of     +25.4    0        +14.7    0        0/0   8,103
                            1.4, PASS
   r20   252974c    26      sign-off, FAIL     +27.0    0        +10.8    0        0/0   8,111
                            (clock slew)
   r21   4b4aac9    26      sign-off, PASS     +27.0    0        +10.8    0        0/0   8,110
   r22   3a19958    24-40   model runs, no     --       --       --       --       --    --
                            layout
   ===== ========== ======= ================== ======== ======== ======== ======== ===== ===========

Placement figures are taken with estimated wire parasitics and ideal clocks.
The figures of r06 to r08, r10 and r11 are the sign-off runs', on extracted
parasitics, and those of r09 its global route's. r09 is recorded in
runs/r10_clock_tree.rst. r12 compared fenced placements with the unfenced
one on scratch builds, and its row gives the unfenced variant at global
route (runs/r12_placement.rst). r13's sign-off failed only its faults check
(a fault input that could not swap the spare cells), which r14 reruns with
the mended input (runs/r13_base.rst). r14 is the release run of 1.2. r15
made change 1 in metal on r14's database; its row gives the change's
sign-off, and its first pass, at commit 57b1e31, failed the change's frozen
and routing checks (runs/r15_change.rst, section 5). r16 is the release
run of 1.3, which builds the base and the change from a clean checkout; its
row gives the change's figures, and the base's equal r13's. r17 and r18
are release 1.4's new layout (runs/r18_layout.rst): r17 was stopped in
detailed routing when the bridge changed again, and its row gives its
global route. r18's sign-off ran on its build from commit 5e1aece, whose
RTL, constraints and flow equal bec9f43's. r19 is the release run of 1.4
and repeated r18 exactly (runs/r19_release.rst). r20 and r21 are release
1.5's layout: r20 failed only sign-off's clock slew at TT
(runs/r20_clock_slew.rst), and r21, built from a clean checkout of the fix,
is the release layout (runs/r21_layout.rst). r22 ran the model alone, for
the transmit amplitude of specification section 8 with 24 to 40 taps
(runs/r22_amplitude.rst).
The hold figure of r06 is the shift mode's at FF (functional hold was met),
and those of r07, r08, r10 and r11 the worst of both modes. Their DRC column gives the router's
violations and the DRC deck's markers outside the rules that stock blocks
break too.

runs/signoff.csv holds the main figures of the last whole sign-off run,
r21's. It is written by ``signoff run signoff/echo_dpd.toml --record``, and
later runs are held to within 2% of it.
