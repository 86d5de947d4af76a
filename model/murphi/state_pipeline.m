-- Sedge-IQM state pipeline and queue-state cache, cycle by cycle

const
  QUEUES: 2;
  BANKS: 2;
  SLOTS: 3;
  CACHE_ENTRIES: 3;
  -- One spare entry, for the operation issued in the cycle that sets the mark
  HIGH_WATER: 2;
  FIFO_DEPTH: 1;
  BALANCE_MIN: -1;
  BALANCE_MAX: 2;
  LENGTH_MAX: 1;
  CREDIT_LOW: -1;
  CREDIT_HIGH: 2;

  -- Scenario covers apply to this configuration only. The cache-pressure
  -- configuration has one slot and a mark of one entry, so it issues only into
  -- an empty cache, a charge can't merge and the ready FIFO never fills.
  SCENARIO_COVERS: true;

type
  queue_id: 0..QUEUES-1;
  bank_id: 0..BANKS-1;
  slot_id: scalarset(SLOTS);
  entry_id: scalarset(CACHE_ENTRIES);
  depth_t: 0..SLOTS;
  balance_t: BALANCE_MIN..BALANCE_MAX;
  sum_t: -16..16;
  length_t: 1..LENGTH_MAX;
  credit_t: CREDIT_LOW..CREDIT_HIGH;
  age_t: 0..CACHE_ENTRIES-1;
  fill_t: 0..CACHE_ENTRIES;
  fifo_index: 0..FIFO_DEPTH-1;
  fifo_count: 0..FIFO_DEPTH;
  position: 0..SLOTS-1;
  bank_mask: 0..(1 << BANKS) - 1;

  -- state entry and pointer entry of one queue, read and written together
  queue_row: record
    depth: depth_t;
    balance: balance_t;
    listed: boolean;
    paused: boolean;
    req_out: boolean;
    aged: boolean;
    head: slot_id;
    tail: slot_id;
  end;

  cache_line: record
    valid: boolean;
    tag: queue_id;
    row: queue_row;
    pinned: boolean;
    age: age_t;
  end;

  op_kind: enum { ENQ, DEQ, GRANT, PAUSE, RESUME, SCAN };

  operation: record
    kind: op_kind;
    queue: queue_id;
    slot: slot_id;
    length: length_t;
    credit: credit_t;
  end;

  update_stage: record
    valid: boolean;
    op: operation;
    hit: boolean;
    forward: boolean;
    entry: entry_id;
    sram: queue_row;
  end;

  charge_stage: record
    valid: boolean;
    queue: queue_id;
    slot: slot_id;
    popped_depth: depth_t;
    next: slot_id;
    length: length_t;
    entry: entry_id;
  end;

var
  -- design
  bank_row: array[queue_id] of queue_row;
  cache: array[entry_id] of cache_line;
  cache_fill: fill_t;
  high_water: boolean;
  update: update_stage;
  charge_wait: charge_stage;
  charge: charge_stage;
  slot_next: array[slot_id] of slot_id;
  slot_length: array[slot_id] of length_t;
  slot_free: array[slot_id] of boolean;
  ready: array[fifo_index] of queue_id;
  ready_count: fifo_count;

  -- remote scheduler
  request_pending: array[queue_id] of boolean;

  -- reference copy, updated atomically at each update and charge
  reference: array[queue_id] of queue_row;
  order: array[queue_id] of array[position] of slot_id;


-- Functions

function bank_of(queue: queue_id): bank_id;
begin
  return queue % BANKS;
end;

function saturate(value: sum_t): balance_t;
begin
  if value > BALANCE_MAX then
    return BALANCE_MAX;
  elsif value < BALANCE_MIN then
    return BALANCE_MIN;
  else
    return value;
  end;
end;

function masked(mask: bank_mask; bank: bank_id): boolean;
var rest: bank_mask;
begin
  rest := mask;
  for b: bank_id do
    if b < bank then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

-- whether some entry outside the given bank (or anywhere, with none given)
-- could retire, so that masking more banks can change anything
function retire_candidate_outside(issue: boolean; bank: bank_id): boolean;
begin
  return exists e: entry_id do
    cache[e].valid & !cache[e].pinned & !(issue & bank_of(cache[e].tag) = bank)
  end;
