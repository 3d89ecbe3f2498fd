.. ============================================================================
.. 032-hold-repair.rst  Hold repair at the cause, at both levels
.. ============================================================================

=============================================
Run 032: Hold Repair at the Cause
=============================================

1 Run
=====

Run 031 counted 3,730 hold buffers in the lane bank and 4,043 at the top
of release 1.2, built from BUFx2 and BUFx4 alone, since both levels' dont-use
pattern ``*xp*_ASAP7*`` also bars the kit's hold buffers. It found four
causes:

* each ``wb_``, ``ld_`` and ``perm_wr_`` input of the lane bank needs about
  39 ps of delay at FF for its budget, built from chains of about five
  buffers;
* 1,159 lane bank buffers and 171 at the top repair scan shift paths between
  neighbours on different clock gates, whose trees share only their roots,
  so the 5% derates of both branches count against hold;
* every repair delivered more than its margin, the lane bank's a median of
  12 to 15 ps above it;
* 1,946 top buffers serve the lane bank output budgets of 0 ps
  (``perm_out_``, ``nfull``, ``err_``, ``inj_``), which the top repairs on
  its side of those crossings (section 7).

This run changed the flow, not the function, the constraints or any budget.
Each idea was judged on trial builds at 8 threads in a clone of the working
checkout, at the new trim stage of each level, then two builds went through
the whole sign-off (sections 5 and 6). Release 1.3 (run 034) is the last of them.

2 Changes
=========

The changes are listed in the order the flow meets them.

.. table:: Hold repair changes

   ==================================  ===========================================================
   Change                              Where
   ==================================  ===========================================================
   kit's hold buffers, hold repair     ``hold_delay_cells`` (HB1xp67 to HB4xp67, LVT) in each
   only                                level's settings, freed around each ``repair_timing -hold``
   input port buffers as delay cells   an input port buffer with one load, on a path that needs
                                       more hold delay than the swap gives, becomes HB4xp67
                                       (lane bank 516, top 489); ``slow_port_buffers``
   scan chains by clock leaf           behind the lane bank's tree each chain keeps its flops and
                                       ports and takes the flops of one clock gate, then of one
                                       leaf, one after another; ``flow/common/scan_order.tcl``
   hold trim on the routed database    new stages ``5_3_trim`` (lane bank) and ``trim`` (top):
                                       a buffer goes where the worst path through it keeps the
                                       trim margin at SS and FF with scan_en free; the change is
                                       routed, and endpoints below the floor get one hold buffer
   floors from the correlation         lane bank floor 6 ps, top 10 ps, and 8 or 10 ps more on
                                       paths from input ports (section 5)
   top register delay stage            the first stage, which drives the register trees' roots,
                                       takes the trunk cell (section 5)
   ==================================  ===========================================================

The dont-use lists still bar the tiny cells for which they were written.
The hold buffers' weak drive would slow any path that setup repair or
sizing gave them, so they are freed only for hold repair, and the trim's
own mend inserts them by name. The trim reads the flow's extraction and
removes the most surplus first. Each buffer's own step, from its input to
its output on the worst path through it, is taken from that path's slack
at each corner, so the wire behind it counts as removed too. A second pass
reads the routed wires of the first.

3 Trial builds
==============

The trial builds below ran both levels from synthesis to GDS, each adding
one change to the one before. Hold buffers are counted after the trim.

