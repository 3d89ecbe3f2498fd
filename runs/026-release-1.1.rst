.. ============================================================================
.. 026-release-1.1.rst  Release 1.1 from a clean checkout
.. ============================================================================

==========================================
Run 026: Release 1.1 from a Clean Checkout
==========================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
e332c89, with ``build/`` linked to an empty folder, took 28.1 minutes. It
rebuilt both levels from synthesis to GDS, ran the sign-off command at each
level with ``--record`` and the six project checks. ``signoff run
signoff/NAME.toml --release`` followed at both levels, then ``make
handoff``. Before it, a pre-check of the same flow in the working checkout
found the top's region balance looping without end on these lane bank views
(commit 3b1f5a7 mends it), the ECO's estimate 29.0 ps off the mean at SS
(commit 45f7c72), and the top's synthesis settings leaking into the lane
bank's synthesis through ``make vrf`` (commit 3c947d7); its results are not
used.

.. table:: Stage times (minutes)

   ===============================  =======
   Stage                            Minutes
   ===============================  =======
   lane bank flow, views and GDS    1.2
   lane bank sign-off               10.8
   top flow and GDS                 1.0
   top sign-off                     13.6
   project checks                   1.0
   total                            28.1
   ===============================  =======

2 Verdicts
==========

::

   SIGNOFF OPEN lane_bank (not signed off): 27 passed; open: ir
   SIGNOFF OPEN vrf (not signed off): 28 passed; open: levels
   check_flat pass, check_scan pass, check_targets pass,
   check_ir-standin pass, check_ir pass, check_landing pass

Neither level is signed off. The lane bank's ir check fails on the macro
model's power, under the 'tool:' row ``lane_bank:ir``, and the top's levels
check follows the lane bank's verdict (``vrf:levels:lane_bank``). Every
other check of both levels and every project check passes.

.. table:: Figures of run 026

   ==================================  ==============  ==============
   Figure                              lane_bank       vrf
   ==================================  ==============  ==============
   setup slack at SS                   +23.4 ps        +101.2 ps
   hold slack at FF                    +7.4 ps         +6.3 ps
   synthesized cells                   17,007          9,217
   cells after layout                  26,877          n/a
   cell area                           3,681.6 um2     2,663.6 um2
   hold buffers                        3,889           4,112
   power in the workload (TT)          135.96 mW       258.61 mW
   ==================================  ==============  ==============

Hold buffers are the instances named ``hold`` and a number in the final
netlists. The top's 4,112 include those of its side of the lane bank
outputs, which release 1.0 did not repair; run 023 recorded 2,169.

3 Power and drop
================

The lane bank's power counts each register file macro at the model's own
power: ``power/instances.tsv`` lists the 24 macros at 4.731 to 4.769 mW. At
the top it lists each of the four lane bank instances at 0.000 mW, the
smallest and the largest figure alike, since the lane bank's timing view has
no power tables; the locked 60 mW of each lane bank enters the top's total
(258.61 mW, 240 mW of it the lane banks) and its drop. The top's report
notes: "the power of lane_bank is only what Liberty and power.macro_mw
state, if anything, so power and IR drop are estimates".

.. table:: Static drop (percent of 0.7 V)

   ===========================================  ======  ======  =====
   Figure                                       VDD     VSS     Limit
   ===========================================  ======  ======  =====
   lane bank, sign-off command, model power     1.2254  1.3151  0.7
   lane bank, own check, 1.5 mW a macro         0.603   0.652   0.7
   top, sign-off command, 60 mW a lane bank     1.422   1.507   1.8
   top, own check, lane banks at 57.9 mW        1.476   1.382   1.8
   summed: top command plus lane bank own       2.025   2.159   2.5
   ===========================================  ======  ======  =====

``make check-ir`` adds the top's drop from its sign-off report to the lane
bank's drop from the own check, since the command's lane bank figure rests
on the model's 4.7 mW, not on the specification's 1.5 mW:

