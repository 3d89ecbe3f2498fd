.. ============================================================================
.. 027-ir-drop-analysis.rst  Where the lane bank's static drop is lost
.. ============================================================================

==================================================
Run 027: Where the Lane Bank's Static Drop Is Lost
==================================================

1 Run
=====

This run changes nothing. It reads the static drop of the lane bank of
release 1.1 (run 026, design of commit e332c89) before the grid is changed:

* the sign-off command's ir report of that release run, ``ir/VDD.log``,
  ``VSS.log`` and the per-pin ``NET.voltage.csv``, with each register file
  at the model's 4.73 to 4.77 mW;
* the project's own drop analysis (``flow/common/ir_drop.tcl`` through
  ``scripts/ir_drop.py level``) on the same routed database, with the
  instance powers of that run and the same 210 VDD and 196 VSS sources, at
  the model's power and at 1.5 mW a macro;
* a layer split of the worst points: the own analysis run again with the
  resistance of one layer or via layer at a time scaled by 1.1 and by 0.9.
  Static drop is a linear function of the currents and homogeneous of
  degree one in the resistances, so the central difference, divided by
  0.2, is each layer's exact share, and the shares add up to the drop (they
  did, within 0.03 mV at every point below);
* the lane bank of release 1.0 (commit 5e6f4f4), rebuilt to its routed
  database at 4 threads, with its own workload powers from ``signoff run
  --only power``, under the same own analysis at 1.5 mW a macro.

The own analysis reads higher than the command at the model's power (VDD
10.48 mV against 8.58 mV, VSS 9.54 mV against 9.21 mV) and does not pick
the same worst macro; both use the kit's layer resistances and the same
feed points. The own analysis feeds each point through a voltage source
file, the command through block pins; the cause of the gap was not traced,
and the layer split uses the own analysis only to divide a drop, not to
judge it.

2 Where the worst points sit
============================

Macros are named here by bank and slice: ``g_bank[7].g_slice[2]`` stands
for ``g_bank[7].u_sub_bank.g_slice[2].u_sram.g_32x46.u_macro``.

.. table:: Worst point of each kind, sign-off command, release 1.1 (mV)

   ===================================  =====  =====  ==========================================================
   Kind                                 VDD    VSS    Where
   ===================================  =====  =====  ==========================================================
   register file macros                 8.58   9.21   ``g_bank[7].g_slice[2]`` (VDD), ``g_bank[6].g_slice[1]``
                                                      (VSS), both in the lower macro row
   macros' clock buffers                5.52   5.92   first row above the band, x 72.1 and 134.1 um
   other cells, first 3 um above band   5.48   5.89   row ends beside those buffers
   cells at the block's edges           2.33   2.56   north edge, x 51 um
   other cells                          3.16   2.15   rows above the first 3 um over the band
   ===================================  =====  =====  ==========================================================

The 25 worst points of each rail are macros and the clock buffers above
them. The macros read 3.1 to 8.6 mV on VDD. Those whose centre lies near a
landing column read least (``g_bank[5].g_slice[1]``, centre 0.4 um from the
column at 65.5 um, 3.1 mV), those near the middle between two columns most
(``g_bank[7].g_slice[2]``, ``g_bank[6].g_slice[1]``, ``g_bank[4].g_slice[1]``:
7.5 to 8.6 mV). The M5 straps add to that: of the twelve macros with two VDD
straps over their stripes, which overhang the last strap by 0.7 to 2.2 um,
eight read 7.6 to 8.6 mV; of the twelve with three, whose stripes end within
0.41 um of a strap, ten read 3.1 to 5.2 mV.

The pin channels hold no cells, so no point lies in them. The grid script
meant to cut the M5 straps there back to the band, but its test looked for
gaps narrower than 10 um, and the channels have been 10.28 um wide since
run 004: it found no channel ("0 pin channels" in every grid log since),
and the straps ran through the channels over the whole block. That costs
the channels' macro wires M5 tracks, not drop.

3 How the loss divides
======================

