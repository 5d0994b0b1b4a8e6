-- Merge-table messages

const
  SLOTS: 3;
  ENTRIES: 2;
  LINES: 3;
  SETS: 2;
  LANES: 1;
  GROUPS: 3;  -- LINES ** LANES
  LOOKUPS: 2;

  -- fault switches, true in the design
  KEEP_ON_JOIN: true;
  CANCEL_OUTSTANDING: true;
  CANCEL_FREED: true;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  lane_t: 0..LANES-1;
  seq_t: 0..SLOTS-1;
  group_t: 0..GROUPS-1;

  entry_state_t: enum { FREE, HELD, OUTSTANDING };
  elem_state_t: enum { JOINING, WAITING, PLACED };

  lookup_kind_t: enum { LOOKUP, HIT, MISS };
  memory_kind_t: enum { IDLE, READ, FILL };
  lookup_index_t: 0..LOOKUPS-1;

  lookup_message_t: record
    valid: boolean;
    kind: lookup_kind_t;
    entry: entry_t;
    line: line_t;
    data: line_t;
  end;

  element_t: record
    line: line_t;
    entry: entry_t;
    state: elem_state_t;
    data: line_t;
  end;

  slot_rec: record
    busy: boolean;
    seq: seq_t;
    elem: array [lane_t] of element_t;
  end;

  entry_rec: record
    state: entry_state_t;
    line: line_t;
  end;

var
  entry: array [entry_t] of entry_rec;
  tag: array [set_t] of line_t;
  store: array [set_t] of line_t;
  slot: array [slot_t] of slot_rec;
  head: slot_t;
  count: count_t;
  next_seq: seq_t;
  expect_seq: seq_t;
  -- messages in flight: lane joins sit in the element (JOINING), lookups and their
  -- results in a small channel, reads and fills one per entry
  lookup_net: array [lookup_index_t] of lookup_message_t;
  memory_net: array [entry_t] of memory_kind_t;

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function slot_at(i: count_t): slot_t;
begin
  return (head + i) % SLOTS;
end;

function waits(s: slot_t; k: lane_t; e: entry_t): boolean;
begin
  return slot[s].busy & slot[s].elem[k].state = WAITING & slot[s].elem[k].entry = e;
end;

function slot_waits(s: slot_t; e: entry_t): boolean;
begin
  for k: lane_t do
    if waits(s, k, e) then
      return true;
    end;
  end;
  return false;
end;

function oldest_on(e: entry_t): count_t;
begin
  for i: 0..SLOTS-1 do
    if i < count then
      if slot_waits(slot_at(i), e) then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function lookup_slot(): count_t;
begin
  for i: 0..SLOTS-1 do
    if i < count then
      for e: entry_t do
        if entry[e].state = HELD & slot_waits(slot_at(i), e) then
          return i;
        end;
      end;
    end;
  end;
  return SLOTS;
end;

