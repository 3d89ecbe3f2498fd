.. ============================================================================
.. interface.rst  Ports, registers and behaviour of vrf and lane_bank
.. ============================================================================

=====================================
Tineola-VRF Interface Specification
=====================================

1 Overview
==========

Tineola-VRF is the vector register file of one CPU core. It holds 256
physical registers of 512 bits. Lane ``l`` (0 to 3) holds bits
``[128l+127:128l]`` of every register in the hardened partition
``lane_bank``, placed four times as ``u_lane0`` to ``u_lane3`` in the top
level ``vrf``. This document gives every port and register of both levels
and the behaviour seen at them, cycle by cycle. The floorplan, clocking and
budgets are in the Tineola-VRF Implementation Plan.

This revision describes release 1.8. Release 1.4 added the clearing of
``ERR_COUNT`` by an APB write. Release 1.5 is release 1.4 rebuilt with
spare cells, and it behaves exactly as release 1.4 at every port and
register. Release 1.6 adds the count overflow bit ``OVF`` to
``ERR_STATUS`` and ``IRQ_ENABLE`` as a metal-only change of release 1.5.
Release 1.7 is release 1.6 laid out for both speed grades. In release 1.8
each side of a handshake takes requests only once the other side has been
reset, so that either clock may be stopped while its own reset is low. Every other rule is the same in
releases 1.3 to 1.8. The changes and the sections that give them are
listed below.

.. table:: Releases

   =======  ===========================================  ==========================
   Release  Change from the release before               Sections
   =======  ===========================================  ==========================
   1.4      a write to ``ERR_COUNT`` clears it           5.5, 5.6, 5.6.1, 6.3, 7
   1.5      none at the ports (spare cells added)        none
   1.6      ``ERR_STATUS.OVF`` and ``IRQ_ENABLE.OVF``    5.5, 5.6, 5.6.2, 6.3, 7
   1.7      none at the ports (950 MHz grade added)      none
   1.8      a stopped clock during its own reset         6.2
   =======  ===========================================  ==========================

Each release is built from its own sources, and no parameter, port or
register selects or reports the release. Software can tell release 1.6
from the earlier releases by writing one to bit 3 of ``IRQ_ENABLE`` and
reading it back. A testbench checks each build against the rules of its
own release.

All widths below are for ``NUM_SUB_BANKS`` = 8, the built size. The
parameter may be 4 or 8. ``ROWS`` is 256 / ``NUM_SUB_BANKS``.

1.1 Conventions
---------------

A transfer is *presented in cycle c* when its signals are driven after
rising edge ``c`` of its clock and sampled at edge ``c+1``. Cycle numbers
count from the cycle in which a transfer is presented at a top port, which
is cycle 0. A register is said to be *loaded on edge n* when it takes its
new value at rising edge ``n``. Register numbers are 8 bits (0 to 255).
Vectors of several fields pack field ``i`` at bits ``[W*i+W-1:W*i]``.

1.2 Requestors and writers
--------------------------

Eight requestors read and four writers write. The indices below are used
in every port vector and register field.

.. table:: Requestor and writer numbering

   =====  =================  ==============================  ======  ================
   Index  Read requestor     Result goes to                  Index   Writer
   =====  =================  ==============================  ======  ================
   0      FMA0 operand A     ``opnd_`` operand 0             0       load (``ld_``)
   1      FMA0 operand B     ``opnd_`` operand 1             1       FMA0 (``wb_fma0_``)
   2      FMA0 operand C     ``opnd_`` operand 2             2       FMA1 (``wb_fma1_``)
   3      FMA1 operand A     ``opnd_`` operand 3             3       permute (``perm_wr_``)
   4      FMA1 operand B     ``opnd_`` operand 4
   5      FMA1 operand C     ``opnd_`` operand 5
   6      shuffle            shuffle operand register
   7      store data         ``st_`` port
   =====  =================  ==============================  ======  ================

2 Storage
=========

Register ``r`` lives in sub-bank ``r mod NUM_SUB_BANKS``, row
``r / NUM_SUB_BANKS``. In each lane a row holds a 132-bit entry: the 128
data bits of the lane's slice and four even-parity bits, one for each
32-bit element ``e`` (bits ``[32e+31:32e]``). Even parity means that the
element and its parity bit together hold an even number of ones.

Each sub-bank is three two-port macros of ``ROWS`` rows behind the wrapper
``vrf_sram``. Macro ``s`` (0 to 2) of a sub-bank holds entry bits
``[44s+43:44s]``, where the entry is ``{parity[3:0], data[127:0]}``. The
remaining macro columns are written with zero and never read. A macro
writes on the rising edge of its write clock and reads on the rising edge
of its read clock, and a read and a write of one row on the same edge
return the old contents.

3 Read path
===========

3.1 Pipeline
------------

A read presented in cycle 0 and accepted passes these registers. With no
wait, its data is valid at the operand port in cycle 5.

.. table:: Read pipeline

   ====  ===========================================  =========
   Edge  Register                                     Level
   ====  ===========================================  =========
   1     scheduler port register                      vrf
   2     request queue entry                          lane_bank
   3     macro read address (inside the macro)        lane_bank
   4     sub-bank read register                       lane_bank
   5     operand, store or shuffle operand register   lane_bank
   ====  ===========================================  =========

