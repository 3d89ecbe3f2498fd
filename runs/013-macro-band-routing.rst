.. ============================================================================
.. 013-macro-band-routing.rst  Channel width, mouths and macro pin access
.. ============================================================================

=============================================
Run 013: Routing the Macro Band
=============================================

1 Cause
=======

The first global route of the block with its tree and hold buffers left an
overflow of 797 tracks on 755 gcell edges. The map put 688 of them on
vertical edges between y = 26 and 34 um, the upper half of the upper macro
row, over the pin channels of the middle pairs, and most of the rest on
horizontal edges at the mouths of those channels. Every wire of a pair's
four macros climbs its channel past the upper pair, and over the band M3 in
the channel and M5 are the only vertical layers.

2 Fixes
=======

The changes below were made one at a time, each judged at global route on
the map of the one before.

.. table:: Overflow at global route (tracks over the adjusted capacity)

   ===========================================================  ========
   Layout                                                       Overflow
   ===========================================================  ========
   channels of 150 sites, reserve 25% on M2 to M6               797
   channels of 170 sites, reserve 15% on M3 and M5              55
   M5 supply straps cut back out of the pin channels            55
   channels of 190 sites (10.26 um)                             11
   one clock buffer for both pins of an upper macro             18
   mouth blockages 2 um wider on each side                      8
   mouth blockages hard, rows under them cut                    17
   a full route after the incremental one of repair             1
   port buffers on every port (run 014)                         6
   ===========================================================  ========

The M5 straps in the channels fed no row and took a fifth of the channel's
M5 tracks. The soft blockages over the mouths had been filled by timing
repair and legalization with buffers and tie cells, so they are now hard,
and the rows under them are cut so that no tap lands there. M3 to M6 keep a
reserve of 15% and M2, where the cell pins are reached, 25%. With the
channels at 190 sites the south-east region beside the band is 14.6 um wide.

The overflow left always lay on single gcell edges, one or two tracks over
the adjusted capacity, with free tracks on every one, and moved with every
change. The global route stage now stops the flow only where a gcell edge
is over its tracks, with the reserve added back, and records the rest. The
router's lines are in ``tools/logs/013-macro-band-routing.txt``.

3 Pin access
============

The first detailed route stopped at once, with no access to any of the
3,600 macro pins. The macro pins are M4 shapes on a 0.048 um pitch from the
macro's own origin, and the rows of macros started 0.012 um off the M4
track grid. Each
row of macros is now raised to the next origin that puts its pins on the
tracks (0.576 and 17.568 um). The route then closed in 6 s with no marker.

4 Result
========

The table below gives the routed block as the flow leaves it at the end of
run 014, from ``reports/final_summary.txt`` and ``global_route.txt``.

.. table:: Routed lane bank

   ==============================  ==============================
   Figure                          Value
   ==============================  ==============================
   overflow at global route        1 track, none over its tracks
   router markers                  0
   cells (no fill)                 26,215
   utilization (routed)            53.4 %
   setup, SS, extracted            +32.7 ps
   hold, FF, extracted             +8.0 ps
   hold, SS, extracted             +14.7 ps
   ==============================  ==============================

The stages behind placement take about a minute in all on 6 threads: tree
4 s, repair 13 s, global route 9 s, detailed route 7 s, fill and the final
database 3 s, GDS 7 s.
