-- SIZES
const
  ROWS: 2;                -- both rows hash to the one set
  WAYS: 1;
  ENTRIES: 2;             -- transit table, one entry per row at most
  STAGING: 2;             -- staging buffer rows
  LOOKUPS: 2;             -- lookups in flight
  DELTAS: 2;              -- deltas in flight
  MAX_DELTAS: 2;          -- deltas per row in one run
  RQ_CREDITS: 1;
  WB_CREDITS: 2;
  CONTEXTS: 2;            -- fetch context
  STREAM_DEPTH: 2;        -- request stream, crossing FIFO and fabric together
  FABRIC_CREDITS: 1;      -- fab_req and fab_wb pairs held by the fabric
  FILL_DEPTH: 1;          -- fill FIFO
  RESET: 0;               -- one reset in the run: 0 none, 1 rst_n alone, 2 frst_n alone

type
  row_t: scalarset(ROWS);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  lookup_t: scalarset(LOOKUPS);
  delta_t: scalarset(DELTAS);
  value_t: 0..MAX_DELTAS;   -- a row value is the number of its deltas applied in order

  way_state_t: enum { WAY_INVALID, WAY_VALID, WAY_BUSY };
  way_r: record
    state: way_state_t;
    id: row_t;              -- valid, or busy until the victim is copied
    data: value_t;          -- hot store
  end;

  entry_kind_t: enum { ENTRY_FREE, ENTRY_LEAVING, ENTRY_ARRIVING, ENTRY_COLD };
  entry_r: record
    kind: entry_kind_t;
    id: row_t;
    way: way_t;
    copied: boolean;        -- leaving
    wb_sent: boolean;       -- leaving
    read_out: boolean;      -- arriving
    stale: boolean;         -- arriving
    stale_fills: 0..1;      -- arriving
    filled: boolean;        -- arriving
    data: value_t;          -- staging row
    writes: 0..WB_CREDITS;  -- sent on the write-back bus, not yet placed
  end;

  lookup_state_t: enum { LK_IDLE, LK_SLICE, LK_PARKED, LK_READ };
  lookup_r: record
    state: lookup_state_t;
    id: row_t;
    low: value_t;           -- deltas of the row fenced before issue
    entry: entry_t;         -- parked on
    replay: boolean;
  end;

  delta_state_t: enum { DL_IDLE, DL_SLICE, DL_LANE };
  delta_r: record
    state: delta_state_t;
    id: row_t;
    seq: value_t;
    way: way_t;
  end;

  read_kind_t: enum { RD_COLD, RD_PROMOTION };
  read_r: record
    kind: read_kind_t;
    id: row_t;
    lookup: lookup_t;
    entry: entry_t;
  end;

  write_r: record
    acc: boolean;
    id: row_t;
    value: value_t;         -- row value, or the delta sequence number
    entry: entry_t;
  end;

  context_r: record
    kind: read_kind_t;
    id: row_t;
    lookup: lookup_t;
    entry: entry_t;
    sent: boolean;
  end;

  op_t: enum { OP_READ, OP_WRITE, OP_ACC };
  command_r: record
    op: op_t;
    id: row_t;
    value: value_t;
  end;

  fill_r: record
    id: row_t;
    value: value_t;
  end;

var
  -- SLICE
  way: array[way_t] of way_r;
  entry: array[entry_t] of entry_r;
  delta: array[delta_t] of delta_r;

  -- SLICE TO TOP
  rq: array[0..RQ_CREDITS-1] of read_r;
  rq_count: 0..RQ_CREDITS;
  wb: array[0..WB_CREDITS-1] of write_r;
  wb_count: 0..WB_CREDITS;

  -- TOP AND FABRIC
  context: array[0..CONTEXTS-1] of context_r;
  context_count: 0..CONTEXTS;
  stream: array[0..STREAM_DEPTH-1] of command_r;
  stream_count: 0..STREAM_DEPTH;
  fill: array[0..FILL_DEPTH-1] of fill_r;
  fill_count: 0..FILL_DEPTH;
  fill_drop: 0..STREAM_DEPTH;
  memory: array[row_t] of value_t;

  -- POOLING UNIT
  lookup: array[lookup_t] of lookup_r;

  -- CHECKER STATE
  accepted: array[row_t] of value_t;
  fenced: array[row_t] of value_t;
  lost: array[row_t] of boolean;
  reset_left: boolean;


