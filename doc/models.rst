.. ============================================================================
.. models.rst  Protocol models of the read request path
.. ============================================================================

=====================================
Tineola-VRF Protocol Models
=====================================

1 Design
========

Two Murphi models check the read request protocol of the lane bank, written
from the Tineola-VRF Interface Specification alone. The flow-control model
holds the request queues and the ``sched_rd_stall`` loop of section 3.2. The
arbitration model holds the arbitration, read combining and wait counts of
one sub-bank (section 3.3) with the read and write edges of sections 3.1 and
4.1. In both, one firing of rule ``cycle`` is one clock cycle, and every
input (requests, their registers, shuffle reads and writes) is chosen freely
in every cycle, so each property holds for every input sequence. Section
numbers refer to the specification, and the tables of this document are
named by their captions.

``make model`` runs ``model/murphi/run_models.sh`` outside CI. The script
turns each model into C with rumur, compiles it with ``-O2 -mcx16``, runs the
verifier with two threads and keeps every file of a check under
``build/model/CHECK/``. It fails when rumur or the compiler is missing, when a
check ends in any other way than expected, when a cover of a passing check is
not hit, when a check runs past 300 s, and when the verifier's log lacks its
status or state count.

1.1 Common modelling rules
--------------------------

The four lane banks receive the same requests, configuration and reset edge,
so one lane stands for all of them and the OR of the four nearly-full bits
equals the bit of one lane.

A queue entry's sub-bank or register is used only once the entry is the
head. The models therefore choose it when the entry becomes head, in a step
of its own (rule ``head sub-bank`` or ``head register``) before the next
cycle. This gives the same behaviour as a choice at the scheduler port with
far fewer states. The state counts below include these steps.

Loss, duplication and order are checked with one marked request at a time.
The scheduler may mark any request it presents while no other is marked
(in the flow-control model operand B is not marked, as it behaves like
operand A), and the model counts the requests of that requestor accepted before it and not
yet granted. The marked request must be held exactly once until it is
granted, and it must be granted after exactly that many others.

Each fault run changes one rule of a model with a text edit and must end on
a named error. Together they show that every property in the two tables of
properties can fail.

2 Flow-control model
====================

2.1 Contents
------------

The model holds one lane with the parts listed below.

.. list-table:: Flow-control model contents
   :header-rows: 1
   :widths: 28 72

   * - Part
     - As modelled
   * - requestors
     - FMA0 operands A and B (requestors 0 and 1, one stall group) and store
       data (requestor 7)
   * - scheduler
     - presents a request or none in every cycle, repeats a refused request
       unchanged until it is accepted, and presents the two operands of an
       operation in one cycle
   * - scheduler port register
     - loaded on edge 1 with each accepted request
   * - request queue
     - six entries per requestor, push on edge 2, pop on the edge after the
       grant, push and pop on one edge allowed
   * - sub-banks
     - two, chosen freely for each request
   * - arbitration
     - any set of heads can be granted, as long as each sub-bank with a
       competing head grants one of them or is read by the shuffle, which
       reads at most one sub-bank per cycle. Two grants in one sub-bank are
       read combining.
   * - nearly-full
     - register, set from the occupancy after the edge at three or more
   * - ``sched_rd_stall``
     - register loaded one edge after nearly-full, the OR over the group for
       operands A and B

The winner of a sub-bank is left free, so the results hold for every
arbitration order and every pattern of shuffle reads. The model has 100
state bits.

2.2 Left out
------------

The model leaves out the wait counts, ranks and registers (covered by the
arbitration model), the data and the read path after the grant, which is a
fixed delay, the third operand of FMA0, the FMA1 group and the shuffle's own
queue. The third operand only widens the OR of the group, and FMA1 is a copy
of FMA0. Reset, initialization and the configuration transfer are not
modelled.

2.3 Properties
--------------

The model checks the properties below. A lost cycle is a cycle in which a
queue's head is not granted, to a conflict or to the shuffle, and the model
counts them from the last cycle in which the queue was empty.

.. list-table:: Flow-control model properties
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Meaning
   * - queue overflow (assertion)
     - no push into a full queue
   * - queue occupancy within nearly-full level plus two
     - a queue never holds more than five entries
   * - queue holds one entry more than its lost cycles
     - a conflict-free stream holds one entry, one lost cycle leaves two
   * - one lost cycle per queue never stalls
     - ``sched_rd_stall`` stays low while no queue has lost two cycles
   * - group accepted together
     - operands A and B are accepted or refused in the same cycle
   * - marked request held exactly once
     - no request is lost or duplicated
   * - request delivered out of order or twice (assertion)
     - each requestor's reads are granted in the order accepted
   * - queues drain (liveness)
     - from every state the queues can empty, so no deadlock

