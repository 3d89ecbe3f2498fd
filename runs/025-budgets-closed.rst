.. ============================================================================
.. 025-budgets-closed.rst  Lane bank closed on moved budgets, top balanced
.. ============================================================================

==================================================================
Run 025: Lane Bank Closed on the Moved Budgets, Top Clock Balanced
==================================================================

1 Run
=====

``make -k signoff THREADS=8`` in the working checkout, twice. The first
pass (commit 61a1e83) rebuilt the lane bank from synthesis on the budgets of
run 024 and the top on the new views. The second (commit ca8b255 with the
ECO's west strip move of commit d8c918f) carries the fixes below. The
figures are those of the second pass.

2 First pass
============

The lane bank closed on the new budgets (setup +21.8 ps, hold +6.9 ps), but
its rebuilt clock tree moved the top's balance, and three checks failed:

::

   func SS clk port register spread          37.0 ps  at most 30.0 ps        FAIL
   FAULT: func SS clk: u_permute.perm_wr_valid[0]$_DFF_P_ (top) arrives +37.0 ps from the mean
   FAULT: func FF clk: u_cfg_receive.lane_arb_prio[16]$_DFFE_PP_ (top) arrives -30.9 ps from the mean
   u_lane1 err_/inj_ hold: top over, top -21.0 ps at err_reg[2], lane 28.9 ps at err_elem[2]
   u_lane0 scan_ hold: lane over, top 13.3 ps at scan_in[6], lane -0.7 ps at scan_out[7]

* Spread. One region delay buffer ahead of the north fill region's branch
  added 38 ps where the region was 8.2 ps early, and every other region was
  then delayed to match, 18 buffers in the centre. The top's port registers
  spread over 58 ps at SS. A region that one step makes later than every
  other by more than it was early now gets its buffers taken out and is not
  moved again. On extracted wires the ECO found the west strip 21 to 31 ps
  early, where the placement estimate had it within 4 ps of the centre; the
  ECO's balance now has a move of its own for the west strip's tap.
* ``err_``, ``inj_`` and ``nfull`` hold. These outputs end at top registers
  in the spine, like ``perm_out_``, which were captured 70 ps after the lane
  banks' mean at SS. The top now repairs its side of them against the
  budget as it does for ``perm_out_``.
* ``scan_out`` hold. Moving the hold budget of the scan outputs with the
  scan inputs left the lane bank's side 0.7 ps short at FF. The outputs keep
  0 ps and form a pin group of their own (``scan_in``, ``scan_out``).

3 Verdicts
==========

::

   SIGNOFF FAIL lane_bank (not signed off): 27 passed; failed: ir
   SIGNOFF OPEN vrf (not signed off): 28 passed; open: levels
   check_flat pass, check_scan pass, check_targets pass, check_ir-standin pass,
   check_ir pass, check_landing pass

The lane bank's ir check fails on the macro model's power, and its pending
row was still the one of release 1.0 when this run read it; it became the
'tool:' row ``lane_bank:ir`` afterwards.

.. table:: Figures of both levels

   ==========================  =============  =============
   Figure                      Lane bank      Top
   ==========================  =============  =============
   setup slack, SS             +21.8 ps       +146.2 ps
   hold slack, FF              +6.9 ps        +6.9 ps
   cell area                   3,663.8 um2    2,569.8 um2
   synthesized cells           17,007         9,194
   hold buffers                3,889          3,384
   power, TT, workload         135.89 mW      258.18 mW
   ==========================  =============  =============

Hold buffers are the instances named ``hold`` and a number in the final
netlists. The lane bank went from 3,159 hold buffers and 3,644.7 um2 in release 1.0 to
3,889 and 3,663.8 um2, for the negative hold budgets of the port-fed inputs.

4 Budget split
==============

Flat timing passes with no side over its share in any lane bank, corner or
mode. The least room of the top's side is 9.3 ps (``perm_out_`` hold, SS)
and 5.7 ps (``opnd_`` hold, FF); of the lane bank's side 22.8 ps at SS and
7.2 ps at FF (``err_``/``inj_`` hold). ``scripts/budget_split.py`` moved
``opnd_`` hold to -5 ps and ``perm_wr_`` hold (top 9.5 ps at FF) to -10 ps,
and the ECO's view now keeps the 10 ps on the top's side of ``perm_out_``;
these go into release 1.1 without a run of their own before it.

5 Port register spread
======================

The spread is the largest distance of a port register's clock arrival
(midway between early and late) from the mean over every register of both
levels. ``make spread-compare`` ran flat timing on the flow's own extraction
(one SPEF a level for both corners) and set it against sign-off's:

::

   func SS
     flow       mean 461.7 ps, lane bank means +1.1 -6.4 +1.1 -2.9 ps from it, top port registers +0.7 to +32.5 ps, spread 32.5 ps
     sign-off   mean 464.9 ps, lane bank means +1.5 -6.5 +1.4 -3.1 ps from it, top port registers -2.2 to +27.9 ps, spread 27.9 ps
     moved      mean +3.2 ps, lane bank mean +3.3 ps, top port registers -3.0 (earliest) and -4.6 (latest) ps against the mean
   func FF
     flow       mean 276.6 ps, top port registers -17.0 to +5.4 ps, spread 17.0 ps
     sign-off   mean 279.7 ps, top port registers -21.1 to +7.0 ps, spread 21.1 ps
     moved      mean +3.1 ps, lane bank mean +3.2 ps, top port registers -4.1 (earliest) and +1.6 (latest) ps against the mean

Sign-off's extraction puts the lane banks' registers about 3.2 ps later than
the flow's does, and the top's registers less, so against the mean, in
which the lane banks hold 15,064 of the 17,180 registers, the top's port
registers read 3 to 4.6 ps earlier at sign-off. At SS this lowers the spread by 4.6 ps, at FF
it raises it by 4.1 ps. The ECO balances on a third figure, its estimate
with the lane banks' arrival taken from their timing view before its own
repair and routes: -5.1 to +24.8 ps at SS and -22.2 to +1.7 ps at FF, where
flat timing on the same extraction reads +0.7 to +32.5 and -17.0 to +5.4 ps
after the ECO, so the estimate read the latest register 7.7 ps early at SS.
The margin to the 30 ps limit at SS (2.1 ps) is thinner than these moves.

6 Not run or unchecked
======================

The flat timing and spread of the moved ``opnd_`` and ``perm_wr_`` budgets,
which only the release run checks.
