.. ============================================================================
.. 033-own-drop-analysis.rst  The top's own drop analysis traced and fixed
.. ============================================================================

==================================================
Run 033: The Top's Own Drop Analysis Traced
==================================================

1 Run
=====

The top's own drop analysis (``make check-ir-standin``) rose on VDD from
1.476% in release 1.1 to 1.703% in release 1.2, while the sign-off
command's figure fell from 1.422% to 1.402%. The own analysis also read
about 20% above the command at the lane bank on release 1.1 and below it on
release 1.2. This run traces both and changes the own analysis.

The figures below come from two builds. Release 1.1 is the 8-thread rebuild
of commit e332c89, with its instance powers and drop from ``signoff run
--only power,ir`` at both levels. Release 1.2 is the clean 8-thread build of
commit 99cb564 with the outputs of its release run. The own analysis counts
each register file macro at 1.5 mW and each lane bank at its own total
(57.93 mW in release 1.1, 57.75 mW in release 1.2). The sign-off command
counts each lane bank at 60 mW.

2 Why the top's own figure rose
===============================

The rise came from the way the own analysis models a lane bank. It did not
come from the top's grid or its power. The router's grid analysis spreads the
power of a block evenly over every node of the block's supply pins, as if the
pins were not joined inside. The lane bank's M6 straps are cut into 300
shapes a net, and the deck that the analysis writes shows 9,460 equal sinks
of 8.72 uA on them. Each strap therefore draws the same share, wherever the
lane bank's load lies.

Release 1.2 added six pairs over the macro band, so the band's share of each
lane bank's current went from 7 of 14 straps (50%) to 13 of 20 (65%). The
worst node moved to a new band pair at the west end of ``u_lane2`` (13.39,
60.95 um), which is fed through M7 alone. Its drop is 11.92 mV, of which
3.97 mV is in M8, 3.53 mV in M9, 1.86 mV in M7 and 1.82 mV in the M6 pin.
Release 1.1 read 10.34 mV at (13.71, 115.92 um) on ``u_lane0``, with 3.91 mV
in M8 and 2.88 mV in M9. The top's grid over the lane banks only gained M7
landings, and the lane banks' power fell by 0.18 mW.

With each lane bank drawing through its own network (section 4), the band
draws 60% of the current in release 1.1 and 62% in release 1.2. The even
spread therefore under-weighted the band in release 1.1 and over-weighted it
in release 1.2. The real drop at the lane bank's pins fell from 12.14 mV to
10.70 mV between the releases. The worst point is a 5.4 um lattice pair at
the band's west end in both releases, with 5.29 mV in M8 in release 1.1 and
4.18 mV in release 1.2.

The sign-off command runs OpenROAD, which joins all pins of an instance at
one terminal node. The lane bank's current then goes where the top's grid is
strongest. That node reads 5.92 mV (release 1.1) and 5.84 mV (release 1.2) at
``u_lane2``, about the mean of its pins. The command's top figure is set by
the top's own cells at y 90.99 um, so it fell slightly (9.95 to 9.82 mV).

3 Why the lane bank's own figure reads off the command's
========================================================

At the lane bank both analyses read the same standard cells (worst cell at
model power 5.46 against 5.48 mV in release 1.1, 2.95 against 2.94 mV in
release 1.2). They differ at the register file macros, for the reason given
above:

* the own analysis draws a macro's current evenly along its eleven M4
  stripes and reports the worst node;
* OpenROAD draws each stripe's share at the point in line with the macro's
  centre, joins the stripes at one node and reports that node. The current
  file of ``g_bank[6].g_slice[1]`` in release 1.2 shows 0.57 to 0.73 mA a
  stripe, all of it flowing along M4 to x = 72.052 um.

In release 1.1 the stripes overhang the last M5 strap by 0.7 to 2.2 um, and
the even draw loads those ends: 10.48 mV against 7.93 mV at
``g_bank[4].g_slice[1]``, and 1.497% against the command's 1.2254% overall.
In release 1.2 the second M5 set removes the overhang. The command's draw
at the centre then crosses up to 0.7 um of 0.096 um M4 stripe, which costs
about 1 mV (3.42 against 4.49 mV at ``g_bank[6].g_slice[1]``, 0.526% against
0.6411%).

