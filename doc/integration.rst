.. ============================================================================
.. integration.rst  Outline, pins, supply, clocks and views of vrf
.. ============================================================================

=====================================
Tineola-VRF Integration Notes
=====================================

1 Design
========

Tineola-VRF is delivered as the hard block ``vrf``, the vector register file
of one core, which holds four placements of the hardened lane bank
``lane_bank`` (``u_lane0`` to ``u_lane3``) around a spine. Ports, registers
and cycle-level behaviour are given in the Tineola-VRF Interface
Specification. The floorplan, budgets and their derivation are in the
Tineola-VRF Implementation Plan.

Figures taken from a layout are those of run 023, the build of both levels
from a clean checkout of commit 5e6f4f4. Sizes and rules set by the scripts
are design values and hold for every build.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle of 337.512 x 174.420 um with its origin at the
south-west corner. The regions below were measured on the routed layout of
run 023.

.. table:: Regions of the block

   ================  =====================  ==============================================
   Region            Size (um)              Contents
   ================  =====================  ==============================================
   west strip        8.208 wide             scheduler port, APB block, resets, west pins
   lane banks        152.616 x 76.968 each  ``u_lane0`` to ``u_lane3``, 2 x 2
   channel           11.592 high            broadcast, stall, error and configuration wires
   spine             24.072 wide            permute, fill bus stages at its ends
   south edge strip  4.320 high             port buffers of lanes 2 and 3
   north edge strip  4.572 high             port buffers of lanes 0 and 1
   ================  =====================  ==============================================

2.2 Pin sides
-------------

Every signal pin sits on the north, south or west edge, and the east edge
has none. Pins are 24 nm wide and 84 nm deep on M4 and M5, and 32 nm wide and
70 nm deep on M7, and the core must reach each on its own layer from outside
the outline. The counts below are those of the routed layout of run 023.

.. table:: Signal pins by edge

   =====  =====  ======  ================  ==============================================
   Edge   Pins   Layers  Span (um)         Contents
   =====  =====  ======  ================  ==============================================
   north  2,948  M5, M7  x 9.276-336.444   lanes 0 and 1, their 16 chains, ``fill_out``
   south  2,948  M5, M7  x 9.276-336.444   lanes 2 and 3, their 16 chains, ``fill_in``
   west   310    M4      y 78.300-108.156  scheduler, APB, clocks, resets, top chains
   east   0      none    none              none
   =====  =====  ======  ================  ==============================================

The 6,206 signal pins are those of the Tineola-VRF Interface Specification,
section 8.1. The fill bus pins lie in the spine (x from 160.908 to
181.500 um), even bits on M5 and odd bits on M7. All other north and south
pins are on M5.

2.3 Pin order lists
-------------------

The pin order given to the neighbours is committed as three CSV lists, one
per edge, in ``doc/generated/vrf_pins_north.csv``, ``_south.csv`` and
``_west.csv``. Each row gives the order, pin, direction, layer and the
centre of the pin in um. ``scripts/pin_orders.py`` writes them from the
routed DEF of the top and names that DEF and its checksum in the first line.
``make pin-orders`` regenerates them, and ``make handoff`` fails when they no
longer match the layout it packs. The lists of this checkout come from
run 023.

The north list runs from west to east. It starts with lane 0, whose data
pins are grouped by macro slice (for each slice the six operands, store
data, both writebacks and load data). The valid and register pins of lane 0
follow near the spine (x from 155.964 to 159.708 um), then the 288
``fill_out`` pins, and then lane 1. Each chain's ``scan_in`` and
``scan_out`` sit side by side among the data pins, over the part of the lane
bank that the chain covers.

Lane 1 is placed MY, the mirror image of lane 0 about the spine, so its pins
appear in the reverse order. The pin that is the k-th from the west end in
lane 0 is the k-th from the east end in lane 1, and a lane 0 pin at x has its
lane 1 counterpart at 345.720 - x. For example ``opnd_data[0]`` is at
x = 9.276 um and ``opnd_data[128]``, bit 0 of operand 0 in lane 1, is at
x = 336.444 um. An execution slice of lane 1 therefore meets its bits in the
opposite order to that of lane 0.

The south list runs from west to east as well. Lane 2 is placed MX and lane
3 R180, which flip lanes 0 and 1 about the channel, so each south pin has the
x of its north counterpart and the same order (``opnd_data[256]`` at 9.276 um,
``opnd_data[384]`` at 336.444 um). ``fill_in`` takes the place of
``fill_out``.