.. table:: Trial builds (hold buffers and the flow's figures)

   =====  ==========================================  =========  =========  ==========  =========
   Build  Change                                      Lane bank  Lane bank  Top         Top hold
                                                      buffers    util.      buffers     FF, ps
   =====  ==========================================  =========  =========  ==========  =========
   1.2    release 1.2 (runs 030, 031)                 3,730      53.4%      4,043       4.6
   A      hold cells, trim 6/4 ps and 9/7 ps          1,576      51.8%      1,850       8.0
   B      trim reads each corner on the worst path    1,576      51.8%      1,609       7.9
   C      lane bank port buffers as delay cells       1,076      51.6%      1,400       8.0
   D      scan order, top port buffers, top 10/9 ps   538        51.3%      1,023       9.0
   E      port allowance, floors 6 and 10 ps, trunk   764        51.5%      1,444       10.5
          cell in the top's register delay stage
   =====  ==========================================  =========  =========  ==========  =========

The lane bank's utilization is from its final report, its hold from the
flow's extraction. In build A the trim took each buffer's delay from its
FF arrivals alone and judged the result against the worst corner, so at
SS it removed buffers whose paths were tight there (hold at SS fell to
-8.8 ps, and the mend put back 318). Build B reads each corner on its own
worst path. At the lane bank's repair stage the hold cells alone cut the
buffers inserted from 3,212 to 1,933, and the scan order of build D cut the
lane bank's shift buffers from 597 to 28.

4 First sign-off
================

Build C went through ``make signoff`` (lane bank trim 6/5 ps, top 9/7 ps).
The lane bank signed off (hold +3.9 ps, setup +39.8 ps, 134.64 mW), the top
did not:

::

   FAIL  slack  fail hold/func/FF: -0.005898 ns (at least 0), fill_in[31] to
         u_fill_pipe.fill_south[31]$_DFF_P_/D; 41 of 7441 endpoints miss
   func SS  boundary groups: least room top -0.6 ps (u_lane2 perm_out_ hold)
   func FF  boundary groups: least room lane -1.2 ps (u_lane2 perm_wr_ hold)
   func SS clk port register spread  42.9 ps  at most 30.0 ps  FAIL

On that build the flow's timer (flow extraction, the stage's session) was
compared with sign-off's per-endpoint hold slack at FF, by the kind of
path, over the endpoints within 60 ps of sign-off:

.. table:: Hold slack, flow minus sign-off at FF, build C (ps)

   =========  ===========================  =====  ======  ======  =====
   Level      Path                         Count  Mean    P99     Max
   =========  ===========================  =====  ======  ======  =====
   lane bank  from an input port           691    -0.14   2.73    6.02
   lane bank  register to register         6,373  0.53    4.07    5.44
   lane bank  register to an output port   912    -11.89  -10.48  -6.94
   top        from an input port           544    12.61   17.21   18.88
   top        input port to a lane bank    1,676  12.63   13.16   13.20
   top        from a lane bank pin         169    1.83    5.73    6.65
   top        register to register         2,736  1.12    8.66    9.37
   top        register to a lane bank pin  240    1.78    6.17    8.49
   =========  ===========================  =====  ======  ======  =====

At the top the flow reads every path from an input port about 12.6 ps high.
Its timer takes another register as the port budgets' reference pin and
reads its clock later than sign-off's session, which holds one corner
(``fill_in[31]``: reference 276.6 ps against sign-off's 266.8 ps, capture
305.5 against 312.4 ps). Flat timing reads the lane bank's side of an input
crossing 8.3 ps below the block's own sign-off (``perm_wr_data[39]``: 7.1 ps
alone, -1.2 ps of room flat). The floors of build E follow: register paths
6 ps at the lane bank and 10 ps at the top, above the largest gaps of 5.4
and 9.4 ps, and paths from input ports 8 ps more at the lane bank (flat)
and 10 ps more at the top (up to 18.9 ps high).

The spread missed because the top's first register delay stage, a BUFx4f,
drove the register trees' roots (35 fF) at 116 ps of slew at SS, which put
the ``fill_north`` registers 33.9 ps late at SS in the ECO's estimate while
the top sat early at FF; no balance move mends both corners. With the trunk
cell in that stage build E reads 26.5 ps in the ECO's estimate and 23.2 ps
(SS) and 23.3 ps (FF) in flat timing on the flow's extraction.

5 Second sign-off
=================

Build E, before the lane bank input budgets of the top, went through ``make
signoff``. Both levels signed off (lane bank setup +44.0 ps, hold +7.0 ps;
top setup +118.1 ps, hold +7.9 ps), and every project check passed but
flat timing:

::

   func FF  boundary groups: 104 rows, 1 over their split; least room top -11.0 ps
            (u_lane2 rst_n hold), lane 11.6 ps (u_lane0 opnd_ hold)
            u_lane2 rst_n hold: top over, top -11.0 ps at rst_n, lane 107.1 ps at rst_n

