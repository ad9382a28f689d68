==================
echo_dpd interface
==================

1 Ports
=======

The ports are grouped by neighbour, and each group enters on the edge of the
block that faces that neighbour. Bits of phase ``p`` occupy the ``p``-th field
of each bus. The block has 132 inputs and 143 outputs.

.. table:: Ports

   ===================== ===== ===== ======== ======= =========================================
   Port                  Dir   Width Clock    Edge    Description
   ===================== ===== ===== ======== ======= =========================================
   clk_core              in    1     --       west    core clock, 1.125 GHz
   rst_core_n            in    1     async    west    core reset, active low
   pcs_valid             in    1     clk_core west    qualifies ``pcs_symbol``
   pcs_symbol            in    10    clk_core west    five PAM4 symbols, 2 bits each
   afe_dac_valid         out   1     clk_core south   qualifies ``afe_dac_code``
   afe_dac_code          out   40    clk_core south   five DAC codes, 8 bits signed
   afe_adc_valid         in    1     clk_core south   qualifies ``afe_adc_sample``
   afe_adc_sample        in    50    clk_core south   five ADC samples, 10 bits signed
   eq_cancel_valid       out   1     clk_core north   qualifies ``eq_cancel_sample``
   eq_cancel_sample      out   60    clk_core north   five cancelled samples, 12 bits signed
   eq_error_valid        in    1     clk_core north   qualifies ``eq_error_sign``
   eq_error_sign         in    5     clk_core north   slicer error sign per phase, 1 = negative
                                                      (1 = positive with INVERT_ERROR set)
   reg_req               in    1     clk_reg  east    request, four-phase level handshake
   reg_write             in    1     clk_reg  east    1 = write, 0 = read
   reg_addr              in    16    clk_reg  east    byte address
   reg_wdata             in    32    clk_reg  east    write data
   reg_ack               out   1     clk_reg  east    acknowledge
   reg_rdata             out   32    clk_reg  east    read data, valid while ``reg_ack`` is high
   clk_reg               in    1     --       east    register clock, 100 MHz, asynchronous
   rst_reg_n             in    1     async    east    register-side reset, active low
   test_mode             in    1     static   east    bypasses the reset synchronizers
   scan_en               in    1     static   east    selects the scan shift path
   scan_in               in    8     clk_*    east    scan chain inputs (chain 7 on clk_reg)
   scan_out              out   8     clk_*    east    scan chain outputs
   ===================== ===== ===== ======== ======= =========================================

Every input is sampled at the rising edge of its clock. Every functional
output comes straight from a register. In functional mode ``test_mode``,
``scan_en`` and ``scan_in`` must be held at 0, and ``scan_out`` is held at 0
by a gate on ``scan_en`` after the last flop of its chain, followed by a
buffer to the port. In shift mode ``scan_out`` carries the last flop of its
chain.

2 Register map
==============

Addresses are byte addresses, and bits [1:0] are ignored. Reads of unmapped
addresses return 0, and writes to them or to read-only registers are
ignored. The registers below live in the core clock domain.

.. table:: Registers

   ============ ============= ==== ======== ============================================
   Address      Name          Type Reset    Fields
   ============ ============= ==== ======== ============================================
   0x0000       ID            RO   see text ``{16'hEC0D, TAPS[7:0], 8'h01}``
   0x0004       CONTROL       RW   0x3      [0] FREEZE_TAPS, [1] FREEZE_LEVELS,
                                            [2] INVERT_ERROR
   0x0008       TAP_STEP      RW   0x4      [3:0] tap step (shift of the reference)
   0x000C       LEVEL_STEP    RW   0x8      [3:0] level step, the update is 4 << LEVEL_STEP
   0x0010       ERROR_DELAY   RW   100      [6:0] ``d``, 1 to 100
   0x0014       STATUS        RO   0x0      [0] initialisation ended, [1] guard full
   0x1000-10FC  TABLE[i]      RO   --       ``{code[7:0], A[23:0]}`` of entry ``i = addr[7:2]``
   0x2000-20FC  TAP[j]        RO   --       ``H_j`` sign-extended to 32 bits, ``j = addr[7:2]``;
                                            0 for ``j >= TAPS``
   ============ ============= ==== ======== ============================================

