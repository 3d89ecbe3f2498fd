.. ============================================================================
.. 037-release-1.6.rst  Release 1.6, the OVF bits as a metal-only fix
.. ============================================================================

=============================================================
Run 037: Release 1.6, the OVF Bits as a Metal-Only Fix
=============================================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=10`` on a clean clone of commit
16714e4, with ``build/`` linked to an empty folder, took 88.9 minutes.
It built release 1.5 at both levels from synthesis to GDS, then the fix's
top on release 1.5's routed top (``make eco``), ran the sign-off command on
``lane_bank``, ``vrf`` and ``vrf_eco`` with ``--record``, and the seven
project checks on both tops. ``signoff run signoff/NAME.toml --release``
followed for the three configurations, then ``make handoff``, ``make
handoff-1.5``, ``make eco-layers`` and ``make check-faults``. ``tb/`` and the
reference model equal the locked copies, and the release 1.6 testbench and
model are those of the patch series in ``eco/``.

.. table:: Stage times (minutes)

   =============================  =======
   Stage                          Minutes
   =============================  =======
   lane bank flow, views and GDS  3.3
   lane bank sign-off             21.4
   top flow and GDS               6.1
   top sign-off                   27.4
   fix flow (``make eco``)        1.0
   fix sign-off (``vrf_eco``)     21.9
   project checks, both tops      7.4
   total                          88.9
   =============================  =======

Release 1.5 rebuilt unchanged: the base top's final DEF and netlist and the
lane bank's final DEF are byte for byte those of run 036, and the lane bank
and top sign-off figures equal run 036's.

2 Verdicts
==========

::

   SIGNOFF PASS lane_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vrf_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_flat, check_scan, check_targets, check_ir-standin, check_ir,
   check_landing, check_spares: pass on release 1.5's top and on the fix's top

2.1 Release runs
----------------

``signoff run signoff/NAME.toml --release`` then gave:

::

   SIGNOFF PASS lane_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vrf_eco: 31 passed; not applicable: antenna, rebuilt, faults

The three runs took 15.8, 18.0 and 19.2 minutes at ``-j 10``. The record check of each
compares with the figures that ``make signoff`` had just recorded (19, 20
and 20 items pass). ``make handoff`` wrote 20 views into ``build/handoff/``
in 5 s, with the top's from the fix, and ``make handoff-1.5`` wrote release
1.5's into ``build/handoff_1.5/``. From the start of ``make signoff-timed``
to the end of the hand-off the run took 142.0 minutes.

Against release 1.5's hand-off (run 036), with the lines that name the
generator left out, the lane bank's LEF, Liberty, netlist, constraints and
pin budgets and the top's pin order lists are equal. The top's GDS,
netlist, parasitics and constraints differ, as the fix changes them. Both
levels' parasitics differ in their date line alone. ``make handoff-1.5``
gives release 1.5's views again: its netlist and constraints equal run
036's, its parasitics differ in the date line alone, and its GDS has the same instances and no layer that differs from run 036's (``scripts/gds_compare.py``, 50 layers).
``make check-faults`` then passed its thirteen cases in 4.6 minutes, and
``make eco-layers`` is section 3.4.

3 The fix
=========

3.1 Change and review
---------------------

The change (Interface Specification, section 5.6.2) was written into the
specification first. A reader given only the requirements and the revised
text then found 16 faults (Design Review, findings 42 to 57), and the text
was revised for each. The RTL part of the patch had been drafted before
that review, from the change as first stated. The review asked for no
change of behaviour, and the RTL part was not changed by it. Every finding
but the editorial ones (55, 56) and 57 (``presetn`` falling just before an
edge, which needs a timed simulation) is covered by a check of the patched
testbench that passes in ``make eco-test``.

The series in ``eco/`` holds two patches. The first changes only the
testbench (section 6.1). The second holds the RTL, the reference model and
the testbench for ``OVF``. Its checks run inside ``+test=apb``, after a
reset of both domains, because the sign-off command allows at most twelve
bench runs.

3.2 Binding
-----------

