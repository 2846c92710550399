-- one rule is one message taken by its receiver. A row holds the tile address
-- that its data came from, which stands in for the data.

const
  SLOTS: 2;
  ENTRIES: 2;
  TILES: 3;
  TAGS: 2;
  BEATS: 2;
  CREDITS: 1;

  -- run.sh sets FAULT to one of the numbers below for the fault runs
  FAULT: 0;
  L1_NO_RESET: 1;
  INTERLEAVE: 2;
  ONE_PLANE: 3;
  BEAT_ORDER: 4;
  COMMAND_LATE: 5;
  INVALIDATE_EARLY: 6;
  RESERVE_CREDIT: 7;

type
  slot_t: 1..SLOTS;
  entry_t: 1..ENTRIES;
  tile_t: 1..TILES;
  tag_t: scalarset(TAGS);
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  fifo_t: 0..ENTRIES-1;
  fill_t: 0..ENTRIES;
  credit_t: 0..CREDITS;
  plane_t: enum { DEPTH, STENCIL };

  -- id 0 stands for the metadata id 8'h80, id e for the fill of entry e
  id_t: 0..ENTRIES;

  -- what the metadata and the format make of a tile
  layout_t: enum { CLEAR_TILE, PACKED_TILE, SEPARATE_TILE };

  request_state_t: enum { IDLE, SENT, WAITING, READY };
  entry_state_t: enum { FREE, MISSED, CLEARING, FILLING };
  arbiter_state_t: enum { ARBITER_IDLE, LOOKUP, META_WAIT, ISSUE, COMMAND };

var
  layout: array [tile_t] of layout_t;

  -- sampler
  request: array [tag_t] of record
    state: request_state_t;
    tile: tile_t;
    plane: plane_t;
    slot: slot_t;
  end;

  -- slice
  slot: array [slot_t] of record
    key: tile_t;
    valid: boolean;
    pending: boolean;
  end;
  row: array [slot_t] of array [plane_t] of array [beat_t] of tile_t;
  entry: array [entry_t] of record
    state: entry_state_t;
    slot: slot_t;
    tile: tile_t;
    plane: plane_t;
    count: count_t;
  end;
  pairing: record
    busy: boolean;
    tile: tile_t;
  end;

  -- refill arbiter
  fifo: array [fifo_t] of entry_t;
  fifo_count: fill_t;
  arbiter: record
    state: arbiter_state_t;
    entry: entry_t;
    reserved: boolean;
  end;
  meta_valid: boolean;
  outstanding: array [id_t] of record
    busy: boolean;
    received: count_t;
  end;
  credits: credit_t;

  -- L1 port, reset with the block
  credit_wire: boolean;
  l1_queue: record
    busy: boolean;
    id: id_t;
    tile: tile_t;
  end;
  l1: array [id_t] of record
    busy: boolean;
    tile: tile_t;
    sent: array [beat_t] of boolean;
  end;
  l1_current: id_t;

  -- one core reset per run, so that liveness is proved without it afterwards
  reset_spent: boolean;

function beats_of(i: id_t): count_t;
begin
  if i = 0 then
    return 1;
  end;
  return BEATS;
end;

function queued_on_slot(s: slot_t): boolean;
begin
  return exists r: tag_t do
    (request[r].state = WAITING | request[r].state = READY) & request[r].slot = s
  endexists;
end;

function owner(s: slot_t): entry_t;
begin
  for e: entry_t do
    if entry[e].state != FREE then
      if entry[e].slot = s then
        return e;
      end;
    end;
  end;
  error "pending slot without a miss entry";
end;

function holds(s: slot_t; p: plane_t; t: tile_t): boolean;
begin
  for b: beat_t do
    if isundefined(row[s][p][b]) then
      return false;
    end;
    if row[s][p][b] != t then
      return false;
    end;
  end;
  return true;
end;

procedure write_plane(s: slot_t; e: entry_t; p: plane_t; b: beat_t; t: tile_t);
begin
  if FAULT != ONE_PLANE | entry[e].plane = p then
    row[s][p][b] := t;
  end;
end;

