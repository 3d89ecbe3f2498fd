.. ============================================================================
.. 005-macro-grid.rst  Macro supply from the core straps alone
.. ============================================================================

======================================
Run 005: No Extra Straps Over Macros
======================================

1 Change
========

The macro grid no longer adds M5 straps. The core grid's M5 straps (5.4 um
pitch) cross every macro and are joined to each M4 supply stripe they cross,
and the M6 straps above join them. M5 is the only vertical layer over the
macros, and their pin wires need it.

2 Result
========

The table below compares the congestion estimate with run 004.

.. table:: Congestion before and after

   ===================  ========  ========
   Figure               Run 004   Run 005
   ===================  ========  ========
   overflow             5,138     2,910
   crowded gcell edges  2,628     1,767
   ===================  ========  ========

``check_power_grid`` finds every shape of VDD and VSS connected, every macro
included. The static IR drop was not analyzed in this run. Run 006 measured
it on the same grid at 1.02%, over the limit of 0.7%, and widened the
straps.
