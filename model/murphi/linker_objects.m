-- ----------------------------------------------------------------------------
-- linker_objects.m : object IDs, links and closes per revolution
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  IDS           : 3;
  TABLE_ENTRIES : 2;
  CLOSE_ENTRIES : 1;
  SEGMENTS      : 6;
  RETIRE_SWAPS  : 2;

  -- Set to false, an unstored segment still marks its object continued and
  -- the object's ID is lost.
  CONTINUE_ONLY_STORED : true;

type
  object_id   : 0..IDS-1;
  entry_index : 0..TABLE_ENTRIES-1;
  entry_count : 0..TABLE_ENTRIES;
  owner_state : enum { free, live, absorbed, closing };
  operation   : enum { allocate, update, merge_survivor, merge_absorbed, close,
                       finish, return_unrecorded, retire };

var
  -- Object state
  owner     : array [object_id] of owner_state;
  link      : array [object_id] of object_id;
  remaining : array [object_id] of 0..2*TABLE_ENTRIES;
  stored    : array [object_id] of entry_count;
  continued : array [object_id] of boolean;
  age       : array [object_id] of 0..RETIRE_SWAPS;

  -- Free list and close queue
  free_list   : array [0..IDS-1] of object_id;
  free_count  : 0..IDS;
  close_queue : array [0..CLOSE_ENTRIES-1] of object_id;
  close_count : 0..CLOSE_ENTRIES;

  -- Segment tables of the previous and current revolution
  previous       : array [entry_index] of object_id;
  previous_count : entry_count;
  resolved       : entry_count;
  current        : array [entry_index] of object_id;
  current_count  : entry_count;
  overlap_floor  : entry_count;

  segments_left : 0..SEGMENTS;

-- ----------------------------------------------------------------------------
-- Operation check
-- ----------------------------------------------------------------------------

-- Every operation names the owner state it expects.
procedure expect(op : operation; id : object_id);
begin
  switch op
  case allocate:
    assert owner[id] = free "allocation of an ID that is not free";
  case update, merge_survivor, merge_absorbed, close, return_unrecorded:
    assert owner[id] = live "operation on an object that is not live";
  case finish:
    assert owner[id] = closing "finisher read of an object that is not closing";
  case retire:
    assert owner[id] = absorbed "retirement of an ID that is not absorbed";
  endswitch;
end;

function root(id : object_id) : object_id;
var r : object_id;
begin
  r := id;
  for i : 1..IDS do
    assert owner[r] = live | owner[r] = absorbed "lookup reached a free or closing ID";
    if owner[r] = absorbed then
      r := link[r];
    endif;
  end;
  return r;
end;

function entry_refers(id : object_id) : boolean;
begin
  return (exists i : entry_index do
            i >= resolved & i < previous_count & root(previous[i]) = id end)
         | (exists i : entry_index do
              i < current_count & root(current[i]) = id end);
end;

function entry_stores(id : object_id) : boolean;
begin
  return (exists i : entry_index do
            i >= resolved & i < previous_count & previous[i] = id end)
         | (exists i : entry_index do
              i < current_count & current[i] = id end);
end;

procedure release(id : object_id);
begin
  assert !entry_refers(id) "ID freed while a table entry refers to it";
  owner[id] := free;
  undefine link[id];
  undefine remaining[id];
  undefine stored[id];
  undefine continued[id];
  undefine age[id];
  free_list[free_count] := id;
  free_count := free_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Segment of the current revolution
-- ----------------------------------------------------------------------------

procedure store(id : object_id);
begin
  current[current_count] := id;
  current_count := current_count + 1;
  stored[id] := stored[id] + 1;
  continued[id] := true;
end;

procedure allocate_object();
var id : object_id;
begin
  id := free_list[0];
  for i := 0 to IDS-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i+1];
    else
      undefine free_list[i];
    endif;
  end;
  free_count := free_count - 1;
  expect(allocate, id);
  owner[id] := live;
  link[id] := id;
  remaining[id] := 0;
  stored[id] := 0;
  continued[id] := false;
  store(id);
end;

