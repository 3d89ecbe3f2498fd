.. ============================================================================
.. 038-950-trial.rst  First 950 MHz builds of both levels
.. ============================================================================

=============================================================
Run 038: First 950 MHz Builds of Both Levels
=============================================================

1 Runs
======

Two development builds of both levels were made at 950 MHz (``GRADE`` 950
in the flow) from the RTL of release 1.6 with its series folded in, at 8
threads, and timed by the sign-off command with ``--only timing`` at both
grades. The first build (the trial) used the budgets of the formula with
release 1.6's moves and no Vt rule. The second build took the fixes below,
all at once, and is the layout that release 1.7 rebuilds from its commit.
Neither build ran a whole sign-off.

2 Trial
=======

2.1 Lane bank
-------------

Synthesis gave 17,024 cells and estimated the clock missed by 30 ps, on the
error count output. Placement read -39.0 ps at SS on the configuration
inputs to the macro read addresses, the repair behind the tree took it to
-27.8 ps on ``ld_valid`` into the writer's clock gate, and global routing
read -26.2 ps there. Sign-off timing at SS then missed on two endpoints:

::

   fail setup/func/SS: -0.012804 ns (at least 0), ld_valid to
        g_writer[0].u_port.u_data.u_gate.u_icg/ENA; 2 of 8894 endpoints miss

.. table:: Lane bank sides at SS in the trial, least over each group (ps)

   ====================  ======  ========================================
   Group or class        Slack   Worst path
   ====================  ======  ========================================
   ``ld_``               -12.8   ``ld_valid`` to the writer's clock gate
   ``perm_wr_``          4.2     ``perm_wr_valid`` to the writer's gate
   ``rst_n``             20.8    ``rst_n`` to a macro write address
   ``sched_``            22.4    ``sched_valid`` to a queue entry's gate
   ``cfg_``              23.1    ``cfg_arb_prio[17]`` to a read address
   ``err_`` output       41.9    ``err_reg[6]``
   ``nfull`` output      47.6    ``nfull[7]``
   ``wb_``               56.6    ``wb_fma0_valid`` to the writer's gate
   register to register  76.5    read register to the parity count
   ====================  ======  ========================================

The routed lane bank had 10.4% SLVT cells, 208 of them flops and 42 clock
gates, 729 hold buffers after the trim and 52.0% utilization. Hold at FF
kept 6.6 ps.

2.2 Top
-------

The top placed with +116.4 ps at SS, read +48.4 ps after global routing and
+59.4 ps routed in the flow's timer, with 2,006 hold buffers before the
trim. The trim removed 700 of them, and its mend of the endpoints left
under the floor stopped the build: the incremental global route that
closed the mend found 6,577 tracks of overflow in its view of the routed
top, tore up the wires of 815 untouched nets around it, and detailed
routing started from 32,127 violations and had 16,309 left after five
iterations. The run was stopped there. The clock stage had stopped once
before, on a dont_touch spare flop whose clock the region balance moved.

3 Fixes
=======

Each fix goes at a cause read in the trial:

* ``ld_``, ``perm_wr_``, ``sched_`` and ``rst_n``: the lane bank's side was
  short while the top's side had 100 to 500 ps (release 1.6's flat
  timing), so their budgets moved toward the lane bank by 72, 40, 30 and
  30 ps (Implementation Plan, section 12.4).
* ``cfg_``: the top's side was 414 ps against a budget of 399 ps, from a
  chain of weak repeaters that the repair never looked at. The top flow now
  sets the setup check of the lane bank's view at each ``cfg_``,
  ``sched_``, ``rst_n`` and ``perm_wr_`` pin to the budget, and its setup
  repair closes its own side.