Covers show that a queue reaches five entries, that the operand queues
differ by five, that operand B is stalled by operand A's queue, that a
request is held under stall and that three heads meet in two sub-banks.

3 Arbitration model
===================

3.1 Contents
------------

The model holds one sub-bank of one lane with the parts listed below.

.. list-table:: Arbitration model contents
   :header-rows: 1
   :widths: 28 72

   * - Part
     - As modelled
   * - requestors
     - three requestors other than the shuffle, in index order, all of rank
       0
   * - registers
     - X, whose data is followed, and Y and Z, so that every head can lose
       to both others
   * - request queue
     - two entries per requestor, pushed from the scheduler port register.
       The scheduler presents only while the queue has room.
   * - shuffle
     - a read of X, Y or Z, or none, chosen in every cycle, which always
       wins
   * - arbitration
     - shuffle, then largest wait count, then rank, then index. Every head
       naming the winner's register is granted with it.
   * - wait count
     - 3 bits per head, zero when the entry becomes head, rising at the end
       of a cycle in which the head lost and the winner was not the shuffle,
       saturating at 7
   * - read edge
     - the macro reads on the edge after the grant and returns the array as
       it was before that edge's write
   * - writes
     - one writer of X with values 0 and 1, writer port register on edge 1,
       array write on edge 2

The data check compares the value read with the value of X written by every
write presented at the writer port up to cycle ``d - 5``, where ``d`` is the
cycle in which the read is delivered. The model has 63 state bits.

3.2 Left out
------------

The sub-bank read register and the destination register are left out,
because each is a fixed one-edge delay. A read granted in cycle ``g`` is
delivered in cycle ``g + 3``, so the model checks the value on the read edge
against the writes presented up to cycle ``g - 2``. The scheduler port
register and the stall loop are left out (the flow-control model has them),
as are other sub-banks, writes of Y and Z, two writers in one sub-bank
(section 4.2), parity, the permute path and reset.

Ranks are all 0, the reset value of ``ARB_PRIO``. The three requestors are
alike in the model, so any other fixed ranks only rename them. A change of
``ARB_PRIO`` in mid-traffic is not modelled.

3.3 Properties
--------------

The model checks the properties below.

.. list-table:: Arbitration model properties
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Meaning
   * - head waits at most requestors minus one cycles plus shuffle reads
     - a head loses at most two cycles to other requestors, and its wait is
       at most two cycles plus one for each shuffle read
   * - wait count never passes requestors minus one
     - the 3-bit count stays at two or less (six at full size, by the
       argument of section 3.3)
   * - read returned a wrong value of X (assertion)
     - a read returns exactly the writes presented up to cycle ``d - 5``
   * - marked request held exactly once
     - no request is lost or duplicated
   * - request delivered out of order or twice (assertion)
     - each requestor's reads are granted in the order accepted
   * - queues drain (liveness)
     - from every state the queues can empty, so no deadlock

Covers show two heads with equal non-zero counts, a head that lost two
cycles to other requestors, two heads sharing one read, a head sharing the
shuffle's read and a read of X on the edge that writes a new value of X.

4 Results
=========

The figures below are from one run of ``make model`` on the project's
development machine (15 cores), at the revision that holds this document,
with rumur v2025.02.02 and gcc 12.4.0. Times are wall-clock. The fault runs
stop at their first error, and with two threads their state counts change
from run to run.

.. list-table:: Model checks
   :header-rows: 1
   :widths: 26 30 10 12 8 14

   * - Check
     - Change to the model
     - States
     - Rules fired
     - Time (s)
     - Outcome
   * - ``flow_control``
     - none
     - 658,770
     - 8,147,110
     - 169.8
     - no error
   * - ``flow_control_depth_4``
     - queue of four entries
     - 28,345
     - 77,354
     - 0.6
     - error "queue overflow"
   * - ``flow_control_level_2``
     - nearly-full at two entries
     - 1,941
     - 6,754
     - 0.1
     - error "one lost cycle per queue never stalls"
   * - ``flow_control_level_before_edge``
     - nearly-full from the registered occupancy
     - 63,348
     - 242,679
     - 1.9
     - error "queue occupancy within nearly-full level plus two"
   * - ``flow_control_pop_lost_on_push``
     - no pop on an edge with a push
     - 361
     - 458
     - 0.0
     - error "queue holds one entry more than its lost cycles"
   * - ``flow_control_port_keeps_refused``
     - port register also loads a refused request
     - 38,190
     - 117,541
     - 0.9
     - error "marked request held exactly once"
   * - ``flow_control_push_overtakes``
     - a pushed entry goes to the head
     - 2,172
     - 7,153
     - 0.1
     - error "request delivered out of order or twice"
   * - ``flow_control_no_group_stall``
     - operand B stalled by its own queue only
     - 154,724
     - 771,957
     - 5.9
     - error "group accepted together"
   * - ``flow_control_first_plan``
     - queue of four, nearly-full at two, no single-loss or drain check
     - 491,375
     - 6,725,175
     - 50.2
     - no error
   * - ``arbitration``
     - none
     - 154,524
     - 6,301,296
     - 173.2
     - no error
   * - ``arbitration_old_rule``
     - old wait rule, two requestors
     - 90,354
     - 2,485,300
     - 11.3
     - error "head waits at most requestors minus one cycles plus shuffle reads"
   * - ``arbitration_count_on_shuffle``
     - count also rises on shuffle reads
     - 30,633
     - 271,549
     - 2.0
     - error "wait count never passes requestors minus one"
   * - ``arbitration_write_through``
     - a read returns the write on its own edge
     - 87
     - 507
     - 0.0
     - error "read returned a wrong value of X"
   * - ``arbitration_push_lost_on_pop``
     - no push on an edge with a pop
     - 141
     - 574
     - 0.0
     - error "marked request held exactly once"
   * - ``arbitration_push_overtakes``
     - a pushed entry goes to the head
     - 378
     - 1,371
     - 0.0
     - error "request delivered out of order or twice"

