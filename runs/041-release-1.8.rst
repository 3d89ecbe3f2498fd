.. ============================================================================
.. 041-release-1.8.rst  Release 1.8, power-up handshakes and macro factors
.. ============================================================================

=============================================================
Run 041: Release 1.8, Power-Up Handshakes and Macro Factors
=============================================================

1 Run
=====

``make signoff-timed THREADS=8 SIGNOFF_JOBS=14`` on a clean clone of commit
22c771c, with ``build/`` linked to an empty folder, took 52.9 minutes. It
built both levels from synthesis to GDS at 950 MHz, ran the sign-off command
with ``--record`` on ``lane_bank``, ``vrf``, ``lane_bank_950`` and
``vrf_950``, and the eight project checks at both grades. ``signoff run
signoff/NAME.toml --release`` followed for the four configurations, then
``make check-faults``, ``make pin-budgets`` at both grades and ``make
handoff`` on the same build. The design differs from release 1.7 in the
handshakes' view of the other domain's reset (run 040, section 3), the
macro corner factors (run 040, section 2) and the ``err_`` budget (run
040, section 4).

.. table:: Stage times (minutes)

   =============================  =======
   Stage                          Minutes
   =============================  =======
   lane bank flow, views and GDS  1.9
   ``lane_bank`` sign-off         10.4
   top flow and GDS               2.5
   ``vrf`` sign-off               12.0
   ``lane_bank_950`` sign-off     10.2
   ``vrf_950`` sign-off           11.0
   project checks, both grades    4.9
   total                          52.9
   =============================  =======

2 Verdicts
==========

::

   SIGNOFF PASS lane_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lane_bank_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   check flat, scan, targets, ir-standin, ir, landing, spares, reset at 850 MHz: pass
   check flat, scan, targets, ir-standin, ir, landing, spares, reset at 950 MHz: pass

``signoff run signoff/NAME.toml --release -j 14`` then gave:

::

   SIGNOFF PASS lane_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lane_bank_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 11.1, 10.7, 9.4 and 11.1 minutes. The lock check passes in every run.
``make check-faults`` on the same build gave ``14 passed, 0 failed`` in
3.2 minutes, and ``make pin-budgets`` wrote the per-pin budget tables of
both grades, whose ``err_`` rows carry the moved budget. ``make handoff``
from a clone of commit 2a5dfd4, which adds only records and documents, on
the same build wrote 32 files in 10 s. It found the 950 MHz runs' netlists
equal to the 850 MHz runs', the parasitics equal but for their date line,
and the timing views equal but for the SS view's minimum period. Its
constraint files carry the table of macro factors, and one read with
``timing_corner`` set to FF took the fast corner's factors.

3 Function
==========

The power-up runs (``signoff/vrf_power_up.toml``, an extra bench of
``vrf`` and ``vrf_950``) count for coverage and mutants in these runs and
not at a release, where only the design's twelve runs count. ``make test``
runs them at both periods. On the RTL of release 1.7, 9 of the 12 fail at
both periods. In the ``vrf`` sign-off the benches caught 27 of 30 drawn
mutants and 20 of 20 in control logic, the lane bank's 29 of 30 and 18 of
20, with lines at 100% and branches at 98.7% at both levels. The RTL of
the lane bank is that of release 1.7, and the survivors are:

::

   lane_bank 30 (all): rtl/lib/clock_gate.sv:16: ...u_gate.test_enable stuck at 0 in 'enable | test_enable'
   lane_bank 90 (control): rtl/macro_models/fakeregfile_32x46.sv:29: ...u_macro.ren_in stuck at 1
   lane_bank 103 (control): rtl/lane_bank/lane_read_arbiter.sv:96: 'count != 3'd7' stuck at 1
   vrf 3 (all): rtl/lane_bank/lane_parity_inject.sv:47: u_reset.lane_rst_n stuck at 1 in 'injected <= 1'b0;'
   vrf 4 (all): rtl/lib/clock_gate.sv:14: u_lane3.g_writer[3].u_port.u_data.u_gate.enable_latched stuck at 1
   vrf 8 (all): rtl/lane_bank/lane_request_queue.sv:64: ...valid_next[5] inverted

No test was added for them: the only bench files open to change take the
power-up test alone in this release.

4 Timing
========

.. table:: Timing at both grades beside release 1.7 (run 039) (ps)

   ======================================  =================  ======================  ======================
   Figure                                  Release 1.7, 950   Release 1.8, 850        Release 1.8, 950
   ======================================  =================  ======================  ======================
   lane bank setup (SS) / hold (FF)        +22.5 / +6.6       +58.6 / +6.6            +26.0 / +6.6
   lane bank hold (SS)                     +23.0              +23.5                   +23.5
   top setup (SS) / hold (FF)              +77.9 / +7.1       +194.1 / +9.5           +70.1 / +9.5
   top hold (SS)                           +25.3              +28.1                   +28.1
   flat setup (SS) / hold (FF)             +84.6 / +6.6       +199.5 / +6.7           +75.5 / +6.7
   least room, top's side                  12.5               9.7 (``wb_`` hold)      9.7
   least room, lane bank's side            10.7               7.7 (``opnd_`` hold)    7.7
   port register spread, SS / FF           22.6 / 18.7        20.7 / 22.9             20.7 / 22.9
   ======================================  =================  ======================  ======================

