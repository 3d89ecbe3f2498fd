.. ============================================================================
.. 011-tie-cells-kept.rst  Macro tie cells kept from repair, denser M5
.. ============================================================================

==========================================
Run 011: Macro Tie Cells Kept From Repair
==========================================

1 Cause
=======

Run 006 left 1,153 tie cells in the placed block, where the macro step had
made 48. Timing-driven placement gives every tied pin a tie cell of its own,
so each of the 1,104 write-mask pins got a cell in the first row above the
macro band and a wire down its pin channel. These wires were most of the
vertical crowding over the upper macro row, which runs 002 to 005 had
treated with wider channels and fewer straps.

2 Fix
=====

The macro step now marks each macro's tie cells and tie nets dont-touch
once they are wired, so placement and repair leave one tie cell each way per
macro, beside its channel. With the room this freed, the core grid's M5
straps were made twice as dense (0.216 um every 2.7 um), which also lowers
the drop in the rows above the macros. The table below compares the placed
figures with run 006.

.. table:: Before and after

   ==============================  ============  ============
   Figure                          Run 006       Run 011
   ==============================  ============  ============
   tie cells                       1,153         49
   cells with taps and buffers     21,429        20,372
   standard cell area              3,191.2 um2   3,142.9 um2
   utilization                     49.1 %        48.6 %
   overflow                        3,488         729
   crowded gcell edges             1,996         566
   worst crowding warning          135 %         none
   static IR drop, VDD             0.68 %        0.41 %
   static IR drop, VSS             0.69 %        0.40 %
   worst setup slack               +16.6 ps      +9.2 ps
   worst hold slack, ideal clock   -11.4 ps      -11.0 ps
   ==============================  ============  ============

The grid was chosen from these trials on the kept tie cells:

.. table:: Grid trials with the tie cells kept

   ==========================================  ==========  ==========  ========
   Grid                                        VDD drop    VSS drop    Overflow
   ==========================================  ==========  ==========  ========
   M5 0.216 um every 5.4 um (run 006)          0.68 %      0.77 %      79
   same, M5 over macros every 2.496 um         0.70 %      0.83 %      214
   same, M5 over macros every 1.248 um         0.70 %      0.83 %      1,035
   same, M6 every 2.7 um                       0.65 %      0.70 %      514
   M5 0.12 um every 2.7 um                     0.53 %      0.53 %      463
   M5 0.216 um every 2.7 um                    0.41 %      0.40 %      729
   ==========================================  ==========  ==========  ========

Once the tie wires were gone the worst drop lay in the rows just above the
macro band, not at the macros, so straps over the macros alone did not help.

3 Paths
=======

The worst path is now the parity error count, from a sub-bank read register
through seven full-adder stages and the count logic to
``u_parity_check.count_q`` (+9.2 ps). An ``INVx1`` in it drives 15.7 fF with
a slew of 197 ps, which timing repair after the clock tree can size. The
read address from ``cfg_arb_prio`` to the macros has +20.0 ps and the queue
entry clock gate enables +86.4 ps. Run 006 gives the changes that the RTL
could make on these paths.

4 Checks
========

``make lane_bank-check`` passes in both modes, the placed netlist is still
equivalent to the RTL (31 s), and the early sign-off with the trial
configuration of run 010 passes its five checks on the new DEF (115 s).
The picture in ``runs/lane_bank_placed.png`` is of this run.
