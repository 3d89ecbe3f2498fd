.. ============================================================================
.. 009-vrf-placement.rst  First top placement on the lane bank views
.. ============================================================================

======================================
Run 009: First Top Placement
======================================

1 Run
=====

``make vrf`` synthesized the top RTL with the lane bank as a black box,
swapped its flops to scan flops, and ran the floorplan, regions, pins,
grid, placement, reports and picture stages on the lane bank views that
the lane bank flow wrote from its placed database (before its clock tree).
Timing is at SS with ideal clocks, the lane banks timed by their SS
Liberty. The picture ``vrf_placed.png`` beside this record is the output
of ``make vrf-picture``.

2 Floorplan
===========

The outline follows from the lane bank's LEF (152.664 x 76.968 um) and the
plan's strips. Each lane bank moved by whole sites and rows until all its
pins lay on the top's tracks, so every top pin on the north and south
edges sits at exactly the x of the lane bank pin that it feeds.

.. table:: Floorplan

   ==========================  ===================
   Item                        Value
   ==========================  ===================
   die                         337.560 x 174.420 um
   west strip                  8.208 um
   spine                       24.024 um
   channel                     11.592 um
   edge strips, south, north   4.320 um, 4.572 um
   u_lane0, u_lane1            R0, MY at y 92.880
   u_lane2, u_lane3            MX, R180 at y 4.320
   pins, north                 2,948
   pins, south                 2,948
   pins, west                  310
   ==========================  ===================

Each unit's registers, clock gates and the logic that feeds only them are
held in an inclusive region.

.. table:: Regions

   ==========  ====================  =====  ========  ====
   Region      Box (um)              Cells  Area um2  Use
   ==========  ====================  =====  ========  ====
   west        0-8.21, full height   1,148  229.6     16 %
   centre      spine, 43.21-130.96   6,085  1,054.1   50 %
   fill_south  spine, 0-13.23        288    105.0     33 %
   fill_north  spine, 159.86-174.42  576     117.6     34 %
   ==========  ====================  =====  ========  ====

Port buffers joined the strip of their edge: 297 west, 2,660 north and
2,660 south, and 288 at each end of the spine in the fill regions.

3 Grid and feed points
======================

The mesh has 2.0 um M9 straps, 12 a rail at a 28.13 um pitch, and M8
straps along the channel. Each lane bank gets 70 via stacks a rail from M9
to its M6 pins, and ``check_power_grid`` finds both nets connected. The
feed points for the sign-off configuration, 72 a rail, are written to
``build/vrf/reports/power_sources.toml``.

.. table:: Feed points on M9

   ====  =====================================  ======================
   Rail  x (um)                                 y (um)
   ====  =====================================  ======================
   VDD   7.033 + 28.130 k, k = 0 to 11          14.535 + 29.070 j,
                                                j = 0 to 5
   VSS   21.098 + 28.130 k, k = 0 to 11         as VDD
   ====  =====================================  ======================

4 Scan
======

2,229 flops were swapped; the 12 synchronizer stages stay plain. The
chains were stitched by location after the first placement.

.. table:: Top chains

   =====  =====  =====
   Chain  Clock  Flops
   =====  =====  =====
   32     clk    528
   33     clk    528
   34     clk    528
   35     clk    526
   36     pclk   119
   =====  =====  =====

5 Timing
========

.. table:: Worst slack at SS, functional mode

   ===========================  ===========
   Group                        Slack ps
   ===========================  ===========
   clk                          +181.3
   pclk                         +1,581.3
   crossings (1,176 ps bound)   +119.6
   raw resets                   +1,107.1
   ``presetn`` to apb_pready    -2,959.3
   hold, all groups             +28.4
   ===========================  ===========

Only one path fails:

::

   Startpoint: presetn (input port)
   Endpoint: apb_pready (output port clocked by pclk)
      31.6   31.6 ^ presetn (in)
      45.3  105.0 ^ _10058_/Y (OA222x2_ASAP7_75t_L)
       0.7  135.3 ^ apb_pready (out)
   1176.0 1176.0   max_delay
  -4000.0 -2824.0   output external delay
                -2959.3   slack (VIOLATED)

``apb_pready`` is the APB reset synchronizer's output, so ``presetn``
reaches the port through the synchronizer's asynchronous clear (and
straight through the bypass in scan mode). The asynchronous input must
keep a bound of at most 1,176 ps, and the port keeps its 4,000 ps budget,
which no layout can meet together. The port must come from a ``pclk``
register whose input alone sees the raw reset. It is an RTL change.

The worst crossing runs from the core's record count through the APB
side's 32-bit ``ERR_COUNT`` adder to its register (+119.6 ps within the
bound). The worst ``clk`` paths are the top's scan output 35 from the
north end of the spine (+181.3 ps) and the configuration copy in the west
strip to the lane banks' ``cfg_arb_prio`` pins at the die centre
(+182.4 ps). Scan shift mode (``constraints/vrf_shift.sdc``) reads the
same reset path at -2,987.9 ps and +5,475.7 ps on ``clk``.

6 Congestion
============

The global route estimate ends with 975 of overflow on 511 gcell edges,
3.1% of the die over capacity. The tightest place is inside ``u_lane3``
at its corner by the die centre:

::

   [INFO GRT-9011] Tightest area (184.7, 78.7) (187.0, 80.9) um: 328% of what
   detailed routing can fill; 3.1% of the die is above 100%.

About half the overflow (517) lies in gcells inside the lane bank
outlines, next to their pins, and the rest at the four inner corners,
where the lane banks' south-edge pins (30 um from the corner) and permute
pins (30 um along the spine) meet the channel. M2, M4 and M6 carry most of
it. The layout was not routed, so whether the router clears it is open.

7 Constraint check
==================

A sign-off run with ``--early`` on this placement, from a trial
configuration in the build folder, passed ``exceptions`` and
``constrained`` in both modes, with every top port and the lane bank paths
judged. ``sdc`` failed on the port budgets that run 008 describes, and on
``derate``, because the lane bank has no TT view yet and its SS view stood
in for one.

8 Run times
===========

.. table:: Stage times, 4 threads

   ==================  ======
   Stage               Time s
   ==================  ======
   synthesis           2.6
   scan swap           0.4
   floorplan           0.4
   regions             0.7
   pins                1.9
   grid                0.7
   placement           9.0
   reports, per mode   6.8
   picture             1.3
   ==================  ======

9 Not checked
=============

The clock tree, hold repair, routing, IR drop, DRC and a whole sign-off
run were not done. The lane bank views are from its placement, not its
routed layout.