-- TABLE QUERIES

function hot(r: row_t): boolean;
begin
  return exists w: way_t do way[w].state = WAY_VALID & way[w].id = r end;
end;

function in_transit(r: row_t): boolean;
begin
  return exists e: entry_t do entry[e].kind != ENTRY_FREE & entry[e].id = r end;
end;

function busy_set(): boolean;
begin
  return exists w: way_t do way[w].state = WAY_BUSY end;
end;

function invalid_way(): boolean;
begin
  return exists w: way_t do way[w].state = WAY_INVALID end;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].kind = ENTRY_FREE then n := n + 1; end;
  end;
  return n;
end;

function staging_used(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].kind = ENTRY_LEAVING | entry[e].kind = ENTRY_ARRIVING then n := n + 1; end;
  end;
  return n;
end;

function unplaced_write(r: row_t): boolean;
begin
  return exists i: 0..WB_CREDITS-1 do i < wb_count & wb[i].id = r end;
end;

function holders(r: row_t): 0..WAYS+ENTRIES;
var n: 0..WAYS+ENTRIES;
begin
  n := 0;
  for w: way_t do
    if way[w].state != WAY_INVALID & !isundefined(way[w].id) then
      if way[w].id = r then n := n + 1; end;
    end;
  end;
  for e: entry_t do
    if (entry[e].kind = ENTRY_LEAVING & entry[e].copied) | entry[e].kind = ENTRY_ARRIVING then
      if entry[e].id = r then n := n + 1; end;
    end;
  end;
  return n;
end;

function victim_pending(w: way_t): boolean;
begin
  return exists v: entry_t do
    entry[v].kind = ENTRY_LEAVING & entry[v].way = w & !entry[v].copied
  end;
end;

function arriving_for(w: way_t): boolean;
begin
  return exists a: entry_t do entry[a].kind = ENTRY_ARRIVING & entry[a].way = w end;
end;

function lane_busy(w: way_t): boolean;
begin
  return exists d: delta_t do delta[d].state = DL_LANE & delta[d].way = w end;
end;

function older_delta(d: delta_t): boolean;
begin
  return exists o: delta_t do
    o != d & delta[o].state != DL_IDLE & delta[o].id = delta[d].id & delta[o].seq < delta[d].seq
  end;
end;

-- No delta, transit entry, promotion or unplaced command of the row is in flight.
function settled(r: row_t): boolean;
begin
  return !(exists d: delta_t do delta[d].state != DL_IDLE & delta[d].id = r end)
    & !in_transit(r)
    & !(exists w: way_t do way[w].state = WAY_BUSY & !isundefined(way[w].id) & way[w].id = r end)
    & !unplaced_write(r)
    & !(exists i: 0..STREAM_DEPTH-1 do i < stream_count & stream[i].op != OP_READ & stream[i].id = r end);
end;

function home_value(r: row_t): value_t;
begin
  for w: way_t do
    if way[w].state = WAY_VALID then
      if way[w].id = r then return way[w].data; end;
    end;
  end;
  return memory[r];
end;

function apply(r: row_t; v: value_t; seq: value_t): value_t;
begin
  if !lost[r] then
    assert seq = v + 1 "delta applied out of order";
  end;
  return seq;
end;


-- LOOKUP ENDS

procedure answer(l: lookup_t; v: value_t);
begin
  assert lookup[l].state != LK_IDLE "answer for a lookup not in flight";
  if !lost[lookup[l].id] then
    assert lookup[l].low <= v "answer misses a fenced delta";
    assert v <= accepted[lookup[l].id] "answer holds a delta not accepted";
  end;
  undefine lookup[l];
  lookup[l].state := LK_IDLE;
end;

procedure answer_parked(e: entry_t; v: value_t);
begin
  for l: lookup_t do
    if lookup[l].state = LK_PARKED then
      if lookup[l].entry = e then
        cover "parked lookup answered" true;
        answer(l, v);
      end;
    end;
  end;
end;

procedure replay_parked(e: entry_t);
begin
  for l: lookup_t do
    if lookup[l].state = LK_PARKED then
      if lookup[l].entry = e then
        cover "parked lookup replayed" true;
        lookup[l].state := LK_SLICE;
        lookup[l].replay := true;
        undefine lookup[l].entry;
      end;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].kind := ENTRY_FREE;
  replay_parked(e);
