.. ============================================================================
.. 039-release-1.7.rst  Release 1.7, one layout at 850 and 950 MHz
.. ============================================================================

=============================================================
Run 039: Release 1.7, One Layout at 850 and 950 MHz
=============================================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=14`` on a clean clone of commit
d2398f0, with ``build/`` linked to an empty folder, took 114.6 minutes. It
built both levels from synthesis to GDS at 950 MHz, ran the sign-off command
with ``--record`` on ``lane_bank``, ``vrf``, ``lane_bank_950`` and
``vrf_950``, and the eight project checks at both grades. ``signoff run
signoff/NAME.toml --release`` followed for the four configurations. ``tb/``
and the reference model equal the locked copies, which hold release 1.6's
testbench and model (the lock check passes in every run).

.. table:: Stage times (minutes)

   =============================  =======
   Stage                          Minutes
   =============================  =======
   lane bank flow, views and GDS  3.3
   ``lane_bank`` sign-off         23.2
   top flow and GDS               7.0
   ``vrf`` sign-off               28.1
   ``lane_bank_950`` sign-off     21.7
   ``vrf_950`` sign-off           23.1
   project checks, both grades    7.3
   total                          114.6
   =============================  =======

The routed DEF files of both levels are byte for byte those of the third
development build (run 038).

2 Verdicts
==========

::

   SIGNOFF PASS lane_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane_bank_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Within ``make signoff`` the project checks of commit d2398f0 failed on flat
timing and the target check at both grades:

::

   check_flat_850           fail (exit 2)
   check_targets_850        fail (exit 2)
   check_flat_950           fail (exit 2)
   check_targets_950        fail (exit 2)

The reader of the lane bank's constraints that flat timing imports
(``scripts/pin_budgets.py``) could not parse ``constraints/grade.sdc``
(``no closing '}'``), and the target check reads flat timing's clock
arrivals. The development runs of run 038 had used a corrected reader that
was not yet committed. Commit 2c3c004 corrects it, and the eight checks were
run again at both grades from a clean clone of that commit on the same
build, with no design file changed:

::

   check flat, scan, targets, ir-standin, ir, landing, spares, reset at 850 MHz: pass
   check flat, scan, targets, ir-standin, ir, landing, spares, reset at 950 MHz: pass

2.1 Release runs
----------------

``signoff run signoff/NAME.toml --release -j 14`` then gave:

::

   SIGNOFF PASS lane_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lane_bank_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 20.9, 21.2, 18.5 and 20.6 minutes. The record check compares with the
figures that this run recorded (``runs/signoff.csv``). From the start of
``make signoff-timed`` to the end of the four release runs the run took
195.8 minutes. The release script's own ``make check-faults`` at commit
d2398f0 then failed on the reader fault of section 2, as expected.

2.2 Fault cases and hand-off
----------------------------

``make check-faults`` from the clean clone of commit 2c3c004 on this build
passed 13 of its 14 cases: the target check's case swapped the first 40% of
the lane bank's cells to SLVT, which held no flop or clock buffer, so the
new rule on SLVT clock cells did not fire and its phrase was missing.
Commit 0a70544 draws the swapped cells evenly over the list, and from a
clean clone of it ``make check-faults`` gave ``14 passed, 0 failed`` in 7.6
minutes. ``make handoff`` from the same clone wrote 32 files in 21 s: one
GDS, LEF and netlist of each level, the pin order lists, and for each grade
the lane bank's timing views, the parasitics of both corners, the four
constraint files with the grade's values written in and the pin budget
table. It found the 950 MHz runs' netlists equal to the 850 MHz runs', the
parasitics equal but for their date line, and the timing views equal but
for the SS view's minimum period (1,170.3 ps at 850 MHz, 1,052.0 ps at
950 MHz).

3 The 950 MHz closure
=====================

Run 038 holds the trial and the development builds. The paths that limited
950 MHz at the trial and what fixed each are:

.. table:: Paths that limited the trial, and their fixes

   ===========================================  ============  ==========================================  ============
   Path                                         Trial         Fix                                         Release
   ===========================================  ============  ==========================================  ============
   ``ld_valid`` to the writer's clock gate      -12.8 ps      budget moved 72 ps toward the lane bank     +43.6 ps
   ``perm_wr_valid`` to the writer's gate       +4.2 ps       budget moved 40 ps                          +22.5 ps
   ``rst_n`` to a macro write address           +20.8 ps      budget moved 30 ps                          +47.1 ps
   ``sched_valid`` to a queue entry's gate      +22.4 ps      budget moved 30 ps                          +30.6 ps
   top's side of ``cfg_`` (release 1.6 delay)   -15 ps est.   top repaired against the setup budget       +87.4 ps
   top trim stage                               stopped       incremental routes of changed nets only     closed
   top's drop on VSS at 950 MHz                 1.84%         second M6 pair along each channel           1.44%
   ===========================================  ============  ==========================================  ============

The lane bank's figures are its side at SS in the sign-off command's
timing; the top's side of ``cfg_`` is from flat timing's budget split. No
RTL change was needed: every class closed by budgets, repair, Vt and the
grid.

4 Timing
========

