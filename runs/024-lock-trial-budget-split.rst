.. ============================================================================
.. 024-lock-trial-budget-split.rst  Macro power lock, permute output hold
.. ============================================================================

====================================================================================
Run 024: Macro Power as Locked, Top Side of the Permute Outputs and the Budget Split
====================================================================================

1 Run
=====

``make -k signoff THREADS=8`` in the working checkout at commit dac4171 with
the changes of this run uncommitted, started on a fresh machine with an
empty build. The lane bank was the design of release 1.0. The top was built
twice: first as release 1.0, then, once the lane bank's sign-off had ended,
again from the clock tree stage with the ``perm_out_`` repair below, and
that top was signed off. The run is a measurement, not a release. Three
slips are on record:

* the top's GDS stage was not rerun after the rebuild, because the final
  DEF and netlist were made by a rule without a recipe. The top's drc and
  lvs checks therefore compared the new database with the old GDS and fail
  on 455,856 wires; no other check reads the GDS. The rule now has an empty
  recipe, which makes the GDS follow;
* a second make call with another thread count rewrote the lane bank's
  synthesis netlist and first two floorplan stages during the lane bank's
  sign-off, after its rtl and equivalence checks had ended. Later checks
  read only the routed views, which stayed as they were;
* for some seconds during the lane bank's sign-off the working tree's
  changed files were back at the last commit. The lane bank's figures equal
  those of the trial of these limits on release 1.0 to every digit given.

2 Macro power as locked
=======================

The locked limits now give the lane bank no macro power figure, so its
power and drop count the macro model's own power, and give the top
``power.macro_mw.lane_bank = 60.0``. The sign-off command ran both power and
ir checks at both levels. The lane bank's drop fails against 0.7 %, on the
model's 4.7 mW a macro; the project's own analysis, with each macro at the
specification's 1.5 mW, passes.

.. table:: Static drop and power

   ==================================  ==========  ==========  =========
   Figure                              VDD         VSS         Power
   ==================================  ==========  ==========  =========
   lane bank, sign-off command         1.2266 %    1.3154 %    135.7 mW
   lane bank, own check, 1.5 mW macro  0.563 %     0.613 %     57.6 mW
   top, sign-off command               1.3389 %    1.378 %     258.9 mW
   top, own check                      1.469 %     1.377 %     249.5 mW
   top command plus lane bank own      1.902 %     1.991 %
   ==================================  ==========  ==========  =========

The macros of the lane bank's ``power/instances.tsv`` draw 4.731 to
4.774 mW. At the top, ``power/instances.tsv`` lists each of the four lane
bank instances at 0.000 mW, since the lane bank's timing view has no power
tables; the 60 mW of each comes from the limit and enters the total and the
drop only. The top's report notes: "the power of lane_bank is only what
Liberty and power.macro_mw state, if anything, so power and IR drop are
estimates". The top's worst points are rebuffer cells in the channel, at
(192.834, 90.99) on VDD and (115.83, 90.72) on VSS.

3 Top side of the permute outputs
=================================

In release 1.0 the top's side of ``perm_out_`` hold had -37.2 ps at SS and
-5.8 ps at FF against the 0 ps budget, while the lane bank's side had 46.8
and 18.6 ps. The permute input registers sit behind clock gates with their
own gated trees, 537 ps late at SS on u_lane2's path against a lane bank
mean of about 485 ps. A try that fed these gates from higher up the tree
found them, on placement estimates, within 15 ps of the lane bank's mean
on the average of SS and FF, so it would have moved nothing at FF and left
SS short, and an earlier capture clock would take the FF spread (27.9 ps
early already) past its 30 ps limit. The top instead repairs its own side:
in the clock tree and ECO stages the lane bank's arcs from ``clk`` to
``perm_out_`` take, at each corner, the time that the budget promises, and
hold repair closes the rest of the path to its margin.

::

   lane output budget: u_lane2 perm_out_* at SS, mean register arrival 465.3 ps, pins held to 473.3 ps
   lane output budget: u_lane2 perm_out_* at FF, mean register arrival 282.3 ps, pins held to 290.3 ps

On the flow's extraction the top's side of these paths went from -31.0 ps
at SS and -1.5 ps at FF to +36.6 and +38.0 ps; flat timing on sign-off's
extraction reads +32.5 and +31.9 ps. The repair runs on placement estimates,
which read hold up to 50 ps worse than extracted wires, so it added more
than the margin needs: the top's cell area went from 2,507.7 to 2,678.3 um2
and its final netlist holds 4,008 hold buffers. Top setup +114.2 ps, hold
+5.8 ps at FF.

4 Budget split
==============

``make check-flat`` now fails when either side of a group misses its share
in any lane bank, corner or mode. On this build it failed in all four runs:
``wb_``, ``ld_`` and ``scan_`` setup at SS on the top's side (down to
-42.6 ps at u_lane0/wb_fma1_data[14]), and ``cfg_`` hold at FF on the top's
side (-2.1 ps at u_lane0/cfg_arb_prio[3]). ``scripts/budget_split.py`` read
the four runs and moved every group whose top side had less than 20 ps in
setup or 10 ps in hold. The lane bank's side stays above zero in every
case, so no group needs a fix on the top's side beyond ``perm_out_``.

::

   group      check  mode    budget   top SS  top FF lane SS lane FF      new  lane SS lane FF  result
   cfg_       hold   func        40     80.1    -2.1    68.9    51.8       25     53.9    36.8  moved
   ld_        hold   func         0     15.6     1.7    42.1    14.8      -10     32.1     4.8  moved
   ld_        setup  func       763    -26.1    74.3   137.4   233.0      810     90.4   186.0  moved
   perm_out_  hold   func         0     32.5    31.9    46.7    18.5        0     46.7    18.5  kept
   perm_wr_   hold   func         0     53.0     7.2    57.8    27.7       -5     52.8    22.7  moved
   rst_n      hold   func        80    136.0     7.7   161.6   120.7       75    156.6   115.7  moved
   scan_      hold   func         0     15.5     1.7    31.2    10.1      -10     21.2     0.1  moved
   scan_      setup  func       643    -14.8    79.9   313.1   399.4      680    276.1   362.4  moved
   wb_        hold   func         0     15.5     1.7    41.4    13.1      -10     31.4     3.1  moved
   wb_        setup  func       643    -42.6    66.2   238.4   343.5      710    171.4   276.5  moved

The shift mode gives the same rows except ``scan_`` setup, where the top
has 867.6 ps against 5,055 ps. The new budgets are in the lane bank's
constraints and its sign-off set-up; run 025 closes the lane bank against
them.

5 Not run or unchecked
======================

The top's drc and lvs on a GDS of this database, and the scan, target and
landing checks against a matching pair of levels; run 025 repeats them.
