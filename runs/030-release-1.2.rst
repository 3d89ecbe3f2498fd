.. ============================================================================
.. 030-release-1.2.rst  Release 1.2 from a clean checkout
.. ============================================================================

==========================================
Run 030: Release 1.2 from a Clean Checkout
==========================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
99cb564, with ``build/`` linked to an empty folder, took 34.0 minutes. It
rebuilt both levels from synthesis to GDS, ran the sign-off command at each
level with ``--record`` and the six project checks. ``signoff run
signoff/NAME.toml --release`` followed at both levels, then ``make
handoff``. Before it, the same flow in the working checkout (the grid of
commit 0c4d00e) signed off both levels but read the port register spread
at 31.0 ps at FF against 30 ps; commit 99cb564 mends it (section 5), and
that build's results are not used except where run 028 says so.

.. table:: Stage times (minutes)

   ===============================  =======
   Stage                            Minutes
   ===============================  =======
   lane bank flow, views and GDS    1.0
   lane bank sign-off               12.8
   top flow and GDS                 1.6
   top sign-off                     17.0
   project checks                   1.2
   total                            34.0
   ``--release``, lane bank         13.5
   ``--release``, top               18.1
   ``make handoff``                 0.1
   all                              65.6
   ===============================  =======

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

and ``make handoff`` wrote its 20 views into ``build/handoff/``.

Both levels are signed off, and ``signoff/pending`` is empty. The record
check reads "not applicable" in ``make signoff``, which writes the figures
to ``runs/signoff.csv`` with ``--record``.

.. table:: Figures of release 1.1 (run 026) and release 1.2 (this run)

   ==================================  ============  ============  ============  ============
   Figure                              lane_bank     lane_bank     vrf           vrf
                                       1.1           1.2           1.1           1.2
   ==================================  ============  ============  ============  ============
   setup slack at SS                   +23.4 ps      +30.1 ps      +101.2 ps     +106.4 ps
   hold slack at FF                    +7.4 ps       +7.3 ps       +6.3 ps       +4.6 ps
   synthesized cells                   17,007        17,007        9,217         9,221
   cells after layout                  26,877        26,633        n/a           n/a
   cell area                           3,681.6 um2   3,658.2 um2   2,663.6 um2   2,632.4 um2
   utilization                         53.6 %        53.4 %        n/a           n/a
   hold buffers                        3,889         3,730         4,112         4,043
   power in the workload (TT)          135.96 mW     135.8 mW      258.61 mW     258.41 mW
   ir, sign-off command, VDD           1.2254 %      0.6411 %      1.422 %       1.402 %
   ir, sign-off command, VSS           1.3151 %      0.6313 %      1.507 %       1.492 %
   ==================================  ============  ============  ============  ============

Hold buffers are the instances named ``hold`` and a number in the final
netlists that sign-off read. Utilization is that of the flow's final report
of the lane bank, standard cells with taps and macros over the core.

.. table:: Worst paths of release 1.2, ``func`` (slack in ps)

   =====  ======  =====  ======  ============================================  ================================================
   Level  Corner  Check  Slack   Startpoint                                    Endpoint
   =====  ======  =====  ======  ============================================  ================================================
   lane   SS      setup  +30.1   ``ld_valid`` (input)                          ``g_writer[0].u_port.u_data.u_gate.u_icg``
   lane   FF      hold   +7.3    ``u_shuf_ctrl_entry.q[36]$_DFF_P_``           ``u_shuf_operand.u_data.q[164]$_DFF_P_``
   top    SS      setup  +106.4  ``u_err_send.rec_count[0]$_DFF_P_``           ``u_apb_regs.err_count[21]$_DFFE_PP_``
   top    FF      hold   +4.6    ``fill_in[128]`` (input)                      ``u_fill_pipe.fill_south[128]$_DFF_P_``
   =====  ======  =====  ======  ============================================  ================================================

Run 026 kept no path reports. Commit e332c89 was rebuilt at 8 threads for
this table and timed by ``signoff run --only slack`` at both levels; its
slacks equal those of run 026 to 0.1 ps.

.. table:: Worst paths of release 1.1, rebuilt, ``func`` (slack in ps)

   =====  ======  =====  ======  ==================================================  ================================================
   Level  Corner  Check  Slack   Startpoint                                          Endpoint
   =====  ======  =====  ======  ==================================================  ================================================
   lane   SS      setup  +23.4   ``perm_wr_valid`` (input)                           ``g_writer[3].u_port.u_data.u_gate.u_icg``
   lane   FF      hold   +7.4    ``g_operand[3].u_operand.u_data.q[114]$_DFF_P_``    ``g_operand[4].u_operand.u_data.q[104]$_DFF_P_``
   top    SS      setup  +101.2  ``u_err_send.rec_count[0]$_DFF_P_``                 ``u_apb_regs.err_count[27]$_DFFE_PP_``
   top    FF      hold   +6.3    ``fill_in[226]`` (input)                            ``u_fill_pipe.fill_south[226]$_DFF_P_``
   =====  ======  =====  ======  ==================================================  ================================================