In cycle 2 the queue heads arbitrate (section 3.3), and the address of
each sub-bank's winner goes straight to the macros, which read on edge 3.
A read that is granted ``k`` cycles after the cycle in which it could
first have been granted (cycle 2), whether it waited behind older entries
or at the head, is read on edge ``3+k``
and delivered in cycle ``5+k``. A read returns the register as it is after
every array write on edges up to and including its own read edge minus
one. It returns neither a write on its own read edge nor a later one.

3.2 Request queues and stall
----------------------------

Each lane bank keeps a request queue for every requestor: six entries for
requestors 0 to 5 and 7, and one entry for the shuffle (requestor 6),
which never waits (section 3.3). The scheduler port register pushes an
accepted request into every lane's queue on edge 2. A queue pops its head
on the edge that follows the head's grant, and may push and pop on one
edge. A queue never holds more than five entries, so the sixth is margin
(the flow-control protocol model shows this for every conflict pattern
and arbitration order).

A lane's *nearly-full* bit for requestor ``r`` is a register loaded on
every edge with 1 when the queue's occupancy after that edge is three or
more, else 0. The top ORs the four lanes' bits and drives
``sched_rd_stall`` from a register loaded on the next edge:

* ``sched_rd_stall[0]`` to ``[2]`` are all high when any lane's
  nearly-full bit of requestor 0, 1 or 2 is high (the FMA0 group).
* ``sched_rd_stall[3]`` to ``[5]`` likewise for requestors 3, 4 and 5
  (the FMA1 group).
* ``sched_rd_stall[6]`` and ``[7]`` follow their own requestor alone.

In a cycle in which ``sched_rd_stall[r]`` is high, a request on
requestor ``r`` is not accepted, and the scheduler must hold it until a
cycle in which the stall is low. The stall of a requestor is also high
during reset and until the end of initialization (section 6). A
conflict-free stream holds one entry in each queue, and a single lost
cycle leaves two, so neither stalls the scheduler.

The three operands of one FMA operation are presented in one cycle. Each
operand port delivers its own requests in the order accepted, but the
three ports of one FMA pipe need not deliver the operands of one
operation in the same cycle, because each operand waits at its own queue
head. Because the group stalls together, the operands of one pipe are
accepted together, and at any time one operand port of a pipe has
delivered at most five more operations than another. The execution slice
pairs operands by order, with room for a lead of six operations.

3.3 Arbitration
---------------

Each cycle, in each sub-bank, the valid queue heads that name a register
of that sub-bank compete. One of them wins by these rules, in order:

1. The shuffle head (requestor 6) always wins.
2. Otherwise the head with the largest wait count wins.
3. Then the head whose rank in ``ARB_PRIO`` is lower (0 is the best rank).
4. Then the head with the lower requestor index.

Every other head of that sub-bank that names the same register as the
winner is granted with it and shares the read (read combining). Each
granted head pops from its queue. A head that is not granted stays and
competes again in the next cycle.

Each head has a 3-bit wait count, zero when the entry becomes the head.
The count rises by one at the end of a cycle in which the head competed,
was not granted, and the winner of its sub-bank was not the shuffle. The
count saturates at 7. Because a requestor's next head starts at zero
while the waiting head's count is at least one, every other non-shuffle
requestor wins at most once while one head waits, so the count never
passes six. A head therefore waits at most six cycles plus one cycle for
each shuffle read of its sub-bank in that time.

The ranks in force are those of the lane's configuration inputs in the
arbitration cycle (section 5.4).

3.4 Operand and store ports
---------------------------

A granted read loads its sub-bank read register on the next edge. The
crossbar then sends each requestor's data to its destination register,
loaded one edge later: operand port ``i`` for requestors 0 to 5, the
shuffle operand register for 6 and the store port for 7. The destination's
valid bit is high for exactly one cycle for each accepted request, in the
order accepted. While the valid bit is low, the data holds the last value
delivered.

3.5 Parity check
----------------

Each sub-bank read register is checked in the cycle after its read, in
parallel with the crossbar. A read whose entry has one or more elements
with odd parity is one parity error, whatever the number of requestors
that share it. The data is delivered unchanged. Each lane reports, from a
register loaded on the same edge as the operand ports:

* the number of parity errors in that cycle (0 to ``NUM_SUB_BANKS``),
* the register number and the mask of failing elements of the error in
  the lowest-numbered sub-bank of that cycle.

4 Write path
============

4.1 Writer ports
----------------

Each writer presents, in each lane, a valid bit, a register number and the
lane's 128 data bits. Every lane acts on its own writer inputs, so the
four copies of a writer's valid and register number should be equal. A
transfer presented in cycle 0 is loaded into the lane's writer port
register on edge 1. In cycle 1 parity is generated, the steering chooses
the sub-bank, and the macros write on edge 2. A read presented in cycle
``t`` with no wait therefore returns every write presented in cycle ``t``
or earlier, and none presented in cycle ``t+1`` or later.

Writers have no stall. A writer port accepts every valid transfer from the
first accepting cycle after a core reset (section 6).

4.2 Two writers in one sub-bank
-------------------------------

