-- ----------------------------------------------------------------------------
-- linker_pipeline.m : object-bank pipeline of the track linker
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  IDS            : 3;
  SEGMENTS       : 5;
  QUEUE_ENTRIES  : 2;
  CLOSE_ENTRIES  : 1;

  ANCHOR_STAGE   : 2;
  ADD_STAGE      : 7;
  WRITE_STAGE    : 9;
  LAST_STAGE     : 9;

  -- Each switch set to false removes one ordering rule, and each removal
  -- gives a counterexample.
  HOLD_OWN_ROOT      : true;
  HOLD_ABSORBED_ROOT : true;
  LINK_AT_ISSUE      : true;
  FORWARD_ANCHOR     : true;
  HOLD_CLOSE_READ    : true;

type
  object_id      : 0..IDS-1;
  segment_number : 1..SEGMENTS;
  anchor_value   : 0..SEGMENTS;
  stage          : 0..LAST_STAGE;
  segment_set    : array [segment_number] of boolean;

  -- Anchor 0 is the content of a bank word that was never written.
  bank_word : record
    anchor : anchor_value;
    sum    : segment_set;
    bad    : boolean;
  end;

  token_kind : enum { fresh, join, single, bridge };

  token : record
    number      : segment_number;
    kind        : token_kind;
    first       : object_id;
    second      : object_id;
    looked_up   : boolean;
    first_root  : object_id;
    second_root : object_id;
  end;

  operation_kind : enum { allocate, update, merge, close_read };

  operation : record
    valid    : boolean;
    kind     : operation_kind;
    target   : object_id;
    absorbed : object_id;
    number   : segment_number;
    forward  : boolean;
    writes   : boolean;
    own      : bank_word;
    anchor   : anchor_value;
  end;

  owner_state : enum { free, live, absorbed, orphan, closing };

  object_reference : record
    valid  : boolean;
    target : object_id;
  end;

  pending_merge : record
    valid    : boolean;
    target   : object_id;
    absorbed : object_id;
  end;

var
  -- Tables
  bank        : array [object_id] of bank_word;
  link        : array [object_id] of object_id;
  free_list   : array [0..IDS-1] of object_id;
  free_count  : 0..IDS;

  -- Queues, controller and pipeline
  queue         : array [0..QUEUE_ENTRIES-1] of token;
  queue_count   : 0..QUEUE_ENTRIES;
  close_queue   : array [0..CLOSE_ENTRIES-1] of object_id;
  close_count   : 0..CLOSE_ENTRIES;
  merge_next    : pending_merge;
  last_datapath : object_reference;
  last_anchor   : anchor_value;
  last_object   : object_reference;
  pipe          : array [stage] of operation;
  result        : record
    valid  : boolean;
    target : object_id;
    value  : bank_word;
  end;

  -- Segment source
  next_number      : 1..SEGMENTS+1;
  arrived          : boolean;
  previous_dropped : boolean;
  join_allowed     : boolean;

  -- Reference objects, updated in issue order
  owner         : array [object_id] of owner_state;
  survivor      : array [object_id] of object_id;
  expected      : array [object_id] of bank_word;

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

function single_set(number : segment_number) : segment_set;
var s : segment_set;
begin
  s := empty_set();
  s[number] := true;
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
      r := survivor[r];
    endif;
  end;
  return r;
end;

function referenceable(id : object_id) : boolean;
begin
  return owner[id] = live | owner[id] = absorbed;
end;

function free_ids() : 0..IDS;
var n : 0..IDS;
begin
  n := 0;
  for o : object_id do
    if owner[o] = free then
      n := n + 1;
    endif;
  end;
  return n;
end;

function queue_refers_to(id : object_id) : boolean;
begin
  return exists i : 0..QUEUE_ENTRIES-1 do
    i < queue_count
    & (queue[i].kind = join
       | (queue[i].kind != fresh & true_root(queue[i].first) = id)
       | (queue[i].kind = bridge & true_root(queue[i].second) = id))
  end;
end;

function queue_holds(id : object_id) : boolean;
begin
  return exists i : 0..QUEUE_ENTRIES-1 do
    i < queue_count
    & ((queue[i].kind = single | queue[i].kind = bridge) & queue[i].first = id
       | queue[i].kind = bridge & queue[i].second = id
       | queue[i].looked_up & queue[i].kind != fresh & queue[i].first_root = id
       | queue[i].looked_up & queue[i].kind = bridge & queue[i].second_root = id)
  end;
end;

function pipe_holds(id : object_id) : boolean;
begin
  return (exists a : stage do
            pipe[a].valid
            & (pipe[a].target = id
               | pipe[a].kind = merge & !isundefined(pipe[a].absorbed)
                 & pipe[a].absorbed = id)
          end)
         | merge_next.valid & (merge_next.target = id | merge_next.absorbed = id);