Every check ended as expected. The two full models hold every property, hit
every cover and drain from every state. Each searched its states in about
60 s, and the rest of its time went to the liveness proof that follows the
search. Neither model had to be cut down, and the whole run took about seven
minutes.

5 Findings
==========

The runs above show the following.

1. No queue overflows. The occupancy peaks at the nearly-full level plus
   two, five entries, for every conflict pattern, shuffle traffic and
   arbitration order, because a request is accepted only while the
   occupancy after the edge before it was at most two, and three requests
   are then in flight. The sixth entry is margin.
2. A queue holds at most one entry more than the cycles its head has lost
   since it was last empty. A conflict-free stream holds one entry and one
   lost cycle leaves two, so neither raises the stall. The stall rises only
   after a queue of the group has lost two cycles without emptying.
3. The operands of one FMA operation are accepted together, and one operand
   queue holds at most five entries more than another, so an operand port
   leads another by at most five operations.
4. Nearly-full must be taken from the occupancy after the edge. Taken from
   the registered occupancy, the loop holds one more request and the queue
   reaches six (``flow_control_level_before_edge``), which leaves no margin.
5. The queue of four with nearly-full at two, as first planned, peaks at
   four entries with the specified loop and does not overflow
   (``flow_control_first_plan``). The overflow recorded for that queue in
   the Tineola-VRF Design Review, finding 1, needs nearly-full one cycle
   later, as in item 4.
6. The wait bound holds. A head loses at most one cycle to each other
   requestor, and its count never passes the number of other requestors,
   which the model reaches. It needs as many registers as requestors for
   that, because heads naming one register share the read.
7. The old rule, in which the count rises in every lost cycle and
   saturates at 7, starves a requestor under shuffle traffic
   (counterexample 1 below).
8. The read edge of section 3.1 and the write edges of section 4.1 agree. A
   read returns every write presented up to cycle ``d - 5`` and none later,
   also when a write lands on its own read edge, which the model reaches.
9. Section 3.1 says that a read waiting ``k`` cycles at its queue head is
   read on edge ``3 + k``. A read that waits behind another entry before it
   becomes head is read later, so ``k`` must count every cycle from the
   push on edge 2 to the grant.

6 Rules the specification must state
====================================

Writing the models needed the decisions below. Each is a rule that the
Tineola-VRF Interface Specification must state, in the section given.

.. list-table:: Decisions taken in the models
   :header-rows: 1
   :widths: 6 74 20

   * - No.
     - Rule
     - Section
   * - 1
     - All lanes hold the same queue entries, wait counts and nearly-full
       bits in every cycle.
     - 3.2
   * - 2
     - A queue can pop its granted head and push an accepted request on the
       same edge. The occupancy after the edge is the old occupancy, minus
       the pop, plus the push, and nearly-full is set from it.
     - 3.2
   * - 3
     - A refused request is presented again unchanged in every cycle until
       it is accepted, and the operands of one FMA operation are presented
       in one cycle.
     - 3.2
   * - 4
     - A queue never holds more than five entries, and one operand port of
       an FMA pipe leads another by at most five operations.
     - 3.2
   * - 5
     - A lost cycle is a cycle in which a valid head is not granted, to a
       conflict or to the shuffle. The stall rises only after a queue of the
       group has lost two cycles without emptying.
     - 3.2
   * - 6
     - An entry's wait count is zero in the first cycle in which it
       competes, whether it was pushed into an empty queue or moved up when
       the head popped.
     - 3.3
   * - 7
     - A head granted by read combining, with another head or with the
       shuffle, pops like the winner.
     - 3.3
   * - 8
     - A read delivered in cycle ``d`` returns exactly the writes presented
       at the writer ports in cycle ``d - 5`` or earlier. The wait ``k``
       counts every cycle from the push to the grant.
     - 3.1, 4.1

