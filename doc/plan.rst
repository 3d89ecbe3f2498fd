.. ============================================================================
.. plan.rst  Floorplan, clocking, budgets and test of Tineola-VRF
.. ============================================================================

=====================================
Tineola-VRF Implementation Plan
=====================================

1 Design
========

Tineola-VRF is the vector register file of one server CPU core. It holds 256
physical registers of 512 bits and is built in ASAP7 for 850 MHz (1.176 ns)
at the SS corner (0.63 V, 100 C). The hardened partition ``lane_bank`` holds
one 128-bit lane of every register and is placed four times, as ``u_lane0``
to ``u_lane3``. The top level ``vrf`` holds the scheduler ports, the
cross-lane dword permute, the fill bus pipeline, the APB register block and
the assembly of the four lane banks. Ports, registers and cycle-level
behaviour are specified in the Tineola-VRF Interface Specification and are
not repeated here.

The *centre* below is the point where the spine crosses the channel. Every
lane bank turns its south-east corner, as drawn, towards it.

1.1 Units
---------

Each unit has its own region, as listed below.

.. list-table:: Units and regions
   :header-rows: 1
   :widths: 12 24 22 42

   * - Level
     - Unit
     - Region
     - Contents
   * - lane_bank
     - arrays
     - south half, as drawn
     - 24 ``fakeregfile_32x46`` macros behind ``vrf_sram``, in three slice
       clusters
   * - lane_bank
     - queues and arbiters
     - south-east corner
     - six-entry request queues for requestors 0 to 5 and 7, the one-entry
       shuffle queue, one arbiter per sub-bank
   * - lane_bank
     - read side
     - above the macros
     - sub-bank read registers, the 132-bit eight-by-eight crossbar, parity
       check and error report
   * - lane_bank
     - write side
     - above the macros
     - parity generation and injection, steering to the sub-banks
   * - lane_bank
     - port registers
     - north edge
     - operand, store and writer port registers
   * - lane_bank
     - byte shuffle
     - south-east corner
     - shuffle operand register, byte shuffle, ``perm_out_`` and
       ``perm_wr_`` registers
   * - vrf
     - scheduler port
     - west strip
     - port registers, ``sched_rd_stall`` registers, broadcast drivers
   * - vrf
     - APB block
     - west strip
     - ``pclk`` registers and the APB side of both crossings
   * - vrf
     - reset
     - west strip
     - one synchronizer per domain, the lane reset register
   * - vrf
     - error log
     - centre and west strip
     - sum of the four lane reports at the centre, record crossing
   * - vrf
     - permute
     - spine centre
     - 512-bit input and result registers, 16:1 dword multiplexers
   * - vrf
     - fill pipeline
     - spine ends
     - south stage (edge 1) and north stage (edge 2), 288 bits each
   * - vrf
     - port buffers
     - north and south edge strips
     - one buffer per top port

1.2 Size
--------

The planned sizes follow the customer's estimate. The macro area is
6.08 x 16.8 um = 102.1 um\ :sup:`2` per macro, or 2,451 um\ :sup:`2` per
lane bank.

.. table:: Cell and macro budgets

   ===========  ========  ======  ==============  ===========================
   Level        Cells     Macros  Registers       Macro area (um\ :sup:`2`)
   ===========  ========  ======  ==============  ===========================
   lane bank      27,000      24           4,000                        2,451
   top, own       17,000       0           2,400                            0
   whole         125,000      96          18,400                        9,806
   ===========  ========  ======  ==============  ===========================

The whole is 4 x 27,000 + 17,000 = 125,000 cells and 4 x 24 = 96 macros.

1.3 Sub-bank count
------------------

``NUM_SUB_BANKS`` moves the size more than anything else. It is planned at
8, and 4 is accepted. At 4, a sub-bank holds 64 registers on three
``fakeregfile_64x64`` macros (8.36 x 28.0 um), a lane bank has 12 macros
(2,809 um\ :sup:`2`) and four reads are served per cycle. The count is chosen
after trial synthesis at 8. The first full-size synthesis (run 001) gave
16,941 cells, below the estimate of 27,000. A count of 4 would halve the
arrays' read ports and shrink the crossbar, moving further from the
estimate, so the count stays at 8.

.. table:: Sub-bank count

   ==========================================  ==================================
   Item                                        Value
   ==========================================  ==================================
   Planned count                               8
   Accepted range                              4 to 8
   Trial synthesis at 8, lane bank cells       16,941 (24 macros), run 001
   Trial synthesis at 8, cell area             2,635.5 um2, run 001
   Chosen count                                8
   ==========================================  ==================================

2 Floorplan
===========

2.1 Lane bank outline
---------------------

Lane bank utilization is the area of standard cells (taps included, fill and
decap excluded) plus the macro area, over the core area, measured on the
final routed lane bank. The target is 53%. Once the outline is fixed at RTL
freeze the routed lane bank may fill it to 53% and no further, so the
checks bound utilization from above (a floor of 40% only catches a layout
that lost its cells).

Scan, taps, the clock tree and repair add about a quarter to the synthesized
cell area. The first outline is therefore sized from the scanned netlist,
with every flop counted at the area of its scan twin, and 25% growth::

   core = (1.25 x scanned cell area + macro area) / 0.53

At the estimate of 3,300 um\ :sup:`2` of scanned cells this gives
(4,125 + 2,451) / 0.53 = 12,410 um\ :sup:`2`, or 157.6 x 78.8 um at a width
of twice the height. The top is planned around a core of 155 x 78 um
(12,090 um\ :sup:`2`), which holds 53% at 3,170 um\ :sup:`2` of scanned cells.
Until RTL freeze the floorplan script computed the core from the real
netlist by the rule above, in whole sites (0.054 um) and rows (0.270 um).

The die adds a margin of 0.54 um around the core. Each side of the die is
then widened to an odd number of half pitches of M4 and M5 (0.024 um modulo
0.048 um). A mirrored lane bank then keeps its pins on the tracks of the top
in all four orientations.

The outline is fixed at RTL freeze from the growth measured in the first
full pass (section 8): the cells grew from 2,906 um\ :sup:`2` synthesized,
flops at their scan twins' area, to 3,683.5 um\ :sup:`2` routed (27%), and
gave 53.4% in a core of 2,806 sites by 281 rows (151.524 x 75.870 um, die
152.616 x 76.968 um), which the script now sets as fixed. It still reports
the rule's figure beside it.

2.2 Lane bank placement
-----------------------

The macros are grouped by column slice, not by sub-bank. Slice ``s`` holds
macro ``s`` of every sub-bank (entry bits ``[44s+43:44s]``), so each 44-bit
slice of the crossbar gathers its eight inputs locally. The three clusters
lie along the south edge, as drawn, slice 0 at the west end.

Every signal pin of ``fakeregfile_32x46`` is on M4 along one edge of the
macro, and the macro blocks M1 to M4 over its whole area. Macros are placed
in facing pairs around a shared vertical pin channel. Each macro has 56
timed inputs (5 + 1 read, 5 + 1 write, 44 data), 44 read data outputs and
two clocks, so a pair sends 204 wires north through its channel. The spare
columns and the write mask are tied off. A channel of 130 sites (7.02 um)
holds 195 M3 and 146 M5 tracks, so the pins escape within it at 60% of its
tracks. M5 and M6 over the macros, the only free layers there, are left to
the power grid and the crossbar.

The placement of one cluster is given below. Sub-bank ``b`` is in pair
``b/2``, and the even sub-bank of a pair is mirrored.

.. table:: Macro placement within a slice cluster

   ============  =====  ======  ===================================
   Sub-banks     Row    Column  Orientation
   ============  =====  ======  ===================================
   0, 1          upper  west    0 MY (pins east), 1 R0 (pins west)
   2, 3          upper  east    2 MY, 3 R0
   4, 5          lower  west    4 MY, 5 R0
   6, 7          lower  east    6 MY, 7 R0
   ============  =====  ======  ===================================

A macro takes 113 sites and 63 rows (6.10 x 17.01 um). A cluster is
2 x (2 x 113 + 130) = 712 sites (38.45 um) wide and 34.02 um high, and the
clusters are 20 sites (1.08 um) apart. The macro band is therefore
117.5 x 34.0 um from the south-west corner of the core, which leaves about
38 um at the east end for the queues, arbiters and byte shuffle. No rows are
placed in the pin channels or between clusters, because rows narrower than
14 um beside a macro get no taps. A soft blockage keeps the first 3 um above
each channel free for its wires.

The read registers, crossbar slices and write steering sit above their
clusters. The operand, store and writer port registers sit along the north
edge. The first floorplan is judged at global route, mainly for overflow in
the pin channels and over the macros.

2.3 Lane bank pins
------------------

Pin sides are defined as drawn (lane 0). The pin count of each edge follows
from the Tineola-VRF Interface Specification, section 8.2:

* north: ``opnd_`` 6 + 768, ``st_`` 1 + 128, ``wb_fma0_``, ``wb_fma1_`` and
  ``ld_`` 1 + 8 + 128 each, which is 1,314 signal pins, and 16 scan ports,
* east: ``perm_out_`` 1 + 128 + 16 + 8 = 153 and ``perm_wr_``
  1 + 8 + 128 = 137, which is 290,
* south: 160 scheduler, 32 configuration, 8 ``nfull``, 19 error and
  injection report pins, and ``clk``, ``rst_n`` and ``scan_en``, which is 222.

The table below sets each edge against its layer pitch.

.. table:: Lane bank pins, as drawn

   =====  =====  ============================  =====  ===========  ==============
   Edge   Pins   Stretch                       Layer  Pins per um  Tracks per pin
   =====  =====  ============================  =====  ===========  ==============
   north  1,330  whole edge less 1 um at ends  M5     8.7          2.4
   east   290    50 um from south-east corner  M4     5.8          3.6
   south  222    50 um from south-east corner  M5     4.4          4.7
   west   0      none                          none   0            none
   =====  =====  ============================  =====  ===========  ==============

M4 and M5 have a pitch of 0.048 um, or 20.8 tracks per um. Every pin has at
least two tracks of its own. The east and south stretches were 30 um in the
first full pass, which packed the pins at 9.7 and 7.4 a um. The top's global
route then held most of its overflow in the channel within 30 um of the
spine and in the spine beside the inner corners, and the permute write
wires of the east lane banks detoured round that corner and missed the slew
limit (runs 016 and 018). Both stretches are now 50 um.

Along the north edge the data bits are grouped by slice, from west to east,
so the crossbar outputs and writer inputs of a slice sit above its cluster.
The valid and register pins follow at the east end, and the ports of each
scan chain sit over the stretch of the block that the chain covers. Along the
south edge ``clk`` is nearest the corner.

One pin placement serves R0, MY, MX and R180. The top places the port of
each lane pin straight across the edge strip from it. The north edge order
seen from the die runs west to east in lanes 0 and 2 and east to west in
lanes 1 and 3, and the pin order list given to the neighbours states both.

2.4 Top outline
---------------

The lane banks sit 2 x 2 around the spine and the channel, as below.

.. table:: Lane bank placement

   ====  ==========  ===========  =====================  ===========
   Lane  Quadrant    Orientation  Execution pins face    Spine edge
   ====  ==========  ===========  =====================  ===========
   0     north-west  R0           north                  east
   1     north-east  MY           north                  west
   2     south-west  MX           south                  east
   3     south-east  R180         south                  west
   ====  ==========  ===========  =====================  ===========

With lane bank cores of 155 x 78 um the top measures
8 + 155 + 24 + 155 = 342 um across and 4 + 78 + 12 + 78 + 4 = 176 um up. The
0.54 um die margins add about 2 um in each direction, so the first top
outline is about 344 x 178 um. The top outline follows the lane bank outline
by these sums and is fixed with it.

