.. ============================================================================
.. 036-release-1.5.rst  Release 1.5, the clear in the RTL and spare cells
.. ============================================================================

=============================================================
Run 036: Release 1.5, the Clear in the RTL and Spare Cells
=============================================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
c597a9c, with ``build/`` linked to an empty folder, took 68.9 minutes.
It built both levels from synthesis to GDS with the spare cells, ran the
sign-off command on ``lane_bank`` and ``vrf`` with ``--record``, and the
seven project checks, the spare check among them. ``signoff run
signoff/NAME.toml --release`` followed for both levels, then ``make
handoff`` and ``make check-faults``. The testbench and reference model
equal the locked copies, which hold release 1.4's patched testbench (the
lock check passes in all four runs).

.. table:: Stage times (minutes)

   =============================  =======
   Stage                          Minutes
   =============================  =======
   lane bank flow, views and GDS  2.8
   lane bank sign-off             24.4
   top flow and GDS               4.8
   top sign-off                   31.0
   project checks                 5.7
   total                          68.9
   =============================  =======

2 Verdicts
==========

::

   SIGNOFF PASS lane_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_flat, check_scan, check_targets, check_ir-standin, check_ir,
   check_landing, check_spares: pass

2.1 Release runs
----------------

``signoff run signoff/NAME.toml --release`` then gave:

::

   SIGNOFF PASS lane_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 25.6 and 28.9 minutes. The record check compares with the figures that
this run recorded (``runs/signoff.csv``). ``make handoff`` wrote 20 views
into ``build/handoff/`` in 9 s. From the start of ``make signoff-timed``
to the end of the hand-off the run took 123.6 minutes. ``make
check-faults`` on this build then gave ``13 passed, 0 failed`` in 6.3
minutes: each project check fails on its damaged input and passes on the
good one, the new case 13 (the spare check on a top DEF with group 0
removed) included. The spare check was also seen to fail, outside
``make check-faults``, on a tie net given 13 loads, a spare flop moved
onto a gated clock net and a spare left PLACED.

The stage time script counted the spare check's two level lines as
stages (0.1 minutes, added to the checks above); the check now prints them
apart from the stage names.

2.2 Outline and pins against release 1.4
----------------------------------------

The hand-off files of this run were compared with those of release 1.4
(run 035), with the line naming the generator and its source's checksum
left out of the generated lists:

::

   same as 1.4: lane_bank.lef
   same as 1.4: vrf_pins_north.csv
   same as 1.4: vrf_pins_south.csv
   same as 1.4: vrf_pins_west.csv
   same as 1.4: lane_bank_pin_budgets.csv

The lane bank's abstract is byte for byte release 1.4's, so its outline,
pin shapes and pin order are unchanged, and so are the per-pin budgets
and the top's pin order lists on all three edges.

3 Spare cells
=============

The spare stage of each level placed the groups below, and the spare check
of ``make checks`` measured them on the final DEF of each sign-off run.

::

   lane_bank: 22 full and 0 logic groups (plan 22 and 0), 528 cells, 52.0 um2
   worst reach                               19.30 um at (0.567, 35.775) in ROW_130_28, bound 20 um
   largest tie fanout                           11    on spare_9_tie_0, bound 12
   flops by clock                           clk 44
   spares: PASS
   vrf: 21 full and 37 logic groups (plan 21 and 37), 1318 cells, 110.0 um2
   worst reach                               18.50 um at (311.877, 82.755) in ROW_306, bound 20 um
   worst full-group reach in unit regions    18.33 um at (160.839, 82.755) in ROW_306, bound 20 um
   largest tie fanout                           11    on spare_6_tie_0, bound 12
   flops by clock                           clk 33, pclk 9
   spares: PASS

.. table:: Spare figures against the plan (Implementation Plan, section 10)

   =========================================  =================  =================
   Figure                                     Plan               Measured
   =========================================  =================  =================
   lane bank groups                           22 full            22 full
   top groups                                 21 full, 37 logic  21 full, 37 logic
   cells of a full and a logic group          24, 22             24, 22
   lane bank spare area                       about 52 um2       52.0 um2
   top spare area                             about 110 um2      110.0 um2
   worst reach to a group, lane bank          20 um              19.30 um
   worst reach to a group, top                20 um              18.50 um
   worst reach to a full group, unit regions  20 um              18.33 um
   inputs on one tie cell                     12                 11
   lane bank utilization                      at most 53%        51.9%
   =========================================  =================  =================

