-- ----------------------------------------------------------------------------
-- linker_walker.m : walker, loader and link memory of the track linker
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  OLD_IDS         : 3;
  SEGMENTS        : 3;
  IDS             : OLD_IDS + SEGMENTS;
  ENTRIES         : 3;
  CURRENT_ENTRIES : 1;
  WINDOW          : 2;
  QUEUE_ENTRIES   : 2;

  -- Each switch set to false removes one rule of the walker or the
  -- controller, and each removal must give a counterexample.
  LOADER_REREAD      : true;
  RENAME_AT_MERGE    : true;
  STORE_BEFORE_MERGE : true;
  STORE_SETS_LAST    : true;
  WAIT_FOR_LOADER    : true;
  CLOSE_OWN_STEP     : true;
  JOIN_CLEAR         : true;

type
  object_id    : 0..IDS-1;
  entry_index  : 0..ENTRIES-1;
  entry_bound  : 0..ENTRIES;
  current_index : 0..CURRENT_ENTRIES-1;
  window_slot  : 0..WINDOW-1;
  window_level : 0..WINDOW;

  -- A last entry is an entry of the previous table or of the current one.
  last_entry : record
    current : boolean;
    index   : entry_index;
  end;

  word_kind : enum { free_word, root_word, absorbed_word };

  link_word : record
    kind     : word_kind;
    last     : last_entry;
    survivor : object_id;
  end;

  window_entry : record
    index : entry_index;
    root  : object_id;
    last  : last_entry;
  end;

  -- A segment resolves every entry below its start and overlaps the
  -- unresolved entries up to its reach.
  token : record
    index  : boolean;
    join   : boolean;
    start  : entry_bound;
    reach  : entry_bound;
  end;

  controller_state : enum { idle, allocating, updating, storing, merging, finished };
  loader_state     : enum { loader_idle, loader_read, loader_wait, loader_check };
  owner_state      : enum { free, live, absorbed, closed };

  -- A check made at an event records its fault here for the invariants
  fault_kind : enum { no_fault, closed_early, closed_twice, roots_wrong, operation_not_open };

var
  -- Tables
  previous      : array [entry_index] of object_id;
  current_ids   : array [current_index] of object_id;
  current_count : 0..CURRENT_ENTRIES;
  link          : array [object_id] of link_word;
  fresh_next    : 0..IDS;

  -- Read of the previous table and the look-ahead register
  read_index    : entry_bound;
  fill          : 0..2;
  fill_index    : entry_index;
  peek_valid    : boolean;
  peek_index    : entry_index;

  -- Loader
  loader        : loader_state;
  lookup_id     : object_id;
  load_index    : entry_index;
  load_word     : link_word;
  load_retry    : boolean;

  -- Window of the first unresolved entries
  window        : array [window_slot] of window_entry;
  window_count  : window_level;

  -- Token queue and horizon
  queue         : array [0..QUEUE_ENTRIES-1] of token;
  queue_count   : 0..QUEUE_ENTRIES;
  horizon       : entry_bound;
  last_reach    : entry_bound;
  sent          : 0..SEGMENTS+1;

  -- Controller
  state         : controller_state;
  survivor      : object_id;
  absorbed_ids  : array [0..WINDOW-1] of object_id;
  merge_count   : 0..WINDOW;
  merge_index   : 0..WINDOW;
  survivor_last : last_entry;
  unstored_last : last_entry;
  table_full    : boolean;
  join_valid    : boolean;
  join_id       : object_id;

  -- Reference objects
  owner         : array [object_id] of owner_state;
  merged_into   : array [object_id] of object_id;
  resolved      : array [entry_index] of boolean;
  fault         : fault_kind;

-- ----------------------------------------------------------------------------
-- Reference
-- ----------------------------------------------------------------------------

function true_root(id : object_id) : object_id;
var r : object_id;
begin
  r := id;
  for i : 1..IDS-1 do
    if owner[r] = absorbed then
      r := merged_into[r];
    endif;
  end;
  return r;
end;