Rename keeps the four writers in distinct sub-banks. If two or more
writers' transfers in one lane name registers of one sub-bank in one
cycle, the writer with the lowest index writes and the others are
dropped, even when they name the same register. The lane then reports a
write conflict (one bit, from a register loaded on edge 2), which sets
``ERR_STATUS.WC``.

4.3 Parity injection
--------------------

While ``PAR_INJECT`` is armed (section 5.4), each lane inverts the parity
bits selected by the element mask in the first write of the selected
writer that it performs, and only in that write. A dropped write (4.2) is
not performed. The lane then reports the injection to the top, and the
APB side clears ``PAR_INJECT.ARM`` when the report arrives. A read of the
register that was written then gives a parity error in each lane that
injected. The injection inputs in force for a write are those of cycle 1,
in which the writer port register holds it.

5 Top level
===========

5.1 Scheduler ports
-------------------

The scheduler port register (edge 1) captures, for each requestor,
``sched_rd_valid[r]`` and ``sched_rd_reg[8r+7:8r]`` when the request is
accepted, and for the shuffle also ``sched_shuf_bytesel``,
``sched_shuf_dwsel`` and ``sched_shuf_dest``. Its outputs go to all four
lanes. Lane ``l`` receives ``sched_shuf_dwsel[16l+15:16l]``, the selects
of its own four result dwords.

5.2 Shuffle and permute
-----------------------

A shuffle request reads register ``sched_rd_reg[55:48]`` as requestor 6,
so its data reaches each lane's shuffle operand register on edge 5, with
its byte selects, dword selects and destination. Then:

.. table:: Permute pipeline

   ====  ==========================================  =========  ================================================
   Edge  Register                                    Level      Work before the edge
   ====  ==========================================  =========  ================================================
   6     permute output register ``perm_out_``       lane_bank  in-lane byte shuffle
   7     permute input register, 512 bits            vrf        lane to spine
   8     permute result register, 512 bits           vrf        dword permute
   9     permute write port register ``perm_wr_``    lane_bank  spine to lane
   10    array write                                 lane_bank  parity, steering (writer 3)
   ====  ==========================================  =========  ================================================

The in-lane byte shuffle forms output byte ``i`` (0 to 15) of the lane's
128-bit slice from input byte ``sched_shuf_bytesel[4i+3:4i]`` of the same
slice. All lanes use the same byte selects. The dword permute forms result
dword ``d`` (0 to 15, bits ``[32d+31:32d]`` of the 512-bit register) from
source dword ``sched_shuf_dwsel[4d+3:4d]`` of the byte-shuffled 512 bits.
Lane ``l``'s result dwords ``4l`` to ``4l+3`` take their selects, valid
bit and destination register from lane ``l``'s own ``perm_out_`` port.
The result is written to ``sched_shuf_dest`` through writer 3 of each
lane.

A shuffle accepted in cycle 0 is therefore written on edge 10, and a read
of its destination presented in cycle 8 or later returns the result. One
shuffle can be accepted in every cycle, which gives one 512-bit permute
per cycle.

5.3 Fill bus
------------

``fill_out`` equals ``fill_in`` of two cycles before: ``fill_in`` is loaded
into the south stage on edge 1 and the north stage on edge 2. The stages
are not reset and pass data in every state, reset included.

5.4 Configuration transfer
--------------------------

The APB side holds ``ARB_PRIO`` and ``PAR_INJECT`` and sends them to the
core domain by a four-phase handshake whose 32-bit data is loaded just
before the request rises and is held until the acknowledge falls. It
repeats the transfer without pause. The core side copies the data when it
sees the request, then raises the acknowledge. The copy goes to every lane
from a register loaded on the next edge, so all lanes change together. A
round takes about 60 ``clk`` cycles. A change of ``ARB_PRIO`` or
``PAR_INJECT`` reaches all lanes together within 10 ``pclk`` cycles of the
``pclk`` edge that completes the APB write. Until it does, the old value
decides.

The injection handshake uses a sequence bit. Every APB write to
``PAR_INJECT`` with ``ARM`` = 1 inverts ``SEQ``. Each lane keeps a done
flag and the ``SEQ`` of its last injection. When it injects, it sets the
flag and records the ``SEQ`` that it received, and it clears the flag
while it receives ``ARM`` = 0. A lane injects while it receives ``ARM`` = 1
unless its flag is set and the received ``SEQ`` equals the recorded one.
The injection report carries the recorded ``SEQ``, and the APB side clears
``ARM`` only when the report's ``SEQ`` equals the register's. A repeated
round therefore never injects a second time, and a new arm (a new ``SEQ``)
injects even before a disarmed round has reached the lane.

A core reset clears the done flags. An arm that is still pending on the
APB side then injects once more after the reset, which repeats the
injection if its report was lost in the reset. An APB reset disarms, and
the next round clears the flags.

5.5 Error records
-----------------

The top adds the four lanes' reports at the die centre. The core side
keeps, since its last record, the number of parity errors (16 bits,
saturating at 0xFFFF), the first error (lowest lane, then lowest sub-bank,
in the first cycle with an error), a write-conflict flag and an injection
flag with its ``SEQ``. The record channel is idle when the core's request
is low and the acknowledge, as seen through the core's synchronizer, is
low. When the channel is idle and any of these is present, the core side
loads them into the crossing data register, raises the request on the
same edge and starts counting afresh. The data is held until the core side
has seen the acknowledge fall.

