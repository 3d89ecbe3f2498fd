.. ============================================================================
.. 015-vrf-clock-route.rst  Top clock tree, routing and grid on placed views
.. ============================================================================

==============================================================
Run 015: Top Clock Tree, Routing and Grid on the Placed Views
==============================================================

1 Run
=====

``make vrf-final`` took the top from placement through the clock tree,
global and detailed routing, the ECO stage and fill, on a copy of the lane
bank views of its placement (LEF, SS and FF Liberty) in the build folder. A
TT view for the sign-off configuration was written from the same placed
lane bank by its own timing view script. The top RTL now drives
``apb_pready`` from a ``pclk`` register, and the ``presetn`` path of
run 009 is gone. The placed lane bank view has no clock tree inside: its
``clk`` pin carries every register of the block (1,450 fF) with an insertion
delay of 0. Every hold and clock pin figure at a lane bank pin below rests on
that view and is not a result. Hold repair was left off for the last run
(``VRF_HOLD_REPAIR=0``), because it spent 8,000 to 12,000 buffers on the lane
bank inputs in the runs before it.

2 Clock tree
============

``clk`` runs from its west pin along the middle of the channel to the die
centre through six held BUFx12f buffers, and the tree builder grows the
register trees below the last one. With its stock leaf clusters the west
strip came out 90 to 100 ps ahead of the spine in the estimate, in three of
four placements. The script now evens the regions out after the tree: each
region more than 12 ps early gets one more buffer ahead of each of its own
branches until none is. The lane bank pins are then joined on a branch of
their own at the centre, one driver a pin, and buffers go ahead of the lane
branch or of the register trees until the lane bank registers (pin arrival
plus the view's ``max_clock_tree_path``) are within 8 ps of the top's mean at
both corners, or early at SS and not late at FF.

.. table:: Clock arrivals after the tree, estimated from placement (ps)

   ===============================  ===========  ===========
   Item                             SS           FF
   ===============================  ===========  ===========
   lane bank insertion (view)       0            0
   lane bank clock pins             661.9        419.9
   top registers, mean              685.7        412.7
   west strip, min / mean / max     675/688/695  387/395/402
   spine centre                     662/686/696  401/417/427
   north fill stage                 673/679/684  408/412/415
   south fill stage                 672/689/693  406/417/420
   ===============================  ===========  ===========

The regions took 30 delay buffers (west 10, centre 9, north fill 6, south
fill 5) and the register trees 9 more against the lane branch. The sign-off
run below read 47 ps of skew over the top's own registers, 25 ps of port
skew (the bar is 58.8 ps), 698 ps of latency at SS and 23 ps of clock slew at
TT.

3 Routing
=========

Global routing left 3,000 to 3,600 of overflow, most of it in the channel
within 30 um of the spine, where both lane banks of a side bring their 222
south edge pins (M5, from 1 um to 31 um off the corner), and in the
crossing. The first detailed routes ended with 50 to 60 violations, all in
the last micron of the channel at either side of the spine:

::

   [WARNING DRT-9910] 50 violations are left after 18 rounds; this layout does not close.
   [INFO DRT-9984] Why: more wires than tracks want through passages beside blocks
        (one at 184.8 87.1 um), and no way round with room was found. Cure: widen these
        passages, turn the pins of the blocks away from them, or give more layers.

A placement blockage now keeps cells out of the last 6 um of the channel at
both sides of the spine. With the blockage and without the hold buffers
the route closed.

.. table:: Routing of the top

   ======================================  ==========  ===========
   Figure                                  First       Last
   ======================================  ==========  ===========
   global route overflow                   3,005       3,594
   router violations                       60          0
   detailed route, wall time               331 s       72 s
   ======================================  ==========  ===========

The pin clusters at the inner corners stay the tightest part of the top:
1.4% of the die is above 100% of its tracks at global route, all of it
there.

4 Supply grid
=============

The lane bank abstract holds only its M6 straps, not the M5 that joins them
inside, so a strap that the top does not feed counts as cut off in the
drop analysis (``PSM-9101``, 57% of the lane bank's VDD pin area in the
first try, which read 16% of drop). The grid over each lane bank now has
M7 straps every 10.8 um, VDD at the x of the lane bank's own drop sources
and VSS 0.576 um east, which join every M6 strap of their net, and an 0.8 um
M8 strap of each net 1.2 um either side of each pair. Thin M7 runs of
5.4 um had carried most of the drop before the second M8 strap came.

.. table:: Static drop at the lane bank pins, flow estimate at 0.70 V, 50 mW per lane bank

   ===================================================  =========
   Grid over the lane banks                             VDD drop
   ===================================================  =========
   stacks from M9 only, where M9 crosses M6             2.8%
   M8 over even pairs, via stacks every 10.8 um         16.1%
   M7 straps every 10.8 um, M8 of alternate nets        3.0%
   M7 straps, M8 of both nets beside each pair          1.2%
   ===================================================  =========

The routed top read 8.3 mV (1.19%) on VDD and 11.8 mV (1.69%) on VSS at
the lane bank pins. Its worst drop, 53 mV, sits at the four lane bank clock
drivers, which switch the 1,450 fF pins of the placed view.

5 Sign-off
==========

The early run on the placed DEF passed ``lock``, ``placement``,
``exceptions``, ``constrained`` and ``sdc`` in both modes, with the new
port budget entries for the scan ports and for shift mode. The whole run on
the routed layout, from a trial configuration in the build folder without a
bench and without the lane bank GDS, ended:

::

   SIGNOFF FAIL vrf (not signed off): 15 passed; failed: design, bench, coverage,
   mutants, gatesim, structure, power, ir, drc, lvs, slack, electrical, levels,
   goals, record; not applicable: frozen, antenna, rebuilt, faults

``clocks``, ``crossings``, ``equiv``, ``rtl``, ``routing``, ``grid``,
``macros``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and
``exceptions`` passed. Setup slack was +146 ps at SS. Hold failed by 183 ps
at the lane bank inputs, and ``electrical`` on the lane bank clock pins
(1.48 ns of slew against 0.32), both from the placed view. ``structure``
found ten APB inputs unread, which the specification leaves unused, and
``port_buffers`` found ``presetn`` without a buffer; both are mended for
the next run. The function checks, ``power`` and ``ir`` need the bench,
``drc``, ``lvs`` and ``levels`` the lane bank's GDS and run.

6 Not checked
=============

Hold closure, the GDS, DRC and LVS, and the drop from sign-off's own
analysis wait for the routed lane bank views and GDS.