The netlist compare of the release's synthesis with the patched one found
one changed register (``u_apb_regs.err_irq``), two new registers
(``err_ovf`` and ``irq_enable[3]``) and one changed output
(``apb_prdata[3]``). ``make eco-binding`` found the boundary nets in release
1.5's routed netlist by function, checked the edited logic against the
patched RTL on 4,096 vectors, and bound the new gates as below
(``build/eco/binding.csv``). Reach is the distance to the farthest cell that
reads the spare's output.

.. table:: Binding table of run 037

   =================  ===========  =====  ============================================================================  ========
   Term               Spare        Group  Nets connected                                                                Reach um
   =================  ===========  =====  ============================================================================  ========
   ``ovf_clear_n``    ``nand2_0``  49     A _09636_, B net26, Y eco_ovf_clear_n                                         1.3
   ``ovf``            ``inv_0``    49     A eco_ovf_qn, Y eco_ovf                                                       18.0
   ``ovf_keep_n``     ``aoi22_0``  49     A1 eco_ovf, A2 eco_ovf_clear_n, B1 _09206_, B2 _09329_, Y eco_ovf_keep_n      0.9
   ``ovf_next``       ``nor2_0``   49     A eco_ovf_keep_n, B net9142, Y eco_ovf_next                                   1.8
   ``err_ovf``        ``flop_1``   49     D eco_ovf_next, QN eco_ovf_qn                                                 2.2
   ``enable3_set_n``  ``nand2_0``  56     A _02994_, B _09156_, Y eco_enable3_set_n                                     0.4
   ``enable3_set``    ``nor2_0``   56     A net9142, B eco_enable3_set_n, Y eco_enable3_set                             2.1
   ``enable3``        ``inv_0``    56     A eco_enable3_qn, Y eco_enable3                                               2.5
   ``enable3_next``   ``ao22_0``   56     A1 eco_enable3_set, A2 net26, B1 _09194_, B2 eco_enable3, Y eco_enable3_next  0.3
   ``irq_enable[3]``  ``flop_1``   56     D eco_enable3_next, QN eco_enable3_qn                                         17.5
   ``irq_ovf``        ``nor2_1``   49     A eco_ovf_qn, B eco_enable3_qn, Y eco_irq_ovf                                 2.3
   ``irq_next``       ``ao22_0``   49     A1 eco_irq_ovf, A2 net8798, B1 _09690_, B2 _09690_, Y eco_irq_next            22.2
   ``read_ovf``       ``ao22_1``   56     A1 _02999_, A2 eco_ovf, B1 _02994_, B2 eco_enable3, Y eco_read_ovf            1.8
   ``read_bit3_n``    ``nor2_1``   56     A net2240, B eco_read_ovf, Y eco_read_bit3_n                                  0.4
   ``read_bit3``      ``inv_1``    56     A eco_read_bit3_n, Y eco_read_bit3                                            2.2
   =================  ===========  =====  ============================================================================  ========

The boundary nets carry these terms: ``_09636_`` the write decode of
``ERR_STATUS``, ``net26`` ``pwdata[3]`` behind its input buffer, ``_09206_`` the
record's take, ``_09329_`` the carry out of the count's adder after the clear,
``net9142`` the inverted APB reset and ``net8798`` the APB reset, ``_02994_`` and
``_02999_`` the read decodes of words 5 and 1, ``_09156_`` a valid write,
``_09194_`` the reset ANDed with no write to ``IRQ_ENABLE``, ``_09690_`` the
release's D net of ``err_irq`` and ``net2240`` the release's ``apb_prdata[3]``
term. Two pins of the release moved: D of ``u_apb_regs.err_irq`` to
``eco_irq_next`` (22.2 um) and A of the output buffer ``output2240`` to
``eco_read_bit3`` (2.2 um).

3.3 Targets and the frozen check
--------------------------------

The goals were committed (346569d) before the first sign-off run of the
fix, from the binding table (Implementation Plan, section 11.3). The layout
stage had run twice in development before that commit, the first time
stopped by a dont_touch error.

.. table:: Goals of the fix

   ==============  =====  ========
   Figure          Bound  Run 037
   ==============  =====  ========
   cells_added     0      0
   cells_removed   0      0
   cells_moved     0      0
   cells_resized   0      0
   nets_rerouted   105    35
   ==============  =====  ========