function joins_in_flight(e: entry_t): boolean;
begin
  for s: slot_t do
    for k: lane_t do
      if slot[s].busy & slot[s].elem[k].state = JOINING & slot[s].elem[k].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_entries(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_line(l: line_t): boolean;
begin
  for e: entry_t do
    if entry[e].state != FREE & entry[e].line = l then
      return true;
    end;
  end;
  return false;
end;

-- place the oldest waiting slot's elements, then keep or free the entry
procedure serve(e: entry_t; d: line_t);
var
  served: count_t;
  s: slot_t;
  others: boolean;
begin
  served := oldest_on(e);
  others := false;
  for i: 0..SLOTS-1 do
    if i < count & i != served then
      if slot_waits(slot_at(i), e) then
        others := true;
      end;
    end;
  end;
  if served < SLOTS then
    s := slot_at(served);
    for k: lane_t do
      if waits(s, k, e) then
        slot[s].elem[k].state := PLACED;
        slot[s].elem[k].data := d;
        undefine slot[s].elem[k].entry;
      end;
    end;
  end;
  if others | (KEEP_ON_JOIN & joins_in_flight(e)) then
    entry[e].state := HELD;
  else
    entry[e].state := FREE;
    undefine entry[e].line;
  end;
end;

startstate "reset"
begin
  for e: entry_t do
    entry[e].state := FREE;
    undefine entry[e].line;
  end;
  undefine tag;
  undefine store;
  for s: slot_t do
    slot[s].busy := false;
    undefine slot[s].seq;
    undefine slot[s].elem;
  end;
  head := 0;
  count := 0;
  next_seq := 0;
  expect_seq := 0;
  for i: lookup_index_t do
    lookup_net[i].valid := false;
    undefine lookup_net[i].kind;
    undefine lookup_net[i].entry;
    undefine lookup_net[i].line;
    undefine lookup_net[i].data;
  end;
  for e: entry_t do
    memory_net[e] := IDLE;
  end;
end;

-- line of lane k in group g
function lane_line(g: group_t; k: lane_t): line_t;
var
  v: group_t;
begin
  v := g;
  for j: lane_t do
    if j < k then
      v := v / LINES;
    end;
  end;
  return v % LINES;
end;

function new_lines(g: group_t): 0..LANES;
var
  n: 0..LANES;
  known: boolean;
begin
  n := 0;
  for k: lane_t do
    known := held_line(lane_line(g, k));
    for j: lane_t do
      if j < k & lane_line(g, j) = lane_line(g, k) then
        known := true;
      end;
    end;
    if !known then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a group of lanes takes a slot; matched lanes send a join, new lines allocate
ruleset g: group_t do
rule "allocate"
  count < SLOTS
  & free_entries() >= new_lines(g)
==>
var
  tail: slot_t;
  l: line_t;
  found: boolean;
begin
  tail := (head + count) % SLOTS;
  slot[tail].busy := true;
  slot[tail].seq := next_seq;
  next_seq := (next_seq + 1) % SLOTS;
  for k: lane_t do
    l := lane_line(g, k);
    slot[tail].elem[k].line := l;
    undefine slot[tail].elem[k].data;
    found := false;
    for j: lane_t do
      if !found & j < k & slot[tail].elem[j].line = l then
        found := true;
        slot[tail].elem[k].entry := slot[tail].elem[j].entry;
        slot[tail].elem[k].state := slot[tail].elem[j].state;
      end;
    end;
    for e: entry_t do
      if !found & entry[e].state != FREE & entry[e].line = l then
        found := true;
        slot[tail].elem[k].entry := e;
        slot[tail].elem[k].state := JOINING;
      end;
    end;
    for e: entry_t do
      if !found & entry[e].state = FREE then
        found := true;
        entry[e].state := HELD;
        entry[e].line := l;
        slot[tail].elem[k].entry := e;
        slot[tail].elem[k].state := WAITING;
      end;
    end;
  end;
  count := count + 1;
end;
end;

-- a lane's join reaches its entry
ruleset s: slot_t; k: lane_t do
rule "join"
  slot[s].busy & slot[s].elem[k].state = JOINING
==>
var
  e: entry_t;
begin
  e := slot[s].elem[k].entry;
  assert entry[e].state != FREE "join for a freed entry";
  assert entry[e].line = slot[s].elem[k].line "join for an entry that holds another line";
  slot[s].elem[k].state := WAITING;
end;
end;

-- lookup scheduler, oldest waiting slot, entries without a read
ruleset e: entry_t do
rule "lookup"
  lookup_slot() < SLOTS
  & slot_waits(slot_at(lookup_slot()), e)
  & entry[e].state = HELD
  & exists i: lookup_index_t do !lookup_net[i].valid end
==>
var
  done: boolean;
begin
  done := false;
  for i: lookup_index_t do
    if !done & !lookup_net[i].valid then
      lookup_net[i].valid := true;
      lookup_net[i].kind := LOOKUP;
      lookup_net[i].entry := e;
      lookup_net[i].line := entry[e].line;
      done := true;
    end;
  end;
end;
end;

-- data buffer tag compare
ruleset i: lookup_index_t do
rule "tag compare"
  lookup_net[i].valid & lookup_net[i].kind = LOOKUP
==>
var
  l: line_t;
begin
  l := lookup_net[i].line;
  if !isundefined(tag[set_of(l)]) & tag[set_of(l)] = l then
    lookup_net[i].kind := HIT;
    lookup_net[i].data := store[set_of(l)];
  else
    lookup_net[i].kind := MISS;
  end;
end;
end;

-- merge table takes the lookup result
ruleset i: lookup_index_t do
rule "lookup result"
  lookup_net[i].valid & lookup_net[i].kind != LOOKUP
==>
var
  r: lookup_message_t;
  e: entry_t;
begin
  r := lookup_net[i];
  e := r.entry;
  lookup_net[i].valid := false;
  undefine lookup_net[i].kind;
  undefine lookup_net[i].entry;
  undefine lookup_net[i].line;
  undefine lookup_net[i].data;
  if entry[e].state = FREE then
    assert CANCEL_FREED "lookup result for a freed entry";
  elsif entry[e].line != r.line then
    assert CANCEL_FREED "lookup result for an entry that holds another line";
  elsif entry[e].state = OUTSTANDING & CANCEL_OUTSTANDING then
  elsif r.kind = HIT then
    serve(e, r.data);
  else
    assert memory_net[e] = IDLE "second read for an entry whose read is outstanding";
    entry[e].state := OUTSTANDING;
    memory_net[e] := READ;
  end;
end;
end;

-- memory answers reads in any order
ruleset e: entry_t do
rule "memory"
  memory_net[e] = READ
==>
begin
  memory_net[e] := FILL;
end;
end;

-- fill writes the buffer and is forwarded to the oldest waiting slot
ruleset e: entry_t do
rule "fill"
  memory_net[e] = FILL
==>
var
  l: line_t;
begin
  assert entry[e].state = OUTSTANDING "fill for an entry without a read";
  l := entry[e].line;
  memory_net[e] := IDLE;
  tag[set_of(l)] := l;
  store[set_of(l)] := l;
  serve(e, l);
end;
end;

-- head slot complete, response in order
rule "respond"
  count > 0
  & forall k: lane_t do slot[head].elem[k].state = PLACED end
==>
begin
  assert slot[head].seq = expect_seq "responses out of order";
  expect_seq := (expect_seq + 1) % SLOTS;
  slot[head].busy := false;
  undefine slot[head].seq;
  undefine slot[head].elem;
  head := (head + 1) % SLOTS;
  count := count - 1;
end;

invariant "data"
  forall s: slot_t do forall k: lane_t do
    (slot[s].busy & slot[s].elem[k].state = PLACED) -> slot[s].elem[k].data = slot[s].elem[k].line
  end end;

invariant "waiting element owns a held entry"
  forall s: slot_t do forall k: lane_t do
    (slot[s].busy & slot[s].elem[k].state = WAITING)
      -> (entry[slot[s].elem[k].entry].state != FREE
          & entry[slot[s].elem[k].entry].line = slot[s].elem[k].line)
  end end;

invariant "no two entries hold one line"
  forall x: entry_t do forall y: entry_t do
    (x < y & entry[x].state != FREE & entry[y].state != FREE) -> entry[x].line != entry[y].line
  end end;

invariant "one read per outstanding entry"
  forall e: entry_t do
    (memory_net[e] != IDLE) = (entry[e].state = OUTSTANDING)
  end;

invariant "every held entry has a user"
  forall e: entry_t do
    entry[e].state != FREE
      -> (joins_in_flight(e) | exists s: slot_t do slot_waits(s, e) end)
  end;

liveness "drains to idle"
  count = 0 & forall i: lookup_index_t do !lookup_net[i].valid end;