end;

function pipe_empty() : boolean;
begin
  return forall a : stage do !pipe[a].valid end;
end;

procedure push_free(id : object_id);
begin
  free_list[free_count] := id;
  free_count := free_count + 1;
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
-- Issue rules
-- ----------------------------------------------------------------------------

-- Stages 0 to 8 before the clock edge are ages 1 to 9 when the issued
-- operation reads, the operations whose write it cannot yet see.
function target_in_flight(id : object_id) : boolean;
begin
  return exists a : 0..WRITE_STAGE-1 do
    pipe[a].valid & pipe[a].kind != close_read & pipe[a].target = id
  end;
end;

function forwards(id : object_id) : boolean;
begin
  return last_datapath.valid & last_datapath.target = id;
end;

-- A read never meets the write at age 9.
function port_free() : boolean;
begin
  return !(pipe[WRITE_STAGE-1].valid & pipe[WRITE_STAGE-1].writes);
end;

-- Each shift product takes two cycles of its multiplier, so datapath
-- operations are at least two cycles apart.
function spaced() : boolean;
begin
  return !(pipe[0].valid & pipe[0].kind != close_read);
end;

function head_kind() : operation_kind;
begin
  if queue[0].kind = fresh then
    return allocate;
  endif;
  return update;
end;

function head_ready() : boolean;
begin
  if merge_next.valid | queue_count = 0 | !queue[0].looked_up then
    return false;
  endif;
  if !spaced() then
    return false;
  endif;
  if queue[0].kind = fresh then
    return true;
  endif;
  if HOLD_OWN_ROOT & !forwards(queue[0].first_root)
     & target_in_flight(queue[0].first_root) then
    return false;
  endif;
  return port_free();
end;

function merge_ready() : boolean;
begin
  return merge_next.valid & port_free() & spaced()
         & !(HOLD_ABSORBED_ROOT & target_in_flight(merge_next.absorbed));
end;

function close_ready() : boolean;
begin
  return close_count > 0 & port_free()
         & !(HOLD_CLOSE_READ & target_in_flight(close_queue[0]));
end;

-- ----------------------------------------------------------------------------
-- Pipeline stages
-- ----------------------------------------------------------------------------

-- An operation that forwards takes the anchor of the datapath operation
-- before it, which passed this stage at least two cycles earlier.
procedure select_anchor();
begin
  alias op : pipe[ANCHOR_STAGE] do
    if op.valid & op.kind != close_read then
      if op.kind = allocate then
        -- the anchor was set at issue
      elsif op.forward & (FORWARD_ANCHOR | op.kind = merge) then
        op.anchor := last_anchor;
      else
        op.anchor := op.own.anchor;
      endif;
      last_anchor := op.anchor;
    endif;
  end;
end;

procedure add();
var running : bank_word;
begin
  alias op : pipe[ADD_STAGE] do
    if op.valid & op.kind != close_read then
      if op.forward then
        running := result.value;
      elsif op.kind = allocate then
        running.anchor := op.number;
        running.sum := empty_set();
        running.bad := false;
      else
        running := op.own;
      endif;

      if op.anchor != running.anchor then
        running.bad := true;
      endif;
      if op.kind = merge then
        if overlap(running.sum, op.own.sum) | op.own.bad then
          running.bad := true;
        endif;
        running.sum := join_sets(running.sum, op.own.sum);
      else
        if running.sum[op.number] then
          running.bad := true;
        endif;
        running.sum[op.number] := true;
      endif;

      op.own := running;
      result.valid := true;
      result.target := op.target;
      result.value := running;
    endif;
  end;
end;

procedure write_back();
begin
  alias op : pipe[WRITE_STAGE] do
    if op.valid then
      if op.writes then
        bank[op.target] := op.own;
      endif;
      if op.kind = merge & !LINK_AT_ISSUE then
        link[op.absorbed] := op.target;
      endif;
      undefine op.own;
      undefine op.number;
      undefine op.absorbed;
      undefine op.forward;
      undefine op.writes;
    endif;
  end;
end;

procedure look_up_head();
begin
  alias t : queue[0] do
    if queue_count > 0 & !t.looked_up then
      t.looked_up := true;
      if t.kind = join then
        if last_object.valid then
          t.first_root := last_object.target;
        else
          t.kind := fresh;
        endif;
      endif;
      if t.kind = single | t.kind = bridge then
        t.first_root := lookup(t.first);
      endif;
      if t.kind = bridge then
        t.second_root := lookup(t.second);
      endif;
    endif;
  end;
end;