.. table:: Top regions

   ===========  =====================  =================================================
   Region       Size (um)              Contents
   ===========  =====================  =================================================
   west strip   8 wide, full height    scheduler port, APB block, reset, west pins
   lane banks   155 x 78 core each     2 x 2, as in the placement table
   channel      12 high, 310 long      broadcast, stall, error and configuration wiring
   spine        24 wide, full height   permute at the centre, fill stages at the ends
   edge strips  4 high, 310 long       port buffers, north and south
   ===========  =====================  =================================================

The top regions cover 60,192 - 4 x 12,090 = 11,832 um\ :sup:`2`. The 17,000
cells of the top, at the lane bank average of 0.12 um\ :sup:`2` a cell, come
to about 2,100 um\ :sup:`2`, and 2,600 um\ :sup:`2` with 25% growth, which is
22% of that area.

2.5 Channel and spine wiring
----------------------------

East-west wires in the channel use M2, M4 and M6. North-south wires in the
spine use M3, M5 and M7. M2 carries 7 tracks in each 0.270 um row (a pitch
of 0.036 um with 0.045 um at the first and last track of a row). The track
counts follow from the pitches in the technology LEF.

.. table:: Routing tracks of the top

   ============  ==========  ==========  ===========  =======================  =======================
   Layer         Direction   Pitch (um)  Tracks/um    Channel, 12 um high      Spine, 24 um wide
   ============  ==========  ==========  ===========  =======================  =======================
   M2            horizontal  0.036       25.9                             311
   M3            vertical    0.036       27.8                                                      666
   M4            horizontal  0.048       20.8                             250
   M5            vertical    0.048       20.8                                                      500
   M6            horizontal  0.064       15.6                             187
   M7            vertical    0.064       15.6                                                      375
   total                                                                  748                    1,541
   usable (70%)                                                           524                    1,079
   ============  ==========  ==========  ===========  =======================  =======================

Usable tracks are taken as 70%, which is the global router's 25% reduction
and a further 5% for the pins of the channel's repeaters and the clock trunk.
A 10 um channel gives 624 tracks and 437 usable. The design review counted
330 to 395 east-west wires against that (Tineola-VRF Design Review,
finding 10). At 12 um the same wires fill 63% to 75% of the usable tracks.

After the stall and error reports were combined at the centre and the lane
bank scan ports moved to the execution edges, the wires along the west part
of the channel are those below.

.. table:: East-west wires in the channel

   ==================================================  =====
   Group                                               Wires
   ==================================================  =====
   scheduler broadcast (valid, register, shuffle)      208
   configuration                                       32
   lane reset and scan enable                          2
   stall, from the centre to the stall registers       8
   error record crossing (data, request, acknowledge)  35
   top scan chains                                     10
   clock trunk (double width and spacing)              3
   total                                               298
   ==================================================  =====

298 wires use 57% of the 524 usable tracks. East of the lane 0 and lane 2
pins only the wires to lanes 1 and 3 continue (210).

The spine carries, across the centre, the 288-bit fill bus from the south
stage to the north stage and 512 permute wires. The permute multiplexers of a
result dword sit next to the ``perm_wr_`` pins of its lane, so the 256 bits
of the north lanes cross to the south and the 256 of the south lanes cross
to the north. With the clock and scan wires about 806 wires cross the centre
against 1,079 usable tracks (75%). The scheduler broadcast to lanes 1 and 3
crosses the spine from west to east in the channel. If the spine overflows
at global route, the fill bus moves to M7 over the lane banks next to the
spine, which the lane banks leave to the top.

2.6 Top pins
------------

Each top port of a lane pin sits straight across the 4 um edge strip from
that pin, on the same layer, with its buffer in the strip. The fill ports
sit at the ends of the spine. The pins of the top are listed below.

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 8 8 44 18 22

   * - Edge
     - Pins
     - Contents
     - Layers
     - Pins per um
   * - north
     - 2,948
     - lanes 0 and 1 (2 x 1,314), their scan ports (32), ``fill_out`` (288)
     - M5, and M5 with M7 in the spine
     - 8.7 over the lanes, 12.0 in the spine
   * - south
     - 2,948
     - lanes 2 and 3 (2 x 1,314), their scan ports (32), ``fill_in`` (288)
     - as north
     - as north
   * - west
     - 310
     - scheduler (216), APB (78), clocks, resets, ``scan_en`` and
       ``scan_mode`` (6), top scan chains (10)
     - M4
     - 1.8
   * - east
     - 0
     - none
     - none
     - 0

The total is 6,206 pins, as in the Tineola-VRF Interface Specification,
section 8.1. In the spine the 288 fill pins share M5 (20.8 tracks per um) and
M7 (15.6 tracks per um), so each takes one M5 track in 3.5 or one M7 track in
2.6. On the west edge one M4 track in 12 carries a pin.

3 Clocking
==========

3.1 Clocks and modes
--------------------

The design has two clocks and two modes, as below.

.. table:: Clocks

   =====  ========  =========  ==========  ==========================================
   Clock  Port      ``func``   ``shift``   Domain
   =====  ========  =========  ==========  ==========================================
   clk    ``clk``   1.176 ns   10 ns       everything but the APB block
   pclk   ``pclk``  10 ns      10 ns       APB registers, APB side of both crossings
   =====  ========  =========  ==========  ==========================================

``pclk`` is asynchronous to ``clk``. Setup uncertainty is 35 ps and hold
uncertainty 8 ps. Derates of 5% apply early and late to cells and nets. In
``shift``, ``scan_en`` and ``scan_mode`` are held at 1 and both clocks run
at 10 ns. In ``func`` both are held at 0.

The register file macros have a typical view only, which every corner
reads. Their delays and their setup and hold checks are therefore scaled by
corner factors taken from the kit's standard cells, whose delay tables
(``BUFx2`` and ``DFFHQNx1``, LVT) give SS/TT ratios of 1.19 to 1.52 and
FF/TT ratios of 0.70 to 0.83. Each factor is the widest ratio with the 5%
OCV on top, or the 10% margin of a typical-only view where that is wider.
A check factor scales the setup check late and the hold check early, so
both checks grow with it. The layout flow times both corners in one session
and takes the slow corner's late factors and the fast corner's early ones.
The factors are set in the constraints, as below.

.. table:: Macro corner factors

   ======  ===========  ==========  ============
   Corner  Delay early  Delay late  Setup, hold
   ======  ===========  ==========  ============
   SS      0.90         1.60        1.60
   TT      0.90         1.10        1.10
   FF      0.665        1.10        1.10
   ======  ===========  ==========  ============

Every figure of a path that starts or ends at a macro rests on these
factors and is an estimate, not a result on a corner view of the macro.

3.2 Clock tree
--------------

The ``clk`` tree enters at the west edge at the height of the channel, runs
along the channel to the centre, and branches there to the four lane bank
clock pins, to the permute registers and along the spine to the two fill
stages. Each lane bank clock pin sits at the corner that faces the centre,
so the four branches are equal. The registers of the west strip take a
branch from the trunk. The top balances all its registers against those of
the lane banks, using the insertion delay in the timing model of the lane
bank. Clock nets are routed at double width and spacing. On the routed top
the ECO stage sets the balance again, one delay buffer at a time, ahead of
the lane branch, the register chains, the west strip's tap or the clock
leaf of the earliest port register, looking two moves ahead, until no move
lowers the largest deviation of a port register at SS and FF.

``pclk`` has a small tree of its own in the west strip.

3.3 Macro clock branch
----------------------

The macro view asks 50 ps of hold on every input, 55 ps at FF with the
check factor of section 3.1. At FF (0.77 V, 0 C) an SDFH flop gives at
least 27 ps from clock to output, and with 5% early derate 26 ps. A macro
input driven from a register on a balanced clock would therefore need
55 + 8 - 26 = 37 ps of hold buffering. Each lane bank has 24 x 56 = 1,344
timed macro inputs, or 5,376 in all.

The 48 macro clock pins of a lane bank (``rclk`` and ``wclk`` of each macro)
hang instead on an early branch, about 60 ps ahead of the mean register
arrival. The hold check at a macro input then needs 55 + 8 - 60 = 3 ps,
which every register meets with about 23 ps to spare. The early branch costs
60 ps of setup on paths into the macros and gives 60 ps to the read path out
of them (section 4).

3.4 Clock gates
---------------

Clock gates stand behind the ``clock_gate`` wrapper. Registers with a common
enable are gated, such as the operand, store, queue, permute and port
registers. The test enable of every gate is ``scan_en``, so every gate is
open in ``shift``. A gate sits beside its registers, and its enable must
arrive 45 ps before the clock at SS.

3.5 Crossings and resets
------------------------

Two crossings join the domains. Both are four-phase handshakes whose data is
held stable from before the request rises until the acknowledge falls, and
each synchronizer stands behind ``sync_2ff``.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 16 14 38 16 16

   * - Crossing
     - Direction
     - Data
     - Request into
     - Acknowledge into
   * - configuration
     - pclk to clk
     - 32 bits (``ARB_PRIO`` 24, ``PAR_INJECT`` arm, sequence bit, writer,
       mask)
     - clk
     - pclk
   * - error record
     - clk to pclk
     - 33 bits (count 16, first error 14, write conflict, injection flag,
       sequence bit)
     - pclk
     - clk

Every path from one domain to the other is bounded by a maximum delay of
1.176 ns without clock latency and has no hold check. The data is sampled at
least one period of the receiving clock after the request has passed its
synchronizer, so the bound only keeps the data ahead of the request.

``rst_n`` and ``presetn`` assert asynchronously and release through a
two-flop synchronizer behind ``reset_sync``, which ``scan_mode`` bypasses.
The paths from these ports to the asynchronous pins are bounded in the same
way. The lane banks receive the core reset from one register in the west
strip, so all four leave reset on the same edge. The minimum reset lengths
are given in the Tineola-VRF Interface Specification, section 6.2.

4 Timing budgets
================

4.1 Basis
---------

The figures in this section are estimates from the kit's Liberty views at SS
and its routing pitches, not results of a run. The macro figures rest on a
typical-only view. The delays below are used throughout.

.. table:: Delay basis at SS

   ===========================  =========  ==============================================
   Element                      Delay      Source
   ===========================  =========  ==============================================
   register, clock to output    72 ps      SDFHx1, LVT, 20 ps input slew, 3 fF
   register setup               27 ps      SDFHx1, LVT, D pin
   clock gate enable setup      45 ps      ICGx1, LVT
   logic level                  35 ps      NAND2, AOI22, 3 fF
   XOR level                    50 ps      XOR2, 3 fF
   repeated wire                0.7 ps/um  BUFx4f every 50 um, M4 to M7
   port buffer                  50 ps      BUFx2 into the 10 fF port load
   macro, clock to output       218 ps     ``fakeregfile_32x46``, typical view
   macro setup and hold         50 ps      ``fakeregfile_32x46``, typical view
   ===========================  =========  ==============================================

Each path adds 5% of its cell and wire delay and 10% of its macro delay for
OCV, and 35 ps of setup uncertainty. Port delays are the customer's and are
not derated. The macro factors of section 3.1 are wider at SS: they take a
macro read at 349 ps instead of 240 ps and a macro setup at 80 ps instead of
50 ps, which the estimates of this section leave out. The macro read paths
keep more than 500 ps of slack and the paths into a macro are timed with
the factors in every run. A path into a macro loses 60 ps to the early macro clock, and a
path out of one gains it. Slack is against 1,176 ps.

4.2 Read path
-------------

A read with no wait passes edges 1 to 5, as in the Tineola-VRF Interface
Specification, section 3.1.

