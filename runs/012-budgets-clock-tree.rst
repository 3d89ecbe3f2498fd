.. ============================================================================
.. 012-budgets-clock-tree.rst  Plan port budgets, register tree, macro branch
.. ============================================================================

=============================================
Run 012: Port Budgets and Clock Tree
=============================================

1 Port budgets
==============

The north-edge groups had been set at the top's port delay plus 25 ps, with
nothing held back, so ``st_`` could not close at the top
(615 + 50 + 590 + 35 > 1,176 ps). The constraints now take the budgets of
the Tineola-VRF Implementation Plan, section 4.6: port delay, 55 ps for the
top's edge buffer and wire, and 118 ps held back. The scan ports take
0.5 x period + 55 ps, which is 643 ps in ``func`` and 5,055 ps in
``shift``. The groups that meet a top register were already the plan's.

.. table:: Delay outside the lane bank (ps, SS)

   =========================  ============  ============
   Group                      Before        After
   =========================  ============  ============
   ``opnd_`` out, ``wb_`` in  495           643
   ``ld_`` in, ``st_`` out    615           763
   ``scan_``, ``func``        615           643
   ``scan_``, ``shift``       615           5,055
   =========================  ============  ============

The rebuilt placement met setup with +14.4 ps (ideal clocks).

2 Register tree
===============

The tree is built on the flops and clock gates alone. The 48 macro clock
pins are taken off the clock net first, the clock wires are estimated on M5,
and the skew is bounded at 20 ps. The tree has 425 buffers in 7 to 8 levels
and a latency of 259.9 to 264.2 ps by the tree builder's own estimate.

3 Macro branch
==============

Each macro clock pin is 25 fF. A branch hung on a net of the register tree
loaded that net and delayed its registers, and one buffer for 16 pins gave
a slew of 498 ps, so the branch was rebuilt as its own tree from the clock
port: a root buffer beside the clock pin, one buffer above each slice
cluster, one buffer for both pins of an upper macro and one per pin of a
lower macro, whose pins lie 17 um below the nearest row. The sizes of each
cluster are chosen for the arrival nearest 60 ps ahead of the mean
register arrival, with the macro clock slew at most 50 ps at SS. All branch
buffers are kept from repair.

4 Repair
========

After the tree the constraints are read again with the tree built, so the
port budgets count from a register near the mean arrival. Repair then runs
in one session with the SS and FF corners: setup with 10 ps of margin and
hold with 8 ps. Hold repair added 2,586 buffers, nearly all on the input
ports, because every input has a hold budget of 0 ps against the mean
arrival while its capture register sits up to half the skew later and
carries 5% of late derate on some 250 ps of clock path.

5 Figures
=========

The figures below are from ``reports/clock_tree.rpt`` (estimated wires) and
``reports/clock_SS.rpt`` and ``clock_FF.rpt`` (extracted wires of the routed
block of run 013), all from ``flow/common/clock_report.tcl``.

.. table:: Clock tree

   ==============================  ================  ================  ================
   Figure                          Tree (SS)         Routed SS         Routed FF
   ==============================  ================  ================  ================
   mean register insertion (ps)    258.2             246.9             149.0
   register skew (ps)              4.4               8.3               7.9
   port register offset (ps)       2.2               4.2               4.1
   macro arrival (ps)              193.9 to 202.2    171.8 to 190.5    112.5 to 120.5
   macro lead (ps)                 59.9              65.6              32.4
   register clock slew (ps)        32.0              33.3              20.8
   macro clock slew (ps)           49.8              44.7              34.9
   ==============================  ================  ================  ================

The clock tree step itself reported the macro arrivals at 191.6 to
202.0 ps, 60.5 ps ahead of the registers (``tools/logs/012-clock-tree.txt``
holds the tree builder's lines).

Setup after repair was +19.6 ps and hold +8.1 ps (estimated wires, worst
corner of each).

6 Open
======

The lead of the branch scales with the corner, because every delay of the
tree does: 65.6 ps at SS is 32.4 ps at FF. The macros' 50 ps of hold is
therefore not covered by the branch alone at FF, and hold repair pads the
macro inputs there. A lead of 60 ps at FF would take about 120 ps at SS
from the configuration path to the read address, which had 20 ps to spare
at placement.