The APB side applies each record once, on the ``pclk`` edge that loads
the acknowledge high (the record's edge). Every effect listed below takes
place on that edge, so a record is applied whole or not at all. The
request passes a two-stage synchronizer, so for a record raised while the
APB domain is out of reset, the record's edge is the third ``pclk`` edge
after the request rises, or the fourth when the first stage misses the
rise. Section 6.3 gives the records around a reset. The record's edge can
be seen at the ports: with ``ERR_STATUS`` clear and only ``IRQ_ENABLE.PE``
set, a record with a count above zero raises ``apb_err_irq`` one edge
later (5.6). A record has these effects:

* ``ERR_COUNT`` adds the record's count, saturating at 0xFFFFFFFF. From
  release 1.4 a clearing write on the same edge applies first (5.6.1).
* With a record's count above zero, if ``ERR_STATUS.PE`` is clear, ``PE``
  is set and ``ERR_INFO`` takes the record's first error. If ``PE`` was
  already set or the record's count is above one, ``ERR_STATUS.MULTI`` is
  set. ``ERR_COUNT`` plays no part in either rule.
* A write-conflict flag sets ``ERR_STATUS.WC``.
* In release 1.6, a record whose count, added to ``ERR_COUNT``, exceeds
  0xFFFFFFFF sets ``ERR_STATUS.OVF`` (5.6.2).
* A record takes the counts and flags from before the cycle in which its
  request rises. That cycle's lane reports start the next record. A lane
  report loaded on edge ``n`` (the operand edge of a read, edge 2 of a
  write) goes into the first record whose request rises on edge ``n+3`` or
  later. Where several injections fall between two records, the record
  carries the latest ``SEQ``, and where several lanes inject in one cycle,
  the lowest lane's.
* An injection flag whose ``SEQ`` equals ``PAR_INJECT.SEQ`` clears
  ``PAR_INJECT.ARM``.

Errors beyond 0xFFFF between two records are lost. The lanes report at
most 32 errors a ``clk`` cycle and a record's round trip is under 100 ns,
so a record carries fewer than 3,000 errors while records cross. The loss
arises only while they cannot, for example during an APB reset or with
``pclk`` stopped.

5.6 APB register block
----------------------

The block is an APB slave on ``pclk`` with no wait states. ``apb_pready``
is low while the APB domain is in reset and high otherwise (section 6.2).
A transfer to an address that is not in the table below completes with
``apb_pslverr`` high, reads zero and changes nothing. Writes to read-only
registers are ignored without error. Address bits ``[1:0]`` are ignored.
Fields not listed read zero.

.. table:: Register map

   ======  ============  ======  ==========  ======================================================
   Offset  Register      Access  Reset       Fields
   ======  ============  ======  ==========  ======================================================
   0x00    ARB_PRIO      RW      0x00000000  ``[3r+2:3r]`` rank of requestor ``r`` (0 best)
   0x04    ERR_STATUS    RW1C    0x00000000  ``[0]`` PE, ``[1]`` MULTI, ``[2]`` WC, ``[3]`` OVF (release 1.6)
   0x08    ERR_INFO      RO      0x00000000  ``[7:0]`` register, ``[11:8]`` element mask, ``[13:12]`` lane
   0x0C    ERR_COUNT     R/WC    0x00000000  ``[31:0]`` parity errors, saturating
   0x10    PAR_INJECT    RW      0x00000000  ``[0]`` ARM, ``[2:1]`` writer, ``[7:4]`` element mask, ``[8]`` SEQ (RO)
   0x14    IRQ_ENABLE    RW      0x00000000  ``[0]`` PE, ``[1]`` MULTI, ``[2]`` WC, ``[3]`` OVF (release 1.6)
   ======  ============  ======  ==========  ======================================================

Access R/WC means that a read returns the count and a write of any value
clears it (from release 1.4, section 5.6.1). In release 1.3 ``ERR_COUNT``
is read-only (RO).

Bit 3 (``OVF``) of ``ERR_STATUS`` and of ``IRQ_ENABLE`` is added in
release 1.6 (5.6.2). In earlier releases this bit of both registers reads
zero and a write to it is ignored.

``apb_err_irq`` is a register. On every ``pclk`` edge outside the APB
domain's reset edges it is loaded with the OR over ``i`` (0 to 3) of
``ERR_STATUS[i] & IRQ_ENABLE[i]``, taken from the values before that edge.
On the reset edges it is loaded with zero (6.2). It therefore follows
every change of either register one edge later, whatever the cause of the
change: a record, a write of one to ``ERR_STATUS``, a write to
``IRQ_ENABLE`` or a reset. The port changes only when the OR does, so
while one enabled bit is set, the setting of another leaves it high.

When an APB write and a record update one register on one ``pclk`` edge,
a bit that the record sets stays set (a write of one to clear it is lost),
``ERR_INFO`` takes a record that sets ``PE`` (5.5), ``ERR_COUNT`` follows
section 5.6.1, and a ``PAR_INJECT`` write takes precedence over the
record's clear of ``ARM``. "Already set" means the value before that edge,
so a record that finds ``PE`` set sets only ``MULTI``, and a write of one
to ``PE`` on the same edge still clears it. A ``PAR_INJECT`` write with
``ARM`` = 0 changes the writer and mask and leaves ``SEQ`` alone.
``apb_prdata`` returns the values from before the edge that completes the
read.

5.6.1 Clearing ERR_COUNT
^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.4 a write transfer to offset 0x0C clears ``ERR_COUNT``,
whatever its write data, on the edge ``E`` that completes the transfer.
The transfer completes with ``apb_pslverr`` low. ``ERR_STATUS``,
``ERR_INFO``, ``apb_err_irq`` and every other register are not changed by
the clear, so ``PE``, ``MULTI`` and ``OVF`` may remain set while the count
reads zero. In release 1.3 the same transfer completes with
``apb_pslverr`` low and changes nothing.

On an edge outside reset, ``N`` is the value of ``ERR_COUNT`` before the
edge and ``C`` the count of a record applied on that edge (the record's
edge, 5.5). ``C`` is at most 0xFFFF, the largest count of the core side.
The record adds to a base ``B``, which is zero on the edge of a clearing
write and ``N`` on every other edge (``N`` on every edge in release 1.3).
The table below gives ``ERR_COUNT`` after the edge.

.. table:: ERR_COUNT after a pclk edge

   ==========================================  =================================  ==================
   Events on the edge                          Releases 1.4 to 1.6                Release 1.3
   ==========================================  =================================  ==================
   none                                        ``N``                              ``N``
   record                                      ``min(N + C, 0xFFFFFFFF)``         as release 1.4
   clearing write                              0                                  ``N``
   clearing write and record                   ``C``                              ``min(N + C,
                                                                                  0xFFFFFFFF)``
   ==========================================  =================================  ==================

The clear applies before the record, so no error that the record carries
is lost. Because ``C`` is at most 0xFFFF, the count never saturates on
that edge. A record on edge ``E-1`` is cleared with the rest of the count,
and a record on edge ``E+1`` adds to zero. Errors that the lanes find
before the clear but that reach the APB side in a later record are
counted after the clear. A saturated count is cleared like any other and
counts up again from zero.

Each APB transfer takes a setup and an access cycle, so a read cannot
complete on the edge of a clear. The last read before the clear completes
on edge ``E-2`` at the latest. The first read after it completes on edge
``E+2`` at the earliest and returns the count after edge ``E+1`` (5.6):
zero plus the counts of the records on edges ``E`` and ``E+1``.

The count is reset to zero on the APB domain's reset edges (6.2). The
first clear after the reset can complete on edge ``P+3``, and the first
record's edge is ``P+4`` or later (6.3).

5.6.2 Count overflow
^^^^^^^^^^^^^^^^^^^^

In release 1.6 ``ERR_STATUS.OVF`` shows that a record's count did not fit
in ``ERR_COUNT``. With ``B`` and ``C`` as in 5.6.1, the overflow ``V`` of
an edge is true when a record is applied on it and ``B + C`` exceeds
0xFFFFFFFF, the sum being taken without truncation. ``W1`` is true on an
edge that completes a write to ``ERR_STATUS`` with bit 3 set. On every
``pclk`` edge outside the APB domain's reset edges, ``OVF`` is loaded with
``(OVF & ~W1) | V``, where ``OVF`` is its value before the edge. The bit
depends on no state other than ``ERR_COUNT`` before the edge and the
record's count, and ``ERR_COUNT`` saturates as in 5.6.1. For verification,
a value may therefore be deposited into ``ERR_COUNT`` between two ``pclk``
edges after the reset edges, where no transfer and no record completes on
either edge. The block then behaves as if the count had been reached by
records.

The table below follows from the rule. Only one APB transfer completes on
an edge, so exactly one row applies to each edge.

.. table:: ERR_STATUS.OVF after a pclk edge (release 1.6)

   ==========================================================  ===  ==================
   Transfer completing on the edge                             V    OVF after the edge
   ==========================================================  ===  ==================
   none, or any transfer other than the two below              0    unchanged
   none, or any transfer other than the two below              1    1
   write to 0x04 with bit 3 one                                0    0
   write to 0x04 with bit 3 one                                1    1
   clearing write to 0x0C                                      0    unchanged
   ==========================================================  ===  ==================

``V`` is never true on the edge of a clear, because ``B`` is zero there
and ``C`` is at most 0xFFFF.
No record sets ``OVF`` while ``ERR_COUNT`` is below 0xFFFF0001 or on the
edge after a clear, which finds a count of at most 0xFFFF. A record with
``C`` = 0, which carries only a write-conflict or injection flag, never
sets ``OVF``, even on a saturated count. A record on edge ``E-1`` of a
clear adds to the count before the clear and can set ``OVF``, which the
clear then leaves set.

No read can return an overflow on the edge just before a write of one to
bit 3. With the write completing on edge ``W``, the last read before it
completes on ``W-2`` at the latest, so an overflow on ``W-1`` is cleared
by the write unseen. ``ERR_COUNT`` then reads 0xFFFFFFFF, as after a
record that fills the count exactly, and with ``IRQ_ENABLE.OVF`` set,
``apb_err_irq`` is high only from ``W`` to ``W+1``. An overflow on ``W``
or later leaves ``OVF`` set. Software should therefore write ones only to
the status bits that it has read as set.

To restart counting, software should clear ``ERR_COUNT`` first and then
write one to bit 3. With the two writes back to back, no record between
them can set ``OVF``, because the count restarts from zero. In the
opposite order, a record between the writes can set ``OVF`` again, which
is then left set beside a count that has just restarted.

``OVF`` reports only a sum that does not fit in ``ERR_COUNT``. Errors lost
to the saturation of the core's count (5.5) set no bit and are counted
nowhere. Sections 6.2 and 6.3 give ``OVF`` across resets.

6 Clocks and resets
===================

6.1 Clocks
----------

``clk`` is the core clock (1.176 ns in ``func``, 10 ns in ``shift``).
``pclk`` is the APB clock (10 ns), asynchronous to ``clk``.

6.2 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, assert asynchronously and release through a two-stage
synchronizer in the top, which ``scan_mode`` bypasses. The core reset
reaches the lane banks as the lane's synchronous input ``rst_n``, from a
top register, so all four lanes leave reset on the same edge. Every
register outside the two reset synchronizers has a synchronous reset, but
the crossing data registers, the fill stages and the datapath registers
whose contents are qualified by a valid bit, which have none.

Each side of the two handshakes (5.4, 5.5) also sees the other domain's
reset through a two-stage synchronizer of its own. It takes and
acknowledges a request only while that synchronizer shows the other domain
out of reset, because the request register of a domain whose clock has not
run under its reset still holds its power-up value. An acknowledge with a
power-up value only holds back the other side's next request.

.. table:: Minimum reset lengths

   =========  ==========================  ===========================================================
   Reset      Minimum low time            Reason
   =========  ==========================  ===========================================================
   rst_n      4 ``clk`` cycles            synchronizer, lane reset register and one edge in the lanes
   presetn    4 ``pclk`` cycles           synchronizer and one edge in the APB block
   =========  ==========================  ===========================================================

Either clock may be stopped while its own reset is low, at power-up too. A
domain takes no handshake request from the other before the other has been
reset. The minimum low times count cycles of the running clock, so a reset
whose clock starts late stays low for four cycles after the clock starts.

Let edge ``R`` be the first rising edge of ``clk`` at which the core
synchronizer samples ``rst_n`` high. The top's core registers leave reset
on edge ``R+2`` (their first update that is not a reset), and the lanes on
edge ``R+3``. Each lane then writes zero, with correct parity, to every row
of every sub-bank on edges ``R+3`` to ``R+ROWS+2``.

.. table:: Core port behaviour after a core reset

   ===========================  =============================================================
   Port                         Behaviour
   ===========================  =============================================================
   writer ports                 transfers presented before cycle ``R+ROWS+1`` are ignored;
                                from cycle ``R+ROWS+1`` on every valid transfer is accepted
   ``sched_rd_stall``           high from the first ``clk`` edge after ``rst_n`` falls until
                                both initialization and the first configuration round after
                                the reset have ended
   ``opnd_``, ``st_`` valid     low from the second ``clk`` edge after ``rst_n`` falls until a
                                request accepted after the reset is delivered
   ===========================  =============================================================

Let edge ``F`` be the first rising edge of ``pclk`` after ``presetn``
falls (or the second, for a fall just before an edge, as described below),
and edge ``P`` the first rising edge at which the APB synchronizer samples
``presetn`` high. The APB domain's reset edges are ``F`` to ``P+1``. On
each of them every APB register is loaded with its reset value, whatever
transfer or record would otherwise act on it, and no record is applied
(6.3). A transfer that completes on ``F`` completes with its usual
``apb_pslverr`` and the read data from before the edge, and changes no
register. The APB ports behave as below after an APB reset.

.. table:: APB port behaviour after an APB reset

   ===========================  =============================================================
   Port                         Behaviour
   ===========================  =============================================================
   ``apb_pready``               cleared on ``F`` and set on ``P+2``, so the first transfer
                                after the reset can complete on edge ``P+3``
   ``apb_err_irq``              loaded with zero on ``F`` (5.6); it can rise first on ``P+5``,
                                after a write to ``IRQ_ENABLE`` on ``P+3`` and a record on
                                ``P+4``
   ===========================  =============================================================

``presetn`` falls asynchronously, and it reaches the APB registers through
the synchronizer and the block's reset wiring. When it falls shortly
before a ``pclk`` edge, the reset may reach some APB registers in time for
that edge and others only for the next. That edge then resets some
registers and updates the others as outside reset, and the next edge is
``F``, on which every APB register is reset. Nothing that the earlier edge
does to an APB register outlasts ``F``. It can act further only through
the handshakes and the interrupt: a record applied on it is lost with the
reset instead of being applied after it (6.3), a configuration round
started on it is taken by the core or dropped as described below, and
``apb_err_irq`` may be loaded on it as outside reset and hold that value
until ``F``. In simulation without delays, ``F`` is always the first edge
after the fall.

The core stops taking configuration requests two ``clk`` edges after
``presetn`` falls, when its synchronizer of the APB reset shows the reset.
A round whose request rose on the last ``pclk`` edge before the fall is
therefore taken only if the core's request synchronizer passed the request
before then. A round that is not taken leaves the lanes with their
configuration until the first round after the reset, which brings the
reset values. Every other round in progress at the fall of ``presetn``
completes.

6.3 One reset alone
-------------------

A core reset alone clears the queues, the read and permute pipelines, the
core configuration copy (``ARB_PRIO`` zero, injection disarmed) and the
core's error counts since the last record, then re-initializes the arrays
to zero. Errors that the APB side has not yet taken are lost. The reset
itself changes no APB register and leaves ``apb_err_irq`` to follow them
(5.6). The core handshake registers return to idle, so a configuration
round in progress completes after the reset, and the next round brings the
APB values. A record whose request was raised before the reset is taken at
most once: a record whose acknowledge rose before ``rst_n`` fell has been
applied, and one whose request was raised but not yet acknowledged is
either applied once, with all its effects (5.5, 5.6.2), or lost with all
of them. An APB transfer during or after a core reset alone completes
normally, so from release 1.4 a clear follows section 5.6.1 there too.

After a core reset, the record request stays low for at least
``ROWS`` + 8 ``clk`` periods (47 ns at ``ROWS`` = 32 and the ``func``
clock), because the lanes report nothing before their initialization ends
(6.2). While ``presetn`` is high, ``pclk`` must run from the fall of
``rst_n`` until ``sched_rd_stall`` has fallen after its release. The APB
side then sees the request low and lowers any acknowledge within four
``pclk`` edges (40 ns), and the core side raises its next request only
once it has seen the acknowledge low (5.5). Every record raised after a
core reset is therefore applied exactly once.

An APB reset alone returns the APB registers to their reset values and
the APB handshake registers to idle. The core side completes any round in
progress, and the next round sends the default configuration to the
lanes. Register contents and core traffic are not affected. Records around
an APB reset are taken as follows:

* A record applied on ``F-1`` or earlier has been applied and is not
  applied again. Its acknowledge stays high for at least one ``pclk``
  period, so the core side sees it and lowers the request within four
  ``clk`` edges, long before ``P``.
* No record is applied on edges ``F`` to ``P+3``. The reset edges hold
  the acknowledge low, and the record synchronizer is reset with the
  domain, so its output can first rise on edge ``P+3``.
* A record whose request is high at ``F`` and that has not been applied,
  or whose request rises during the reset, is applied once, on edge
  ``P+4`` or later. It adds to the reset ``ERR_COUNT``, so it cannot set
  ``OVF`` (5.6.2).

While the APB domain is in reset, the lanes' reports accumulate in the
core's count (5.5).

After both resets released in any order, both sides converge within two
rounds.

7 Outcomes where requests meet
==============================

.. table:: Requests that meet on one address or resource

   ==============================================  ======================================================================
   Case                                            Outcome
   ==============================================  ======================================================================
   Several heads name one register                 one read, granted to all of them in the same cycle (3.3)
   Several heads name different registers of one   one winner by shuffle, wait count, rank, index; the others wait (3.3)
   sub-bank
   Shuffle and other heads in one sub-bank         the shuffle wins; heads naming its register share its read
   Queue at three or more entries                  the group's stall rises on the next edge; the queue never holds more
                                                   than five (3.2)
   Read and write of one register on one edge      the read returns the old value (2)
   Two writers in one sub-bank                     lowest writer index writes; WC is reported (4.2)
   Parity errors in several sub-banks or lanes     all counted; the first is the lowest lane, then lowest sub-bank (5.5)
   Parity error records and APB clear of PE        a record that finds PE clear sets it; one that finds it set sets
                                                   MULTI, and the write clears PE (5.6)
   Parity error record and APB write to ERR_COUNT  releases 1.4 to 1.6: the count becomes the record's and ``OVF`` is
                                                   unchanged; release 1.3: the write is ignored (5.6.1, 5.6.2)
   Overflowing record and APB write of one to      ``OVF`` stays set (release 1.6, 5.6.2)
   ``ERR_STATUS.OVF``
   Parity error record and APB reset               no record is applied on edges ``F`` to ``P+3``; one not yet
                                                   applied is applied once, on ``P+4`` or later (6.3)
   APB access to an unmapped address               ``apb_pslverr`` high, read data zero, no effect (5.6)
   APB access during ``presetn``                   one that completes on the edge that clears ``apb_pready`` has no
                                                   effect, later ones wait (6.2)
   APB access during ``rst_n`` alone               completes normally on the APB registers (6.3)
   ARB_PRIO change in mid-traffic                  the old ranks decide until the new ones reach all lanes together (5.4)
   Shuffle destination read in cycle 7 or earlier  returns the old value; cycle 8 or later returns the result (5.2)
   ==============================================  ======================================================================

8 Port lists
============

8.1 vrf
-------

The top's ports are listed below. Bit ``l`` of a per-lane vector belongs
to lane ``l``.

.. table:: vrf ports

   ==========================  ====  =====  ===================================================
   Port                        Dir   Width  Function
   ==========================  ====  =====  ===================================================
   clk                         in    1      core clock
   rst_n                       in    1      core reset, active low
   pclk                        in    1      APB clock
   presetn                     in    1      APB reset, active low
   scan_en                     in    1      scan shift enable, clock-gate test enable
   scan_mode                   in    1      scan mode, bypasses the reset synchronizers
   scan_in                     in    37     chain inputs: ``[8l+7:8l]`` lane ``l``, ``[36:32]`` top
   scan_out                    out   37     chain outputs, as ``scan_in``
   sched_rd_valid              in    8      request valid, requestor ``r``
   sched_rd_reg                in    64     register number ``[8r+7:8r]``
   sched_rd_stall              out   8      request not accepted this cycle
   sched_shuf_bytesel          in    64     byte select ``[4i+3:4i]`` of output byte ``i``
   sched_shuf_dwsel            in    64     dword select ``[4d+3:4d]`` of result dword ``d``
   sched_shuf_dest             in    8      shuffle destination register
   opnd_valid                  out   24     operand ``i`` valid in lane ``l`` at ``[4i+l]``
   opnd_data                   out   3072   operand ``i`` at ``[512i+511:512i]``
   st_valid                    out   4      store data valid, per lane
   st_data                     out   512    store data
   wb_fma0_valid               in    4      FMA0 writeback valid, per lane
   wb_fma0_reg                 in    32     register ``[8l+7:8l]``
   wb_fma0_data                in    512    data
   wb_fma1_valid               in    4      FMA1 writeback valid, per lane
   wb_fma1_reg                 in    32     register ``[8l+7:8l]``
   wb_fma1_data                in    512    data
   ld_valid                    in    4      load valid, per lane
   ld_reg                      in    32     register ``[8l+7:8l]``
   ld_data                     in    512    data
   fill_in                     in    288    L2 fill bus, south end
   fill_out                    out   288    L2 fill bus, north end, two cycles later
   apb_psel                    in    1      APB select
   apb_penable                 in    1      APB enable
   apb_pwrite                  in    1      APB write
   apb_paddr                   in    8      APB byte address
   apb_pwdata                  in    32     APB write data
   apb_prdata                  out   32     APB read data
   apb_pready                  out   1      APB ready
   apb_pslverr                 out   1      APB error
   apb_err_irq                 out   1      error interrupt, ``pclk`` domain
   ==========================  ====  =====  ===================================================

8.2 lane_bank
-------------

The lane bank's ports are named as drawn. All are synchronous to ``clk``.

.. table:: lane_bank ports

   ==========================  ====  =====  ===================================================
   Port                        Dir   Width  Function
   ==========================  ====  =====  ===================================================
   clk                         in    1      core clock
   rst_n                       in    1      synchronous reset, active low, from a top register,
                                            low for at least 6 ``clk`` edges, as the top's lane
                                            reset register gives it
   scan_en                     in    1      scan shift enable, clock-gate test enable
   scan_in                     in    8      chain inputs
   scan_out                    out   8      chain outputs
   sched_valid                 in    8      accepted request, from the scheduler port register
   sched_reg                   in    64     register number ``[8r+7:8r]``
   sched_shuf_bytesel          in    64     byte selects of the shuffle request
   sched_shuf_dwsel            in    16     this lane's four dword selects
   sched_shuf_dest             in    8      shuffle destination
   cfg_arb_prio                in    24     ranks, as ``ARB_PRIO``
   cfg_inj_arm                 in    1      injection armed
   cfg_inj_seq                 in    1      injection sequence bit
   cfg_inj_writer              in    2      writer to inject into
   cfg_inj_mask                in    4      elements whose parity is inverted
   nfull                       out   8      nearly-full bit of each queue (registered)
   opnd_valid                  out   6      operand ``i`` valid
   opnd_data                   out   768    operand ``i`` at ``[128i+127:128i]``
   st_valid                    out   1      store data valid
   st_data                     out   128    store data
   wb_fma0_valid               in    1      FMA0 writeback valid
   wb_fma0_reg                 in    8      register
   wb_fma0_data                in    128    data
   wb_fma1_valid               in    1      FMA1 writeback valid
   wb_fma1_reg                 in    8      register
   wb_fma1_data                in    128    data
   ld_valid                    in    1      load valid
   ld_reg                      in    8      register
   ld_data                     in    128    data
   perm_out_valid              out   1      permute output valid
   perm_out_data               out   128    byte-shuffled slice
   perm_out_dwsel              out   16     dword selects of this lane's result dwords
   perm_out_dest               out   8      destination register
   perm_wr_valid               in    1      permute result valid
   perm_wr_reg                 in    8      destination register
   perm_wr_data                in    128    this lane's result slice
   err_count                   out   4      parity errors this cycle
   err_reg                     out   8      register of the first error
   err_elem                    out   4      failing elements of the first error
   err_wc                      out   1      write conflict this cycle
   inj_done                    out   1      parity injected this cycle
   inj_seq                     out   1      sequence bit of that injection
   ==========================  ====  =====  ===================================================

All lane outputs are registered. ``nfull`` is loaded with all ones on every
reset edge and on every initialization edge but the last, and from the
queues from the last initialization edge on. The error outputs are loaded
on the same edge as the operand ports for parity (edge 5 of the read) and
on edge 2 of the write for ``err_wc`` and ``inj_done``.

``err_reg`` and ``err_elem`` are defined only while ``err_count`` is above
zero, ``inj_seq`` only while ``inj_done`` is high, and ``perm_out_data``,
``perm_out_dwsel`` and ``perm_out_dest`` only while ``perm_out_valid`` is
high.