procedure complete(e: entry_t);
var s: slot_t;
begin
  s := entry[e].slot;
  slot[s].valid := true;
  slot[s].pending := false;
  for r: tag_t do
    if request[r].state = WAITING & request[r].slot = s then
      request[r].state := READY;
    end;
  end;
  entry[e].state := FREE;
  undefine entry[e].slot;
  undefine entry[e].tile;
  undefine entry[e].plane;
  undefine entry[e].count;
end;

procedure clear_l1_port();
begin
  credit_wire := false;
  l1_queue.busy := false;
  undefine l1_queue.id;
  undefine l1_queue.tile;
  for i: id_t do
    l1[i].busy := false;
    undefine l1[i].tile;
    undefine l1[i].sent;
  end;
  undefine l1_current;
end;

procedure reset_block();
begin
  for r: tag_t do
    request[r].state := IDLE;
    undefine request[r].tile;
    undefine request[r].plane;
    undefine request[r].slot;
  end;
  for s: slot_t do
    undefine slot[s].key;
    slot[s].valid := false;
    slot[s].pending := false;
    undefine row[s];
  end;
  for e: entry_t do
    entry[e].state := FREE;
    undefine entry[e].slot;
    undefine entry[e].tile;
    undefine entry[e].plane;
    undefine entry[e].count;
  end;
  pairing.busy := false;
  undefine pairing.tile;
  undefine fifo;
  fifo_count := 0;
  arbiter.state := ARBITER_IDLE;
  undefine arbiter.entry;
  arbiter.reserved := false;
  meta_valid := false;
  for i: id_t do
    outstanding[i].busy := false;
    undefine outstanding[i].received;
  end;
  credits := CREDITS;
end;

procedure send_l1(i: id_t; t: tile_t);
begin
  assert credits > 0 "refill request without a credit";
  assert !l1_queue.busy "L1 request queue overflow";
  credits := credits - 1;
  l1_queue.busy := true;
  l1_queue.id := i;
  l1_queue.tile := t;
  outstanding[i].busy := true;
  outstanding[i].received := 0;
end;

procedure send_command(e: entry_t; t: tile_t);
begin
  assert entry[e].state = MISSED "fill command for an entry that is not waiting for one";
  assert entry[e].tile = t "fill command for another tile";
  entry[e].count := 0;
  if layout[t] = CLEAR_TILE then
    entry[e].state := CLEARING;
  else
    entry[e].state := FILLING;
  end;
end;

ruleset l0: layout_t; l1_layout: layout_t; l2: layout_t do
startstate "reset"
begin
  layout[1] := l0;
  layout[2] := l1_layout;
  layout[3] := l2;
  reset_block();
  clear_l1_port();
  reset_spent := false;
end;
end;

-- sampler

ruleset r: tag_t; t: tile_t; p: plane_t do
rule "sampler sends a request"
  request[r].state = IDLE
==>
begin
  request[r].state := SENT;
  request[r].tile := t;
  request[r].plane := p;
end;
end;

-- slice lookup: hit, join or miss

ruleset r: tag_t; victim: slot_t do
rule "slice looks up a request"
  request[r].state = SENT
==>
var
  found: boolean;
  s: slot_t;
  e: entry_t;
begin
  found := false;
  for v: slot_t do
    if slot[v].valid | slot[v].pending then
      if slot[v].key = request[r].tile then
        found := true;
        s := v;
      end;
    end;
  end;

  if found then
    if victim != 1 then
      return;
    end;
    request[r].slot := s;
    if slot[s].pending then
      request[r].state := WAITING;
    else
      request[r].state := READY;
    end;
    return;
  end;

  -- miss: needs a free entry and a victim that is neither pending nor queued on
  found := false;
  for f: entry_t do
    if !found & entry[f].state = FREE then
      found := true;
      e := f;
    end;
  end;
  if !found | slot[victim].pending | queued_on_slot(victim) then
    return;
  end;

  slot[victim].key := request[r].tile;
  undefine row[victim];
  slot[victim].valid := false;
  slot[victim].pending := true;
  entry[e].state := MISSED;
  entry[e].slot := victim;
  entry[e].tile := request[r].tile;
  if FAULT = ONE_PLANE then
    entry[e].plane := request[r].plane;
  end;
  request[r].slot := victim;
  request[r].state := WAITING;

  assert fifo_count < ENTRIES "miss FIFO overflow";
  fifo[fifo_count] := e;
  fifo_count := fifo_count + 1;
