-- ----------------------------------------------------------------------------
-- linker_pipeline.m : controller, token queue and bank pipeline of the linker
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  -- With the envelope set, segments come at most every four cycles, each
  -- carries at most one merge or one close, the finisher is always ready and
  -- the walker never keeps the controller waiting. Segments overlap and close
  -- only objects of the previous revolution, which are open at the start, and
  -- never used IDs remain for every allocation. No token may then be lost.
  ENVELOPE       : false;
  SEGMENT_GAP    : 4;
  OLD_OBJECTS    : 2;

  SEGMENTS       : 4;
  IDS            : ENVELOPE ? OLD_OBJECTS + SEGMENTS : 3;
  QUEUE_ENTRIES  : ENVELOPE ? 4 : 2;
  CLOSE_ENTRIES  : 2;
  QUARANTINE     : 1;
  MAX_ROOTS      : 3;

  SLOT_STAGE     : 1;
  ANCHOR_STAGE   : 2;
  RECORD_STAGE   : 2;
  RELEASE_STAGE  : 2;
  FIRST_PRODUCT  : 3;
  SECOND_PRODUCT : 6;
  ADD_STAGE      : 7;
  WRITE_STAGE    : 9;

  -- Each switch set to false removes one rule of the controller or the
  -- pipeline, and each removal must give a counterexample.
  HOLD_OWN_ROOT      : true;
  HOLD_ABSORBED_ROOT : true;
  HOLD_CLOSE_READ    : true;
  HOLD_PORT          : true;
  SPACE_DATAPATH     : true;
  LINK_AT_ISSUE      : true;
  FORWARD_ANCHOR     : true;
  CLAIM_SLOT         : true;
  ONE_CLOSE_READ     : true;
  KEEP_CLOSE_ID      : true;
  ALLOC_AFTER_CLOSE  : true;
  JOIN_CLEAR         : true;
  CANCEL_SUPERSEDED  : true;

type
  object_id      : 0..IDS-1;
  segment_number : 1..SEGMENTS;
  payload_value  : 0..SEGMENTS;
  anchor_value   : 0..SEGMENTS+OLD_OBJECTS;
  slot_number    : 0..QUEUE_ENTRIES-1;
  queue_level    : 0..QUEUE_ENTRIES;
  close_level    : 0..CLOSE_ENTRIES;
  stage          : 0..WRITE_STAGE;
  root_count     : 0..MAX_ROOTS;
  segment_set    : array [segment_number] of boolean;

  -- Anchor 0 is the content of a bank word that was never written, and a
  -- payload of 0 is a slot that the queue overwrote.
  bank_word : record
    anchor : anchor_value;
    sum    : segment_set;
    bad    : boolean;
  end;

  token : record
    number : segment_number;
    join   : boolean;
    ids    : 0..2;
    first  : object_id;
    second : object_id;
    slot   : slot_number;
  end;

  operation_kind : enum { allocate, update, merge, close_read };

  operation : record
    valid   : boolean;
    kind    : operation_kind;
    target  : object_id;
    source  : object_id;
    slot    : slot_number;
    forward : boolean;
    writes  : boolean;
    clash   : boolean;
    number  : payload_value;
    own     : bank_word;
    anchor  : anchor_value;
  end;

  controller_state : enum { idle, allocating, updating, storing, merging };

  owner_state : enum { free, live, absorbed, orphan, closing };

  -- A check made at an event records its fault here for the invariants
  fault_kind : enum { no_fault, taken_not_free, operation_not_live, record_wrong,
                      record_order, record_lost };