.. list-table:: Read path budget (ps)
   :header-rows: 1
   :widths: 7 25 52 8 8

   * - Edge
     - Path
     - Delays
     - Total
     - Slack
   * - 1
     - ``sched_`` port to port register
     - 530 port, 50 driver and input buffer, 35 accept, 27 setup, 6 OCV, 35
       uncertainty
     - 683
     - 493
   * - 2
     - port register to queue entry
     - 72 launch, 154 channel (220 um), 30 fan-out, 150 lane pin to entry,
       20 OCV, 35 uncertainty
     - 461
     - 715
   * - 3
     - queue head to macro read address
     - 72 launch, 280 arbitration, 70 address select, 105 wire (150 um),
       35 buffer, 50 macro setup, 33 OCV, 60 early macro clock, 35
       uncertainty
     - 740
     - 436
   * - 3
     - configuration register to macro read address
     - 256 top (launch, channel, fan-out), 505 lane (pin to address),
       50 macro setup, 43 OCV, 60 early macro clock, 35 uncertainty
     - 949
     - 227
   * - 4
     - macro to sub-bank read register
     - 218 macro, 25 wire (35 um), 27 setup, 24 OCV, -60 early macro clock,
       35 uncertainty
     - 268
     - 908
   * - 5
     - read register to operand register
     - 72 launch, 70 select fan-out, 77 select wire (110 um), 105 eight to
       one multiplexer, 21 wire (30 um), 27 setup, 19 OCV, 35 uncertainty
     - 426
     - 750
   * - 5
     - read register to shuffle operand register
     - as above with 70 wire (100 um) to the south-east corner
     - 477
     - 699
   * - 5
     - read register to error report register
     - 72 launch, 35 wire (50 um), 300 parity check (6 XOR levels), 70
       element OR, 210 error count, 56 wire (80 um), 27 setup, 38 OCV, 35
       uncertainty
     - 843
     - 333
   * - out
     - operand register to ``opnd_`` port
     - 72 launch, 4 wire, 50 port buffer, 470 port, 6 OCV, 35 uncertainty
     - 637
     - 539

The arbitration ranks in force are those of the configuration inputs in the
arbitration cycle, so the configuration register in the west strip reaches
the macros in one cycle. It is the longest path that crosses the levels.

4.3 Write path and permute
--------------------------

A writer transfer is registered on edge 1 and written on edge 2. A shuffle
accepted in cycle 0 leaves the shuffle operand register on edge 5 and is
written on edge 10.

.. list-table:: Write path and permute budget (ps)
   :header-rows: 1
   :widths: 7 25 52 8 8

   * - Edge
     - Path
     - Delays
     - Total
     - Slack
   * - 1
     - ``wb_`` port to writer port register
     - 470 port, 50 driver and buffer, 7 wire, 27 setup, 4 OCV, 35
       uncertainty
     - 593
     - 583
   * - 1
     - ``ld_`` port to writer port register
     - as above with the 590 port delay
     - 713
     - 463
   * - 2
     - writer port register to macro write
     - 72 launch, 35 wire (50 um), 250 parity (5 XOR levels), 50 injection,
       35 wire to slice 2 (50 um), 70 steering, 53 wire (75 um), 35 fan-out,
       50 macro setup, 35 OCV, 60 early macro clock, 35 uncertainty
     - 780
     - 396
   * - 6
     - shuffle operand register to ``perm_out_``
     - 72 launch, 35 select fan-out, 140 byte multiplexer, 14 wire (20 um),
       27 setup, 14 OCV, 35 uncertainty
     - 337
     - 839
   * - 7
     - ``perm_out_`` to permute input register
     - 90 lane (launch, wire to pin), 80 top (spine wire, setup), 8 OCV, 35
       uncertainty
     - 213
     - 963
   * - 8
     - permute input to permute result register
     - 72 launch, 70 select fan-out, 42 wire (60 um), 140 dword
       multiplexer, 27 setup, 18 OCV, 35 uncertainty
     - 404
     - 772
   * - 9
     - permute result to ``perm_wr_`` register
     - 120 top (launch, spine wire), 50 lane (pin to register), 8 OCV, 35
       uncertainty
     - 213
     - 963
   * - 10
     - ``perm_wr_`` register to macro write
     - as edge 2 with 105 wire (150 um) from the south-east corner to
       slice 0
     - 835
     - 341

The byte shuffle and the permute registers sit at the south-east corner, so
the four-cycle permute bound depends on the far corner of a lane bank only
at edges 5 and 10, which are both in the table.

4.4 Fill bus and stall loop
---------------------------

The fill bus takes exactly two cycles from ``fill_in`` to ``fill_out``. The
stall loop and the error report also cross the channel.

.. list-table:: Fill bus, stall and error budget (ps)
   :header-rows: 1
   :widths: 32 52 8 8

   * - Path
     - Delays
     - Total
     - Slack
   * - ``fill_in`` to south stage
     - 590 port, 50 driver and buffer, 3 wire, 27 setup, 4 OCV, 35
       uncertainty
     - 709
     - 467
   * - south stage to north stage
     - 72 launch, 115 wire (165 um), 27 setup, 11 OCV, 35 uncertainty
     - 260
     - 916
   * - north stage to ``fill_out``
     - 72 launch, 3 wire, 50 port buffer, 590 port, 6 OCV, 35 uncertainty
     - 756
     - 420
   * - ``nfull`` to stall register
     - 90 lane (launch, wire to pin), 290 top (centre OR, channel, setup),
       19 OCV, 35 uncertainty
     - 434
     - 742
   * - stall register to ``sched_rd_stall``
     - 72 launch, 3 wire, 50 port buffer, 530 port, 6 OCV, 35 uncertainty
     - 696
     - 480
   * - error report to centre register
     - 90 lane, 300 top (sum of four lanes, first error, setup), 20 OCV, 35
       uncertainty
     - 445
     - 731

The top registers the sum of the four lane reports at the centre before the
record count adds it.

4.5 Hold
--------

At FF an SDFH flop gives at least 27 ps from clock to output and asks at most
15 ps of hold. With 8 ps of uncertainty a short register to register path
has about 4 ps of margin before skew, so the skew of the tree decides how
many hold buffers repair adds. Macro inputs are covered by the early branch
(section 3.3). The read data of a macro reaches its read register at least
218 x 0.9 - 60 = 136 ps after the register clock.

Hold repair uses the kit's hold buffers (HB1xp67 to HB4xp67, LVT), which give
two to three times the delay of a BUFx2 in the same area. The dont-use lists
bar them with the tiny cells, and each hold repair frees them for its own
run only. An input port buffer that drives one load, on a path that needs
more hold delay than the swap gives, becomes HB4xp67, which saves a hold
buffer behind it. Each level repairs hold behind the tree on estimates, and
a trim stage on the routed database then removes every hold buffer whose
worst path keeps the trim margin at SS and FF without it, routes the change
and mends endpoints left below the floor. The floors come from the gap
between the flow's timer and sign-off's on routed builds (runs 031 and
032), by kind of path.

