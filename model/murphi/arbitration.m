-- ============================================================================
-- arbitration.m  Sub-bank arbitration, read combining and data
-- ============================================================================

-- Rule "cycle" is one clock cycle of one sub-bank of one lane bank. Model
-- requestors 0 to 2 stand for any three requestors other than the shuffle,
-- with requestor index order. The sub-bank holds register X, whose data is
-- followed, and registers Y and Z, whose data is not. Three registers let
-- every head lose to both others.
--
-- A queue entry's register is read only at the head, so rule "head register"
-- chooses it when the entry has become head, before the next cycle. The
-- shuffle is never stalled, so its head is chosen afresh in every cycle.
--
-- The scheduler presents a request only while the queue has room, so two
-- entries suffice here. The stall loop that bounds the real queue is in the
-- flow-control model. OLD_WAIT_RULE selects the superseded wait count, which
-- rises in every lost cycle, shuffle included.

-- ----------------------------------------------------------------------------
-- Constants and types
-- ----------------------------------------------------------------------------

const
  NUM_REQUESTORS : 3;
  ALL_MASK       : 7;
  ALL_REGISTERS  : 26;
  QUEUE_DEPTH    : 2;
  WAIT_MAX       : 7;
  OLD_WAIT_RULE  : false;
  NOBODY         : NUM_REQUESTORS;
  NUM_REGISTERS  : 3;
  REG_X          : 0;
  UNCHOSEN       : NUM_REGISTERS;
  NO_SHUFFLE     : NUM_REGISTERS;
  NO_WRITE       : 2;

type
  requestor_t : 0..NUM_REQUESTORS-1;
  slot_t      : 0..QUEUE_DEPTH-1;
  occupancy_t : 0..QUEUE_DEPTH;
  mask_t      : 0..ALL_MASK;
  register_t  : 0..NUM_REGISTERS-1;
  value_t     : 0..1;

  queue_t : record
    count      : occupancy_t;
    head_reg   : 0..UNCHOSEN;
    wait       : 0..WAIT_MAX;
    others_won : 0..NUM_REQUESTORS;
    marked     : array [slot_t] of boolean;
  end;

  write_t : record
    valid : boolean;
    data  : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- port_view[i] is X as written by every write presented in cycle now - i or
-- earlier. It is the testbench's reference, kept apart from the pipeline.
-- A read granted in cycle g is read on edge g + 1 and delivered in cycle
-- g + 3, so the specification asks for port_view[2] on the read edge.

-- watched and ahead follow one marked request, as in the flow-control model.

var
  queue       : array [requestor_t] of queue_t;
  writer_port : write_t;
  array_x     : value_t;
  port_view   : array [1..2] of value_t;
  watched     : 0..NOBODY;
  ahead       : 0..QUEUE_DEPTH;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- ALL_MASK is 2^NUM_REQUESTORS - 1 and ALL_REGISTERS is
-- NUM_REGISTERS^NUM_REQUESTORS - 1, one bit or digit per requestor.

function bit_set(mask : mask_t; position : requestor_t) : boolean;
var
  rest : mask_t;
begin
  rest := mask;
  for i : requestor_t do
    if i < position then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

function digit(choice : 0..ALL_REGISTERS; position : requestor_t) : register_t;
var
  rest : 0..ALL_REGISTERS;
begin
  rest := choice;
  for i : requestor_t do
    if i < position then
      rest := rest / NUM_REGISTERS;
    endif;
  endfor;
  return rest % NUM_REGISTERS;
end;

function unchosen(requestor : requestor_t) : boolean;
begin
  return queue[requestor].count > 0 & queue[requestor].head_reg = UNCHOSEN;
end;

function heads_chosen() : boolean;
begin
  return forall r : requestor_t do !unchosen(r) end;
end;

function marks_held(requestor : requestor_t) : occupancy_t;
var
  total : occupancy_t;
begin
  total := 0;
  for s : slot_t do
    if s < queue[requestor].count & queue[requestor].marked[s] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- All ranks are 0, the reset value of ARB_PRIO. The model's requestors are
-- alike, so any other ranks only rename them.
function rank(requestor : requestor_t) : 0..7;
begin
  return 0;
end;

-- Head winning over all others: largest wait count, then better rank,
-- then lower index.
function winner() : 0..NOBODY;
var
  best : 0..NOBODY;
begin
  best := NOBODY;
  for r : requestor_t do
    if queue[r].count > 0 then
      if best = NOBODY then
        best := r;
      elsif queue[r].wait > queue[best].wait then
        best := r;
      elsif queue[r].wait = queue[best].wait & rank(r) < rank(best) then
        best := r;
      endif;
    endif;
  endfor;
  return best;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "after initialization"
begin
  for r : requestor_t do
    queue[r].count := 0;
    undefine queue[r].head_reg;
    undefine queue[r].wait;
    undefine queue[r].others_won;
    undefine queue[r].marked;
  endfor;
  writer_port.valid := false;
  undefine writer_port.data;
  array_x := 0;
  port_view[1] := 0;
  port_view[2] := 0;
  watched := NOBODY;
  undefine ahead;
end;

-- ----------------------------------------------------------------------------
-- Register of a new head
-- ----------------------------------------------------------------------------

ruleset registers : 0..ALL_REGISTERS do
rule "head register"
  !heads_chosen() &
  forall r : requestor_t do
    digit(registers, r) != 0 -> unchosen(r)
  end
==>
begin
  for r : requestor_t do
    if unchosen(r) then
      queue[r].head_reg := digit(registers, r);
    endif;
  endfor;