The macros are timed with the corner factors of the Implementation Plan,
section 3.1, so every figure that includes a path to or from a macro is an
estimate. The worst such paths of the lane bank at 950 MHz, timed with its
flow parasitics, are +23.1 ps into a macro at SS (``cfg_arb_prio[16]`` to a
read address), +600.0 ps out of one at SS, and +24.6 ps and +83.6 ps into
and out of one at FF hold. The lane bank's worst path at 950 MHz is
``sched_valid[4]`` into a queue entry's clock gate, no macro path. Every
boundary group keeps both sides within its share (104 rows, none over).
The lane bank's side of ``err_``/``inj_`` setup, which failed at -9.3 ps
on the layout before the move (run 040), has room at both grades, and the
least setup room of the lane bank's side at 950 MHz is 8.7 ps (``nfull``).
The reset check gives ``presetn`` 475.8 ps within the bound at 950 MHz
(599.8 at 850).

5 Cells and Vt
==============

.. table:: Cells and Vt

   ======================================  ==============  ==============
   Figure                                  Lane bank       Top
   ======================================  ==============  ==============
   synthesized cells                       16,934          9,054
   placed cells                            23,074          20,893
   SLVT share                              10.4%           0.3%
   SLVT flops, clock gates, clock buffers  0               0
   hold buffers (release 1.7)              680 (914)       1,531 (1,366)
   longest scan chain                      468 flops       528 flops
   utilization                             52.1%           n/a
   ======================================  ==============  ==============

The hold buffers are counted by ``make hold-census`` on this build. The
lane bank's 680 are within the plan's bound of 855 (section 12.6), which
release 1.7 missed with 914: its writer port groups now take 307
(``wb_``), 172 (``ld_``) and 116 (``perm_wr_``). The top's 1,531 are within
its bound of 1,828, and 660 of them hold the permute inputs from the lane
banks' ``perm_out_`` pins.

The top keeps 16 synchronizer stages off the scan chains, four more than
release 1.7, which are the two new reset synchronizers of the handshakes.
Global routing of the top ends with 1,362 tracks of overflow at the
crossing of the spine and the channel, which detailed routing closes.

6 Power and drop
================

.. table:: Power and drop at both grades

   ======================================  =================  =================
   Figure                                  850 MHz            950 MHz
   ======================================  =================  =================
   lane bank power (TT, model macros)      134.71 mW          150.21 mW
   lane bank's own cells                   20.6 mW            23.0 mW
   top power (lane banks as counted)       257.83 mW          291.95 mW
   lane bank drop, command, VDD / VSS      0.64 / 0.63%       0.71 / 0.70%
   lane bank drop, own check, VDD / VSS    0.303 / 0.314%     0.338 / 0.351%
   top drop, command, VDD / VSS            1.35 / 1.31%       1.52 / 1.47%
   summed drop, VDD / VSS                  1.654 / 1.620%     1.856 / 1.819%
   ======================================  =================  =================

The project's own drop of the top at 950 MHz reads 1.726% on VDD against
1.75%, beside the sign-off command's 1.52%.

7 Pictures
==========

``runs/vrf_routed.png`` and ``runs/lane_bank_routed.png`` show the routed
levels of this run, and ``runs/vrf_placed.png``, ``runs/lane_bank_placed.png``
and ``runs/lane_bank_grid.png`` the placed levels and the lane bank's grid.

8 Not run or unchecked
======================

* The macros have no corner view. Their corner timing rests on the factors
  of the Implementation Plan, section 3.1, and was not checked on a corner
  view of the macro.
* The power-up runs are not part of the release bars of the sign-off
  command, which takes twelve runs in a design's bench.
* No timed simulation of the resets or the handshakes was run.
* No metal-only fix was made, so the plan's rule that a fix is signed off
  at both grades (Design Review, finding 77) has not been exercised.

9 CI
====

CI (``.ci/run``) on a clean checkout of commit 4f87d1c, with ``HOME`` unset
and 8 threads, on an otherwise idle machine, passed in 794 s (13.2
minutes), its nine steps side by side: the lane bank flow 116 s, the top
flow 206 s, the function sign-off of ``lane_bank`` 540 s and of ``vrf``
678 s (with the power-up runs as an extra bench), the testbench 45 s, and
the documents, the budget files and the lock and design checks of both
950 MHz configurations in seconds. Later commits change only this record
and the README.
