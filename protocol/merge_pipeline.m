-- Merge-table pipeline, cycle by cycle

const
  SLOTS: 2;
  ENTRIES: 3;
  LINES: 3;
  SETS: 2;
  LANES: 2;
  NO_GROUP: LINES*LINES;

  -- fault switches, true in the design
  KEEP_ON_MATCH: true;
  CANCEL_OUTSTANDING: true;
  CANCEL_FREED: true;
  CLEAR_ON_FILL: true;

type
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  entry_t: 0..ENTRIES-1;
  entry_sel_t: 0..ENTRIES;
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  lane_t: 0..LANES-1;
  seq_t: 0..SLOTS-1;
  group_t: 0..LINES*LINES;
  elem_state_t: enum { WAITING, PLACED };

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
    valid: boolean;
    line: line_t;
    outstanding: boolean;
  end;

var
  entry: array [entry_t] of entry_rec;
  read_line: array [entry_t] of line_t;
  tag: array [set_t] of line_t;
  store: array [set_t] of line_t;

  slot: array [slot_t] of slot_rec;
  head: slot_t;
  count: count_t;
  next_seq: seq_t;
  expect_seq: seq_t;

  grp_valid: boolean;
  grp_line: array [lane_t] of line_t;

  look_valid: boolean;
  look_entry: entry_t;
  look_tag: line_t;
  look_data: line_t;

  fill_valid: boolean;
  fill_entry: entry_t;
  fill_data: line_t;

  resp_valid: boolean;
  resp_seq: seq_t;

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function slot_at(i: count_t): slot_t;
begin
  return (head + i) % SLOTS;
end;

-- element waits on entry e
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

-- oldest slot waiting on e, SLOTS when none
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

-- the lookup candidates: the oldest slot with a waiting element on an entry without a read
function lookup_slot(): count_t;
begin
  for i: 0..SLOTS-1 do
    if i < count then
      for e: entry_t do
        if !entry[e].outstanding & slot_waits(slot_at(i), e) then
          return i;
        end;
      end;
    end;
  end;
  return SLOTS;
end;

-- the same, passing over the entry whose compare runs in this cycle
function other_lookup_slot(): count_t;
begin
  for i: 0..SLOTS-1 do
    if i < count then
      for e: entry_t do
        if !entry[e].outstanding & slot_waits(slot_at(i), e) & !(look_valid & look_entry = e) then
          return i;
        end;
      end;
    end;
  end;
  return SLOTS;
end;

function lane_matches(e: entry_t): boolean;
begin
  if !grp_valid | !entry[e].valid then
    return false;
  end;
  for k: lane_t do
    if grp_line[k] = entry[e].line then
      return true;
    end;
  end;
  return false;
end;

function new_lines(): 0..LANES;
var
  n: 0..LANES;
  known: boolean;