end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- push: requestors whose scheduler port register holds a request, pushed on
-- this cycle's edge. mark: the pushed request that is marked. shuffle: the
-- register read by the shuffle head. write: the value of X presented at a
-- writer port.

ruleset push    : mask_t;
        mark    : 0..NOBODY;
        shuffle : 0..NO_SHUFFLE;
        write   : 0..NO_WRITE do

rule "cycle"
  heads_chosen() &
  (forall r : requestor_t do bit_set(push, r) -> queue[r].count < QUEUE_DEPTH end) &
  (mark = NOBODY | (watched = NOBODY & bit_set(push, mark)))
==>
var
  best        : 0..NOBODY;
  read_target : 0..UNCHOSEN;
  granted     : array [requestor_t] of boolean;
  shared      : 0..NUM_REQUESTORS;
  count       : occupancy_t;
  read_data   : value_t;
begin

  -- arbitration in this cycle
  if shuffle != NO_SHUFFLE then
    best := NOBODY;
    read_target := shuffle;
  else
    best := winner();
    read_target := best = NOBODY ? UNCHOSEN : queue[best].head_reg;
  endif;
  shared := 0;
  for r : requestor_t do
    granted[r] := queue[r].count > 0 & read_target != UNCHOSEN &
                  queue[r].head_reg = read_target;
    if granted[r] then
      shared := shared + 1;
    endif;
  endfor;
  cover "two heads share one read" shared >= 2;
  cover "head shares the shuffle's read" shared >= 1 & shuffle != NO_SHUFFLE;

  -- heads that lose count their wait
  for r : requestor_t do
    if queue[r].count > 0 & !granted[r] then
      if shuffle = NO_SHUFFLE then
        if queue[r].others_won < NUM_REQUESTORS then
          queue[r].others_won := queue[r].others_won + 1;
        endif;
        if queue[r].wait < WAIT_MAX then
          queue[r].wait := queue[r].wait + 1;
        endif;
      elsif OLD_WAIT_RULE & queue[r].wait < WAIT_MAX then
        queue[r].wait := queue[r].wait + 1;
      endif;
    endif;
  endfor;

  -- granted heads pop, next entry becomes head with a zero count
  for r : requestor_t do
    count := queue[r].count;
    if granted[r] then
      if queue[r].marked[0] then
        assert watched = r & ahead = 0 "request delivered out of order or twice";
        watched := NOBODY;
        undefine ahead;
      elsif watched = r then
        assert ahead > 0 "request delivered out of order or twice";
        ahead := ahead - 1;
      endif;
      for s : slot_t do
        if s + 1 < count then
          queue[r].marked[s] := queue[r].marked[s + 1];
        endif;
      endfor;
      undefine queue[r].marked[count - 1];
      queue[r].count := count - 1;
      undefine queue[r].head_reg;
      undefine queue[r].wait;
      undefine queue[r].others_won;
      if count > 1 then
        queue[r].head_reg := UNCHOSEN;
        queue[r].wait := 0;
        queue[r].others_won := 0;
      endif;
    endif;
  endfor;

  -- push from the scheduler port register
  if mark != NOBODY then
    watched := mark;
    ahead := queue[mark].count;
  endif;
  for r : requestor_t do
    count := queue[r].count;
    if bit_set(push, r) then
      queue[r].marked[count] := mark = r;
      queue[r].count := count + 1;
      if count = 0 then
        queue[r].head_reg := UNCHOSEN;
        queue[r].wait := 0;
        queue[r].others_won := 0;
      endif;
    endif;
  endfor;

  -- macro read on this edge, before the edge's write
  if read_target = REG_X then
    read_data := array_x;
    assert read_data = port_view[2] "read returned a wrong value of X";
    cover "read of X on the edge that writes a new value"
      writer_port.valid & writer_port.data != array_x;
  endif;

  -- array write from the writer port register, and the writer port register
  if writer_port.valid then
    array_x := writer_port.data;
  endif;
  if write = NO_WRITE then
    writer_port.valid := false;
    undefine writer_port.data;
  else
    writer_port.valid := true;
    writer_port.data := write;
  endif;

  -- testbench reference
  port_view[2] := port_view[1];
  if write != NO_WRITE then
    port_view[1] := write;
  endif;
end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- others_won counts the cycles in which a head lost to a winner other than
-- the shuffle. Its wait is others_won plus one cycle per shuffle read.

invariant "head waits at most requestors minus one cycles plus shuffle reads"
  forall r : requestor_t do
    queue[r].count > 0 -> queue[r].others_won <= NUM_REQUESTORS - 1
  end;

invariant "wait count never passes requestors minus one"
  OLD_WAIT_RULE |
  forall r : requestor_t do
    queue[r].count > 0 -> queue[r].wait <= NUM_REQUESTORS - 1
  end;

invariant "marked request held exactly once"
  forall r : requestor_t do marks_held(r) = (watched = r ? 1 : 0) end;

cover "equal non-zero wait counts decided by rank or index"
  exists r : requestor_t do exists q : requestor_t do
    r < q & queue[r].count > 0 & queue[q].count > 0 &
    queue[r].wait > 0 & queue[r].wait = queue[q].wait
  end end;

cover "head waited requestors minus one cycles"
  exists r : requestor_t do
    queue[r].count > 0 & queue[r].others_won = NUM_REQUESTORS - 1
  end;

liveness "queues drain"
  forall r : requestor_t do queue[r].count = 0 end;