-- An object still named by an unresolved entry or stored in this revolution
-- must not close.
function still_named(r : object_id) : boolean;
begin
  return (exists e : entry_index do !resolved[e] & true_root(previous[e]) = r end)
         | (exists c : current_index do c < current_count & true_root(current_ids[c]) = r end);
end;

function candidate_set(t : token; id : object_id) : boolean;
begin
  return t.join & join_valid & join_id = id
         | exists e : entry_index do
             e >= t.start & e < t.reach & true_root(previous[e]) = id
           end;
end;

-- ----------------------------------------------------------------------------
-- Walker flags on the state before the edge
-- ----------------------------------------------------------------------------

function head_horizon() : entry_bound;
begin
  if queue_count > 0 then
    if queue[0].index then
      return ENTRIES;
    endif;
    return queue[0].start;
  endif;
  return horizon;
end;

function passed(w : window_slot) : boolean;
begin
  return w < window_count & window[w].index < head_horizon();
end;

function head_closes() : boolean;
begin
  return window_count > 0 & !window[0].last.current & window[0].last.index = window[0].index;
end;

function matches(w : window_slot) : boolean;
begin
  return queue_count > 0 & !queue[0].index & w < window_count & window[w].index < queue[0].reach;
end;

function more_entries() : boolean;
begin
  return peek_valid | fill > 0 | loader != loader_idle | read_index < ENTRIES;
end;

function pass_head() : boolean;
begin
  return passed(0) & (CLOSE_OWN_STEP -> !head_closes()) & !passed(1)
         & queue_count > 0 & !queue[0].index;
end;

-- Every entry that the head overlaps is in the window
function window_complete() : boolean;
var effective : window_level;
var next_known : boolean;
var next_match : boolean;
var last_match : boolean;
begin
  effective := window_count - (pass_head() ? 1 : 0);
  last_match := effective = 0 | matches(window_count - 1);
  next_known := loader != loader_idle | peek_valid;
  if loader != loader_idle then
    next_match := load_index < queue[0].reach;
  else
    next_match := peek_valid & peek_index < queue[0].reach;
  endif;
  if !WAIT_FOR_LOADER | !last_match | !more_entries() then
    return true;
  endif;
  return next_known & !next_match;
end;

-- ----------------------------------------------------------------------------
-- Controller helpers
-- ----------------------------------------------------------------------------

procedure check(condition : boolean; kind : fault_kind);
begin
  if !condition & fault = no_fault then
    fault := kind;
  endif;
end;

function newer(a : last_entry; b : last_entry) : boolean;
begin
  return a.current & !b.current | a.current = b.current & a.index > b.index;
end;

procedure close_root(r : object_id);
begin
  check(owner[r] = live, closed_twice);
  check(!still_named(r), closed_early);
  owner[r] := closed;
  for o : object_id do
    if owner[o] = absorbed & true_root(o) = r then
      owner[o] := closed;
    endif;
  end;
  if JOIN_CLEAR & join_valid & join_id = r then
    join_valid := false;
    undefine join_id;
  endif;
end;

procedure pop_window();
begin
  resolved[window[0].index] := true;
  if head_closes() then
    close_root(window[0].root);
  endif;
  for w := 0 to WINDOW-2 do
    if w + 1 < window_count then
      window[w] := window[w+1];
    endif;
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_ENTRIES-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Roots of the head: the join object, then the window roots in walk order,
-- each taken once. The newest last entry among them is kept for a segment
-- that the full table cannot store.
procedure decide(skip_head : boolean);
var n : 0..WINDOW+1;
var roots : array [0..WINDOW] of object_id;
var seen : boolean;
var latest : last_entry;
var any : boolean;
begin
  n := 0;
  any := false;
  undefine roots;
  undefine latest;
  if queue[0].join & join_valid then
    roots[0] := join_id;
    latest := link[join_id].last;
    any := true;
    n := 1;
  endif;
  for w : window_slot do
    if matches(w) & !(w = 0 & skip_head) then
      if !any | newer(window[w].last, latest) then
        latest := window[w].last;
        any := true;
      endif;
      seen := false;
      for k : 0..WINDOW do
        if k < n & roots[k] = window[w].root then
          seen := true;
        endif;
      end;
      if !seen then
        roots[n] := window[w].root;
        n := n + 1;
      endif;
    endif;
  end;

  for o : object_id do
    check(candidate_set(queue[0], o) = (exists k : 0..WINDOW do k < n & roots[k] = o end),
          roots_wrong);
  end;

  table_full := current_count = CURRENT_ENTRIES;
  if n = 0 then
    state := allocating;
  else
    survivor := roots[0];
    merge_count := n - 1;
    merge_index := 0;
    for k : 0..WINDOW-1 do
      if k + 1 < n then
        absorbed_ids[k] := roots[k+1];
      else
        undefine absorbed_ids[k];
      endif;
    end;
    if table_full then
      unstored_last := latest;
    endif;
    state := updating;
  endif;