begin
  n := 0;
  for k: lane_t do
    known := false;
    for e: entry_t do
      if entry[e].valid & entry[e].line = grp_line[k] then
        known := true;
      end;
    end;
    for j: lane_t do
      if j < k & grp_line[j] = grp_line[k] then
        known := true;
      end;
    end;
    if !known then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entries(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function group_accepted(): boolean;
begin
  return grp_valid & count < SLOTS & new_lines() <= free_entries();
end;

function head_complete(): boolean;
begin
  if count = 0 then
    return false;
  end;
  for k: lane_t do
    if slot[head].elem[k].state != PLACED then
      return false;
    end;
  end;
  return true;
end;

function idle(): boolean;
begin
  if count != 0 | grp_valid | look_valid | fill_valid | resp_valid then
    return false;
  end;
  for e: entry_t do
    if entry[e].valid then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  for e: entry_t do
    entry[e].valid := false;
    entry[e].outstanding := false;
    undefine entry[e].line;
    undefine read_line[e];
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
  grp_valid := false;
  undefine grp_line;
  look_valid := false;
  undefine look_entry;
  undefine look_tag;
  undefine look_data;
  fill_valid := false;
  undefine fill_entry;
  undefine fill_data;
  resp_valid := false;
  undefine resp_seq;
end;

-- One core cycle. The next group has lines (arrive / LINES, arrive % LINES), or none when arrive
-- is NO_GROUP. Memory answers entry fill, or nothing when fill is ENTRIES. The scheduler
-- takes pick among the oldest waiting slot's entries, or among those of the oldest slot that
-- waits on an entry other than the one in the compare stage. The host takes the response
-- when drain is set.
ruleset arrive: group_t; fill: entry_sel_t; pick: entry_t; drain: boolean do
rule "cycle"
  (drain -> resp_valid)
  & (fill = ENTRIES | !isundefined(read_line[fill]))
  & (fill != ENTRIES -> pick = 0)
  & (arrive = NO_GROUP | !grp_valid | group_accepted())
  & (fill = ENTRIES & lookup_slot() < SLOTS
       -> (!entry[pick].outstanding
           & (slot_waits(slot_at(lookup_slot()), pick)
              | (other_lookup_slot() < SLOTS & slot_waits(slot_at(other_lookup_slot()), pick)
                 & !(look_valid & look_entry = pick)))))
  & (fill = ENTRIES & lookup_slot() = SLOTS -> pick = 0)
==>
var
  old_entry: array [entry_t] of entry_rec;
  old_slot: array [slot_t] of slot_rec;
  old_head: slot_t;
  old_count: count_t;
  old_tag: array [set_t] of line_t;
  old_store: array [set_t] of line_t;
  old_read_line: array [entry_t] of line_t;
  accept: boolean;
  retire: boolean;
  compare_valid: boolean;
  cmp_entry: entry_t;
  cmp_hit: boolean;
  cmp_data: line_t;
  served: count_t;
  served_slot: slot_t;
  keep: boolean;
  others: boolean;
  matched: boolean;
  tail: slot_t;
  lookup_from: count_t;
  e: entry_t;
  assigned: array [lane_t] of entry_t;
  found: boolean;
begin
  old_entry := entry;
  old_slot := slot;
  old_head := head;
  old_count := count;
  old_tag := tag;
  old_store := store;
  old_read_line := read_line;
  accept := group_accepted();
  lookup_from := lookup_slot();

  -- response register and host handshake
  if resp_valid & drain then
    assert resp_seq = expect_seq "responses out of order";
    expect_seq := (expect_seq + 1) % SLOTS;
    resp_valid := false;
    undefine resp_seq;
  end;
  retire := head_complete() & (!resp_valid | drain);
  if head_complete() & (!resp_valid | drain) then
    resp_valid := true;
    resp_seq := old_slot[old_head].seq;
  end;

  -- compare stage, a lookup or a fill
  compare_valid := false;
  if look_valid then
    cmp_entry := look_entry;
    compare_valid := true;
    if !old_entry[cmp_entry].valid then
      assert CANCEL_FREED "compare of an entry freed by the previous compare";
      compare_valid := false;
    elsif old_entry[cmp_entry].outstanding & CANCEL_OUTSTANDING then
      compare_valid := false;
    end;
    if compare_valid then
      cmp_hit := !isundefined(look_tag);
      if cmp_hit then
        cmp_hit := look_tag = old_entry[cmp_entry].line;
      end;
      if cmp_hit then
        cmp_data := look_data;
      end;
    end;
  end;
  if fill_valid then
    assert !look_valid "fill and lookup in one compare";
    cmp_entry := fill_entry;
    compare_valid := true;
    assert old_entry[cmp_entry].valid & old_entry[cmp_entry].outstanding "fill for an entry without a read";
    cmp_hit := true;
    cmp_data := fill_data;
    entry[cmp_entry].outstanding := !CLEAR_ON_FILL;
  end;

  if compare_valid & !cmp_hit then
    assert !old_entry[cmp_entry].outstanding "second read for an entry whose read is outstanding";
    entry[cmp_entry].outstanding := true;
    read_line[cmp_entry] := old_entry[cmp_entry].line;
  end;

  if compare_valid & cmp_hit then
    -- served elements are chosen here and carried as a mask
    served := oldest_on(cmp_entry);
    others := false;
    for i: 0..SLOTS-1 do
      if i < old_count & i != served then
        if slot_waits(slot_at(i), cmp_entry) then
          others := true;
        end;
      end;
    end;
    if served < SLOTS then
      served_slot := slot_at(served);
      for k: lane_t do
        if waits(served_slot, k, cmp_entry) then
          slot[served_slot].elem[k].state := PLACED;
          slot[served_slot].elem[k].data := cmp_data;
          undefine slot[served_slot].elem[k].entry;
        end;
      end;
    end;
    keep := others | (KEEP_ON_MATCH & lane_matches(cmp_entry));
    if !keep then
      entry[cmp_entry].valid := false;
      entry[cmp_entry].outstanding := false;
      undefine entry[cmp_entry].line;
    end;
  end;

  -- retire the head slot into the response register
  if retire then
    slot[old_head].busy := false;
    undefine slot[old_head].seq;
    undefine slot[old_head].elem;
    head := (old_head + 1) % SLOTS;
  end;

  -- merge stage, lane-to-entry and lane-to-lane compare, then allocate
  if accept then
    tail := (old_head + old_count) % SLOTS;
    for k: lane_t do
      found := false;
      for f: entry_t do
        if !found & old_entry[f].valid & old_entry[f].line = grp_line[k] then
          assigned[k] := f;
          found := true;
        end;
      end;
      for j: lane_t do
        if !found & j < k & grp_line[j] = grp_line[k] then
          assigned[k] := assigned[j];
          found := true;
        end;
      end;
      if !found then
        for f: entry_t do
          if !found & !entry[f].valid & !old_entry[f].valid then
            assigned[k] := f;
            found := true;
            entry[f].valid := true;
            entry[f].line := grp_line[k];
            entry[f].outstanding := false;
          end;
        end;
      end;
      assert found "group accepted without an entry";
    end;
    slot[tail].busy := true;
    slot[tail].seq := next_seq;
    next_seq := (next_seq + 1) % SLOTS;
    for k: lane_t do
      slot[tail].elem[k].line := grp_line[k];
      slot[tail].elem[k].entry := assigned[k];
      slot[tail].elem[k].state := WAITING;
      undefine slot[tail].elem[k].data;
    end;
  end;
  count := old_count - (retire ? 1 : 0) + (accept ? 1 : 0);

  -- lookup scheduler, or a fill in its place
  look_valid := false;
  undefine look_entry;
  undefine look_tag;
  undefine look_data;
  fill_valid := false;
  undefine fill_entry;
  undefine fill_data;
  if fill != ENTRIES then
    e := fill;
    tag[set_of(old_read_line[e])] := old_read_line[e];
    store[set_of(old_read_line[e])] := old_read_line[e];
    fill_valid := true;
    fill_entry := e;
    fill_data := old_read_line[e];
    undefine read_line[e];
  elsif lookup_from < SLOTS then
    look_valid := true;
    look_entry := pick;
    if !isundefined(old_tag[set_of(old_entry[pick].line)]) then
      look_tag := old_tag[set_of(old_entry[pick].line)];
      look_data := old_store[set_of(old_entry[pick].line)];
    end;
  end;

  -- next group from the address generators
  if !grp_valid | accept then
    if arrive != NO_GROUP then
      grp_valid := true;
      grp_line[0] := arrive / LINES;
      grp_line[1] := arrive % LINES;
    else
      grp_valid := false;
      undefine grp_line;
    end;
  end;
end;
end;

-- data: a placed element holds its own line's word
invariant "data"
  forall s: slot_t do forall k: lane_t do
    (slot[s].busy & slot[s].elem[k].state = PLACED) -> slot[s].elem[k].data = slot[s].elem[k].line
  end end;

-- ownership: a waiting element's entry holds its line
invariant "waiting element owns a valid entry"
  forall s: slot_t do forall k: lane_t do
    (slot[s].busy & slot[s].elem[k].state = WAITING)
      -> (entry[slot[s].elem[k].entry].valid & entry[slot[s].elem[k].entry].line = slot[s].elem[k].line)
  end end;

invariant "no two entries hold one line"
  forall a: entry_t do forall b: entry_t do
    (a < b & entry[a].valid & entry[b].valid) -> entry[a].line != entry[b].line
  end end;

invariant "read only for an outstanding entry"
  forall e: entry_t do
    (!isundefined(read_line[e]) -> (entry[e].outstanding & entry[e].line = read_line[e]))
    & (entry[e].outstanding -> entry[e].valid)
  end;

-- no leak: every valid entry is used by a slot or a lane in the merge stage
invariant "every valid entry has a user"
  forall e: entry_t do
    entry[e].valid -> (lane_matches(e) | exists s: slot_t do slot_waits(s, e) end)
  end;

invariant "slot count matches busy slots"
  forall i: slot_t do
    slot[slot_at(i)].busy = (i < count)
  end;