The top's worst setup path in both releases runs from the error record
counter into the APB register block, and its worst hold path from a fill
input to the south fill stage.

3 Power and drop
================

.. table:: Static drop (percent of 0.7 V)

   ===============================================  ======  ======  =====
   Figure                                           VDD     VSS     Limit
   ===============================================  ======  ======  =====
   lane bank, sign-off command, model power         0.6411  0.6313  0.7
   lane bank, own check, 1.5 mW a macro             0.345   0.422   0.7
   top, sign-off command, 60 mW a lane bank         1.402   1.492   1.8
   top, own check, lane banks at 57.75 mW           1.703   1.458   1.8
   summed: top command plus lane bank own           1.747   1.914   2.5
   bound: top command plus lane bank command        2.043   2.123   n/a
   ===============================================  ======  ======  =====

``make check-ir`` judges the sum of the top's drop from its sign-off report
and the lane bank's own drop with each macro at the specification's 1.5 mW,
and prints beside it the sum with the lane bank's drop from its sign-off
report, which counts the macro model's 4.73 to 4.77 mW, as a bound:

::

   rail    lane bank      top      sum   limit  verdict     bound  lane cmd
   VDD        0.345%   1.402%   1.747%   2.50%  pass       2.043%   0.6411%
   VSS        0.422%   1.492%   1.914%   2.50%  pass       2.123%   0.6313%

The lane bank's sign-off command reads its worst point at the macro
``g_bank[6].u_sub_bank.g_slice[1]`` on both rails (4.49 and 4.42 mV); the
own check at 1.5 mW a macro at the clock root buffer ``clkbuf_0__04908_`` on
the north edge. The top's own check rose on VDD from 1.476 % to 1.703 %,
while the sign-off command's figure fell from 1.422 % to 1.402 %; the cause
of the rise in the own check was not traced. Both stay within 1.8 %.

4 Budget split
==============

Flat timing passes in all four runs with no side of any group over its
share. The least room of the top's side is 10.1 ps and of the lane bank's
side 6.6 ps, both ``perm_wr_`` hold of ``u_lane0`` at FF (release 1.1:
11.2 ps and 7.3 ps). The worst hold of the whole design, flat, is 5.5 ps at
FF. The budgets are those of release 1.1; run 029 gives why the top's side
of the port-fed groups keeps about 105 to 135 ps of setup room.

5 Port register spread
======================

With the new lane bank the top's port registers spread 31.0 ps at FF on the
working checkout's build: the lane bank's tree came out 5.2 ps earlier at SS
and 1.2 ps later at FF than in release 1.1, and one top register,
``u_cfg_receive.copy_arb_prio[22]``, on a clock leaf of twelve, sat 31 ps
early at FF and 19 ps early at SS, so no delay ahead of a whole region
could mend both corners. The ECO stage now also weighs a delay buffer ahead
of the driver of the earliest port register's clock leaf. In this run it
made five moves (the leaf of ``clkbuf_leaf_1__02975_``, the lane branch,
the west strip and two more leaves) and estimated 23.5 ps; sign-off reads
21.4 ps at SS and 22.2 ps at FF.

6 Pictures
==========

``runs/lane_bank_placed.png``, ``lane_bank_routed.png``,
``lane_bank_grid.png``, ``vrf_placed.png`` and ``vrf_routed.png`` are the
pictures of this build. ``lane_bank_grid.png`` was drawn from this build's
routed lane bank by the rule of commit a401f37, which came after commit
99cb564 and changes no layout.

7 Not run or unchecked
======================

* The band's M6 pairs at 0.416 um (run 028) did not go through the top or a
  whole sign-off.
* The rise of the top's own drop analysis on VDD (1.476% to 1.703%) was not
  traced; the sign-off command's top figure fell.
* The grid ideas of run 028 were judged on the placement of release 1.1.
* The lane bank's global route leaves 22 gcell edges over their capacity
  less the layer reserve (12 in release 1.1), none over its tracks; the
  router leaves no marker.

8 Checks on bad inputs
======================

``make check-faults`` on this build, with the cases of commit 8aeb02d, ran
all eleven cases; each project check fails on its damaged input and passes
on the good one:

::

   case 9: IR drop, lane bank report without the ir check for the bound: fails as it must (good input: exit 0)
   11 passed, 0 failed

9 CI
====

``.ci/run`` on a clean checkout of commit e52e63d, with ``HOME`` unset and
8 threads, passed all six steps in 1,011 s (16.9 minutes): testbench 25 s,
documents 14 s, sign-off of the function at the top 250 s and at the lane
bank 332 s, the lane bank flow through placement with its early sign-off
169 s, and the top's 221 s. Later commits change only this record.