.. table:: Layer shares of the worst macros, own analysis at the model's power, release 1.1 (mV)

   ====  ==========================  =====  ====  ====  ====  ====  ====  ===============
   Rail  Macro                       Drop   M6    V5    M5    V4    M4    M1-M3, V1-V3
   ====  ==========================  =====  ====  ====  ====  ====  ====  ===============
   VDD   ``g_bank[4].g_slice[1]``    10.48  5.54  0.39  1.83  0.23  2.49  0.00
   VDD   ``g_bank[7].g_slice[2]``    8.60   5.06  0.40  1.84  0.24  1.07  0.00
   VSS   ``g_bank[5].g_slice[2]``    9.54   4.77  0.48  2.09  0.27  1.94  0.00
   VSS   ``g_bank[6].g_slice[1]``    9.43   5.50  0.43  1.90  0.25  1.34  0.00
   ====  ==========================  =====  ====  ====  ====  ====  ====  ===============

About 55% of the drop at a worst macro lies in the M6 straps, between the
landing columns and the M5 straps over the macro: over the band each M6
strap gathers the current of two macros along 10.8 um. The M5 straps take
about a fifth, the macros' own M4 stripes 10 to 25% (where a stripe runs up
to 2.3 um past the last M5 strap over it), and the vias (V4 onto the
stripes, V5 up to M6) under 8%. The M2 to M5 stacks and the rails carry no
macro current. The supply pins are on M6, so the top's stacks above them
are outside the lane bank's share.

4 Why the own drop rose from release 1.0 to 1.1
===============================================

.. table:: Own analysis at 1.5 mW a macro, each build with its own workload powers

   ===========  ===========  ======  ======  =====================================
   Build        Power (mW)   VDD %   VSS %   Worst points
   ===========  ===========  ======  ======  =====================================
   release 1.0  57.65        0.563   0.613   macros' clock buffers, first row
   release 1.1  57.93        0.603   0.652   macros' clock buffers, first row
   ===========  ===========  ======  ======  =====================================

Release 1.0 recorded 0.566% and 0.615% (run 023), when each macro counted
its model power less the locked 3.2 mW (1.53 to 1.57 mW); here both builds
count exactly 1.5 mW. At equal macro power the lane bank of release 1.1
draws 0.28 mW more, not less: the 58.9 mW of run 023 counted the macros
higher. The grid and the macros' places are the same in both builds.

At the worst points (``macro_clock_g_bank_6_..._g_slice_0_..._wclk_buffer``
at 26.35, 35.91 um on VDD, ``macro_clock_g_bank_3_..._g_slice_2_..._buffer``
at 134.14, 35.64 um on VSS) the analysis was run once with only the macros
drawing and once with only the cells:

.. table:: Drop at the worst points split by source (mV)

   ====  ===========  ======  =====  =====  ======================
   Rail  Build        Macros  Cells  Total  Rails' share of cells
   ====  ===========  ======  =====  =====  ======================
   VDD   release 1.0  0.648   2.087  2.735  0.95 (M1 0.56, M2 0.39)
   VDD   release 1.1  0.648   3.574  4.222  2.11 (M1 1.26, M2 0.85)
   VSS   release 1.0  0.566   3.124  3.690  2.16 (M1 1.04, M2 1.12)
   VSS   release 1.1  0.566   3.995  4.561  2.77 (M1 1.37, M2 1.40)
   ====  ===========  ======  =====  =====  ======================

The macros' part is the same in both builds; the rise is in the cells'
part, and half of that in the 18 nm M1 and M2 rails. The VDD rail at
y = 35.91 um above the macro pair at x 16.9 to 29.1 um is a segment from
18.95 to 27.05 um, fed by M2 to M5 stacks at 19.9, 22.6 and 25.3 um. Past
the last stack (x above 25.45 um) release 1.0 placed one macro clock buffer
there (20.9 uW in all), release 1.1 two (``g_bank_2`` and ``g_bank_6`` of
slice 0, 46.1 uW), whose current runs up to 1.6 um along the rails. The
rise is therefore a placement effect at the row ends of the first rows
above the band, where the macros' clock buffers sit, more than 1.35 um from
the nearest stack. The lane bank's lower total power does not help there.

5 Not run
=========

The split of the top's share is not part of this run. The rebuilt lane bank
of release 1.0 ran at 4 threads, not at the 8 of run 023, and was not
compared with that run's layout cell by cell; its drop at 1.5 mW a macro is
within 0.003 points of the recorded figures.