var
  -- Tables
  bank          : array [object_id] of bank_word;
  link          : array [object_id] of object_id;

  -- Free IDs: never used ones, the stack and the quarantine of closed IDs
  fresh_next    : 0..IDS;
  stack         : array [0..IDS-1] of object_id;
  stack_count   : 0..IDS;
  quarantine    : array [0..QUARANTINE-1] of object_id;
  quarantine_count : 0..QUARANTINE;

  -- Token queue: angle entries in a shift register, payload in slots
  queue         : array [0..QUEUE_ENTRIES-1] of token;
  queue_count   : queue_level;
  payload       : array [slot_number] of payload_value;
  queued        : array [slot_number] of boolean;
  claimed       : array [slot_number] of boolean;
  write_slot    : slot_number;
  flags_fresh   : boolean;

  -- Controller
  state         : controller_state;
  survivor      : object_id;
  absorbed_ids  : array [0..MAX_ROOTS-2] of object_id;
  merge_count   : 0..MAX_ROOTS-1;
  merge_index   : 0..MAX_ROOTS-1;
  hazard_id     : object_id;
  datapath_last : boolean;
  last_op_valid : boolean;
  last_op       : object_id;
  join_valid    : boolean;
  join_id       : object_id;

  -- Bank pipeline
  pipe          : array [stage] of operation;
  last_anchor   : anchor_value;
  result        : bank_word;

  -- Close path
  close_queue   : array [0..CLOSE_ENTRIES-1] of object_id;
  close_count   : close_level;
  close_inflight : 0..CLOSE_ENTRIES+1;
  hold_valid    : boolean;
  spare_valid   : boolean;

  -- Segment source
  arriving      : boolean;
  incoming      : token;
  next_number   : 1..SEGMENTS+1;
  gap           : 0..SEGMENT_GAP;
  close_credit  : boolean;
  lost          : boolean;

  -- Reference objects, updated in issue order
  owner         : array [object_id] of owner_state;
  merged_into   : array [object_id] of object_id;
  expected      : array [object_id] of bank_word;
  stored_before : array [object_id] of boolean;
  fault         : fault_kind;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function empty_set() : segment_set;
var s : segment_set;
begin
  for n : segment_number do
    s[n] := false;
  end;
  return s;
end;

function overlap(a : segment_set; b : segment_set) : boolean;
begin
  return exists n : segment_number do a[n] & b[n] end;
end;

function join_sets(a : segment_set; b : segment_set) : segment_set;
var s : segment_set;
begin
  for n : segment_number do
    s[n] := a[n] | b[n];
  end;
  return s;
end;

function lookup(id : object_id) : object_id;
var r : object_id;
begin
  r := id;
  for i : 1..IDS-1 do
    r := link[r];
  end;
  return r;
end;

function true_root(id : object_id) : object_id;
var r : object_id;
begin
  r := id;
  for i : 1..IDS-1 do
    if owner[r] = absorbed | owner[r] = orphan then
      r := merged_into[r];
    endif;
  end;
  return r;
end;

function referenceable(id : object_id) : boolean;
begin
  return (owner[id] = live | owner[id] = absorbed) & (ENVELOPE -> stored_before[id]);
end;

function in_stack(id : object_id) : boolean;
begin
  return exists i : 0..IDS-1 do i < stack_count & stack[i] = id end;
end;

function in_quarantine(id : object_id) : boolean;
begin
  return exists i : 0..QUARANTINE-1 do i < quarantine_count & quarantine[i] = id end;
end;

function in_close_queue(id : object_id) : boolean;
begin
  return exists i : 0..CLOSE_ENTRIES-1 do i < close_count & close_queue[i] = id end;
end;

function free_count() : 0..IDS;
begin
  return IDS - fresh_next + stack_count + quarantine_count;
end;

function datapath(op : operation) : boolean;
begin
  return op.valid & op.kind != close_read;
end;

function queue_refers_to(id : object_id) : boolean;
begin
  return exists i : 0..QUEUE_ENTRIES-1 do
    i < queue_count
    & (queue[i].ids >= 1 & true_root(queue[i].first) = id
       | queue[i].ids = 2 & true_root(queue[i].second) = id)
  end
  | arriving
    & (incoming.ids >= 1 & true_root(incoming.first) = id
       | incoming.ids = 2 & true_root(incoming.second) = id);
end;

function queue_holds(id : object_id) : boolean;
begin
  return exists i : 0..QUEUE_ENTRIES-1 do
    i < queue_count
    & (queue[i].ids >= 1 & queue[i].first = id | queue[i].ids = 2 & queue[i].second = id)
  end
  | arriving & (incoming.ids >= 1 & incoming.first = id | incoming.ids = 2 & incoming.second = id);
end;

function pipe_holds(id : object_id) : boolean;
begin
  return (exists a : stage do pipe[a].valid & pipe[a].target = id end)
         | pipe[0].valid & pipe[0].kind = merge & pipe[0].source = id
         | (state = updating | state = storing | state = merging) & (survivor = id | exists k : 0..MAX_ROOTS-2 do
                                              k < merge_count & absorbed_ids[k] = id end);
end;

function pipe_empty() : boolean;
begin
  return forall a : stage do !pipe[a].valid end;
end;

