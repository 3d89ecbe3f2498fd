.. ============================================================================
.. 002-first-placement.rst  First lane bank floorplan and placement
.. ============================================================================

=====================================
Run 002: First Lane Bank Placement
=====================================

1 Floorplan
===========

The outline was sized from the synthesized netlist of run 001, with every
flop counted at its scan twin's area and 25% growth, for 53% utilization
at an aspect of 2:1.

.. table:: Outline

   ================================  ===================
   Item                              Value
   ================================  ===================
   standard cells, synthesized       2,635.5 um2
   scan flop growth                  272.8 um2
   macros                            2,451.5 um2
   core                              151.578 x 75.870 um
   die                               152.664 x 76.968 um
   utilization of the scanned cells  46.6 %
   ================================  ===================

The die sides are an odd number of half M4 and M5 pitches (0.024 um mod
0.048 um), so every pin stays on the top's tracks when the block is
mirrored or flipped. The 24 macros stand in three slice clusters on the
south edge, each two rows of two facing pairs, with 7.02 um pin channels
and no rows in the channels.

2 Result
========

Setup was met at placement (worst +13.6 ps, from ``cfg_arb_prio`` to a
macro read address), but the congestion estimate was far over:

::

   [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill,
   up to 170% near (18.2, 30.8) um. With 5147 tracks over 115% and 473 gcell
   edges short of free tracks (0.9 tracks a crowded gcell), it is unlikely to close

The overflow lay over the upper macro row, vertical, in every cluster. The
lower row's pin wires cross the upper row, where only M5 is free over the
macros and M3 and M5 in the channels.

3 Cause
=======

Two causes added to the crossing wires. Synthesis tied all 1,104 write-mask
pins of the 24 macros to one tie cell, one net that ran through every
channel. And the macro grid put dense M5 straps (1.248 um pitch) over each
macro, which took about a quarter of the M5 tracks there. Runs 003 to 005
remove both and widen the channels.