7 Counterexamples
=================

Counterexample 1 comes from the old wait rule, and the others from the fault
runs. Traces are given in the cycles of the specification, in which cycle 0
is the presentation of the first request. ``s`` is a sub-bank and ``a``,
``b`` and ``c`` are registers of it. A shuffle read "in cycle n" means that
the shuffle head competes in cycle n, so it is presented in cycle n - 2.
Each counterexample becomes a testbench case, described in one line. With
two threads a fault run can report a different trace from run to run, and
the cases give one form of each.

7.1 Old wait rule
-----------------

With the old rule a new head catches up with a waiting head in seven shuffle
cycles, because both counts saturate at 7, and the tie then goes to the lower
index. The trace below is check ``arbitration_old_rule``, with FMA0 operand
A and store data as its two requestors and equal ranks.

.. list-table:: Counterexample 1, store data starved
   :header-rows: 1
   :widths: 10 46 22 22

   * - Cycle
     - Event
     - Old rule (A, store)
     - Specified rule (A, store)
   * - 0
     - operand A reads ``a``, store data reads ``b``
     -
     -
   * - 1
     - operand A reads ``a`` again
     -
     -
   * - 2
     - both heads compete, operand A wins by index
     - 0, 0 then store 1
     - 0, 0 then store 1
   * - 3 to 9
     - the shuffle reads ``c`` and wins in every cycle
     - rise to 7, 7
     - stay at 0, 1
   * - 10
     - no shuffle head
     - tie, operand A wins again
     - store data wins, read on edge 11

The check fails in cycle 10, when store data has lost twice to another
requestor. When operand A presents one more read every eight cycles and the
shuffle reads ``c`` in seven cycles of every eight, cycles 3 to 10 repeat and
store data is never granted.

7.2 Testbench cases
-------------------

Each counterexample gives the testbench case below. The fault runs change the
design, so their cases check that the real design does not show the fault.

.. list-table:: Counterexamples as testbench cases
   :header-rows: 1
   :widths: 4 26 70

   * - No.
     - Check
     - Testbench case
   * - 1
     - ``arbitration_old_rule``
     - Equal ranks, operand A and store data read ``a`` and ``b`` of ``s`` in
       cycle 0, operand A reads ``a`` again in cycle 1, the shuffle reads
       ``c`` in cycles 3 to 9: store data arrives in cycle 13.
   * - 2
     - ``flow_control_depth_4``, ``flow_control_level_before_edge``
     - Store data reads ``s`` in every cycle from cycle 0, the shuffle reads
       ``c`` of ``s`` in cycles 2 to 7: ``sched_rd_stall[7]`` is high from
       cycle 5 and the store queue peaks at five entries after edge 6.
   * - 3
     - ``flow_control_level_2``
     - Store data reads ``s`` in cycles 0 and 1, the shuffle reads ``c`` of
       ``s`` in cycle 2: ``sched_rd_stall[7]`` stays low.
   * - 4
     - ``flow_control_pop_lost_on_push``, ``arbitration_push_lost_on_pop``
     - Store data reads ``s`` in cycles 0 and 1 with no conflict: both reads
       arrive, in cycles 5 and 6.
   * - 5
     - ``flow_control_port_keeps_refused``
     - Store data reads ``s`` in cycles 0 to 2, the shuffle reads ``c`` of
       ``s`` in cycles 2 to 4, store data presents a read in cycle 5 and
       holds it while ``sched_rd_stall[7]`` is high: it arrives exactly
       once.
   * - 6
     - ``flow_control_push_overtakes``, ``arbitration_push_overtakes``
     - Store data reads ``s`` in cycles 0 and 1, the shuffle reads ``c`` of
       ``s`` in cycle 2: the reads arrive in order, in cycles 6 and 7.
   * - 7
     - ``flow_control_no_group_stall``
     - Operand A reads ``s`` and operand B another sub-bank in cycles 0 to
       2, the shuffle reads ``c`` of ``s`` in cycles 2 to 4:
       ``sched_rd_stall[0]`` to ``[2]`` rise together in cycle 5, and the
       operation presented in cycle 5 is accepted whole.
   * - 8
     - ``arbitration_count_on_shuffle``
     - Covered by case 1.
   * - 9
     - ``arbitration_write_through``
     - A read of ``a`` presented in cycle 0 with no conflict and a write of
       ``a`` presented in cycle 1: the read returns the old value.
