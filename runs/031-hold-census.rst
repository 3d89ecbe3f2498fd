.. ============================================================================
.. 031-hold-census.rst  Hold buffers of release 1.2 at both levels
.. ============================================================================

=================================================
Run 031: Hold Buffer Census of Release 1.2
=================================================

1 Run
=====

This run changes nothing in the design. It counts the hold buffers
(instances ``hold<N>``, BUFx2 and BUFx4 LVT) of release 1.2, the design of
commit 99cb564 in the 8-thread rebuild of run 030, at the lane bank and at
the top. It read that build's stage databases, the views of the lane bank
and the release's sign-off results (extraction, per-endpoint slacks and
liberty copies), and wrote nothing into the build. The command was:

::

   make hold-census CENSUS_LB=REL/lane_bank CENSUS_VRF=REL/vrf \
       CENSUS_SIGNOFF_LB=REL/release/lane_bank CENSUS_SIGNOFF_VRF=REL/release/vrf \
       CENSUS_OUT=/var/cache/tineola/census

with ``REL`` the release build. It took 8.3 minutes, with two sessions of
two threads side by side. The tables of each level (``buffers.csv``,
``groups.csv``, ``correlation.csv``, ``delivered.csv``) and ``summary.txt``
are in the output folder.

Each buffer is assigned to the first stage database that holds it and to
the group of the worst hold path through its output at FF. The timing
with and without the buffers is sign-off's own: the open timer reads
sign-off's DEF, its FF extraction and its liberty copies, with the mode's
SDC, so every endpoint's slack equals the release's ``sta.tsv`` (largest
difference 0.00 ps in both modes at both levels). Without the buffers,
``remove_buffers`` takes out the named hold buffers only, ahead of the
constraints. Each merged net then keeps its own extracted network, and the
loads that it took over from the removed nets hang on it unannotated,
without wire delay (1,767 partially annotated nets at the lane bank, 1,272
at the top). Setup is sign-off's SS slack of the same endpoints.

2 Hold buffers by stage
=======================

The buffers were inserted by these stages (area in um2):

.. table:: Hold buffers of release 1.2

   =========  ================  =======  ======  ======  ======
   Level      Stage             Margin   BUFx2   BUFx4   Area
   =========  ================  =======  ======  ======  ======
   lane bank  4_2_repair        8 ps     2,252   993     265.6
   lane bank  5_1_global_route  8 ps     474     11      35.7
   lane bank  all               \-       2,726   1,004   301.2
   top        clocked           10 ps    2,145   1,713   331.3
   top        eco               8 ps     182     3       13.6
   top        all               \-       2,327   1,716   344.8
   =========  ================  =======  ======  ======  ======

The lane bank's repair stage inserted 3,245 buffers and its global route
stage 485. At the top the clock tree stage inserted 3,858 and the ECO 185.
The clock tree stage of the lane bank and the routing and final stages of
both levels inserted none.

3 Groups
========

The following tables give each group's count, area, worst hold slack at FF
with and without every hold buffer, and the worst SS setup slack of the
endpoints it serves. Hold does not depend on the period, so both modes read
alike. Over-repair is the worst hold slack with the buffers, since the SDC
already holds sign-off's 8 ps hold uncertainty.

.. table:: Lane bank groups (ps, area in um2)

   ========================  =====  =====  =========  ============  ==========  ===========  ===========
   Group                     Count  Area   Hold with  Hold without  Setup func  Setup shift  Over-repair
   ========================  =====  =====  =========  ============  ==========  ===========  ===========
   ``wb_`` inputs            1,317  108.7  15.9       -39.0         110.1       8,934        15.9
   scan shift (SI)           1,159  89.4   9.5        -38.0         246.4       4,695        9.5
   ``ld_`` inputs            673    53.6   16.3       -38.6         102.0       8,926        16.3
   ``perm_wr_`` inputs       463    40.9   14.4       -39.6         51.9        8,876        14.4
   register to register      114    8.4    16.4       5.9           956.9       9,781        16.4
   macro inputs              4      0.3    38.0       20.3          72.5        8,897        38.0
   ========================  =====  =====  =========  ============  ==========  ===========  ===========

