.. ============================================================================
.. 035-release-1.4.rst  Release 1.4, the ERR_COUNT clear as an ECO
.. ============================================================================

=====================================================
Run 035: Release 1.4, the ERR_COUNT Clear as an ECO
=====================================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
4d8e0a2, with ``build/`` linked to an empty folder, took 105.4 minutes.
It rebuilt release 1.3 from synthesis to GDS at both levels, then the ECO
on the top's routed database (``make eco``), ran the sign-off command on
``lane_bank``, ``vrf`` (release 1.3) and ``vrf_eco`` (release 1.4) with
``--record``, and the six project checks on both tops. ``signoff run
signoff/NAME.toml --release`` followed for the three configurations, then
``make handoff`` and ``make handoff-1.3``. The testbench and reference
model equal the locked copies (the lock check passes in all three runs).

.. table:: Stage times (minutes)

   =============================  =======
   Stage                          Minutes
   =============================  =======
   lane bank flow, views and GDS  2.4
   lane bank sign-off             24.1
   top flow and GDS               4.0
   top sign-off (release 1.3)     29.6
   ECO stages and GDS             1.9
   ECO top sign-off               33.6
   project checks, both tops      6.6
   total                          105.4
   =============================  =======

2 Verdicts
==========

::

   SIGNOFF PASS lane_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vrf_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_flat, check_scan, check_targets, check_ir-standin, check_ir,
   check_landing: pass on both tops (check_eco_* for the ECO top)

The ``--release`` runs of the three configurations, ``make handoff``,
``make handoff-1.3`` and ``make check-faults`` on this build follow below
(section 2.1).

Release 1.3's top rebuilt unchanged: the top's final DEF (SHA-256
7eeb6c21f37c9412...) and the lane bank's and the top's trim databases have
the checksums of the build of release 1.3's scripts made at the start of
this work, and the ECO top's final DEF (a6ab3960d4518e5b...) that of the
development build.

2.1 Release runs
----------------

``signoff run signoff/NAME.toml --release`` then gave:

::

   SIGNOFF PASS lane_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vrf_eco: 31 passed; not applicable: antenna, rebuilt, faults

in 22.5, 30.6 and 29.0 minutes (the first two beside CI). ``make handoff``
wrote 20 views of the ECO top into ``build/handoff/`` and ``make
handoff-1.3`` 20 views of release 1.3's top into ``build/handoff_1.3/``
(7 and 5 s). From the start of ``make signoff-timed`` to the end of the
hand-off the run took 187.7 minutes. ``make check-faults`` on this build,
run beside the release runs, gave ``12 passed, 0 failed``: each project
check fails on its damaged input and passes on the good one, case 12 (the
own drop analysis on a cut lane bank deck) included.

3 The ECO
=========

The equivalence run of the release's netlist against the patched one
listed the 32 bits of ``u_apb_regs.err_count`` and no other difference.
Their cones in the patched netlist hold 201 cells with 63 boundary nets,
where the release netlist's held 197. The ECO stage's report:

::

   registers: 32
   cells added from the patched netlist: 201
   buffers on far boundary nets: 3
   cells swept: 157
   largest move in legalization: 5.2 um
   routed   changed registers: setup  -57.7 ps  hold   42.6 ps
   repaired changed registers: setup   23.0 ps  hold   42.8 ps
   hold buffers added: 4
   mended   worst setup SS   23.0 ps  hold FF   10.1 ps  hold SS   12.2 ps

The first placement put the new cells outside the west region, whose
members alone the legalizer lets in, up to 34 um away along the lane
banks, and the crossing path missed by 216 ps. With the new cells joined
to the region of the changed registers they lie within 5.2 um of their
start, and repair of the new cells alone (9 sized, 4 slew buffers, one of
them on the saturation select) closed the path. Of the 212 cells added, 201 come from
the patched netlist, 3 buffer the boundary nets whose drivers lie over
30 um away, 4 are repair buffers and 4 are hold buffers. Three hold
buffers mend scan shift endpoints whose paths the new routes shortened
(from ``u_err_send.rec_count[6]`` and ``[8]`` and ``u_apb_regs.arb_prio[17]``);
the fourth mends ``u_fill_pipe.fill_south[197]``, which stood under the
trim floor in release 1.3 already, since the ECO stage mends every endpoint
under the floor as the trim stage does.