.. table:: Timing at both grades beside release 1.5 (run 036) (ps)

   ======================================  =================  ======================  =================
   Figure                                  Release 1.5, 850   Release 1.7, 850        Release 1.7, 950
   ======================================  =================  ======================  =================
   lane bank setup (SS) / hold (FF)        +43.8 / +7.5       +54.5 / +6.6            +22.5 / +6.6
   lane bank hold (SS)                     +18.6              +23.0                   +23.0
   top setup (SS) / hold (FF)              +158.0 / +9.8      +201.9 / +7.1           +77.9 / +7.1
   top hold (SS)                           +26.0              +25.3                   +25.3
   flat setup (SS) / hold (FF)             +123.7 / +7.5      +208.6 / +6.6           +84.6 / +6.6
   least room, top's side                  11.8               12.5 (``wb_`` hold)     12.5
   least room, lane bank's side            5.7                10.7 (``scan_out``)     10.7
   port register spread, SS / FF           27.0 / 18.0        22.6 / 18.7             22.6 / 18.7
   ======================================  =================  ======================  =================

Every boundary group keeps both sides within its share in all four
placements, both corners and both modes at both grades (104 rows, none
over). The least room at SS setup on the lane bank's side is 27.4 ps
(``err_``/``inj_`` at 950 MHz). The reset check (Design Review, finding 57)
gives ``presetn`` 551.7 ps within the bound at 950 MHz (675.7 at 850) and
9,437.9 ps within the ``pclk`` period.

5 Cells, Vt and hold buffers
============================

.. table:: Cells and Vt

   ======================================  ==============  ==============
   Figure                                  Lane bank       Top
   ======================================  ==============  ==============
   synthesized cells                       16,926          9,040
   placed cells                            22,943          20,817
   SLVT share                              8.6%            0.2%
   SLVT flops, clock gates, clock buffers  0               0
   leakage at TT (SLVT cells / LVT cells)  22.7 / 24.5 uW  0.5 / 24.0 uW
   hold buffers (release 1.5)              914 (777)       1,366 (1,662)
   longest scan chain                      468 flops       528 flops
   utilization                             51.9%           n/a
   ======================================  ==============  ==============

The lane bank's hold buffers are over the plan's bound of 855 (section
12.6): 765 of them hold the writer port registers' data inputs against
their -10 ps hold budget, where release 1.5 had 636. The trial, whose
repair could make those registers SLVT, had 729 in all. The bound is left
missed and listed.

6 Power and drop
================

.. table:: Power and drop at both grades

   ======================================  =================  =================
   Figure                                  850 MHz            950 MHz
   ======================================  =================  =================
   lane bank power (TT, model macros)      134.66 mW          150.15 mW
   lane bank's own cells                   20.6 mW            23.0 mW
   lane bank counted by the top            60 mW limit        68 mW limit
   top power (lane banks as counted)       258.18 mW          292.33 mW
   lane bank drop, command, VDD / VSS      0.64 / 0.63%       0.71 / 0.70%
   lane bank drop, own check, VDD / VSS    0.339 / 0.334%     0.379 / 0.372%
   top drop, command, VDD / VSS            1.35 / 1.28%       1.52 / 1.44%
   summed drop, VDD / VSS                  1.688 / 1.610%     1.896 / 1.814%
   ======================================  =================  =================

The lane bank's own cells draw 20.6 mW at 850 MHz against the 24.0 mW that
the top's 60 mW leaves them, and 23.0 mW at 950 MHz against 26.8 mW. The
project's own drop of the top at 950 MHz reads 1.710% on VDD against
1.75%, beside the sign-off command's 1.52%.

7 Pictures
==========

``runs/vrf_routed.png`` and ``runs/lane_bank_routed.png`` show the routed
levels of this run, and ``runs/vrf_placed.png``, ``runs/lane_bank_placed.png``
and ``runs/lane_bank_grid.png`` the placed levels and the lane bank's grid.

8 Not run or unchecked
======================

* The project checks of ``make signoff`` failed at commit d2398f0 on a
  script fault and were run again from commit 2c3c004 on the same build
  (section 2).
* Global routing of the top ends with 1,474 tracks of overflow at the
  crossing of the spine and the channel, which detailed routing closes.
* The lane bank's hold buffer count is over the plan's bound (section 5).
* No metal-only fix was made, so the plan's rule that a fix is signed off
  at both grades (Design Review, finding 77) has not been exercised.
* No timed simulation of ``presetn`` was run; finding 57 rests on the reset
  check.

9 CI
====

CI (``.ci/run``) on a clean checkout of commit 5214e6a, with ``HOME`` unset
and 8 threads, on an otherwise idle machine, passed in 1,136 s (18.9
minutes), its nine steps side by side: the lane bank flow 293 s, the top
flow 448 s, the function sign-off of ``lane_bank`` 973 s and of ``vrf``
843 s (started once the lane bank flow freed its cores), the testbench
84 s, and the lock and design checks of both 950 MHz configurations and
the compare of the budget files in seconds. A first CI run on commit
0a2eb44 failed in the top flow step: the early sign-off of the 850 MHz top
read the lane bank's 850 MHz SS view, which the step did not build, and
commit 5214e6a builds all three.