end;


-- QUEUES

procedure push_cold_read(l: lookup_t);
begin
  assert rq_count < RQ_CREDITS "request bus overrun";
  undefine rq[rq_count];
  rq[rq_count].kind := RD_COLD;
  rq[rq_count].id := lookup[l].id;
  rq[rq_count].lookup := l;
  assert !unplaced_write(lookup[l].id) "read decided before a write of its row was placed";
  rq_count := rq_count + 1;
end;

procedure push_promotion_read(e: entry_t);
begin
  assert rq_count < RQ_CREDITS "request bus overrun";
  undefine rq[rq_count];
  rq[rq_count].kind := RD_PROMOTION;
  rq[rq_count].id := entry[e].id;
  rq[rq_count].entry := e;
  assert !unplaced_write(entry[e].id) "read decided before a write of its row was placed";
  rq_count := rq_count + 1;
end;

procedure pop_read();
begin
  for i := 0 to RQ_CREDITS-1 do
    if i + 1 < rq_count then rq[i] := rq[i+1]; end;
  end;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
end;

procedure push_write(acc: boolean; r: row_t; v: value_t; e: entry_t);
begin
  assert wb_count < WB_CREDITS "write-back bus overrun";
  wb[wb_count].acc := acc;
  wb[wb_count].id := r;
  wb[wb_count].value := v;
  wb[wb_count].entry := e;
  wb_count := wb_count + 1;
  entry[e].writes := entry[e].writes + 1;
end;

procedure pop_write();
begin
  for i := 0 to WB_CREDITS-1 do
    if i + 1 < wb_count then wb[i] := wb[i+1]; end;
  end;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

procedure pop_context();
begin
  for i := 0 to CONTEXTS-1 do
    if i + 1 < context_count then context[i] := context[i+1]; end;
  end;
  context_count := context_count - 1;
  undefine context[context_count];
end;

procedure pop_command();
begin
  for i := 0 to STREAM_DEPTH-1 do
    if i + 1 < stream_count then stream[i] := stream[i+1]; end;
  end;
  stream_count := stream_count - 1;
  undefine stream[stream_count];
end;

procedure pop_fill();
begin
  for i := 0 to FILL_DEPTH-1 do
    if i + 1 < fill_count then fill[i] := fill[i+1]; end;
  end;
  fill_count := fill_count - 1;
  undefine fill[fill_count];
end;

-- TRACKER EVENTS

procedure write_placed(e: entry_t);
begin
  assert entry[e].kind != ENTRY_FREE & entry[e].writes > 0 "placed notice for no write";
  entry[e].writes := entry[e].writes - 1;
  if entry[e].writes = 0 then
    if entry[e].kind = ENTRY_COLD then
      free_entry(e);
    elsif entry[e].kind = ENTRY_LEAVING then
      if entry[e].wb_sent then free_entry(e); end;
    end;
  end;
end;

procedure promotion_fill(e: entry_t; v: value_t);
begin
  assert entry[e].kind = ENTRY_ARRIVING "promotion fill for an entry not arriving";
  assert entry[e].read_out & !entry[e].filled "promotion fill not expected";
  entry[e].read_out := false;

  if !entry[e].stale then
    assert entry[e].writes = 0 "clean fill with accumulates not placed";
    entry[e].filled := true;
    entry[e].data := v;
    answer_parked(e, v);
  elsif entry[e].stale_fills = 0 then
    entry[e].stale_fills := 1;
  else
    -- The way stays busy until the victim copy has read it, and the copy then frees it.
    cover "promotion abandoned" true;
    cover "promotion abandoned before the victim copy" victim_pending(entry[e].way);
    if !victim_pending(entry[e].way) then
      undefine way[entry[e].way];
      way[entry[e].way].state := WAY_INVALID;
    end;
    if entry[e].writes = 0 then
      free_entry(e);
    else
      entry[e].kind := ENTRY_COLD;
      undefine entry[e].way;
      undefine entry[e].read_out;
      undefine entry[e].stale;
      undefine entry[e].stale_fills;
      undefine entry[e].filled;
    end;
  end;
end;


