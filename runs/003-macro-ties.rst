.. ============================================================================
.. 003-macro-ties.rst  Tie cells per macro and a lighter macro grid
.. ============================================================================

=====================================
Run 003: Tie Cells Beside Each Macro
=====================================

1 Change
========

The macro step now gives each macro its own tie cells for its write masks
and spare data bits, so those pins are wired inside the macro's channel
(48 tie cells). The dense M5 straps over the macros went from a 1.248 um to
a 2.496 um pitch.

2 Result
========

The table below compares the congestion estimate with run 002.

.. table:: Congestion before and after

   ===================  ========  ========
   Figure               Run 002   Run 003
   ===================  ========  ========
   overflow             11,889    7,852
   crowded gcell edges  4,265     3,263
   worst crowding       170 %     141 %
   ===================  ========  ========

::

   [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill,
   up to 141% near (52.4, 30.8) um. ... most such dies close.

Setup stayed met. The crowding was still over the upper macro row.