Unused bits of a register read as 0. Only a read of TABLE takes a cycle of
the adaptation store, and a write to TABLE or TAP takes none. A write to
ERROR_DELAY takes the whole 32-bit data as an unsigned number and clamps it:
0 is stored as 1 and any value over 100 as 100. A write to ERROR_DELAY also
sets the guard count to 0 (specification, section 4.5). A write returns
``reg_rdata`` of 0.

TAP_STEP 0 to 6 and LEVEL_STEP 0 to 14 are the allowed settings in
operation, for which the transmit amplitude is specified (specification,
section 8). A larger value is stored and used as written.

Both freeze bits are set by the core reset, and INVERT_ERROR is cleared by
it. Software sets ERROR_DELAY, the steps and INVERT_ERROR first and then
clears the freeze bits. The level pipeline and a table
readback share the adaptation store's read port, so software normally sets
FREEZE_LEVELS before it reads the table. A readback of an entry with levels
not frozen is still exact (section 4).

INVERT_ERROR selects the polarity of ``eq_error_sign``. At 0 a sign of 1
means a negative error, as above. At 1 the error sign of every phase is
inverted before the adaptation uses it, for the taps and the table levels
alike, so an equalizer that gives 1 for a positive error can be served. The
inversion is applied where the error is captured, so it reaches both the
tap updates and the level rule from the same error onwards. A read of
CONTROL with all three bits set returns 0x7.

3 Request and acknowledge
=========================

The register port is a four-phase level handshake in ``clk_reg``. The
requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
``reg_req``, and holds all four until ``reg_ack`` rises. It then lowers
``reg_req`` and waits for ``reg_ack`` to fall before the next request.
``reg_rdata`` is valid from the rise of ``reg_ack`` and holds until the
next access completes. ``clk_reg`` may stop only while ``reg_req`` and
``reg_ack`` are both low.

The bridge works as follows. On the requester side a request is taken when
``reg_req`` is 1 and the bridge is idle (``taken``, ``req_q``,
``data_ready`` and ``reg_ack`` all 0) with ``ack_s2`` at 0, so the
acknowledge of the previous request has left the synchronizer.

.. table:: Bridge registers

   ================ ========== ================================================================
   Register         Clock      Next value
   ================ ========== ================================================================
   hold registers   clk_reg    ``reg_addr``, ``reg_write``, ``reg_wdata`` when a request is
                               taken and the register port is out of reset
   ``taken``        clk_reg    1 when a request is taken
   ``req_q``        clk_reg    ``taken``, or ``req_q`` and not ``ack_s2``
   ``req_s1``       clk_core   ``req_q`` (synchronizer first stage)
   ``req_s2``       clk_core   ``req_s1``
   ``busy``         clk_core   1 in the cycle after the access cycle only
   ``ack_core``     clk_core   ``req_s2`` and (``busy`` or ``ack_core``)
   ``rdata_core``   clk_core   read data, loaded when ``busy`` is 1
   ``ack_s1``       clk_reg    ``ack_core`` (synchronizer first stage)
   ``ack_s2``       clk_reg    ``ack_s1``
   ``data_ready``   clk_reg    ``req_q`` and ``ack_s2``
   ``reg_rdata``    clk_reg    ``rdata_core`` when ``req_q`` and ``ack_s2`` are 1
   ``reg_ack``      clk_reg    ``data_ready``, or ``reg_ack`` and ``reg_req``
   ================ ========== ================================================================