procedure start_promotion(l: lookup_t; w: way_t; a: entry_t);
begin
  undefine entry[a];
  entry[a].kind := ENTRY_ARRIVING;
  entry[a].id := lookup[l].id;
  entry[a].way := w;
  entry[a].read_out := true;
  entry[a].stale := false;
  entry[a].stale_fills := 0;
  entry[a].filled := false;
  entry[a].writes := 0;
  push_promotion_read(a);
  lookup[l].state := LK_PARKED;
  lookup[l].entry := a;
end;


-- POOLING UNIT

ruleset l: lookup_t; r: row_t do
  rule "issue lookup"
    lookup[l].state = LK_IDLE
  ==>
  begin
    lookup[l].state := LK_SLICE;
    lookup[l].id := r;
    lookup[l].low := fenced[r];
    lookup[l].replay := false;
  end;
end;

-- In a reset run no delta is accepted after the reset, which keeps the run within its time.
ruleset d: delta_t; r: row_t do
  rule "issue delta"
    delta[d].state = DL_IDLE & accepted[r] < MAX_DELTAS & (RESET = 0 | reset_left)
  ==>
  begin
    accepted[r] := accepted[r] + 1;
    delta[d].state := DL_SLICE;
    delta[d].id := r;
    delta[d].seq := accepted[r];
  end;
end;

-- A fence is answered once every delta accepted before it has left the lanes and the delta window.
rule "fence"
  (forall d: delta_t do delta[d].state = DL_IDLE end)
  & (exists r: row_t do fenced[r] != accepted[r] end)
==>
begin
  for r: row_t do fenced[r] := accepted[r]; end;
end;


-- SLICE LOOKUPS

ruleset l: lookup_t do
  rule "lookup hit"
    lookup[l].state = LK_SLICE & hot(lookup[l].id)
  ==>
  var r: row_t;
  begin
    r := lookup[l].id;
    for w: way_t do
      if way[w].state = WAY_VALID & way[w].id = r then answer(l, way[w].data); end;
    end;
  end;

  rule "lookup in transit"
    lookup[l].state = LK_SLICE & in_transit(lookup[l].id)
  ==>
  var r: row_t;
  begin
    r := lookup[l].id;
    for e: entry_t do
      if entry[e].kind != ENTRY_FREE & entry[e].id = r then
        if (entry[e].kind = ENTRY_LEAVING & entry[e].copied)
           | (entry[e].kind = ENTRY_ARRIVING & entry[e].filled) then
          answer(l, entry[e].data);
        else
          lookup[l].state := LK_PARKED;
          lookup[l].entry := e;
        end;
      end;
    end;
  end;

  rule "lookup cold fetch"
    lookup[l].state = LK_SLICE & !hot(lookup[l].id) & !in_transit(lookup[l].id)
    & rq_count < RQ_CREDITS
  ==>
  begin
    push_cold_read(l);
    lookup[l].state := LK_READ;
  end;

  -- The estimate beating the victim's count is a free choice here.
  ruleset w: way_t; a: entry_t do
    rule "promotion fetch into invalid way"
      lookup[l].state = LK_SLICE & !lookup[l].replay
      & !hot(lookup[l].id) & !in_transit(lookup[l].id)
      & rq_count < RQ_CREDITS & !busy_set()
      & way[w].state = WAY_INVALID
      & entry[a].kind = ENTRY_FREE & staging_used() + 1 <= STAGING
    ==>
    begin
      way[w].state := WAY_BUSY;
      start_promotion(l, w, a);
    end;

    ruleset v: entry_t do
      rule "promotion fetch over victim"
        lookup[l].state = LK_SLICE & !lookup[l].replay
        & !hot(lookup[l].id) & !in_transit(lookup[l].id)
        & rq_count < RQ_CREDITS & !busy_set()
        & way[w].state = WAY_VALID & !invalid_way()
        & entry[a].kind = ENTRY_FREE & entry[v].kind = ENTRY_FREE & a != v
        & staging_used() + 2 <= STAGING
      ==>
      begin
        undefine entry[v];
        entry[v].kind := ENTRY_LEAVING;
        entry[v].id := way[w].id;
        entry[v].way := w;
        entry[v].copied := false;
        entry[v].wb_sent := false;
        entry[v].writes := 0;
        way[w].state := WAY_BUSY;
        start_promotion(l, w, a);
      end;
    end;
  end;