At the lane bank the port groups need their delay for the hold check at the
capturing register's D pin, in both modes (274 ``wb_``, 137 ``ld_`` and 131
``perm_wr_`` endpoints fail without the buffers). The scan group needs it
at 131 SI pins. The worst are ``g_writer[2].u_port.u_data.q[41]`` (D, -39.0
ps) and ``g_writer[1].u_port.u_data.q[98]`` (SI, -38.0 ps). No check needs
the 118 buffers of the register and macro groups.

.. table:: Top groups (ps, area in um2)

   ========================  =====  =====  =========  ============  ==========  ===========  ===========
   Group                     Count  Area   Hold with  Hold without  Setup func  Setup shift  Over-repair
   ========================  =====  =====  =========  ============  ==========  ===========  ===========
   lane ``perm_out`` pins    1,913  172.6  55.6       17.3          599.2       700.0        55.6
   ``fill_in`` inputs        995    82.5   4.6        -31.4         287.9       9,112        4.6
   ``sched_`` inputs         904    71.6   18.9       -26.5         303.2       799.9        18.9
   scan shift (SI)           171    13.6   5.5        -18.5         433.5       5,728        5.5
   lane ``err_`` pins        28     2.1    64.5       45.1          628.8       732.4        64.5
   register to register      27     2.0    12.7       1.4           737.4       775.3        12.7
   lane ``nfull`` pins       4      0.4    67.8       54.4          617.4       723.1        67.8
   lane ``inj_`` pins        1      0.1    59.5       45.5          772.1       9,596        59.5
   ========================  =====  =====  =========  ============  ==========  ===========  ===========

