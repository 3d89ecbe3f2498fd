.. ============================================================================
.. 034-release-1.3.rst  Release 1.3 from a clean checkout
.. ============================================================================

==========================================
Run 034: Release 1.3 from a Clean Checkout
==========================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
1857e5e, with ``build/`` linked to an empty folder, took 35.0 minutes. It
rebuilt both levels from synthesis to GDS, ran the sign-off command at each
level with ``--record`` and the six project checks. ``signoff run
signoff/NAME.toml --release`` followed at both levels, then ``make
handoff``. The design is that of the hold repair of run 032; the RTL, the
constraints, every port budget, the outline, pins and supply grid are those
of release 1.2, and the testbench and reference model equal the locked
copies (the lock check passes at both levels).

.. table:: Stage times (minutes)

   =============================  =======
   Stage                          Minutes
   =============================  =======
   lane bank flow, views and GDS  1.4
   lane bank sign-off             11.6
   top flow and GDS               2.1
   top sign-off                   16.9
   project checks                 3.0
   total                          35.0
   ``--release``, lane bank       13.6
   ``--release``, top             16.1
   ``make handoff``               0.1
   all                            64.8
   =============================  =======

2 Verdicts
==========

::

   SIGNOFF PASS lane_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_flat pass, check_scan pass, check_targets pass,
   check_ir-standin pass, check_ir pass, check_landing pass

``signoff run signoff/NAME.toml --release`` then gave:

::

   SIGNOFF PASS lane_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and ``make handoff`` wrote its 20 views into ``build/handoff/``. Both
levels are signed off, and ``signoff/pending`` is empty. ``make
check-faults`` on this build ran all eleven cases, each failing on its
damaged input and passing on the good one (``11 passed, 0 failed``).

3 Before and after
==================

The table compares release 1.2 (run 030, rebuilt from commit 99cb564 at 8
threads, as counted in run 031) with this run.

.. table:: Figures of release 1.2 and release 1.3

   ==========================  =============  =============  ===========  ===========
   Figure                      lane_bank 1.2  lane_bank 1.3  vrf 1.2      vrf 1.3
   ==========================  =============  =============  ===========  ===========
   setup slack at SS           +30.1 ps       +44.0 ps       +106.4 ps    +118.9 ps
   hold slack at FF            +7.3 ps        +7.0 ps        +4.6 ps      +8.1 ps
   synthesized cells           17,007         17,007         9,221        9,200
   cells after layout          26,633         23,563         n/a          n/a
   cell area                   3,658.2 um2    3,425.1 um2    2,632.4 um2  2,397.3 um2
   utilization                 53.4 %         51.4 %         n/a          n/a
   hold buffers                3,730          610            4,043        1,273
   hold buffer power (TT)      1.31 mW        0.12 mW        1.52 mW      0.21 mW
   leakage (TT), own cells     3.130 mW       3.126 mW       0.023 mW     0.020 mW
   power in the workload (TT)  135.80 mW      134.71 mW      258.41 mW    257.11 mW
   ir, sign-off command, VDD   0.6411 %       0.6414 %       1.402 %      1.416 %
   ir, sign-off command, VSS   0.6313 %       0.6316 %       1.492 %      1.516 %
   ==========================  =============  =============  ===========  ===========

Hold buffers are the instances whose names begin with ``hold`` in the final
netlists that sign-off read (the trim's own mend names them ``hold_mend``
and a number). Their power and the leakage are sums over the instance
powers of the sign-off command's power check. The top's figures count its
own cells, the workload power the four lane banks at 60 mW as well. Cells
after layout and utilization are those of the lane bank's final report.
Run 032 gives the hold buffers of each group.

.. table:: Worst paths of release 1.3, ``func`` (slack in ps)

   =====  ======  =====  ======  ===============================================  ===============================================
   Level  Corner  Check  Slack   Startpoint                                       Endpoint
   =====  ======  =====  ======  ===============================================  ===============================================
   lane   SS      setup  +44.0   ``perm_wr_valid`` (input)                        ``g_writer[3].u_port.u_data.u_gate.u_icg``
   lane   FF      hold   +7.0    ``g_operand[0].u_operand.u_data.q[63]$_DFF_P_``  ``g_operand[0].u_operand.u_data.q[50]$_DFF_P_``
   top    SS      setup  +118.9  ``u_err_send.rec_count[0]$_DFF_P_``              ``u_apb_regs.err_count[10]$_DFFE_PP_``
   top    FF      hold   +8.1    ``u_permute.g_input[2].dest_q[2]$_DFF_P_``       ``u_permute.g_result[2].dest_q[2]$_DFF_P_``
   =====  ======  =====  ======  ===============================================  ===============================================