end;


-- SLICE DELTAS

ruleset d: delta_t do
  rule "delta to hot row"
    delta[d].state = DL_SLICE & !older_delta(d) & hot(delta[d].id)
  ==>
  begin
    for w: way_t do
      if way[w].state = WAY_VALID & way[w].id = delta[d].id then
        delta[d].state := DL_LANE;
        delta[d].way := w;
      end;
    end;
  end;

  rule "lane write"
    delta[d].state = DL_LANE & !older_delta(d)
  ==>
  begin
    alias w: delta[d].way do
      assert (way[w].state = WAY_VALID | way[w].state = WAY_BUSY) & way[w].id = delta[d].id
        "lane write to a way that lost its row";
      way[w].data := apply(delta[d].id, way[w].data, delta[d].seq);
    end;
    undefine delta[d];
    delta[d].state := DL_IDLE;
  end;

  ruleset e: entry_t do
    rule "delta to transit row"
      delta[d].state = DL_SLICE & !older_delta(d)
      & entry[e].kind != ENTRY_FREE & entry[e].id = delta[d].id
      & !(entry[e].kind = ENTRY_LEAVING & !entry[e].copied)
      & !(entry[e].kind = ENTRY_ARRIVING & entry[e].filled)
      & (wb_count < WB_CREDITS | (entry[e].kind = ENTRY_LEAVING & !entry[e].wb_sent))
    ==>
    begin
      switch entry[e].kind
      case ENTRY_LEAVING:
        entry[e].data := apply(delta[d].id, entry[e].data, delta[d].seq);
        if entry[e].wb_sent then
          cover "accumulate behind the write-back" true;
          push_write(true, delta[d].id, delta[d].seq, e);
        end;
      case ENTRY_ARRIVING:
        push_write(true, delta[d].id, delta[d].seq, e);
        entry[e].stale := true;
      case ENTRY_COLD:
        push_write(true, delta[d].id, delta[d].seq, e);
      end;
      undefine delta[d];
      delta[d].state := DL_IDLE;
    end;

    rule "delta to cold row"
      delta[d].state = DL_SLICE & !older_delta(d)
      & !hot(delta[d].id) & !in_transit(delta[d].id)
      & entry[e].kind = ENTRY_FREE & wb_count < WB_CREDITS
    ==>
    begin
      undefine entry[e];
      entry[e].kind := ENTRY_COLD;
      entry[e].id := delta[d].id;
      entry[e].writes := 0;
      push_write(true, delta[d].id, delta[d].seq, e);
      undefine delta[d];
      delta[d].state := DL_IDLE;
    end;
  end;
end;


-- TRACKER

ruleset e: entry_t do
  rule "victim copy"
    entry[e].kind = ENTRY_LEAVING & !entry[e].copied & !lane_busy(entry[e].way)
  ==>
  begin
    alias w: entry[e].way do
      assert way[w].state = WAY_BUSY & way[w].id = entry[e].id "victim way lost its row";
      cover "victim copied after its way's fill" exists a: entry_t do
        entry[a].kind = ENTRY_ARRIVING & entry[a].way = w & entry[a].filled
      end;
      entry[e].data := way[w].data;
      entry[e].copied := true;
      undefine way[w].id;
      undefine way[w].data;
      if !arriving_for(w) then
        undefine way[w];
        way[w].state := WAY_INVALID;
      end;
    end;
    answer_parked(e, entry[e].data);
  end;

  rule "victim write-back"
    entry[e].kind = ENTRY_LEAVING & entry[e].copied & !entry[e].wb_sent & wb_count < WB_CREDITS
  ==>
  begin
    push_write(false, entry[e].id, entry[e].data, e);
    entry[e].wb_sent := true;
  end;

  rule "promotion refetch"
    entry[e].kind = ENTRY_ARRIVING & !entry[e].read_out & !entry[e].filled
    & entry[e].writes = 0 & rq_count < RQ_CREDITS
  ==>
  begin
    cover "promotion fetched again" true;
    entry[e].stale := false;
    entry[e].read_out := true;
    push_promotion_read(e);
  end;


  -- The hot-store write of the new row waits for the victim copy of the same way.
  rule "install"
    entry[e].kind = ENTRY_ARRIVING & entry[e].filled & !victim_pending(entry[e].way)
  ==>
  begin
    alias w: entry[e].way do
      assert way[w].state = WAY_BUSY "install into a way not reserved";
      way[w].state := WAY_VALID;
      way[w].id := entry[e].id;
      way[w].data := entry[e].data;
    end;
    free_entry(e);
  end;
