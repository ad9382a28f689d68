======================
echo_dpd release notes
======================

1 Release 1.5, a new layout
===========================

1.1 Release
-----------

Release 1.5 mends one defect of release 1.4, so it is a new layout with the
same outline, pin order and register map. After a sustained wrong error
polarity the table could lock with its levels and tap 0 of the opposite
sign, in which state the canceller failed and the transmit levels were
wrong until a core reset. Every level of the table now stays in the band of
its symbol, ``N(s) - 8`` to ``N(s) + 8``, so no level changes sign and the
block recovers once the polarity is right (specification, sections 3.2,
3.6 and 8). Specification section 8 states the recovery time for each step
setting run, the reset steps included, and the start-up procedure puts the
polarity right at TAP_STEP 6 and LEVEL_STEP 14 (integration notes, section
8).

While no level reaches the edge of its band, the block behaves exactly as
release 1.4, and the vectors of every case but saturation are unchanged.
A level read from TABLE[i] never leaves its band, and the DAC codes lie in
-124 to +127.

1.2 Contents
------------

The release consists of the same eight views as 1.0 (section 6.2), built by
``make views`` from the final database of run r21 (runs/r21_layout.rst).
The LEF, both Liberty models and both SDC files are renewed in handoff/.
The floorplan sizes each region and phase column from its unit's cell area,
and the south and north pins are spread over them, so with the new netlist
those pins lie from 0.192 um west to 0.288 um east of their places in
release 1.4, on the same layer and edge. The west and east pins are unchanged.

.. table:: Checksums of the r21 views of release 1.5 (sha256)

   ====================== ==================================================================
   File                   sha256
   ====================== ==================================================================
   ``echo_dpd.gds``       e6fe776019c4d806ce46b9e9aad8b2bdf5c90b2f05e1719e55b0559c2d0a3632
   ``echo_dpd.v``         722a1ca52d9821dd7ba02db62af8afcf9685c31f8447cbe20988c63058b4d69f
   ``echo_dpd.spef``      aff57b77fab0225d0aefc2b4f93b549d2e09357e00d3ac0d244dc4bc423c1a36
   ``echo_dpd.lef``       715b6d4fefe1d89e90a378d6ef22f9f9b056e8c1ca526f310e46d69e9be956df
   ``echo_dpd_ss.lib``    4a218e6e7b7acd06ed2639745986e1c119a0111b43660db666798d49beef9be0
   ``echo_dpd_ff.lib``    5d3c682775e8ad552b92a632a765508505999e9a00bafc6a1b912538c429c1d0
   ``echo_dpd_func.sdc``  479692d6112cee6ee423a96618c966ca9e52f552a052c593bce809ed2cd92a71
   ``echo_dpd_shift.sdc`` b86786a480f1260a109d3f07ac87b923c02c4c95de53475647e519975f368d72
   ====================== ==================================================================

The GDS and the SPEF carry the time at which they were written, so their
checksums differ from one build to the next.

1.3 Results
-----------

The table below holds the specification's targets against the sign-off
figures of run r21, on extracted parasitics.

.. table:: Targets and results of release 1.5

   ====================================== ============================== ==============================
   Target                                 Specification                  r21
   ====================================== ============================== ==============================
   Core clock at SS, 0.63 V, 100 C        0.8889 ns, no setup violation  +27.0 ps worst setup slack
   Hold at SS, TT and FF, both modes      no violation                   +10.8 ps worst (FF)
   Size                                   about 50,000 cells             50,475 logic cells, 555 spares
   SLVT share                             at most 35% of cells           0.8%
   Static IR drop                         at most 3% per rail            1.89% VDD, 1.59% VSS
   Symbol to DAC code                     at most 5 cycles               4 cycles
   ADC sample to cancelled sample         at most 4 cycles               4 cycles
   Clock skew outside the reference       at most 44.4 ps                43.5 ps at SS, 35.3 ps at FF
   history
   Clock slew at the register pins, TT    at most 60 ps                  passed (sign-off clocks)
   Views against the block                within 8 ps                    within 4.00 ps
   (``make check-views``)
   Transmit amplitude, ideal DAC          within 1% of nominal           0.9978 to 0.9984 at the reset
                                                                         steps over 2,000,000 cycles
   Recovery after 80,000 cycles of the    within 50,000 cycles           20,000 to 30,000 cycles
   wrong polarity, TAP_STEP 6 /                                          (14 model runs)
   LEVEL_STEP 14
   ====================================== ============================== ==============================