end;

-- The store writes the root word of the survivor, and its window entries take
-- the new last entry in the same cycle. A segment that the full table cannot
-- store leaves the newest last entry of its roots.
procedure store(id : object_id);
begin
  check(owner[id] = live, operation_not_open);
  link[id].kind := root_word;
  undefine link[id].survivor;
  if table_full then
    link[id].last := unstored_last;
  else
    current_ids[current_count] := id;
    link[id].last.current := true;
    link[id].last.index := current_count;
    current_count := current_count + 1;
  endif;
  survivor_last := link[id].last;
  if STORE_SETS_LAST then
    for w : window_slot do
      if w < window_count & window[w].root = id then
        window[w].last := link[id].last;
      endif;
    end;
  endif;
  join_valid := true;
  join_id := id;
end;

procedure merge(a : object_id);
begin
  check(owner[a] = live & owner[survivor] = live, operation_not_open);
  owner[a] := absorbed;
  merged_into[a] := survivor;
  link[a].kind := absorbed_word;
  undefine link[a].last;
  link[a].survivor := survivor;
  if RENAME_AT_MERGE then
    for w : window_slot do
      if w < window_count & window[w].root = a then
        window[w].root := survivor;
        window[w].last := survivor_last;
      endif;
    end;
  endif;
end;

procedure finish_segment();
begin
  pop_queue();
  state := idle;
  undefine survivor;
  undefine absorbed_ids;
  undefine unstored_last;
  merge_count := 0;
  merge_index := 0;
  table_full := false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- stall keeps a bank operation or an allocation waiting for this cycle, which