At the top the ``fill_in`` and ``sched_`` inputs need their delay at the
capturing register's D pin (288 and 207 endpoints fail without it, worst
``u_fill_pipe.fill_south[285]`` at -31.4 ps), and the scan group at 63 SI
pins. The 1,946 buffers behind the lane bank outputs (``perm_out``,
``err_``, ``nfull``, ``inj_``), 175.2 um2 or half the top's hold area, are
needed by no sign-off check: without them those paths still hold by 17.3
ps. They serve the lane bank output budgets that the flow adds to the top's
repair (``lane_output_holds`` in the top's settings), which sign-off does
not apply. No pclk path and no lane bank input pin is served by a hold
buffer.

4 Buffers that could go on their own
====================================

For each buffer, its own delay on the worst path (9.2 to 25.5 ps, 12.3 ps
on average at the lane bank, 12.0 ps at the top) is subtracted from the
slack through it, and the smaller value of the two modes is kept. A buffer
with room left could be removed alone. Removal of several on one path adds
up, so the counts are not a removal list.

.. table:: Buffers removable alone, by slack left

   =========  ======  ===========  ======  ===========
   Left       Lane bank            Top
   ---------  -------------------  -------------------
   (ps)       Count   Area (um2)   Count   Area (um2)
   =========  ======  ===========  ======  ===========
   0          3,627   291.1        3,555   303.2
   3          3,455   276.4        3,502   298.7
   5          3,187   254.2        3,387   288.2
   =========  ======  ===========  ======  ===========

The port groups are built from chains of about five buffers, each of which
alone leaves the path with room, while the chain as a whole is needed.

5 Estimates against sign-off
============================

On the final routed database of each level, hold slack at FF (functional
mode) was read with the flow's placement estimate (``estimate_parasitics
-placement`` with the level's ``set_wire_rc`` settings), the lane bank's
global route estimate, and the flow's own extraction (cut resistances set,
then ``extract_parasitics`` with the platform's rules). The table gives
estimate minus sign-off over the endpoints within 60 ps of sign-off:

.. table:: Hold slack, estimate minus sign-off at FF (ps)

   =========  =================  =========  =====  =====  ===  ======  =====  ======  =====
   Level      Estimate           Endpoints  Count  Mean   Std  P1      P99    Min     Max
   =========  =================  =========  =====  =====  ===  ======  =====  ======  =====
   lane bank  placement          all        7,728  -2.79  4.9  -14.94  4.59   -18.91  13.62
   lane bank  global route       all        7,728  -0.71  5.9  -13.21  15.48  -15.76  19.12
   lane bank  flow extraction    all        7,728  -1.02  4.4  -13.07  3.62   -14.44  4.57
   top        placement          all        5,262  0.33   4.0  -12.74  8.21   -16.18  23.50
   top        placement          lane pins  1,828  1.88   1.5  -1.67   4.01   -5.24   23.50
   top        flow extraction    all        5,262  0.54   2.9  -12.04  7.03   -13.42  8.42
   top        flow extraction    lane pins  1,828  0.93   0.7  0.30    2.87   -2.45   6.10
   =========  =================  =========  =====  =====  ===  ======  =====  ======  =====

A positive value is an estimate that reads more hold slack than sign-off.
At the lane bank's global route stage one endpoint in a hundred reads 15 ps
or more too high, above the 8 ps margin, and at the top's ECO the flow's
extraction reads up to 8.4 ps too high, just above its 8 ps margin.

6 Slack delivered by each repair
================================

The final sign-off hold slack at FF (worse of the two modes) at the
endpoints that each repair's buffers serve, against the margin it asked:

.. table:: Final hold slack at the endpoints served (ps)

   =========  ================  ======  =========  ====  ====  ======  ====  ====  ============
   Level      Stage             Margin  Endpoints  Min   P10   Median  P90   Max   Below margin
   =========  ================  ======  =========  ====  ====  ======  ====  ====  ============
   lane bank  4_2_repair        8       1,493      9.5   15.4  20.0    27.8  49.8  0
   lane bank  5_1_global_route  8       485        16.9  20.4  23.3    30.9  39.5  0
   top        clocked           10      1,245      4.6   8.3   57.6    87.3  99.7  160
   top        eco               8       172        15.2  17.2  19.3    27.2  51.4  0
   =========  ================  ======  =========  ====  ====  ======  ====  ====  ============

Every lane bank repair delivered more than its margin, with a median 12 to
15 ps above it. At the top, 160 endpoints served by the clock tree stage
(``fill_in`` and scan) end below its 10 ps margin, down to 4.6 ps, and the
high median there comes from the lane bank output paths of section 3.

7 Checks of the census
======================

The census fails with a message and a non-zero exit on a missing file, a
sign-off report without its end line or with an unparsed slack line, a
table of the layout tool whose row count disagrees with its end line, a
rerun that lacks sign-off endpoints, and a removal that leaves more than
5% of the buffers or takes any other instance. A copy of the lane bank's
sign-off folder with ``timing/shift/FF/sta.tsv`` cut to 12,000 lines
stopped it before any session ran:

::

   hold_census.py: .../timing/shift/FF/sta.tsv: no end line, the report is cut short
   make: *** [scripts/census.mk:26: hold-census] Error 1

The layout tool's own timer did not reproduce sign-off. On the same
database and extraction it read hold up to 14.6 ps lower at about 1,070 of
the 1,091 output ports, because it takes the reference pin of the port budgets at its late
clock arrival and picked another reference register, and up to 11 ps lower
at about 700 register endpoints through some complex cells. The sign-off
timing therefore runs in the open timer. That timer in turn stopped the
gated clocks in shift mode with the kit's liberty, and only the release's
own liberty copies, whose clock gate arcs carry no condition on the scan
enable, gave all of sign-off's endpoints. Its ``remove_buffers`` refused
every buffer once the SDC was read, and a call with the whole list as one
argument took out 3,115 other buffers, which the removal check caught.

8 Not run
=========

The flat timing across both levels was not run, so whether the lane bank
output buffers at the top serve the flat check is open. Removing the
buffers that section 4 counts was not tried, and no repair was run again
with other margins. The top's global route stage repairs nothing and has
no estimate here. The correlation covers functional mode only.