The setup margin of +15 ps that the base keeps for metal-only changes
(specification, section 7.6) is held. The clock skew at SS is 0.9 ps inside
its limit, against 9.6 ps in release 1.4: the driver trim of the routed
repair now keeps clock slew within 60 ps at SS and made two changes where
r18's made sixteen (runs/r21_layout.rst).

1.4 Release run
---------------

Run r21 built commit 4b4aac9 from a clean checkout with build/ empty at 12
threads, to the views and pictures, in 1 h 44 min. ``make handoff`` then
copied its views into handoff/ of that checkout, and ``signoff run
signoff/echo_dpd.toml --record`` there ended as runs/r21_layout.rst gives.
The commits after 4b4aac9 change documents, the committed views and the
record, and none of the RTL, the tests, the constraints or the flow. No
second run repeated r21 from a clean checkout of the release commit.

1.5 Open items
--------------

signoff/pending holds no item. The clock skew at SS (43.5 ps) lies 0.9 ps
inside its limit. The recovery time below LEVEL_STEP 8 after a wrong
polarity that reaches the band edges is an estimate from the step ratio
(specification, section 8), and no bench case runs a table lock, which
needs about 140,000 cycles (doc/verification.rst, section 4.3). No test
covers the bridge's answer to a reset seen by some flops and not others
(doc/design_review.rst, row D4). The register files have typical-only
timing views and no layout, as in release 1.2 (section 4.6).

2 Release 1.4, a new layout
===========================

2.1 Release
-----------

Release 1.4 mends three defects of release 1.3 and carries INVERT_ERROR
(CONTROL bit 2) in the RTL, so it is a new layout with the same outline,
pin order and register map. A read acknowledged across a lone core reset now
returns the value that the core read, since ``rdata_core`` has no reset. A
lone register-port reset no longer changes the hold registers while the
core can still take an access from them, and the requester side of the
bridge steps one ``clk_reg`` edge at a time, so that a reset arriving at an
edge cannot start or acknowledge a partial load, and a request held after
its acknowledge across a core reset is not performed again
(doc/interface.rst, sections 3 and 5). Table entries 3, 12, 48 and 63 keep
their nominal levels, so the transmit amplitude with an ideal DAC stays
near nominal for the allowed steps, TAP_STEP 0 to 6 and LEVEL_STEP 0 to 14,
within the bounds of specification section 8 (specification, section 3.2;
interface, section 2).

Register accesses take two ``clk_reg`` cycles longer than in release 1.3,
one before the request reaches the core and one before ``reg_ack`` rises.
``reg_ack`` now falls one ``clk_reg`` edge after ``reg_req`` falls, and the
next request is taken once the core's acknowledge has left the
synchronizer. Software that writes TAP_STEP above 6 or LEVEL_STEP above 14
for operation must lower them once the taps have converged.

2.2 Contents
------------

The release consists of the same eight views as 1.0 (section 6.2), built by
``make views`` from the final database of run r18 (runs/r18_layout.rst).
The LEF, both Liberty models and both SDC files are renewed in handoff/.
The floorplan sizes each region and phase column from its unit's cell area,
and the south and north pins are spread over them, so with the new netlist
those pins lie up to 0.336 um east of their places in releases 1.2 and 1.3,
on the same layer and edge. The west and east pins are unchanged, so a top
built for 1.3 takes the new LEF and reroutes to the south and north pins.

.. table:: Checksums of the r18 views of release 1.4 (sha256)

   ====================== ==================================================================
   File                   sha256
   ====================== ==================================================================
   ``echo_dpd.gds``       5c7f9a30fdf9f4fd29e48cc77426b8aeefea72d3c15acb0698c98db317931280
   ``echo_dpd.v``         0f736f5ad989c63eff02331bce1f7b16f2b21903caa377599377dbece4271e48
   ``echo_dpd.spef``      0672d29733e4a5f764bdcd165f10b24440ea82237dca9a5b1721417db139061f
   ``echo_dpd.lef``       13c5a2511bc8db0b6d688e7e2be83197fc5b14e79d6a982a8a167d6741e461ce
   ``echo_dpd_ss.lib``    8b56d2add61591a8fa974e136d76c02abe83bfb10f3de25fdf165af888d1e1de
   ``echo_dpd_ff.lib``    0fb9e18996410b0e6f4f404a6b5d0816461d77d73ff15e57d2956e2ad47fde41
   ``echo_dpd_func.sdc``  c7d452ce5cf88ac1d6ec64cbba38b6fa208e83926ee80881d7d9f61d021cc437
   ``echo_dpd_shift.sdc`` 63ca8afba024876697524a7ba7a43937a189f076fd4d4e5713d4e20df1781634
   ====================== ==================================================================