function quiet() : boolean;
begin
  return queue_count = 0 & !arriving & state = idle & pipe_empty() & close_count = 0
         & close_inflight = 0 & !hold_valid & !spare_valid;
end;

procedure check(condition : boolean; kind : fault_kind);
begin
  if !condition & fault = no_fault then
    fault := kind;
  endif;
end;

procedure orphan_absorbed(id : object_id);
begin
  for o : object_id do
    if owner[o] = absorbed & true_root(o) = id then
      owner[o] := orphan;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Free IDs
-- ----------------------------------------------------------------------------

procedure push_stack(id : object_id);
begin
  for i := IDS-1 to 1 by -1 do
    if i - 1 < stack_count then
      stack[i] := stack[i-1];
    endif;
  end;
  stack[0] := id;
  stack_count := stack_count + 1;
  for i := stack_count to IDS-1 do
    undefine stack[i];
  end;
end;

procedure shift_quarantine();
var i : 0..QUARANTINE;
begin
  i := 1;
  while i < quarantine_count do
    quarantine[i-1] := quarantine[i];
    i := i + 1;
  end;
end;

-- A closed ID waits in the quarantine and leaves it for the stack top once a
-- later closed ID needs the room.
procedure release_closed(id : object_id);
begin
  if quarantine_count = QUARANTINE then
    push_stack(quarantine[0]);
    shift_quarantine();
    quarantine[QUARANTINE-1] := id;
  else
    quarantine[quarantine_count] := id;
    quarantine_count := quarantine_count + 1;
  endif;
end;

function next_free() : object_id;
begin
  if fresh_next < IDS then
    return fresh_next;
  elsif stack_count > 0 then
    return stack[0];
  endif;
  return quarantine[0];
end;

procedure take_free();
begin
  if fresh_next < IDS then
    fresh_next := fresh_next + 1;
  elsif stack_count > 0 then
    for i := 0 to IDS-2 do
      if i + 1 < stack_count then
        stack[i] := stack[i+1];
      endif;
    end;
    stack_count := stack_count - 1;
    for i := stack_count to IDS-1 do
      undefine stack[i];
    end;
  else
    shift_quarantine();
    quarantine_count := quarantine_count - 1;
    undefine quarantine[quarantine_count];
  endif;
end;

-- ----------------------------------------------------------------------------
-- Hazard checks on the state before the edge
-- ----------------------------------------------------------------------------

-- The operations at ages 0 to 8 have writes that a read of the next cycle
-- would not see.
function busy(id : object_id) : boolean;
begin
  return exists a : 0..WRITE_STAGE-1 do datapath(pipe[a]) & pipe[a].target = id end;
end;

function write_next() : boolean;
begin
  return datapath(pipe[WRITE_STAGE-1]) & pipe[WRITE_STAGE-1].writes;
end;

function port_held() : boolean;
begin
  return HOLD_PORT & write_next();
end;

function spacing_held() : boolean;
begin
  return SPACE_DATAPATH & datapath_last;
end;

function forwards(id : object_id) : boolean;
begin
  return last_op_valid & last_op = id;
end;

function update_ready() : boolean;
begin
  return !port_held() & !spacing_held()
         & (forwards(hazard_id) | !(HOLD_OWN_ROOT & busy(hazard_id)));
end;

function merge_ready() : boolean;
begin
  return !port_held() & !spacing_held() & !(HOLD_ABSORBED_ROOT & busy(hazard_id));
end;

function alloc_ready() : boolean;
begin
  return free_count() > 0 & !spacing_held()
         & !(ALLOC_AFTER_CLOSE & in_close_queue(next_free()));
end;

function head_token_ready() : boolean;
begin
  return state = idle & flags_fresh & queue_count > 0;
end;

-- Roots of the head in candidate order: the join object, then the roots of
-- the overlapped entries, each taken once.
function head_root(position : 0..MAX_ROOTS-1) : object_id;
var r : object_id;
var n : 0..MAX_ROOTS;
begin
  n := 0;
  alias t : queue[0] do
    if t.join & join_valid then
      if n = position then return join_id; endif;
      n := n + 1;
    endif;
    if t.ids >= 1 then
      r := lookup(t.first);
      if !(t.join & join_valid & join_id = r) then
        if n = position then return r; endif;
        n := n + 1;
      endif;
    endif;
    if t.ids = 2 then
      r := lookup(t.second);
      if !(t.join & join_valid & join_id = r) & r != lookup(t.first) then
        if n = position then return r; endif;
        n := n + 1;
      endif;
    endif;
  end;
  return 0;