procedure rename_roots(absorbed_id : object_id; survivor_id : object_id);
begin
  for i : 0..QUEUE_ENTRIES-1 do
    if i < queue_count & queue[i].looked_up & queue[i].kind != fresh then
      if queue[i].first_root = absorbed_id then
        queue[i].first_root := survivor_id;
      endif;
      if queue[i].kind = bridge & queue[i].second_root = absorbed_id then
        queue[i].second_root := survivor_id;
      endif;
    endif;
  end;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_ENTRIES-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_ENTRIES-1];
  queue_count := queue_count - 1;
end;

procedure take_free();
begin
  for i := 0 to IDS-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i+1];
    else
      undefine free_list[i];
    endif;
  end;
  free_count := free_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Issue of segments, merges and close reads
-- ----------------------------------------------------------------------------

procedure issue_segment(var op : operation);
var t : token;
var id : object_id;
var first : object_id;
var second : object_id;
begin
  t := queue[0];
  op.valid := true;
  op.kind := head_kind();
  op.number := t.number;
  pop_queue();

  if op.kind = allocate then
    if free_count = 0 then
      op.valid := false;
      last_object.valid := false;
      return;
    endif;
    id := free_list[0];
    take_free();
    assert owner[id] = free "allocation of an owned ID";
    op.target := id;
    op.anchor := t.number;
    link[id] := id;
    owner[id] := live;
    expected[id].anchor := t.number;
    expected[id].sum := single_set(t.number);
    expected[id].bad := false;
  else
    op.target := t.first_root;
    if t.kind = join then
      first := t.first_root;
    else
      first := true_root(t.first);
    endif;
    assert owner[first] = live "segment continues an object that is not live";
    expected[first].sum[t.number] := true;
    if t.kind = bridge & t.second_root != t.first_root then
      second := true_root(t.second);
      merge_next.valid := true;
      merge_next.target := t.first_root;
      merge_next.absorbed := t.second_root;
      if second != first then
        expected[first].sum := join_sets(expected[first].sum, expected[second].sum);
        owner[second] := absorbed;
        survivor[second] := first;
        undefine expected[second];
      endif;
    endif;
  endif;

  last_object.valid := true;
  last_object.target := op.target;
end;

procedure issue_merge(var op : operation);
begin
  assert forwards(merge_next.target) "merge not issued right after its survivor";
  op.valid := true;
  op.kind := merge;
  op.target := merge_next.target;
  op.absorbed := merge_next.absorbed;
  if LINK_AT_ISSUE then
    link[op.absorbed] := op.target;
    rename_roots(op.absorbed, op.target);
  endif;
  undefine merge_next;
  merge_next.valid := false;
end;

-- A close read passes through the pipeline without touching the anchor or the
-- result register of the datapath operations around it.
procedure issue_close(var op : operation);
var id : object_id;
var entry : 0..CLOSE_ENTRIES;
begin
  id := close_queue[0];
  assert bank[id] = expected[id] "close read differs from the object";
  op.valid := true;
  op.kind := close_read;
  op.target := id;
  owner[id] := free;
  undefine expected[id];
  push_free(id);
  entry := 1;
  while entry < close_count do
    close_queue[entry-1] := close_queue[entry];
    entry := entry + 1;
  end;
  undefine close_queue[close_count-1];
  close_count := close_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

procedure clock(choice : 0..3);
var op : operation;
begin
  undefine op;
  op.valid := false;

  -- Issue on the state before the edge
  switch choice
  case 1:
    issue_segment(op);
  case 2:
    issue_merge(op);
  case 3:
    issue_close(op);
  endswitch;

  -- Edge
  for a := LAST_STAGE to 1 by -1 do
    pipe[a] := pipe[a-1];
  end;
  pipe[0] := op;

  -- Forwarding and cancelled writes
  if op.valid & op.kind = close_read then
    op.forward := false;
    op.writes := false;
    pipe[0] := op;
  elsif op.valid then
    op.forward := op.kind != allocate & forwards(op.target);
    op.writes := true;
    if op.kind = update then
      op.own := bank[op.target];
    elsif op.kind = merge then
      op.own := bank[op.absorbed];
    endif;
    if op.forward then
      for a := 1 to WRITE_STAGE-1 do
        if pipe[a].valid & pipe[a].kind != close_read & pipe[a].target = op.target then
          pipe[a].writes := false;
        endif;
      end;
    endif;
    pipe[0] := op;
    last_datapath.valid := true;
    last_datapath.target := op.target;
  endif;

  write_back();
  add();
  select_anchor();
  look_up_head();
  arrived := false;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset choice : 0..3 do
  rule "clock"
    (choice = 0)
    | (choice = 1 & head_ready())
    | (choice = 2 & merge_ready())
    | (choice = 3 & close_ready())
  ==>
  begin
    clock(choice);
  end;
end;

