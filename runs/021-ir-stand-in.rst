.. ============================================================================
.. 021-ir-stand-in.rst  Static drop of both levels without sign-off
.. ============================================================================

===============================================
Run 021: Static IR Drop Stand-in at Both Levels
===============================================

1 Run
=====

The sign-off command refuses the locked macro power figure of the lane bank
(``power.macro_mw.fakeregfile_32x46 = -3.2``), so its power and ir checks of
the lane bank end in an error, and its drop at the top counts no lane bank
power. ``make check-ir-standin`` stands in. It runs
``flow/common/ir_drop.tcl`` in the router's session through
``scripts/ir_drop.py``, once a level, and then adds the two levels per rail.

The lane bank was analyzed on ``build/lane_bank/6_final.odb``, the layout of
run 018. The top was analyzed on the final database of run 018, with
``IR_VRF_DB`` pointing at it, because ``build/vrf/final.odb`` had been
rebuilt after the last sign-off run and its clock tree cells were missing
from that run's power data (2,352 instances without a power, so the check
stopped). The instance powers are the per-instance figures that the
sign-off command's power check wrote for the same two DEF files
(``power/instances.tsv``), read as data.

2 What Is Counted
=================

Every instance draws its total power from the testbench workload at TT.
Each fakeregfile_32x46 counts its power less 3.2 mW, held at zero or above,
which brings the 24 macros from 4.730 to 4.771 mW down to 1.530 to
1.571 mW. The lane bank then draws 58.96 mW. At the top each lane bank
instance draws that total, and the analysis spreads it evenly over the
6,622 nodes of its M6 supply pins, one node every 0.32 um, whatever the
placement of the cells inside. The top's own cells add 17.82 mW.

The layer resistances are the platform's. M8 and M9 have none there and
take 0.01 kohm/um, slightly above the extraction rules' values. The supply
enters at the feed points of the layout settings (``[power] sources``), at
0.7 V with no series resistance, each point a square as wide as the strap
under it. A point that lies on no strap of its net fails the check. The
analysis is static at TT. The sum adds the worst drop of each level even
though the two lie in different places, so it errs high.

3 Results
=========

The table gives the results of this run for each level and rail, in percent
of 0.7 V.

.. table:: Static IR drop, run 021

   =========  ====  ========  =======  =====  =====  ======================================  =======
   Level      Rail  Power mW  Drop mV  Drop   Limit  Worst place                             Verdict
   =========  ====  ========  =======  =====  =====  ======================================  =======
   lane bank  VDD   58.96     3.87     0.553  0.7    clock buffer at (118.37, 35.91)         pass
   lane bank  VSS   58.96     4.29     0.613  0.7    clock buffer at (88.34, 35.64)          pass
   top        VDD   253.66    10.52    1.502  1.8    u_lane0 M6 supply pin, (13.7, 115.9)    pass
   top        VSS   253.66    14.28    2.040  1.8    u_lane0 M6 supply pin, (160.2, 93.9)    FAIL
   sum        VDD                      2.056  2.5                                            pass
   sum        VSS                      2.653  2.5                                            FAIL
   =========  ====  ========  =======  =====  =====  ======================================  =======

The lines of the check for the top read:

::

   vrf VDD: PASS 10.52 mV, 1.502 % of 0.7 V against 1.8 %, at the M6 supply pins of u_lane0, centred at (84.54, 129.42), 253.66 mW, 72 feed points
   vrf VSS: FAIL 14.28 mV, 2.040 % of 0.7 V against 1.8 %, at the M6 supply pins of u_lane0, centred at (85.08, 129.03), 253.66 mW, 78 feed points
   sum VSS: FAIL 2.653 % against 2.5 % (lane_bank 0.613 % + vrf 2.040 %)

The analysis gives a block one figure, the worst node of its pins, placed
at the centre of those pins. The places of the top in the table come from
the grid's network, written once with ``write_pg_spice`` and solved with
ngspice, which gave the same worst voltages (689.48 mV and 14.28 mV). The
worst VSS node is the south-east corner of u_lane0, where the lane bank
meets the spine and the channel. u_lane2 reads 14.21 mV at the mirrored
corner, and the east pair about 0.9 mV less. The worst VDD node lies near
the west edge of u_lane0, 23 um above its south edge.

4 Cross-checks
==============

With both lane banks set to zero power, the same database reads 1.239 %
(VDD) and 1.338 % (VSS), close to the 1.17 % and 1.36 % that the sign-off
report gives for the same input. Feed squares of 0.1 um in place of the
strap width raise the lane bank's drop by 0.005 points and the top's by
0.09 (VDD) and 0.06 (VSS), and change no verdict. A run on the whole run 018
build, its own power data included, gave the same figures.

The check was made to fail on bad inputs, with these results:

.. table:: Failing inputs

   ==========================================  ================================================================
   Input                                       Outcome
   ==========================================  ================================================================
   lane bank powers doubled                    every rail fails, lane bank 1.986 % and 1.811 %, top 4.960 % and
                                               6.659 %, exit 2
   lane bank feed points moved 2 um north      210 of 210 VDD feed points lie on no VDD strap, sum has no
                                               lane bank figure, exit 2
   no Liberty file (resistance unit 1 ohm)     stops before the analysis, exit 2
   top database rebuilt after the power run    2,352 instances have no power, exit 2
   ==========================================  ================================================================

5 Open
======

The top's VSS drop (2.040 % against 1.8 %) and the sum on VSS (2.653 %
against 2.5 %) fail. Dynamic drop, the SS and FF corners, current density
and a joint solution of both levels were not analyzed. The top database in
``build/`` at the time of this run was not analyzed, for want of power data
that matches it.