end;

function head_roots() : root_count;
var n : root_count;
var r : object_id;
begin
  n := 0;
  alias t : queue[0] do
    if t.join & join_valid then
      n := n + 1;
    endif;
    if t.ids >= 1 then
      r := lookup(t.first);
      if !(t.join & join_valid & join_id = r) then
        n := n + 1;
      endif;
    endif;
    if t.ids = 2 then
      r := lookup(t.second);
      if !(t.join & join_valid & join_id = r) & r != lookup(t.first) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Close path on the state before the edge
-- ----------------------------------------------------------------------------

function close_valid() : boolean;
begin
  return pipe[RECORD_STAGE].valid & pipe[RECORD_STAGE].kind = close_read;
end;

function close_accept(ready : boolean) : boolean;
begin
  return close_valid() & (!spare_valid | ready);
end;

function close_head(ready : boolean) : 0..CLOSE_ENTRIES-1;
begin
  if close_accept(ready) & KEEP_CLOSE_ID then
    return 1;
  endif;
  return 0;
end;

function close_pending(ready : boolean) : boolean;
begin
  if close_accept(ready) & KEEP_CLOSE_ID then
    return close_count > 1;
  endif;
  return close_count > 0;
end;

function close_issue_ready(ready : boolean) : boolean;
begin
  return close_pending(ready)
         & !(ONE_CLOSE_READ & close_inflight != (close_valid() ? 1 : 0))
         & !(HOLD_CLOSE_READ & busy(close_queue[close_head(ready)]))
         & !port_held();
end;

procedure shift_close_queue();
var i : 0..CLOSE_ENTRIES;
begin
  i := 1;
  while i < close_count do
    close_queue[i-1] := close_queue[i];
    i := i + 1;
  end;
  close_count := close_count - 1;
  undefine close_queue[close_count];
end;

-- ----------------------------------------------------------------------------
-- Controller step
-- ----------------------------------------------------------------------------

-- Each action returns the operation that it requests, if any.
procedure issue_allocation(var op : operation);
var id : object_id;
begin
  id := next_free();
  check(owner[id] = free, taken_not_free);
  take_free();
  op.valid := true;
  op.kind := allocate;
  op.target := id;
  undefine op.source;
  op.slot := queue[0].slot;
  link[id] := id;
  owner[id] := live;
  expected[id].anchor := queue[0].number;
  expected[id].sum := empty_set();
  expected[id].sum[queue[0].number] := true;
  expected[id].bad := false;
  join_valid := true;
  join_id := id;
end;

procedure issue_update(var op : operation);
begin
  check(owner[survivor] = live, operation_not_live);
  op.valid := true;
  op.kind := update;
  op.target := survivor;
  op.source := survivor;
  op.slot := queue[0].slot;
  expected[survivor].sum[queue[0].number] := true;
end;

procedure issue_merge(var op : operation);
var a : object_id;
begin
  a := absorbed_ids[merge_index];
  check(owner[survivor] = live & owner[a] = live, operation_not_live);
  op.valid := true;
  op.kind := merge;
  op.target := survivor;
  op.source := a;
  undefine op.slot;
  expected[survivor].sum := join_sets(expected[survivor].sum, expected[a].sum);
  owner[a] := absorbed;
  merged_into[a] := survivor;
  undefine expected[a];
  if LINK_AT_ISSUE then
    link[a] := survivor;
  endif;
end;

procedure pop_queue();
begin
  queued[queue[0].slot] := false;
  for i := 0 to QUEUE_ENTRIES-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_ENTRIES-1];
  queue_count := queue_count - 1;
end;

procedure decide();
var n : root_count;
begin
  n := head_roots();
  for k : 0..MAX_ROOTS-1 do
    if k < n then
      check(owner[head_root(k)] = live, operation_not_live);
    endif;
  end;
  if n = 0 then
    state := allocating;
  else
    survivor := head_root(0);
    hazard_id := head_root(0);
    merge_count := n - 1;
    merge_index := 0;
    for k : 0..MAX_ROOTS-2 do
      if k + 1 < n then
        absorbed_ids[k] := head_root(k + 1);
      else
        undefine absorbed_ids[k];
      endif;
    end;
    state := updating;
  endif;
end;

procedure finish_segment();
begin
  state := idle;
  undefine survivor;
  undefine absorbed_ids;
  undefine hazard_id;
  merge_count := 0;
  merge_index := 0;
