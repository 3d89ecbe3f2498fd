.. ============================================================================
.. 008-vrf-floorplan.rst  Top floorplan, grid and constraints, placeholder views
.. ============================================================================

===========================================
Run 008: Top Floorplan on Placeholder Views
===========================================

1 Run
=====

The top's scripts were first run before the lane bank views existed, with
``make vrf-reports LANE_BANK_VIEWS=...`` pointed at placeholder views made
in the build folder and not kept: a lane bank LEF of the planned outline
(156.072 x 79.128 um, pins on the sides that the Implementation Plan gives,
M6 supply straps at a 5.4 um pitch) and SS Liberty with flat arcs (260 ps
clock to output, 120 ps setup). The top RTL was synthesized at full size,
9,221 cells and 2,241 registers. Every timing figure of this run rests on
the flat arcs and is an estimate only. Run 009 repeats the flow on the real
views.

2 Grid over the lane banks
==========================

The lane banks bring their supply as M6 straps, which run the same way as
M8, so only the M9 straps can land on them, through stacks at each
crossing. The first grid drew M8 straps over the lane banks at a free
pitch, and they stood in the way of most stacks. The M8 straps over a lane
bank now lie in the gaps between its M6 strap pairs, read from its LEF.

.. table:: Via stacks from M9 to the M6 pins of one lane bank, per rail

   ==========================  ======  ======
   M8 straps over lane banks   VDD     VSS
   ==========================  ======  ======
   at a free pitch             15      15
   in the M6 gaps              75      75
   ==========================  ======  ======

``check_power_grid`` found every shape of both nets connected.

3 Crossing of channel and spine
===============================

The congestion estimate was worst at the four lane bank corners that face
the die centre, where the scheduler broadcast, the configuration, the
reports and the permute pins of all four lane banks meet. A soft blockage
over the crossing of channel and spine keeps the top's cells out of it.

.. table:: Congestion estimate before and after the blockage

   ===================  ======  =====
   Figure               Before  After
   ===================  ======  =====
   overflow             1,909   1,587
   ===================  ======  =====

The final run of this record, with two rounds of repair after legalizing,
read 1,068 on 421 gcell edges.

4 Constraints
=============

A sign-off run with ``--early`` on the placed DEF, from a configuration
written for the trial in the build folder, passed ``exceptions`` and
``constrained`` in both modes: every crossing and raw reset is bounded, and
no endpoint is left open. ``sdc`` failed only on port budgets that the
limits file does not give:

::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 33 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.4704] ns as written at SS)
   fail input_delay/shift: apb_paddr[2], apb_paddr[3], apb_paddr[4] and 67 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS)

The locked limits give budgets in ``func`` only, and none for ``scan_in``
and ``scan_out``. A trial without those delays failed ``constrained``
instead (2,210 inputs and 3,942 outputs without a delay in ``shift``), so
the SDC keeps a delay on every port and the limits need the missing
entries. The configuration must also name a typical view of the lane bank:
with the SS view given in its place, ``derate`` took the block for a
typical-only view and asked 10%, and with three distinct views it passed.

5 Not checked
=============

No clock tree, routing, IR drop or DRC was run.