The GDS and the SPEF carry the time at which they were written, so their
checksums differ from one build to the next.

2.3 Results
-----------

The table below holds the specification's targets against the sign-off
figures of run r18, on extracted parasitics.

.. table:: Targets and results of release 1.4

   ====================================== ============================== ==============================
   Target                                 Specification                  r18
   ====================================== ============================== ==============================
   Core clock at SS, 0.63 V, 100 C        0.8889 ns, no setup violation  +25.4 ps worst setup slack
   Hold at SS, TT and FF, both modes      no violation                   +14.7 ps worst (FF)
   Size                                   about 50,000 cells             50,412 logic cells, 555 spares
   SLVT share                             at most 35% of cells           0.7%
   Static IR drop                         at most 3% per rail            1.90% VDD, 1.59% VSS
   Symbol to DAC code                     at most 5 cycles               4 cycles
   ADC sample to cancelled sample         at most 4 cycles               4 cycles
   Clock skew outside the reference       at most 44.4 ps                34.8 ps at SS, 30.8 ps at FF
   history
   Views against the block                within 8 ps                    within 3.52 ps
   (``make check-views``)
   Transmit amplitude, ideal DAC          within 1% of nominal           0.9978 to 0.9984 at the reset
                                                                         steps over 2,000,000 cycles
   ====================================== ============================== ==============================

The setup margin of +15 ps that the base keeps for metal-only changes
(specification, section 7.6) is held.

2.4 Release run
---------------

Run r18 built commit bec9f43 from a clean checkout with build/ empty at 12
threads, and ``signoff run signoff/echo_dpd.toml --record`` on that build
gave ``SIGNOFF PASS`` (30 checks) with the views committed, and the record
committed as dd98cb5. The commits after bec9f43 change the model, the
vectors, the own-check scripts and documents, and none of the RTL, the
constraints or the flow. The release run r19, ``make signoff`` from a clean
checkout of dd98cb5 with build/ empty at 12 threads, repeated r18 exactly
(the same router passes, and the netlist, LEF, Liberty and SDC checksums
above) and ended in ``SIGNOFF PASS`` with every own check passing
(runs/r19_release.rst).

2.5 Open items
--------------

signoff/pending holds no item. No test covers the bridge's answer to a
reset that arrives at a ``clk_reg`` edge and is seen by some flops and not
others (doc/design_review.rst, row D4). The register files have
typical-only timing views and no layout, as in release 1.2 (section 4.6).

3 Release 1.3, change 1 on release 1.2
======================================

3.1 Release
-----------

Release 1.3 is release 1.2 with change 1, INVERT_ERROR in CONTROL bit 2
(doc/interface.rst, sections 2, 3 and 5; specification sections 3.5 and
4.4, and section 7.7 at tag v1.3), made in metal alone on release 1.2's
final database. Its configuration, patches and views are kept at tag v1.3,
and its scripts, patches and configuration also stand in
archive/release_1.3/, which run from a checkout of commit aa7a211. The base
layers, placement, pins and outline of 1.2 are kept, and seven spare cells
of group delay_middle carry the change. While INVERT_ERROR is 0 the block
behaves exactly as release 1.2, apart from CONTROL bit 2, which now reads
back what was written. The views are built by ``make eco-views`` from the
change's final database of run r15 (runs/r15_change.rst).

3.2 Contents
------------

The release consists of the same eight views as 1.0 (section 6.2), built
from the change's database. The abstract LEF is byte for byte release 1.2's
handoff/echo_dpd.lef. The Liberty models and the SDC files are renewed in
handoff/invert_error/. The SDC files did not come out equal to release
1.2's: the clock arrival at the reference register, which sets the port
budgets, moved by 0.08 to 0.13 ps, because the rerouted nets couple to the
clock wiring. The GDS, the netlist and the SPEF are renewed.

3.3 Results
-----------

