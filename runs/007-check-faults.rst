.. ============================================================================
.. 007-check-faults.rst  The flow's checks on bad inputs
.. ============================================================================

================================
Run 007: Checks on Bad Inputs
================================

1 Run
=====

Each check that the flow adds was run once on a damaged copy of the placed
lane bank of run 006, to see it fail. The copies lay outside the
repository and were removed afterwards.

2 Constraint and layout checks
==============================

``flow/common/checks.tcl`` was run on a copy of the functional SDC whose
operand output delay names ``operand_*`` instead of ``opnd_*``. It exits 1:

::

   FAULT: get_ports operand_* matches nothing
   FAULT: check_setup finds gaps in the constraints, see .../check_setup.rpt
   checks.tcl: 2 faults

The gap report lists the 774 outputs left without a delay
(``Warning: There are 774 output ports missing set_output_delay.``).

It was then run on a copy of the database in which one macro was unfixed,
moved outside the core, turned R90 and cut from VDD. It exits 1:

::

   FAULT: macro g_bank\[0\]...u_macro is not fixed (PLACED)
   FAULT: macro g_bank\[0\]...u_macro lies outside the core
   FAULT: macro g_bank\[0\]...u_macro is turned (R90)
   FAULT: g_bank\[0\]...u_macro/VDD has no supply net
   FAULT: supply VSS: PSM-0069
   checks.tcl: 5 faults

3 Floorplan and scan targets
============================

``scripts/check_lane_bank.py`` was run on a copy of the placed DEF with
sub-bank 0 of slice 0 drawn unmirrored, and with a copy of the layer
settings that allowed M7. It exits 1:

::

   FAULT: macro g_bank[0].u_sub_bank.g_slice[0].u_sram.g_32x46.u_macro is N, the plan has FN (sub-bank 0)
   FAULT: /tmp/.../settings.tcl lets routing reach M7
   check_lane_bank.py: 2 faults

Its first version also failed on the good layout: it stopped each chain at
the first buffer that repair had put on a scan link, and it wanted the east
pins in the lower 40% of the edge where the plan says near the south end.
Chains are now followed through buffers and inverters, and the east pins
must lie in the southern half.

4 Unchecked
===========

Channel width between lane banks is a top-level target and is not checked
here. The clock-domain check of the chains follows buffers, inverters and
clock gates only, which is all that the tree holds before clock tree
synthesis.
