-- one rule is one core_clk cycle of a slice. Every input of the cycle is a
-- ruleset parameter, and a choice that the cycle does not use is pinned to its
-- first value, so it adds no duplicate transition.

const
  SLOTS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  TILES: 3;
  TAGS: 3;
  BLOCKS: 2;

  -- run.sh sets FAULT to one of the numbers below for the fault runs
  FAULT: 0;
  NO_RELOOKUP: 1;
  NO_JOIN_HOLD: 2;
  LOOKUP_FIRST: 3;
  EARLY_DONE: 4;
  ANY_VICTIM: 5;
  LATE_POP: 6;
  QUEUE_ONLY: 7;
  PENDING_ONLY: 8;

type
  slot_t: 1..SLOTS;
  entry_t: 1..ENTRIES;
  queue_t: 1..QUEUE;
  tile_t: 1..TILES;
  tag_t: 1..TAGS;
  block_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  kind_t: enum { FILL_CLEAR, FILL_RAW, FILL_DELTA };
  phase_t: enum { MISSED, LANDING, DECODE_WAIT, DECODING };
  message_t: enum { NO_MESSAGE, COMMAND, BEAT };

var
  slot: array [slot_t] of record
    key: tile_t;
    valid: boolean;
    pending: boolean;
  end;

  -- undefined row: never written, or holding landed compressed beats
  row: array [slot_t] of array [block_t] of tile_t;

  entry: array [entry_t] of record
    busy: boolean;
    slot: slot_t;
    tile: tile_t;
    kind: kind_t;
    phase: phase_t;
    count: count_t;
  end;

  queue: array [queue_t] of record
    busy: boolean;
    tag: tag_t;
    entry: entry_t;
    slot: slot_t;
    ready: boolean;
  end;

  request: array [tag_t] of record
    busy: boolean;
    tile: tile_t;
  end;

  head: record
    busy: boolean;
    tag: tag_t;
  end;

  lookup: record
    busy: boolean;
    tag: tag_t;
    matched: boolean;
    slot: slot_t;
  end;

  decoder: record
    busy: boolean;
    entry: entry_t;
    block: block_t;
  end;

  late: array [queue_t] of boolean;

function row_holds(s: slot_t; t: tile_t): boolean;
begin
  for b: block_t do
    if isundefined(row[s][b]) then
      return false;
    end;
    if row[s][b] != t then
      return false;
    end;
  end;
  return true;
end;

function live(s: slot_t): boolean;
begin
  return slot[s].valid | slot[s].pending;
end;

function queued_on_slot(s: slot_t): boolean;
begin
  return exists q: queue_t do queue[q].busy & queue[q].slot = s endexists;
end;

function owner(s: slot_t): entry_t;
begin
  for e: entry_t do
    if entry[e].busy then
      if entry[e].slot = s then
        return e;
      end;
    end;
  end;
  error "pending slot without a miss entry";
end;

procedure retire(t: tag_t; s: slot_t);
begin
  assert request[t].busy "return of a request that is not outstanding";
  assert row_holds(s, request[t].tile) "texel from a fill of another tile";
  request[t].busy := false;
  undefine request[t].tile;
end;

procedure free_queue(q: queue_t);
begin
  queue[q].busy := false;
  undefine queue[q].tag;
  undefine queue[q].entry;
  undefine queue[q].slot;
  undefine queue[q].ready;
end;

startstate "reset"
begin
  for s: slot_t do
    undefine slot[s].key;
    slot[s].valid := false;
    slot[s].pending := false;
    undefine row[s];
  end;
  for e: entry_t do
    entry[e].busy := false;
    undefine entry[e].slot;
    undefine entry[e].tile;
    undefine entry[e].kind;
    undefine entry[e].phase;
    undefine entry[e].count;
  end;
  for q: queue_t do
    free_queue(q);
    late[q] := false;
  end;
  for t: tag_t do
    request[t].busy := false;
    undefine request[t].tile;
  end;
  head.busy := false;
  undefine head.tag;
  lookup.busy := false;
  undefine lookup.tag;
  undefine lookup.matched;
  undefine lookup.slot;
  decoder.busy := false;
  undefine decoder.entry;
  undefine decoder.block;
end;


function replay_pending(): boolean;
begin
  return exists q: queue_t do queue[q].busy & queue[q].ready endexists;
end;

function eligible(v: slot_t): boolean;
begin
  if FAULT = ANY_VICTIM then
    return true;
  elsif FAULT = QUEUE_ONLY then
    return !queued_on_slot(v);
  elsif FAULT = PENDING_ONLY then
    return !slot[v].pending;
  end;
  return !slot[v].pending & !queued_on_slot(v);
end;