end;
end;

ruleset r: tag_t do
rule "slice returns a request"
  request[r].state = READY
==>
var s: slot_t;
begin
  s := request[r].slot;
  assert slot[s].valid & !slot[s].pending & slot[s].key = request[r].tile
    "return from a slot that does not hold the tile";
  assert holds(s, request[r].plane, request[r].tile) "texel from a fill of another tile";
  request[r].state := IDLE;
  undefine request[r].tile;
  undefine request[r].plane;
  undefine request[r].slot;
end;
end;

-- decoder writes a clear tile, then the fill completes

ruleset e: entry_t do
rule "slice decoder writes a clear tile"
  entry[e].state = CLEARING
==>
begin
  for b: beat_t do
    write_plane(entry[e].slot, e, DEPTH, b, entry[e].tile);
    write_plane(entry[e].slot, e, STENCIL, b, entry[e].tile);
  end;
  complete(e);
end;
end;

-- refill arbiter

rule "arbiter takes a miss"
  arbiter.state = ARBITER_IDLE & fifo_count > 0
==>
begin
  arbiter.entry := fifo[0];
  for i: fifo_t do
    if i > 0 & i < fifo_count then
      fifo[i - 1] := fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  arbiter.state := LOOKUP;
  if FAULT = RESERVE_CREDIT & credits > 0 then
    -- the credit of the tile request is taken before the metadata lookup
    credits := credits - 1;
    arbiter.reserved := true;
  end;
end;

rule "arbiter looks up the metadata"
  arbiter.state = LOOKUP & (meta_valid | (credits > 0 & !outstanding[0].busy))
==>
begin
  if meta_valid then
    arbiter.state := ISSUE;
  else
    send_l1(0, 1);
    arbiter.state := META_WAIT;
  end;
end;

rule "arbiter issues a fill"
  arbiter.state = ISSUE &
  (layout[entry[arbiter.entry].tile] = CLEAR_TILE | credits > 0 | arbiter.reserved)
==>
var
  e: entry_t;
  t: tile_t;
begin
  e := arbiter.entry;
  t := entry[e].tile;
  if arbiter.reserved then
    credits := credits + 1;
    arbiter.reserved := false;
  end;
  if layout[t] = CLEAR_TILE then
    send_command(e, t);
  elsif FAULT = COMMAND_LATE then
    send_l1(e, t);
    arbiter.state := COMMAND;
    return;
  else
    -- command no later than the request
    send_command(e, t);
    send_l1(e, t);
  end;
  arbiter.state := ARBITER_IDLE;
  undefine arbiter.entry;
end;

rule "arbiter sends the late fill command"
  arbiter.state = COMMAND
==>
begin
  send_command(arbiter.entry, entry[arbiter.entry].tile);
  arbiter.state := ARBITER_IDLE;
  undefine arbiter.entry;
end;

-- L1 port

rule "L1 takes a request and returns its credit"
  l1_queue.busy & !credit_wire
==>
var i: id_t;
begin
  i := l1_queue.id;
  assert !l1[i].busy "id reused while outstanding at the L1";
  l1[i].busy := true;
  l1[i].tile := l1_queue.tile;
  for b: beat_t do
    l1[i].sent[b] := b >= beats_of(i);
  end;
  l1_queue.busy := false;
  undefine l1_queue.id;
  undefine l1_queue.tile;
  credit_wire := true;
end;

rule "block takes a credit"
  credit_wire
==>
begin
  assert credits < CREDITS "credit returned to a full counter";
  credits := credits + 1;
  credit_wire := false;
end;

