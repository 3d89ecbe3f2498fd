.. ============================================================================
.. design_review.rst  Faults found in the plan and their covers
.. ============================================================================

=====================================
Tineola-VRF Design Review
=====================================

1 Findings
==========

The plan of Tineola-VRF was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, budgets across
the levels and corners, the clock and power plans, and the hazards of the
design. Findings 1 to 10 come from the review of the architecture plan and
findings 11 to 15 from a second review of the implementation plan.
Finding 16 comes from the hold buffer census of release 1.2 (run 031).
Findings 17 to 25 come from a review of the specification's revision for
release 1.4 (the clear of ``ERR_COUNT``), made before its RTL was written
by a reader given only the requirements, the change and the revised text.
Their tests were written with the ECO's patched testbench and are part of
the testbench since release 1.5 (``make test``). Findings 26 to 41 come
from a review of the spare cell plan (Tineola-VRF Implementation Plan,
section 10), made before the flow changed by a reader given only the
requirements and the revised plan. Findings 42 to 57 come from a review of
the specification's revision for release 1.6 (``OVF``), made before its
RTL was written by a reader given only the requirements and the revised
text. Findings 58 to 79 come from a review of the plan's revision for
release 1.7 (Tineola-VRF Implementation Plan, section 12, the 950 MHz
grade), made after the first trial of the lane bank and before closure by a
reader given only the requirements with the new grade and the revised
plan. Each finding is listed below with its failing case, its fix and the
test or run that covers it. Section numbers refer to the Tineola-VRF
Interface Specification, and for findings 26 to 41 and 58 to 79 to the
Implementation Plan. Results are entered as the covering runs
complete. Covers on the final layout come in the first full pass.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 30 7 25 22 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - With four queue entries and three requests in flight, nearly-full had
       to be set at one entry. A conflict-free stream then toggled the stall
       and reads fell to four per cycle. At two entries one lost cycle
       raised the stall. The flow-control protocol model shows that the
       four-entry queue overflows only if nearly-full is taken one edge
       late, from the registered occupancy.
     - high
     - Six entries per queue, with nearly-full set from the next-state
       occupancy at three or more (3.2).
     - Flow-control model (``make model``), ``+test=workload`` at 8 reads
       per cycle, queue-overflow assertion in ``+test=conflict`` with
       eight-way conflicts.
     - pass: model holds (peak five entries); workload 8.000 reads per cycle; conflict run passes (commit 9022651)
   * - 2
     - Under a three-way conflict a single lost-once bit let two streams of
       lower index take turns, and store data (requestor 7) went 1,000
       cycles without a grant.
     - high
     - The oldest head wins by a 3-bit wait count, then by rank in
       ``ARB_PRIO``, then by index (3.3).
     - Wait bound in the arbitration model, longest-wait assertion in
       ``+test=conflict`` and ``+test=starve``.
     - pass: wait bound held in the arbitration model and in the conflict and starve runs
   * - 3
     - A shuffle read that lost one cycle wrote its result one edge late. A
       read of the destination in cycle 8 returned the old value, and the
       late write could meet a load in its sub-bank. The plan also gave two
       different array-write edges.
     - high
     - The shuffle head always wins, so a shuffle accepted in cycle 0 writes
       on edge 10, and one write-edge rule holds for every writer (3.3,
       5.2).
     - ``+test=shuffle``, with shuffles meeting FMA reads in one sub-bank
       and the destination read in cycles 7 and 8.
     - pass: shuffle run, destination read in cycle 8 returns the result
   * - 4
     - After a core reset alone, ``ARB_PRIO`` never reached the lanes,
       because only an APB reset started a configuration transfer, and the
       port stayed stalled until software wrote it. Writes in the first
       cycles after reset were dropped by no stated rule.
     - high
     - The APB side repeats the transfer without pause. The stall falls
       after the array initialization and the first round, and writer ports
       accept from a stated cycle (5.4, 6.2).
     - ``+test=reset_core``, with a core reset alone in mid-traffic and a
       read and a write in the first accepting cycle.
     - pass: reset_core run, read and write in the first accepting cycle
   * - 5
     - A register never written since power-up read X on the error outputs
       in four-state simulation, and in silicon gave a false parity error
       with probability 1 - 2\ :sup:`-16`.
     - high
     - After every core reset each lane bank writes zero with correct parity
       to every row (6.2).
     - Four-state run after reset, and ``+test=reset_core``, where every
       register reads zero without error.
     - pass: overwrite and reset_core runs read zero; four-state run passes
   * - 6
     - The kit's 32x46 macro model ORs each write into the old row, ignores
       the mask and does not compile, and its 64x64 model has one port.
       Ones then zeros written to one register read back as ones.
     - medium
     - The project's own two-port model serves both macros behind
       ``vrf_sram``.
     - ``+test=overwrite``, and the testbench on the netlists with that
       model.
     - pass: overwrite run; gate-level runs of the lane bank sign-off (run 014)
   * - 7
     - A core reset while the APB side sampled an error record cleared the
       held data, so the log showed lane 0, register 0. The restarted core
       counter made ``ERR_COUNT`` step back.
     - medium
     - Crossing data registers have no reset, and ``ERR_COUNT`` is kept on
       the APB side from the count in each record (5.5, 6.2).
     - ``+test=reset_core`` and ``+test=reset_min``, with a parity error in
       flight in each cycle of the record transfer.
     - pass: reset_min runs sweep both transfers; a record is taken once or lost, never twice
   * - 8
     - The macros alone draw 144 mW over about 0.05 mm\ :sup:`2`. The kit's
       thin M9 gave 1.3% to 2.7% at 1.6 W/mm\ :sup:`2` with a 50 um feed,
       so the top could not hold a share of 1.5%. A default feed over every
       strap would have hidden it.
     - high
     - Shares of 0.7% in the lane bank and 1.8% at the top, feed points on
       M9 at most 30 um apart on each rail, wide straps over the macro band.
     - ir check at both levels with those feed points (first full pass).
     - pass: top 1.416 % VDD and 1.516 % VSS against 1.8 % by the sign-off command with each lane bank at 60 mW; lane bank 0.6414 % and 0.6316 % against 0.7 % by the sign-off command with each macro at the model's 4.7 mW, after the band grid of run 028; summed with the lane bank's own drop at 1.5 mW a macro, 1.754 % and 1.834 % against 2.5 % (make check-ir, run 034), and 2.057 % and 2.147 % with the lane bank's sign-off figure
   * - 9
     - The outline was sized from first-synthesis cells, without scan flops,
       taps, the clock tree and repair, and from a low cell estimate. The
       final utilization would have reached 62% to 66%.
     - medium
     - Utilization is defined on the final routed lane bank. The first
       outline comes from the scanned netlist with 25% growth and is fixed
       at RTL freeze from the growth of the first full pass.
     - Utilization in the floorplan check of CI, and on the final layout
       (first full pass).
     - pass: outline fixed at freeze; 53.5 % on the routed lane bank (run 018)
   * - 10
     - A 10 um channel carried 330 to 395 east-west wires against about 435
       usable tracks.
     - medium
     - A 12 um channel (524 usable tracks), stall and error reports combined
       at the centre, lane bank scan ports on the execution edges.
     - Channel width in the floorplan check of CI, global-route overflow of
       the top (first full pass).
     - pass: channel 11.592 um; detailed route clean, slew met at every lane pin (run 018)
   * - 11
     - Operands A, B and C of one FMA operation drift apart when one of
       them loses arbitration, so the execution slice can pair operands of
       different operations.
     - high
     - The three requestors of an FMA pipe stall together, each operand
       port delivers in order, and the execution slice pairs operands by
       order with room for a lead of six operations (3.2).
     - ``+test=starve``, and the operand-lead assertion in
       ``+test=conflict``.
     - pass: starve run; operand lead at most five in the conflict run
   * - 12
     - The IR-drop split leaves out the drop along the M6 straps of the lane
       bank between the via stacks of the top, because a feed over every M6
       strap holds each strap at the supply.
     - medium
     - The lane bank is analysed with sources only at the landing points of
       the via stacks, one pattern for all four orientations.
     - ir check of the lane bank with those sources (first full pass).
     - pass: sources equal the top's vias point by point, 300 VDD and 280 VSS a lane bank (make check-landing); the sign-off command's ir check with those sources reads 0.6414 % VDD and 0.6316 % VSS against 0.7 % with each macro at the model's 4.7 mW, and the own check 0.339 % and 0.318 % at 1.5 mW a macro (run 034); the drop along the M6 straps between the landing columns held about half of the lane bank's drop before the band grid (run 027)
   * - 13
     - A 3-bit wait count that rises in every lost cycle saturates under
       shuffle traffic. The oldest head then no longer wins, and a requestor
       can starve.
     - high
     - The count rises only in cycles whose winner is not the shuffle, so
       it never passes six (3.3).
     - Arbitration model, ``+test=starve``.
     - pass: arbitration model (old rule starves store data); starve run
   * - 14
     - The configuration transfer repeats without pause, so an armed
       ``PAR_INJECT`` arrives again and re-arms the one-shot injection,
       which then corrupts a second write.
     - medium
     - The ``SEQ`` bit. A lane injects only for a ``SEQ`` other than that of
       its last injection, and the APB side clears ``ARM`` only on a report
       with the same ``SEQ`` (5.4).
     - ``+test=parity`` with continuous writeback traffic.
     - pass: parity run with continuous writeback, one injected write
   * - 15
     - A core reset loses the parity-error counts held in the core since its
       last record.
     - low
     - The specification states that errors not yet taken by the APB side
       are lost and the counts of the core are reset, and the APB side
       applies each record once, when it raises the acknowledge (5.5, 6.3).
     - ``+test=reset_core``.
     - pass: reset_core and reset_min runs
   * - 16
     - The lane bank promises its outputs ``perm_out_``, ``nfull``, ``err_``
       and ``inj_`` only 0 ps of hold after its mean register arrival, while
       its own side holds them 16 to 48 ps longer. The top repairs its side
       against the promise, and in release 1.2 1,946 top hold buffers (half
       of its hold area) served these paths, which sign-off's own timing
       holds by 17.3 ps without them.
     - low
     - None in this release: the budgets stay as handed over, and the top's
       side keeps its 10 ps against them. A hold budget closer to the lane
       bank's real output hold would let the top drop most of these
       buffers.
     - Hold census (``make hold-census``, run 031); flat timing with the
       budget split (``make check-flat``).
     - open, kept by the release: in release 1.3 611 top hold buffers serve the ``perm_out_`` crossings, whose lane bank side holds 47.1 ps past the budget at SS and 16.4 ps at FF in flat timing; the top's side keeps 13.6 ps (run 034)
   * - 17
     - A read completing on the first edge after a clear's edge ``E`` was
       said to return zero, but an APB read cannot complete before ``E+2``,
       so with a record on ``E+1`` the earliest read returns that record's
       count.
     - medium
     - Section 5.6.1 gives the earliest read after a clear (``E+2``, the
       count after ``E+1``) and the latest before it (``E-2``).
     - ``+test=apb``: read, clear and read back to back on ``E-2``, ``E`` and
       ``E+2``, with and without records.
     - pass (make test)
   * - 18
     - No rule tied a record to a ``pclk`` edge seen at the ports, so a
       design that applies the record before the clear could not be told
       from one whose record came an edge earlier.
     - high
     - Section 5.5 defines the record's edge (the edge that loads the
       acknowledge), its synchronizer latency, and the port witness:
       ``apb_err_irq`` rises on the next edge with ``PE`` clear and
       ``IRQ_ENABLE.PE`` set.
     - ``+test=apb``: a clear swept over 13 offsets against a record whose
       edge the interrupt shows; the run fails unless the record falls on
       ``E-1``, ``E`` and ``E+1`` at least once each.
     - pass (make test)
   * - 19
     - The text said a clear during ``presetn`` waits, but a transfer can
       complete on the edge that clears ``apb_pready``; the reset edges and
       the first record after the reset were not given.
     - medium
     - Section 5.6.1 lists the reset edges (to ``P+1``), the transfer on the
       first of them (``apb_pslverr`` low, no effect), the first clear
       (``P+3``) and the first record (``P+4`` or later).
     - ``+test=reset_apb``: a clear and a read of 0x0C on the edge that
       clears ``apb_pready`` (``apb_pslverr`` low, no effect, the read
       returns the count from before the edge), the first transfers on
       ``P+3``, and clears on ``P+3`` and ``P+5`` against the first record,
       whose edge (``P+4``) the interrupt shows.
     - pass (make test)
   * - 20
     - After ``rst_n`` alone the text said both that untaken errors are
       lost and that a record is taken at most once, so a clear during the
       reset with a record in flight had no single outcome.
     - medium
     - Section 6.3 states that a record acknowledged before ``rst_n`` fell
       has been applied, and one raised but not acknowledged is applied once
       or lost.
     - ``+test=reset_core``: eight clears during and just after ``rst_n``
       with a record in flight; the count must follow section 5.6.1 for the
       edge the interrupt shows, or the record is lost.
     - pass (make test)
   * - 21
     - The ``MULTI`` rule said "the count is above one", which could be read
       as ``ERR_COUNT``; a clear would then change ``ERR_STATUS``.
     - medium
     - Section 5.5 names the record's count in both places and says that
       ``ERR_COUNT`` plays no part.
     - ``+test=apb`` and ``+test=parity`` compare ``ERR_STATUS`` with the model
       after each record; the sweep checks ``PE`` and ``MULTI`` across each
       clear.
     - pass (make test)
   * - 22
     - The release marking missed section 5.5 and did not say that the
       resets of section 6.2 are unchanged.
     - low
     - Section 1 lists the sections that refer to 5.6.1 and states that every
       other rule, section 6.2 included, is the same in both releases.
     - None: editorial. Only ``make docs-check`` read the text.
     - fixed in the text
   * - 23
     - "RW" for ``ERR_COUNT`` suggested that a write stores its data.
     - low
     - Access code R/WC, defined under the register map.
     - ``+test=apb``: writes of 0, 0xFFFFFFFF, 1 and random data to 0x0C to
       0x0F each read back zero with ``apb_pslverr`` low.
     - pass (make test)
   * - 24
     - The order of a clear and a record was stated in six places.
     - low
     - Section 5.6.1 holds the rule; sections 5.5, 5.6, 6.3 and 7 refer to
       it.
     - None: editorial. Only ``make docs-check`` read the text.
     - fixed in the text
   * - 25
     - Two rows of the collision table disagreed with the body: "the
       record's set wins" for a write of one to ``PE`` (a record that finds
       ``PE`` set sets only ``MULTI`` and the write clears ``PE``), and "the
       queue never passes six" against at most five entries (3.2).
     - low
     - Both rows now follow the body.
     - ``+test=apb``: a write of one to ``PE`` landed on a record's edge
       with ``PE`` clear and with ``PE`` set before it (``ERR_STATUS``,
       ``ERR_INFO`` and ``apb_err_irq`` against the rule and the model);
       the queue bound by the ``never_six`` checker of the bounds build in
       every run.
     - pass (make eco-test, make test)
   * - 26
     - The plan gave no method for a metal-only fix. The ECO method of
       section 9.1 adds, legalizes, sizes and sweeps cells, which the later
       fix's frozen check of base layers and placement would fail.
     - high
     - Plan section 10.7 gives the metal-only method: new cells bound to
       named spares, nothing added, removed, sized, moved or refilled,
       bypassed gates left with their outputs cut, targets of zero.
     - None yet: the first metal-only fix (release 1.6) runs it. Only
       ``make docs-check`` read the text.
     - fixed in the text
   * - 27
     - A new short path from a spare flop on the free clock to a gated
       register beside it could miss hold by a few ps, and a metal-only fix
       cannot add a hold buffer.
     - high
     - Two HB4xp67 delay cells in every group (section 10.2). The claim
       that region balance treats spare flops as the region's registers was
       taken out.
     - Spare check: the mix of every group at both levels, HB4xp67
       included (run 036).
     - pass: every group holds its two HB4xp67 (run 036)
   * - 28
     - Top spare flops joined to the root clock net might hang on the
       trunk with no leaf, or have the trunk buffered again.
     - high
     - Section 10.4 states the path: the trunk takes every register of the
       clock net to its last stage, the west strip's to the west tap, and
       the tree builder grows leaves below both.
     - Spare check: every spare flop's clock traced through the tree to
       ``clk`` or ``pclk`` with no gate; sign-off clocks and electrical at
       the top (run 036).
     - pass: 33 clk and 9 pclk spare flops traced through the tree, no gate; clocks and electrical pass (run 036)
   * - 29
     - One group could not build two typical fixes of one kind: two parity
       fixes need two XOR2 and two AO22, two retimed signals two buffers.
     - high
     - Group now holds two XOR2, two AO22, two buffers, three inverters and
       four TIELO cells (section 10.2).
     - Spare check: the mix of every group against the plan's table
       (run 036).
     - pass: 22 and 21 + 37 groups with the plan's mix (run 036)
   * - 30
     - The utilization headroom was stated without a run, while sections
       2.1 and 8 give 53.4% and 53.5% for earlier passes.
     - medium
     - Section 10.3 cites release 1.3's 51.4% (run 034) and the routed
       lane bank's figure with spares is checked against 53%.
     - Lane bank routed targets (``floorplan and scan targets, routed``)
       and sign-off placement (run 036).
     - pass: 51.9% (run 036)
   * - 31
     - Adding spares to the main flow changes the release 1.3 database
       that the release 1.4 ECO starts from, and the later fix's frozen
       start was not named.
     - high
     - Section 10.1: release 1.5 is a new base with the clear in its RTL.
       Releases 1.3 and 1.4 are rebuilt from their own commits. The later
       fix's frozen start is release 1.5's signed-off final layout.
     - None: a matter of lineage, stated in the plan and the README. Only
       ``make docs-check`` read the text.
     - fixed in the text
   * - 32
     - ``pclk`` spare flops spread over the whole west strip, and no check
       looked at which clock a spare flop is on.
     - low
     - The west region holds the APB block over the strip's height, so a
       ``pclk`` flop in each west group keeps every APB register within
       reach. The spare check traces each flop's clock and requires ``pclk``
       for the second flop of each west group.
     - Spare check, clocks by group (run 036); sign-off clocks and slew at
       the top.
     - pass: the second flop of each of the 9 west groups on pclk (run 036)
   * - 33
     - If the lane bank's unit areas were database fences, spares would
       conflict with them.
     - low
     - Section 10.3 states that the lane bank has no region in the
       database.
     - Sign-off placement of the lane bank (run 036).
     - pass (run 036)
   * - 34
     - Tie nets under dont_touch cannot be split, and the tie fanout bound
       was not compared with the fanout limits.
     - low
     - Section 10.2: at most 12 loads a tie, no SDC fanout limit, none in
       the kit's Liberty below it.
     - Spare check, tie fanout; sign-off electrical at both levels
       (run 036).
     - pass: at most 11 inputs a tie; electrical passes (run 036)
   * - 35
     - A group placed in the wrong orientation for its row swaps its
       rails.
     - medium
     - Each cell takes its row's orientation (section 10.3).
     - Spare check, orientation; sign-off placement, grid and LVS at both
       levels (run 036).
     - pass: orientation, placement, grid and LVS (run 036)
   * - 36
     - Reach counted only the nearest group, not the usable cells once a
       group is used up.
     - low
     - Section 10.3 gives the distance to the next group, and finding 29
       doubles the cells a fix needs.
     - None: a statement of reach. The spare check measures the nearest
       group only.
     - fixed in the text
   * - 37
     - A spare flop used as a port register is not balanced as one, and
       the frozen tree cannot be corrected.
     - medium
     - Section 10.4: fixes to lane bank or top port registers are out of
       reach of the spares.
     - None: a limit of use, stated in the plan and the integration notes.
     - fixed in the text
   * - 38
     - A spare flop storing an inverted value would pair with the RTL's
       register inverted in equivalence.
     - low
     - Section 10.4: the flop keeps the true value and the group's inverter
       follows QN.
     - None until a fix uses a spare flop (release 1.6 equivalence).
     - fixed in the text
   * - 39
     - A used spare loses scan coverage on every path it starts or ends;
       and the spare flops reach the CI flow, whose equivalence run and
       scan-chain check see them.
     - low
     - Section 10.4 states the coverage loss. The lane bank's scan target
       counts spare flops apart from the chains.
     - ``make lane_bank-ci``: the chain check prints the spare flops and
       passes; the placed lane bank's equivalence run passes with them
       (run 036).
     - pass: 44 spare flops counted apart, chains unchanged; equivalence passes
   * - 40
     - The ECO sweep of gates that drive nothing could take spares.
     - low
     - The sweep starts only from the released nets of the changed cones,
       and now skips any cell named ``spare_*`` (``flow/vrf_eco/cones.tcl``).
     - None: the ECO stage is out of the default build. Not run.
     - fixed in the script
   * - 41
     - A fix on the error record crossing, the top's tightest path, would
       use a weak spare gate that cannot be sized.
     - low
     - Section 10.7: such a fix uses the nearest group. The path's setup
       room is reported with each release.
     - Sign-off slack of the top (run 036), worst path reported in the run
       record.
     - pass: +158.0 ps on that path (run 036)
   * - 42
     - Section 1 still described release 1.4 against release 1.3, while
       sections 5.5, 5.6 and 5.6.2 described releases 1.5 and 1.6, and
       nothing said what release 1.5 changed. A reader who trusted section
       1 wrote 0xFFFFFFFF to ``IRQ_ENABLE`` and expected 0x7 back, where
       release 1.6 returns 0xF.
     - high
     - Section 1 gives releases 1.4 to 1.6 (1.5 a rebuild with spare cells
       and no change at the ports, 1.6 the ``OVF`` bits as a metal-only
       change) and a table of the sections each one changes. The ``OVF``
       table of 5.6.2 has no release 1.5 column, and the note under the
       register map says that bit 3 reads zero before release 1.6.
     - ``+test=apb`` of the patched bench: ``IRQ_ENABLE`` written with
       0xFFFFFFFF reads 0xF, and the OVF checks of the run pass.
     - pass (``make eco-test``)
   * - 43
     - Nothing selected or reported the release of a build, so a release
       1.6 build with ``OVF`` stuck at zero passed every check written
       against the release 1.5 rules.
     - medium
     - None in the design: a release field would change a register that
       release 1.6 keeps as it is. Section 1 states that each release is
       built from its own sources, that nothing selects or reports the
       release, that software tells release 1.6 by reading back bit 3 of
       ``IRQ_ENABLE``, and that each build is checked against its own
       release.
     - ``+test=apb`` of the patched bench, which fails on release 1.5's RTL
       (bit 3 of ``IRQ_ENABLE`` reads zero there).
     - pass (``make eco-test``); fails on release 1.5's RTL
   * - 44
     - ``OVF`` needs ``ERR_COUNT`` at 0xFFFF0001 or more, that is at least
       4,294,901,761 errors through records (1.34e8 ``clk`` cycles at 32
       errors a cycle), and ``ERR_COUNT`` cannot be loaded. No simulation
       at the ports reached the exact fit, the overflow or a saturated
       count.
     - medium
     - Section 5.6.2 states that ``OVF`` depends only on ``ERR_COUNT``
       before the edge and on the record's count, and allows a deposit
       into ``ERR_COUNT`` for verification, between two edges after the
       reset edges on which no transfer and no record completes. Access
       R/WC at 0x0C is unchanged.
     - OVF checks of ``+test=apb``, bounds build: ``presetn`` held low
       through a flood of poisoned reads, then a deposit between ``P+2``
       and ``P+3`` that leaves the count 0xFFFF0000 or 0xFFFF0001 when the
       saturated record of 0xFFFF lands (the first record of 28 errors goes
       ahead of it, so the deposit is 28 lower).
     - pass: ``OVF`` 0 at 0xFFFF0000 and 1 at 0xFFFF0001 (``make eco-
       test``)
   * - 45
     - With ``ERR_COUNT`` at 0xFFFFFFF8, a clear and a record of 0x10 on one
       edge matched two rows of the ``OVF`` table (1 and unchanged). A
       write of one to bit 3 with a record that fits matched two others,
       and two sentences of the text disagreed with the table.
     - medium
     - Section 5.6.2 gives the rule once, ``(OVF & ~W1) | V``, with ``V``
       taken from the base ``B`` of 5.6.1 (zero on a clear's edge), and a
       table that follows from it with exactly one row for each edge.
     - OVF checks of ``+test=apb``, bounds build: a write of one to ``OVF``
       moved onto the edge of a record that fits.
     - pass: ``OVF`` 0, count 0x11 (``make eco-test``)
   * - 46
     - ``ERR_COUNT`` at 0xFFFFFFF0 and a record of 0x20 in flight when
       ``rst_n`` falls. Section 5.6.2 said that a core reset changes
       neither bit, and nothing said that a record is applied whole, so
       the count could saturate with ``OVF`` clear.
     - medium
     - Section 5.5 states that every effect of a record takes place on its
       edge. Section 6.3 states that a record in flight across a core
       reset is applied with all its effects or lost with all of them, and
       that the reset itself changes no APB register.
     - OVF checks of ``+test=apb``, bounds build: ``rst_n`` swept over 11
       positions across an overflowing record; only the two whole outcomes
       pass, and both must occur.
     - pass: 4 lost, 7 applied (``make eco-test``)
   * - 47
     - After ``rst_n``, a core that took the channel as idle while the APB
       acknowledge was still high could raise a record that the APB side
       saw as the old request. That record was never applied, and near
       saturation an overflow was missed.
     - medium
     - Section 5.5 defines the idle channel (request low, and the
       acknowledge low as seen through the core's synchronizer) and holds
       the data until the core has seen the acknowledge fall. Section 6.3
       shows that the request stays low for at least ``ROWS`` + 8 ``clk``
       periods (47 ns) after a core reset, longer than the 40 ns that the
       APB side needs, so every later record is applied exactly once.
     - ``+test=reset_min``, both seeds and both builds: ``rst_n`` 0 to 16
       cycles after a record, then 8 reads of a four-lane poisoned register
       raise the count by exactly 32; in the bounds build ``OVF`` rises
       once, after the eighth record. The first edge of the window cannot
       be swept, since the ports show a record one edge after it lands.
     - pass (``make eco-test``)
   * - 48
     - Records around ``presetn``: one applied on ``F-1`` whose request was
       still high could be read as in flight and applied twice, one due on
       ``F`` had no stated outcome, and the latency given in 5.5 did not
       hold across the reset.
     - medium
     - Section 6.3 lists the cases: a record applied on ``F-1`` or earlier
       is not applied again, none is applied on ``F`` to ``P+3``, and one
       not yet applied is applied once on ``P+4`` or later and cannot set
       ``OVF``. Section 5.5 limits the latency to records raised outside
       reset and now gives it as the third ``pclk`` edge after the request
       rises (the fourth when the first synchronizer stage misses it), as
       the two stages and the acknowledge register give. The text said the
       second or third.
     - OVF checks of ``+test=apb``, bounds build: ``presetn`` swept over 21
       positions across an overflowing record, with the interrupt recorded
       on every edge.
     - pass: records on ``F-2``, ``F-1`` and ``P+4`` met, none from ``F``
       to ``P+3``, ``OVF`` never set (``make eco-test``)
   * - 49
     - ``IRQ_ENABLE`` at 0x8 and an overflow on ``F-1``. Read literally,
       ``apb_err_irq`` loaded one on ``F``, a pulse of one cycle inside
       the reset, and neither a reset value nor the port's behaviour after
       a reset was given.
     - medium
     - Section 5.6 loads ``apb_err_irq`` with zero on the reset edges, and
       section 6.2 gives the APB ports after a reset (zero from ``F``,
       first rise on ``P+5``). A core reset alone changes no APB register
       (6.3).
     - OVF checks of ``+test=apb``, bounds build: the interrupt high up to
       ``F`` and low on every edge from ``F`` to ``P+6``, and never high
       with an overflow on ``F-1``; first rise on ``P+5``.
     - pass (``make eco-test``)
   * - 50
     - With ``PE`` set, ``IRQ_ENABLE`` at 0x9 and an overflow, the
       interrupt cannot rise on the edge after, as 5.5 and 5.6.2 said. The
       text did not say whether the OR takes the values from before the
       edge or after it, nor when a write to ``IRQ_ENABLE`` or of one to
       ``ERR_STATUS`` shows at the port.
     - medium
     - Section 5.6 states the rule once: on every edge outside reset the OR
       of ``ERR_STATUS[i] & IRQ_ENABLE[i]`` from before the edge, so the
       port follows every change one edge later. Sections 5.5 and 5.6.2
       refer to it.
     - OVF checks of ``+test=apb``, bounds build: ``PE`` set,
       ``IRQ_ENABLE`` at 0x9, an overflow, then writes of 0x1 and 0x8 to
       ``ERR_STATUS``.
     - pass: no low edge across the overflow or the write of 0x1, low one
       edge after the write of 0x8 (``make eco-test``)
   * - 51
     - A write of 0xF to ``ERR_STATUS`` on ``W`` and an overflow on
       ``W-1``: ``OVF`` is cleared before any read can return it,
       ``apb_err_irq`` is high for one cycle, and ``ERR_COUNT`` reads
       0xFFFFFFFF, as after an exact fit.
     - medium
     - Section 5.6.2 states the case, the interrupt from ``W`` to ``W+1``,
       that an overflow on ``W`` or later stays set, and that software
       should write ones only to the bits that it has read as set.
     - OVF checks of ``+test=apb``, bounds build: an overflow landed on
       ``W-1``, ``W`` and ``W+1`` of a write of 0xF, and on ``W`` of a
       write of 0x7.
     - pass: 0x0 with the interrupt high on ``W`` only for ``W-1``, 0x9
       otherwise (``make eco-test``)
   * - 52
     - ``OVF`` set and ``ERR_COUNT`` at 0xFFFFFFF0. A write of one to
       ``OVF``, then a clear of ``ERR_COUNT`` two edges later, with a
       record of 0x20 between them, left ``OVF`` set beside a count that
       had just restarted.
     - low
     - Section 5.6.2 gives the order: clear ``ERR_COUNT`` first, then write
       one to ``OVF``.
     - OVF checks of ``+test=apb``, bounds build: both orders of the two
       clears, with a record on the edge between them.
     - pass: count 0 with status 0xB, and count 4 with status 0x3 (``make
       eco-test``)
   * - 53
     - ``presetn`` held low for 3,000 ``clk`` cycles with 32 errors a
       cycle: the core's 16-bit count saturates after about 2,048 cycles,
       about 30,000 errors are lost, and ``OVF`` stays clear.
     - low
     - None in the design: a saturation flag in the record would change
       the core side, which release 1.6 leaves as it is. Section 5.5
       states that errors beyond 0xFFFF between two records are lost and
       when that can happen, and section 5.6.2 that ``OVF`` does not
       report them.
     - OVF checks of ``+test=apb``, both builds: ``presetn`` held low while
       poisoned reads saturate the core's count. The reference model keeps
       the pending errors as one count, so the bench hands it the two
       records that section 5.5 gives.
     - pass: count steps by 28 and then by exactly 0xFFFF (65,563 of 72,800
       errors), no ``OVF`` (``make eco-test``)
   * - 54
     - The ERR_COUNT row of section 7 named only releases 1.4 and 1.3 and
       left ``OVF`` out, and no row covered an overflowing record meeting
       a write of one to ``OVF``.
     - medium
     - Section 7: the ERR_COUNT row covers releases 1.4 to 1.6 with ``OVF``
       unchanged, and new rows give an overflowing record with a write of
       one to ``OVF`` and a record meeting an APB reset.
     - OVF checks of ``+test=apb``: the clear sweep, with ``OVF`` unchanged
       by a clear and set by a record on ``E-1`` only.
     - pass (``make eco-test``)
   * - 55
     - Nine rules stood in two to four places each, in different words:
       the interrupt's timing, the clear leaving ``OVF``, the count on a
       clear's edge, the bound on ``C``, the reset of ``OVF``, records
       across an APB reset, a record's set against a write of one, bit 3
       before release 1.6 and the read timing. Two of them disagreed
       (findings 45 and 50).
     - low
     - Each rule is stated once: the interrupt and the read timing in 5.6,
       the count, the bound on ``C`` and the base ``B`` in 5.6.1, ``OVF``
       in 5.6.2, the reset edges in 6.2, records across resets in 6.3, and
       bit 3 before release 1.6 under the register map. The other places
       refer to these.
     - None: editorial. Only ``make docs-check`` read the text.
     - fixed in the text
   * - 56
     - "In one ``pclk`` cycle" where one edge was meant, "from release 1.4"
       that could be read as the start of saturation, "a record whose
       count does not fit" where the sum was meant, ``N`` used for two
       counts in 5.6.2, a citation of 6.3 for ``OVF`` that 6.3 did not
       bear out, and an overlong source line.
     - low
     - Wording of 5.5, 5.6, 5.6.1 and 5.6.2 corrected, and section 6.3
       names ``OVF``.
     - None: editorial. Only ``make docs-check`` read the text.
     - fixed in the text
   * - 57
     - ``presetn`` falling just before the edge on which a write of 0x8 to
       ``ERR_STATUS`` completes. In a netlist with delays that edge could
       reset some APB registers and not others, so ``OVF``, ``ERR_COUNT``
       and ``apb_pready`` on it were undefined.
     - medium
     - Section 6.2: such an edge resets some registers and updates the
       others, and the next edge is ``F``, on which every APB register is
       reset. Nothing that the earlier edge does to an APB register
       outlasts ``F``, and it acts further only through a record applied
       on it (lost) and the interrupt for one cycle. In simulation without
       delays ``F`` is the first edge after the fall.
     - Static timing of the signed-off top at SS (``make check-reset``,
       a project check at both grades): every path from ``presetn``
       through the clear of the APB synchronizer to an APB register,
       against one ``pclk`` period less setup, uncertainty and the spread
       of the clock arrivals, and against the bound of the reset
       constraints. The sign-off command times ``presetn`` only to the
       synchronizer's clear pins (recovery), since its timer does not pass
       a clear. Removal is not checked because the release is
       synchronized. No timed simulation was run.
     - pass on release 1.7 at 950 MHz in the second build of run 038:
       9,432 ps to spare in the period and 545 ps within the bound, all 88
       APB registers (96 endpoints) reached through the clear and none
       around the synchronizer, recovery 985 ps by the sign-off command;
       9,352 ps and 595 ps on release 1.6
   * - 58
     - Edge 10, the permute write from the far corner, had no figure of its
       own: the row quoted the lane side of the ``perm_wr_`` pin (edge 9), and
       edge 10 loses the whole 124 ps.
     - high
     - Plan 12.2 gives edges 2 and 10 together from sign-off timing of the
       writer port registers to the macro write inputs (run 037 less 124 ps;
       run 038).
     - ``lane_bank_950`` sign-off timing at SS, worst path from the
       ``perm_wr_`` port register to a macro write input.
     - pass: writer port registers to the macro write inputs, edges 2 and 10
       together, +144.9 ps at 1,052 ps in the trial (run 038); the release
       closes the lane bank at +22.5 ps (run 039)
   * - 59
     - The period cuts of the top's side of ``perm_out_``, ``perm_wr_`` and
       ``nfull`` were 13 and 25 ps where the formula gives 65, 91 and 98 ps,
       and edge 6 took the cut of a port-facing pin.
     - medium
     - Plan 12.2: a table of f and of the cut of each side per group; every
       figure labelled top, lane or whole stage.
     - ``make pin-budgets`` at both grades: the differences of each group's
       budget equal the table to 1 ps.
     - pass: per-grade budget tables in doc/generated (run 039), whose
       differences follow the cut table of plan 12.2
   * - 60
     - Rows under 50 ps were marked as needing nothing (``nfull`` lane side 18
       ps), and ``perm_wr_`` and ``rst_n`` were sent to layout work where the
       top's side had hundreds of ps.
     - medium
     - Plan 12.2 and 12.4: one threshold (52 ps); budget moves toward the lane
       bank for ``ld_``, ``perm_wr_``, ``sched_`` and ``rst_n``; ``nfull`` and
       ``err_`` marked for layout.
     - ``make check-flat`` at 950 MHz: lane side at least 0 ps and top side at
       least 20 ps (setup) and 10 ps (hold) for these groups in all four
       placements.
     - pass: every side of ``nfull``, ``perm_wr_``, ``rst_n``, ``ld_`` and
       ``sched_`` within its share at both grades, least lane bank side 10.7
       ps and top side 12.5 ps (run 039)
   * - 61
     - The ``sched_`` row mixed edge 1 (top only) with the lane side of edge 2
       and left out the top's side of ``sched_``.
     - medium
     - Plan 12.2: edge 1 and both sides of edge 2 in rows of their own.
     - Top sign-off timing at 950 MHz for edge 1; ``make check-flat`` at 950
       MHz for both sides of ``sched_``.
     - pass: top at 950 MHz +77.9 ps, both sides of ``sched_`` within their
       shares (run 039)
   * - 62
     - Stages and groups were missing from the table (``opnd_``, ``st_``,
       ``scan_`` in ``func``, the lane side of ``err_`` and ``inj_``, the top
       sides of ``rst_n`` and ``sched_``, the crossings and reset bounds), and
       several rows gave "above 100" in place of a figure.
     - low
     - Plan 12.2 adds the rows with their figures; the crossings and bounds
       are in 12.1.
     - ``make check-flat`` at 950 MHz on every group; ``vrf_950`` sign-off
       timing of the bounded paths.
     - pass: flat timing at 950 MHz, 104 boundary rows, none over (run 039)
   * - 63
     - Values other than the period follow it (the top's scan ports at 40%,
       the one-period bounds), and a missing ``GRADE`` could have fallen back
       to 850 MHz silently.
     - medium
     - Plan 12.1 lists every value that follows the grade.
       ``constraints/grade.sdc`` stops with an error when ``GRADE`` is unset,
       empty or neither 850 nor 950.
     - Constraints read with ``GRADE`` unset and empty (error); sign-off's
       effective SDC at both grades against the list.
     - pass: ``constraints/grade.sdc`` stops on an unset or empty ``GRADE``
       (seen by hand in tclsh), and the hand-off writes each grade's values into its
       SDC (run 039)
   * - 64
     - The 950 MHz moves were to come from a trial of the lane bank alone,
       with no order of builds, and ``cfg_`` could not be split by one move
       since its two sides were short on different pins.
     - medium
     - Plan 12.4: the order of moves and builds; ``cfg_`` closed by the top's
       repair against its budget rather than by a move.
     - ``make check-flat`` at both grades on the final build, with the moves
       table of plan 12.4.
     - pass: both grades' flat timing passes with the moves of plan 12.4 (run
       039)
   * - 65
     - Setup work and hold budgets meet on the same short paths (``cfg_``,
       ``ld_``, ``wb_``), so shortening them at SS could bring hold buffers
       back at FF, and the 414 ps of the top's ``cfg_`` side was not broken
       down.
     - high
     - Plan 12.2 breaks the 414 ps down; the top's repair closes setup against
       the budget and hold against the hold budget in the same stages.
     - ``make check-flat`` at 950 MHz: top side of ``cfg_``, ``ld_``, ``wb_``,
       ``sched_``, ``rst_n`` at least 20 ps in setup at SS and 10 ps in hold
       at FF; hold buffer counts against plan 12.6.
     - pass: top side of ``cfg_`` setup 87.4 ps (run 038), hold sides at least
       12.5 ps at FF, top hold buffers 1,366 (run 039)
   * - 66
     - Nothing kept SLVT out of flops, clock gates and the clock trees; the
       first trial had 208 SLVT flops and 42 SLVT clock gates, which move the
       spread and shorten hold paths.
     - high
     - Plan 12.3: flops, clock gates and clock cells stay LVT, barred in
       synthesis and repair; the target check fails on any SLVT flop, clock
       gate or clock buffer.
     - Target check at both grades (zero such cells); ``make check-faults``
       case with SLVT cells swapped in.
     - pass: no SLVT flop, clock gate or clock buffer at either level (run
       039); the check failed on the trial's lane bank with 250 and fails in
       ``make check-faults``
   * - 67
     - The spread goal (within 30 ps with more room than 3 ps) was stated,
       while the plan expected the spread to stay at 27.0 ps, which leaves
       exactly 3 ps.
     - high
     - Plan 12.6: the spread must be under 27.0 ps at SS and FF; clock cells
       LVT.
     - Flat timing's port register spread at SS and FF at both grades.
     - pass: 22.6 ps at SS and 18.7 ps at FF (run 039)
   * - 68
     - The hold buffer count had no bound.
     - low
     - Plan 12.6: at most 855 (lane bank) and 1,828 (top) after the trim, 10%
       over release 1.5.
     - Hold buffer count of each routed level in the run record.
     - pass: lane bank 680 against 855, top 1,531 against 1,828 (run 041,
       section 5); run 039 had 914 in the lane bank
   * - 69
     - The top's drop was scaled by 950/850 where the top counts the lane
       banks at 68 mW against 60 mW, which leaves 0.05% against 1.75%.
     - medium
     - Plan 12.5 scales by 68/60 and names the grid change if it misses.
     - ``vrf_950`` sign-off ir at most 1.75% on both rails; ``make check-ir``
       at 950 MHz.
     - pass: ``vrf_950`` 1.52% and 1.44% after the channel M6 pair (1.84% on
       VSS before, run 038)
   * - 70
     - The lane bank's own-cell limit at 950 MHz, the leakage corner and the
       dynamic power were not stated or were argued from cell counts.
     - medium
     - Plan 12.5: own cells at most 24.0 mW at 850 MHz and 26.8 mW at 950 MHz,
       measured in the workload at TT by both grades' sign-off runs.
     - Workload power of ``lane_bank`` and ``lane_bank_950`` in the run record
       against both limits.
     - pass: own cells 20.6 mW at 850 MHz and 23.0 mW at 950 MHz (run 039)
   * - 71
     - Utilization of the fixed outline (53%) was not addressed for a build
       that repairs harder.
     - low
     - Plan 12.8 lists it; the trial's routed lane bank was at 52.0%.
     - Target check: lane bank utilization at most 53% on the final layout.
     - pass: 51.9% (run 039)
   * - 72
     - The path-class rule for SLVT had no check, and the threshold was 50 ps
       in one place and 52 ps in another.
     - low
     - Plan 12.3 keeps only checkable rules; one threshold of 52 ps.
     - Target check: SLVT share of each level at most 35%.
     - pass: 8.6% and 0.2% (run 039)
   * - 73
     - The arbitration loop (grant to wait counts, queue valid, nearly-full)
       had no figure.
     - low
     - Plan 12.2 gives it from the trial (51.0, 72.2 and 65.4 ps from
       ``cfg_``).
     - ``lane_bank_950`` sign-off timing at SS to those endpoints.
     - pass: the lane bank closes at +22.5 ps with these endpoints inside (run
       039)
   * - 74
     - No fallback was named for stages at or under zero.
     - medium
     - Plan 12.7 names three attempts per class: budgets and repair, a smaller
       macro clock lead, and structural copies.
     - The run record names the attempts made and their results.
     - pass: every class closed by the first attempt (budgets and repair) or
       the grid; no RTL change (run 039, section 3)
   * - 75
     - The trial's figures and the gate for routing were not given.
     - low
     - Plan 12.2 quotes run 038; 12.7 defines the gate as placed worst setup
       at SS after repair of at least -52 ps.
     - Run 038.
     - pass: run 038
   * - 76
     - Sign-off and hand-off at both grades were not planned in full.
     - medium
     - Plan 12.8: targets per grade, the checks of each grade and the hand-off
       views per grade.
     - ``make signoff`` (four configurations, checks at both grades) and
       ``make handoff``.
     - pass: four configurations and the checks at both grades (run 039);
       ``make handoff`` packs both grades
   * - 77
     - Metal-only fixes on the 950 MHz layout were not planned: the spares are
       LVT and fixed in size.
     - low
     - Plan 12.7: a fix is signed off at both grades with the same frozen
       table.
     - None in this release: no fix is made. Stays open for the next fix.
     - open: no fix made in this release
   * - 78
     - A 950 MHz change could cost the 850 MHz grade a target, and a second
       layout is not allowed.
     - medium
     - Plan 12.1 and 12.7: every attempt's build is signed off at 850 MHz as
       well.
     - Sign-off of ``lane_bank`` and ``vrf`` on each build in the run record.
     - pass: every build of run 038 after the trial was timed at 850 MHz as
       well, and run 039 signs off both
   * - 79
     - Editorial: the order of the ``wb_`` and ``ld_`` figures, "keeps its
       absolute room", "the whole cut", 50 ps as 5% of the period, and macro
       paths not marked as estimates.
     - low
     - Plan 12.2 and 12.4 corrected.
     - None: editorial. Only ``make docs-check`` read the text.
     - fixed in the text
