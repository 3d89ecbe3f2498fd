.. ============================================================================
.. 004-wider-channels.rst  Pin channels of 8.1 um
.. ============================================================================

=================================
Run 004: Wider Macro Pin Channels
=================================

1 Change
========

The pin channels went from 7.02 um (130 sites) to 8.10 um (150 sites).
Each channel carries the pins of four macros, and the wires of the lower
pair pass through the upper pair's channel. The south-east region for the
queues, arbiters and permute registers shrank from about 29 um to 23.3 um
in width.

2 Result
========

The table below compares the congestion estimate with run 003.

.. table:: Congestion before and after

   ===================  ========  ========
   Figure               Run 003   Run 004
   ===================  ========  ========
   overflow             7,852     5,138
   crowded gcell edges  3,263     2,628
   worst crowding       141 %     136 %
   ===================  ========  ========

Setup stayed met, and the south-east region still held its logic at the
placement density.