ruleset i: id_t; b: beat_t do
rule "L1 returns a beat"
  l1[i].busy & !l1[i].sent[b] &
  (FAULT = INTERLEAVE | isundefined(l1_current) | l1_current = i) &
  (FAULT = BEAT_ORDER | forall c: beat_t do c < b -> l1[i].sent[c] endforall)
==>
var
  t: tile_t;
  e: entry_t;
  s: slot_t;
  index: beat_t;
  last: boolean;
begin
  t := l1[i].tile;
  l1[i].sent[b] := true;
  if forall c: beat_t do l1[i].sent[c] endforall then
    l1[i].busy := false;
    undefine l1[i].tile;
    undefine l1[i].sent;
    undefine l1_current;
  else
    l1_current := i;
  end;

  -- arbiter: a beat whose id is not outstanding is dropped
  if !outstanding[i].busy then
    return;
  end;
  index := outstanding[i].received;
  outstanding[i].received := outstanding[i].received + 1;
  last := outstanding[i].received = beats_of(i);
  if last then
    outstanding[i].busy := false;
    undefine outstanding[i].received;
  end;

  if i = 0 then
    assert arbiter.state = META_WAIT "metadata beat that no lookup waits for";
    meta_valid := true;
    arbiter.state := LOOKUP;
    return;
  end;

  -- slice: the beat lands in the pending slot of its entry
  e := i;
  assert entry[e].state = FILLING "fill beat before its fill command";
  assert entry[e].count = index "fill beat index out of step";
  assert b = index "beats of one request out of address order";
  s := entry[e].slot;
  entry[e].count := entry[e].count + 1;
  if layout[entry[e].tile] = PACKED_TILE then
    write_plane(s, e, DEPTH, index, t);
    write_plane(s, e, STENCIL, index, t);
  else
    -- separate planes: depth as it lands, stencil halves joined in the pairing register
    write_plane(s, e, DEPTH, index, t);
    if index = 0 then
      assert !pairing.busy "first stencil half while the pairing register is full";
      pairing.busy := true;
      pairing.tile := t;
    else
      assert pairing.busy "second stencil half without a first";
      write_plane(s, e, STENCIL, 0, pairing.tile);
      write_plane(s, e, STENCIL, 1, t);
      pairing.busy := false;
      undefine pairing.tile;
    end;
  end;
  if last then
    complete(e);
  end;
end;
end;

-- drain, then invalidate; core reset at any time

rule "invalidate"
  FAULT = INVALIDATE_EARLY |
  ((forall r: tag_t do request[r].state = IDLE endforall) &
   (forall e: entry_t do entry[e].state = FREE endforall) &
   arbiter.state = ARBITER_IDLE & fifo_count = 0 &
   (forall i: id_t do !outstanding[i].busy endforall) &
   !l1_queue.busy & (forall i: id_t do !l1[i].busy endforall))
==>
begin
  for s: slot_t do
    slot[s].valid := false;
    slot[s].pending := false;
    undefine slot[s].key;
    undefine row[s];
  end;
  meta_valid := false;
end;

rule "core reset"
  !reset_spent
==>
begin
  reset_block();
  if FAULT != L1_NO_RESET then
    clear_l1_port();
  end;
  reset_spent := true;
end;

-- ownership

invariant "a slot is owned by at most one miss entry"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & entry[e1].state != FREE & entry[e2].state != FREE) -> entry[e1].slot != entry[e2].slot
  endforall endforall;

invariant "a miss entry owns a pending slot of its tile"
  forall e: entry_t do
    entry[e].state != FREE ->
      (slot[entry[e].slot].pending & slot[entry[e].slot].key = entry[e].tile)
  endforall;

invariant "a waiting request waits on a busy miss entry"
  forall r: tag_t do
    request[r].state = WAITING ->
      (slot[request[r].slot].pending & slot[request[r].slot].key = request[r].tile)
  endforall;

-- credits

invariant "no credit lost or gained"
  credits + (credit_wire ? 1 : 0) + (l1_queue.busy ? 1 : 0) + (arbiter.reserved ? 1 : 0) = CREDITS;

-- order and deadlock

liveness "every outstanding request can return"
  forall r: tag_t do request[r].state = IDLE endforall;
