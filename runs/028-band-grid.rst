.. ============================================================================
.. 028-band-grid.rst  A lane bank grid for the macro model's power
.. ============================================================================

=====================================================
Run 028: A Lane Bank Grid for the Macro Model's Power
=====================================================

1 Run
=====

Run 027 found about 55% of the lane bank's worst drop in the M6 straps over
the macro band, a fifth in the M5 straps and 10 to 25% in the macros' own M4
stripes where they overhang the last M5 strap. This run changes
``flow/lane_bank/grid.tcl`` at those causes, judges each idea on the own
drop analysis first, and the chosen grid with ``signoff run
signoff/lane_bank.toml --only power,ir`` on the routed lane bank, then with
the top rebuilt on its views.

2 Ideas on the own analysis
===========================

Each idea was built on the routed lane bank of release 1.1, with the
signal wires and the old grid taken off and ``grid.tcl`` run with the
change; the sources were those of the new M6 straps at the top's landing
columns. Figures are the own analysis with the model's power (release 1.1:
1.497% VDD, 1.363% VSS).

.. table:: Own analysis of grid ideas, model power (percent of 0.7 V)

   =================================================================  ======  ======
   Idea                                                               VDD     VSS
   =================================================================  ======  ======
   release 1.1                                                        1.497   1.363
   M6 straps 0.544 um wide, 5.4 um pitch                              1.101   1.002
   M6 pairs every 2.7 um over the whole block                         0.889   0.773
   M6 pairs every 2.7 um over the band only (six more pairs)          0.889   0.773
   the same, the new pairs not landed on by the top                   0.669*  0.647*
   top's landing columns every 5.4 um                                 0.789   0.854
   M5 straps every 1.35 um over the whole block                       0.978   0.962
   M5 straps 0.408 um wide                                            1.213   1.201
   second M5 set over the macros only, 3 um above the band            0.981   0.965
   band M6 pairs and second M5 set over the macros, to the band top   0.692   0.704
   the same, the M5 set 3 um above the band                           0.526   0.505
   the same, pin channels' M5 cut back to the band                    0.526   0.505
   the same, the band's M6 pairs 0.544 um wide                        0.460   0.405
   =================================================================  ======  ======

\* with the second M5 set, 3 um above the band.

The band's M6 pairs do all that pairs over the whole block do. The second
M5 set ended at the band's top leaves the first rows above the band, where
the macros' clock buffers sit, as the worst points (0.692%, 0.704%); run 3 um
into the rows, it reaches them (run 027, section 4). Cutting the pin
channels' M5 back to the band, which the grid script meant to do since run
004, changes no drop.

3 The grid
==========

* six more M6 pairs over the macro band, half way between the others
  (pitch 2.7 um there), which are supply pins like the rest: each lane bank
  now has 20 M6 straps a net, 300 VDD and 280 VSS landing points;
* a second set of M5 straps, 1.35 um from the first, kept only where a
  strap lies wholly over a macro, from the south edge to 3 um above the
  band; elsewhere the strap, its vias and its stacks from the rails are
  taken off, and the rails' own M1 to M2 vias stay;
* the pin channels' test finds gaps of 5 to 12 um, so the M5 straps there
  are cut back to the band as the script describes;
* the top places its M8 straps beside the pairs of the 5.4 um lattice
  only, since the band's pairs lie too close for their own; its M7 straps
  land on every strap (``flow/vrf/power.tcl``).

The first routed run left 22 M5 minimum-area markers at one macro's edge:
vias onto a stripe's end stood off the centre line of a second-set strap
that was taken off, and stayed behind. A via now belongs to the strap whose
width holds its centre. A second try took off the M1 to M2 vias of the
rails under removed straps, which left a rail segment above the band
unconnected (the own analysis stopped on it); the rails' vias now stay.

4 Results
=========

.. table:: Lane bank, release 1.1 and the two widths of the band's new M6 pairs

   ============================  ===========  ===========  ===========
   Figure                        release 1.1  0.288 um     0.416 um
   ============================  ===========  ===========  ===========
   ir, sign-off command, VDD     1.2254%      0.6411%      0.59%
   ir, sign-off command, VSS     1.3151%      0.6313%      0.57%
   own analysis at 1.5 mW, VDD   0.603%       0.345%       n/a
   own analysis at 1.5 mW, VSS   0.652%       0.422%       n/a
   placement, worst setup        +25.3 ps     +18.2 ps     +16.5 ps
   global route, worst setup     +11.3 ps     +18.8 ps     +16.1 ps
   global route, overflow        12           22           29
   global route, over tracks     0            0            0
   routed, setup SS (flow)       +23.6 ps     +29.3 ps     +35.5 ps
   routed, hold FF (flow)        +7.5 ps      +6.9 ps      +4.2 ps
   router markers                0            0            0
   cells after layout            26,877       26,633       26,630
   utilization                   53.6%        53.4%        53.5%
   ============================  ===========  ===========  ===========

The overflow counts the edges over the capacity less the layer reserve;
none is over its tracks, and the tightest area at global route lies in the
pin channel at x 59 to 62 um, y 28 to 31 um. The command's worst point is
now the macro ``g_bank[6].g_slice[1]`` on both rails (4.49 mV VDD,
4.42 mV VSS); the own analysis at 1.5 mW finds the clock root buffer at
the north edge (56.16, 76.14 um) worst. The layer split at the worst macro
(own analysis, model power): M6 2.41 mV, M4 0.47, M5 0.29, V4 0.13, V5
0.12 of 3.42 mV.

The band's pairs at 0.288 um are kept: they pass with 0.06 and 0.07 points
to spare, and the wider pairs, which leave 0.11 and 0.13, cost 2.7 ps of
hold at FF and more M6 in the tightest channel. The top rebuilt on the new
views lands on every new point (``scripts/landing.py check``: 300 VDD and
280 VSS vias a lane bank, none without a source) and drops 1.40% on VDD and
1.49% on VSS by the sign-off command (release 1.1: 1.422% and 1.507%).

5 Not run
=========

The grid ideas of section 2 were judged on one placement, that of release
1.1, with the new grid drawn over it, not each through its own placement
and routing; only the two widths of section 4 went through the whole flow.
The 0.416 um pairs did not go through the top or a whole sign-off.