The inputs were not the cause. The feed points lie at the same places and
are as wide (2 um at the top, 0.288 um at the lane bank), and the layer
values agree to 0.25% (M8 and M9 0.400 against 0.401 ohm a square). OpenROAD,
run without a Liberty file on the own analysis's powers and feed points,
gives the command's figures to the microvolt (4.488 mV at
``g_bank[6].g_slice[1]`` and every macro alike). With the platform's Liberty
read, OpenROAD gave 602 mV on the same inputs, so it was run without one.

4 Fix
=====

Commit 31c3aeb keeps the lane bank's own analysis as it was. Every level now
writes its supply networks as decks. At the top, each placed lane bank is
given the network and sinks of its own level's analysis, in place of the
even spread. The pin straps are counted once, each lane bank node on M6 is
tied to the nearest pin node of the top, and ngspice solves the joined
network. The top's figure is the worst of its own cells and the lane banks'
pins. The lane bank result must count the same instance and macro powers,
and its deck must draw the lane bank's total to 0.1%. If it does not, or if
any line of a deck or of the solution is unparsed, the check fails. The
lane bank result is taken from beside the top's output folder, as
``make check-ir-standin`` lays them out, so the make target needs no change.

The table gives the own analysis of both builds before and after the fix,
and the sign-off command beside it (percent of 0.7 V).

.. table:: Top's static drop, own analysis and sign-off command

   =========================================  ===========  ===========  ===========  ===========
   Figure                                     1.1 VDD      1.1 VSS      1.2 VDD      1.2 VSS
   =========================================  ===========  ===========  ===========  ===========
   own analysis, pins drawing evenly          1.476        1.382        1.703        1.458
   own analysis, lane banks' own networks     1.734        1.349        1.528        1.319
   sign-off command, 60 mW a lane bank        1.4221       1.5073       1.4023       1.4916
   lane bank, own analysis at 1.5 mW          0.603        0.652        0.345        0.422
   sum of own analyses, after the fix         2.337        2.000        1.873        1.741
   =========================================  ===========  ===========  ===========  ===========

The worst points after the fix are the ``u_lane0`` M6 pin at (12.11, 105.12)
in release 1.1 and at (10.83, 110.52) in release 1.2 on VDD, and the top's
cells ``rebuffer7452`` (116.18, 90.72) and ``rebuffer7732`` (111.89, 90.72)
on VSS. From the release 1.2 run:

::

   vrf VDD: 10.70 mV with each lane_bank drawing through its own network, 11.92 mV with its pins drawing evenly, 10.83 mV inside one
   vrf VDD: PASS 10.70 mV, 1.528 % of 0.7 V against 1.8 %, at u_lane0 M6 supply pin (10.83, 110.52), 249.41 mW, 72 feed points
   vrf VSS: PASS 9.23 mV, 1.319 % of 0.7 V against 1.8 %, at rebuffer7732 (111.89, 90.72) M1, 249.41 mW, 84 feed points

The lane bank result of ``tests/cases/ir_lane_bank_result_cut_deck.json``
names a deck that ends in a resistor without a value. The top fails on it
and passes on the lane bank's own result:

::

   ir_drop.py: FAIL: tests/cases/ir_lane_bank_cut.sp line 7 unparsed: R3 Node_M4_732_1440 Node_M5_732_1437

A lane bank result written before the fix holds no decks, and the top fails
on it too.

5 Not checked
=============

* The router's analysis and OpenROAD disagree on the top's VSS cells when
  given the same inputs (median ratio 0.82 on VSS against 0.997 on VDD). The
  cause was not traced. After the fix the own analysis reads 9.23 mV at
  ``rebuffer7732``, where the command reads 10.44 mV.
* The joined solution uses the router's models of the lane bank's cells and
  macros, so a macro still draws evenly along its stripes. The macros' real
  draw is not known.
* The command's terminal node reads the lane banks' pins below the joined
  solution in both releases (release 1.1: 1.734% against the command's
  1.4221%). Release 1.1 was therefore closer to the 1.8% limit than its
  sign-off report showed.
* ``make check-ir-standin`` was not run in the working tree, whose build was
  being rebuilt at the time. Both levels were run by hand with the
  make target's relative paths, in a folder whose build led to each release.
  The new fault case was run by hand once. Commit 1bd006c adds it to
  ``make check-faults`` as case 12, which has so far run only on a build
  without sign-off outputs. The flow's netlists, DEF and extraction and the
  timer's own instance powers at TT stood in for them (12 passed, 0 failed).
* The top level now takes about 80 s instead of 10 s, for two ngspice solves
  of about 1.75 million elements. Every machine that runs the check must have
  ngspice.