* Vt: flops and clock gates are barred from SLVT in synthesis and repair,
  and the target check fails on any SLVT flop, clock gate or clock buffer
  (it failed on the trial's lane bank with 250).
* The incremental global routes of the ECO and trim stages route the
  changed nets alone (``-congestion_iterations 0``).
* The region balance lets a spare flop's dont_touch go for the move of its
  clock pin alone.
* The top's fill takes the SLVT fillers and decaps, without which the
  final stage stopped (DPL-0050) once the top held SLVT cells.

4 Second build
==============

.. table:: Second build, sign-off timing and flat timing (ps)

   ==================================  =============  =============
   Figure                              950 MHz        850 MHz
   ==================================  =============  =============
   lane bank setup (SS) / hold (FF)    +22.5 / +6.6   +54.5 / +6.6
   top setup (SS) / hold (FF)          +74.5 / +4.5   not run
   flat setup (SS) / hold (FF)         +83.2 / +4.5   +207.2 / +4.5
   least room, top's side              12.0           12.0
   least room, lane bank's side        10.8           10.8
   port register spread, SS / FF       23.0 / 17.8    23.0 / 17.8
   ==================================  =============  =============

The lane bank placed at -36.8 ps and repaired to +11.3 ps. Its sides at SS
were ``perm_wr_`` 22.5, ``sched_`` 30.6, ``cfg_`` 36.0, ``ld_`` 43.6,
``rst_n`` 47.1 and ``wb_`` 47.2 ps, and register to register 112.0 ps. The
top repaired to +82.8 ps after its tree with the setup budgets in, and
routed with +67.3 ps in the flow's timer. Flat timing of both levels passes
at both grades in both modes and corners, every boundary group within its
split, and the budget split keeps every budget (the top's side of ``cfg_``
setup has 87.4 ps against the 20 ps it keeps).

The lane bank has 8.6% SLVT and the top 0.2%, with no SLVT flop, clock gate
or clock buffer at either level. Utilization is 51.9% (target check). The
top kept 1,359 hold buffers after its trim, within the plan's 1,828. The
lane bank kept 914, over the plan's 855: 765 of them sit on the writer
port registers' data inputs, whose hold budget is -10 ps, where release
1.5 had 636. The trial's lane bank, whose repair could make those
registers SLVT, had 729 in all. The bound stays missed and listed.

Global routing of the top ends with 1,535 tracks of overflow at the crossing
of the spine and the channel (1,542 in release 1.6), where the channel's
12 um limit sets the horizontal tracks, and detailed routing closes it with
no violation, as in every release since 1.0.

5 Drop and the budgets of the sign-off configuration
====================================================

The sign-off command's power and drop checks of the second build (``--only
power,ir``) passed for the lane bank at both grades: 0.64% and 0.63% at
850 MHz against 0.7%, and 0.71% and 0.70% at 950 MHz against 0.75%, with
the model's macro power. The top at 950 MHz read 1.52% on VDD and 1.84% on
VSS against 1.75%:

::

   fail drop/VSS: 1.8397 % (at most 1.75), 12.9 mV at rebuffer7967 (111.942, 90.72)

The worst cells lay in the channel's rows next to the northern lane banks,
where the drop rose from about 8 mV in the channel's middle to 12.9 mV. The
lane banks' halos cut the M6 lattice's pairs at both edges of each
channel, so one pair fed the channel. A second pair along each channel
(Implementation Plan, section 12.5) took the top to 1.52% and 1.44%, with
timing at 950 MHz passing again and global routing's overflow at 1,474
tracks.

A first release run from commit 36bfe55 was stopped once its lane bank
sign-off at 850 MHz had failed one check, with every other check passing:

::

   FAIL  sdc          18 of 20 items passed, 1346 s
         fail input_delay/func: ld_data[0], ... [-0.01, 0.738] ns against the mean clock
         arrival at SS (min at most -0.01, max at least 0.81); ...

The lane bank's sign-off configuration held release 1.6's budgets as its
port entries, so the moved budgets of ``ld_``, ``perm_wr_``, ``sched_`` and
``rst_n`` fell short of them. The entries of each grade are now written
from the constraints (``scripts/lane_budgets.py``, ``make lane-budgets``),
and CI compares them (``make lane-budgets-check``, seen to fail with
``opnd_``'s move changed by 5 ps and the files left as they were).