function replay_first(): boolean;
begin
  if FAULT = LOOKUP_FIRST then
    return replay_pending() & !lookup.busy;
  end;
  return replay_pending();
end;

function allocating(): boolean;
begin
  if replay_first() | !lookup.busy then
    return false;
  end;
  if lookup.matched then
    if live(lookup.slot) then
      return false;
    end;
  end;
  return (exists e: entry_t do !entry[e].busy endexists) &
         (exists q: queue_t do !queue[q].busy endexists) &
         (exists v: slot_t do eligible(v) endexists);
end;

ruleset arrival: 0..TILES; message: message_t; target: entry_t; kind: kind_t;
        busy: boolean; replay: queue_t; victim: slot_t do
rule "cycle"
  (message = NO_MESSAGE -> (target = 1 & kind = FILL_CLEAR)) &
  (message = BEAT -> kind = FILL_CLEAR) &
  (message = COMMAND -> (entry[target].busy & entry[target].phase = MISSED)) &
  (message = BEAT -> (entry[target].busy & entry[target].phase = LANDING)) &
  (replay_first() -> (queue[replay].busy & queue[replay].ready)) &
  (!replay_first() -> replay = 1) &
  (allocating() -> eligible(victim)) &
  (!allocating() -> victim = 1)
==>
var
  writes: boolean;
  done: boolean;
  done_entry: entry_t;
  free_banks: boolean;
  leaves: boolean;
  allocates: boolean;
  found: boolean;
  new_entry: entry_t;
  new_queue: queue_t;
  join_entry: entry_t;
  s: slot_t;
  t: tile_t;
  free_tag: tag_t;
  pushed: array [queue_t] of boolean;
  stale: array [queue_t] of boolean;
  next_slot: array [slot_t] of record key: tile_t; valid: boolean; pending: boolean; end;