The west list runs from south to north. The APB pins, ``pclk``,
``presetn`` and the five chains of the top lie south of the channel centre, and
``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` and the scheduler pins north
of it, with ``sched_shuf_bytesel`` at the north end.

3 Supply
========

3.1 Supply pins and grid
------------------------

The supply ports are ``VDD`` and ``VSS``. The block's grid rises to a mesh
on M8 (horizontal) and M9 (vertical), which carry power alone, and signals
stop at M7. The core's grid connects from above onto the M9 straps of the
block, whose positions are below.

.. table:: M9 straps

   ====  ======  ===========  ===========================================
   Net   Straps  Width (um)   Centre lines, x (um)
   ====  ======  ===========  ===========================================
   VDD   12      2.0          7.032 + 28.126 k, k = 0 to 11
   VSS   12      2.0          21.095 + 28.126 k, k = 0 to 11
   VSS   2       1.6          3.000 (west strip), 180.896 (spine)
   ====  ======  ===========  ===========================================

The static drop of the block was analysed with the supply applied at exactly
the feed points of section 3.2 and nowhere else. The kit's M9 is thin, so a
wider spacing of the core's connections raises the drop roughly with the
square of the spacing.

3.2 Feed points
---------------

The core's grid must land on every M9 strap at six heights, which puts the
points of each rail at most 30 um apart in both directions. That gives 72
VDD and 84 VSS points. The same points are the sources of the top's drop
analysis in its sign-off configuration, written by the power grid script of
the top.

.. table:: Feed point lattice

   ======================  ====================================================
   Item                    Value
   ======================  ====================================================
   heights, y (um)         14.535, 43.605, 72.675, 101.745, 130.815, 159.885
   spacing along a strap   29.070 um
   spacing across a rail   28.126 um
   points                  every strap of the table above at every height
   ======================  ====================================================

3.3 Keep-outs
-------------

Every layer from M1 to M9 inside the outline belongs to the block, and the
core routes nothing over it. Its only connections over the block are the
feed points on M9. Inside the block, each lane bank keeps a halo of 1.08 um
free of top cells, and its abstract blocks M1 to M6 over its whole outline.
The top routes over the lane banks on M7, where its supply straps cross each
lane bank every 10.8 um.

3.4 Lane bank grid
------------------

Each lane bank's supply pins are its M6 straps: 20 a net, in pairs of VSS
below VDD every 5.4 um, and every 2.7 um over its macro band along the
south edge as drawn. The top's M7 straps land on each of them at the
columns of section 5.1, 300 VDD and 280 VSS points a lane bank. Inside, M5
straps every 2.7 um, and a second set over each register file macro, carry
the current down to the macros' M4 stripes and the rails. With every macro
at the model's 4.7 mW the lane bank drops 0.6411% on VDD and 0.6313% on
VSS against its 0.7% share, and 0.345% and 0.422% with each macro at the
specification's 1.5 mW (run 030).

4 Clocks, resets and test
=========================

4.1 Clocks
----------

Both clocks enter at the west edge, at the height of the channel, and are
listed below. ``clk`` runs along the channel to the centre and branches
there to the four lane bank clock pins and the spine, while the west strip
takes it from the first trunk stage behind delay buffers. ``pclk`` has its
own small tree in the west strip. The insertion delay is the mean arrival
at the registers of both levels, measured by flat timing in run 023.

.. table:: Clocks

   =====  ============  ===========  ===========  ====================  ====================
   Clock  Pin (M4)      ``func``     ``shift``    Insertion, SS         Insertion, FF
   =====  ============  ===========  ===========  ====================  ====================
   clk    y 87.132 um   1.176 ns     10 ns        483 ps                291 ps
   pclk   y 86.844 um   10 ns        10 ns        180 ps                96 ps
   =====  ============  ===========  ===========  ====================  ====================

``pclk`` is asynchronous to ``clk``. Every port budget counts from the mean
arrival of its clock at the registers of the block, not from the clock pin,
so the launching and capturing registers of the core must be balanced
against that arrival.

4.2 Port budgets of the block
-----------------------------

The port delays below are the customer's and stand in the block's SDC of
both modes. Each is the time that the core takes outside the block, counted
as in section 4.1. The minimum delay of every port is 0 ps. Inputs are timed
with a ``BUFx2_ASAP7_75t_L`` driver and outputs with 10 fF.

.. table:: Port budgets

   ======================================  ======  =====  ============================
   Ports                                   Edge    Clock  Delay outside (ps)
   ======================================  ======  =====  ============================
   ``sched_`` (in), ``sched_rd_stall``     west    clk    530
   ``opnd_``, ``wb_fma0_``, ``wb_fma1_``   N, S    clk    470
   ``ld_``, ``st_``                        N, S    clk    590
   ``fill_in``, ``fill_out``               S, N    clk    590
   ``apb_``                                west    pclk   4,000 (40% of the period)
   ``scan_in``, ``scan_out`` 0 to 35       all     clk    470 (40% of the period)
   ``scan_in``, ``scan_out`` 36            west    pclk   4,000
   ======================================  ======  =====  ============================

The same delays apply in ``shift``, except that the chain ports of ``clk``
take 40% of its 10 ns period there (4,000 ps). ``rst_n`` and ``presetn``
have no port delay. Their paths to the reset synchronizers are bounded at
one core period (1,176 ps at 850 MHz, section 10.1) and have no hold check.

4.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, assert asynchronously and are released through a two-stage
synchronizer in the west strip, which ``scan_mode`` bypasses. The minimum
lengths of the Tineola-VRF Interface Specification, section 6.2, apply.

.. table:: Reset pins and minimum lengths

   =========  ============  ==================
   Reset      Pin (M4)      Minimum low time
   =========  ============  ==================
   rst_n      y 87.228 um   4 ``clk`` cycles
   presetn    y 86.748 um   4 ``pclk`` cycles
   =========  ============  ==================

Either reset may be applied alone, and section 6.3 of the specification
gives the outcome. ``sched_rd_stall`` stays high after a core reset until
the arrays are initialized and the first configuration round has ended.
While ``presetn`` is high, ``pclk`` must run from the fall of ``rst_n``
until ``sched_rd_stall`` has fallen after its release.

4.4 Scan chains
---------------

Scan is muxed-D. The block has 37 chains, each within one clock domain, and
chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. The lengths below
are those of run 023. No chain is longer than 600 flops.

.. table:: Scan chains

   ======  ============  =====  =====  ===========  =====================================
   Chains  Block         Edge   Clock  Flops each   Ports
   ======  ============  =====  =====  ===========  =====================================
   0-7     ``u_lane0``   north  clk    466 to 468   over lane 0, beside the data pins
   8-15    ``u_lane1``   north  clk    466 to 468   over lane 1, beside the data pins
   16-23   ``u_lane2``   south  clk    466 to 468   over lane 2, beside the data pins
   24-31   ``u_lane3``   south  clk    466 to 468   over lane 3, beside the data pins
   32-35   top           west   clk    526 to 528   south of the channel centre
   36      top, APB      west   pclk   120          south of the channel centre
   ======  ============  =====  =====  ===========  =====================================

Chain ``8l + c`` is chain ``c`` of lane ``l``, brought straight out. Within
each chain the flops are ordered by placement, so the order changes with
every layout and is given by the routed netlists of section 6. The 12
synchronizer flops of the top (resets and handshakes) are in no chain
(run 023). Chains 32 to 36 are
stitched in the layout flow, so in the RTL ``scan_out[36:32]`` is tied to
zero.

In ``shift`` both ``scan_en`` and ``scan_mode`` are held at 1, both clocks
run at 10 ns and both resets are held steady. In ``func`` both are held
at 0. No capture mode is constrained or timed.

4.5 Registers
-------------

The APB register block is an APB slave on ``pclk`` with no wait states and
an 8-bit byte address. It holds six registers from offset 0x00 to 0x14
(``ARB_PRIO``, ``ERR_STATUS``, ``ERR_INFO``, ``ERR_COUNT``, ``PAR_INJECT``,
``IRQ_ENABLE``), whose fields, reset values and behaviour are given in the
Tineola-VRF Interface Specification, section 5.6. ``apb_err_irq`` is a
registered level in the ``pclk`` domain.

Release 1.6 adds one field to two registers (Tineola-VRF Interface
Specification, section 5.6.2). ``ERR_STATUS[3]`` (``OVF``, write one to
clear) is set on the edge of an error record whose count does not fit in
``ERR_COUNT``, that is when the count after a clear on that edge plus the
record's count exceeds 0xFFFFFFFF, and it stays set until a write of one to
bit 3 or the APB domain's reset. ``IRQ_ENABLE[3]`` enables it onto
``apb_err_irq``, which becomes the OR of ``ERR_STATUS[3:0] &
IRQ_ENABLE[3:0]``. Both reset to zero, and a core reset alone leaves them.
A saturated count no longer hides lost errors: software that finds ``OVF``
set knows that some errors were not counted. It should clear ``ERR_COUNT``
before writing one to ``OVF``. In releases 1.5 and earlier bit 3 of both
registers reads zero and ignores writes, so software can tell the releases
apart by writing one to ``IRQ_ENABLE[3]`` and reading it back. No other
register, field or port changes.

The register map is otherwise that of release 1.4. Release 1.4 changed one
register as software sees it. ``ERR_COUNT``
(offset 0x0C) becomes R/WC: a write of any data to 0x0C to 0x0F clears the
count on the edge that completes the transfer, with ``apb_pslverr`` low.
A parity error record applied on the same edge is counted after the
clear, so the count then equals that record's count and no error is lost.
``ERR_STATUS``, ``ERR_INFO``, ``apb_err_irq`` and every other register
behave as in release 1.3, so ``PE`` and ``MULTI`` must still be cleared by
their own write. In release 1.3 the same write is ignored. Software that
must work with both releases can read the count before and after a clear
and use the difference.

5 Lane bank
===========

5.1 Placement in each orientation
---------------------------------

The pins of the lane bank are defined as drawn, which is its placement as
``u_lane0``. The other three placements are mirror images, chosen so that
the south-east corner as drawn faces the die centre in every quadrant. Its clock pin sits 1.16 um from that corner, and the scheduler,
configuration, report and permute pins lie within 51 um of it, which keeps
the wires to the spine and the channel short and equal in all four lanes.
The placements of run 023 are listed below, with the south-west corner of
each placed outline.

.. table:: Lane bank placements

   ===========  ===========  ===========  ================  ==============  ==========
   Instance     Quadrant     Orientation  Origin (um)       Execution pins  Spine side
   ===========  ===========  ===========  ================  ==============  ==========
   ``u_lane0``  north-west   R0           8.208, 92.880     north           east
   ``u_lane1``  north-east   MY           184.896, 92.880   north           west
   ``u_lane2``  south-west   MX           8.208, 4.320      south           east
   ``u_lane3``  south-east   R180         184.896, 4.320    south           west
   ===========  ===========  ===========  ================  ==============  ==========

A placement must keep these rules:

* The origin lies on whole sites (0.054 um) and rows (0.270 um) of the top.
* Every lane bank pin lies on a routing track of the top. Both sides of the
  lane bank are an odd number of half pitches of M4 and M5 (0.024 um modulo
  0.048 um), so a pin on a track as drawn stays on one after mirroring.
* The M7 supply straps of the top land on the M6 straps of the lane bank at
  the columns where its own drop analysis is fed, every 10.8 um,
  VDD from 0.732 um and VSS from 1.308 um of the west edge as drawn. In a
  placement mirrored about a vertical line (MY, R180) a column at x as
  drawn lies at 152.616 - x from the placed west edge. ``make
  check-landing`` compares every via of the routed top with these columns.
* One timing model and one port budget per pin serve all four placements.

5.2 Port budgets
----------------

Every lane bank pin has one port budget, in ps at SS from the mean clock
arrival at the registers of the lane bank, which holds in all four
placements. A pin that faces a top port first took the delay of that port,
55 ps for the edge buffer and wire of the top, and 118 ps (10% of the
period) held back, and a pin that meets a top register shared the period
less 10% with the top in proportion to the delay estimated on each side.
Flat timing of both levels then measured the room of each side, and the
groups whose top side had less than 20 ps in setup or 10 ps in hold were
moved to the top's measured side (Tineola-VRF Implementation Plan, sections
4.6 and 4.7). The table gives the budgets of release 1.6. Release 1.7
derives them from the period of each grade and moves four groups at both
grades (section 10.2).

.. table:: Lane bank port budgets of release 1.6 (ps)

   =====================  ======  ======  =========================================
   Pin group              Setup   Hold    Derivation
   =====================  ======  ======  =========================================
   ``wb_``                710     -10     moved: top measured at SS and FF
   ``ld_``                810     -10     moved: top measured at SS and FF
   ``scan_in``            680     -10     moved; 5,055 in ``shift``
   ``scan_out``           680     0       moved in setup; 5,055 in ``shift``
   ``opnd_``              643     -5      port delay, edge buffer; hold moved
   ``st_``                763     0       port delay, edge buffer, held back
   ``sched_``             798     40      shared; hold from d - h - S - e
   ``cfg_``               446     25      shared; hold moved
   ``rst_n``              667     75      shared; hold moved
   ``perm_wr_``           865     -10     shared; hold moved
   ``nfull``              925     0       shared; top repairs its side
   ``err_``, ``inj_``     932     0       shared; top repairs its side
   ``perm_out_``          616     0       shared; top repairs its side
   =====================  ======  ======  =========================================

``doc/generated/lane_bank_pin_budgets_850.csv`` and ``_950.csv``, written
by ``scripts/pin_budgets.py`` (``make pin-budgets CHECK_GRADE=850`` or
``950``), list the budget of every pin at each grade. A negative hold
budget lets an input change that long before the mean clock arrival, or an
output that long after it. The ``perm_out_`` paths end at permute input
registers of the top that sit late at SS, so the top repairs its own side of
them against the 0 ps budget instead of moving it. ``make check-flat`` fails
when either side of any group misses its share in any lane bank, corner or
mode.

The top's side of ``wb_``, ``ld_`` and ``scan_`` setup reads about 114 ps
more room in release 1.1 than in release 1.0. The budgets of release 1.0
held these inputs at 0 ps of hold, and the top's hold repair put buffers
on its side of 175 of them in the two west lane banks, in the spine, whose
detour delayed those paths by about 107 to 129 ps; under the -10 ps hold
budgets the top needs none, and the lane bank repairs these pins' hold on
its own side (run 029). Flat timing counted both builds correctly. The
setup budgets of 710, 810 and 680 ps were derived while those buffers
stood, so they now leave the top 105 to 135 ps against its 20 ps margin
and the lane bank 90 to 253 ps; they stay as handed over.

5.3 Hold repair and power
-------------------------

Both levels repair hold with the kit's hold buffers (HB1xp67 to HB4xp67,
LVT), which the dont-use lists free for hold repair alone. Input port
buffers that drive one load on a path needing more hold delay become
HB4xp67 (lane bank 516, top 489). Behind the lane bank's clock tree its
scan chains are ordered by clock gate and leaf, so that shift paths stay
within one branch of the tree. On the routed database a trim stage at each
level removes every hold buffer whose worst path keeps its margin at SS and
FF without it, routes the change and mends endpoints below the floor. The
floors are the lane bank's 6 ps and the top's 10 ps on the flow's
extraction, with 8 ps (lane bank) and 10 ps (top) more on paths from input
ports (Tineola-VRF Implementation Plan, section 4.5). At the top the lane
bank output budgets and the positive input budgets (``rst_n``, ``sched_``,
``cfg_``) are held on its side of the crossings, as flat timing measures
them.

The table compares release 1.3 with release 1.2.

.. table:: Hold buffers and power, release 1.2 (run 030) and 1.3 (run 034)

   =========================================  =============  =============
   Figure                                     Release 1.2    Release 1.3
   =========================================  =============  =============
   hold buffers, lane bank                    3,730          610
   hold buffers, top                          4,043          1,273
   hold buffer area, lane bank / top (um2)    301.2 / 344.8  44.3 / 95.3
   lane bank cells after layout               26,633         23,563
   lane bank cell area (um2)                  3,658.2        3,425.1
   top cell area (um2)                        2,632.4        2,397.3
   lane bank utilization                      53.4 %         51.4 %
   hold buffer power, lane bank / top (mW)    1.31 / 1.52    0.12 / 0.21
   leakage, lane bank / top's own cells (mW)  3.130 / 0.023  3.126 / 0.020
   workload power, lane bank (TT)             135.80 mW      134.71 mW
   workload power, top with lane banks (TT)   258.41 mW      257.11 mW
   =========================================  =============  =============

The remaining top buffers serve mostly the ``perm_out_`` crossings, whose
0 ps hold budget the top's side must keep (Tineola-VRF Design Review,
finding 16), and the ``fill_in`` and ``sched_`` inputs.

6 Hand-off views
================

``make handoff`` packs the views of a finished build (both levels routed and
through sign-off at both grades) into ``build/handoff/``. One GDS, abstract
and netlist of each level serve both grades and are placed at the top of the
folder with the pin order lists. Each grade has a folder of its own,
``850/`` and ``950/``, which contains the Liberty views, the parasitics of
both corners, the constraints and the pin budget table of that grade under
the same file names, so a flow written for one grade times the other by
reading the other folder. Section 10.3 gives the views that differ between
the grades.

The netlists and parasitics are those that sign-off read. ``make handoff``
fails when a view is missing or empty, when a flow output or a constraint
file differs from the one that a sign-off run read, when the runs of the two
grades read different netlists or extracted parasitics that differ beyond
their date line, when the timing views of the two grades differ beyond the
clock's minimum period, and when the pin order lists or the pin budget
tables no longer match the layout and the constraints. It prints each file with its
size and writes a ``README.txt`` that lists them with the verdict of every
run. ``HANDOFF_BUILD=DIR`` packs the build in another folder, and
``HANDOFF_TOP_LAYOUT``, ``HANDOFF_TOP_RUN`` and ``HANDOFF_TOP_SDC`` name
another top, such as a fix's, whose 950 MHz run carries the suffix
``_950``. The views that serve both grades are listed below.

.. table:: Hand-off views of both grades

   =======================================  ================================================
   File                                     Contents
   =======================================  ================================================
   ``vrf.gds``                              top layout with the four lane banks merged
   ``lane_bank.lef``                        lane bank abstract, supply straps as pins
   ``lane_bank.v``, ``vrf.v``               routed netlists with scan, no physical cells
   ``vrf_pins_north.csv``, south, west      pin order lists of section 2.3
   =======================================  ================================================

The views of each grade are listed below. Both folders hold the same files.

.. table:: Hand-off views of each grade, in ``850/`` and ``950/``

   =======================================  ================================================
   File                                     Contents
   =======================================  ================================================
   ``lane_bank_SS.lib``                     lane bank timing model, SS (0.63 V, 100 C), estimate
   ``lane_bank_TT.lib``                     lane bank timing model, TT (0.70 V, 25 C), estimate
   ``lane_bank_FF.lib``                     lane bank timing model, FF (0.77 V, 0 C), estimate
   ``lane_bank_SS.spef``, ``_FF.spef``      lane bank parasitics, the sign-off extraction
   ``vrf_SS.spef``, ``vrf_FF.spef``         top parasitics, the sign-off extraction
   ``lane_bank_func.sdc``, ``_shift.sdc``   lane bank constraints, one file a mode
   ``vrf_func.sdc``, ``vrf_shift.sdc``      top constraints, one file a mode
   ``lane_bank_pin_budgets.csv``            port budget of every lane bank pin
   =======================================  ================================================

The lane bank's timing models are written with the macro corner factors of
the Implementation Plan, section 3.1, since the register file macros have a
typical view only. Their arcs to and from a macro are estimates, and so is
every slack that includes them.

The kit has one set of extraction rules, so the SS and FF parasitics are the
same extraction. Timing across both levels uses ``vrf.v`` with
``lane_bank.v`` for each instance, the parasitics of both and the Liberty
views and constraints of one grade.

In the repository the port budgets refer to the mean clock arrival through a
helper of the sign-off command, which returns the clock pin of the register
nearest that mean on the routed layout. That register differs from corner
to corner, so each hand-off SDC lists the one that the sign-off of its
grade took at SS, TT and FF and uses the one named by the Tcl variable
``timing_corner`` (SS unless it is set before the file is read). All
sourced files are written in place, and the clocks are propagated. Each
file is fixed to its grade. The values that the repository's constraints
take from ``constraints/grade.sdc`` through the variable ``GRADE`` are
written where it is sourced as plain values (``grade_name``, ``grade_period``,
``grade_budget`` and the table of macro corner factors, ``macro_derates``),
so the file is read with no variable set. The macro factors in force are
those of the corner named by ``timing_corner``.

7 Sign-off status
=================

Release 1.8 is one new layout of both levels, checked at both grades by run
041. The sign-off command gives SIGNOFF PASS for ``lane_bank`` and ``vrf``
at 850 MHz and for ``lane_bank_950`` and ``vrf_950`` at 950 MHz, on the
same DEF, netlists and GDS, with no open item. The register map of section
4.5 is that of release 1.6. The figures below are those of run 041.

The register file macros have a typical Liberty view only. Their delays
and their setup and hold checks are scaled at each corner by factors from
the kit's standard cells (Implementation Plan, section 3.1). Every timing
figure below includes paths to or from a macro and is an estimate, and so
are the lane bank's timing views (section 6). The macros' corner timing is
not checked on a corner view of the macro.

.. table:: Timing and drop at each grade

   ==========================================  ======================  ======================
   Figure                                      850 MHz                 950 MHz
   ==========================================  ======================  ======================
   lane bank setup (SS) / hold (FF), estimate  +58.6 / +6.6 ps         +26.0 / +6.6 ps
   top setup (SS) / hold (FF), estimate        +194.1 / +9.5 ps        +70.1 / +9.5 ps
   flat setup (SS) / hold (FF), estimate       +199.5 / +6.7 ps        +75.5 / +6.7 ps
   least room, top's / lane bank's side        9.7 / 7.7 ps            9.7 / 7.7 ps
   port register spread, SS / FF               20.7 / 22.9 ps          20.7 / 22.9 ps
   lane bank drop, command, VDD / VSS          0.64 / 0.63%            0.71 / 0.70%
   top drop, command, VDD / VSS                1.35 / 1.31%            1.52 / 1.47%
   summed drop, VDD / VSS                      1.654 / 1.620%          1.856 / 1.819%
   ==========================================  ======================  ======================

Function, timing at SS and FF in both modes, clocks, electrical rules,
routing, DRC, LVS, equivalence, structure, crossings, power and static drop
pass at both levels and both grades with the spares in. Flat timing across
both levels, with both sides of every crossing within its budget share,
the scan shift of every chain, the target check (with the Vt mix: 10.4%
SLVT in the lane bank and 0.3% in the top, no SLVT flop, clock gate or
clock buffer), the landing points, the project's own static drop, the
summed drop, the spare check and the reset path check pass at both grades.
The summed drop adds the top's drop from its sign-off report to the lane
bank's own drop with each macro at the specification's 1.5 mW, or
1.5 x 950/850 mW at 950 MHz (``make check-ir``).

8 Spare cells
=============

From release 1.5 both levels carry spare cells for a later fix in the
metal and via layers alone (Tineola-VRF Implementation Plan, section 10).
They are placed in groups. A full group holds two scan flops (SDFHx1, QN
output), two NAND2, two NOR2, three inverters, one AOI22, one OAI22, two
XOR2, two AO22, two BUFx2 and two HB4xp67 delay cells, with four TIELO and
one TIEHI cells. A logic group holds the same cells without the flops. All
are LVT.

.. table:: Spare groups

   =========  ===========  ============  =====  =============================================
   Level      Full groups  Logic groups  Cells  Where
   =========  ===========  ============  =====  =============================================
   lane_bank  22           0             528    north band, short rows above the macros,
                                                south-east corner
   vrf        21           37            1,318  full: west strip (9) and spine (12); logic:
                                                channel arms, edge strips, spine gaps
   =========  ===========  ============  =====  =============================================

Every standard-cell site of either level lies within 20 um (along x plus
along y) of a group, and every site of the top's unit regions within 20 um
of a full group. Each group occupies two abutting rows and is FIXED and
dont_touch. Its cells are named ``spare_<group>_<cell>_<index>`` and its tie
nets ``spare_<group>_tie_<index>``.

Every input of a spare is tied low by a TIELO cell of its own group, at
most 12 inputs a tie, and every output is open. A spare flop's D, SE and SI
are tied, so it holds QN at one and is on no scan chain. Its clock pin is
on the clock tree: every lane bank spare flop on ``clk``, in the top the
second flop of each west strip group on ``pclk`` and every other spare flop
on ``clk``, always ahead of any clock gate. The kit's scan flops have no
reset, so a reset is built from the group's gates ahead of D.

A fix connects the spares by changing metal and vias only. It moves an
input from its tie net to a design net, cuts the outputs of the logic that
it replaces from the changed nets, and routes the changed nets again. A
register keeps its true value in the flop and takes it from QN through one
of the group's inverters. The HB4xp67 cells correct hold on a short new
path. Fixes to port registers, to the reset synchronizers and to anything
that needs a larger drive than the group's cells are out of reach of the
spares.

9 Release 1.6 fix
=================

Release 1.6 is release 1.5 with the ``OVF`` change of section 4.5 made in
the metal and via layers alone (Tineola-VRF Implementation Plan, section
11). The lane bank and its views do not change. In the top, fifteen spares
of the west groups 49 and 56 take the new logic: both groups' ``pclk``
flops hold ``ERR_STATUS.OVF`` and ``IRQ_ENABLE.OVF``, with two NAND2, four
NOR2, three inverters, one AOI22 and three AO22. Two pins of the release
move to new nets: D of the interrupt register and the input of the
``apb_prdata[3]`` output buffer. No cell is added, removed, moved or
resized, the fill is unchanged, and 35 nets are routed again, all in the
west strip.

The masks that change are those of metal layers M2 to M7 and via layers V1
to V6, from a layer-by-layer compare of the two GDS files (``make
eco-layers``). Every other layer, M1 and the base layers among them, is
unchanged.

The hand-off views that change are the top's: ``vrf.gds``, ``vrf.v``, the
top's parasitics and its constraints, which name the two spare flops by the
registers that they hold (``set err_ovf_register`` and ``set
irq_enable_register``). The lane bank's LEF, Liberty, netlist, parasitics,
constraints and pin budgets, and the top's pin order lists, are those of
release 1.5.

After the fix the west strip keeps seven of its nine full groups whole,
with 16 flops (7 on ``pclk``), 16 NAND2, 14 NOR2, 24 inverters, 8 AOI22,
9 OAI22, 18 XOR2, 15 AO22, 18 BUFx2 and 18 HB4xp67 free. The spine's
twelve full groups and the 37 logic groups are all free.

10 Release 1.7: the 950 MHz part
================================

10.1 Grades
-----------

Release 1.7 adds a 950 MHz part (1,052 ps) to the 850 MHz part (1,176 ps).
Both parts are sorted from one silicon, so one layout of each level serves
both, and both levels are signed off at each grade on the same DEF,
netlists and GDS. The outline, pins, supply, scan chains and register map
are therefore the same in both parts. The layout is built to the 950 MHz
constraints (Tineola-VRF Implementation Plan, section 12).

The port delays of section 4.2 do not follow the grade. The core keeps the
same time outside the block at 950 MHz, and the shorter period is taken
from the block's own side of each port. The APB interface on ``pclk`` and
scan shift at 10 ns are the same in both parts. The values that the
neighbours see at each grade are listed below.

.. table:: Clocks and port budgets at each grade

   ==================================================  ==================================  ==================================
   Item                                                850 MHz                             950 MHz
   ==================================================  ==================================  ==================================
   ``clk`` period, ``func``                            1,176 ps                            1,052 ps
   ``clk`` period, ``shift``                           10 ns                               10 ns
   ``pclk`` period, both modes                         10 ns                               10 ns
   data and scheduler ports                            as section 4.2                      as section 4.2
   ``apb_``, chain 36                                  4,000 ps                            4,000 ps
   chains 0 to 35, ``func``                            470 ps                              421 ps
   chains 0 to 35, ``shift``                           4,000 ps                            4,000 ps
   bound of the resets and the crossings               1,176 ps                            1,052 ps
   ``clk`` insertion, SS                               469 ps (run 039)                    as at 850 MHz
   ``clk`` insertion, FF                               282 ps (run 039)                    as at 850 MHz
   ==================================================  ==================================  ==================================

The chain ports of ``clk`` take 40% of the ``func`` period, as in section
4.2. The bound of the resets and the crossings is one core period at each
grade. It only keeps their wires short, since the resets are released
through their synchronizers and each crossing's data is held by its
handshake. The clock tree is the same in both parts, so its insertion
delay, measured on the release 1.7 layout, holds at both grades.

10.2 Lane bank port budgets at each grade
-----------------------------------------

The lane bank budgets keep the rules of section 5.2 with the period of the
grade. A tenth of the period is held back (118 ps at 850 MHz and 105 ps at
950 MHz), and one set of moves serves both grades. Release 1.7 moves four
groups toward the lane bank at both grades (``ld_`` from +47 to -25 ps,
``sched_`` and ``rst_n`` by -30 ps and ``perm_wr_`` by -40 ps), so their
850 MHz budgets are lower than those of section 5.2. On the one
layout each side of every pin has at least as much room at 850 MHz as at
950 MHz. Hold budgets do not depend on the period. In ``shift`` each grade
keeps its ``func`` budgets, except the scan ports at 5,055 ps. The budgets
of both grades are listed below in ps, from the mean clock arrival at the
registers of the lane bank. A positive move gives the top more time.

.. table:: Lane bank port budgets at each grade (ps)

   =====================  ===============  ===============  ======  =====================
   Pin group              Setup, 850 MHz   Setup, 950 MHz   Hold    Move (ps)
   =====================  ===============  ===============  ======  =====================
   ``wb_``                710              697              -10     +67
   ``ld_``                738              725              -10     -25
   ``scan_in``            680              618              -10     +37
   ``scan_out``           680              618              0       +37
   ``opnd_``              643              630              -5      0
   ``st_``                763              750              0       0
   ``sched_``             768              684              40      -30
   ``cfg_``               446              399              25      0
   ``rst_n``              637              567              75      -30
   ``perm_wr_``           825              733              -10     -40
   ``nfull``              925              828              0       0
   ``err_``, ``inj_``     932              833              0       0
   ``perm_out_``          616              551              0       0
   =====================  ===============  ===============  ======  =====================

A pin that faces a top port (``wb_``, ``ld_``, ``opnd_``, ``st_``) loses
13 ps of budget at 950 MHz, the change of the share held back, and the
scan ports, at half the period and 55 ps, lose 62 ps. A pin that meets a
top register shares the period with the top, so its budget falls by
124 ps less the growth of the lane bank's share, from 47 ps (``cfg_``) to
99 ps (``err_``, ``inj_``). The per-pin tables are
``doc/generated/lane_bank_pin_budgets_850.csv`` and ``_950.csv``, and the
first line of each names its grade.

10.3 Hand-off views at each grade
---------------------------------

The hand-off of section 6 packs one set of layout views and a folder of
timing views for each grade. The differences between the grades are given
below.

.. table:: Hand-off views and the grade

   ====================================================  ===========  ==============================================================
   Views                                                 Copies       Reason
   ====================================================  ===========  ==============================================================
   ``vrf.gds``, ``lane_bank.lef``                        one          one layout of each level
   ``lane_bank.v``, ``vrf.v``, ``vrf_pins_*.csv``        one          one layout of each level
   ``lane_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``        one a grade  the clock's minimum period may follow the grade
   ``lane_bank_*.spef``, ``vrf_*.spef``                  one a grade  each grade's sign-off run, equal but for the date line
   ``lane_bank_func.sdc``                                one a grade  ``clk`` period, lane bank budgets
   ``lane_bank_shift.sdc``                               one a grade  lane bank budgets
   ``vrf_func.sdc``                                      one a grade  ``clk`` period, chain budgets, the bound
   ``vrf_shift.sdc``                                     one a grade  the bound
   ``lane_bank_pin_budgets.csv``                         one a grade  setup budgets of section 10.2
   ====================================================  ===========  ==============================================================

The two Liberty sets are written from the same routed lane bank with the
constraints of each grade and differ at most in the clock's minimum period,
which ``make handoff`` checks. In run 039 only the SS view differs: its
minimum period is 1,170.3 ps at 850 MHz and 1,052.0 ps at 950 MHz, as the
view writer gives it, and the TT and FF views are the same at both grades.
Each SDC names the
reference registers that the sign-off of its own grade took. A customer who times both
grades reads the shared views once and the folder of each grade in turn.