The table below holds the specification's targets against the sign-off
figures of the change in run r15, on extracted parasitics.

.. table:: Targets and results of release 1.3

   ====================================== ============================== ==============================
   Target                                 Specification                  r15
   ====================================== ============================== ==============================
   Core clock at SS, 0.63 V, 100 C        0.8889 ns, no setup violation  +18.1 ps worst setup slack
   Hold at SS, TT and FF, both modes      no violation                   +14.6 ps worst (FF)
   Size                                   about 50,000 cells             50,481 logic cells, 7 of them
                                                                         spares now in use
   SLVT share                             at most 35% of cells           2.8%
   Static IR drop                         at most 3% per rail            1.92% VDD, 1.62% VSS
   Symbol to DAC code                     at most 5 cycles               4 cycles
   ADC sample to cancelled sample         at most 4 cycles               4 cycles
   Clock skew outside the reference       at most 44.4 ps                38.8 ps at SS, 37.5 ps at FF
   history
   Views against the block                within 8 ps                    within 3.95 ps
   (``make eco-check-views``)
   Metal-only change                      no cell added, removed, moved  none; 14 nets rerouted, each
                                          or resized                     named by the change
   ====================================== ============================== ==============================

Global-route usage is release 1.2's (41.6% on M2), since the change reruns
no global route. The change costs 40.7 ps on the paths from
``eq_error_sign`` into the taps, which are now the block's worst at SS.

3.4 Release run
---------------

Run r15 built the change on release 1.2's database, copied from run r14,
and ``signoff run signoff/echo_dpd_eco.toml --record`` on that build gave
the committed record (commit d51653c). The release run r16 is ``make
signoff`` from a clean checkout of d6ff26d, whose commits after d51653c
change only documents, with build/ empty at 12 threads. It built release
1.2 and then the change, and ended in ``SIGNOFF PASS`` for both
configurations with every own check passing (runs/r16_release.rst). Its
netlist, LEF, Liberty models and SDC files of the change have the
checksums of r15 below, and those of the base the checksums of r13
(section 4.4).

The views of r15 have the checksums below. The GDS and the SPEF carry the
time at which they were written, so their checksums differ from one build
to the next.

.. table:: Checksums of the r15 views of release 1.3 (sha256)

   ====================== ==================================================================
   File                   sha256
   ====================== ==================================================================
   ``echo_dpd.gds``       b865448dba9d2494fdf57dda7fc8351bb11c4088998a4b76badd0af55b81d953
   ``echo_dpd.v``         31fdc2309537e6764c99bb93607a26c00537621ec87ed927c648d89f4defdd7e
   ``echo_dpd.spef``      55bbe2dd8d0494536090a7a3427995a6a95899b858ac16bdf0d7d177982bbe43
   ``echo_dpd.lef``       19b0e864b2fb29831883514d2304fa7d45c57839311b400c0f0537efc4443a31
   ``echo_dpd_ss.lib``    4d2f64781e177ec9eee35c350630b12dd5d9485c50fdb4c39311548acb55aaca
   ``echo_dpd_ff.lib``    7d2e000d7a68687dfbd9101d1c3a2a50cbb68f157de35ccad736ae4ffd91fd62
   ``echo_dpd_func.sdc``  483b5eab1889a7e1f0c4a68ef62ff3c6ff1c7323ccc339bff71280f2e0f6aa99
   ``echo_dpd_shift.sdc`` 3c4d48eb2130f1eb5081bebab8ad488ccb598418c22029b078e0faabdb2fe2d6
   ====================== ==================================================================

3.5 Open items
--------------

signoff/pending holds no item. The register files have typical-only timing
views and no layout, as in release 1.2 (section 4.6). Release 1.2's views
stay buildable: ``make views`` builds them from the base's database, and
its configuration holds them to handoff/.

4 Release 1.2, built from commit 4e83065
========================================

4.1 Release
-----------

Release 1.2 is built from commit 4e83065 of this repository, the commit of
its release run r14. The commits after it change only documents and run
records, and the annotated tag v1.2 was made on the last of them in the
development repository, so a clone may lack it. The release is a base for
late function changes made in metal alone. Against 1.1 it carries 555
spare cells (specification section 7.6), and its setup slack at SS is
+26.3 ps, above the +15 ps that the specification now asks for such
changes. The RTL, the outline, the pins, the grid and the unfenced
placement are those of 1.1. The views are built by ``make views`` from the
final database of run r13 (runs/r13_base.rst).