begin
  next_slot := slot;
  done := false;
  writes := false;
  allocates := false;
  leaves := false;
  for q: queue_t do
    pushed[q] := false;
    stale[q] := late[q];
  end;

  -- fill beat, highest bank priority
  if message = BEAT then
    s := entry[target].slot;
    if entry[target].kind = FILL_RAW then
      row[s][entry[target].count] := entry[target].tile;
    else
      -- compressed beats land unchanged in the slot rows
      undefine row[s][entry[target].count];
    end;
    writes := true;
    entry[target].count := entry[target].count + 1;
    if entry[target].count = BLOCKS then
      if entry[target].kind = FILL_RAW then
        done := true;
        done_entry := target;
      else
        entry[target].phase := DECODE_WAIT;
      end;
    elsif FAULT = EARLY_DONE & entry[target].kind = FILL_DELTA then
      done := true;
      done_entry := target;
    end;
  end;

  -- fill command
  if message = COMMAND then
    entry[target].kind := kind;
    entry[target].count := 0;
    if kind = FILL_CLEAR then
      entry[target].phase := DECODE_WAIT;
    else
      entry[target].phase := LANDING;
    end;
  end;

  -- decoder writes one block when no beat lands
  if decoder.busy & !writes then
    row[entry[decoder.entry].slot][decoder.block] := entry[decoder.entry].tile;
    writes := true;
    if decoder.block = BLOCKS - 1 then
      if !(done & done_entry = decoder.entry) then
        assert !done "two fills complete in one cycle";
        done := true;
        done_entry := decoder.entry;
      end;
      decoder.busy := false;
      undefine decoder.entry;
      undefine decoder.block;
    else
      decoder.block := decoder.block + 1;
    end;
  end;

  -- reads get the banks last; busy stands for decoder reads and conflict cycles
  free_banks := !writes & !busy;

  -- stage 3: a ready queued request goes ahead of the lookup register
  if replay_first() then
    if free_banks then
      retire(queue[replay].tag, queue[replay].slot);
      if FAULT = LATE_POP then
        late[replay] := true;
      else
        free_queue(replay);
      end;
    end;
  elsif lookup.busy then
    t := request[lookup.tag].tile;
    if lookup.matched & slot[lookup.slot].valid & !slot[lookup.slot].pending then
      if free_banks then
        retire(lookup.tag, lookup.slot);
        leaves := true;
      end;
    elsif lookup.matched & slot[lookup.slot].pending then
      join_entry := owner(lookup.slot);
      found := false;
      for q: queue_t do
        if !found & !queue[q].busy then
          found := true;
          new_queue := q;
        end;
      end;
      if done & done_entry = join_entry & FAULT != NO_JOIN_HOLD then
        -- the entry completes this cycle: hold one cycle, then read as a hit
      elsif found then
        queue[new_queue].busy := true;
        queue[new_queue].tag := lookup.tag;
        queue[new_queue].entry := join_entry;
        queue[new_queue].slot := lookup.slot;
        queue[new_queue].ready := false;
        pushed[new_queue] := true;
        leaves := true;
      end;
    elsif allocating() then
      for e: entry_t do
        if !allocates & !entry[e].busy then
          allocates := true;
          new_entry := e;
        end;
      end;
      found := false;
      for q: queue_t do
        if !found & !queue[q].busy then
          found := true;
          new_queue := q;
        end;
      end;
      assert !(exists q: queue_t do queue[q].busy & queue[q].slot = victim endexists)
        "slot of a queued request evicted";
      next_slot[victim].key := t;
      undefine row[victim];
      next_slot[victim].valid := false;
      next_slot[victim].pending := true;
      entry[new_entry].busy := true;
      entry[new_entry].slot := victim;
      entry[new_entry].tile := t;
      entry[new_entry].phase := MISSED;
      queue[new_queue].busy := true;
      queue[new_queue].tag := lookup.tag;
      queue[new_queue].entry := new_entry;
      queue[new_queue].slot := victim;
      queue[new_queue].ready := false;
      pushed[new_queue] := true;
      leaves := true;
    end;
  end;

  if leaves then
    lookup.busy := false;
    undefine lookup.tag;
    undefine lookup.matched;
    undefine lookup.slot;
  end;

  -- stage 2: compare the head, again next cycle after an allocation
  if head.busy & !lookup.busy & (!allocates | FAULT = NO_RELOOKUP) then
    lookup.busy := true;
    lookup.tag := head.tag;
    lookup.matched := false;
    t := request[head.tag].tile;
    for v: slot_t do
      if live(v) then
        if slot[v].key = t then
          lookup.matched := true;
          lookup.slot := v;
        end;
      end;
    end;
    head.busy := false;
    undefine head.tag;
  end;

  -- stage 1: arrival into the request buffer
  if arrival != 0 & !head.busy then
    found := false;
    for r: tag_t do
      if !found & !request[r].busy then
        found := true;
        free_tag := r;
      end;
    end;
    if found then
      request[free_tag].busy := true;
      request[free_tag].tile := arrival;
      head.busy := true;
      head.tag := free_tag;
    end;
  end;

  -- fill completion
  if done then
    s := entry[done_entry].slot;
    next_slot[s].valid := true;
    next_slot[s].pending := false;
    for q: queue_t do
      if queue[q].busy & !pushed[q] then
        if queue[q].entry = done_entry then
          queue[q].ready := true;
        end;
      end;
    end;
    entry[done_entry].busy := false;
    undefine entry[done_entry].slot;
    undefine entry[done_entry].tile;
    undefine entry[done_entry].kind;
    undefine entry[done_entry].phase;
    undefine entry[done_entry].count;
  end;

  -- decoder takes one waiting tile at a time
  if !decoder.busy then
    found := false;
    for e: entry_t do
      if !found & entry[e].busy then
        if entry[e].phase = DECODE_WAIT then
          found := true;
          decoder.busy := true;
          decoder.entry := e;
          decoder.block := 0;
          entry[e].phase := DECODING;
        end;
      end;
    end;
  end;

  -- a replay popped a cycle late, for the fault runs only
  for q: queue_t do
    if stale[q] then
      free_queue(q);
      late[q] := false;
    end;
  end;

  slot := next_slot;
end;
end;

-- ownership
invariant "a slot is owned by at most one miss entry"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & entry[e1].busy & entry[e2].busy) -> entry[e1].slot != entry[e2].slot
  endforall endforall;

invariant "a miss entry owns a pending slot of its tile"
  forall e: entry_t do
    entry[e].busy -> (slot[entry[e].slot].pending & slot[entry[e].slot].key = entry[e].tile)
  endforall;

invariant "one live slot per tile"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & live(s1) & live(s2)) -> slot[s1].key != slot[s2].key
  endforall endforall;

invariant "a waiting request waits on a busy miss entry"
  forall q: queue_t do
    (queue[q].busy & !queue[q].ready) ->
      (entry[queue[q].entry].busy & entry[queue[q].entry].slot = queue[q].slot)
  endforall;

invariant "a queued request is outstanding"
  forall q: queue_t do
    queue[q].busy -> request[queue[q].tag].busy
  endforall;

invariant "a queued request keeps its slot"
  forall q: queue_t do
    (queue[q].busy & request[queue[q].tag].busy) ->
      (live(queue[q].slot) & slot[queue[q].slot].key = request[queue[q].tag].tile)
  endforall;

-- order and deadlock
liveness "every outstanding request can return"
  forall r: tag_t do !request[r].busy endforall;
