.. ============================================================================
.. table.rst  Implementation runs and their figures
.. ============================================================================

=========================
Tineola-VRF Run Table
=========================

1 Lane bank
===========

Each row is one run of the lane bank flow, with the record that explains it.
Slack is at SS with derates and uncertainty, before the clock tree (ideal
clocks, macro clock pins 60 ps early). Overflow is the summed excess of the
crowded gcell edges in the placed congestion estimate. Cell area counts the
standard cells with taps, and utilization adds the macros, over the core.

.. table:: Lane bank runs

   ===  ===========================  =========  ======  ======  =======  ========  ===  ========  ===========
   Run  Record                       Stage      WNS ps  TNS ps  Hold ps  Overflow  DRC  Cell um2  Utilization
   ===  ===========================  =========  ======  ======  =======  ========  ===  ========  ===========
   001  001-first-synthesis          synthesis  0       n/a     n/a      n/a       n/a  2635.5    n/a
   002  002-first-placement          placement  0       0       -11.7    11889     n/a  3178.2    49.0 %
   003  003-macro-ties               placement  0       0       -11.8    7852      n/a  3172.8    48.9 %
   004  004-wider-channels           placement  0       0       -11.6    5138      n/a  3170.3    48.9 %
   005  005-macro-grid               placement  0       0       -11.3    2910      n/a  3170.4    48.9 %
   006  006-supply-straps            placement  0       0       -11.4    3488      n/a  3191.2    49.1 %
   007  007-check-faults             checks     n/a     n/a     n/a      n/a       n/a  n/a       n/a
   010  010-equivalence-early        placement  n/a     n/a     n/a      n/a       n/a  n/a       n/a
   011  011-tie-cells-kept           placement  0       0       -11.0    729       n/a  3142.9    48.6 %
   012  012-budgets-clock-tree       repair     0       0       8.1      n/a       n/a  n/a       53.0 %
   013  013-macro-band-routing       routed     0       0       8.0      1         0    3683.5    53.4 %
   014  014-first-signoff            sign-off   0       0       7.0      1         0    3683.5    53.4 %
   018  018-first-pass-release       sign-off   0       0       6.9      n/a       0    3663.5    53.5 %
   022  022-closure-clock-budgets    sign-off   0       0       8.6      n/a       0    3676.6    53.3 %
   023  023-release-1.0              sign-off   0       0       8.6      n/a       0    3676.6    53.3 %
   024  024-lock-trial-budget-split  sign-off   0       0       8.6      n/a       0    3644.7    53.3 %
   025  025-budgets-closed           sign-off   0       0       6.9      n/a       0    3663.8    53.5 %
   026  026-release-1.1              sign-off   0       0       7.4      n/a       0    3681.6    53.6 %
   027  027-ir-drop-analysis         own IR     n/a     n/a     n/a      n/a       n/a  n/a       n/a
   028  028-band-grid                sign-off   0       0       7.3      22        0    3658.2    53.4 %
   030  030-release-1.2              sign-off   0       0       7.3      22        0    3658.2    53.4 %
   031  031-hold-census              census     n/a     n/a     n/a      n/a       n/a  n/a       n/a
   032  032-hold-repair              sign-off   0       0       7.0      18        0    3425.1    51.5 %
   033  033-own-drop-analysis        own IR     n/a     n/a     n/a      n/a       n/a  n/a       n/a
   034  034-release-1.3              sign-off   0       0       7.0      19        0    3425.1    51.4 %
   035  035-release-1.4              sign-off   0       0       7.0      19        0    3425.1    51.4 %
   036  036-release-1.5              sign-off   0       0       7.5      18        0    3481.4    51.9 %
   037  037-release-1.6              sign-off   0       0       7.5      18        0    3481.4    51.9 %
   038  038-950-trial                placement  -39.0   -2569   -3.6     37        n/a  3325.0    50.2 %
   039  039-release-1.7              sign-off   0       0       6.6      35        0    3483.5    51.9 %
   040  040-power-up-handshakes      sign-off   0       0       7.5      30        0    3488.3    51.9 %
   041  041-release-1.8              sign-off   0       0       6.6      30        0    3506.4    52.1 %
   ===  ===========================  =========  ======  ======  =======  ========  ===  ========  ===========