.. table:: Hold trim floors (ps, the flow's extraction)

   ===========  ==============  =====  ===================  ===================================
   Level        Trim margin     Floor  Input port paths     Gap to sign-off covered
   ===========  ==============  =====  ===================  ===================================
   lane bank    7               6      floor + 8            registers 5.4; flat reads the lane
                                                            bank's side of an input 8.3 lower
   top          11              10     floor + 10           registers 9.4; input ports 18.9
   ===========  ==============  =====  ===================  ===================================

The top's timer takes the port budgets' reference pin otherwise than
sign-off, whose sessions hold one corner each, and reads paths from input
ports about 12.6 ps high.

4.6 Lane bank port budgets
--------------------------

Every budget is in ps at SS and counts from the mean clock arrival at the
registers of the lane bank. The estimates take the lane bank farthest from
the source, so one budget per pin holds in all four placements.

A pin that faces a top port takes the customer's port delay, plus 55 ps for
the edge buffer and 4 um of wire in the top, plus 118 ps (10% of the period)
held back. The lane bank keeps the rest of the period.

A pin that meets a top register in the channel or the spine shares the
period less 10%, which is 1,058 ps, in proportion to the delay estimated on
each side. The share of the lane bank is L = 1,058 x lane / (top + lane),
and the delay outside is 1,176 - L. The 35 ps uncertainty of the lane bank
comes out of its share, and the 10% held back is left to the top.

Inputs from top registers first held for a minimum delay after the mean
clock arrival, the least over the group's pins, the four placements and both
modes at FF of d - h - S - e, rounded down to 5 ps and never below 0. Here d
is the shortest delay from the early clock at the launching register to the
pin, h half the early to late spread of that clock, S the 30 ps limit on the
clock spread at port registers and e the amount by which the lane bank's mean
lies above the mean of all registers. This gave ``sched_`` and ``cfg_``
40 ps, ``rst_n`` 80 ps and every other pin 0 ps (run 020). Section 4.7 gives
the budgets that flat timing of both levels moved from these.

Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs carry 10 fF, as at the ports of the top.
The scan ports of the top take 40% of the period, as the APB ports do. In
``shift`` the same values apply against the 10 ns period, except on
``scan_in`` and ``scan_out``, whose delay outside becomes
4,000 + 55 + 1,000 = 5,055 ps. ``scan_en`` is held by case analysis in both
modes and needs no budget. ``clk`` has none. The first budget of each pin
group is given below.

.. list-table:: Lane bank port budgets (ps)
   :header-rows: 1
   :widths: 20 7 7 8 20 16 10 12

   * - Pin group
     - Pins
     - Dir
     - Edge
     - Top side
     - Lane side
     - Lane share
     - Delay outside
   * - ``opnd_``
     - 774
     - out
     - north
     - 470 port + 55
     - rest
     - 533
     - 643
   * - ``wb_fma0_``, ``wb_fma1_``
     - 274
     - in
     - north
     - 470 port + 55
     - rest
     - 533
     - 643
   * - ``ld_``
     - 137
     - in
     - north
     - 590 port + 55
     - rest
     - 413
     - 763
   * - ``st_``
     - 129
     - out
     - north
     - 590 port + 55
     - rest
     - 413
     - 763
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - north
     - 470 port (40% of the period) + 55
     - rest
     - 533
     - 643
   * - ``sched_``
     - 160
     - in
     - south
     - 270 launch, channel, fan-out
     - 150 queue entry
     - 378
     - 798
   * - ``cfg_``
     - 32
     - in
     - south
     - 270 as the broadcast
     - 600 arbitration, read address
     - 730
     - 446
   * - ``rst_n``
     - 1
     - in
     - south
     - 270 as the broadcast
     - 250 reset fan-out
     - 509
     - 667
   * - ``nfull``
     - 8
     - out
     - south
     - 290 centre OR, channel, setup
     - 90 launch, wire to pin
     - 251
     - 925
   * - ``err_``, ``inj_``
     - 19
     - out
     - south
     - 300 sum, first error, setup
     - 90 launch, wire to pin
     - 244
     - 932
   * - ``perm_out_``
     - 153
     - out
     - east
     - 80 spine wire, setup
     - 90 launch, wire to pin
     - 560
     - 616
   * - ``perm_wr_``
     - 137
     - in
     - east
     - 120 launch, spine wire
     - 50 port register
     - 311
     - 865

Every share leaves room for the stage estimates of section 4. The tightest
is ``cfg_``, where the lane side of the path in section 4.2 comes to about
650 ps (505 ps of logic, the macro setup, the early macro clock and OCV)
against a share of 730 ps less 35 ps of uncertainty.

4.7 Budgets from the measured sides
-----------------------------------

A budget splits each path that crosses the boundary into a top side and a
lane bank side, and each side must meet its share in all four placements,
at SS and FF and in both modes. Flat timing of both levels measures the
room of each side against the split, per lane bank and pin group
(``make check-flat``, which fails when either side of a group misses its
share). Raising a setup budget by x, or lowering a hold budget by x, gives
the top x more room and the lane bank x less, at every corner.

The top keeps 20 ps of room in setup and 10 ps in hold. Between builds the
top's clock balance can move the lane banks against the top's registers by
one delay stage, 16.5 ps at SS and 9.3 ps at FF, which these margins cover
after rounding up to 5 ps. A group whose top side had less room was moved
by the least whole step that restores the margin everywhere, and the lane
bank was closed again against the new budgets. ``scripts/budget_split.py``
reads the flat timing runs and gives these moves. The table lists the groups
that moved, from the flat timing of run 024.

.. table:: Budgets moved to the top's measured side (ps)

   ============  =====  ======  =========  =========  ===
   Pin group     Check  Before  Top at SS  Top at FF  New
   ============  =====  ======  =========  =========  ===
   ``wb_``       setup  643     -42.6      66.2       710
   ``ld_``       setup  763     -26.1      74.3       810
   ``scan_``     setup  643     -14.8      79.9       680
   ``wb_``       hold   0       15.5       1.7        -10
   ``ld_``       hold   0       15.6       1.7        -10
   ``scan_in``   hold   0       15.5       1.7        -10
   ``cfg_``      hold   40      80.1       -2.1       25
   ``rst_n``     hold   80      136.0      7.7        75
   ``perm_wr_``  hold   0       53.0       7.2        -5
   ============  =====  ======  =========  =========  ===

Run 025 closed the lane bank against these budgets and read the sides
again. Two more groups had less than 10 ps on the top's side at FF and
moved: ``opnd_`` hold from 0 to -5 ps (5.7 ps) and ``perm_wr_`` hold from
-5 to -10 ps (9.5 ps).

The ``scan_`` setup budget applies to ``scan_in`` and ``scan_out`` in
``func``; in ``shift`` it stays 5,055 ps, where the top has 868 ps. The scan
ports were one group in run 024. Moving the hold budget of ``scan_out`` as
well left the lane bank's side of it 0.7 ps short at FF in flat timing
(run 025), so the outputs keep 0 ps and form a group of their own. A negative hold budget lets the input change
that long before the lane bank's mean clock arrival, or the output change
that long after it, and the lane bank's own hold repair pays for it.

One number cannot serve both corners where the two sides scale differently.
``perm_out_`` hold had -37.2 ps on the top's side at SS and -5.8 ps at FF in
release 1.0, against 46.8 ps and 18.6 ps on the lane bank's side, so a budget
that gave the top its room at SS took the lane bank below zero at FF. The
cause is on the top's side. Its permute input registers sit behind clock
gates whose gated trees add two buffer stages, and the top's registers are
balanced against the lane banks to the middle of SS and FF, which leaves
them late at SS. The top therefore repairs its own side of these paths
against the budget. In the clock tree and ECO stages each arc of the lane
bank's timing view from ``clk`` to ``perm_out_`` is given, at each corner,
exactly the time that the budget promises (the lane bank's mean register
arrival plus the 8 ps hold uncertainty, less the 0 ps hold budget), and hold
repair then closes the top's side to its margin. The ECO stage repairs hold
with an 8 ps margin, so its view holds the outputs 2 ps earlier and the
top's side keeps 10 ps. ``nfull``, ``err_`` and ``inj_``, which also end
at top registers, are repaired the same way. The budget stays 0 ps, and
the lane bank keeps its own room.

On routed wires the flow's timer reads the top's side of these outputs
higher than flat timing does, most at SS, because it takes the lane banks'
mean register arrival up to 3 ps later and the top's register clocks about
3 ps earlier than sign-off's extraction. Over the 720 output pins of run 035
the difference reached 10.0 ps at SS and 6.4 ps at FF. The hold trim, which
judges these paths in the flow's timer against its 11 ps margin, removed the
hold buffers of ``err_`` paths that needed them at SS and left ``u_lane2``
``err_elem[2]`` 6.2 ps on the top's side. The ECO and trim stages therefore
hold the outputs a further 10 ps earlier at SS and 7 ps earlier at FF. A
rebuild of the ECO, trim and final stages of run 035 with these values gave
the top's side of ``err_`` and ``inj_`` 19.1 ps at SS and 25.7 ps at FF in
flat timing, and no other group lost room.

The inputs with a positive hold budget (``rst_n`` 75 ps, ``sched_`` 40 ps,
``cfg_`` 25 ps) need the mirror image. The lane bank's view asks only the
hold that its own side needs, which is far less where the lane bank has room
inside, so a top repaired against the view alone left its side of
``u_lane2`` ``rst_n`` 11.0 ps short of its share in flat timing (run 032).
In the clock tree, ECO and trim stages each hold check of the view from
``clk`` to these pins is set to the budget after the lane bank's mean
register arrival, less the 8 ps hold uncertainty that the SDC adds, and
hold repair closes the top's side against it. Three ``cfg_`` pins a lane
bank have no hold check in the view and are left.

5 Power
=======

5.1 IR-drop shares
------------------

The static IR-drop limit is 2.5% on each rail, with 1.5 mW per macro. The
drops of the two levels add, so the limit is shared. The lane bank takes
0.7%, from the landing points of the top's via stacks to its cells and
macros, and the top takes 1.8%, from the M9 feed points to those landing
points. The millivolt figures below are at the 0.70 V of the typical corner,
where the drop is analysed. The lane bank row holds one lane bank, and the
top row the whole block, whose current the top grid carries.

.. table:: IR-drop shares

   ==========  =====  =======  ======  ======  =============
   Level       Share  Drop     Macros  Power   Macro current
   ==========  =====  =======  ======  ======  =============
   lane bank   0.7%   4.9 mV       24   36 mW          51 mA
   top         1.8%   12.6 mV      96  144 mW         206 mA
   both        2.5%   17.5 mV
   ==========  =====  =======  ======  ======  =============

The 144 mW of the macros is 3.0 W/mm\ :sup:`2` over the four lane bank cores
(48,360 um\ :sup:`2`) and 2.4 W/mm\ :sup:`2` over the die.

5.2 Top grid
------------

M8 (horizontal) and M9 (vertical) carry only power, and the signals of the
top stop at M7. The grid of the core above feeds the top at points on the M9
straps at most 30 um apart on each rail. VDD points lie on a 30 x 30 um
lattice and VSS points on the same lattice offset by 15 um in both
directions. The ir check of the top uses exactly these points as its
sources, not the default feed over every strap.

The kit's thin M9 dropped 1.3% to 2.7% at 1.6 W/mm\ :sup:`2` with a 50 um
feed (Tineola-VRF Design Review, finding 8). The drop scales with the square
of the feed spacing and with the power density. At 30 um and
3.0 W/mm\ :sup:`2` the estimate is 0.36 x 3.0 / 1.6 = 0.68 times that, or
0.88% to 1.82%. The upper end reaches the share, so the M8 and M9 straps are
made wide (1.6 um) and dense over the macro bands, which all lie along the
channel. Via stacks from M8 through M7 land on the M6 straps of the lane
banks at the points of section 5.3.

5.3 Lane bank grid and sources
------------------------------

The lane bank grid has rails on M1 and M2 along the rows, M5 straps
(0.216 um every 2.7 um) and M6 straps (0.288 um every 5.4 um). The M6 straps
are the supply pins of the block. The M5 straps are wider and twice as dense
as the kit's, since they carry the macros' current down to the M4 supply
stripes of the macros, to which a via of two cuts joins them at every
crossing. Over the macro band the grid is denser: six more M6 pairs stand
half way between the others (2.7 um apart there, 20 straps a net in all),
and a second set of M5 straps, 1.35 um from the first, runs over each macro
from the south edge to 3 um above the band, where the macros' clock buffers
sit. With the macros at the model's 4.7 mW, which the sign-off command
counts, the lane bank's drop fell from 1.2254% VDD and 1.3151% VSS to
0.6411% and 0.6313% (runs 027 and 028); the M6 straps between the landing
columns had held about half of it. The M5 straps over the pin channels end
at the band's top. That via's M4 pad is 82 nm tall, inside the 96 nm stripe: a pad as
tall as the stripe, an even multiple of the M4 minimum width, breaks the
kit's rule M4.W.3 where the macro has no layout of its own. The top's DRC
found 1,391 such markers inside the lane bank outlines (run 016), where the
windows of the lane bank's own DRC had not reached the macro band.

The top's drop analysis draws a hardened block's current at the centre of
each shape of its supply pins. With each M6 strap one shape, the lane bank's
current came down at a single column in the middle of each instance, one via
stack a strap (run 016). The abstract therefore gives each strap as abutting
segments, cut half way between the landing columns below, so that the
current is drawn at every column along the straps, as in the block. The
metal is the same.

The landing points are defined once, in the coordinates of the lane bank as
drawn. The top's M7 straps cross the block every 10.8 um, VDD from 0.732 um
and VSS from 1.308 um of the west edge, and each drops a via onto every M6
strap of its own net: 300 VDD and 280 VSS points a lane bank, so each rail
is fed on a 10.8 x 5.4 um lattice, 10.8 x 2.7 um over the macro band. The grid script of the top places its
straps at these columns mapped through the orientation of each instance, so
one pattern holds for R0, MY, MX and R180. The ir check of the lane bank
uses exactly these points as its sources (generated by
``scripts/landing.py sources``), and ``make check-landing`` maps every M6 to
M7 supply via of the routed top back into the lane bank's coordinates and
compares them with those sources point by point. A default feed over every
M6 strap would hold each strap at the supply along its whole length and
hide the drop between the vias.

Until run 018 the lane bank's sources were every other strap of each net
(105 points a rail, x from 0.708 um), while the top landed on every strap;
the point-by-point check found 105 sources without a via and 210 vias
without a source at each lane bank on VDD.

The spacing follows from a first estimate over the macro band. The M6 and M5
straps there act as a sheet of about 5.9 ohm per square on each rail (M6
7.1 across, M5 4.8 up, from 0.38 and 0.46 ohm per square in the kit's layer
resistances). A cluster draws 12 mW over 38.5 x 34.0 um, or
13.1 uA/um\ :sup:`2` at 0.7 V. For feeds a distance L apart the drop is about
(J L\ :sup:`2` R / 2 pi)(ln(L / (1.77 r)) - 0.5), with r about 1 um for a
stack. It is 1.9 mV (0.27%) at 10.8 um and 5.5 mV (0.78%) at 16.2 um,
against 4.9 mV. The logic outside the band draws less current per area. The ir
check of the first full pass replaces this estimate.

6 Scan
======

Scan is muxed-D with SDFH flops. They are swapped in after the floorplan and
stitched by location after the first global placement. A chain holds at
most 600 flops and one clock domain. The flops of ``reset_sync`` need an
asynchronous reset and stay out of the chains. Behind the lane bank's clock
tree each chain keeps its flops, ports and last flop and is ordered again by
clock gate and leaf, so that neighbours share their tree as far as the
placement allows. Only scan inputs move, so the function is unchanged, and
the shift paths between leaves fell from about 1,160 hold buffers to under
30 (run 032).

.. table:: Scan chains

   ===============  ============  ======  =================  =================================
   Part             Flops (est.)  Chains  Flops per chain    Ports
   ===============  ============  ======  =================  =================================
   lane bank        4,000         8       500                north edge as drawn, 8 in, 8 out
   top, clk         2,200         4       550                west edge
   top, pclk        200           1       200                west edge
   whole            18,400        37                         ``scan_in``, ``scan_out`` [36:0]
   ===============  ============  ======  =================  =================================

The lane bank chains are declared in its RTL on ``scan_in[7:0]`` and
``scan_out[7:0]``. The top brings the 32 lane bank chains straight out on
the north and south edges, on ``scan_in[8l+7:8l]`` for lane ``l``, and its
own five on ``scan_in[36:32]``, of which chain 36 holds the ``pclk``
registers. In ``shift`` both clocks run at 10 ns with ``scan_en`` and
``scan_mode`` at 1. The four clk chains of the top hold at most 2,400 flops,
so a top that grows past that needs a sixth chain.

7 Verification
==============

7.1 Models
----------

The Tineola-VRF Interface Specification and a SystemVerilog reference model
come before the RTL. The reference model gives the expected value of every
output of ``vrf`` in every cycle. Two Murphi models, run by ``make model``,
check the protocol at its smallest colliding size:

* the flow-control model holds three requestors, two sub-banks, the queue
  depth of six and the stall loop latency, with streaming and conflicting
  traffic, and shows that no request is lost, order is kept and a queue never
  holds more than six entries,
* the arbitration model runs the pipeline cycle by cycle with reads and
  writes of one register, and checks data, order, deadlock and the bound on
  the wait of a head.

7.2 Testbench runs
------------------

The self-checking testbench drives the top and checks every port against the
reference model. Its runs are chosen by name with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 44 42

   * - Run
     - Stimulus
     - Checks beyond the reference model
   * - workload
     - conflict-free traffic on all requestors and writers, one shuffle per
       cycle
     - ``FIGURE reads_per_cycle`` 8, ``writes_per_cycle`` 4,
       ``permutes_per_cycle`` 1, activity for power
   * - conflict
     - heads in one sub-bank, two-way to eight-way, with read combining
     - queue never above five, longest wait, operand lead of at most five
   * - starve
     - sustained three-way and wider conflicts with shuffle traffic
     - every requestor granted within the wait bound, FMA operands paired by
       order
   * - shuffle
     - shuffles meeting FMA reads in one sub-bank, destination read in cycles
       7 and 8
     - old value in cycle 7, result in cycle 8
   * - parity
     - ``PAR_INJECT`` with continuous writeback traffic
     - one injected write per arming in each lane, ``ERR_INFO``,
       ``ERR_COUNT``, ``ERR_STATUS``, ``apb_err_irq``
   * - apb
     - every register, unmapped addresses, writes to read-only registers,
       a record and a write in one cycle
     - reset values, ``apb_pslverr``, precedence rules
   * - reset_core
     - core reset alone in mid-traffic, a read and a write in the first
       accepting cycle, a parity error in flight in each cycle of the record
       transfer
     - stall until initialization and the first round, every register reads
       zero without error, counts as specified
   * - reset_apb
     - APB reset alone in mid-traffic
     - defaults reach the lanes in the next round, core traffic unchanged
   * - reset_min
     - both resets at their minimum length, alone and together, and in each
       cycle of both crossings; the second seed starts from a random state
       (the gate-level runs repeat it from random starts and from all ones)
     - both sides converge within two rounds, no record lost or taken twice
   * - overwrite
     - ones then zeros to every register from every writer
     - each read returns the last value written

7.3 Other runs
--------------

The sign-off command runs the testbench on the RTL and on the netlists,
mutants from the first landing whose testbench passes, and coverage from RTL
freeze on. Surviving mutants get better tests. The equivalence checker
proves each netlist equal to the RTL. The project's own scripts add:

* a four-state simulation after reset in which no control output (valid
  bits, stall, ``apb_pready``, ``apb_pslverr``, ``apb_err_irq``, error
  outputs) is unknown,
* a scan shift simulation that flushes a pattern through all 37 chains in
  ``shift``,
* flat timing across both levels, with the routed netlists and extracted
  parasitics of both, at SS and FF in ``func`` and ``shift``.

7.4 Unreachable mutants
-----------------------

Seven mutants survived the testbench of the first pass at the two levels.
One of them (lane bank number 1) changes the ports only from a power-up
state in which a queue's valid bits are not a thermometer code, and the
``reset_min`` run of the second seed, which starts from a random state,
now kills it. The other six change no port or register value in functional
mode (``scan_mode`` and ``scan_en`` low). Each argument rests on a
bound, which a checker in ``tb/vrf_tb_bounds.sv`` asserts on every cycle.
The checkers are bound to the lane modules by type. The sign-off command
does not let its testbench reach inside the design, so they run in a second
build of the testbench (``designs/vrf_bounds.json``), which makes the same
runs with the checkers added.

A request queue never holds more than five entries (Tineola-VRF Interface
Specification, section 3.2), so entry 5 is never valid. Entry 4 takes entry
5 only when it is valid, so the load enable and contents of entry 5 are
never read. The checker ``never_six`` requires valid bit 5 of every queue to
stay low.

A wait count never passes six (Tineola-VRF Interface Specification, section
3.3, and the arbitration model), so the saturation at seven never acts. The
checker ``wait_below_seven`` holds every count of every arbiter at six or
below.

The top resets the lanes' configuration register on the edge that loads the
lane reset register low, so a lane receives ``cfg_inj_arm`` low on every
edge of its reset. The injection done flag clears on any edge that sees
``ARM`` low, so its own reset term changes nothing. The checker
``disarmed_in_reset`` requires ``cfg_inj_arm`` to be low whenever the lane's
``rst_n`` is low.

A writer port register loads its register number and data on the edge that
sets its valid bit. The write steering uses them only for a performed write,
and drops a writer only for a valid writer of lower index in the same
sub-bank. A clock gate held open on that data register therefore adds loads
that reach no macro and no report. The checkers ``performed_only_valid``,
``selects_only_valid`` and ``dropped_only_by_lower`` state these three
rules.

The sub-bank read register loads the macro output only on the edge after a
read, so a macro that also reads on idle edges shows nothing. The checker
``loads_after_read`` requires ``macro_valid`` to follow an edge with
``read_enable`` high.

A clock gate's test enable matters only while ``scan_en`` is high, which is
shift mode. There the scanned netlist loads these registers from their
chains, which the scan shift simulation exercises, and the RTL has no
chains. The checker ``test_enable_low`` shows that the functional runs hold
``scan_en`` low.

A queue whose valid bits lose their reset differs only if it still holds an
entry when its lane leaves reset. From the first reset on a queue holds a
thermometer code, and with every other head of the lane cleared its head is
granted on each reset edge, so it pops one entry an edge. A core reset of
``n`` cycles holds the lanes in reset for ``n`` + 2 edges, six at the
four-cycle minimum, against at most five entries. The sign-off command runs
the testbench on the RTL from all zeros and the mutants from all ones. Both
are thermometer codes, and from all ones every head names register 255 and
shares the shuffle head's read, so the six entries drain within the power-up
reset. From a random power-up state the bits need not form a thermometer
code, and such a queue never drains. The checker ``drained_in_reset`` counts
the entries that a queue would keep without its reset and requires none when
the lane leaves reset, from the second reset on. With ``scan_mode`` high the
synchronizer is bypassed, the lanes see only ``n`` reset edges and the
margin is gone, so the argument holds in functional mode only.

The survivors and their bounds are listed below. Run 019 holds the sign-off
runs, each checker failing once on a bad input, and the random-start runs.

.. table:: Surviving mutants and their bounds

   =========  ======  ============================================  =======================
   Level      Number  Mutated logic                                 Checker
   =========  ======  ============================================  =======================
   lane_bank  1       reset of queue 2's valid bits lost            killed by ``reset_min``
                                                                    from a random start;
                                                                    ``drained_in_reset``
   lane_bank  30      sub-bank 7 read register gate, test enable 0  ``test_enable_low``
   lane_bank  90      macro read enable held at 1                   ``loads_after_read``
   lane_bank  103     wait count of requestor 5 not saturated       ``wait_below_seven``
   vrf        3       reset of lane 2's injection done flag lost    ``disarmed_in_reset``
   vrf        4       lane 3 writer 3 data gate held open           ``performed_only_valid``
   vrf        9       load enable of queue entry 5 inverted         ``never_six``
   =========  ======  ============================================  =======================

The top-level draw of seed 26 on release 1.5 (run 036) left six survivors.
The testbench patch of release 1.6 catches two of them, an accumulator bit
of ``vrf_err_send`` that flips while a record is held and bit 3 of a lane's
injection record (run 037). Two others fall under the arguments above: the
clock gate of entry 5 of a queue (``never_six``) and a macro output bit
that flips on idle edges (``loads_after_read``). The last two rest on
arguments that no checker states. The report count of ``vrf_err_combine``
without its reset differs only on the first two edges of a core reset,
while the error accumulator that reads it is held in reset for at least six
edges under the shortest core reset of the Interface Specification, section
6.3. The configuration receiver's copy flag stuck at one changes a lane's
injection mask only between a core reset and the first configuration copy,
when injection is disarmed and the mask is not used.

8 RTL freeze
============

At RTL freeze the RTL is frozen and the lane bank outline is fixed from the
growth measured in the first full pass. The floorplan script sets the
outline as a fixed size. Later RTL changes need a reason from a report, a
review finding or a failing test, given in the commit message.

.. table:: RTL freeze record

   ==============================================  ==============================================
   Item                                            Value
   ==============================================  ==============================================
   Freeze commit                                   973697c (last RTL change: assertions wait for
                                                   the first reset, for the top's gate-level runs)
   Cell growth measured in the first full pass     2,906 to 3,683.5 um\ :sup:`2` (27%), run 014
   Lane bank core outline                          151.524 x 75.870 um (2,806 sites, 281 rows)
   Lane bank die outline                           152.616 x 76.968 um
   Top outline                                     337.512 x 174.420 um
   Lane bank utilization on the routed layout      53.5% (run 018)
   ==============================================  ==============================================

9 Release 1.4 ECO
=================

9.1 Method
----------

From release 1.5 the change below is in the RTL, and the ECO stage stays
outside the base build for a later ECO (section 10.1). Release 1.4 makes
``ERR_COUNT`` clearable by an APB write (Tineola-VRF
Interface Specification, section 5.6.1) as a functional ECO on the routed
top of release 1.3. The frozen RTL, testbench and scripts stay as they are,
so that the build of release 1.3 is unchanged. The RTL, model and testbench
changes are a patch series in ``eco/``, applied to a copy under
``build/eco/src``. The lane bank does not change.

The patched RTL is synthesized with the release's script and settings. An
equivalence run of the release's netlist against the patched one, with
registers paired by name, lists the registers whose next state differs:
the 32 bits of ``u_apb_regs.err_count``, and nothing else. Their fan-in
cones are taken from the patched netlist back to registers, blocks and
ports, and copied into the release's routed database. Boundary nets are
found by register and port name, behind the port buffers. Gates of the old
cones that then drive nothing are swept. The new cells join the west
region beside the APB block and are legalized with every release cell
locked. Repair may size and buffer only the new cells. Endpoints that the
new routes leave below the trim stage's hold floor (section 4.5) are mended
as in the trim stage, and only nets whose pins, cells or places changed are
routed again. Fill, supplies, extraction and the GDS merge then run as for
the release.

9.2 Targets
-----------

The ECO's targets are bounds on the figures of the frozen check, derived
from the sizes of the changed cones. The patched netlist's cones of the 32
registers hold 201 cells with 63 boundary nets, and the release netlist's
cones of the same registers 197 cells. The table below gives each bound.

.. table:: ECO targets (goals of the ECO's sign-off configuration)

   ==============  =====  ======================================================================
   Figure          Bound  Derivation
   ==============  =====  ======================================================================
   cells_added     260    201 cells of the new cones, and a quarter more for repair buffers,
                          hold buffers and buffers on far boundary nets (251), rounded up
   cells_removed   246    the 197 cells of the old cones, of which only those that no other
                          register reads go, and a quarter more for the release's repair and
                          hold buffers on their nets
   cells_moved     0      every release cell is locked while the new cells are legalized
   cells_resized   0      repair may size only new cells
   nets_rerouted   600    about 300 nets of the new cones (201 cell outputs, 63 boundary nets,
                          32 register inputs), and as many again for neighbours that the router
                          rips up in the west region
   ==============  =====  ======================================================================

The bounds were written after the ECO stage's development runs, whose
figures (212 cells added, 157 removed, none moved or resized, 505 nets
rerouted) are within them. Release 1.3's ``[frozen]`` start is its
signed-off final DEF. The ports, pins, pin order, outline, clock tree and
placement are kept, with each swept cell listed under ``except``
(``signoff/vrf_eco_frozen.toml``, written by ``make eco-frozen``).

The top's timing and budget split must hold as in release 1.3. The
changed cones carry the error record's crossing path (``u_err_send.rec_count``
to ``ERR_COUNT``, bounded at 1,176 ps), which had 112 ps of setup room in
release 1.3 and is the top's tightest path; repair of the new cells keeps
the top's 20 ps setup margin there.

10 Spare cells
==============

10.1 Use
--------

Release 1.5 is a new base, built at both levels from RTL that holds release
1.4's ``ERR_COUNT`` clear. Releases 1.3 and 1.4 are rebuilt from their own
commits, so their databases do not change. From release 1.5 both levels
carry spare cells, so that a later functional fix can be made in the metal
and via layers alone. Such a fix keeps the base layers, the clock tree, the
placement, the ports, the pins, the pin order and the outline of release
1.5's signed-off layout, which is the fix's frozen start. It moves spare
inputs from their tie nets to design nets and routes the changed nets
(section 10.7). The spares must therefore be placed, clocked, powered and
tied in the base, and every check must accept them there.

The table below gives the changes that the spares are sized for, by unit,
and the cells that a typical one-register or one-term fix takes.

.. list-table:: Fixes served by the spares
   :header-rows: 1
   :widths: 10 22 40 28

   * - Level
     - Unit
     - Typical fix
     - Cells
   * - vrf
     - APB block, error log
     - a new clear, set or enable term on a register; one more status bit
     - 1 flop, 2 to 4 gates (select, term, inverter)
   * - vrf
     - scheduler port, stall
     - one more term in a stall or grant condition; a late signal retimed
     - 1 or 2 gates; 1 flop and a buffer
   * - vrf
     - permute control
     - a select decode corrected
     - 1 to 3 gates (XOR, AND-OR, inverter)
   * - vrf
     - fill pipeline control
     - a valid or enable qualified by one more term
     - 1 flop and 2 gates
   * - lane_bank
     - read arbiters
     - a priority term, a state bit of the arbiter
     - 2 or 3 gates (AOI or OAI, inverter); 1 flop and a hold select
   * - lane_bank
     - write steering
     - an enable term
     - 1 to 3 gates (NAND, NOR, inverter)
   * - lane_bank
     - request queues
     - a pointer or valid bit
     - 1 flop, an XOR and a hold select
   * - lane_bank
     - parity check and inject
     - one more bit in a parity term, an inject condition
     - 1 or 2 gates (XOR, AND-OR)

A typical fix takes at most one flop and four gates. The group below holds
two of every cell that such a fix needs, so it serves two fixes of any one
kind from the table.

10.2 Group
----------

A spare group is two abutting rows of LVT cells, with every input tied low.
A full group holds the cells below. A logic group holds the same cells
without the flops, and stands where the level has no registers.

.. table:: Spare group

   ====================  =====  =====  ==============================================
   Cell                  Full   Logic  Use
   ====================  =====  =====  ==============================================
   SDFHx1_ASAP7_75t_L    2      0      register (QN output, out of the scan chains)
   NAND2xp5_ASAP7_75t_L  2      2      term
   NOR2xp33_ASAP7_75t_L  2      2      term
   INVx1_ASAP7_75t_L     3      3      polarity, the flop's QN, a select
   AOI22xp5_ASAP7_75t_L  1      1      two-term condition
   OAI22xp5_ASAP7_75t_L  1      1      two-term condition
   XOR2xp5_ASAP7_75t_L   2      2      parity, compare, counter bit
   AO22x1_ASAP7_75t_L    2      2      2:1 select, with an inverter on the select
   BUFx2_ASAP7_75t_L     2      2      drive
   HB4xp67_ASAP7_75t_L   2      2      hold delay on a new short path
   TIELOx1_ASAP7_75t_L   4      4      input ties
   TIEHIx1_ASAP7_75t_L   1      1      a constant one for the fix
   ====================  =====  =====  ==============================================

A full group has 24 cells, 8.748 um of cell width in two rows and
2.362 um\ :sup:`2`, and a logic group 22 cells, 6.048 um and
1.633 um\ :sup:`2`. A full group has 41 tied inputs and a logic group 35.
Each tie cell drives at most 12 inputs, all of its own group, so no tie net
is longer than the group. The SDC sets no fanout limit, and the kit's
Liberty none below 12. The TIEHI cell drives nothing in the base. Outputs
are left open, with no net. The library has no two-input multiplexer, so a
2:1 select is an AO22 with an inverter on its select.

10.3 Placement and reach
------------------------

The spare script (``flow/common/spares.tcl``) finds the standard-cell area
from the database. Pieces of neighbouring rows with the same ends are
joined into rectangles. Rows stop at the lane bank's macros and at the
top's lane banks, so the rectangles are the lane bank's north band, the
short rows between the macro clusters' channels and its south-east corner,
and the top's edge strips, west strip and spine pieces and channel arms.
Rectangles are taken largest first. One whose corners and edge midpoints
all lie within reach of a group already placed gets none. The others are
cut into the fewest equal tiles for which the distance from a tile's
corner to its centre, along x plus along y, is at most 18 um, and a group
is placed at each tile's centre, in the nearest pair of rows with room
between fixed cells and placement blockages. Each cell takes its row's
orientation. The centre of every row is then probed each micron, and a
probe that is still out of reach (obstacles move some groups off their
tile centres), or that lies in a top unit region out of reach of every
full group, gets a group of its own until none is left.

The bound is 20 um from every standard-cell site centre to the centre of
the nearest group (any kind), along x plus along y, which leaves 2 um for
rows, fixed cells and blockages. In the top's unit regions the same bound
holds to the nearest full group. Once a group is used up, the next one is
at most about twice that distance away.

In the lane bank every group is full. The lane bank places its units by
timing alone, with no region in the database. In the top, a group whose
centre lies in a unit region (west, centre, fill_south, fill_north) is full
and its flops join that region's group. The rest are logic groups, since
the channel arms and the edge strip arms hold only port and repeater
buffers, and a flop there would stretch the clock tree to the die corners.

.. table:: Spare groups by level

   =========  ====  =====  =====  ==========  ====
   Level      Full  Logic  Cells  Area (um2)  Run
   =========  ====  =====  =====  ==========  ====
   lane_bank  22    0      528    52.0        036
   vrf        21    37     1,318  110.0       036
   =========  ====  =====  =====  ==========  ====

The top needs five groups for probes, at the channel's mouths and in the
crossing, where the blockages keep groups off their tile centres. The lane
bank core is 11,496 um\ :sup:`2`, so its spares take 0.45% of it.
Release 1.3's routed lane bank had 51.4% utilization (run 034), which
becomes about 51.9% with them, under the 53% bound of section 2.1.

10.4 Clocks, scan and ties
--------------------------

A spare flop is clocked in the base, so that a fix that uses it changes no
clock net. Its clock pin joins the clock port's net after global
placement, ahead of the tree. In the lane bank the tree builder hangs it on
a leaf near it like any other register. In the top, the trunk of section
3.2 takes every register of the clock net, spares included, to its last
stage, the west strip's registers move to the west tap, and the tree
builder grows the leaves below both. Every lane bank spare flop is on
``clk``. In the top, a full group in the west region has one flop on
``clk`` and one on ``pclk``, since the APB block and the error record are
in the ``pclk`` domain, and the other full groups have both flops on
``clk``.

Spare flops are on the ungated clock. A register beside one may be behind
a clock gate, and the gate's delay then sits between their arrivals. A fix
that makes a short path between such registers corrects its hold with the
group's two HB4xp67 delay cells, and its timing is checked with the fix.
A spare flop is not balanced as a port register, so a fix to a lane bank
port register or a top port register is out of reach of the spares.

The kit's scan flops have no asynchronous reset. The registers of the
design reset synchronously, except the reset synchronizers, so a fix
builds a reset from the group's gates ahead of D, and a fix to a reset
synchronizer is out of reach of the spares. A spare flop keeps the true
value of the register it replaces, and the group's inverter after QN gives
that value to its loads, so that the register pairs with the RTL's in
equivalence with its own polarity.

D, SI and SE are tied low, so a spare flop holds QN at one in both modes
and never joins a chain. Chains are stitched before the spares exist, and
the reorder behind the lane bank's tree walks only the chains, so chains
keep at most 600 flops and a fix changes no chain order. A flop used by a
fix stays out of the chains, and the paths that it starts or ends lose
their scan coverage.

10.5 Keeping the spares through the flow
----------------------------------------

Spare cells are named ``spare_<group>_<cell>_<index>`` and their tie nets
``spare_<group>_tie_<index>``, with groups numbered from zero at each
level. They are created after global placement (lane bank stage
``3_2_spares``, top stage ``placed`` between its timing-driven global
placement and its repair), placed FIXED, and connected to the supplies at
once. Every spare and every tie net is dont_touch. The tree builder stops on
a dont_touch flop, so the spare flops are released for the tree and held
again just after it. Repair, resizing, the hold trim (which removes only
buffers named ``hold*``), the hold mend (which inserts buffers only at
endpoints with a timing path, and a tied D has none), the port buffer swap
(only ``port_buffer_*``) and buffer removal leave them as placed. A later
ECO that sweeps dead gates limits the sweep to cells of its old cones, and
never takes a spare.

``make checks`` holds a spare check at each level, on the final DEF. It
fails unless the level has the groups of the table in section 10.3, each
with the cells of section 10.2 in its two rows, FIXED in its rows'
orientation, with every input on a tie net of its own group, at most 12
inputs a tie, outputs open, each flop's clock traced through the tree's
buffers to ``clk`` (or ``pclk`` for the second flop of a top west group)
with no clock gate on the way, and the reach of section 10.3. It gives the
largest distances. ``make check-faults`` holds a damaged DEF with one group
removed, which the check must fail.

10.6 Sign-off with the spares
-----------------------------

The spares are in the final netlist and not in the synthesized one or the
RTL. They drive nothing, so equivalence, the RTL comparison and the
gate-level runs see registers whose next state is a constant and which no
output reads. The structure check sees open outputs without nets, and no
net is driven by more than one cell. LVS sees each spare on the supplies
and its tie nets. The flops' tied D pins carry no timing path, and their
clock pins count among the registers of the clock checks. No sign-off
setting is planned for the spares, and one found necessary is entered with
its documented key and a reason.

10.7 A metal-only fix
---------------------

A fix is first written in the RTL and synthesized with the release's
script. Its changed registers and cones are found as in section 9.1. The
new cones are then mapped by hand or by script onto the cell kinds of the
spare group, each new cell bound to a named spare within reach. No cell is
added, removed, sized, moved or legalized, and no fill changes. Gates that
the fix bypasses stay in place with their outputs cut from the changed
nets. Only the nets whose pins change are routed again, and the frozen
check keeps base layers, clock tree, placement, ports, pins, pin order and
outline, with targets of zero cells added, removed, moved and resized. A fix
on the top's tightest path, the error record crossing into ``ERR_COUNT``
(section 9.2), uses the nearest group, since a spare gate cannot be sized.

11 Release 1.6 OVF fix
======================

11.1 Change and method
----------------------

Release 1.6 adds ``ERR_STATUS.OVF`` and ``IRQ_ENABLE.OVF`` (Tineola-VRF
Interface Specification, section 5.6.2) to release 1.5 as a metal-only fix
by the method of section 10.7. The lane bank does not change. The patched
RTL is synthesized with the release's script and settings, and the netlist
compare of section 9.1 finds one changed register (``err_irq``), two new
registers (``err_ovf`` and ``irq_enable[3]``) and one changed output
(``apb_prdata[3]``).

The boundary nets of the new cones are found in release 1.5's routed
netlist by their function. ``scripts/eco_bind.py`` simulates the APB
block's cones over 4,096 random vectors, biased so that every term is
exercised (counts near saturation, the six mapped word offsets, mostly
valid transfers), and takes the net whose values equal the term or its
complement. Where several nets carry a term, the one whose driver is
nearest to the spares that read it is taken. The same script binds the new
gates to named spares of the west groups, nearest to the APB block first,
checks the edited logic against the patched RTL's next-state functions on
4,096 other vectors, and writes the binding table and the pin moves. The
equivalence check of sign-off then proves the routed netlist equal to the
patched synthesis.

11.2 Cones on spare cells
-------------------------

Each register keeps its true value at D, so that QN carries its
complement. Its reset is built ahead of D: the term is ANDed with the
APB domain's reset, taken from a net of the release that carries it or
its complement. The interrupt's new term is ORed into the release's D net
of ``err_irq``, and the read term into the net that drives the
``apb_prdata[3]`` output buffer. No gate of the release is bypassed, so no
output is cut and every moved input keeps a driver.

The table below gives the binding made by ``make eco-binding`` on release
1.5's routed top (``build/eco/binding.csv``). Distances are from the spare
to the farthest cell that reads its output.

.. table:: Binding of the OVF cones

   ====================  ==================  =====  ===================================================  =========
   Term                  Spare               Group  Inputs                                               Reach, um
   ====================  ==================  =====  ===================================================  =========
   ``ovf_clear_n``       ``nand2_0``         49     status write decode, ``pwdata[3]``                   1.3
   ``ovf``               ``inv_0``           49     QN of the OVF flop                                   18.0
   ``ovf_keep_n``        ``aoi22_0``         49     ``ovf``, ``ovf_clear_n``, record take, carry         0.9
   ``ovf_next``          ``nor2_0``          49     ``ovf_keep_n``, inverted APB reset                   1.8
   OVF register          ``flop_1`` (pclk)   49     D from ``ovf_next``                                  2.2
   ``enable3_set_n``     ``nand2_0``         56     word 5 decode, valid write                           0.4
   ``enable3_set``       ``nor2_0``          56     inverted APB reset, ``enable3_set_n``                2.1
   ``enable3``           ``inv_0``           56     QN of the enable flop                                2.5
   ``enable3_next``      ``ao22_0``          56     set term, ``pwdata[3]``, hold term, ``enable3``         0.3
   ``IRQ_ENABLE[3]``     ``flop_1`` (pclk)   56     D from ``enable3_next``                              17.5
   ``irq_ovf``           ``nor2_1``          49     QN of both flops                                     2.3
   ``irq_next``          ``ao22_0``          49     ``irq_ovf``, APB reset, the release's D of err_irq   22.2
   ``read_ovf``          ``ao22_1``          56     word 1 and word 5 decodes, ``ovf``, ``enable3``      1.8
   ``read_bit3_n``       ``nor2_1``          56     the release's ``apb_prdata[3]`` term, ``read_ovf``   0.4
   ``read_bit3``         ``inv_1``           56     ``read_bit3_n``                                      2.2
   ====================  ==================  =====  ===================================================  =========

Fifteen spares of groups 49 and 56 are used: both groups' pclk flops, two
NAND2, four NOR2, three inverters, one AOI22 and three AO22. The hold term
of ``enable3_next`` is a net of the release that carries the reset ANDed
with no write to ``IRQ_ENABLE``. Two pins of the release move: D of
``u_apb_regs.err_irq`` to ``irq_next`` and A of the ``apb_prdata[3]``
output buffer to ``read_bit3``.

11.3 Targets
------------

The targets of the fix's sign-off configuration follow from the binding,
and were committed before its first sign-off run. The table below gives
each.

.. table:: Targets of the release 1.6 fix

   ==============  =====  ======================================================================
   Figure          Bound  Derivation
   ==============  =====  ======================================================================
   cells_added     0      every cell of the fix is a spare of the release
   cells_removed   0      no gate is bypassed, and spares stay in place
   cells_moved     0      nothing is placed or legalized
   cells_resized   0      a spare is used at its size
   nets_rerouted   105    35 nets whose pins change (15 new nets, 12 boundary nets that gain a
                          load or lose one, 8 tie nets of groups 49 and 56 that lose loads), and
                          twice as many again for neighbours that the router may rip up in the
                          west strip (release 1.4's ECO rerouted 505 nets for about 300 changed)
   ==============  =====  ======================================================================

The ``[frozen]`` table starts at release 1.5's final DEF and keeps the
ports, pins, pin order, outline, clock tree, placement and base layers,
with nothing under ``except``.

11.4 Constraints and timing
---------------------------

The constraints of the fix (``constraints/vrf_eco_func.sdc`` and
``vrf_eco_shift.sdc``) are the release's with one more file that names the
two spare flops by the registers they hold. The record crossing into the
OVF flop takes the bound of the crossing into ``ERR_COUNT``, with no hold
check, as the clock-to-clock exceptions of the release already give it.
The binding script fails if that file names other flops than the binding.
Hold on a new short path is mended with the groups' HB4xp67 cells only.

11.5 Stages
-----------

``make eco`` applies ``eco/series`` to a copy of the sources, synthesizes
the patched RTL, finds the changed registers, binds the spares, moves the
pins on release 1.5's final database and routes the changed nets
(``flow/vrf_eco/metal.tcl``), then fills, connects the supplies, extracts
and writes the DEF, netlist and GDS with the lane banks merged, as the
release's last stage does. Every site of the release is filled, so the fill
step places nothing, and the base has no metal fill. The stage fails if a
cell was added, removed, moved or sized, or if a new net lacks a driver or
a load.

12 Release 1.7: the 950 MHz grade
=================================

12.1 Grades and one layout
--------------------------

Release 1.7 adds a 950 MHz part (1,052 ps) to the 850 MHz part (1,176 ps).
Both are sorted from one silicon, so one layout of each level is signed off
at both grades: ``lane_bank_950`` and ``vrf_950`` at 950 MHz, ``lane_bank``
and ``vrf`` at 850 MHz, on the same DEF, netlists and GDS. The corner, OCV,
uncertainties, the neighbours' port delays, the APB clock, scan shift at
100 MHz, the latencies in cycles, the throughput, the lane bank outline, the
channels, the Vt mix and the 2.5% summed drop are those of the 850 MHz
grade. The layout is built to the 950 MHz constraints, and every 950 MHz
change is signed off at 850 MHz as well before the next one, so that work
for the faster grade never costs the slower one a target.

Both grades come from one set of constraint files. ``constraints/grade.sdc``
holds the settings of the grade named by the variable ``GRADE`` and stops
with an error when ``GRADE`` is unset or is neither 850 nor 950. The
sign-off configurations set ``GRADE`` in each mode, and the flow and the
project checks set it in the environment. The flow builds at 950. The table
lists every value that follows the grade.

.. table:: Values that follow the grade

   ==========================================  =================  =================
   Value                                       850 MHz            950 MHz
   ==========================================  =================  =================
   core clock period, ``func``                 1,176 ps           1,052 ps
   share held back from the lane bank budgets  118 ps             105 ps
   lane bank port budgets                      section 12.4       section 12.4
   top scan ports in ``func`` (40%)            470 ps             421 ps
   bound of the resets and crossings           1,176 ps           1,052 ps
   clock's minimum period in the timing views  as the period      as the period
   ==========================================  =================  =================

The bound of the reset inputs and of the ``clk``/``pclk`` crossings is one
core period at each grade. Each crossing's data is held by its handshake
for far longer, so the bound only keeps the wires short, and the tighter
bound at 950 MHz costs the record crossing into ``ERR_COUNT`` 124 ps of
its 158 ps (run 037). The neighbours' port delays, the APB budgets (40% of
``pclk``) and scan shift (``shift``, 10 ns) do not change.

The RTL is that of release 1.6 with its series folded in: ``OVF`` and
``IRQ_ENABLE[3]`` are ordinary scan flops of the APB block. Function is
frozen (Tineola-VRF Interface Specification). An RTL change is allowed
only in structure, where a timing report shows a path that the layout
cannot close.

12.2 Stage budgets at 1,052 ps
------------------------------

Every register to register stage loses 124 ps. A stage that crosses the
lane bank boundary is split by its budget, and its two sides lose different
shares. For a pin that faces a top port, the lane bank's side loses 111 ps
and the top's side the 13 ps that are no longer held back. For a pin that
meets a top register, with f the lane bank's fraction of the estimated
delay, the lane bank's side loses 0.9 x 124 x f = 111.6 f ps and the top's
side 124 - 111.6 f ps.

.. table:: Cut of each side of a boundary group at 1,052 ps

   ===============  =====  ===============  =============
   Group            f      Lane bank side   Top side
   ===============  =====  ===============  =============
   ``sched_``       0.357  40               84
   ``cfg_``         0.690  77               47
   ``rst_n``        0.481  54               70
   ``perm_wr_``     0.294  33               91
   ``nfull``        0.237  26               98
   ``err_ inj_``    0.231  26               98
   ``perm_out_``    0.529  59               65
   ``opnd_ st_``    port   111              13
   ``wb_ ld_``      port   111              13
   ``scan_``        port   62               13
   ===============  =====  ===============  =============

The lane bank's scan budget is half the period plus 55 ps, and the top's
scan ports 40% of the period, so the lane bank's side of ``scan_`` loses
62 ps and the top's side 13 ps.

The table below gives each stage three ways: the estimate of section 4 at
1,052 ps, the release 1.6 figure (run 037, at 1,176 ps) less its cut, and
the first 950 MHz trial of the lane bank (run 038, sign-off timing at SS,
before the moves of section 12.4). A figure marked "top" or "lane" is that
side of a boundary group; the others are whole register to register
stages. Figures of paths that end or start at a macro rest on the macro's
typical-only view and are estimates. A stage whose figure is under 52 ps
(5% of the period) needs work: a budget move where the other side has room,
layout work and SLVT cells within section 12.3 otherwise.

.. list-table:: Stage budgets at 1,052 ps (ps)
   :header-rows: 1
   :widths: 30 10 24 14 22

   * - Stage
     - Estimate
     - Release 1.6 less its cut
     - Trial, run 038
     - Needs
   * - ``sched_`` port to top port register (edge 1, top)
     - 369
     - top path, above 300
     - not built
     - none
   * - port register to queue entry (edge 2)
     - 591
     - top 230.9 - 84 = 147; lane 50.7 - 40 = 11
     - lane 22.4
     - budget move toward the lane bank (section 12.4)
   * - queue head to macro read address (edge 3)
     - 312
     - not among the worst
     - above 140
     - none
   * - configuration register to macro read address (edge 3)
     - 103
     - top 32.2 - 47 = -15; lane 72.9 - 77 = -4; flat 185.3 - 124 = 61
     - lane 23.1
     - the top's side repaired against its budget (section 12.4)
   * - arbitration loop (grant to wait counts, queue valid and
       nearly-full registers)
     - within edge 3
     - not among the worst
     - ``cfg_`` to wait counts 51.0, to queue valid 72.2, to
       nearly-full 65.4
     - none beyond ``cfg_``
   * - macro to sub-bank read register (edge 4)
     - 784
     - not among the worst
     - above 140
     - none
   * - read register to operand and shuffle registers (edge 5)
     - 575 to 626
     - not among the worst
     - above 140
     - none
   * - read register to error report register (edge 5)
     - 209
     - 123.8 - 124 = -0.2
     - 76.5 (parity count)
     - none
   * - error report to the top's centre register
     - 607
     - lane 28.5 - 26 = 3; top 518.9 - 98 = 421
     - lane 41.9 (``err_``), 56.7 (``inj_``)
     - layout
   * - record crossing into ``ERR_COUNT`` (bound)
     - none
     - 158.0 - 124 = 34
     - not built
     - layout
   * - operand register to ``opnd_`` (out)
     - 415
     - lane 249.8 - 111 = 139; top 87.5 - 13 = 75
     - lane 163.2
     - none
   * - store register to ``st_`` (out)
     - 289
     - lane 174.5 - 111 = 64; top 79.6 - 13 = 67
     - lane 83.4
     - none
   * - ``wb_`` to writer port register (edge 1)
     - 459
     - lane 133.7 - 111 = 23; top 134.2 - 13 = 121
     - lane 56.6
     - none
   * - ``ld_`` to writer port register (edge 1)
     - 339
     - lane 84.8 - 111 = -26; top 113.8 - 13 = 101
     - lane -12.8
     - budget move toward the lane bank
   * - writer port register to macro write (edge 2)
     - 272
     - 164.7 - 124 = 41, with edge 10
     - 144.9
     - none
   * - shuffle operand register to ``perm_out_`` (edge 6)
     - 715
     - lane 303.6 - 59 = 245
     - lane 245.7
     - none
   * - ``perm_out_`` to the top's permute input register (edge 7)
     - 839
     - top 460.9 - 65 = 396
     - not built
     - none
   * - permute input to permute result (edge 8, top)
     - 648
     - not among the worst
     - not built
     - none
   * - permute result to ``perm_wr_`` register (edge 9)
     - 839
     - top 598.8 - 91 = 508; lane 63.6 - 33 = 31
     - lane 4.2
     - budget move toward the lane bank
   * - ``perm_wr_`` register to macro write from the far corner (edge 10)
     - 217
     - 164.7 - 124 = 41, the worst of edges 2 and 10 together
     - 144.9 (worst of edges 2 and 10)
     - none
   * - fill bus, ``fill_in`` to south stage, south to north, north to
       ``fill_out``
     - 343, 792, 296
     - not among the worst
     - not built
     - none
   * - ``nfull`` to the top's stall register
     - 618
     - lane 44.5 - 26 = 18; top 749.4 - 98 = 651
     - lane 47.6
     - layout
   * - stall register to ``sched_rd_stall``
     - 356
     - not among the worst
     - not built
     - none
   * - ``rst_n`` fan-out in the lane bank
     - within edge 3
     - lane 82.6 - 54 = 29; top 294.1 - 70 = 224
     - lane 20.8
     - budget move toward the lane bank
   * - ``scan_`` in ``func``
     - above 300
     - lane 252.9 - 62 = 191; top 105.0 - 13 = 92
     - lane 187.9
     - none

The configuration path is the one stage whose two sides are both short at
the derived budget, on different pins. Its top side took 414 ps from the
mean clock arrival of the lane bank registers in run 037: the west strip's
registers are clocked 528 ps after the source, balanced to the lane banks,
and the data then passes an 81 ps clock to output, an inverter, three
repeaters of the repair (175 ps over about 200 um to the far lane banks)
and the lane bank's 57 ps input buffer. The flow's repair left that side
alone, because the lane bank's timing view asks only what the lane bank
needs inside and the whole path had room at 850 MHz. At 950 MHz the top
repairs its side against the budget (section 12.4). A hold budget of
25 ps applies to the same pins, and the top holds them to it at FF in the
same stages, so setup and hold are closed together there.

12.3 Vt plan
------------

The specification allows at most 35% SLVT cells at each level. Two rules
hold, and the target check reads both on the routed DEF of each level:

* the SLVT share of the standard cells is at most 35%;
* flops, clock gates and the cells of the clock trees are LVT.

The second rule keeps the clock arrivals, the port register spread and the
shortest paths at FF independent of the Vt mix: an SLVT clock gate would
advance the registers behind it by different amounts at SS and FF, and an
SLVT flop shortens every hold path that starts at it. Synthesis and the
layout flow's repair bar the SLVT flops and clock gates, and the clock
trees are built from named LVT buffers. Every other cell may be SLVT where
synthesis or repair picks it, which they do only on paths short of their
slack target, so the share follows from the slack at placement and there
is no blanket swap.

The first trial of the lane bank (run 038), before the rule, had 10.4%
SLVT, of them 208 flops and 42 clock gates. The top of release 1.6 used
only LVT, and at 950 MHz reads the SLVT libraries as well. Leakage is read
at the sign-off power corner (TT). There an SLVT cell leaks about ten times
its LVT twin (INVx2: 10.1 nW against 0.97 nW), so 35% of the lane bank's
23,000 cells would add at most about 0.1 mW for small cells and a few
tenths of a milliwatt with the larger ones, against the 2.0 mW between
release 1.6's 22.0 mW and the 24.0 mW of section 12.5. The run record gives
the measured leakage of each level.

12.4 Lane bank port budgets at both grades
------------------------------------------

The budgets keep the rules of section 4.6 with the grade's period, and one
set of moves (section 4.7) serves both grades. The moves are taken in this
order:

#. The formula at 1,052 ps with the 850 MHz moves, for the first trial.
#. Groups whose lane bank side misses the 52 ps of section 12.2 while the
   top's side has room move toward the lane bank, leaving the top at least
   20 ps at its release 1.6 delay: ``ld_`` from +47 to -25 ps,
   ``perm_wr_`` -40, ``sched_`` -30 and ``rst_n`` -30.
#. Both levels are built, flat timing (``make check-flat`` at 950 MHz)
   reads both sides of every group in all four placements at SS and FF, and
   ``scripts/budget_split.py`` gives any further move that the top's side
   needs. A group whose lane bank side falls below zero while the top's side
   has room moves toward the lane bank: ``err_`` -40 ps, where the lane
   bank's side read -9.3 ps at SS and the top's 374.1 ps on the first
   layout with the macro factors of section 3.1.
#. The moves are frozen before sign-off, and both grades are checked on the
   same build.

The ``cfg_`` budget stays at the formula's 399 ps. The lane bank's side had
23.1 ps at it in the trial, and the top's side needs 35 ps less delay than
in release 1.6 to keep its 20 ps. The top flow therefore replaces, in the
clock tree and ECO stages, the setup check of the lane bank's timing view at
each ``cfg_``, ``sched_``, ``rst_n`` and ``perm_wr_`` pin by one that asks
the data at the pin by the budget after the lane bank's mean register
arrival, and setup repair closes the top's side against it with its 20 ps
margin. This is the setup twin of the hold budgets of section 4.7.

The 850 MHz budgets follow on the same layout from the same formulas and
moves at 1,176 ps, and each side has at least as much room as at 950 MHz on
every pin: for a pin that faces a top port the lane bank's share grows by
111 ps and the budget by 13 ps, and for a pin that meets a top register the
lane bank's share grows by 111.6 f ps and the budget by 124 - 111.6 f ps,
at least 13 ps. Hold budgets do not depend on the period. The per-pin budget
table is written for each grade, and ``make check-flat`` runs at each
grade.

12.5 Power and drop
-------------------

The top counts each lane bank at 60 mW at 850 MHz and at 68 mW at
950 MHz: 24 macros at 1.5 mW (36 mW), or at 1.5 x 950/850 mW (40.2 mW),
and the lane bank's own cells. On one layout the 850 MHz figure binds: the
lane bank's own cells may draw at most 24.0 mW at 850 MHz in the workload
(release 1.6: about 22.0 mW), and so at most 24.0 x 950/850 = 26.8 mW at
950 MHz, within the 27.8 mW that 68 mW would leave. Both grades' sign-off
runs measure the lane bank's power in the workload at their own period, at
TT, and the run record gives it against these limits with the top's own
power.

The drop shares are 0.7% (lane bank) and 1.8% (top) at 850 MHz, and 0.75%
and 1.75% at 950 MHz. The top's current is nearly all the lane banks', which
it counts at 68 mW against 60 mW, so its drop scales by 68/60. Release 1.6
measured 1.426% (VDD) and 1.497% (VSS), which scale to 1.616% and 1.697%
against 1.75%, a margin of 0.05% before the top's own cells grow. The lane
bank's own check with the macros at 1.5 mW read 0.294% and 0.340%, which
scale by 950/850 to 0.329% and 0.380% against 0.75%. The sign-off command's
lane bank figure counts the macro model's 4.7 mW and read 0.641% and
0.632%; if the whole of it followed the clock it would reach 0.716% and
0.706% against 0.75%. The summed drop scales to about 2.0% and 2.1%
against 2.5%.

The sign-off command read the top of the second 950 MHz build (run 038) at
1.52% on VDD and 1.84% on VSS, over the 1.75%. The worst cells stood in the
channels' rows next to the northern lane banks. The lane banks' halos cut
the pairs of the 5.4 um M6 lattice at both edges of each 11.6 um channel,
so a single M6 pair fed a whole channel, and the rows farthest from it
reached it through the M5 stripes alone. A second M6 pair now runs along
each channel 1.9 um below the northern lane banks, clear of the halo and of
the other net's M8 band, and the top read 1.52% and 1.44%. The pair takes
about five M6 tracks of each channel from signal routing; global routing's
overflow stayed at the spine crossing (1,474 tracks against 1,535).

12.6 Hold, hold buffers, the clock tree and the spread
------------------------------------------------------

Hold does not depend on the period. With flops and clock cells LVT
(section 12.3) the shortest paths keep the clock to output of section 4.5,
and only the setup repair at 1,052 ps, which speeds up long paths, changes
what hold repair sees. The hold buffers of each level must stay within 10%
of release 1.5's 777 (lane bank) and 1,662 (top), that is at most 855 and
1,828 after the trim; above that the SLVT cells on short paths and the clock
arrivals are looked at first. The first trial's lane bank had 729 after its
trim.

The port register spread must stay within 30 ps at SS and FF with more room
than release 1.5's 3 ps, so under 27.0 ps at both corners. The clock trees
keep their LVT buffers and their balance (section 3.2), and the spread is
read by flat timing at both grades on the final layout, where it is the same
at both.

12.7 Trial and closure
----------------------

Both levels are synthesized and placed at 950 MHz with scan, clock gates,
OCV, uncertainty and the spare cells of section 10 at their count, mix and
reach, and the worst paths are read by class at placement. A level is
routed only when its placed worst setup slack at SS after repair is at least
-52 ps (5% of the period) and global routing leaves no overflow that
detailed routing has not closed on an earlier build of the same floorplan.

If a class of paths misses at 950 MHz, three attempts are made at it, each
at a different cause, and each attempt's build is signed off at 850 MHz as
well:

#. budgets and repair: the moves of section 12.4 and the top's repair
   against its budget;
#. clock: a smaller lead of the macro clock branch (section 3.3), 45 ps in
   place of 60 ps, which gives 15 ps to every path into a macro at a cost
   to the macro read paths, which have over 700 ps;
#. structure: for the configuration path a copy of the arbitration ranks
   near each pair of lane banks, loaded on the same edge from the
   crossing's held data, and for the error report a parity count split
   over its existing register, each checked by equivalence and the
   unchanged testbench.

A class still short after three attempts stays listed as an open item of
the 950 MHz configurations with its best figure and cause, and the 850 MHz
grade is signed off on the same layout. A metal-only fix on this layout
(section 10.7) is signed off at both grades with the same frozen table,
and a fix that passes only at 850 MHz is listed the same way.

12.8 Targets and checks at each grade
-------------------------------------

The table gives the targets of each grade. The same DEF, netlists and GDS
are judged at both.

.. table:: Targets at each grade

   ======================================  ====================  ====================
   Target                                  850 MHz               950 MHz
   ======================================  ====================  ====================
   setup at SS, hold at SS and FF          1,176 ps              1,052 ps
   lane bank drop, sign-off command        0.7%                  0.75%
   top drop, lane banks counted at         1.8%, 60 mW           1.75%, 68 mW
   summed drop, macros at                  2.5%, 1.5 mW          2.5%, 1.68 mW
   lane bank's own cells in the workload   24.0 mW               26.8 mW
   SLVT share, each level                  35%                   35%
   lane bank utilization                   53%                   53%
   longest scan chain                      600 flops             600 flops
   port register spread                    under 27.0 ps         under 27.0 ps
   ======================================  ====================  ====================

``make signoff`` signs off ``lane_bank``, ``vrf``, ``lane_bank_950`` and
``vrf_950`` and runs every project check at both grades: flat timing with
the budget split, scan shift, the target check, the own and summed drop,
the landing check and the spare check. The checks that read timing or power
take the grade's sign-off run and constraints. ``make handoff`` packs one
GDS, LEF and netlist of each level, and for each grade the Liberty views,
the constraints, the parasitics of both corners and the per-pin budgets,
with the same pin orders.