end;

procedure close_object(id : object_id);
begin
  orphan_absorbed(id);
  release_closed(id);
  if JOIN_CLEAR & join_valid & join_id = id then
    join_valid := false;
    undefine join_id;
  endif;
  if close_count = CLOSE_ENTRIES then
    owner[id] := free;
    undefine expected[id];
    stored_before[id] := false;
    lost := true;
  else
    owner[id] := closing;
    close_queue[close_count] := id;
    close_count := close_count + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- action 0 lets the controller wait, 1 takes its step, 2 closes the object
-- given by id in a resolve step; ready is the finisher's input.
procedure clock(action : 0..2; id : object_id; ready : boolean);
var op : operation;
var close_op : operation;
var control_issue : boolean;
var control_kind : operation_kind;
var accept : boolean;
var valid_now : boolean;
var issue_close : boolean;
var close_ready : boolean;
var close_target : object_id;
var done : boolean;
var popped : boolean;
var pushed : boolean;
var full : boolean;
var write_now : boolean;
var word : bank_word;
begin
  undefine op;
  op.valid := false;
  undefine close_op;
  close_op.valid := false;
  done := false;
  popped := false;

  -- Close path on the state before the edge
  valid_now := close_valid();
  accept := close_accept(ready);
  close_ready := close_issue_ready(ready);
  if close_ready then
    close_target := close_queue[close_head(ready)];
  endif;

  -- Controller on the state before the edge
  switch state
  case idle:
    if action = 2 then
      close_object(id);
    elsif action = 1 & head_token_ready() then
      decide();
    endif;
  case allocating:
    if free_count() = 0 then
      join_valid := false;
      undefine join_id;
      done := true;
    elsif alloc_ready() then
      issue_allocation(op);
      done := true;
    endif;
  case updating:
    if update_ready() then
      issue_update(op);
      if merge_count = 0 then
        join_valid := true;
        join_id := survivor;
        done := true;
      else
        hazard_id := absorbed_ids[0];
        state := storing;
      endif;
    endif;
  case storing:
    join_valid := true;
    join_id := survivor;
    state := merging;
  case merging:
    if merge_ready() then
      issue_merge(op);
      if merge_index + 1 = merge_count then
        done := true;
      else
        merge_index := merge_index + 1;
        hazard_id := absorbed_ids[merge_index];
      endif;
    endif;
  endswitch;
  control_issue := op.valid;
  if control_issue then
    control_kind := op.kind;
  endif;

  -- A close read takes a cycle in which the controller requests nothing
  issue_close := !control_issue & close_ready;
  if issue_close then
    close_op.valid := true;
    close_op.kind := close_read;
    close_op.target := close_target;
    close_op.source := close_op.target;
    undefine close_op.slot;
    if !KEEP_CLOSE_ID then
      shift_close_queue();
    endif;
    op := close_op;
  endif;

  -- Records: checked as they are taken into the output, discarded when both
  -- output registers are full and read again later
  if valid_now then
    alias r : pipe[RECORD_STAGE] do
      if accept then
        check(r.own = expected[r.target], record_wrong);
        if KEEP_CLOSE_ID then
          check(close_count > 0 & close_queue[0] = r.target, record_order);
          if close_count > 0 then
            shift_close_queue();
          endif;
        endif;
        owner[r.target] := free;
        undefine expected[r.target];
        stored_before[r.target] := false;
      else
        check(in_close_queue(r.target), record_lost);
      endif;
    end;
  endif;
  close_inflight := close_inflight + (issue_close ? 1 : 0) - (valid_now ? 1 : 0);
  if ready & hold_valid then
    hold_valid := spare_valid | accept;
    spare_valid := spare_valid & accept;
  elsif accept & !ready & !hold_valid then
    hold_valid := true;
  elsif accept & !ready then
    spare_valid := true;
  endif;

  -- Bank access of this cycle: the write of age 9, or the read of age 0
  write_now := datapath(pipe[WRITE_STAGE]) & pipe[WRITE_STAGE].writes;
  if datapath(pipe[WRITE_STAGE]) then
    result := pipe[WRITE_STAGE].own;
    if write_now then
      bank[pipe[WRITE_STAGE].target] := pipe[WRITE_STAGE].own;
    endif;
  endif;
  if pipe[0].valid & pipe[0].kind != allocate then
    alias r : pipe[0] do
      if write_now then
        r.own.anchor := 0;
        r.own.sum := empty_set();
        r.own.bad := true;
      else
        r.own := bank[r.source];
      endif;
    end;
  endif;

  -- Segment fields from the payload slot at age 1
  if datapath(pipe[SLOT_STAGE]) & pipe[SLOT_STAGE].kind != merge then
    pipe[SLOT_STAGE].number := payload[pipe[SLOT_STAGE].slot];
  endif;

  -- Anchor at age 2: a forwarding operation takes that of the operation before it
  alias r : pipe[ANCHOR_STAGE] do
    if datapath(r) then
      if r.kind = allocate then
        r.anchor := r.number;
      elsif r.forward & (FORWARD_ANCHOR | r.kind = merge) then
        r.anchor := last_anchor;
      else
        r.anchor := r.own.anchor;
      endif;
      last_anchor := r.anchor;
    endif;
  end;

  -- Each array serves one operation for two cycles
  if datapath(pipe[FIRST_PRODUCT]) & datapath(pipe[FIRST_PRODUCT+1]) then
    pipe[FIRST_PRODUCT].clash := true;
    pipe[FIRST_PRODUCT+1].clash := true;
  endif;
  if datapath(pipe[SECOND_PRODUCT]) & datapath(pipe[SECOND_PRODUCT+1]) then
    pipe[SECOND_PRODUCT].clash := true;
    pipe[SECOND_PRODUCT+1].clash := true;
  endif;

  -- Add at age 7: the old value is the word read, or that of the operation
  -- before, taken at its age 9 or from the result registers
  alias r : pipe[ADD_STAGE] do
    if datapath(r) then
      if r.forward then
        word := result;
      elsif r.kind = allocate then
        word.anchor := r.anchor;
        word.sum := empty_set();
        word.bad := false;
      else
        word := r.own;
      endif;
      if r.anchor != word.anchor | r.clash then
        word.bad := true;
      endif;
      if r.kind = merge then
        if overlap(word.sum, r.own.sum) | r.own.bad then
          word.bad := true;
        endif;
        word.sum := join_sets(word.sum, r.own.sum);
      elsif r.number = 0 then
        word.bad := true;
      else
        if word.sum[r.number] then
          word.bad := true;
        endif;
        word.sum[r.number] := true;
      endif;
      r.own := word;
    endif;
  end;

  -- Queue: release at age 2, claim, pop, and push at the slot of the write
  -- pointer, which takes the input in every cycle in which it is free
  full := queued[write_slot] | claimed[write_slot];
  if CLAIM_SLOT & pipe[RELEASE_STAGE].valid
     & (pipe[RELEASE_STAGE].kind = allocate | pipe[RELEASE_STAGE].kind = update) then
    claimed[pipe[RELEASE_STAGE].slot] := false;
  endif;
  if CLAIM_SLOT & control_issue & control_kind != merge then
    claimed[queue[0].slot] := true;
  endif;
  if done then
    pop_queue();
    popped := true;
    finish_segment();
  endif;
  pushed := false;
  if arriving & !full then
    incoming.slot := write_slot;
    queue[queue_count] := incoming;
    queue_count := queue_count + 1;
    queued[write_slot] := true;
    pushed := true;
  elsif arriving then
    lost := true;
  endif;
  if !full then
    if arriving then
      payload[write_slot] := incoming.number;
    else
      payload[write_slot] := 0;
    endif;
  endif;
  if pushed then
    write_slot := (write_slot + 1) % QUEUE_ENTRIES;
  endif;
  flags_fresh := !(popped & queue_count = 0 | pushed & queue_count = 1);

  -- Edge of the pipeline, with every field dropped after its last use
  for a := WRITE_STAGE to 1 by -1 do
    pipe[a] := pipe[a-1];
  end;
  if pipe[RECORD_STAGE+1].valid & pipe[RECORD_STAGE+1].kind = close_read then
    undefine pipe[RECORD_STAGE+1];
    pipe[RECORD_STAGE+1].valid := false;
  endif;
  undefine pipe[1].source;
  undefine pipe[RELEASE_STAGE+1].slot;
  undefine pipe[ADD_STAGE+1].number;
  undefine pipe[ADD_STAGE+1].anchor;
  undefine pipe[ADD_STAGE+1].clash;
  undefine pipe[ADD_STAGE+1].forward;
  if !op.valid then
    undefine op;
    op.valid := false;
  elsif op.kind = close_read then
    undefine op.forward;
    undefine op.writes;
    undefine op.clash;
  else
    op.forward := op.kind != allocate & forwards(op.target);
    op.writes := true;
    op.clash := false;
    if op.forward & CANCEL_SUPERSEDED then
      for a := 1 to WRITE_STAGE-1 do
        if datapath(pipe[a]) & pipe[a].target = op.target then
          pipe[a].writes := false;
        endif;
      end;
    endif;
    last_op_valid := true;
    last_op := op.target;
  endif;
  pipe[0] := op;
  datapath_last := control_issue;

  -- Segment source
  arriving := false;
  undefine incoming;
  if gap < SEGMENT_GAP then
    gap := gap + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