4.2 Contents
------------

The release consists of the same eight views as 1.0 (section 6.2), built
from r13. The LEF is unchanged, since the spares add no pin. The Liberty
models and the SDC files are new, and handoff/ holds them.

4.3 Results
-----------

The table below holds the specification's targets against the figures of
run r13, on extracted parasitics.

.. table:: Targets and results of release 1.2

   ====================================== ============================== ==============================
   Target                                 Specification                  r13
   ====================================== ============================== ==============================
   Core clock at SS, 0.63 V, 100 C        0.8889 ns, no setup violation  +26.3 ps worst setup slack
   Setup margin for metal-only changes    at least +15 ps at SS          +26.3 ps
   Hold at SS, TT and FF, both modes      no violation                   +14.6 ps worst (FF)
   Size                                   about 50,000 cells             50,474 logic cells and 555
                                                                         spare cells
   SLVT share                             at most 35% of cells           2.8%
   Global-route usage over the            at most 90% per layer          41.6% on M2, the highest
   reduction columns
   Global-route usage around each spare   at most 90% per layer          59.1% on M4, the worst window
   group
   Static IR drop                         at most 3% per rail            1.92% VDD, 1.62% VSS
   Symbol to DAC code                     at most 5 cycles               4 cycles
   ADC sample to cancelled sample         at most 4 cycles               4 cycles
   Clock skew outside the reference       at most 44.4 ps                38.8 ps at SS, 37.5 ps at FF
   history
   Views against the block                within 8 ps                    within 3.95 ps
   (``make check-views``)
   ====================================== ============================== ==============================

The netlist's bit-exactness to the model rests on sign-off's gatesim, equiv
and rtl, which all pass in r13.

4.4 Release run
---------------

Run r13 built the views of 1.2. ``make signoff`` ran from a clean checkout
of commit 8b51df6 with build/ empty, at 12 threads, through the views.
``make handoff`` and ``signoff run --record`` on that build gave the
committed views and runs/signoff.csv, in commit 4e83065, which also mends
the SLVT fault input (runs/r13_base.rst, section 5). The release run r14
is ``make signoff`` from a clean checkout of 4e83065 with build/ empty at
12 threads (runs/r14_release.rst).

The views of r13 have the checksums below. The GDS and the SPEF carry the
time at which they were written, so their checksums differ from one build
to the next.

.. table:: Checksums of the r13 views (sha256)

   ====================== ==================================================================
   File                   sha256
   ====================== ==================================================================
   ``echo_dpd.gds``       dc3c40f4ee698553e2bac117c2fd3f6808981c24fa452c38847d695d34c835ea
   ``echo_dpd.v``         007d66e3beb9c40817c0bd0b3d3938fd482b6c7f174fa4f1fdcc48ca5f2d5f56
   ``echo_dpd.spef``      e0c48bf856a87fdf8166aec89db32d58972b7885cd000e6df26a3684d254cb4e
   ``echo_dpd.lef``       19b0e864b2fb29831883514d2304fa7d45c57839311b400c0f0537efc4443a31
   ``echo_dpd_ss.lib``    ca6898ca4aa0d4d7cfaff5f15fa7bef8f6567204f568a8189a65c485bdc8bc11
   ``echo_dpd_ff.lib``    d234a04a9abe26074fdb40bd42154772321edb8c7757886095ed38021aea8807
   ``echo_dpd_func.sdc``  7e299e15eacc4aa601bec8bb91ee6c78f85dc7d40475553c53e9949f858beda3
   ``echo_dpd_shift.sdc`` e442784dcb61d9f18a85ceb24400c555ad528e4b7b2603087a7892e0482dd6ef
   ====================== ==================================================================

4.5 Spare cells
---------------

The spares stand in 50 groups of ten gates (two INVx1, BUFx2, NAND2x1,
NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AOI22x1), a flop (SDFHx1, a second
one on clk_reg in the control region) and a TIELO cell that ties their
inputs. Their names are spare_GROUP_KIND_N, and flow/spare_plan.tcl lists
the groups with their places. Spare flops are on the scan chains and on
the ungated clock buffers, so a flop taken into use is already testable.
``make eco-metal`` reconnects spares on a routed database (its first trial
was not completed, section 4.6).

4.6 Open items
--------------