procedure continue_object(survivor : object_id; other : object_id; bridging : boolean);
begin
  expect(update, survivor);
  if bridging & other != survivor then
    expect(merge_survivor, survivor);
    expect(merge_absorbed, other);
    owner[other] := absorbed;
    link[other] := survivor;
    remaining[survivor] := remaining[survivor] + remaining[other];
    stored[survivor] := stored[survivor] + stored[other];
    continued[survivor] := continued[survivor] | continued[other];
    undefine remaining[other];
    undefine stored[other];
    undefine continued[other];
    age[other] := 0;
  endif;

  if current_count < TABLE_ENTRIES then
    store(survivor);
  elsif !CONTINUE_ONLY_STORED then
    continued[survivor] := true;
  endif;
end;

rule "new segment"
  segments_left > 0
==>
begin
  segments_left := segments_left - 1;
  if current_count < TABLE_ENTRIES & free_count > 0 then
    allocate_object();
  endif;
end;

-- A segment overlaps the unresolved previous entries first to last, in order.
-- Either root may survive a merge, which covers any fixed survivor rule.
ruleset first : entry_index; last : entry_index; first_survives : boolean do
  rule "continuing segment"
    segments_left > 0 & first >= resolved & first >= overlap_floor
    & last >= first & last < previous_count & last <= first + 1
    & (first_survives | last != first)
  ==>
  begin
    segments_left := segments_left - 1;
    overlap_floor := last;
    if first_survives then
      continue_object(root(previous[first]), root(previous[last]), last != first);
    else
      continue_object(root(previous[last]), root(previous[first]), true);
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walker, finisher and index
-- ----------------------------------------------------------------------------

rule "resolve previous entry"
  resolved < previous_count
==>
var id : object_id;
begin
  id := root(previous[resolved]);
  assert owner[id] = live "entry resolves to an object that is not live";
  resolved := resolved + 1;
  if overlap_floor < resolved then
    overlap_floor := resolved;
  endif;
  remaining[id] := remaining[id] - 1;
  if remaining[id] = 0 & !continued[id] then
    expect(close, id);
    assert !entry_refers(id) "close of an object that a table entry still refers to";
    if close_count = CLOSE_ENTRIES then
      expect(return_unrecorded, id);
      release(id);
    else
      owner[id] := closing;
      close_queue[close_count] := id;
      close_count := close_count + 1;
    endif;
  endif;
end;

rule "finisher read"
  close_count > 0
==>
var id : object_id;
var entry : 0..CLOSE_ENTRIES;
begin
  id := close_queue[0];
  expect(finish, id);
  entry := 1;
  while entry < CLOSE_ENTRIES do
    close_queue[entry-1] := close_queue[entry];
    entry := entry + 1;
  end;
  undefine close_queue[CLOSE_ENTRIES-1];
  close_count := close_count - 1;
  release(id);
end;

-- The seam is left out: every previous entry is resolved before the swap.
rule "index"
  resolved = previous_count
==>
begin
  for o : object_id do
    if owner[o] = absorbed then
      if age[o] + 1 = RETIRE_SWAPS then
        expect(retire, o);
        assert !entry_stores(o) "absorbed ID retired while an entry stores it";
        release(o);
      else
        age[o] := age[o] + 1;
      endif;
    endif;
  end;

  previous := current;
  previous_count := current_count;
  resolved := 0;
  overlap_floor := 0;
  undefine current;
  current_count := 0;
  for o : object_id do
    if owner[o] = live then
      remaining[o] := stored[o];
      stored[o] := 0;
      continued[o] := false;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for o : object_id do
    owner[o] := free;
    undefine link[o];
    undefine remaining[o];
    undefine stored[o];
    undefine continued[o];
    undefine age[o];
    free_list[o] := o;
  end;
  free_count := IDS;
  undefine close_queue;
  close_count := 0;
  undefine previous;
  previous_count := 0;
  resolved := 0;
  undefine current;
  current_count := 0;
  overlap_floor := 0;
  segments_left := SEGMENTS;
end;

invariant "every live object has a table entry"
  forall o : object_id do
    owner[o] = live -> entry_refers(o)
  end;

invariant "free list holds exactly the free IDs"
  forall o : object_id do
    (owner[o] = free)
    = (exists i : 0..IDS-1 do i < free_count & free_list[i] = o end)
  end;

liveness "every ID comes back"
  forall o : object_id do owner[o] = free end;

cover "merge" exists o : object_id do owner[o] = absorbed end;
cover "table full" current_count = TABLE_ENTRIES;
cover "close returned unrecorded" close_count = CLOSE_ENTRIES
  & exists o : object_id do owner[o] = live & remaining[o] = 1 & !continued[o] end;