Up to run 011 the hold figures are from ideal clocks, before the clock tree
and any hold repair. From run 012 on the clocks are propagated through the
tree, hold is the worst of SS and FF, run 012 is on estimated wires, and
runs 013 and 014 are on extracted wires (run 014 as sign-off reads them).
Overflow from run 013 on is that of the global route, over the capacity
less the layer reserve, and DRC counts the router's markers. From run 024 on
the cell area is the sign-off command's figure, which leaves out the tap
cells.

2 Top level
===========

Each row is one run of the top's flow, with the record that explains it.
Slack has derates and uncertainty, with the lane banks timed by their
views. In runs 008 and 009 it is at SS before the clock tree (ideal
clocks), and WNS and TNS hold the one failing path, from ``presetn`` to
``apb_pready``. From run 015 on it is that of the routed top on the flow's
own extraction, setup at SS and hold at FF. Overflow is that of the first
global route. Cell area counts the top's standard cells with taps, and
utilization adds the four lane banks, over the die. Run 008 used
placeholder lane bank views, run 015 the views of the placed lane bank.

.. table:: Top level runs

   ===  ===========================  ============  =======  =======  =======  ========  ===  ========  ===========
   Run  Record                       Stage         WNS ps   TNS ps   Hold ps  Overflow  DRC  Cell um2  Utilization
   ===  ===========================  ============  =======  =======  =======  ========  ===  ========  ===========
   008  008-vrf-floorplan            placement     -2959.5  -2959.5  36.0     1068      n/a  2215.7    83.8 %
   009  009-vrf-placement            placement     -2959.3  -2959.3  28.4     975       n/a  2521.6    84.1 %
   015  015-vrf-clock-route          routed        0        0        -77.0    3594      0    2357.5    84.0 %
   016  016-vrf-routed-views         GDS           0        0        10.0     3877      0    2546.2    84.3 %
   017  017-project-checks           flat timing   0        0        7.0      n/a       n/a  n/a       n/a
   018  018-first-pass-release       sign-off      0        0        -0.05    n/a       0    2503.8    n/a
   019  019-mutants                  function      n/a      n/a      n/a      n/a       n/a  n/a       n/a
   020  020-flat-timing              flat timing   0        0        2.8      n/a       n/a  n/a       n/a
   021  021-ir-stand-in              own IR check  n/a      n/a      n/a      n/a       n/a  n/a       n/a
   022  022-closure-clock-budgets    sign-off      0        0        5.7      n/a       0    2502.5    n/a
   023  023-release-1.0              sign-off      0        0        7.0      n/a       0    2507.7    n/a
   024  024-lock-trial-budget-split  sign-off      0        0        5.8      n/a       n/a  2678.3    n/a
   025  025-budgets-closed           sign-off      0        0        6.9      n/a       0    2569.8    n/a
   026  026-release-1.1              sign-off      0        0        6.3      n/a       0    2663.6    n/a
   028  028-band-grid                sign-off      0        0        4.5      n/a       0    2632.4    n/a
   029  029-port-side-accounting     flat timing   0        0        n/a      n/a       n/a  n/a       n/a
   030  030-release-1.2              sign-off      0        0        4.6      n/a       0    2632.4    n/a
   031  031-hold-census              census        n/a      n/a      n/a      n/a       n/a  n/a       n/a
   032  032-hold-repair              sign-off      0        0        7.9      n/a       0    2397.8    n/a
   033  033-own-drop-analysis        own IR check  n/a      n/a      n/a      n/a       n/a  n/a       n/a
   034  034-release-1.3              sign-off      0        0        8.1      n/a       0    2397.3    n/a
   035  035-release-1.4              sign-off      0        0        8.1      n/a       0    2401.8    n/a
   036  036-release-1.5              sign-off      0        0        9.8      n/a       0    2546.2    n/a
   037  037-release-1.6              fix sign-off  0        0        9.8      n/a       0    2546.2    n/a
   038  038-950-trial                routed        0        0        8.6      n/a       0    2554.7    n/a
   039  039-release-1.7              sign-off      0        0        7.1      n/a       0    2678.0    n/a
   040  040-power-up-handshakes      sign-off      0        0        6.5      n/a       0    2661.3    n/a
   041  041-release-1.8              sign-off      0        0        9.5      n/a       0    2659.7    n/a
   ===  ===========================  ============  =======  =======  =======  ========  ===  ========  ===========