end;


-- TOP

-- Fills carry no tag, so a new read waits until every older read has been sent again.
rule "place read"
  rq_count > 0 & context_count < CONTEXTS & stream_count < STREAM_DEPTH
  & (forall i: 0..CONTEXTS-1 do i >= context_count | context[i].sent end)
==>
begin
  undefine context[context_count];
  context[context_count].kind := rq[0].kind;
  context[context_count].id := rq[0].id;
  if rq[0].kind = RD_COLD then
    context[context_count].lookup := rq[0].lookup;
  else
    context[context_count].entry := rq[0].entry;
  end;
  context[context_count].sent := true;
  context_count := context_count + 1;

  stream[stream_count].op := OP_READ;
  stream[stream_count].id := rq[0].id;
  stream_count := stream_count + 1;

  pop_read();
end;

-- The write-back credit returns in the cycle the command and its data enter the stream.
rule "place write"
  wb_count > 0 & stream_count < STREAM_DEPTH
==>
begin
  if wb[0].acc then
    stream[stream_count].op := OP_ACC;
  else
    stream[stream_count].op := OP_WRITE;
  end;
  stream[stream_count].id := wb[0].id;
  stream[stream_count].value := wb[0].value;
  stream_count := stream_count + 1;

  write_placed(wb[0].entry);
  pop_write();
end;

-- After a fabric reset the oldest read without a fill goes again, ahead of new reads.
ruleset i: 0..CONTEXTS-1 do
  rule "send read again"
    i < context_count & !context[i].sent & stream_count < STREAM_DEPTH
    & (forall j: 0..CONTEXTS-1 do j >= i | context[j].sent end)
  ==>
  begin
    context[i].sent := true;
    stream[stream_count].op := OP_READ;
    stream[stream_count].id := context[i].id;
    stream_count := stream_count + 1;
  end;
end;

rule "deliver fill"
  fill_count > 0
==>
begin
  assert context_count > 0 & context[0].sent "fill without a fetch context";
  assert context[0].id = fill[0].id "fill matched to the wrong fetch context";
  if context[0].kind = RD_COLD then
    alias l: context[0].lookup do
      assert lookup[l].state = LK_READ & lookup[l].id = fill[0].id "cold response not expected";
      cover "cold response" true;
      answer(l, fill[0].value);
    end;
  else
    promotion_fill(context[0].entry, fill[0].value);
  end;
  pop_context();
  pop_fill();
end;


-- FABRIC SIDE

rule "fabric read"
  stream_count > 0 & stream[0].op = OP_READ
  & (fill_drop > 0 | fill_count < FILL_DEPTH)
==>
begin
  if fill_drop > 0 then
    fill_drop := fill_drop - 1;
  else
    fill[fill_count].id := stream[0].id;
    fill[fill_count].value := memory[stream[0].id];
    fill_count := fill_count + 1;
  end;
  pop_command();
end;

rule "fabric write"
  stream_count > 0 & stream[0].op != OP_READ
==>
begin
  alias r: stream[0].id do
    if !lost[r] then
      if stream[0].op = OP_WRITE then
        assert stream[0].value >= memory[r] "write-back older than the fabric row";
        memory[r] := stream[0].value;
      else
        memory[r] := apply(r, memory[r], stream[0].value);
      end;
    end;
  end;
  pop_command();
end;


-- RESETS

-- Fabric reset alone: the crossing FIFOs and the adapter's reads are cleared.
rule "fabric reset"
  RESET = 2 & reset_left
==>
begin
  reset_left := false;
  for i := 0 to STREAM_DEPTH-1 do
    if i < stream_count then
      if stream[i].op != OP_READ then
        lost[stream[i].id] := true;
      end;
    end;
  end;
  undefine stream;
  stream_count := 0;
  undefine fill;
  fill_count := 0;
  fill_drop := 0;
  for i := 0 to CONTEXTS-1 do
    if i < context_count then context[i].sent := false; end;
  end;