signoff/pending holds no item. The metal-only ECO stage has not yet
completed a routed change: its trial on r13 was stopped after the router's
first pass, with 132 violations spread over the die (runs/r13_base.rst,
section 8). The register files (fakeregfile) have typical-only timing views
and no layout, so the paths and the power that involve them are estimates,
and the GDS holds their abstracts only (doc/integration.rst, section 10).

4.7 Verdict at the release commit
---------------------------------

``make signoff`` at commit 4e83065, on the build of r13, found every stage
up to date, reran sign-off and the own checks (1,446 s) and ended as
follows:

.. code-block:: text

   signoff run:  SIGNOFF PASS echo_dpd: 30 passed; not applicable: lock, frozen, antenna, levels
   own checks:   OWN CHECKS PASS

``signoff run signoff/echo_dpd.toml --release`` on the same build ended in
``SIGNOFF PASS`` (30 checks), and ``make check-views`` passed on the same
views, every port group within 3.95 ps of the block.

The release run r14, ``make signoff`` from a clean checkout of 4e83065 with
build/ empty at 12 threads, repeated r13 exactly, with the views'
checksums above (GDS and SPEF aside), and ended as follows
(runs/r14_release.rst):

.. code-block:: text

   signoff run:  SIGNOFF PASS echo_dpd: 30 passed; not applicable: lock, frozen, antenna, levels
   own checks:   OWN CHECKS PASS

The run took 8,679 s (2 h 25 min) of wall time, with scratch runs and
continuous integration sharing the machine.

5 Release 1.1, commit 048dc7c
=============================

5.1 Release
-----------

Release 1.1 is commit 048dc7c of this repository. The annotated tag v1.1
was made on that commit in the development repository and may be absent
from a clone. The release hands echo_dpd to chip integration with every
target of the specification met: the echo canceller and transmit-DAC
predistorter of one port, hardened flat on ASAP7 at 1.125 GHz. Its views
are built by ``make views`` from the final database of run r10
(runs/r10_clock_tree.rst). Against 1.0 it has a new clock tree, balanced
by sizing and trimmed after routing, whose skew now meets the project's
limit, and timing models that carry the slew of the block's clock ports,
which the integrator's check now passes. The RTL, the outline, the pins
and the grid are those of 1.0.

5.2 Contents
------------

The release consists of the same eight views as 1.0 (section 6.2), built
from r10. The LEF is unchanged. The Liberty models and the SDC files are
new, and handoff/ holds them.

5.3 Results
-----------

The table below holds the specification's targets against the figures of
run r10, on extracted parasitics.

.. table:: Targets and results of release 1.1

   ====================================== ============================== ==============================
   Target                                 Specification                  r10
   ====================================== ============================== ==============================
   Core clock at SS, 0.63 V, 100 C        0.8889 ns, no setup violation  +6.0 ps worst setup slack
   Hold at SS, TT and FF, both modes      no violation                   +14.2 ps worst (FF)
   Size                                   about 50,000 cells             50,474 logic cells
   SLVT share                             at most 35% of cells           0.7%
   Global-route usage over the            at most 90% per layer          41.5% on M2, the highest
   reduction columns
   Static IR drop                         at most 3% per rail            1.92% VDD, 1.62% VSS
   Symbol to DAC code                     at most 5 cycles               4 cycles
   ADC sample to cancelled sample         at most 4 cycles               4 cycles
   Clock skew outside the reference       at most 44.4 ps                37.1 ps at SS, 31.8 ps at FF
   history
   Sign-off verdict                       SIGNOFF PASS                   SIGNOFF PASS
   Views against the block                within 8 ps                    within 3.62 ps
   (``make check-views``)
   ====================================== ============================== ==============================

The netlist's bit-exactness to the model rests on sign-off's gatesim, equiv
and rtl, which all pass in r10.

5.4 Release run
---------------

Run r10 built the views of 1.1. ``make signoff`` ran from a clean checkout
of commit f792347 with build/ empty, at 12 threads, through detailed
routing. It was stopped in the ECO route when the routed trim was ready,
and continued at commit 650f328 in the same build, where the content stamps
kept synthesis to detailed route and ran every later stage again. Its
sign-off failed only the rebuilt check, because handoff/ still held the
views of 1.0. ``make handoff`` and ``signoff run --record`` on that build
gave the committed views and runs/signoff.csv, in commit 445f0a8, and
``make signoff`` at that commit, on the same build, reran sign-off and the
own checks alone (section 5.6). The commits after 445f0a8 change only
documents. The release run r11, ``make signoff`` from a clean checkout of
445f0a8 with build/ empty at 12 threads, took 1 h 51 min and repeated
r10 (runs/r11_release.rst).