function controller_can_act() : boolean;
begin
  return state != idle | head_token_ready();
end;

function may_close(id : object_id) : boolean;
begin
  return state = idle & flags_fresh & owner[id] = live & !queue_refers_to(id)
         & (close_count < CLOSE_ENTRIES | queue_count = QUEUE_ENTRIES)
         & (ENVELOPE -> close_credit & stored_before[id]);
end;

-- Outside the envelope the controller may also wait in any cycle, which
-- stands for the walker's resolve steps and loader waits.
ruleset step : boolean; ready : boolean do
  rule "clock"
    (step -> controller_can_act())
    & (!step -> !(ENVELOPE & controller_can_act()))
    & (ENVELOPE -> ready)
  ==>
  begin
    clock(step ? 1 : 0, 0, ready);
  end;
end;

-- A close is a resolve step of the walker for an object that no queued
-- segment continues, and any such object can close.
ruleset id : object_id; ready : boolean do
  rule "clock with a close"
    may_close(id) & (ENVELOPE -> ready)
  ==>
  begin
    if ENVELOPE then
      close_credit := false;
    endif;
    clock(2, id, ready);
  end;
end;

-- Segment tokens, at most one per cycle. The walker's overlaps name any
-- object that a table entry may still name.
procedure arrive(join : boolean; ids : 0..2; first : object_id; second : object_id);
begin
  arriving := true;
  undefine incoming;
  incoming.number := next_number;
  incoming.join := join;
  incoming.ids := ids;
  if ids >= 1 then
    incoming.first := first;
  endif;
  if ids = 2 then
    incoming.second := second;
  endif;
  next_number := next_number + 1;
  gap := 0;
  if ENVELOPE then
    close_credit := ids = 0 | ids = 1 & !join;
  endif;
