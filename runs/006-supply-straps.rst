.. ============================================================================
.. 006-supply-straps.rst  Wider M5 straps for the macro supply
.. ============================================================================

=================================
Run 006: Wider M5 Supply Straps
=================================

1 Cause
=======

The placed report now estimates the static IR drop: 1.5 mW in each macro,
the cells at the default activity, the supply entering at the M6 straps.
On the grid of run 005 (0.12 um M5 straps every 5.4 um) the drop was 1.02%
on VDD and 1.03% on VSS, over the lane bank's share of 0.7%. The worst
nodes were the macros, each fed by one or two M5 straps. This run also
takes the RTL as committed (16,941 cells).

2 Trials
========

Each trial below rebuilt the grid and placement and took the same estimate.
Dense straps over the macros cost M5 tracks, which the macro pin wires need.

.. table:: Grid trials

   ==========================================  ==========  ==========  ========
   Grid                                        VDD drop    VSS drop    Overflow
   ==========================================  ==========  ==========  ========
   run 005, M5 0.12 um every 5.4 um            1.02 %      1.03 %      2,670
   M5 over macros every 2.496 um               0.76 %      0.82 %      4,945
   M5 over macros every 3.040 um               0.88 %      1.04 %      3,697
   M5 0.216 um every 5.4 um                    0.68 %      0.69 %      3,488
   M5 0.216 um, M6 every 2.7 um                0.62 %      0.67 %      4,023
   ==========================================  ==========  ==========  ========

The core grid's M5 straps are now 0.216 um wide, the next width that the
kit allows above 0.12 um. That meets the share for the least overflow, with
0.02% to spare. The estimate takes the sources at the M6 straps, not at the
top's via stacks, so the sign-off figure can differ.

3 Placed result
===============

The figures below are from ``build/lane_bank/reports/summary.txt``.

.. table:: Placed lane bank

   ==============================  ==========
   Figure                          Value
   ==============================  ==========
   worst setup slack (SS)          +16.6 ps
   total negative slack            0 ps
   worst hold slack, ideal clock   -11.4 ps
   cells with taps and buffers     21,429
   standard cell area              3,191.2 um2
   utilization                     49.1 %
   overflow, crowded gcell edges   3,488, 1,996
   static IR drop, VDD and VSS     0.68 %, 0.68 %
   scan enable tree                10 levels, 86 buffers, fan-out 69 at most
   ==============================  ==========

::

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
   up to 135% near (35.3, 31.9) um. With 881 tracks over 115% and 0 gcell edges
   short of free tracks (0.2 tracks a crowded gcell), most such dies close.

4 Paths
=======

The slack is taken with ideal clocks and the macro clock pins 60 ps early,
as the tree will build them. The worst path of each kind is below.

.. table:: Worst paths at placement

   ==========================  ==================================================  ========
   Kind                        Path                                                Slack
   ==========================  ==================================================  ========
   input to macro              ``cfg_arb_prio`` to a sub-bank's ``raddr_in``        +16.6 ps
   register to register        read register to ``u_parity_check.count_q``         +33.7 ps
   input to clock gate enable  ``cfg_arb_prio`` to a queue entry's gate ``ENA``     +87.9 ps
   register to output          ``u_parity_check.err_reg`` to ``err_reg``           +109.1 ps
   macro to register           ``rdata_out`` to the sub-bank read register         +881.5 ps
   ==========================  ==================================================  ========

Three paths deserve a change in the RTL before the clock tree takes its
share:

- The read address: the configured ranks enter the eight-way pairwise
  comparison of wait count and rank, then the grant and the read address
  steering, to the macro address pins. With the macro clock 60 ps early it
  has 17 ps left. Comparing the ranks of every requestor pair in a register
  loaded from ``cfg_arb_prio`` would take the port out of this path.
- The queue entry clock gates: the grant of the arbitration decides each
  entry's load, which is the enable of its clock gate. The gate's clock
  arrives ahead of its flops by the depth of the gated branch, which this
  path loses at the clock tree.
- The parity error count: the 33-bit parity of each sub-bank read register
  and the count over eight sub-banks run through seven full-adder stages
  (about 100 ps each at SS) before ``count_q``.

5 Trial not taken
=================

The upper macro row was also tried flipped (``MX`` and ``R180``), so that
its read data pins face north. The overflow fell from 3,488 to 2,135, but
the worst setup slack fell to +5.8 ps and the VDD drop estimate rose to
1.17%, at cells in the first row above the macro band. The plan's
orientations stay. Run 011 later found the cause of most of the crowding,
so the trial would have to be repeated to mean anything.

6 Unchecked
=============

Hold is not judged before the clock tree. The estimate of IR drop uses the
default activity and sources on the M6 straps. No detailed routing was run,
so the overflow is an estimate only.