::

   VDD        0.603%   1.422%   2.025%   2.50%  pass  (lane bank own analysis VDD, top ir item drop/VDD)
   VSS        0.652%   1.507%   2.159%   2.50%  pass  (lane bank own analysis VSS, top ir item drop/VSS)

The top's drop passes at 1.422 % and 1.507 % against 1.8 %, so the grid
needed no change. The lane bank's own drop rose from 0.566 % and 0.615 % in
release 1.0 to 0.603 % and 0.652 %, although the lane bank draws 57.9 mW
against 58.9 mW there. The worst points are macro clock buffers in both
builds; the cause of the rise was not analysed.

4 Budget split
==============

Flat timing passes in all four runs with no side of any group over its
share. The least room of the top's side is 11.2 ps (``rst_n`` hold at FF)
and of the lane bank's side 7.3 ps (``err_``/``inj_`` hold at FF). The table
gives the least room of each side of every group over the four lane banks,
both corners and both modes, in release 1.0 (run 023, where ``scan_in`` and
``scan_out`` were one group) and now (ps).

.. table:: Least room of each side, release 1.0 and release 1.1 (ps)

   ==============  =====  ===========  ===========  ===========  ===========
   Group           Check  Top before   Top after    Lane before  Lane after
   ==============  =====  ===========  ===========  ===========  ===========
   ``cfg_``        setup        102.3         78.6         87.7         63.6
   ``err_/inj_``   setup        528.0        519.9         37.4         56.8
   ``ld_``         setup        -36.6        115.4        137.5         89.6
   ``nfull``       setup        709.8        720.7         57.8         70.3
   ``opnd_``       setup         89.0         89.8        296.1        287.7
   ``perm_out_``   setup        473.9        473.1        327.8        309.5
   ``perm_wr_``    setup        614.2        613.6         63.0         45.1
   ``rst_n``       setup        321.9        298.9         73.2         67.1
   ``scan_in``     setup        -45.0        103.9        313.2        252.8
   ``scan_out``    setup        -45.0        141.2        313.2        259.0
   ``sched_``      setup        229.9        240.1         68.5         50.0
   ``st_``         setup         93.5         92.6        198.8        192.6
   ``wb_``         setup        -46.4        134.7        238.5        179.3
   ``cfg_``        hold           0.6         29.6         52.6         36.7
   ``err_/inj_``   hold          15.3         34.7         13.8          7.3
   ``ld_``         hold           1.5         11.4         14.8         17.9
   ``nfull``       hold          19.1         41.2         14.4         11.5
   ``opnd_``       hold          16.1         19.5         14.4         10.8
   ``perm_out_``   hold         -37.2         22.9         18.6         17.1
   ``perm_wr_``    hold           3.8         13.0         28.1         23.9
   ``rst_n``       hold          10.7         11.2        119.6        103.6
   ``scan_in``     hold           1.5         11.4         10.2         18.4
   ``scan_out``    hold           1.5         14.7         10.2          9.3
   ``sched_``      hold          20.9         15.7         25.4         27.9
   ``st_``         hold          16.2         14.5         16.0         16.2
   ``wb_``         hold           1.5         11.4         13.1         17.9
   ==============  =====  ===========  ===========  ===========  ===========

``make budget-split`` on these runs moves no group: every top side keeps
20 ps in setup and 10 ps in hold. ``make check-faults`` of commit 837ee01,
run on this build, shows flat timing failing on lane bank budgets that leave
the top's side of ``wb_`` setup and ``cfg_`` hold short, although every
whole path meets:

::

   8 lane, group and check rows have a side over its budget share
   u_lane0 cfg_ hold: top over, top -109.4 ps at cfg_arb_prio[7], lane 287.3 ps at cfg_inj_arm
   u_lane0 wb_ setup: top over, top -168.4 ps at wb_fma1_data[32], lane 489.4 ps at wb_fma1_valid