-- stands for the bank hazards, the spacing of datapath operations and the
-- free stack. busy takes the link port from the loader for this cycle, which
-- stands for the sweeper and the stack moves.
procedure clock(stall : boolean; busy : boolean);
var written : boolean;
var written_id : object_id;
var loader_before : loader_state;
var take : boolean;
var push : boolean;
var pushed_last : last_entry;
var resolve : boolean;
var port_free : boolean;
begin
  written := false;
  undefine written_id;
  undefine pushed_last;
  resolve := false;
  loader_before := loader;

  -- Controller
  switch state
  case idle:
    if passed(0) & !(pass_head() & window_complete()) then
      resolve := true;
    elsif queue_count > 0 & queue[0].index then
      if !more_entries() & window_count = 0 then
        pop_queue();
        state := finished;
      endif;
    elsif queue_count > 0 & window_complete() then
      resolve := pass_head();
      decide(resolve);
    endif;
  case allocating:
    if table_full then
      join_valid := false;
      undefine join_id;
      finish_segment();
    elsif !stall then
      owner[fresh_next] := live;
      written := true;
      written_id := fresh_next;
      store(fresh_next);
      fresh_next := fresh_next + 1;
      finish_segment();
    endif;
  case updating:
    if !stall then
      check(owner[survivor] = live, operation_not_open);
      if merge_count = 0 then
        written := true;
        written_id := survivor;
        store(survivor);
        finish_segment();
      elsif STORE_BEFORE_MERGE then
        state := storing;
      else
        state := merging;
      endif;
    endif;
  case storing:
    written := true;
    written_id := survivor;
    store(survivor);
    if STORE_BEFORE_MERGE then
      state := merging;
    else
      finish_segment();
    endif;
  case merging:
    if !stall then
      written := true;
      written_id := absorbed_ids[merge_index];
      merge(absorbed_ids[merge_index]);
      merge_index := merge_index + 1;
      if merge_index = merge_count then
        if STORE_BEFORE_MERGE then
          finish_segment();
        else
          state := storing;
        endif;
      endif;
    endif;
  endswitch;

  -- Loader. The controller has the link port first. A word written while its
  -- read is in flight, or in the cycle of the check, is read again.
  port_free := !written & !busy;
  push := false;
  switch loader
  case loader_read:
    if port_free then
      load_word := link[lookup_id];
      load_retry := false;
      loader := loader_wait;
    endif;
  case loader_wait:
    if written & written_id = lookup_id then
      load_retry := true;
    endif;
    loader := loader_check;
  case loader_check:
    if LOADER_REREAD & (load_retry | written & written_id = lookup_id) then
      loader := loader_read;
    elsif load_word.kind = absorbed_word then
      lookup_id := load_word.survivor;
      loader := loader_read;
    else
      push := true;
      pushed_last := load_word.last;
      loader := loader_idle;
    endif;
    undefine load_word;
    load_retry := false;
  endswitch;

  -- The next entry is taken when the loader is idle, or as it pushes
  take := peek_valid & (loader_before = loader_idle & window_count < WINDOW
                        | push & window_count < WINDOW - 1);

  -- Window pop, then push of the loaded entry
  if resolve then
    pop_window();
  endif;
  if push then
    window[window_count].index := load_index;
    window[window_count].root := lookup_id;
    window[window_count].last := pushed_last;
    window_count := window_count + 1;
  endif;

  -- Take of the look-ahead entry, with its lookup in the same cycle when the
  -- port is free
  if take then
    lookup_id := previous[peek_index];
    load_index := peek_index;
    if port_free then
      load_word := link[lookup_id];
      load_retry := false;
      loader := loader_wait;
    else
      loader := loader_read;
    endif;
  endif;

  -- Read of the previous table, three cycles from request to look-ahead. A
  -- read is requested with the take of the look-ahead entry, or once that
  -- register is empty with no read in flight.
  if fill = 2 then
    peek_valid := true;
    peek_index := fill_index;
    undefine fill_index;
    fill := 0;
  elsif fill = 1 then
    fill := 2;
  else
    if take then
      peek_valid := false;
      undefine peek_index;
    endif;
    if (!peek_valid | take) & read_index < ENTRIES then
      fill := 1;
      fill_index := read_index;
      read_index := read_index + 1;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

function port_wanted() : boolean;
begin
  return loader = loader_read | peek_valid & (loader = loader_idle | loader = loader_check);
end;

ruleset stall : boolean; busy : boolean do
  rule "clock"
    state != finished
    & (stall -> state = allocating | state = updating | state = merging)
    & (busy -> port_wanted())
  ==>
  begin
    clock(stall, busy);
  end;
end;

-- Segments come in angle order, so their starts and reaches never fall, and
-- no segment overlaps more entries than the window holds.
ruleset start : entry_bound; reach : entry_bound; join : boolean do
  rule "segment"
    sent < SEGMENTS & queue_count < QUEUE_ENTRIES
    & start >= horizon & reach >= last_reach & reach <= start + WINDOW
    & (join -> sent > 0)
  ==>
  begin
    queue[queue_count].index := false;
    queue[queue_count].join := join;
    queue[queue_count].start := start;
    queue[queue_count].reach := reach;
    queue_count := queue_count + 1;
    horizon := start;
    last_reach := reach;
    sent := sent + 1;
  end;
end;

rule "index"
  sent = SEGMENTS & queue_count < QUEUE_ENTRIES
==>
begin
  queue[queue_count].index := true;
  queue[queue_count].join := false;
  queue[queue_count].start := ENTRIES;
  queue[queue_count].reach := ENTRIES;
  queue_count := queue_count + 1;
  horizon := ENTRIES;
  sent := sent + 1;
end;

