.. ============================================================================
.. 017-project-checks.rst  Project checks on the signed-off layouts
.. ============================================================================

==========================================
Run 017: Project Checks on Final Layouts
==========================================

1 Run
=====

``make check-flat``, ``make check-targets`` and ``make check-scan`` were run
on the final netlists, DEF files and extracted parasitics that the whole
sign-off runs of the lane bank (run 014) and the top (run 016) wrote under
``build/signoff``. ``make check-ir`` was not run as a pass, because both
levels' drops are open (signoff/pending).

2 Flat timing
=============

Flat timing read the top's netlist with four copies of the lane bank's, the
top's parasitics and each copy's parasitics by instance path. All four runs
pass. Before the top's tree was balanced against the routed lane bank views,
the same check had failed with the top's registers about 200 ps late (hold
-253 ps at SS).

.. table:: Flat timing, worst slack (ps)

   ======  ======  =====  =====  ==============  =============
   Mode    Corner  Setup  Hold   Boundary setup  Boundary hold
   ======  ======  =====  =====  ==============  =============
   func    SS      146.7  12.7   166.8           12.7
   func    FF      343.1  7.0    343.1           14.7
   shift   SS      146.7  12.7   5675.4          12.7
   shift   FF      626.0  7.0    5812.1          14.7
   ======  ======  =====  =====  ==============  =============

3 Targets and scan
==================

Lane bank utilization is 53.4 %, both channels are 11.592 um, the SLVT share
is 5.9 % in the lane bank and 0 % at the top, and every chain holds at most
528 flops of one clock. Every one of the 45 chains shifts through both
levels. The clock spread at port registers fails at SS:

::

   shift SS clk port register spread         47.4 ps  at most 30.0 ps        FAIL
   FAULT: shift SS clk: u_cfg_receive.copy_arb_prio[22]$_DFF_P_ (top) arrives +47.4 ps from the mean

The other 2,004 top port registers lie within 24 ps of the mean and every
lane bank port register within 11 ps. The one late register drives the lane
banks' configuration inputs from the west strip, and is listed in
signoff/pending. At FF the spread is 28.0 ps.