The first development placement tiled each standard-cell rectangle and
skipped rectangles whose corners and edge midpoints were already within
reach. The spare check then found a site of the channel's west mouth
20.4 um from its nearest group and one of the crossing 22.7 um from its
nearest full group, both between tiles where blockages had pushed groups
off their centres. The placer now probes every row centre each micron and
gives any probe out of reach a group of its own; the top needed five such
groups and the lane bank none.

The lane bank is the only level with a utilization bound. Its spares take
52.0 um2, 0.45% of the core, and the routed utilization is 51.9%
against release 1.4's 51.4%; the rest of the growth is hold buffers.

4 Timing
========

.. table:: Before and after, release 1.4 (run 035) and release 1.5

   ======================================  ==============================  ==============================
   Figure                                  Release 1.4 (run 035)           Release 1.5
   ======================================  ==============================  ==============================
   synthesized cells, lane bank / top      17,007 / 9,202                  17,007 / 9,282
   placed cells, lane bank / top           22,470 / 19,695                 23,210 / 21,522
   cell area, lane bank / top (um2)        3,425.1 / 2,401.8               3,481.4 / 2,546.2
   lane bank utilization                   51.4%                           51.9%
   lane bank setup (SS) / hold (FF)        +44.0 / +7.0 ps                 +43.8 / +7.5 ps
   top setup (SS) / hold (FF)              +37.4 / +8.1 ps                 +158.0 / +9.8 ps
   top hold at SS                          n/a                             +26.0 ps
   flat setup (SS) / hold (FF)             +37.2 / +7.0 ps                 +123.7 / +7.5 ps
   least room, top's side                  6.2 ps (error report hold, SS)  11.8 ps (operand hold, FF)
   least room, lane bank's side            11.7 ps (operand hold, FF)      5.7 ps (permute write hold, FF)
   error report hold, top's side, SS / FF  6.2 / 17.1 ps                   15.5 / 14.9 ps
   port register spread, SS / FF           15.2 / 19.3 ps                  27.0 / 18.0 ps
   hold buffers, lane bank / top           610 / 1,277 (1.3: 1,273)        777 / 1,662
   top power (TT, lane banks at 60 mW)     257.11 mW                       257.30 mW
   lane bank power (TT)                    134.71 mW                       134.76 mW
   lane bank drop, command, VDD / VSS      0.6414 / 0.6316%                0.6414 / 0.6316%
   lane bank drop, own check, VDD / VSS    0.339 / 0.318%                  0.294 / 0.340%
   top drop, command, VDD / VSS            1.416 / 1.515%                  1.426 / 1.497%
   summed drop, VDD / VSS                  1.754 / 1.834%                  1.720 / 1.837%
   ======================================  ==============================  ==============================

The top's worst setup path is again the error record's crossing into
``ERR_COUNT`` (``u_err_send.rec_count[0]`` to ``u_apb_regs.err_count[17]``,
bounded at 1,176 ps), now at +158.0 ps against +37.4 ps for release 1.4's
ECO top and +118.9 ps for release 1.3: the clear is synthesized with the
rest of the block, and repair may size every cell on the path. Its worst
hold path at FF is within the permute (``u_permute.g_input[1].dest_q[3]``
to ``g_result[1].dest_q[3]``, +9.8 ps). The lane bank's worst setup path
ends at a write port clock gate enable (``perm_wr_valid``, +43.8 ps).

Flat timing passes in all four runs with both sides of every lane bank
crossing within its share. The top's side of the ``err_``/``inj_`` hold
crossings has 15.5 ps at SS and 14.9 ps at FF, where release 1.4 kept
6.2 ps at SS, and no group of the top's side has less than the plan's
10 ps (least 11.8 ps, ``opnd_`` hold at FF). The lane bank's side of
``perm_wr_`` hold at FF fell to 5.7 ps (release 1.4: 16.3 ps); the check
asks 0 ps there, and the lane bank's own hold repair owns it. The port
register spread rose to 27.0 ps at SS (limit 30 ps), since the spares and
the placement moved the port registers' leaves; it passes with 3 ps of
room.

