.. ============================================================================
.. 016-vrf-routed-views.rst  Top to GDS on the routed lane bank views
.. ============================================================================

===============================================
Run 016: Top to GDS on the Routed Lane Bank
===============================================

1 Run
=====

``make vrf-gds vrf-picture`` rebuilt the top from synthesis on the lane bank
views of its routed layout (LEF, and SS, TT and FF Liberty written one
corner a session) and merged the lane bank GDS of the same layout, copied
together into the build folder so that a later lane bank run could not
change them under the top. The lane bank outline is now 152.616 x 76.968 um
and the die 337.512 x 174.420 um. Its clock pin carries 5.9 fF, and the
view gives an insertion delay (``max_clock_tree_path``, rising) of 228 ps at
SS and 143 ps at FF for a sharp edge, rising with the pin's transition. The picture
``vrf_routed.png`` beside this record is the output of ``make
vrf-picture``.

2 Clock tree
============

The tree is built as in run 015. The region balance put 2 buffers ahead of
the west strip at SS, and the lane branch balance 2 ahead of the register
trees.

.. table:: Clock arrivals after the tree, estimated from placement (ps)

   ===============================  ===========  ===========
   Item                             SS           FF
   ===============================  ===========  ===========
   lane bank clock pins             228.0        132.8
   lane bank registers              459.6        278.8
   top registers, mean              472.0        263.5
   west strip, min / mean / max     471/477/482  270/275/280
   spine centre                     467/471/489  256/261/270
   north fill stage                 467/469/480  257/259/265
   south fill stage                 469/474/477  260/263/266
   ===============================  ===========  ===========

The lane bank's own tree and the top's scale differently from FF to SS
(1.65 against 1.79 times here), so the two meet at one corner only. The script now
holds the lane bank registers to the middle of the two gaps: late lane bank
registers miss hold at every lane bank input and early ones at every output
port that a lane bank drives. A first try that kept them from being late at
FF alone left them 31 ps early at SS, and the repair then padded 3,600
output ports with 9,000 buffers.

3 Repair
========

Hold read up to 50 ps worse on the global-route estimate than on the
extracted routed layout, at the output ports that the lane banks drive.
Its repair there added 7,500 buffers, and the setup repair pads hold as
well, so the global route stage now repairs nothing. The tree stage repairs
setup at SS and hold at FF on the placement, and the ECO stage both on the
extracted routed layout, and routes the nets that it changed again. The
router may stop a call where its count stops falling, so the ECO stage
calls it again until it closes. A hold margin of 20 ps in the ECO stage
took 2,600 buffers, whose route ended with 15,805 violations; at 10 ps it
took 492 and routed clean.

.. table:: Worst slack of the top after each stage (ps)

   ======================  ========  =======  =======
   Stage                   Setup SS  Hold SS  Hold FF
   ======================  ========  =======  =======
   tree, before repair     105.0     -37.4    -35.8
   tree, repaired          105.3     18.2     10.1
   global route            77.1      -38.2    -5.6
   detailed route          108.6     9.7      1.6
   ECO stage               108.8     10.4     10.0
   ======================  ========  =======  =======

The tree stage added 2,006 hold buffers, the ECO stage 492. Slew stays over
the limit at 25 pins, all but a few of them ``perm_wr_`` pins of ``u_lane1``
(up to 426 ps against 320), whose wires leave the crowded east corner. A
``repair_design`` in the ECO stage, tried against them in an earlier build,
buffered 2,037 nets, left 9,510 router violations after rerouting 4,864
nets, and in another build cost 200 ps of setup; it is not in the flow.

4 Routing
=========

Global routing left 3,877 of overflow: 2,182 in the channel within 30 um of
the spine, 1,353 in the spine beside the inner corners, 231 in the crossing
and 108 inside the lane bank outlines at those corners. The tightest place
is again at the east lane banks' corner:

::

   [INFO GRT-9011] Tightest area (188.1, 79.8) (190.4, 82.1) um: 136% of what
        detailed routing can fill; 1.8% of the die is above 100%.

The detailed route ended with no violation in 18 s, and the ECO stage's
route of 493 changed nets with none.

