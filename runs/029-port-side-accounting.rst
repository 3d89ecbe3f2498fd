.. ============================================================================
.. 029-port-side-accounting.rst  The top's side of the port-fed groups
.. ============================================================================

==============================================
Run 029: The Top's Side of the Port-Fed Groups
==============================================

1 Run
=====

Between run 023 (release 1.0) and run 026 (release 1.1) the top's side of
``wb_`` setup went from -46.4 ps to +67.7 ps on a 643 ps budget, and
``ld_`` and ``scan_`` moved alike; the cause was not traced. This run
traces it. Both builds were timed flat in the same way:

* release 1.1: the flat runs of ``make spread-compare`` from the release
  run of run 026 (both levels on the flow's own extraction, one SPEF for
  both corners);
* release 1.0: commit 5e6f4f4 rebuilt (lane bank and top, 4 threads), the
  top's routed database extracted with the platform's rules as the top's
  flow has done since release 1.1, and ``scripts/flat_timing.py`` of that
  commit run on both netlists with those SPEFs, in ``func`` at SS and FF.

``flow/common/flat_timing.tcl`` is the same in both commits, and
``scripts/flat_timing.py`` differs only in failing a side over its share.
The side figures here come from the flow's extraction, so they differ from
those of runs 023 and 026 (sign-off's extraction) by a few ps: 1.0 reads
-49.1 ps here against -46.4 ps in run 023, 1.1 reads 141.7 ps on 710 ps
against 134.7 ps.

2 What a side's room counts
===========================

For a lane bank input fed from a top port, ``flat_timing.tcl`` gives the top
the room ``mean + budget - late``: the lane bank's mean register clock
arrival, plus the pin's budget, less the latest arrival at the pin's loads
inside the lane bank. The arrival counts from the top port's input delay,
which is referred to the clock arrival at the reference pin of the top's
constraints. The three terms of both builds, at SS:

.. table:: ``u_lane0``, ``wb_fma1_data[32]`` and the worst pin of ``wb_`` (ps)

   ===========  ======================  =========  =========  =================  ===========
   Build        Pin                     Reference  Lane mean  Late arrival       Top's room
                                        pin, late                                on 643 ps
   ===========  ======================  =========  =========  =================  ===========
   release 1.0  ``wb_fma1_data[32]``    515.8      482.8      1048.8             77.0
   release 1.1  ``wb_fma1_data[32]``    513.2      479.6      1047.9             74.7
   release 1.0  ``wb_fma0_data[67]``    515.8      482.8      1174.9             -49.1
   release 1.1  ``wb_fma0_data[67]``    513.2      479.6      1046.4             76.2
   ===========  ======================  =========  =========  =================  ===========

The reference pin's arrival and the lane bank's mean moved by under 3.5 ps,
and ``wb_fma1_data[32]``, the worst pin of release 1.1, reads the same in
both builds. The change is in other pins: in release 1.0 the worst pin,
``wb_fma0_data[67]``, arrived 128.5 ps later at its latest and 106.8 ps
later at its earliest than in release 1.1.

3 The cells on the top's side
=============================

In release 1.1 every ``wb_`` pin is driven from its port through one input
buffer (``BUFx2``). In release 1.0, ``wb_fma0_data[67]`` of ``u_lane0``
ran through its input buffer at (97.6, 172.0) um and a hold buffer,
``hold11247``, placed at (164.2, 157.4) um in the spine, 67 um east of the
path, before it reached the lane bank's pin. Counted over every lane bank
input driven directly by a hold buffer of the top:

.. table:: Top hold buffers on lane bank inputs

   ===========  =======  =======  =========  ==================================
   Build        ``wb_``  ``ld_``  ``scan_``  Lanes
   ===========  =======  =======  =========  ==================================
   release 1.0  140      32       3          ``u_lane0`` and ``u_lane2`` only
   release 1.1  0        0        0
   ===========  =======  =======  =========  ==================================

The top's side of ``wb_`` in release 1.0 read -49.1 ps at ``u_lane0`` and
-30.2 ps at ``u_lane2``, and +69.5 and +70.9 ps at ``u_lane1`` and
``u_lane3``, which had no such buffer; in release 1.1 all four read 134.7 to
142.1 ps on 710 ps, that is 67.7 to 75.1 ps on 643 ps, the figure of the
east lanes of release 1.0. The same holds for ``ld_`` (-35.1 and -23.3 ps
in the west lanes, +71.2 and +72.4 ps in the east, on 763 ps) and
``scan_``.

So the top's side changed because of its hold repair: with the hold
budgets of release 1.0 (0 ps on these pins) the top's hold repair added
buffers on its side of 175 pins of the two west lane banks, placed where it
found room, in the spine, and the detour cost ``wb_fma0_data[67]`` 107 ps
at its earliest and 129 ps at its latest arrival. Under the -10 ps hold budgets of release 1.1 the top needs none,
and the lane bank repairs the hold of these pins on its own side: its hold
buffers rose from 3,159 to 3,889.

4 The accounting
================

``make check-flat`` counted both builds right: its figures follow the
arrivals that the layout gave. ``make budget-split`` read run 024, where the
top still carried those hold buffers, and moved ``wb_``, ``ld_`` and
``scan_`` setup to 710, 810 and 680 ps in the same step as it moved their
hold budgets to -10 ps, which took the buffers away. The rule moves a budget
only where the top's side falls short of its margin, so it does not give
the surplus back: on the budgets of release 1.1 the top keeps 134.7, 116.6
and 104.9 ps in setup on these groups, against its 20 ps margin, and the
lane bank's side 179.3, 89.6 and 252.8 ps (run 026). Both sides meet, the
budgets are handed over to the top's integration, and this release keeps
them; the per-pin budget table is unchanged. A setup budget of 643 ps on
``wb_`` and ``scan_in`` and 763 ps on ``ld_`` would leave the top 67.7 to
69.6 ps, still above its margin, and the lane bank 67, 47 and 37 ps more.

5 Not run
=========

The hold side of these groups in release 1.0 was not traced path by path;
the counts above are of hold buffers that drive a lane bank pin directly,
not of every cell on the path. The top of release 1.0 was rebuilt at 4
threads, not at the 8 of run 023.
