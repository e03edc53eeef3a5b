-- The last key has set 1 and the others share set 0. Set 0 has one key more
-- than it has ways, so an update that misses there can find the set full and
-- evict its victim. One page is followed for key 0 and the last key, and the
-- other keys carry only pages that are not followed. The pipeline never
-- decides on bitmap contents, so a page that can be lost or invented anywhere
-- can be lost or invented on a followed page. Coalescer evictions come in
-- bursts of at most BURST, and a burst ends when the bank is idle.

const
  SETS: 2;
  WAYS: 2;
  KEYS: 4;
  EVENTS: 6;
  IN_DEPTH: 2;
  EVICT_DEPTH: 8;
  BURST: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  in_index_t: 0..IN_DEPTH-1;
  in_count_t: 0..IN_DEPTH;
  evict_count_t: 0..EVICT_DEPTH;
  stage_count_t: 0..3;
  event_index_t: 0..EVENTS;
  mask_t: array[way_t] of boolean;
  way_mask_t: 0..(1 << WAYS) - 1;
  kind_t: enum {UPDATE, SWEEP, DRAIN};
  drain_t: enum {DRAIN_IDLE, DRAIN_ISSUE, DRAIN_WAIT};

  entry_t: record
    valid: boolean;
    key: key_t;
    page: boolean;
  end;

  ways_t: array[way_t] of entry_t;

  event_t: record
    key: key_t;
    page: boolean;
  end;

  -- F1 and F2 registers
  read_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    event: event_t;
    data: ways_t;
  end;

  -- F3 register
  result_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    event: event_t;
    write: mask_t;
    data: ways_t;
    evict: mask_t;
    evicted: ways_t;
  end;

  -- writes of the two previous edges
  written_t: record
    valid: boolean;
    set: set_t;
    write: mask_t;
    data: ways_t;
  end;

var
  table: array[set_t] of ways_t;
  fifo: array[in_index_t] of event_t;
  fifo_count: in_count_t;
  stage1: read_t;
  stage2: read_t;
  stage3: result_t;
  written1: written_t;
  written2: written_t;
  evict_count: evict_count_t;
  reserved: evict_count_t;
  sweep_set: set_t;
  drain: drain_t;
  drain_set: set_t;
  burst: 0..BURST;
  owed: array[key_t] of boolean;
  ever: array[key_t] of boolean;

function set_of(key: key_t): set_t;
begin
  if key = KEYS - 1 then
    return 1;
  end;
  return 0;
end;

function followed(key: key_t): boolean;
begin
  return key = 0 | key = KEYS - 1;
end;

-- followed keys arrive with or without their page, the others without
function event_of(index: event_index_t): event_t;
var
  event: event_t;
  count: event_index_t;
begin
  count := 0;
  for key: key_t do
    if followed(key) then
      if count + 2 >= index then
        event.key := key;
        event.page := count + 2 = index;
        return event;
      end;
      count := count + 2;
    else
      if count + 1 = index then
        event.key := key;
        event.page := false;
        return event;
      end;
      count := count + 1;
    end;
  end;
  error "no such event";
end;

function in_flight(): stage_count_t;
var
  count: stage_count_t;
begin
  count := 0;
  if stage1.valid then count := count + 1; end;
  if stage2.valid then count := count + 1; end;
  if stage3.valid then count := count + 1; end;
  return count;
end;

function pipe_empty(): boolean;
begin
  return !stage1.valid & !stage2.valid & !stage3.valid;
end;

-- sweep operations in flight do not keep the bank busy
function idle(): boolean;
begin
  return fifo_count = 0
    & !(stage1.valid & stage1.kind = UPDATE)
    & !(stage2.valid & stage2.kind = UPDATE)
    & !(stage3.valid & stage3.kind = UPDATE);
end;

function ways_in(mask: way_mask_t): 0..WAYS;
var
  count: 0..WAYS;
begin
  count := 0;
  for way: way_t do
    if mask / (1 << way) % 2 = 1 then
      count := count + 1;
    end;
  end;
  return count;
end;

function holds(entry: entry_t; key: key_t): boolean;
begin
  return entry.valid & entry.key = key & entry.page;
end;

function carries(event: event_t; key: key_t): boolean;
begin
  return event.key = key & event.page;
end;

function carried(stage: read_t; key: key_t): boolean;
begin
  return stage.valid & stage.kind = UPDATE & carries(stage.event, key);