5 Supply grid
=============

Sign-off's DRC of an earlier build of this run found the grid's stacks from M9 to M6
in the top's own regions too wide on M7 (81 markers of M7.W.2, 640 nm) and
their V6 cuts 34 nm apart (1,082 of V6.S.1-2-3). Those stacks now have two
columns of cuts 0.34 um apart. The west strip had no VSS strap on M9 and
read 16 mV on VSS; it now has one, with feed points of its own, 78 on VSS
and 72 on VDD in all.

.. table:: Static drop, flow estimate at 0.70 V and 50 mW per lane bank

   ======================================  ======  ======
   Grid                                    VDD     VSS
   ======================================  ======  ======
   run 015, last                           1.19%   1.74%
   narrow stacks in the top's regions      1.19%   2.30%
   VSS strap over the west strip           1.19%   1.67%
   ======================================  ======  ======

6 GDS
=====

The first merge read the cells' and the lane bank's layouts into one layout
by name. A via of the lane bank and a via of the top's DEF share the name
``VIA_VIA45_1_2_58_58`` and differ, and the top's took the lane bank's
place, which sign-off reported as ``lane_bank is not drawn as in its
library`` and as 1,379 M4.W.3 markers inside the lane banks. The merge now
renames a block's cell when its name is taken by one of other shapes.

7 Sign-off
==========

The whole run took a trial configuration in the build folder: the top's
sign-off file as it stands, which holds the design, the bench and the
workload, with ``signoff/vrf_layout.toml`` added to its includes, and the
lane bank views and GDS of this run by ``-D``. It took 24 minutes at
``-j 4`` and ended:

::

   SIGNOFF FAIL vrf_full (not signed off): 23 passed; failed: design, gatesim,
   ir, drc, electrical, levels, record; not applicable: frozen, antenna,
   rebuilt, faults

.. table:: Sign-off figures of the top

   ==============================  ====================================
   Figure                          Value
   ==============================  ====================================
   setup slack, worst              +146.8 ps (func, SS)
   hold slack, worst               +8.3 ps (func, FF)
   clock skew, top's registers     41.1 ps
   port skew (bar 58.8 ps)         28.3 ps
   clock latency, SS               490 ps
   clock slew, TT                  27.1 ps
   router violations               0
   cells, placed / cell area       21,061 / 2,546.2 um\ :sup:`2`
   utilization (cells and lanes)   84.3%
   power, workload                 705.8 mW
   IR drop VDD / VSS               12.88% / 15.47% (limit 1.8%)
   ==============================  ====================================

``slack``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``crossings``, ``equiv``, ``rtl``, ``structure``, ``routing``, ``grid``,
``lvs``, ``parasitics``, ``bench``, ``power``, ``coverage``, ``mutants``
and ``goals`` passed. The misses:

* ``ir``: 90.1 mV on VDD at ``u_lane0`` and 108 mV on VSS at ``u_lane3``.
  Each lane bank draws 172 mW from its own run, whose macros count 6.2 mW
  each against the 1.5 mW that the specification assumes. The flow's own
  estimate, at 50 mW a lane bank, read 1.19% and 1.67%; scaled to this
  power it would read about 4% and 6%, so the two analyses also differ in
  the grid's resistance, which was not traced further.
* ``drc``: 1,391 markers of M4.W.3, all inside the lane bank outlines,
  where the top draws no M4.
* ``electrical``: 38 pins over the slew limit at SS, worst
  ``u_lane1/perm_wr_data[43]`` at 0.439 ns against 0.320.
* ``gatesim``: the lane request queue's overflow assertion fires from
  random and all-ones starts on the synthesized netlist.
* ``design``: ``designs/vrf.json`` left ``lane_bank`` out of its macros; it
  lists it since.
* ``levels``: the lane bank's own run ends FAIL.
* ``record``: no row in ``runs/signoff.csv`` yet.

8 Not checked
=============

Flat timing across both levels was not run. The sign-off ran on a trial
copy of ``signoff/vrf.toml`` in the build folder, before that file took the
layout file into its includes.
