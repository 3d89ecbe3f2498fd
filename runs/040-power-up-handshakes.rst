.. ============================================================================
.. 040-power-up-handshakes.rst  Power-up handshakes and macro corner factors
.. ============================================================================

=============================================================
Run 040: Power-Up Handshakes and Macro Corner Factors
=============================================================

1 Runs
======

Four builds led to release 1.8. Each took both levels from synthesis to
GDS at 950 MHz with ``THREADS=8``:

.. table:: Development builds

   =====  ========  ==================================================  ==========================================
   Build  Commit    Change                                              Outcome
   =====  ========  ==================================================  ==========================================
   A      91cf96a   none (release 1.7's design), lane bank only         macro paths timed with the new factors
   B      7879aaf   macro corner factors, asynchronous request clears   top scan swap stopped on two registers
   C      6bdc6eb   B with the two registers kept off the chains        ``vrf`` sign-off failed on crossings
   D      93fef98   qualified takes in place of the clears              four SIGNOFF PASS, flat timing failed
   =====  ========  ==================================================  ==========================================

2 Macro corner factors
======================

The register file macros have a typical view only, and the constraints gave
their delays 0.90/1.10 and their setup and hold checks nothing. The kit's
``BUFx2`` and ``DFFHQNx1`` delay tables give SS/TT ratios of 1.19 to 1.52
and FF/TT ratios of 0.70 to 0.83, so the factors were set from them
(Implementation Plan, section 3.1). Build A's routed lane bank, built with
the old factors, was timed by the timer with its flow parasitics at
950 MHz, first with the old and then with the new factors:

.. table:: Macro paths of build A at 950 MHz (ps)

   ========================================  ==========  ===========
   Path class, worst                         Old         New
   ========================================  ==========  ===========
   into a macro, setup at SS                 +33.7       +3.7
   into a macro, hold at SS                  +119.9      +89.9
   into a macro, hold at FF                  +30.2       +25.2
   out of a macro, setup at SS               +718.0      +609.0
   out of a macro, hold at FF                +80.6       +80.6
   ========================================  ==========  ===========

The worst path into a macro runs from ``cfg_arb_prio[17]`` through the
arbiter to a read address, and the 30 ps that it lost is the setup check's
growth from 50 to 80 ps. Build C's lane bank, laid out with the new factors,
was signed off whole (``lane_bank`` and ``lane_bank_950``, SIGNOFF PASS):

::

   lane_bank      setup +43.1 ps (SS), hold +7.5 ps (FF), +22.2 ps (SS)
   lane_bank_950  setup +14.4 ps (SS), worst path cfg_arb_prio[15] to
                  g_bank[5].u_sub_bank.g_slice[1].u_sram.g_32x46.u_macro

Release 1.7 had +54.5 and +22.5 ps. Its worst path at 950 MHz was not a
macro path. Every slack of a path that starts or ends at a macro is an
estimate on these factors.

3 Power-up handshakes
=====================

Both handshakes could take the other side's request before that side had
been reset, since each request register was cleared only on its own
clock's edges (Interface Specification, section 6.2). The power-up runs of
the testbench show it on the RTL of release 1.7: 9 of their 12 runs fail,
at least one of each case, and all three all-ones starts.

::

   ERROR 48.216 ns cycle 41: sched_rd_stall fell in cycle 40, before the APB side could start a round after presetn
   ERROR 950.001 ns cycle 808: ERR_COUNT after the writes: register 0x0c reads 00000004, expected 00000000
   ERROR 109.625 ns cycle 0: error register before the core has reported: register 0x0c reads 0000bdc7, expected 00000000

The first mend cleared ``cfg_req`` and ``rec_req`` asynchronously from
their own domain's reset synchronizer. The runs passed on it in simulation,
but only once the bench gave each clear an edge, because the simulator
clears such a register on the fall of its clear and a synchronizer output
that powers up low never falls. The top's scan swap then stopped on the
two registers, since the kit has no scan flop with a clear (build B):

::

   Error: scan_swap.tcl, 74 scan_swap.tcl: 2 flops have no scan flop, such as u_cfg_send.cfg_req$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L)

Build C kept them off the chains. ``lane_bank`` and ``lane_bank_950`` gave
SIGNOFF PASS on it, and ``vrf`` failed on crossings:

::

   FAIL  crossings    10 of 11 items passed, 63 s
        fail reset/rst_n: presetn reaches u_cfg_send.u_data_gate.u_icg.ENA, which is no flip-flop,
        presetn to u_apb_regs.arb_prio[0]: stage 1 of 2 (u_apb_regs.arb_prio[0]) must feed one
        flip-flop of its own clock and nothing else, ... and 176 more

With each synchronizer's output on a clear pin, the raw resets reached 97
APB and 93 core registers outside a synchronizer chain. The clear also cut
the request short when ``presetn`` fell just after a round started. The
mend that replaced it keeps every register synchronous: each side sees the
other domain's reset through a two-flop synchronizer of its own and takes
and acknowledges a request only while it shows that domain out of reset.
The two synchronizers are listed crossings, and every register keeps its
scan flop. On it the twelve power-up runs, the twelve design runs and the
bounds bench pass at 1.176 and 1.052 ns. Build C's ``vrf_950`` sign-off
was stopped once the mend was chosen.

4 Budget of err\_
=================

Build D, ``make signoff-timed`` from a clean clone, gave SIGNOFF PASS for
``lane_bank``, ``vrf``, ``lane_bank_950`` and ``vrf_950`` in 48.4 minutes,
and 15 of the 16 project checks passed. Flat timing at 950 MHz failed its
budget split at SS:

::

   func   SS     boundary groups: 104 rows, 3 over their split; least room top 17.0 ps (u_lane0 nfull hold), lane -9.3 ps (u_lane1 err_/inj_ setup)
                 u_lane0 err_/inj_ setup: lane over, top 379.5 ps at err_count[1], lane -5.4 ps at err_count[0]
                 u_lane1 err_/inj_ setup: lane over, top 383.5 ps at err_count[1], lane -9.3 ps at err_count[0]
                 u_lane3 err_/inj_ setup: lane over, top 374.1 ps at err_count[1], lane -4.5 ps at err_count[0]

The error counts leave the lane bank from parity count registers whose
clock arrives 35.6 ps after the lane bank's mean. Release 1.7's least room
on this side was 27.4 ps. The lane bank laid out with the new factors
differs throughout, and the 37 ps change was not traced to one cause.
``make budget-split``
moves budgets toward the top only and reported the group as one it cannot
split. The top's side had 374.1 ps, so the ``err_`` budget was moved 40 ps
toward the lane bank (Implementation Plan, section 12.4), which leaves the
top 334 ps. Release 1.8 (run 041) is the build with that move.

5 Not run or unchecked
======================

* Build A's macro paths were timed on the flow's parasitics, not by the
  sign-off command.
* No build ran ``signoff run --release`` or the project checks.