end;

function held(key: key_t): boolean;
begin
  for index: in_index_t do
    if index < fifo_count & carries(fifo[index], key) then
      return true;
    end;
  end;

  if carried(stage1, key) | carried(stage2, key) then
    return true;
  end;
  if stage3.valid & stage3.kind = UPDATE & carries(stage3.event, key) then
    return true;
  end;

  for way: way_t do
    if holds(table[set_of(key)][way], key) then return true; end;
    if stage3.valid & stage3.write[way] & holds(stage3.data[way], key) then return true; end;
    if stage3.valid & stage3.evict[way] & holds(stage3.evicted[way], key) then return true; end;
  end;
  return false;
end;

-- F2: forward, compare, merge, pick the victim or the way a sweep evicts
procedure resolve(var result: result_t; old: way_mask_t; oldest: way_t);
var
  view: ways_t;
  hit: boolean;
  hit_way: way_t;
  target: way_t;
  found: boolean;
begin
  result.valid := true;
  result.kind := stage2.kind;
  result.set := stage2.set;
  result.event := stage2.event;

  -- forwarding, newest first
  for way: way_t do
    if stage3.valid & stage3.set = stage2.set & stage3.write[way] then
      view[way] := stage3.data[way];
    elsif written1.valid & written1.set = stage2.set & written1.write[way] then
      view[way] := written1.data[way];
    elsif written2.valid & written2.set = stage2.set & written2.write[way] then
      view[way] := written2.data[way];
    else
      view[way] := stage2.data[way];
    end;
    result.write[way] := false;
    result.evict[way] := false;
    undefine result.data[way];
    undefine result.evicted[way];
  end;

  -- ways that leave
  for way: way_t do
    if stage2.kind = DRAIN then
      if view[way].valid then
        result.evict[way] := true;
      end;
    elsif stage2.kind = SWEEP & view[way].valid & old / (1 << way) % 2 = 1 then
      result.evict[way] := true;
    end;
  end;

  if stage2.kind = UPDATE then
    hit := false;
    for way: way_t do
      if view[way].valid & view[way].key = stage2.event.key then
        assert !hit "two ways hold one key";
        hit := true;
        hit_way := way;
      end;
    end;

    -- an update evicts no way but its victim
    if hit then
      target := hit_way;
    else
      found := false;
      for way: way_t do
        if !found & !view[way].valid then
          found := true;
          target := way;
        end;
      end;
      if !found then
        target := oldest;
        result.evict[target] := true;
      end;
    end;

    if result.evict[target] then
      result.evicted[target] := view[target];
    end;

    result.write[target] := true;
    result.data[target].valid := true;
    result.data[target].key := stage2.event.key;
    result.data[target].page := stage2.event.page | (hit & view[target].page);
  end;

  for way: way_t do
    if result.evict[way] & (stage2.kind != UPDATE | way != target) then
      result.evicted[way] := view[way];
      result.write[way] := true;
      result.data[way].valid := false;
    end;
  end;
end;

procedure push_evictions();
var
  key: key_t;
begin
  for way: way_t do
    if stage3.evict[way] then
      assert evict_count < EVICT_DEPTH "eviction FIFO overflow";
      evict_count := evict_count + 1;
      key := stage3.evicted[way].key;
      if stage3.evicted[way].page then
        assert ever[key] "eviction holds a page never written";
        owed[key] := false;
      end;
    end;
  end;
end;

startstate
begin
  for set: set_t do
    for way: way_t do
      table[set][way].valid := false;
      undefine table[set][way].key;
      undefine table[set][way].page;
    end;
  end;
  undefine fifo;
  fifo_count := 0;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine written1;
  written1.valid := false;
  undefine written2;
  written2.valid := false;
  evict_count := 0;
  reserved := 0;
  sweep_set := 0;
  drain := DRAIN_IDLE;
  undefine drain_set;
  burst := 0;
  for key: key_t do
    owed[key] := false;
    ever[key] := false;
  end;
end;

