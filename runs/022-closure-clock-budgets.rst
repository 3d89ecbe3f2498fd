.. ============================================================================
.. 022-closure-clock-budgets.rst  West strip tap, hold budgets and macro power
.. ============================================================================

=====================================================================
Run 022: West Strip Clock Tap, Lane Bank Hold Budgets and Macro Power
=====================================================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` in the working checkout at
commit eabdc63, 30.4 minutes. It rebuilt both levels, ran the sign-off
command at each level with ``--record`` and the six project checks. The
locked lane bank limits now count each macro at its Liberty power less
3.2 mW, the specification's 1.5 mW, and fix the outline's area. Two earlier
runs of this pass are not recorded as results: the first ran before the
clock change, and in the second a build in a second checkout rebuilt the
lane bank under the first one's sign-off, so its top was built on other
lane bank views than the ones signed off.

2 Verdicts
==========

::

   SIGNOFF OPEN lane_bank (not signed off): 26 passed; open: power, ir
   SIGNOFF OPEN vrf (not signed off): 28 passed; open: levels
   check_flat pass, check_scan pass, check_targets pass, check_landing pass
   check_ir fail, check_ir-standin fail (top VSS)

Lane bank: setup +50.7 ps, hold +8.6 ps, cell area 3,644.7 um2. Top: setup
+115.1 ps, hold +5.7 ps at FF, 17.97 mW of its own. Every other check of
both levels passes.

3 Macro power
=============

The sign-off command (1.6d) refuses the locked figure
``power.macro_mw.fakeregfile_32x46 = -3.2``: both the power and the ir check
of the lane bank end with "must be a macro of the layout, with a power
above zero". Both stand in ``signoff/pending`` with a reason that starts
with 'tool:'. The power step writes ``power/instances.tsv`` before it stops.
There every fakeregfile_32x46 instance draws 4.731 to 4.774 mW in the
workload window, so with the locked figure each counts 1.531 to 1.574 mW.
No macro is counted below 1.4 mW, so none has its clocks stopped in the
workload. The top's own IR check passes, but the top counts no lane bank
power in it, because the lane bank's run gives none. ``make
check-ir-standin`` (run 021) stands in at both levels.

.. table:: Own static drop of run 022 (make check-ir-standin)

   =========  ==========  =======  =======  =====  =======
   Level      Power (mW)  VDD (%)  VSS (%)  Limit  Verdict
   =========  ==========  =======  =======  =====  =======
   lane_bank  58.90       0.566    0.615    0.7    pass
   vrf        253.56      1.501    2.027    1.8    fail
   sum                    2.067    2.642    2.5    fail
   =========  ==========  =======  =======  =====  =======

The top's VSS drop sits on the lane banks' supply pins along the channel.
The top's grid over each lane bank carries a VSS M8 strap below each M6
pair of the lane bank, and the grid generator leaves out the one below the
first pair, within a strap width of the edge. Each lane bank's edge row by
the channel therefore reaches VSS only through the M7 landing straps. The
next commit places that strap at half width on the edge, which read
1.502 % VDD and 1.398 % VSS on a top built with it (the VSS sum 2.01 %).
Two earlier attempts did not serve: a VSS strap clamped at full width to
the edge (VSS 1.40 %, VDD 2.29 %) and one midway to the next pair (VDD
strap and next VSS strap dropped), because the grid generator drops a
strap closer than about 1.2 um to its neighbour. The sign-off sources of
the top also lacked the six feed points of the spine's VSS strap, which
``make check-landing`` now compares with the flow's (2.04 % to 2.03 %).

4 Clock at the port registers
=============================

The west strip's registers now hang on a tap of the first trunk stage,
behind delay buffers that follow the register delay chain, and the lane
bank balance counts the lane bank's mean register arrival. The table
gives the mean clock arrival of each port register group against the mean
over all registers of ``clk``, from the flat timing runs.

.. table:: Port register groups, mean arrival less the mean over all registers (ps)

   ========================  ==========  ==========  ==========  ==========
   Group                     018 SS      018 FF      022 SS      022 FF
   ========================  ==========  ==========  ==========  ==========
   top u_sched_port (west)   +26.6       +11.3       +4.6        -17.2
   top u_cfg_receive (west)  +27.4       +10.9       -6.1        -25.9
   top u_permute             +24.1       -7.3        +14.9       -10.8
   top u_fill_pipe           +24.2       -6.4        +15.2       -11.1
   top u_stall               +27.1       -7.4        +0.6        -24.4
   lane banks                -7.5 to     -3.8 to     -4.4 to     -1.3 to
                             +1.6        +5.1        +2.9        +5.9
   ========================  ==========  ==========  ==========  ==========

The largest spread of a port register from the mean fell from 33.5 ps to
24.8 ps at SS and reads 27.0 ps at FF (was 12.5 ps), against 30 ps. Top hold
at FF went from -0.05 ps to +5.7 ps.

The ECO stage's hold margin is derived, not set on one observation. On the
repaired top, sign-off's extraction read hold at FF up to 6.6 ps worse than
the flow's own over 5,643 endpoints within 60 ps of slack, and the ECO's own
routes took 0.4 ps more, so the margin is 8 ps (was 16 ps).

.. table:: Top hold buffers

   =========================  ======  ======
   Stage                      018     022
   =========================  ======  ======
   clock tree and repair      1,850   1,853
   ECO on extracted wires     891     229
   total                      2,741   2,082
   =========================  ======  ======

5 Lane bank hold budgets
========================

Inputs from top registers now hold for a minimum delay (``sched_`` and
``cfg_`` 40 ps, ``rst_n`` 80 ps, Implementation Plan section 4.6). Inputs
fed from top ports and ``perm_wr_`` keep 0 ps, and these carry most of the
lane bank's hold buffers, so the saving is small.

.. table:: Lane bank before and after the hold budgets

   ===========================  ========  ========
   Figure                       Before    After
   ===========================  ========  ========
   cells (logic and macros)     25,250    25,064
   hold buffers                 3,323     3,159
   cell area (um2)              3,655.2   3,644.7
   ===========================  ========  ========

Flat timing at SS and FF in both modes passes with the budgets (worst
boundary hold 16.2 ps at FF, 17.6 ps at SS).

6 Not run
=========

The top's drop with the lane bank's power counted by the sign-off command,
since the command cannot run the lane bank's power check. The figures of
section 3 for the fixed strap come from a top built in a second checkout,
with a power-only sign-off for its instance powers.