-- Segment tokens from the walker, at most one per cycle
procedure arrive(kind : token_kind; first : object_id; second : object_id);
begin
  arrived := true;
  if queue_count = QUEUE_ENTRIES then
    previous_dropped := true;
  else
    undefine queue[queue_count];
    queue[queue_count].number := next_number;
    queue[queue_count].kind := kind;
    if kind = join & previous_dropped then
      queue[queue_count].kind := fresh;
    endif;
    if kind = single | kind = bridge then
      queue[queue_count].first := first;
    endif;
    if kind = bridge then
      queue[queue_count].second := second;
    endif;
    queue[queue_count].looked_up := false;
    queue_count := queue_count + 1;
    previous_dropped := false;
  endif;
  next_number := next_number + 1;
  join_allowed := true;
end;

rule "fresh segment"
  !arrived & next_number <= SEGMENTS
==>
begin
  arrive(fresh, 0, 0);
end;

rule "second part of a cut run"
  !arrived & next_number <= SEGMENTS & join_allowed
==>
begin
  arrive(join, 0, 0);
end;

ruleset first : object_id do
  rule "segment continuing one object"
    !arrived & next_number <= SEGMENTS & referenceable(first)
  ==>
  begin
    arrive(single, first, 0);
  end;
end;

ruleset first : object_id; second : object_id do
  rule "segment bridging two objects"
    !arrived & next_number <= SEGMENTS & first != second
    & referenceable(first) & referenceable(second)
  ==>
  begin
    arrive(bridge, first, second);
  end;
end;

-- Close decided by the walker for an object that no queued segment continues
ruleset id : object_id do
  rule "close"
    owner[id] = live & !queue_refers_to(id)
    & !(merge_next.valid & (merge_next.target = id | merge_next.absorbed = id))
  ==>
  begin
    join_allowed := false;
    orphan_absorbed(id);
    if close_count = CLOSE_ENTRIES then
      owner[id] := free;
      undefine expected[id];
      push_free(id);
    else
      owner[id] := closing;
      close_queue[close_count] := id;
      close_count := close_count + 1;
    endif;
  end;
end;

-- Absorbed IDs retire once no table entry, token or link refers to them
ruleset id : object_id do
  rule "retire absorbed ID"
    (owner[id] = absorbed | owner[id] = orphan)
    & !queue_holds(id) & !pipe_holds(id)
    & !(exists o : object_id do
          (owner[o] = absorbed | owner[o] = orphan) & survivor[o] = id
        end)
  ==>
  begin
    join_allowed := false;
    owner[id] := free;
    undefine survivor[id];
    push_free(id);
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
    free_list[o] := o;
    owner[o] := free;
    undefine survivor[o];
    undefine expected[o];
  end;
  free_count := IDS;

  undefine queue;
  queue_count := 0;
  undefine close_queue;
  close_count := 0;
  undefine merge_next;
  merge_next.valid := false;
  undefine last_datapath;
  last_datapath.valid := false;
  undefine last_anchor;
  undefine last_object;
  last_object.valid := false;
  for a : stage do
    undefine pipe[a];
    pipe[a].valid := false;
  end;
  undefine result;
  result.valid := false;

  next_number := 1;
  arrived := false;
  previous_dropped := false;
  join_allowed := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "free list holds exactly the free IDs"
  forall o : object_id do
    (owner[o] = free)
    = (exists i : 0..IDS-1 do i < free_count & free_list[i] = o end)
  end
  & free_count = free_ids();

invariant "close queue holds exactly the closing IDs"
  forall o : object_id do
    (owner[o] = closing)
    = (exists i : 0..CLOSE_ENTRIES-1 do i < close_count & close_queue[i] = o end)
  end;

invariant "banks match the objects when idle"
  (queue_count = 0 & !merge_next.valid & pipe_empty())
  -> forall o : object_id do
       (owner[o] = live | owner[o] = closing) -> bank[o] = expected[o]
     end;

liveness "pipeline and queues drain"
  queue_count = 0 & close_count = 0 & !merge_next.valid & pipe_empty();

cover "merge issued" pipe[0].valid & pipe[0].kind = merge;
cover "update forwards a running sum"
  pipe[0].valid & pipe[0].kind = update & pipe[0].forward;
cover "older write cancelled"
  exists a : stage do
    pipe[a].valid & pipe[a].kind != close_read & a < WRITE_STAGE & !pipe[a].writes
  end;
cover "close read between an update and its merge"
  pipe[0].valid & pipe[0].kind = merge & pipe[1].valid & pipe[1].kind = close_read
  & pipe[2].valid & pipe[2].kind = update & pipe[2].target = pipe[0].target;
cover "second part follows its allocation"
  pipe[0].valid & pipe[0].kind = update & pipe[2].valid & pipe[2].kind = allocate
  & pipe[0].target = pipe[2].target;
cover "close held behind a write"
  close_count > 0 & target_in_flight(close_queue[0]);
cover "returned ID allocated again"
  pipe[0].valid & pipe[0].kind = allocate & bank[pipe[0].target].anchor != 0;