Release 1.2's worst paths are listed in run 030. The top's worst setup path
still runs from the error record counter into the APB register block. Its
worst hold path is now a permute register to register path, and the fill
inputs, which set it in release 1.2, hold by more than the top's 10 ps
floor.

.. table:: Flat timing and the budget split

   ============================  ===============================  ===================================
   Figure                        Release 1.2                      Release 1.3
   ============================  ===============================  ===================================
   worst setup, flat (SS)        n/a                              +118.8 ps
   worst hold, flat (FF)         +5.5 ps                          +7.0 ps
   least room, top's side        10.1 ps (``perm_wr_`` hold, FF)  6.2 ps (``err_``/``inj_`` hold, SS)
   least room, lane bank's side  6.6 ps (``perm_wr_`` hold, FF)   11.7 ps (``opnd_`` hold, FF)
   port register spread, SS      21.4 ps                          15.2 ps
   port register spread, FF      22.2 ps                          19.4 ps
   ============================  ===============================  ===================================

Flat timing passes in all four runs with no side of any group over its
share. The top's side of the ``err_``/``inj_`` hold crossings keeps 6.2 ps at
SS, under the 10 ps that the Tineola-VRF Implementation Plan (section 4.7)
keeps there; the check asks 0 ps, and the flow's trim floor of 10 ps reads
the flow's extraction, not flat timing. The worst flat setup of release 1.2
was not recorded in run 030.

4 Power and drop
================

.. table:: Static drop (percent of 0.7 V)

   =========================================  =======  =======  =======  =======  =====
   Figure                                     1.2 VDD  1.2 VSS  1.3 VDD  1.3 VSS  Limit
   =========================================  =======  =======  =======  =======  =====
   lane bank, sign-off command, model power   0.6411   0.6313   0.6414   0.6316   0.7
   lane bank, own check, 1.5 mW a macro       0.345    0.422    0.339    0.318    0.7
   top, sign-off command, 60 mW a lane bank   1.402    1.492    1.416    1.516    1.8
   top, own check, lane banks joined          1.528    1.319    1.568    1.340    1.8
   summed: top command plus lane bank own     1.747    1.914    1.754    1.834    2.5
   bound: top command plus lane bank command  2.043    2.123    2.057    2.147    n/a
   =========================================  =======  =======  =======  =======  =====

The top's own check of release 1.2 is that of run 033, with the lane banks
joined; the own check of release 1.2 as released read 1.703% and 1.458%.
``make check-ir`` gave:

::

   rail    lane bank      top      sum   limit  verdict     bound  lane cmd
   VDD        0.339%   1.416%   1.754%   2.50%  pass       2.057%   0.6414%
   VSS        0.318%   1.516%   1.834%   2.50%  pass       2.147%   0.6316%

and ``make check-ir-standin``:

::

   vrf VDD: 10.98 mV with each lane_bank drawing through its own network, 11.69 mV with its pins drawing evenly
   vrf VDD: PASS 10.98 mV, 1.568 % of 0.7 V against 1.8 %, at clkbuf_leaf_1_clock_trunk_09190 (183.22, 78.03) M1
   vrf VSS: PASS 9.38 mV, 1.340 % of 0.7 V against 1.8 %, at rebuffer7840 (116.26, 90.72) M1

The workload power fell by 1.1 mW a lane bank and 1.3 mW in the top's own
cells, most of it the hold buffers' (1.19 and 1.31 mW less). The static
drop barely moves, since the hold buffers drew little of it.

5 Pictures
==========

``runs/lane_bank_placed.png``, ``lane_bank_routed.png``,
``lane_bank_grid.png``, ``vrf_placed.png`` and ``vrf_routed.png`` are the
pictures of this build.

6 Not run or unchecked
======================

* The trim's floors and port allowances rest on the correlation of one
  build (run 032); on this build the flow's extraction read lane bank hold
  up to 6.3 ps above sign-off, 0.3 ps past the lane bank's floor.
* The top's side of the ``err_``/``inj_`` hold crossings keeps 6.2 ps, under
  the plan's 10 ps (section 3).
* The ``perm_out_`` hold budget leaves 611 top hold buffers (Tineola-VRF
  Design Review, finding 16); the budget was kept.
* The new case of the own drop analysis (run 033) is not in ``make
  check-faults``; it was run by hand once.
* The lane bank's global route leaves 19 gcell edges over their capacity
  less the layer reserve (22 in release 1.2), none over its tracks.

7 CI
====

``.ci/run`` on a clean checkout of commit a63c67b, with ``HOME`` unset and
8 threads, passed in 925 s (15.4 minutes): testbench, documents, sign-off of
the function at both levels, the lane bank flow through placement with its
equivalence and early sign-off, and the top's through placement. Later
commits change only this record.