end;

function may_arrive() : boolean;
begin
  return !arriving & next_number <= SEGMENTS & (ENVELOPE -> gap = SEGMENT_GAP);
end;

rule "segment without overlaps"
  may_arrive()
==>
begin
  arrive(false, 0, 0, 0);
end;

rule "second part of a cut run"
  may_arrive() & next_number > 1
==>
begin
  arrive(true, 0, 0, 0);
end;

ruleset first : object_id; join : boolean do
  rule "segment overlapping one object"
    may_arrive() & referenceable(first) & (join -> next_number > 1)
  ==>
  begin
    arrive(join, 1, first, 0);
  end;
end;

-- A second part of a cut run that bridges two more objects merges twice,
-- which the envelope leaves out.
ruleset first : object_id; second : object_id; join : boolean do
  rule "segment bridging two objects"
    may_arrive() & first != second & referenceable(first) & referenceable(second)
    & (join -> next_number > 1 & !ENVELOPE)
  ==>
  begin
    arrive(join, 2, first, second);
  end;
end;

-- Absorbed IDs retire once no table entry, token or link refers to them, and
-- go straight to the stack top.
ruleset id : object_id do
  rule "retire absorbed ID"
    (owner[id] = absorbed | owner[id] = orphan)
    & !queue_holds(id) & !pipe_holds(id)
    & !(exists o : object_id do
          (owner[o] = absorbed | owner[o] = orphan) & merged_into[o] = id
        end)
  ==>
  begin
    owner[id] := free;
    undefine merged_into[id];
    stored_before[id] := false;
    push_stack(id);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for o : object_id do
    bank[o].anchor := 0;
    bank[o].sum := empty_set();
    bank[o].bad := false;
    link[o] := o;
    owner[o] := free;
    undefine merged_into[o];
    undefine expected[o];
    stored_before[o] := false;
    if ENVELOPE & o < OLD_OBJECTS then
      bank[o].anchor := SEGMENTS + 1 + o;
      owner[o] := live;
      expected[o] := bank[o];
      stored_before[o] := true;
    endif;
  end;
  fresh_next := ENVELOPE ? OLD_OBJECTS : 0;
  undefine stack;
  stack_count := 0;
  undefine quarantine;
  quarantine_count := 0;

  undefine queue;
  queue_count := 0;
  for s : slot_number do
    payload[s] := 0;
    queued[s] := false;
    claimed[s] := false;
  end;
  write_slot := 0;
  flags_fresh := true;

  state := idle;
  undefine survivor;
  undefine absorbed_ids;
  merge_count := 0;
  merge_index := 0;
  undefine hazard_id;
  datapath_last := false;
  last_op_valid := false;
  undefine last_op;
  join_valid := false;
  undefine join_id;

  for a : stage do
    undefine pipe[a];
    pipe[a].valid := false;
  end;
  undefine last_anchor;
  undefine result;

  undefine close_queue;
  close_count := 0;
  close_inflight := 0;
  hold_valid := false;
  spare_valid := false;

  arriving := false;
  undefine incoming;
  next_number := 1;
  gap := SEGMENT_GAP;
  close_credit := false;
  lost := false;
  fault := no_fault;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- An allocation that takes an ID still in use gives two objects one bank word