The lane bank's view asks at its inputs only the hold that its own side
needs, which for ``rst_n`` is far less than the 75 ps budget, so no repair
of the top saw the budget, and the trim took out what had held it. The top
now sets each view hold check from ``clk`` to ``rst_n``, ``sched_`` and
``cfg_`` to the budget after the lane bank's mean register arrival, less
the SDC's 8 ps of hold uncertainty, in its clock tree, ECO and trim stages.
Three ``cfg_`` pins a lane bank have no such check and are counted in the
log. Flat timing on the flow's own extraction then passed with 7.3 ps of
least room on the top's side and 12.1 ps on the lane bank's. That build is
release 1.3 (run 034), which signed off at both levels with every project
check passing.

6 Hold buffers by group
=======================

``make hold-census`` on the release 1.3 build (run 034) counts the hold
buffers by group against run 031. The census now also counts the trim's
own ``hold_mend`` buffers and takes the trim stages where a build has them. The hold columns give the group's worst
sign-off hold slack at FF with its buffers, which is what the buffers
deliver above the check.

.. table:: Hold buffers by group, release 1.2 and 1.3 (hold in ps)

   =========  =======================================  =====  ===  ========  ========
   Level      Group                                    1.2    1.3  Hold 1.2  Hold 1.3
   =========  =======================================  =====  ===  ========  ========
   lane bank  ``wb_`` inputs                           1,317  315  15.9      15.8
   lane bank  ``ld_`` inputs                           673    148  16.3      15.1
   lane bank  ``perm_wr_`` inputs                      463    118  14.4      16.1
   lane bank  scan shift (SI)                          1,159  26   9.5       14.8
   lane bank  register to register                     114    3    16.4      16.9
   lane bank  macro inputs                             4      0    38.0      n/a
   top        lane ``perm_out`` pins                   1,913  611  55.6      37.3
   top        ``fill_in`` inputs                       995    366  4.6       14.6
   top        ``sched_`` inputs                        904    208  18.9      23.4
   top        scan shift (SI)                          171    74   5.5       12.2
   top        ``apb_`` inputs                          0      8    n/a       26.0
   top        lane ``err_``, ``nfull``, ``inj_`` pins  33     1    59.5      52.8
   top        lane ``rst_n``, ``sched_`` pins          0      4    n/a       81.5
   top        register to register                     27     1    12.7      16.7
   =========  =======================================  =====  ===  ========  ========

The trim stages added 2 buffers at the lane bank and 155 at the top (the
port allowance on ``fill_in``), the top's ECO 113. On the 1.3 build the
flow's extraction reads hold at most 6.3 ps above sign-off at the lane bank,
0.3 ps past its 6 ps floor, and 7.0 ps at the top, against its 10 ps floor.
The lane bank's worst sign-off hold is 7.0 ps.

7 Lane bank output budgets
==========================

The census shows that half of the top's hold area of release 1.2, and 611
buffers of release 1.3, serve the lane bank outputs ``perm_out_``, whose hold
budget is 0 ps. The lane bank's side holds those outputs 47.1 ps past the
budget at SS and 16.4 ps at FF in flat timing, and sign-off's own timing
held those paths by 17.3 ps in release 1.2 without the buffers. The budget
is the interface's promise, so the top keeps its side against it. A budget
nearer the lane bank's real output hold would let the top drop most of
these buffers. It stays as handed over in this release and is recorded as
finding 16 of the Tineola-VRF Design Review.

8 Not run
=========

Each trial was judged at the trim stage and the whole flow ran every time,
since both levels reach GDS in about four minutes. Trim margins other than
those of section 4 were not swept. The trim reads the flow's extraction,
not sign-off's, and its allowances rest on the correlation of one build.
The scan order was not tried at the top, whose shift paths hold 74
buffers. The utilization checks were changed to bound the routed lane bank
from above, and both fail on release 1.2's lane bank (53.4% and 53.6%
against 53.0%).