end;

function issue_mask(bank: bank_id; wide: boolean): bank_mask;
begin
  if wide then
    return (1 << BANKS) - 1;
  end;
  return 1 << bank;
end;

function eligible(row: queue_row): boolean;
begin
  return row.depth > 0 & row.balance > 0 & !row.paused;
end;

function same_slot(a: slot_id; b: slot_id): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function same_row(a: queue_row; b: queue_row): boolean;
begin
  return a.depth = b.depth & a.balance = b.balance & a.listed = b.listed
       & a.paused = b.paused & a.req_out = b.req_out & a.aged = b.aged
       & same_slot(a.head, b.head) & same_slot(a.tail, b.tail);
end;

function valid_entries(): fill_t;
var count: fill_t;
begin
  count := 0;
  for e: entry_id do
    if cache[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_uses(s: slot_id): 0..SLOTS + 4;
var uses: 0..SLOTS + 4;
begin
  uses := slot_free[s] ? 1 : 0;
  if update.valid then
    if update.op.kind = ENQ & update.op.slot = s then
      uses := uses + 1;
    end;
  end;
  if charge_wait.valid then
    if charge_wait.slot = s then
      uses := uses + 1;
    end;
  end;
  if charge.valid then
    if charge.slot = s then
      uses := uses + 1;
    end;
  end;
  for q: queue_id do
    for i: position do
      if i < reference[q].depth then
        if order[q][i] = s then
          uses := uses + 1;
        end;
      end;
    end;
  end;
  return uses;
end;

function queued_in_fifo(queue: queue_id): 0..FIFO_DEPTH;
var count: 0..FIFO_DEPTH;
begin
  count := 0;
  for i: fifo_index do
    if i < ready_count then
      if ready[i] = queue then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function dequeue_in_flight(queue: queue_id): 0..3;
var count: 0..3;
begin
  count := 0;
  if update.valid then
    if update.op.kind = DEQ & update.op.queue = queue then
      count := count + 1;
    end;
  end;
  if charge_wait.valid then
    if charge_wait.queue = queue then
      count := count + 1;
    end;
  end;
  if charge.valid then
    if charge.queue = queue then
      count := count + 1;
    end;
  end;
  return count;
end;


-- Queue rules, shared by the design and the reference

procedure list_if_eligible(var row: queue_row; room: boolean; var push: boolean);
begin
  cover "listing refused by a full ready FIFO"
    !SCENARIO_COVERS | (eligible(row) & !row.listed & !room);
  if eligible(row) & !row.listed & room then
    row.listed := true;
    push := true;
  end;
end;

procedure request_if_needed(var row: queue_row; var request: boolean);
begin
  if row.depth > 0 & row.balance <= 0 & !row.req_out then
    row.req_out := true;
    request := true;
  end;
end;

procedure scan_request(var row: queue_row; var request: boolean);
begin
  if row.req_out then
    if row.aged then
      row.aged := false;
      request := true;
    else
      row.aged := true;
    end;
  end;
end;

procedure apply_op(var row: queue_row; op: operation; room: boolean;
                   var push: boolean; var request: boolean; var send: boolean);
begin
  switch op.kind
  case ENQ:
    if row.depth = 0 then
      row.head := op.slot;
    end;
    row.tail := op.slot;
    row.depth := row.depth + 1;
    list_if_eligible(row, room, push);
    request_if_needed(row, request);

  case DEQ:
    if eligible(row) then
      row.depth := row.depth - 1;
      send := true;
      -- the popped slot travels with the charge, so an empty queue keeps no pointers
      if row.depth = 0 then
        undefine row.head;
        undefine row.tail;
      end;
    else
      row.listed := false;
    end;

  case GRANT:
    row.req_out := false;
    row.aged := false;
    row.balance := saturate(row.balance + op.credit);
    list_if_eligible(row, room, push);
    request_if_needed(row, request);

  case PAUSE:
    row.paused := true;

  case RESUME:
    row.paused := false;
    list_if_eligible(row, room, push);
    request_if_needed(row, request);

  case SCAN:
    scan_request(row, request);
    list_if_eligible(row, room, push);
    request_if_needed(row, request);
  end;
end;

procedure apply_charge(var row: queue_row; c: charge_stage; room: boolean;
                       var push: boolean; var request: boolean);
begin
  row.balance := saturate(row.balance - c.length);
  if c.popped_depth > 1 then
    row.head := c.next;
  end;
  row.listed := false;
  list_if_eligible(row, room, push);
  request_if_needed(row, request);
end;

-- Update and charge of one queue in the same cycle, as the update stage
-- computes it: one three-input balance add and one listing decision.
procedure apply_merged(var row: queue_row; op: operation; c: charge_stage; room: boolean;
                       var push: boolean; var request: boolean);
var credit: sum_t;
begin
  credit := 0;
  switch op.kind
  case ENQ:
    if row.depth = 0 then
      row.head := op.slot;
    elsif c.popped_depth > 1 then
      row.head := c.next;
    end;
    row.tail := op.slot;
    row.depth := row.depth + 1;

  case GRANT:
    row.req_out := false;
    row.aged := false;
    credit := op.credit;

  case PAUSE:
    row.paused := true;

  case RESUME:
    row.paused := false;

  case SCAN:
    scan_request(row, request);
  end;

  if op.kind != ENQ & c.popped_depth > 1 then
    row.head := c.next;
  end;
  -- The credit saturates before the length is taken off, as it would a cycle
  -- before the charge.
  row.balance := saturate(saturate(row.balance + credit) - c.length);
  row.listed := false;
  list_if_eligible(row, room, push);
  request_if_needed(row, request);
end;


-- Ready FIFO

procedure push_ready(queue: queue_id);
begin
  ready[ready_count] := queue;
  ready_count := ready_count + 1;
end;

procedure pop_ready();
begin
  for i: fifo_index do
    if i + 1 < ready_count then
      ready[i] := ready[i + 1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready[ready_count];
end;


-- Checks on a queue that a cycle touched

procedure check_queue(queue: queue_id);
var
  row: queue_row;
  entries: 0..CACHE_ENTRIES;
  pending: boolean;
  pinned: boolean;
  fifo_and_flight: 0..4;
begin
  pinned := false;
  pending := false;
  if charge_wait.valid then
    pending := charge_wait.queue = queue;
  end;
  if charge.valid & !pending then
    pending := charge.queue = queue;
  end;

  -- data
  entries := 0;
  row := bank_row[queue];
  for e: entry_id do
    if cache[e].valid & cache[e].tag = queue then
      entries := entries + 1;
      row := cache[e].row;
      pinned := cache[e].pinned;
    end;
  end;
  assert entries <= 1 & pinned = pending & (entries = 0 | isundefined(bank_row[queue].depth))
         "cache holds the queue wrongly (two entries, a wrong pin or a live bank row)";
  assert same_row(row, reference[queue]) "cache and banks differ from the reference";

  -- listing
  fifo_and_flight := queued_in_fifo(queue) + dequeue_in_flight(queue);
  assert fifo_and_flight = (reference[queue].listed ? 1 : 0)
         "listed flag disagrees with the ready FIFO and the dequeues in flight";
end;


-- One core clock cycle with the given operation issued (or none)

procedure cycle(issue: boolean; op: operation; mask: bank_mask);
var
  issued: update_stage;
  popped: charge_stage;
  copy: queue_row;
  row: queue_row;
  update_entry: entry_id;
  allocated: boolean;
  merged: boolean;
  room: boolean;
  push: boolean;
  request: boolean;
  send: boolean;
  reference_push: boolean;
  reference_request: boolean;
  reference_send: boolean;
  fill: fill_t;
  retire_entry: entry_id;
  retire_found: boolean;
  candidate: boolean;
  queue: queue_id;
  touched: array[queue_id] of boolean;
begin
  for q: queue_id do
    touched[q] := false;
  end;
  undefine issued;
  issued.valid := false;
  undefine popped;
  popped.valid := false;
  allocated := false;
  merged := false;
  fill := cache_fill;

  -- Issue: tag compare and bank read
  if issue then
    issued.valid := true;
    issued.op := op;
    issued.hit := false;
    issued.forward := false;
    for e: entry_id do
      if cache[e].valid & cache[e].tag = op.queue then
        issued.hit := true;
        issued.entry := e;
      end;
    end;
    issued.sram := bank_row[op.queue];
    touched[op.queue] := true;

    switch op.kind
    case ENQ:
      slot_free[op.slot] := false;
      slot_length[op.slot] := op.length;
    case DEQ:
      pop_ready();
    case GRANT:
      request_pending[op.queue] := false;
    else
    end;
  end;

  -- Update: select the newest copy
  if update.valid then
    queue := update.op.queue;
    touched[queue] := true;
    if update.hit | update.forward then
      update_entry := update.entry;
      assert cache[update_entry].valid & cache[update_entry].tag = queue "update entry lost";
      copy := cache[update_entry].row;
    else
      copy := update.sram;
      for e: entry_id do
        if !allocated & !cache[e].valid then
          update_entry := e;
          allocated := true;
        end;
      end;
      if !allocated then
        error "cache full at an update miss";
      end;
    end;
    assert same_row(copy, reference[queue]) "update read a stale copy";
    cover "update takes the entry forwarded by the previous update" update.forward;
    if charge.valid then
      merged := charge.queue = queue;
    end;
  end;

  -- Charge alone
  if charge.valid then
    touched[charge.queue] := true;
  end;
  if charge.valid & !merged then
    row := cache[charge.entry].row;
    room := ready_count < FIFO_DEPTH;
    push := false;
    request := false;
    apply_charge(row, charge, room, push, request);
    reference_push := false;
    reference_request := false;
    apply_charge(reference[charge.queue], charge, room, reference_push, reference_request);
    cache[charge.entry].row := row;
    cache[charge.entry].pinned := false;
    if push then
      push_ready(charge.queue);
    end;
    if request then
      request_pending[charge.queue] := true;
    end;
  end;

  -- Update: compute and write the cache entry
  if update.valid then
    row := copy;
    room := ready_count < FIFO_DEPTH;
    push := false;
    request := false;
    send := false;
    reference_push := false;
    reference_request := false;
    reference_send := false;

    cover "grant merged with a charge" !SCENARIO_COVERS | (merged & update.op.kind = GRANT);
    cover "grant saturates in the charge cycle"
      !SCENARIO_COVERS | (merged & update.op.kind = GRANT & copy.balance + update.op.credit > BALANCE_MAX);
    cover "enqueue into an emptied queue in its charge cycle"
      !SCENARIO_COVERS | (merged & update.op.kind = ENQ & copy.depth = 0);
    cover "pause merged with a charge" !SCENARIO_COVERS | (merged & update.op.kind = PAUSE);
    cover "scan merged with a charge" !SCENARIO_COVERS | (merged & update.op.kind = SCAN);
    if merged then
      apply_merged(row, update.op, charge, room, push, request);
      apply_op(reference[queue], update.op, room, reference_push, reference_request, reference_send);
      room := ready_count + (reference_push ? 1 : 0) < FIFO_DEPTH;
      apply_charge(reference[queue], charge, room, reference_push, reference_request);
      assert push = reference_push & request = reference_request "merged update differs from update then charge";
    else
      cover "enqueue into an emptied queue before its charge"
        !SCENARIO_COVERS | (update.op.kind = ENQ & copy.depth = 0
                            & charge_wait.valid & charge_wait.queue = queue);
      cover "dequeue finds its listed queue paused" update.op.kind = DEQ & copy.paused;
      cover "dequeue finds its listed queue without credit"
        update.op.kind = DEQ & copy.depth > 0 & copy.balance <= 0;
      cover "scan sends a request again" update.op.kind = SCAN & copy.req_out & copy.aged;
      apply_op(row, update.op, room, push, request, send);
      apply_op(reference[queue], update.op, room, reference_push, reference_request, reference_send);
    end;

    -- link the new slot behind the tail
    if update.op.kind = ENQ then
      if copy.depth > 0 then
        slot_next[copy.tail] := update.op.slot;
      end;
      undefine slot_next[update.op.slot];
      order[queue][copy.depth] := update.op.slot;
    end;

    -- dequeue sends the head and starts its descriptor read
    if send then
      assert copy.depth > 0 & copy.balance > 0 & !copy.paused "descriptor sent from a queue that may not send";
      assert !isundefined(copy.head) & order[queue][0] = copy.head "descriptor out of order";
      for i: position do
        if i + 1 < copy.depth then
          order[queue][i] := order[queue][i + 1];
        end;
      end;
      undefine order[queue][copy.depth - 1];
      popped.valid := true;
      popped.queue := queue;
      popped.slot := copy.head;
      popped.popped_depth := copy.depth;
      if !isundefined(slot_next[copy.head]) then
        popped.next := slot_next[copy.head];
      end;
      popped.length := slot_length[copy.head];
      popped.entry := update_entry;
    end;

    if allocated then
      cache[update_entry].valid := true;
      cache[update_entry].tag := queue;
      cache[update_entry].pinned := false;
      cache[update_entry].age := fill;
      cache_fill := cache_fill + 1;
      undefine bank_row[queue];
    end;
    cache[update_entry].row := row;
    if send then
      cache[update_entry].pinned := true;
    end;
    if merged then
      cache[update_entry].pinned := false;
    end;

    if push then
      push_ready(queue);
    end;
    if request then
      request_pending[queue] := true;
    end;
  end;

  -- Charge frees its slot
  if charge.valid then
    slot_free[charge.slot] := true;
    undefine slot_next[charge.slot];
    undefine slot_length[charge.slot];
  end;

  -- Retire the oldest entry that may go back to its bank
  retire_found := false;
  for e: entry_id do
    candidate := cache[e].valid & !cache[e].pinned;
    if candidate & update.valid then
      candidate := e != update_entry;
    end;
    if candidate & charge.valid then
      candidate := e != charge.entry;
    end;
    if candidate then
      cover "retire held off by the bank read at I"
        !SCENARIO_COVERS | (issue & bank_of(cache[e].tag) = bank_of(op.queue));
      cover "retire held off by a masked bank that is not read"
        !SCENARIO_COVERS | (masked(mask, bank_of(cache[e].tag))
                            & !(issue & bank_of(cache[e].tag) = bank_of(op.queue)));
      candidate := !masked(mask, bank_of(cache[e].tag));
    end;
    if candidate then
      if !retire_found then
        retire_entry := e;
        retire_found := true;
      elsif cache[e].age < cache[retire_entry].age then
        retire_entry := e;
      end;
    end;
  end;
  if retire_found then
    touched[cache[retire_entry].tag] := true;
    bank_row[cache[retire_entry].tag] := cache[retire_entry].row;
    for e: entry_id do
      if cache[e].valid & cache[e].age > cache[retire_entry].age then
        cache[e].age := cache[e].age - 1;
      end;
    end;
    undefine cache[retire_entry];
    cache[retire_entry].valid := false;
    cache_fill := cache_fill - 1;
  end;

  -- Forward the entry that this update allocated to the next one
  if issue & update.valid then
    if allocated & op.queue = queue then
      issued.forward := true;
      issued.entry := update_entry;
    end;
  end;

  charge := charge_wait;
  charge_wait := popped;
  update := issued;
  assert cache_fill = valid_entries() "cache fill count wrong";

  -- Mark register, from the count after this cycle
  high_water := cache_fill >= HIGH_WATER;

  for q: queue_id do
    if touched[q] then
      check_queue(q);
    end;
  end;
end;


-- Start after initialization

startstate "initialized"
begin
  for q: queue_id do
    bank_row[q].depth := 0;
    bank_row[q].balance := 0;
    bank_row[q].listed := false;
    bank_row[q].paused := false;
    bank_row[q].req_out := false;
    bank_row[q].aged := false;
    undefine bank_row[q].head;
    undefine bank_row[q].tail;
    reference[q] := bank_row[q];
    undefine order[q];
    request_pending[q] := false;
  end;
  for e: entry_id do
    undefine cache[e];
    cache[e].valid := false;
  end;
  cache_fill := 0;
  high_water := false;
  undefine update;
  update.valid := false;
  undefine charge_wait;
  charge_wait.valid := false;
  undefine charge;
  charge.valid := false;
  for s: slot_id do
    undefine slot_next[s];
    undefine slot_length[s];
    slot_free[s] := true;
  end;
  undefine ready;
  ready_count := 0;
end;


-- Issue rules, one per cycle

-- Retirement skips the banks in a mask of every bank that could be read at I.
-- The mask holds the issued operation's bank, and may hold every bank (wide).
-- In an idle cycle it may hold any banks, and it is empty in a cycle that
-- cannot issue.

ruleset m: bank_mask do
  rule "idle cycle"
    m = 0 | (!high_water & retire_candidate_outside(false, 0))
  ==>
  var op: operation;
  begin
    cover "slot left empty at the high-water mark" high_water;
    undefine op;
    cycle(false, op, m);
  end;
end;

-- Free slots are interchangeable (slot_id is a scalarset), so taking the
-- first one loses no behaviour.
ruleset q: queue_id; l: length_t; wide: boolean do
  rule "enqueue"
    !high_water & (!wide | retire_candidate_outside(true, bank_of(q)))
    & exists s: slot_id do slot_free[s] end
  ==>
  var
    op: operation;
    found: boolean;
  begin
    undefine op;
    op.kind := ENQ;
    op.queue := q;
    op.length := l;
    found := false;
    for s: slot_id do
      if !found & slot_free[s] then
        op.slot := s;
        found := true;
      end;
    end;
    cycle(true, op, issue_mask(bank_of(q), wide));
  end;
end;

ruleset wide: boolean do
  rule "dequeue"
    !high_water & ready_count > 0
    & (!wide | retire_candidate_outside(true, bank_of(ready[0])))
  ==>
  var op: operation;
  begin
    undefine op;
    op.kind := DEQ;
    op.queue := ready[0];
    cycle(true, op, issue_mask(bank_of(ready[0]), wide));
  end;
end;

ruleset q: queue_id; c: credit_t; wide: boolean do
  rule "grant"
    !high_water & (!wide | retire_candidate_outside(true, bank_of(q)))
    & request_pending[q]
    & (c = CREDIT_LOW | c = CREDIT_HIGH)
  ==>
  var op: operation;
  begin
    undefine op;
    op.kind := GRANT;
    op.queue := q;
    op.credit := c;
    cycle(true, op, issue_mask(bank_of(q), wide));
  end;
end;

-- A scan issues only while the ready FIFO has room.
ruleset q: queue_id; k: op_kind; wide: boolean do
  rule "flow control or scan"
    !high_water & (!wide | retire_candidate_outside(true, bank_of(q)))
    & (k = PAUSE | k = RESUME | (k = SCAN & ready_count < FIFO_DEPTH))
  ==>
  var op: operation;
  begin
    undefine op;
    op.kind := k;
    op.queue := q;
    cycle(true, op, issue_mask(bank_of(q), wide));
  end;
end;

-- A grant dropped on the link (CRC error, lane reset, link FIFO overflow)
ruleset q: queue_id do
  rule "grant lost"
    request_pending[q]
  ==>
  begin
    request_pending[q] := false;
    cover "grant lost while the queue waits for it" reference[q].depth > 0;
  end;
end;


-- Requests

invariant "non-empty queue without credit has a request outstanding"
  forall q: queue_id do
    !(reference[q].depth > 0 & reference[q].balance <= 0 & !reference[q].req_out)
  end;

-- Ownership

invariant "every slot free, enqueuing, queued once or in flight"
  forall s: slot_id do slot_uses(s) = 1 end;

-- Progress

-- From every state each queue can still send, or it is empty.
ruleset q: queue_id do
  liveness "queue can send or is empty"
    reference[q].depth = 0 | (charge_wait.valid & charge_wait.queue = q)
    | (charge.valid & charge.queue = q);
end;