-- With the queue empty the horizon follows the angle of the open run
rule "horizon"
  queue_count = 0 & sent < SEGMENTS & horizon < ENTRIES
==>
begin
  horizon := horizon + 1;
end;

-- ----------------------------------------------------------------------------
-- Start: the previous table names objects of the last revolution, numbered in
-- order of first appearance, and ID 2 may have been absorbed into ID 0 there
-- ----------------------------------------------------------------------------

ruleset second : 0..1; third : 0..OLD_IDS-1; merged : boolean do
  startstate "previous revolution"
  begin
    undefine previous;
    previous[0] := 0;
    previous[1] := second;
    previous[2] := third > second + 1 ? second + 1 : third;
    undefine current_ids;
    current_count := 0;
    fresh_next := OLD_IDS;
    for o : object_id do
      undefine link[o];
      link[o].kind := free_word;
      owner[o] := free;
      undefine merged_into[o];
    end;
    for e : entry_index do
      owner[previous[e]] := live;
    end;
    if merged & owner[2] = live & owner[0] = live then
      owner[2] := absorbed;
      merged_into[2] := 0;
      link[2].kind := absorbed_word;
      link[2].survivor := 0;
    endif;
    for e : entry_index do
      alias r : link[true_root(previous[e])] do
        r.kind := root_word;
        r.last.current := false;
        r.last.index := e;
      end;
      resolved[e] := false;
    end;

    read_index := 0;
    fill := 0;
    undefine fill_index;
    peek_valid := false;
    undefine peek_index;
    loader := loader_idle;
    undefine lookup_id;
    undefine load_index;
    undefine load_word;
    load_retry := false;
    undefine window;
    window_count := 0;

    undefine queue;
    queue_count := 0;
    horizon := 0;
    last_reach := 0;
    sent := 0;

    state := idle;
    undefine survivor;
    undefine absorbed_ids;
    merge_count := 0;
    merge_index := 0;
    undefine survivor_last;
    undefine unstored_last;
    table_full := false;
    join_valid := false;
    undefine join_id;
    fault := no_fault;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A segment takes exactly the join object and the roots of the entries it
-- overlaps, or it opens a second object for one defect
invariant "segments find their roots"
  fault != roots_wrong;

-- An object closes only once its last entry is resolved, or one defect gives
-- two records
invariant "no object closes while an entry names it"
  fault != closed_early;

-- A second close of one object releases its ID twice
invariant "objects close once"
  fault != closed_twice;

-- An update, store or merge of a closed object is lost with it
invariant "operations act on open objects only"
  fault != operation_not_open;

-- A window entry always holds the root of its stored ID and that root's own
-- last entry, or a decision would use a stale root or close too early
invariant "window roots and last entries are current"
  forall w : window_slot do
    w < window_count
    -> window[w].root = true_root(previous[window[w].index])
       & (owner[window[w].root] = live -> window[w].last = link[window[w].root].last)
  end;

-- The join state names an open object, or a closed one would take a segment
invariant "join object is open"
  join_valid -> owner[join_id] = live;

-- After the index every object either closed or is stored in the new table,
-- so none is lost
invariant "no object lost at the index"
  state = finished
  -> forall o : object_id do
       owner[o] = live
       -> exists c : current_index do c < current_count & true_root(current_ids[c]) = o end
     end;

-- The walker never stops before the index has resolved the previous table
liveness "walker reaches the index"
  state = finished;

cover "loader reads a written link again" loader = loader_check & load_retry;
cover "loader follows an absorbed link" loader = loader_check & load_word.kind = absorbed_word;
cover "merge renames a window entry"
  state = merging & exists w : window_slot do
    w < window_count & window[w].root = absorbed_ids[merge_index]
  end;
cover "head entry resolved with the decision"
  state = idle & queue_count > 0 & !queue[0].index & pass_head() & window_complete();
cover "segment waits for the loader"
  state = idle & queue_count > 0 & !queue[0].index & !passed(0) & !window_complete();
cover "segment not stored in the full table" state = updating & table_full;
cover "join object survives a merge" state = merging & join_valid & join_id = survivor;