.. table:: ECO figures against their targets (sign-off's frozen check)

   ===============================  ======  ========  =======
   Figure                           Target  Measured  Verdict
   ===============================  ======  ========  =======
   registers with a new next state  32      32        met
   cells added                      260     212       met
   cells removed                    246     157       met
   cells moved                      0       0         met
   cells resized                    0       0         met
   nets rerouted                    600     505       met
   ===============================  ======  ========  =======

The ``[frozen]`` check passed all its items: ports, pins, pin order,
outline and clock tree with no change, and placement with the 157 swept
cells that ``signoff/vrf_eco_frozen.toml`` lists and nothing else. The
targets were written after the ECO stage's development runs, whose
figures equal these.

4 Timing
========

.. table:: Worst paths, ``func`` (slack in ps)

   ==========  ======  =====  ======  ===============================================  ===============================================
   Top         Corner  Check  Slack   Startpoint                                       Endpoint
   ==========  ======  =====  ======  ===============================================  ===============================================
   1.3         SS      setup  +118.9  ``u_err_send.rec_count[0]$_DFF_P_``              ``u_apb_regs.err_count[10]$_DFFE_PP_``
   1.3         FF      hold   +8.1    ``u_permute.g_input[2].dest_q[2]$_DFF_P_``       ``u_permute.g_result[2].dest_q[2]$_DFF_P_``
   1.4 (ECO)   SS      setup  +37.4   ``u_err_send.rec_count[0]$_DFF_P_``              ``u_apb_regs.err_count[17]$_DFFE_PP_``
   1.4 (ECO)   FF      hold   +8.1    ``u_permute.g_input[2].dest_q[2]$_DFF_P_``       ``u_permute.g_result[2].dest_q[2]$_DFF_P_``
   ==========  ======  =====  ======  ===============================================  ===============================================

The worst setup path of both tops is the error record's crossing into
``ERR_COUNT``, bounded at 1,176 ps without clock latency. The new cones
carry the clear ahead of the adder and a wider select at the register, and
the ECO's repair may size only new cells, so the path keeps 37.4 ps where
release 1.3 kept 118.9 ps. The flow's timer read it 14.4 ps lower (23.0 ps).

``scripts/eco_compare.py`` sets each endpoint's slack in the ECO top's
sign-off against release 1.3's. For the endpoints outside the changed
cones it gives the worst slack of each top and how far release 1.3's 20
worst endpoints moved:

::

   mode   corner check   cones, release  cones, ECO  others, release  others, ECO  largest move  mean move
   func   SS     setup            118.9        37.4            161.3        161.0          -3.8       -0.8
   func   SS     hold              33.5        34.4             27.8         27.7          18.8        1.3
   func   FF     setup            608.9       568.1            362.3        363.0           0.7        0.7
   func   FF     hold              11.6        12.0              8.1          8.1          10.7        1.5
   shift  SS     setup            118.9        37.4            647.5        653.0           5.5        4.5
   shift  SS     hold              33.5        34.4             27.8         27.7          18.8        1.3
   shift  FF     setup            608.9       568.1            890.1        892.8           2.8        2.7
   shift  FF     hold              11.6        12.0              8.1          8.1          10.7        1.5

Outside the cones no worst slack moved by more than 0.7 ps in ``func``,
and of release 1.3's 20 worst endpoints none lost more than 3.8 ps of
setup; the hold gains (up to 18.8 ps) are the endpoints that the ECO's
hold buffers mend. The shift mode's setup moves by up to 5.5 ps on paths
of 10 ns.

.. table:: Flat timing, the budget split and the spread

   ============================  ===================================  ===================================
   Figure                        Release 1.3                          Release 1.4
   ============================  ===================================  ===================================
   worst setup, flat (SS)        +118.8 ps                            +37.2 ps
   worst hold, flat (FF)         +7.0 ps                              +7.0 ps
   least room, top's side        6.2 ps (``err_``/``inj_`` hold, SS)  6.2 ps (``err_``/``inj_`` hold, SS)
   least room, lane bank's side  11.7 ps (``opnd_`` hold, FF)         11.7 ps (``opnd_`` hold, FF)
   port register spread, SS      15.2 ps                              15.2 ps
   port register spread, FF      19.4 ps                              19.3 ps
   ============================  ===================================  ===================================

Flat timing passes on both tops in all four runs, with no side of any lane
bank crossing over its share. The ECO touches no lane bank crossing, so
the least room on each side is that of release 1.3. The release 1.3
column is run 034's; this run's release 1.3 top gives the same figures.

5 Power and drop
================

.. table:: Power and static drop of the tops (drop in percent of 0.7 V)

   ==========================================  ===========  ===========  =====
   Figure                                      Release 1.3  Release 1.4  Limit
   ==========================================  ===========  ===========  =====
   top power in the workload (TT)              257.11 mW    257.11 mW    n/a
   top cells' own leakage (TT)                 0.020 mW     0.020 mW     n/a
   top, sign-off command, VDD                  1.416        1.416        1.8
   top, sign-off command, VSS                  1.516        1.515        1.8
   top, own check, lane banks joined, VDD      1.568        1.568        1.8
   top, own check, lane banks joined, VSS      1.340        1.340        1.8
   summed with the lane bank's own, VDD        1.754        1.754        2.5
   summed with the lane bank's own, VSS        1.834        1.834        2.5
   bound with the lane bank's command, VDD     2.057        2.057        n/a
   bound with the lane bank's command, VSS     2.147        2.147        n/a
   ==========================================  ===========  ===========  =====

The top's power counts the four lane banks at 60 mW each; the lane bank's
own figures (134.71 mW, 0.6414% and 0.6316%) are those of release 1.3.
The new cones draw too little to move any figure but the top's VSS drop,
by 0.001 points. ``make check-ir`` on the ECO top gave:

::

   rail    lane bank      top      sum   limit  verdict     bound  lane cmd
   VDD        0.339%   1.416%   1.754%   2.50%  pass       2.057%   0.6414%
   VSS        0.318%   1.515%   1.834%   2.50%  pass       2.147%   0.6316%

6 Function
==========

The patched testbench (``make eco-test``) passes all twelve runs in both
builds, and the sustained workload still gives 8 reads, 4 writes and 1
permute a cycle. Its new checks, and the wrong variants of the RTL that
each was seen to fail on, are listed with the findings that they cover in
the Tineola-VRF Design Review (findings 17 to 25). The sign-off command's
mutants of the patched RTL caught 27 of 30 and 20 of 20 control mutants;
the three survivors are those of the base configuration (Implementation
Plan, section 7.4). None of its mutants fell in the new lines of
``vrf_apb_regs.sv``, so the new logic's cover rests on the targeted
variants: the clear ignored, the record applied first, the clear landing
an edge late, the clear also clearing ``ERR_STATUS`` or ``ERR_INFO``,
0x0C decoded alone, ``apb_pslverr`` at 0x0C, a saturated count kept, the
write data loaded, and the presetn cases, each run on a scratch copy and
caught by the patched testbench.

7 Pictures
==========

``runs/vrf_routed.png`` is the ECO top of this build, and
``runs/vrf_eco_cells.png`` shows its new cells (red) beside the changed
registers (blue) in the west region. The lane bank's pictures are release
1.3's.

8 Not run or unchecked
======================

* The ECO's targets were written after the stage's development runs; the
  derivation from the cone sizes is in the Implementation Plan, section
  9.2.
* The ECO stage mended one endpoint outside the changed cones that release
  1.3 had left under the trim floor (``u_fill_pipe.fill_south[197]``).
* The presetn case of the patched testbench places one record by the
  record edge that an earlier reset's interrupt showed, and a clear that
  is ignored on edge ``P+3`` cannot be seen at the ports, since no record
  can land before ``P+4``.
* A write of one to ``MULTI`` or ``WC`` on a record's edge is not driven.
* The top's side of the ``err_``/``inj_`` hold crossings keeps 6.2 ps, under
  the plan's 10 ps, as in release 1.3.

9 CI
====

``.ci/run`` on a clean checkout of commit b0ea74b, with ``HOME`` unset and
8 threads, passed in 1,802 s (30.0 minutes). It ran beside the
``--release`` sign-offs of this run, so the machine was loaded. The steps
took: testbench 47 s, testbench with the release 1.4 patch applied 57 s,
documents 25 s, sign-off function of ``vrf`` 393 s and of ``lane_bank``
443 s, the bench of ``vrf_eco`` 143 s, the lane bank flow 312 s and the
top's 382 s. The release 1.3 CI took 925 s on an idle machine for the same
steps less the two new ones (200 s here), so an idle run is expected near
19 minutes; that was not measured. Later commits change only this record
and the README.