-- Ages are not kept. old is the way that a sweep evicts at F2, or none, and
-- oldest the victim of an update that misses in a full set. Any one valid way
-- is the lowest aged way under some ages, so this covers every epoch period
-- and age limit. Arrival 0 is none, the others are listed in event_of.
ruleset arrival: event_index_t; old: way_mask_t; oldest: way_t; pop: boolean do
rule "cycle"
  (arrival = 0 | (fifo_count < IN_DEPTH & drain = DRAIN_IDLE & burst < BURST))
  & (!pop | evict_count > 0)
  & (old = 0 | (stage2.valid & stage2.kind = SWEEP & ways_in(old) = 1))
  & (oldest = 0 | (stage2.valid & stage2.kind = UPDATE))
==>
var
  next3: result_t;
  issue: read_t;
  issued: boolean;
  event: event_t;
begin
  -- F2 of the operation in stage2
  undefine next3;
  next3.valid := false;
  if stage2.valid then
    resolve(next3, old, oldest);
  end;

  -- F0 issue
  undefine issue;
  issue.valid := false;
  issued := false;
  if evict_count + reserved + WAYS <= EVICT_DEPTH then
    if drain = DRAIN_ISSUE then
      issue.kind := DRAIN;
      issue.set := drain_set;
      issued := true;
    elsif fifo_count > 0 then
      issue.kind := UPDATE;
      issue.set := set_of(fifo[0].key);
      issue.event := fifo[0];
      issued := true;
    elsif drain = DRAIN_IDLE then
      issue.kind := SWEEP;
      issue.set := sweep_set;
      issued := true;
    end;
  end;

  -- read at the issue edge; a way written at the same edge reads undefined
  if issued then
    issue.valid := true;
    for way: way_t do
      if stage3.valid & stage3.set = issue.set & stage3.write[way] then
        undefine issue.data[way];
      else
        issue.data[way] := table[issue.set][way];
      end;
    end;
  end;

  -- F3 write and eviction push
  -- Older copies of a written way are undefined, since forwarding must
  -- never use them. This also keeps stale copies out of the state.
  if stage3.valid then
    for way: way_t do
      if stage3.write[way] then
        table[stage3.set][way] := stage3.data[way];
        if stage1.valid & stage1.set = stage3.set then
          undefine stage1.data[way];
        end;
        if written1.valid & written1.set = stage3.set then
          undefine written1.data[way];
        end;
      end;
    end;
    push_evictions();
    reserved := reserved - WAYS;
  end;

  -- write history
  written2 := written1;
  undefine written1;
  written1.valid := false;
  if stage3.valid then
    written1.valid := true;
    written1.set := stage3.set;
    written1.write := stage3.write;
    written1.data := stage3.data;
  end;

  stage3 := next3;
  stage2 := stage1;
  stage1 := issue;

  -- issue bookkeeping
  if issued then
    reserved := reserved + WAYS;
    switch issue.kind
    case UPDATE:
      for index: in_index_t do
        if index + 1 < fifo_count then
          fifo[index] := fifo[index + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    case SWEEP:
      sweep_set := (sweep_set + 1) % SETS;
    case DRAIN:
      if drain_set = SETS - 1 then
        drain := DRAIN_WAIT;
        undefine drain_set;
      else
        drain_set := drain_set + 1;
      end;
    end;
  end;

  -- coalescer eviction arriving
  if arrival != 0 then
    event := event_of(arrival);
    if event.page then
      owed[event.key] := true;
      ever[event.key] := true;
    end;
    fifo[fifo_count] := event;
    fifo_count := fifo_count + 1;
    burst := burst + 1;
  end;

  if idle() then
    burst := 0;
  end;

  if pop then
    evict_count := evict_count - 1;
  end;

  -- drain sweep done once its last operation has written
  if drain = DRAIN_WAIT & pipe_empty() then
    for followed_key: key_t do
      assert !owed[followed_key] "page left in the bank after the drain sweep";
    end;
    drain := DRAIN_IDLE;
  end;
end;
end;

rule "drain sweep request"
  drain = DRAIN_IDLE & idle()
==>
begin
  drain := DRAIN_ISSUE;
  drain_set := 0;
end;

invariant "one entry per key and set"
  forall set: set_t do
    forall way: way_t do
      table[set][way].valid ->
        (set_of(table[set][way].key) = set
         & forall other: way_t do
             other != way & table[set][other].valid -> table[set][other].key != table[set][way].key
           end)
    end
  end;

invariant "no page lost"
  forall key: key_t do
    owed[key] -> held(key)
  end;

invariant "credits match operations in flight"
  reserved = WAYS * in_flight();