The views of r10 have the checksums below. The GDS and the SPEF carry the
time at which they were written, so their checksums differ from one build
to the next.

.. table:: Checksums of the r10 views (sha256)

   ====================== ==================================================================
   File                   sha256
   ====================== ==================================================================
   ``echo_dpd.gds``       ca4fbea66812dd96f471838b8664e2a9eea685bbab330ceaf4d13596d8e11e1c
   ``echo_dpd.v``         2da7b58ea10cd6b7c187f7c7bfa21a90fde91e5e0f01a4cc9033fbf84041a175
   ``echo_dpd.spef``      14aae37a5f3b23b87a8a2c84e05b81c4daa5d3e8b8e19570443da465de5f4d51
   ``echo_dpd.lef``       19b0e864b2fb29831883514d2304fa7d45c57839311b400c0f0537efc4443a31
   ``echo_dpd_ss.lib``    8275608603cc4a3d8fdd9cea81f4beb8364372fbd8b6fc362da296a7179648ce
   ``echo_dpd_ff.lib``    a79b7b666c596cdf9922f3e90cc3d16bc08318e2327a78acdc54b0a19fc8a166
   ``echo_dpd_func.sdc``  21ad8ec6816879bc2139b992b69a354a09efdeac3d9b7b6a89488ae666be92f8
   ``echo_dpd_shift.sdc`` 3a1c9536d672881ac56875537f990052b1865dfe5a11dfc8977e57a26075f046
   ====================== ==================================================================

5.5 Open items
--------------

signoff/pending holds no item. The setup margin at SS is 6.0 ps, against
13.4 ps in 1.0. The register files (fakeregfile) have typical-only timing
views and no layout, so the paths and the power that involve them are
estimates, and the GDS holds their abstracts only (doc/integration.rst,
section 10).

5.6 Verdict at the release commit
---------------------------------

``make signoff`` at commit 445f0a8, on the build of r10, took 986 s and
ended as follows:

.. code-block:: text

   signoff run:  SIGNOFF PASS echo_dpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own checks:   OWN CHECKS PASS

``make check-views`` on the same views passed, every port group within
3.62 ps of the block, and ``signoff run signoff/echo_dpd.toml --release``
on the same build ended in ``SIGNOFF PASS`` (29 checks).

6 Release 1.0, commit 730c5a6
=============================

6.1 Release
-----------

Release 1.0 is commit 730c5a6 of this repository. The annotated tag v1.0
was made on that commit in the development repository and may be absent
from a clone. The release hands echo_dpd to chip integration: the echo
canceller and transmit-DAC predistorter of one port, hardened flat on ASAP7
at 1.125 GHz. Its views are built by ``make views`` from the final database
of run r07, and the release run repeats that build from a clean checkout
(section 6.4).
doc/integration.rst describes how the views are used.

6.2 Contents
------------

The release consists of the views below, from build/echo_dpd/views. The
small views are committed in handoff/ by ``make handoff``, and sign-off
holds them equal to a fresh build.

.. table:: Views

   ========================== ============== ==========================================
   File                       In handoff/    Content
   ========================== ============== ==========================================
   ``echo_dpd.gds``           no             layout, register files as empty cells
   ``echo_dpd.lef``           yes            abstract
   ``echo_dpd.v``             no             scan-inserted netlist
   ``echo_dpd.spef``          no             parasitics, one extraction corner
   ``echo_dpd_func.sdc``      yes            functional mode constraints
   ``echo_dpd_shift.sdc``     yes            scan shift mode constraints
   ``echo_dpd_ss.lib``        yes            timing model at SS, functional mode
   ``echo_dpd_ff.lib``        yes            timing model at FF, functional mode
   ========================== ============== ==========================================

6.3 Results
-----------

The table below holds the specification's targets against the figures of
run r07 (runs/r07_closure.rst), on extracted parasitics.