The ``[frozen]`` table starts at release 1.5's final DEF and keeps the
ports, pins, pin order, outline, clock tree, placement and base layers,
with nothing under ``except``. The frozen check passed its seven items,
and the goals check its eight (the five above and the three throughput
goals).

The 35 rerouted nets are the 15 new nets and 20 nets of the release whose
pins changed. The router moved no neighbour (``scripts/eco_rerouted.py``
against release 1.5's DEF). The layout stage routed them in one call of the
router with no violation left.

3.4 Masks
---------

``make eco-layers`` compared the two GDS files layer by layer:

::

   layer    name          XOR um2  result
   20/0     M2 drawing     0.8985  differs (geometry)
   21/0     V1 drawing     0.0366  differs (geometry)
   25/0     V2 drawing     0.0797  differs (geometry)
   30/0     M3 drawing     1.5378  differs (geometry)
   35/0     V3 drawing     0.0428  differs (geometry)
   40/0     M4 drawing     1.5753  differs (geometry)
   45/0     V4 drawing     0.0276  differs (geometry)
   50/0     M5 drawing     4.0469  differs (geometry)
   55/0     V5 drawing     0.0184  differs (geometry)
   60/0     M6 drawing     0.7608  differs (geometry)
   65/0     V6 drawing     0.0102  differs (geometry)
   70/0     M7 drawing     0.5145  differs (geometry)
   layers that differ: 12
   base layers: unchanged

Every difference lies within x 0.57 to 9.61 um and y 60.9 to 115.6 um, the
west strip. M1, V0, the front-end layers, the pin and label layers, V7, M8,
V8 and M9 are unchanged, and the top's cell instances are equal but for the
192 new vias. The compare took 7.1 minutes. The router's DEF also lists 15
more M1 via pads, which add no M1 area (M1's XOR is empty).

3.5 Spares
----------

The spare check on the fix's top takes the used spares from the binding
table:

::

   spares, vrf: 21 full and 37 logic groups (plan 21 and 37), 1318 cells, 110.0 um2
   worst reach                               18.50 um at (311.877, 82.755) in ROW_306, bound 20 um
   worst full-group reach in unit regions    18.33 um at (160.839, 82.755) in ROW_306, bound 20 um
   largest tie fanout                           11    on spare_6_tie_0, bound 12
   flops by clock                           clk 33, pclk 9
   used spares                                  15    in groups 49, 56
   west groups left whole                        7    of 9
   west cells left                          flop 16, nand2 16, nor2 14, inv 24, aoi22 8, oai22 9, xor2 18, ao22 15, buf 18, hold 18
   spares: PASS

Without the binding table the same check fails on the fix's top with 48
faults (the used spares' pins are off their tie nets), and with a table
naming a spare that does not exist it fails too. These were run by hand on
the development build and are not ``make check-faults`` cases.

4 Timing
========

4.1 New paths
-------------

``scripts/eco_timing.py`` read the endpoint slacks of the fix's sign-off and
of release 1.5's. The worst path of the fix at each corner of ``func``
(``shift`` gives the same paths) is below.

::

   func  SS max setup          196.5 ps  u_err_send.rec_count[0]$_DFF_P_/QN -> spare_49_flop_1/D
   func  SS max output setup  1617.6 ps  apb_paddr[6] -> apb_prdata[3]
   func  SS min hold            43.1 ps  apb_pwdata[3] -> spare_56_flop_1/D
   func  SS min output hold    170.3 ps  spare_49_flop_1/QN -> apb_prdata[3]
   func  FF max setup          653.8 ps  u_err_send.rec_count[0]$_DFF_P_/QN -> spare_49_flop_1/D
   func  FF max output setup  1784.5 ps  apb_paddr[6] -> apb_prdata[3]
   func  FF min hold            18.3 ps  apb_pwdata[3] -> spare_56_flop_1/D
   func  FF min output hold     84.5 ps  spare_49_flop_1/QN -> apb_prdata[3]

The error record crossing into ``OVF`` keeps +196.5 ps of setup room at
SS, against +158.0 ps for the crossing into ``ERR_COUNT``. The shortest new
hold path, ``apb_pwdata[3]`` into the ``IRQ_ENABLE.OVF`` flop, keeps
+18.3 ps at FF, so no HB4xp67 was needed.

4.2 Paths outside the fix
-------------------------

::

   worst slack of the other endpoints, release 1.5 and the fix (ps):
   func  SS max setup          158.0     157.4  u_apb_regs.err_count[17]$_DFFE_PP_/D
   func  SS min hold            26.0      25.7  u_apb_regs.arb_prio[3]$_DFFE_PP_/SI
   func  FF max setup          364.0     363.9  u_lane1/ld_valid
   func  FF min hold             9.8       9.8  u_permute.g_result[1].dest_q[3]$_DFF_P_/D
   largest moves of single endpoints, of 91,492 compared:
   -24.9 ps  func SS setup  u_apb_regs.irq_enable[0]$_DFFE_PP_/D  (and bits 1, 2: -24.8 ps)
   +14.5 ps  func SS hold   u_apb_regs.arb_prio[3]$_DFFE_PP_/D

The worst setup path of the top, the record crossing into ``ERR_COUNT``,
lost 0.6 ps. The fix reads one of the nets that carry that adder's carry
out; whether that net lies on the path was not traced. The largest move of a single endpoint is at the enable registers
of ``IRQ_ENABLE``, on the 10 ns ``pclk``, whose next-state logic lies
beside the new cells. Its cause was not traced further.

4.3 Both tops
-------------

.. table:: Timing of release 1.5's top and the fix's top (ps)

   ========================================  ===========  ===========
   Figure                                    Release 1.5  Release 1.6
   ========================================  ===========  ===========
   worst setup, SS (both modes)              +158.0       +157.4
   worst hold, FF                            +9.8         +9.8
   worst hold, SS                            +26.0        +25.7
   flat setup, SS                            +123.7       +123.7
   flat hold, FF                             +7.5         +7.5
   least room, top side (opnd\_ hold, FF)    11.8         11.7
   top side of err\_/inj\_ hold, SS           15.5         15.5
   least room, lane side (perm_wr\_, FF)      5.7          5.7
   port register spread, clk, SS / FF        27.0 / 18.0  27.0 / 18.0
   port register spread, pclk, SS / FF       5.8 / 3.2    5.9 / 3.3
   ========================================  ===========  ===========

5 Power and drop
================

The fix's top draws 257.30 mW on the workload, as release 1.5's top does
(each lane bank at 60 mW, the top's own cells 17.30 mW). Its static drop
from the sign-off command is 1.426% on VDD and 1.497% on VSS against
1.8%, as in release 1.5, and the summed drop with the lane bank's own
analysis is 1.720% and 1.837% against 2.5% (``make check-ir`` on the fix's
top; the bound with the lane bank's sign-off figure 2.067% and 2.129%).

6 Function and mutants
======================

6.1 Seed 26 survivors of release 1.5
------------------------------------

The first patch of the series strengthens ``+test=parity`` alone. On
release 1.5's RTL with that patch applied, outside the release, ``signoff
run signoff/vrf.toml --only mutants -j 4 --seed 26`` drew the same 50
mutants as in run 036 and caught 27 of 30 (bar 26) and 19 of 20 (bar 14),
where run 036 caught 25 and 19. The default draw gave 27 and 20, as before.

.. table:: Seed 26 survivors of run 036

   ======  ==============================================  ==========================================
   Number  Mutated logic                                   Result with the patch
   ======  ==============================================  ==========================================
   11      ``vrf_err_send`` accumulator bit 2 toggles      caught: an error behind a write-conflict
           while a record is held                          record, read 0 to 7 cycles later
   20      lane 1 injection ``performed[3]`` stuck at 0    caught: two permute writes before the
                                                           disarm reaches the lanes
   3       ``vrf_err_combine`` report count loses its      survives: differs only within a core reset
           reset                                           shorter than the specification allows
   6       a macro output bit toggles on idle edges        survives: read only on the edge after a
                                                           read (``loads_after_read``)
   19      clock gate of a queue's sixth entry             survives: a queue never holds six entries
                                                           (``never_six``)
   100     configuration copy flag stuck at 1              survives: changes the mask only while
                                                           injection is disarmed
   ======  ==============================================  ==========================================

The four survivors rest on the arguments of the Implementation Plan,
section 7.4. For 3 and 100 no checker states the argument.

6.2 Release 1.6 function
------------------------

The ``vrf_eco`` configuration runs the patched testbench on the patched RTL:
its twelve runs pass (``+test=apb`` now ends with the ``OVF`` checks), the
workload gives 8 reads, 4 writes and 1 permute a cycle, coverage reaches
100% of lines and 98.7% of branches, and the gate-level runs pass on the
patched synthesis and on the fix's routed netlist (24 items). ``make
eco-test`` also runs the bounds build, whose ``ERR_COUNT`` deposit serves
the saturation cases. Equivalence proves the fix's routed netlist equal to
the patched synthesis, and the RTL check matches it to the patched RTL,
with the spare flops paired to ``err_ovf`` and ``irq_enable[3]``.

The mutant draw of the patched RTL caught 27 of 30 and 20 of 20. Its
survivors (3, 4, 8) are in the lane bank and rest on the arguments of the
Implementation Plan, section 7.4 (``disarmed_in_reset``,
``performed_only_valid``, ``never_six``). Four mutants fell in
``vrf_apb_regs`` and one in the record take of ``vrf_err_receive``. One is
in the changed logic: number 94 holds the interrupt's new OR of
``{err_ovf, err_wc, err_multi, err_pe} & irq_enable`` at zero, caught by
``+test=reset_apb``. Number 13 inverts the write qualifier of the now
four-bit ``status_clear``, caught by ``+test=parity``. No mutant fell in
``set_ovf`` or the ``err_ovf`` register itself, so their cover rests on the
directed checks.

7 Pictures
==========

``runs/vrf_eco_spares.png`` shows the west strip of the fix's top: the used
spares of groups 49 and 56 in red with their terms, the two base cells whose
pins moved in blue, and the wires of the 35 rerouted nets by layer
(``make eco``). ``runs/vrf_routed.png`` and ``runs/lane_bank_routed.png`` are
those of run 036, since neither layout changed.

8 Not run or unchecked
======================

* Design Review finding 57 (``presetn`` falling just before a ``pclk``
  edge) needs a timed simulation and was not run.
* The saturation cases of the ``OVF`` checks run only in the bounds build
  (``make eco-test``), not in the sign-off command's bench, which has no
  deposit.
* Flat timing on the fix's top reads the release's constraint files, not
  the fix's, whose extra file only names the spare flops and repeats the
  crossing exceptions that the release's clock-to-clock exceptions already
  give.
* The spare check's failures on the fix's top without the binding table
  were run by hand, not as a ``make check-faults`` case.
* The four seed 26 survivors of section 6.1 have no better test; two rest
  on arguments that no checker states.
* The used spare flops are on no scan chain, so the paths that they start
  or end have no scan coverage.

9 CI
====

``.ci/run`` on a clean checkout of commit a86cf5e, which holds this record,
with ``HOME`` unset and 8 threads, on an otherwise idle machine, passed in
843 s (14.1 minutes), with its steps side by side: the testbench 38 s, the
documents 19 s, the testbench with the series applied 64 s, the lane bank
flow 207 s, the top flow 347 s, the sign-off function of ``lane_bank``
682 s and of ``vrf`` 631 s, and the bench sign-off of ``vrf_eco`` 289 s.

Earlier, on a clean checkout of commit 16714e4, it passed in 994 s (16.6
minutes):
the testbench 48 s, the documents 27 s, the testbench with the series
applied 75 s, the lane bank flow 276 s, the top flow 442 s, the sign-off
function of ``lane_bank`` 736 s and of ``vrf`` 691 s, and the bench
sign-off of ``vrf_eco`` 275 s. It ran at low priority beside the release
runs of this record, so the machine was not idle and the figure is
pessimistic. An earlier run of the same script on a loaded machine, before
the series held its final patches, took 946 s. Commits after 16714e4
change only documents, records and the timing compare script, and the
commit after a86cf5e only this section and the README.
