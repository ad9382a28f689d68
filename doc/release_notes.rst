==========================
echo_dpd 1.0 release notes
==========================

1 Release
=========

Release 1.0 hands echo_dpd to chip integration: the echo canceller and
transmit-DAC predistorter of one port, hardened flat on ASAP7 at 1.125 GHz.
Its views are built by ``make views`` from the final database of run r07,
whose figures are entered in section 3 when the run has ended.
doc/integration.rst describes how the views are used.

2 Contents
==========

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

3 Results
=========

The table below holds the specification's targets against the figures of
run r07.

.. table:: Targets and results

   ====================================== ============================== ======================
   Target                                 Specification                  r07
   ====================================== ============================== ======================
   Core clock at SS, 0.63 V, 100 C        0.8889 ns, no setup violation  to be filled (r07)
   Hold at SS and FF, both modes          no violation                   to be filled (r07)
   Size                                   about 50,000 cells             to be filled (r07)
   SLVT share                             at most 35% of cells           to be filled (r07)
   Global-route usage over the            at most 90% per layer          to be filled (r07)
   reduction columns
   Static IR drop                         at most 3% per rail            to be filled (r07)
   Symbol to DAC code                     at most 5 cycles               to be filled (r07)
   ADC sample to cancelled sample         at most 4 cycles               to be filled (r07)
   Sign-off verdict                       SIGNOFF PASS                   to be filled (r07)
   Views against the block                within 8 ps                    to be filled (r07)
   (``make check-views``)
   ====================================== ============================== ======================

4 Open items
============

Every item that the sign-off run of r07 leaves open stands in
signoff/pending with its figure and cause, and is listed here when the run
has ended.