.. table:: Targets and results

   ====================================== ============================== ==============================
   Target                                 Specification                  r07
   ====================================== ============================== ==============================
   Core clock at SS, 0.63 V, 100 C        0.8889 ns, no setup violation  +13.4 ps worst setup slack
   Hold at SS, TT and FF, both modes      no violation                   +14.1 ps worst (FF)
   Size                                   about 50,000 cells             50,474 logic cells
   SLVT share                             at most 35% of cells           0.5%
   Global-route usage over the            at most 90% per layer          41.5% on M2, the highest
   reduction columns
   Static IR drop                         at most 3% per rail            1.92% VDD, 1.63% VSS
   Symbol to DAC code                     at most 5 cycles               4 cycles
   ADC sample to cancelled sample         at most 4 cycles               4 cycles
   Clock skew outside the reference       at most 44.4 ps                69.0 ps at SS (open)
   history
   Sign-off verdict                       SIGNOFF PASS                   SIGNOFF PASS, 29 checks
   Views against the block                within 8 ps                    within 8 ps but one group,
   (``make check-views``)                                                8.09 ps (open)
   ====================================== ============================== ==============================

The netlist's bit-exactness to the model rests on sign-off's gatesim (every
bench run with the model's vectors, on the synthesized and final netlists,
from random and all-ones starts), equiv and rtl, which all pass in r07.

6.4 Release run
---------------

``make signoff`` ran once from a clean checkout of commit be1e5ce with
build/ empty, at 12 threads, as run r08 (runs/r08_release.rst). It took
2 h 8 min of wall time and repeated r07 exactly: the router's passes, the
timing figures and the sign-off figures are the same, and sign-off's record
check found every main figure equal to runs/signoff.csv. It ended in
``SIGNOFF PASS`` (29 checks), with the own checks open on clock_tree alone.
``signoff run signoff/echo_dpd.toml --release`` on the r07 build ended in
``SIGNOFF PASS`` as well (30 checks, record included). The commits after
be1e5ce change only documents and run records.

The views of r08 have the checksums below. The netlist, the abstract, the
models and the SDC files are the same as those of r07, and handoff/ holds
them. The GDS and the SPEF carry the time at which they were written, so
their checksums differ from one build to the next.

.. table:: Checksums of the r08 views (sha256)

   ====================== ==================================================================
   File                   sha256
   ====================== ==================================================================
   ``echo_dpd.gds``       fdaad7e54c82f71d3237ac3c95f86a64c7ec8f93b5a67f46cc0970bdf4254681
   ``echo_dpd.v``         1eb46149fd1c4c41e61ae126f5be382ed167303dce073767054c405941cbbbbe
   ``echo_dpd.spef``      4ad3687db9e8fce839969a069bb5705083efe25c3c06945cda30d7564a173302
   ``echo_dpd.lef``       19b0e864b2fb29831883514d2304fa7d45c57839311b400c0f0537efc4443a31
   ``echo_dpd_ss.lib``    6dbedbc3966f711d5218d5310db0157ccfc0bd4a62c99e5dcc32aa699931109b
   ``echo_dpd_ff.lib``    c71ecb5288a160f7768c64a23cea3ece05078907311352ed0ef1dc79a2d0bfdf
   ``echo_dpd_func.sdc``  7b5eb679777f54d6e685e30094adb460a1c2ecbf5a08519b6a5d887a1394a553
   ``echo_dpd_shift.sdc`` 279982d6a337a4202e4f50e90c6eccfb68b7bb5c8aa2286d3a960ed765b74ce1
   ====================== ==================================================================

6.5 Open items
--------------

The block is not signed off as a whole. Sign-off passes, and two of the
project's own checks miss, each listed in signoff/pending:

.. table:: Open items

   ============ ========================================= ==========================================
   Item         Figure                                    Cause
   ============ ========================================= ==========================================
   clock_tree   clk_core skew 69.0 ps at SS, 63.9 ps at   the phase0 column's ungated registers get a
                FF, outside the reference history         shallower tree than the other columns, and
                (limit 44.4 ps)                           the tap gates on the table-phase0 edge
                                                          stand far from their band buffer
   check_views  SS model reads the equalizer inputs'      the model has an ideal edge at its clock
                hold 8.09 ps above the block (tolerance   pin, where the block sees the clock
                8.0 ps)                                   buffer's slew
   ============ ========================================= ==========================================

The register files (fakeregfile) have typical-only timing views and no
layout, so the paths and the power that involve them are estimates, and the
GDS holds their abstracts only (doc/integration.rst, section 10).