The register-port reset clears ``taken``, ``req_q``, ``data_ready``,
``ack_s1``, ``ack_s2`` and ``reg_ack`` at every edge, and ``reg_rdata`` at
every edge at which ``data_ready`` is 0. The core reset clears
``req_s1``, ``req_s2``, ``busy`` and ``ack_core``. The hold registers and
``rdata_core`` have no reset, so neither reset changes a value that the
other domain may still take. Each step on the requester side follows the
one before by a ``clk_reg`` edge, so a reset that arrives at an edge, which
some flops may see and others not, is seen by all of them at the next edge,
before a partial load is requested or acknowledged.

The access cycle ``a`` is the first core cycle in which ``req_s2`` is 1,
``ack_core`` is 0, no access is in progress, the core is out of reset and
initialisation has ended. In that cycle:

* a write is performed at edge ``a+1``, and the new value governs the
  datapath from cycle ``a+1``. The freeze bits are taken in cycle ``m`` of
  an update (specification, section 4.4), so they govern every update whose
  error is captured at edge ``a+1`` or later. INVERT_ERROR is taken one
  stage earlier, where the error is captured: the first error sign inverted
  (or no longer inverted) is the one presented in cycle ``a+1`` and captured
  at edge ``a+2``, whose tap update loads at edge ``a+3``;
* a table readback presents the entry's address to the adaptation store,
  which is read at edge ``a+1``; the level update that would have read the
  store at that edge is dropped, not deferred;
* ``rdata_core`` is loaded at edge ``a+2``, and ``ack_core`` rises there if
  ``req_s2`` is still 1. A control
  register, STATUS or a tap returns its value in cycle ``a+1``. A table entry
  returns its accumulator after every level update whose store read came at
  or before edge ``a``, with the code that the rule gives for it.

The core side reads the hold registers directly, without a copy. A write
takes them as they stand at edge ``a+1``, and a read selects its source by
them in cycle ``a+1``.

4 Order where requests meet
===========================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Conflicts

   ========================================= ==================================================
   Case                                      Outcome
   ========================================= ==================================================
   DAC read and level write of one entry     the read sees the write (bypass); a write at a
   at one edge                               later edge is not seen
   Level update and a later update of the    the later update starts from the earlier result
   same entry still in flight                (forwarding)
   Table readback and a level update in      the readback sees every update read at or before
   flight on the same entry                  edge ``a``; the update of edge ``a+1`` is dropped
   Register access and table                 no access is performed or acknowledged until
   initialisation                            initialisation has ended
   Register write of ERROR_DELAY and the     the guard count restarts, so no update uses a ring
   adaptation                                word read with the old delay
   Two register accesses                     cannot meet: the handshake allows one at a time
   ========================================= ==================================================

5 Resets
========

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer. No port accepts a transfer while the logic behind
it is in reset.

.. table:: Reset of one domain alone

   ========================== ==========================================================
   Reset                      Outcome
   ========================== ==========================================================
   ``rst_core_n`` alone       every core register with a reset returns to its reset
                              value; the table is initialised again (64 cycles), taps
                              return to 0, and the freeze bits are set and
                              INVERT_ERROR is cleared. DAC, ADC and error inputs are
                              ignored. ``rdata_core`` keeps its value. An access whose
                              acknowledge ``ack_s1`` had taken before the reset cleared
                              ``ack_core`` completes with its own read data and is not
                              performed again. A request not acknowledged so and still
                              held when initialisation ends is performed once after
                              it, from the reset state.
   ``rst_reg_n`` alone        ``taken``, ``req_q``, ``data_ready``, ``ack_s1``,
                              ``ack_s2``, ``reg_ack`` and ``reg_rdata`` return to 0,
                              and the hold registers keep their value. The core sees
                              the request fall. A request that ``req_q`` had taken
                              before the ``clk_reg`` edge at which the reset acts may
                              still be performed, once and with its own data; a table
                              read performed so drops its level update. A request
                              still held when the reset ends is taken as a new request
                              and performed once. The datapath is not disturbed, and
                              every core register, CONTROL with INVERT_ERROR included,
                              keeps its value.
   ========================== ==========================================================

The first access after either reset ends is performed normally once the core
is out of reset and initialised.
