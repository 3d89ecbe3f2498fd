.. ============================================================================
.. 010-equivalence-early.rst  Equivalence and early sign-off of the placement
.. ============================================================================

=========================================
Run 010: Equivalence and Early Sign-off
=========================================

1 Equivalence
=============

``make lane_bank-equiv`` proved the placed netlist of run 006, with its
stitched scan chains, equal to the RTL, in 33 s on 8 threads, and that of
run 011 in 31 s. The reference
was built from the RTL with the behavioural clock gate wrapper. The scan
enable is held at 0, and the scan outputs are taken off both designs.

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0

2 Early sign-off
================

The sign-off configuration of the lane bank (``signoff/lane_bank.toml``)
does not exist yet, so the early run used a trial configuration under
``build/lane_bank/early_try``: the locked limits, the functional and shift
SDC as its two modes, the macro, and one ``[[timing.port]]`` entry for each
port group with the budgets of ``constraints/lane_bank_common.sdc``. Without
those entries every port fails the ``sdc`` check, since the locked limits of
the lane bank give no port budgets.

::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL lane_bank (not signed off): 5 passed

The run took 95 s on the DEF of run 006 and 115 s on that of run 011, with
the same result. ``make lane_bank-early`` names
``signoff/lane_bank.toml`` and fails until that file exists.