invariant "allocation takes a free ID"
  fault != taken_not_free;

-- An operation on a closed, absorbed or free object corrupts another object
invariant "operations act on open objects only"
  fault != operation_not_live;

-- A close read must see every write of the object before it
invariant "records match the objects"
  fault != record_wrong;

-- The finisher takes the records in the order of the closes
invariant "records follow the close order"
  fault != record_order;

-- A discarded record is read again only while its ID is still queued
invariant "no record discarded for good"
  fault != record_lost;

-- Every free or closing ID is in exactly one free place, and nothing else is
invariant "free IDs are exactly the free and closing ones"
  forall o : object_id do
    ((owner[o] = free | owner[o] = closing)
     = (o >= fresh_next | in_stack(o) | in_quarantine(o)))
    & !(o >= fresh_next & (in_stack(o) | in_quarantine(o)))
    & !(in_stack(o) & in_quarantine(o))
  end;

-- A record is read only for a closing ID, in the order of the closes
invariant "close queue holds exactly the closing IDs"
  forall o : object_id do
    (owner[o] = closing) = in_close_queue(o)
  end;

-- The forwarding, cancelled writes and holds leave the banks exact
invariant "banks match the objects when idle"
  quiet()
  -> forall o : object_id do
       owner[o] = live -> bank[o] = expected[o]
     end;

-- The join state names an open object, or a closed one would take a segment
invariant "join object is live"
  join_valid -> owner[join_id] = live;

-- Inside the envelope the queue absorbs every hold and nothing is dropped
invariant "no token or record lost inside the envelope"
  ENVELOPE -> !lost;

-- No hold can last for ever, so the controller, queue and close path drain.
-- The envelope run leaves this to the main run.
liveness "pipeline and queues drain"
  ENVELOPE | quiet();

cover "merge issued" pipe[0].valid & pipe[0].kind = merge;
cover "update forwards a running sum"
  pipe[0].valid & pipe[0].kind = update & pipe[0].forward;
cover "older write cancelled"
  exists a : 1..WRITE_STAGE-1 do datapath(pipe[a]) & !pipe[a].writes end;
cover "update held behind its own root" state = updating & !forwards(hazard_id) & busy(hazard_id);
cover "merge held behind the absorbed root" state = merging & busy(hazard_id);
cover "close read between an update and its merge"
  pipe[0].valid & pipe[0].kind = merge & pipe[1].valid & pipe[1].kind = close_read
  & pipe[2].valid & pipe[2].kind = update & pipe[2].target = pipe[0].target;
cover "join object absorbs another" state = merging & join_valid & survivor = join_id;
cover "close held behind a write" close_count > 0 & busy(close_queue[0]);

-- The envelope run has an always ready finisher, fresh IDs for every
-- allocation and room in the queue, so it reaches none of these.
cover "record discarded and read again"
  ENVELOPE | close_valid() & spare_valid & hold_valid & close_count > 0;
cover "allocation waits for a record"
  ENVELOPE | state = allocating & free_count() > 0 & in_close_queue(next_free());
cover "queue full at a slot that is only claimed"
  ENVELOPE | claimed[write_slot] & !queued[write_slot];
