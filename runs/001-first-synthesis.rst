.. ============================================================================
.. 001-first-synthesis.rst  First full-size lane bank synthesis
.. ============================================================================

==================================
Run 001: First Lane Bank Synthesis
==================================

1 Run
=====

The lane bank RTL was synthesized at full size (``NUM_SUB_BANKS`` = 8) with
``make lane_bank-synth``: the SS Liberty of the LVT and SLVT flavours, the
macro view last, ``constraints/lane_bank_func.sdc``, registers kept by name
and polarity, and the clock gate wrapper on ``ICGx2_ASAP7_75t_L``. The first
run read the RTL as it stood in the working tree before it was committed
(17,150 cells). The figures below are from the committed RTL.

Synthesis proved its own netlist equal to the design as read, and
reported 16,941 cells, 3,742 of them registers, with the clock of 1,176 ps
missed by 1 ps on its own layout estimate. The log lines are kept with the
tool set-up (tools/logs).

2 Cell count
============

The count is well under the plan's estimate of 27,000 and the planned size
of 54,000, so the planned ``NUM_SUB_BANKS`` of 8 needs no fallback.

.. table:: Cells after synthesis

   =====================  ========  ===========
   Group                  Cells     Area (um2)
   =====================  ========  ===========
   standard cells         16,917    2,635.5
   of them LVT            16,779    2,618.7
   of them SLVT           138       16.8
   of them flops          3,742     1,091.2
   of them clock gates    66        18.3
   macros                 24        2,451.5
   =====================  ========  ===========

SLVT cells are 0.8% of the standard cells, against the limit of 35%. Every
flop is a ``DFFHQNx1``, which has the scan twin ``SDFHx1``. The macro area is
taken from the LEF (6.08 x 16.8 um each); the Liberty view gives a smaller
area.

3 Unchecked
===========

The 1 ps miss in the synthesis estimate is an output path (``inj_seq``) timed from the
clock source, which the placed timing of run 006 does not confirm. The
synthesis estimate of slack was not compared with placement path by path.