The budgets of release 1.0 leave no side short on this build, so they no
longer serve as the bad input: the top's side of ``wb_`` setup reads
134.7 ps against 710 ps, which is 67.7 ps against 643 ps, where run 023 read
-46.4 ps on the same budget. The cause of that change on the top's side of
the port-fed groups was not traced. All ten cases of ``make check-faults`` fail as they
must, after one fix to their input generator: the SLVT case turned the
first 40 % of the DEF's LVT components into SLVT, and this build's DEF lists
filler and decap cells first, so only 7.9 % of the logic changed and the
check passed. It now turns logic cells alone (44.7 %, fails).

5 Port register spread
======================

The spread is 19.3 ps at SS and 22.8 ps at FF against 30 ps. The ECO's
balance made one lane branch move, chosen by looking two moves ahead:

::

   step 0: largest deviation now 35.9, best pair lanes none at 22.8
   step 1 SS: top registers -15.3 to +20.2 ps from the mean, west strip -7.0 to +20.2 ps, one stage 16.6 ps
   step 1 FF: top registers -24.2 to -3.5 ps from the mean, west strip -22.7 to -9.0 ps, one stage 9.4 ps

``make spread-compare`` sets flat timing on the flow's own extraction
against sign-off's:

::

   func SS
     flow       mean 478.1 ps, top port registers -10.3 to +25.2 ps, spread 25.2 ps
     sign-off   mean 480.5 ps, top port registers -6.5 to +19.3 ps, spread 19.3 ps
     moved      mean +2.4 ps, lane bank mean +2.4 ps, top port registers +3.8 (earliest) and -5.8 (latest) ps against the mean
   func FF
     flow       mean 285.6 ps, top port registers -20.8 to -0.0 ps, spread 20.8 ps
     sign-off   mean 288.1 ps, top port registers -22.8 to +3.2 ps, spread 22.8 ps
     moved      mean +2.5 ps, lane bank mean +2.5 ps, top port registers -2.0 (earliest) and +3.2 (latest) ps against the mean

Sign-off's extraction puts the lane banks' registers, which are 15,064 of
the 17,180, about 2.5 ps later than the flow's does. Against that mean the
top's port registers move by -5.8 to +3.8 ps, which lowered the spread by
5.8 ps at SS and raised it by 2.0 ps at FF in this build (run 025: -4.6 and
+4.1 ps). The ECO balances on its own estimate, with the lane banks'
arrival taken from their timing view, before its own repair and routes: it
read -15.3 to +20.2 ps at SS and -24.2 to -3.5 ps at FF, against -10.3 to
+25.2 and -20.8 to -0.0 ps on the flow's extraction after the ECO, so the
estimate sat about 5 ps early at SS and 3.5 ps early at FF. Together the
two moves have reached 8 ps, so the spread holds only where the estimate
keeps that much from the 30 ps limit; here it keeps 5.8 ps at FF and
9.8 ps at SS.

6 Release
=========

``--release`` allows nothing to stand open, so both levels fail there on the
items that ``make signoff`` left open, and the record check passes at both
levels against ``runs/signoff.csv``:

::

   SIGNOFF FAIL lane_bank (not signed off): 28 passed; failed: ir (651 s)
   SIGNOFF FAIL vrf (not signed off): 29 passed; failed: levels (808 s)

``make handoff`` then packed 20 views into ``build/handoff`` in 4 s, each
checked against what its level's sign-off read. The whole sequence took
52.5 minutes. CI (``.ci/run``) passed on a clean checkout of commit
f15c58b, with no HOME set, in 13.0 minutes at 8 threads (781 s). Its longest
steps are the function sign-off of the lane bank (267 s) and of the top
(227 s).

7 Not run or unchecked
======================

The flat timing runs at TT. The lane bank's drop by the sign-off command
with the specification's macro power, which the command cannot count.