The hold buffer count rose at both levels: the lane bank's trim removed 520
of 1,267 buffers and mended 31 endpoints (release 1.3: 657 removed, 2
mended), and the top's trim removed 153 of 1,514 and mended 301 (release
1.3: 60 of 1,178, 155 mended), a part of which are the holds that the
earlier lane bank outputs of section 1 call for. No target bounds the
count.

5 Power and drop
================

The top's power counts the four lane banks at 60 mW each. ``make
check-ir`` gave:

::

   rail    lane bank      top      sum   limit  verdict     bound  lane cmd
   VDD        0.294%   1.426%   1.720%   2.50%  pass       2.067%   0.6414%
   VSS        0.340%   1.497%   1.837%   2.50%  pass       2.129%   0.6316%

The spares draw only their leakage and the clock of their flops. No drop
moved by more than 0.05 points, the largest being the lane bank's own
check on VDD (0.339% to 0.294%), whose instance powers follow the new
placement.

6 Function and mutants
======================

The testbench passes all twelve runs of both builds on the RTL, now with
the clear in ``rtl/``, and the sustained workload gives 8 reads, 4 writes
and 1 permute a cycle. The sign-off mutants of this run are those of the
release draw.

The release draw of the top is the draw of release 1.4's patched RTL: the
same 50 mutants, the same verdicts, 27 of 30 and 20 of 20 caught, with the
three survivors of the base configuration (Implementation Plan, section
7.4). None fell in the ``ERR_COUNT`` logic (``count_clear``,
``count_base``, ``count_sum``, the ``err_count`` register and its read), so
three further draws were run outside the release, with ``signoff run
signoff/vrf.toml --only mutants --seed N`` on commit 501c67c, whose RTL,
testbench and model are this run's:

.. table:: Draws of the top's mutants

   =======  ==========  ==========  =====================  ===================  ======================
   Draw     All (bar    Control     In ``vrf_apb_regs``    In ``ERR_COUNT``     Survivors
            26 of 30)   (14 of 20)  (all caught)           logic
   =======  ==========  ==========  =====================  ===================  ======================
   release  27          20          4                      0                    3, 4, 9
   seed 24  29          19          2                      0                    9, 108
   seed 25  28          20          2                      0                    5, 8
   seed 26  25          19          2                      0                    3, 6, 11, 19, 20, 100
   =======  ==========  ==========  =====================  ===================  ======================

No draw put a mutant in the ``ERR_COUNT`` logic, so its cover still rests on
the directed checks of the testbench (Design Review, findings 17 to 25). The
seed 26 draw falls under the bar of 26. Its survivors lie outside the
change: the lost reset of the 6-bit report count in ``vrf_err_combine``
(3), a macro read bit (6), one bit of the error record accumulator in
``vrf_err_send`` (11), a clock gate enable inverted (19), one bit of the
lane's injection record (20) and the configuration receiver's copy flag
(100). They were not analysed further and have no better test: ``tb/`` is
locked, so a test would go in as an extra bench, which a release does not
count. They are listed as open.

7 Pictures
==========

``runs/lane_bank_routed.png`` and ``runs/vrf_routed.png`` are this run's
routed layouts with each spare group drawn as a box (M8 in the lane bank,
M9 in the top), from ``make lane_bank`` and ``make vrf``.

8 Not run or unchecked
======================

* No metal-only fix has used the spares yet; the method of the
  Implementation Plan, section 10.7 runs first in release 1.6.
* The ECO stage (``make eco``) was not run; its sweep now skips spares.
* The seed 26 survivors above have no better test.
* Hold buffer counts rose against release 1.3 (section 4); no target
  bounds them.

9 CI
====

``.ci/run`` on a clean checkout of commit 98f3b0b, with ``HOME`` unset and
8 threads, on an otherwise idle machine, passed in 1,640 s (27.3 minutes):
testbench 58 s, documents 30 s, sign-off function of ``vrf`` 400 s and of
``lane_bank`` 499 s, the lane bank flow 296 s and the top's 357 s. Commit
98f3b0b differs from the released design only in the spare check's print.