end;

-- Core reset alone: the first issued commands of the stream had left the crossing FIFO and
-- complete in the fabric, and the fills of those reads are dropped.
ruleset issued: 0..FABRIC_CREDITS do
  rule "core reset"
    RESET = 1 & reset_left & issued <= stream_count
  ==>
  var
    value: array[row_t] of value_t;
    reads: 0..STREAM_DEPTH;
  begin
    reset_left := false;

    for r: row_t do value[r] := memory[r]; end;
    reads := 0;
    for i := 0 to STREAM_DEPTH-1 do
      if i < issued then
        if stream[i].op = OP_READ then
          reads := reads + 1;
        elsif !lost[stream[i].id] then
          value[stream[i].id] := stream[i].value;
        end;
      end;
    end;
    for r: row_t do
      if value[r] != accepted[r] then lost[r] := true; end;
    end;

    for i := 0 to STREAM_DEPTH-1 do
      if i >= issued then undefine stream[i]; end;
    end;
    stream_count := issued;
    fill_drop := reads;
    undefine fill;
    fill_count := 0;

    for w: way_t do undefine way[w]; way[w].state := WAY_INVALID; end;
    for e: entry_t do undefine entry[e]; entry[e].kind := ENTRY_FREE; end;
    for d: delta_t do undefine delta[d]; delta[d].state := DL_IDLE; end;
    for l: lookup_t do undefine lookup[l]; lookup[l].state := LK_IDLE; end;
    undefine rq;
    rq_count := 0;
    undefine wb;
    wb_count := 0;
    undefine context;
    context_count := 0;
  end;
end;


startstate
begin
  for w: way_t do undefine way[w]; way[w].state := WAY_INVALID; end;
  for e: entry_t do undefine entry[e]; entry[e].kind := ENTRY_FREE; end;
  for d: delta_t do undefine delta[d]; delta[d].state := DL_IDLE; end;
  for l: lookup_t do undefine lookup[l]; lookup[l].state := LK_IDLE; end;
  undefine rq;
  rq_count := 0;
  undefine wb;
  wb_count := 0;
  undefine context;
  context_count := 0;
  undefine stream;
  stream_count := 0;
  undefine fill;
  fill_count := 0;
  fill_drop := 0;
  for r: row_t do
    memory[r] := 0;
    accepted[r] := 0;
    fenced[r] := 0;
    lost[r] := false;
  end;
  reset_left := RESET != 0;
end;


-- OWNERSHIP

invariant "row hot in at most one place"
  forall r: row_t do holders(r) <= 1 end;

invariant "one transit entry per row"
  forall e: entry_t do forall f: entry_t do
    e = f | entry[e].kind = ENTRY_FREE | entry[f].kind = ENTRY_FREE | entry[e].id != entry[f].id
  end end;

invariant "one way per row"
  forall v: way_t do forall w: way_t do
    v = w | way[v].state != WAY_VALID | way[w].state != WAY_VALID | way[v].id != way[w].id
  end end;

invariant "hot row has no transit entry"
  forall r: row_t do !(hot(r) & in_transit(r)) end;

invariant "parked lookup has its entry"
  forall l: lookup_t do
    lookup[l].state != LK_PARKED | entry[lookup[l].entry].kind != ENTRY_FREE
  end;

invariant "staging within its size"
  staging_used() <= STAGING;

invariant "one promotion per set"
  forall v: way_t do forall w: way_t do
    v = w | way[v].state != WAY_BUSY | way[w].state != WAY_BUSY
  end end;


-- DATA

invariant "settled row holds every accepted delta"
  forall r: row_t do lost[r] | !settled(r) | home_value(r) = accepted[r] end;


-- DEADLOCK

liveness "every lookup answered, every delta applied and every entry freed"
  (forall l: lookup_t do lookup[l].state = LK_IDLE end)
  & (forall d: delta_t do delta[d].state = DL_IDLE end)
  & (forall e: entry_t do entry[e].kind = ENTRY_FREE end);


-- RESET COVERAGE

cover "fills of reads sent before a core reset dropped"
  RESET != 1 | fill_drop > 0;

cover "read sent again after a fabric reset"
  RESET != 2 | (!reset_left & exists i: 0..CONTEXTS-1 do i < context_count & !context[i].sent end);
