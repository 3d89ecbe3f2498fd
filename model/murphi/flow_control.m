-- ============================================================================
-- flow_control.m  Request queue and sched_rd_stall loop
-- ============================================================================

-- Rule "cycle" is one clock cycle of one lane bank. The four lane banks
-- receive the same requests and run in lock-step, so one lane stands for
-- all of them. Model requestors 0 and 1 are FMA0 operands A and B (one stall
-- group), model requestor 2 is store data (requestor 7).
--
-- Nothing reads the sub-bank of a queue entry before it is the head, so the
-- sub-bank is chosen by rule "head sub-bank" when the entry has become head,
-- before the next cycle. This gives the same behaviour as a choice at the
-- scheduler port with far fewer states.

-- ----------------------------------------------------------------------------
-- Constants and types
-- ----------------------------------------------------------------------------

const
  QUEUE_DEPTH    : 6;
  NFULL_LEVEL    : 3;
  NUM_REQUESTORS : 3;
  NUM_SUB_BANKS  : 2;
  STORE          : 2;
  NOBODY         : NUM_REQUESTORS;
  UNCHOSEN       : NUM_SUB_BANKS;

type
  requestor_t : 0..NUM_REQUESTORS-1;
  sub_bank_t  : 0..NUM_SUB_BANKS-1;
  slot_t      : 0..QUEUE_DEPTH-1;
  occupancy_t : 0..QUEUE_DEPTH;
  mask_t      : 0..7;

  request_t : record
    valid  : boolean;
    marked : boolean;
  end;

  queue_t : record
    count         : occupancy_t;
    head_sub_bank : 0..UNCHOSEN;
    marked        : array [slot_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- One request at a time can be marked, by the scheduler when it presents
-- it. watched is its requestor and ahead the number of that requestor's
-- requests accepted before it and not yet granted, so loss, duplication and
-- reordering all show up when it is granted.

var
  held        : array [requestor_t] of request_t;
  port        : array [requestor_t] of request_t;
  queue       : array [requestor_t] of queue_t;
  nfull       : array [requestor_t] of boolean;
  stall       : array [requestor_t] of boolean;
  lost_cycles : array [requestor_t] of 0..2;
  watched     : 0..NOBODY;
  ahead       : 0..QUEUE_DEPTH+1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bit_set(mask : mask_t; position : requestor_t) : boolean;
begin
  switch position
    case 0: return mask % 2 = 1;
    case 1: return (mask / 2) % 2 = 1;
    else    return mask >= 4;
  endswitch;
end;

procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.marked;
end;

function unchosen(requestor : requestor_t) : boolean;
begin
  return queue[requestor].count > 0 & queue[requestor].head_sub_bank = UNCHOSEN;
end;

function heads_chosen() : boolean;
begin
  return forall r : requestor_t do !unchosen(r) end;
end;

-- Group choice: 0 none, 1 a new operation, 2 a new operation with operand A
-- marked. Operands A and B are alike here, so B needs no mark of its own.
-- Store choice: 0 none, 1 new, 2 new and marked.
function presents_new(requestor : requestor_t; group_choice : 0..2;
                      store_choice : 0..2) : boolean;
begin
  return !held[requestor].valid &
         (requestor = STORE ? store_choice != 0 : group_choice != 0);
end;

function marks(requestor : requestor_t; group_choice : 0..2; store_choice : 0..2) : boolean;
begin
  return requestor = STORE ? store_choice = 2 : requestor = 0 & group_choice = 2;
end;

function marks_held(requestor : requestor_t) : 0..QUEUE_DEPTH+2;
var
  total : 0..QUEUE_DEPTH+2;
begin
  total := 0;
  if held[requestor].valid & held[requestor].marked then total := total + 1; endif;
  if port[requestor].valid & port[requestor].marked then total := total + 1; endif;
  for s : slot_t do
    if s < queue[requestor].count & queue[requestor].marked[s] then total := total + 1; endif;
  endfor;
  return total;
end;

-- A sub-bank with a competing head grants at least one of them, unless the
-- shuffle reads it, and the shuffle reads at most one sub-bank per cycle.
-- Several grants in one sub-bank stand for heads naming one register (read
-- combining). The winner is otherwise left free, so the results hold for
-- every arbitration order.
function sub_bank_refused(sub_bank : sub_bank_t; grant : mask_t) : boolean;
var
  competing : boolean;
begin
  competing := false;
  for r : requestor_t do
    if queue[r].count > 0 & queue[r].head_sub_bank = sub_bank then
      if bit_set(grant, r) then
        return false;
      endif;
      competing := true;
    endif;
  endfor;
  return competing;
end;

function legal_cycle(group_choice : 0..2; store_choice : 0..2;
                     grant : mask_t) : boolean;
begin
  if !heads_chosen() then return false; endif;
  if group_choice != 0 & held[0].valid then return false; endif;
  if store_choice != 0 & held[STORE].valid then return false; endif;
  if (group_choice = 2 | store_choice = 2) & watched != NOBODY then return false; endif;
  if group_choice = 2 & store_choice = 2 then return false; endif;
  for r : requestor_t do
    if bit_set(grant, r) & queue[r].count = 0 then return false; endif;
  endfor;
  return !(sub_bank_refused(0, grant) & sub_bank_refused(1, grant));
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "after initialization"
begin
  for r : requestor_t do
    clear_request(held[r]);
    clear_request(port[r]);
    queue[r].count := 0;
    undefine queue[r].head_sub_bank;
    undefine queue[r].marked;
    nfull[r] := false;
    stall[r] := false;
    lost_cycles[r] := 0;
  endfor;
  watched := NOBODY;
  undefine ahead;
end;

-- ----------------------------------------------------------------------------
-- Sub-bank of a new head
-- ----------------------------------------------------------------------------

ruleset banks : mask_t do
rule "head sub-bank"
  !heads_chosen() &
  forall r : requestor_t do
    bit_set(banks, r) -> unchosen(r)
  end
==>
begin
  for r : requestor_t do
    if unchosen(r) then
      queue[r].head_sub_bank := bit_set(banks, r) ? 1 : 0;
    endif;
  endfor;
end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset group_choice : 0..2;
        store_choice : 0..2;
        grant        : mask_t do

rule "cycle"
  legal_cycle(group_choice, store_choice, grant)
==>
var
  presented  : array [requestor_t] of request_t;
  accepted   : array [requestor_t] of boolean;
  next_nfull : array [requestor_t] of boolean;
  count      : occupancy_t;
  next_count : 0..QUEUE_DEPTH+1;
begin

  -- scheduler presents, or repeats a refused request
  for r : requestor_t do
    if held[r].valid then
      presented[r] := held[r];
    elsif presents_new(r, group_choice, store_choice) then
      presented[r].valid := true;
      presented[r].marked := marks(r, group_choice, store_choice);
      if presented[r].marked then
        watched := r;
        ahead := queue[r].count + (port[r].valid ? 1 : 0);
      endif;
    else
      clear_request(presented[r]);
    endif;
    accepted[r] := presented[r].valid & !stall[r];
  endfor;

  -- nearly-full from the occupancy after this edge
  for r : requestor_t do
    next_count := queue[r].count + (port[r].valid ? 1 : 0) - (bit_set(grant, r) ? 1 : 0);
    next_nfull[r] := next_count >= NFULL_LEVEL;
  endfor;

  -- granted heads pop
  for r : requestor_t do
    count := queue[r].count;
    if count > 0 & !bit_set(grant, r) & lost_cycles[r] < 2 then
      lost_cycles[r] := lost_cycles[r] + 1;
    endif;

    if bit_set(grant, r) then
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
      if count > 1 then
        queue[r].head_sub_bank := UNCHOSEN;
      else
        undefine queue[r].head_sub_bank;
      endif;
    endif;
  endfor;

  -- push from the scheduler port register
  for r : requestor_t do
    count := queue[r].count;
    if port[r].valid then
      assert count < QUEUE_DEPTH "queue overflow";
      queue[r].marked[count] := port[r].marked;
      queue[r].count := count + 1;
      if count = 0 then
        queue[r].head_sub_bank := UNCHOSEN;
      endif;
    endif;
    if queue[r].count = 0 then
      lost_cycles[r] := 0;
    endif;
  endfor;

  -- scheduler port register, and the request held for the next cycle
  for r : requestor_t do
    port[r] := presented[r];
    held[r] := presented[r];
    if accepted[r] then
      clear_request(held[r]);
    else
      clear_request(port[r]);
    endif;
  endfor;

  -- sched_rd_stall one edge after nearly-full
  stall[0] := nfull[0] | nfull[1];
  stall[1] := nfull[0] | nfull[1];
  stall[STORE] := nfull[STORE];
  nfull := next_nfull;
end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- lost_cycles counts the cycles in which the queue's head was not granted,
-- since the queue was last empty, saturating at two.

invariant "queue occupancy within nearly-full level plus two"
  forall r : requestor_t do queue[r].count <= NFULL_LEVEL + 2 end;

invariant "queue holds one entry more than its lost cycles"
  forall r : requestor_t do queue[r].count <= 1 + lost_cycles[r] | lost_cycles[r] = 2 end;

invariant "one lost cycle per queue never stalls"
  (forall r : requestor_t do lost_cycles[r] <= 1 end) ->
    forall r : requestor_t do !stall[r] end;

invariant "group accepted together"
  port[0].valid = port[1].valid & held[0].valid = held[1].valid;

invariant "marked request held exactly once"
  forall r : requestor_t do marks_held(r) = (watched = r ? 1 : 0) end;

cover "queue reaches nearly-full level plus two"
  exists r : requestor_t do queue[r].count = NFULL_LEVEL + 2 end;

cover "operand lead of nearly-full level plus two"
  queue[0].count = queue[1].count + NFULL_LEVEL + 2;

cover "operand B stalled with its own queue nearly empty"
  stall[1] & queue[1].count <= 1;

cover "request held while stalled"
  exists r : requestor_t do held[r].valid end;

cover "three heads in two sub-banks"
  heads_chosen() &
  forall r : requestor_t do queue[r].count > 0 end &
  queue[0].head_sub_bank != queue[1].head_sub_bank;

liveness "queues drain"
  forall r : requestor_t do
    !held[r].valid & !port[r].valid & queue[r].count = 0
  end;
