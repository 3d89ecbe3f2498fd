.. ============================================================================
.. 018-first-pass-release.rst  make signoff from a clean checkout
.. ============================================================================

============================================================
Run 018: Whole Sign-off of Both Levels from a Clean Checkout
============================================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
24c33a2, with ``build/`` linked to an empty folder. It rebuilt both levels
from synthesis to GDS, ran the sign-off command at each level with
``--record`` and the five project checks. Two earlier clean runs of this
pass (commits 5407992 and 9a0641c) found the faults mended in between:
a missing congestion report from a clean route, a port of the lane bank
fed bare after repair, cells in the die-edge rows of the top fed from one
via (158 mV on VSS), and hold at the lane bank outputs that the flow's
extraction, without the kit's via resistances, read up to 45 ps too well.

2 Verdicts
==========

::

   SIGNOFF OPEN lane_bank (not signed off): 26 passed; open: ir
   SIGNOFF FAIL vrf (not signed off): 26 passed; failed: ir; open: slack, levels
   check_flat pass, check_scan pass, check_landing pass,
   check_targets fail (port register spread 33.5 ps at SS), check_ir fail

Lane bank: setup +46.9 ps, hold +6.9 ps, DRC, LVS, routing and all function
checks pass; static drop 1.61 % VDD and 1.73 % VSS against 0.7 %. Top:
setup +119.3 ps; hold -0.05 ps at FF on three scheduler inputs; slew,
DRC (no M4.W.3 marker left), LVS and routing pass; drop 2.41 % VDD and
2.61 % VSS against 1.8 % (12.9 % and 15.5 % in run 016). Flat timing passes
at SS and FF in both modes (func SS setup WNS 0, worst hold 7.3 ps).

An earlier ``signoff run --only ir`` of the top read 1.2 % and 1.6 %; that
run counted 19 mW in all, without the lane banks' power, and its figures
do not stand. The rows of the top's drop were taken out of pending on them
and are back.

3 Stage times
=============

.. table:: Stage times of run 018 (minutes; stages under 0.1 omitted)

   =========================================  =======
   Stage                                      Minutes
   =========================================  =======
   lane bank, synthesis to views (all)        1.0
   sign-off, lane_bank                        9.7
   top, synthesis to GDS (all)                0.8
   sign-off, vrf                              12.6
   project checks                             0.8
   total                                      24.9
   =========================================  =======
