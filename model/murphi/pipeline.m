-- SIZES
const
  ROWS: 2;                -- both rows hash to the one set
  WAYS: 1;
  ENTRIES: 2;             -- staging entries and transit table
  CREDITS: 2;             -- lookup credits, one wait slot each
  WINDOW: 2;              -- delta window
  MAX_DELTAS: 2;          -- deltas per row in one run
  BEATS: 1;               -- 32 / LANES
  FLIGHT: BEATS + 1;      -- cycles from lane issue to the lane write
  QUEUE_DEPTH: CREDITS + 1;  -- one place per lookup credit and per arriving entry
  WRITES: 2;              -- write-back bus toward the fabric request stream

type
  row_t: scalarset(ROWS);
  way_t: 0..WAYS-1;
  entry_t: scalarset(ENTRIES);
  wait_t: scalarset(CREDITS);
  slot_t: 0..WINDOW-1;
  value_t: 0..MAX_DELTAS;   -- a row value is the number of its deltas applied in order

  word_r: record            -- slot-map word, written whole
    valid: boolean;
    busy: boolean;
    id: row_t;
  end;

  hot_r: record             -- hot-store row, undefined once its row has left
    id: row_t;
    value: value_t;
  end;

  entry_state_t: enum {
    ENTRY_FREE,
    ENTRY_COPYING,          -- leaving, victim not yet copied out
    ENTRY_WB_WAIT,          -- leaving, row in staging, write not sent
    ENTRY_WB_SENT,          -- leaving, write on the write-back bus or placed
    ENTRY_FETCH,            -- arriving, fill outstanding
    ENTRY_ARRIVED,          -- arriving, row in staging
    ENTRY_INSTALLED         -- arriving, row in the hot store, slot-map install queued
  };
  entry_r: record
    state: entry_state_t;
    id: row_t;
    way: way_t;
    value: value_t;         -- staging row
    stale: boolean;
    writes: 0..WRITES;      -- on the write-back bus, not yet placed
    marked: boolean;        -- leaving, the busy mark has reached the slot map
  end;

  queue_kind_t: enum { QUEUE_COUNT, QUEUE_BUSY, QUEUE_INSTALL };
  queue_r: record
    kind: queue_kind_t;
    way: way_t;
    word: word_r;
    entry: entry_t;         -- busy and install
  end;

  path_t: enum { PATH_HOT, PATH_ENTRY, PATH_COLD, PATH_PROMOTE };
  lookup_state_t: enum { LK_IDLE, LK_PIPE, LK_ENTRY, LK_STAGED };
  lookup_r: record
    state: lookup_state_t;
    id: row_t;
    low: value_t;           -- deltas of the row fenced before the lookup
    promote: boolean;       -- the estimate beats the victim's count
    path: path_t;           -- set in cycle 5
    count: boolean;         -- hit in the slot map, so a count update follows
    way: way_t;
    entry: entry_t;
    word: word_r;           -- slot-map word read in cycle 5
  end;

  target_t: enum { TARGET_HOT, TARGET_ENTRY, TARGET_COLD };
  delta_state_t: enum { DL_IDLE, DL_READ, DL_COMPARE, DL_READY };
  delta_r: record
    state: delta_state_t;
    id: row_t;
    seq: value_t;
    word: word_r;           -- slot-map word, read in the cycle before the compare
    target: target_t;
    way: way_t;
    entry: entry_t;
  end;

  lane_r: record
    valid: boolean;
    hot: boolean;           -- destination: hot store, else staging
    way: way_t;
    entry: entry_t;
    id: row_t;
    value: value_t;
  end;

  write_r: record
    acc: boolean;
    id: row_t;
    value: value_t;         -- row value, or the delta's sequence number
    entry: entry_t;
  end;

var
  -- SLICE STATE
  slotmap: array[way_t] of word_r;
  hot: array[way_t] of hot_r;
  entry: array[entry_t] of entry_r;
  queue: array[0..QUEUE_DEPTH-1] of queue_r;
  queue_count: 0..QUEUE_DEPTH;
  queue_turn: boolean;      -- the free slot-map cycle goes to the queue next

  -- LOOKUP PIPELINE (cycles 4 to 6 of the hot-hit path)
  lookup: array[wait_t] of lookup_r;
  stage4: wait_t;
  stage4_valid: boolean;
  stage5: wait_t;
  stage5_valid: boolean;
  stage6: wait_t;
  stage6_valid: boolean;

  -- DELTAS AND LANES
  delta: array[slot_t] of delta_r;
  lane: array[0..FLIGHT-1] of lane_r;   -- lane[0] issued in the last cycle
  retry: lane_r;                        -- hot-store write that lost the port to a hot read
  lane_wait: 0..BEATS;                  -- cycles before the lanes take the next row

  -- TOP AND FABRIC
  wb: array[0..WRITES-1] of write_r;
  wb_count: 0..WRITES;
  memory: array[row_t] of value_t;

  -- CHECKER STATE
  accepted: array[row_t] of value_t;
  fenced: array[row_t] of value_t;
  no_row: row_t;            -- never defined, stands for an absent input


-- QUERIES

function transit(r: row_t): boolean;
begin
  return exists e: entry_t do entry[e].state != ENTRY_FREE & entry[e].id = r end;
end;

function arriving(e: entry_t): boolean;
begin
  return entry[e].state = ENTRY_FETCH | entry[e].state = ENTRY_ARRIVED | entry[e].state = ENTRY_INSTALLED;
end;

function staged(e: entry_t): boolean;
begin
  return entry[e].state = ENTRY_WB_WAIT | entry[e].state = ENTRY_WB_SENT | entry[e].state = ENTRY_ARRIVED;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then n := n + 1; end;
  end;
  return n;
end;

function lane_to_way(w: way_t): boolean;
begin
  return (exists i: 0..FLIGHT-1 do lane[i].valid & lane[i].hot & lane[i].way = w end)
    | (retry.valid & retry.way = w);
end;

function lane_to_entry(e: entry_t): boolean;
begin
  return exists i: 0..FLIGHT-1 do lane[i].valid & !lane[i].hot & lane[i].entry = e end;
end;

-- Lookups that matched the entry in cycle 5 count from then on.
function lookups_on(e: entry_t): boolean;
begin
  return exists l: wait_t do
    (lookup[l].state = LK_ENTRY | lookup[l].state = LK_STAGED
     | (lookup[l].state = LK_PIPE & !isundefined(lookup[l].path) & lookup[l].path = PATH_ENTRY))
    & lookup[l].entry = e
  end;
end;

function deltas_on(e: entry_t): boolean;
begin
  return exists s: slot_t do delta[s].state = DL_READY & delta[s].target = TARGET_ENTRY & delta[s].entry = e end;
end;

function older_delta(s: slot_t): boolean;
begin
  return exists o: slot_t do
    o != s & delta[o].state != DL_IDLE & delta[o].id = delta[s].id & delta[o].seq < delta[s].seq
  end;
end;

function deltas_idle(): boolean;
begin
  return (forall s: slot_t do delta[s].state = DL_IDLE end)
    & (forall i: 0..FLIGHT-1 do !lane[i].valid end)
    & !retry.valid
    & (forall i: 0..WRITES-1 do i >= wb_count | !wb[i].acc end);
end;

function apply(v: value_t; seq: value_t): value_t;
begin
  assert seq = v + 1 "delta applied out of order";
  return seq;
end;

function busy_word(w: way_t): boolean;
begin
  return exists e: entry_t do entry[e].state != ENTRY_FREE & !isundefined(entry[e].way) & entry[e].way = w end;
end;


-- QUEUE

procedure push_queue(k: queue_kind_t; w: way_t; word: word_r);
begin
  -- Count updates of one way merge into the older one.
  if k = QUEUE_COUNT then
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue_count then
        if queue[i].kind = QUEUE_COUNT & queue[i].way = w then
          cover "count updates merged" true;
          queue[i].word := word;
          return;
        end;
      end;
    end;
  end;
  assert queue_count < QUEUE_DEPTH "slot-map write queue overflow";
  queue[queue_count].kind := k;
  queue[queue_count].way := w;
  queue[queue_count].word := word;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < queue_count then queue[i] := queue[i+1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_write();
begin
  for i := 0 to WRITES-1 do
    if i + 1 < wb_count then wb[i] := wb[i+1]; end;
  end;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

procedure push_write(acc: boolean; r: row_t; v: value_t; e: entry_t);
begin
  assert wb_count < WRITES "write-back bus overrun";
  wb[wb_count].acc := acc;
  wb[wb_count].id := r;
  wb[wb_count].value := v;
  wb[wb_count].entry := e;
  wb_count := wb_count + 1;
  entry[e].writes := entry[e].writes + 1;
end;


-- LOOKUP ENDS

procedure answer(l: wait_t; r: row_t; v: value_t);
begin
  assert r = lookup[l].id "answer holds another row";
  assert lookup[l].low <= v "answer misses a fenced delta";
  assert v <= accepted[r] "answer holds a delta not accepted";
  undefine lookup[l];
  lookup[l].state := LK_IDLE;
end;

procedure answer_hot(l: wait_t; w: way_t);
begin
  assert !isundefined(hot[w].id) "hot read of a way that lost its row";
  answer(l, hot[w].id, hot[w].value);
end;


-- ENTRIES

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
end;

-- A leaving entry is freed once its writes are placed, its busy mark is in the slot map, and no
-- lookup or delta waits on it.
procedure try_free_leaving(e: entry_t);
begin
  if entry[e].state = ENTRY_WB_SENT & entry[e].writes = 0 & entry[e].marked & !lookups_on(e) & !deltas_on(e)
     & !lane_to_entry(e) then
    free_entry(e);
  end;
end;

procedure lane_write(op: lane_r);
begin
  if op.hot then
    assert !isundefined(hot[op.way].id) & hot[op.way].id = op.id "lane write to a way that lost its row";
    hot[op.way].value := op.value;
  else
    assert staged(op.entry) & entry[op.entry].id = op.id "lane write to a staging entry that lost its row";
    entry[op.entry].value := op.value;
  end;
end;


-- CYCLE
-- One rule firing is one clock cycle of the slice. The inputs of the cycle are the rule's
-- parameters: a lookup and its sketch outcome, a delta, a fill, a placed write, a staged-response
-- credit, and the window slot the scheduler picks. The scheduler picks a delta whenever one is
-- free to go, and the lanes or the hot-store port may still hold it back.

function ready(s: slot_t): boolean;
begin
  return delta[s].state = DL_READY & !older_delta(s);
end;

function inputs_allowed(lk_on: boolean; gd_on: boolean; var gd_row: row_t;
                        fill_in: boolean; placed_in: boolean; credit_in: boolean;
                        pick: 0..WINDOW): boolean;
begin
  return (lk_on -> (!stage4_valid & exists l: wait_t do lookup[l].state = LK_IDLE end))
    & (gd_on -> (accepted[gd_row] < MAX_DELTAS & exists s: slot_t do delta[s].state = DL_IDLE end))
    & (fill_in -> exists e: entry_t do entry[e].state = ENTRY_FETCH end)
    & (placed_in -> wb_count > 0)
    & (credit_in -> exists l: wait_t do lookup[l].state = LK_STAGED end)
    & (pick < WINDOW -> ready(pick))
    & (pick = WINDOW -> !exists s: slot_t do ready(s) end);
end;

procedure clock(lk_on: boolean; var lk_row: row_t; lk_promote: boolean;
                gd_on: boolean; var gd_row: row_t;
                fill_in: boolean; placed_in: boolean; credit_in: boolean;
                pick: 0..WINDOW);
var
  old_entry: array[entry_t] of entry_r;
  old_slotmap: array[way_t] of word_r;
  old_memory: array[row_t] of value_t;
  old_lookup: array[wait_t] of lookup_r;
  old_delta: array[slot_t] of delta_r;
  hot_port: boolean;        -- the hot-store port is taken in this cycle
  map_port: boolean;        -- the slot-map port is taken in this cycle
  op: lane_r;
  due: lane_r;
  l: wait_t;
  v: entry_t;
  a: entry_t;
  found: boolean;
  operand: value_t;
  issued: boolean;
  last: 0..FLIGHT;
  moved: boolean;
begin
  old_entry := entry;
  old_slotmap := slotmap;
  old_memory := memory;
  old_lookup := lookup;
  old_delta := delta;
  hot_port := false;
  map_port := false;

  -- CYCLE 6: HOT READ, STAGED ANSWER OR PROMOTION
  if stage6_valid then
    l := stage6;
    switch lookup[l].path
    case PATH_HOT:
      hot_port := true;
      if lookup[l].count then push_queue(QUEUE_COUNT, lookup[l].way, lookup[l].word); end;
      cover "hit on an installed entry" !lookup[l].count;
      answer_hot(l, lookup[l].way);
    case PATH_ENTRY:
      lookup[l].state := LK_ENTRY;
    case PATH_COLD:
      answer(l, lookup[l].id, old_memory[lookup[l].id]);
    case PATH_PROMOTE:
      -- Two entries are taken at the decision, one when the way is invalid.
      found := false;
      for e: entry_t do
        if !found & entry[e].state = ENTRY_FREE then found := true; a := e; end;
      end;
      assert found "promotion without a free entry";
      if lookup[l].word.valid then
        found := false;
        for e: entry_t do
          if !found & entry[e].state = ENTRY_FREE & e != a then found := true; v := e; end;
        end;
        assert found "promotion without a victim entry";
        entry[v].state := ENTRY_COPYING;
        entry[v].id := lookup[l].word.id;
        entry[v].way := 0;
        entry[v].writes := 0;
        entry[v].marked := false;
      end;
      entry[a].state := ENTRY_FETCH;
      entry[a].id := lookup[l].id;
      entry[a].way := 0;
      entry[a].stale := false;

      -- Deltas in the window that resolved before the decision follow their rows into transit.
      moved := false;
      for s: slot_t do
        if delta[s].state = DL_READY then
          if delta[s].target = TARGET_COLD & delta[s].id = lookup[l].id then
            moved := true;
            delta[s].target := TARGET_ENTRY;
            delta[s].entry := a;
          elsif delta[s].target = TARGET_HOT & lookup[l].word.valid then
            if delta[s].id = lookup[l].word.id then
              moved := true;
              delta[s].target := TARGET_ENTRY;
              undefine delta[s].way;
              delta[s].entry := v;
            end;
          end;
        end;
      end;
      cover "window delta follows its row into transit" moved;
      push_queue(QUEUE_BUSY, 0, lookup[l].word);
      queue[queue_count-1].word.busy := true;
      queue[queue_count-1].entry := a;
      lookup[l].state := LK_ENTRY;
      lookup[l].entry := a;
    end;
    if lookup[l].state = LK_ENTRY then
      undefine lookup[l].word;
      undefine lookup[l].path;
      undefine lookup[l].count;
      undefine lookup[l].way;
    end;
  end;

  -- CYCLE 5: SLOT-MAP COMPARE BESIDE THE TRANSIT TABLE
  if stage5_valid then
    l := stage5;
    lookup[l].word := old_slotmap[0];
    found := false;
    for e: entry_t do
      if old_entry[e].state != ENTRY_FREE & old_entry[e].id = lookup[l].id then
        found := true;
        -- The word read may predate the install, so this hit makes no count update.
        if old_entry[e].state = ENTRY_INSTALLED then
          lookup[l].path := PATH_HOT;
          lookup[l].count := false;
          lookup[l].way := old_entry[e].way;
        else
          lookup[l].path := PATH_ENTRY;
          lookup[l].entry := e;
        end;
      end;
    end;
    if !found then
      if old_slotmap[0].valid & !old_slotmap[0].busy & old_slotmap[0].id = lookup[l].id then
        lookup[l].path := PATH_HOT;
        lookup[l].count := true;
        lookup[l].way := 0;
      elsif lookup[l].promote & free_entries() >= (old_slotmap[0].valid ? 2 : 1)
            & !(exists e: entry_t do arriving(e) end) & !old_slotmap[0].busy then
        lookup[l].path := PATH_PROMOTE;
      else
        lookup[l].path := PATH_COLD;
      end;
    end;
    undefine lookup[l].promote;
    if lookup[l].path = PATH_ENTRY | lookup[l].path = PATH_COLD then undefine lookup[l].word; end;
  end;

  -- SHIFT THE LOOKUP STAGES
  stage6_valid := stage5_valid;
  if stage5_valid then stage6 := stage5; else undefine stage6; end;
  stage5_valid := stage4_valid;
  if stage4_valid then stage5 := stage4; map_port := true; else undefine stage5; end;
  stage4_valid := false;
  undefine stage4;

  -- WAITING LOOKUPS
  for w: wait_t do
    if old_lookup[w].state = LK_ENTRY then
      switch old_entry[lookup[w].entry].state
      case ENTRY_WB_WAIT, ENTRY_WB_SENT, ENTRY_ARRIVED, ENTRY_INSTALLED:
        lookup[w].state := LK_STAGED;
      case ENTRY_FREE:
        error "lookup waits on a free entry";
      else
      end;
    end;
  end;

  -- STAGED RESPONSES
  -- A staged response reads the row where it lives when it leaves.
  if credit_in then
    for w: wait_t do
      if lookup[w].state = LK_STAGED then
        a := lookup[w].entry;
        if entry[a].state = ENTRY_INSTALLED then
          answer_hot(w, entry[a].way);
        else
          assert staged(a) "staged response from an entry without its row";
          cover "staged response from a victim" !arriving(a);
          cover "staged response from a fill" arriving(a);
          answer(w, entry[a].id, entry[a].value);
        end;
        try_free_leaving(a);
      end;
    end;
  end;

  -- DELTA COMPARE, THE CYCLE AFTER ITS SLOT-MAP READ
  for s: slot_t do
    if delta[s].state = DL_COMPARE then
      -- The compare sees a promotion decided in the same cycle.
      found := false;
      for e: entry_t do
        if entry[e].state != ENTRY_FREE & entry[e].id = delta[s].id then
          found := true;
          delta[s].target := TARGET_ENTRY;
          delta[s].entry := e;
        end;
      end;
      if !found then
        if delta[s].word.valid & !delta[s].word.busy & delta[s].word.id = delta[s].id then
          delta[s].target := TARGET_HOT;
          delta[s].way := 0;
        else
          delta[s].target := TARGET_COLD;
        end;
      end;
      undefine delta[s].word;
      delta[s].state := DL_READY;
    end;
  end;

  -- SLOT-MAP PORT: QUEUE WRITE OR DELTA READ
  if !map_port then
    found := false;
    for s: slot_t do
      if !found & delta[s].state = DL_READ then found := true; end;
    end;
    if queue_count > 0 & (queue_turn | !found) then
      map_port := true;
      queue_turn := false;
      alias q: queue[0] do
        slotmap[q.way] := q.word;
        if q.kind = QUEUE_BUSY then
          for e: entry_t do
            if entry[e].state != ENTRY_FREE & !arriving(e) then entry[e].marked := true; end;
          end;
        elsif q.kind = QUEUE_INSTALL then
          assert entry[q.entry].state = ENTRY_INSTALLED "install write for an entry not installed";
        end;
      end;
      pop_queue();
    elsif found then
      map_port := true;
      cover "delta read ahead of a waiting queue write" queue_count > 0;
      queue_turn := queue_count > 0;
      found := false;
      for s: slot_t do
        if !found & delta[s].state = DL_READ then
          found := true;
          delta[s].state := DL_COMPARE;
          delta[s].word := old_slotmap[0];
        end;
      end;
    end;
  end;

  -- LANE WRITE
  -- Hot reads keep the port, so a lane write that meets one waits in the retry register.
  due := lane[FLIGHT-1];
  if retry.valid & !hot_port then
    hot_port := true;
    lane_write(retry);
    undefine retry;
    retry.valid := false;
  end;
  if due.valid then
    if !due.hot then
      lane_write(due);
    elsif !hot_port then
      hot_port := true;
      lane_write(due);
    else
      assert !retry.valid "second lane write waiting for the hot-store port";
      cover "lane write retried" true;
      retry := due;
    end;
  end;

  -- TRACKER: VICTIM COPY OR INSTALL
  for e: entry_t do
    if !hot_port & entry[e].state = ENTRY_COPYING & !lane_to_way(entry[e].way) then
      hot_port := true;
      alias w: entry[e].way do
        assert !isundefined(hot[w].id) & hot[w].id = entry[e].id "victim way lost its row";
        entry[e].value := hot[w].value;
        undefine hot[w];
      end;
      entry[e].state := ENTRY_WB_WAIT;
      cover "victim copied" true;
    end;
  end;
  for e: entry_t do
    if !hot_port & old_entry[e].state = ENTRY_ARRIVED & !lane_to_entry(e)
       & !(exists x: entry_t do old_entry[x].state = ENTRY_COPYING end) then
      hot_port := true;
      hot[entry[e].way].id := entry[e].id;
      hot[entry[e].way].value := old_entry[e].value;
      entry[e].state := ENTRY_INSTALLED;
      cover "fill installed over a victim" entry[e].way = 0 & !isundefined(slotmap[0].id);
      push_queue(QUEUE_INSTALL, entry[e].way, slotmap[0]);
      queue[queue_count-1].entry := e;
      queue[queue_count-1].word.valid := true;
      queue[queue_count-1].word.busy := false;
      queue[queue_count-1].word.id := entry[e].id;
    end;
  end;

  -- WRITE-BACK OF A COPIED VICTIM
  for e: entry_t do
    if old_entry[e].state = ENTRY_WB_WAIT & wb_count < WRITES & !lane_to_entry(e) then
      push_write(false, entry[e].id, old_entry[e].value, e);
      entry[e].state := ENTRY_WB_SENT;
    end;
  end;

  -- DELTA ISSUE
  -- The lanes still hold the row written in this cycle, so a read of its place waits.
  issued := false;
  undefine op;
  op.valid := false;
  -- A delta that a promotion retargets in this cycle waits for the next.
  if pick < WINDOW & lane_wait = 0 & delta[pick].target = old_delta[pick].target then
    alias d: delta[pick] do
      switch d.target
      case TARGET_HOT:
        op.valid := true;
        op.hot := true;
        op.way := d.way;
      case TARGET_COLD:
        memory[d.id] := apply(memory[d.id], d.seq);
        issued := true;
      case TARGET_ENTRY:
        alias e: d.entry do
          assert old_entry[e].state != ENTRY_FREE & old_entry[e].id = d.id "delta targets an entry that moved on";
          if true then
            switch old_entry[e].state
            case ENTRY_COPYING:
            case ENTRY_WB_WAIT:
              -- A delta to the row stalls in the cycle its write-back leaves.
              if entry[e].state = ENTRY_WB_WAIT then
                op.valid := true;
                op.hot := false;
                op.entry := e;
              end;
            case ENTRY_ARRIVED:
              -- A delta to the row stalls in the cycle its install starts.
              if entry[e].state = ENTRY_ARRIVED then
                op.valid := true;
                op.hot := false;
                op.entry := e;
              end;
            case ENTRY_WB_SENT:
              if wb_count < WRITES then
                op.valid := true;
                op.hot := false;
                op.entry := e;
              end;
            case ENTRY_FETCH:
              memory[d.id] := apply(memory[d.id], d.seq);
              entry[e].stale := true;
              issued := true;
            case ENTRY_INSTALLED:
              op.valid := true;
              op.hot := true;
              op.way := entry[e].way;
            end;
          end;
        end;
      end;

      if op.valid then
        op.id := d.id;
        last := FLIGHT;
        for i := FLIGHT-1 to 0 by -1 do
          if lane[i].valid then last := i; end;
        end;
        if last < FLIGHT & lane[last].hot = op.hot
           & (op.hot ? lane[last].way = op.way : lane[last].entry = op.entry) then
          -- forward from the row issued last
          cover "lane result forwarded" true;
          if !(exists i: 0..FLIGHT-1 do i != last & lane[i].valid & lane[i].hot = op.hot
                 & (op.hot ? lane[i].way = op.way : lane[i].entry = op.entry) end)
             & !(op.hot & retry.valid & retry.way = op.way) then
            operand := lane[last].value;
            issued := true;
          end;
        elsif op.hot then
          if !hot_port & !lane_to_way(op.way) then
            hot_port := true;
            assert !isundefined(hot[op.way].id) & hot[op.way].id = op.id "lane read of a way that lost its row";
            operand := hot[op.way].value;
            issued := true;
          end;
        elsif !lane_to_entry(op.entry) then
          operand := old_entry[op.entry].value;
          issued := true;
        end;
        if issued then
          op.value := apply(operand, d.seq);
          if !op.hot & old_entry[op.entry].state = ENTRY_WB_SENT then
            cover "accumulate behind the write-back" true;
            push_write(true, d.id, d.seq, op.entry);
          end;
        else
          undefine op;
          op.valid := false;
        end;
      end;
      if issued then
        undefine d;
        d.state := DL_IDLE;
        if op.valid then lane_wait := BEATS - 1; end;
      end;
    end;
  elsif lane_wait > 0 then
    lane_wait := lane_wait - 1;
  end;

  -- SHIFT THE LANES
  for i := FLIGHT-1 to 1 by -1 do lane[i] := lane[i-1]; end;
  lane[0] := op;

  -- FILL
  -- A stale fill is dropped and the row fetched again, which the tracker model shows. A delta
  -- sent as an accumulate in the same cycle makes the fill stale too.
  if fill_in then
    found := false;
    for e: entry_t do
      if !found & old_entry[e].state = ENTRY_FETCH then
        found := true;
        if entry[e].stale then
          cover "stale fill dropped" true;
          entry[e].stale := false;
        else
          entry[e].state := ENTRY_ARRIVED;
          entry[e].value := old_memory[entry[e].id];
        end;
      end;
    end;
  end;

  -- WRITE PLACED IN THE FABRIC REQUEST STREAM
  if placed_in then
    alias r: wb[0].id do
      if wb[0].acc then
        memory[r] := apply(memory[r], wb[0].value);
      else
        assert wb[0].value >= memory[r] "write-back older than the fabric row";
        memory[r] := wb[0].value;
      end;
    end;
    a := wb[0].entry;
    assert entry[a].state = ENTRY_WB_SENT & entry[a].writes > 0 "placed notice for no write";
    entry[a].writes := entry[a].writes - 1;
    pop_write();
  end;
  for e: entry_t do try_free_leaving(e); end;
  for e: entry_t do
    if entry[e].state = ENTRY_INSTALLED & !lookups_on(e) & !deltas_on(e)
       & !(exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].kind = QUEUE_INSTALL & queue[i].entry = e end) then
      free_entry(e);
    end;
  end;

  -- NEW DELTA
  if gd_on then
    found := false;
    accepted[gd_row] := accepted[gd_row] + 1;
    for s: slot_t do
      if !found & delta[s].state = DL_IDLE then
        found := true;
        delta[s].state := DL_READ;
        delta[s].id := gd_row;
        delta[s].seq := accepted[gd_row];
      end;
    end;
  end;

  -- NEW LOOKUP, INTO CYCLE 4
  if lk_on then
    found := false;
    for w: wait_t do
      if !found & lookup[w].state = LK_IDLE then
        found := true;
        lookup[w].state := LK_PIPE;
        lookup[w].id := lk_row;
        lookup[w].low := fenced[lk_row];
        lookup[w].promote := lk_promote;
        stage4 := w;
        stage4_valid := true;
      end;
    end;
  end;
end;

ruleset fill_in: boolean; placed_in: boolean; credit_in: boolean; pick: 0..WINDOW do
  rule "cycle"
    inputs_allowed(false, false, no_row, fill_in, placed_in, credit_in, pick)
  ==>
  begin
    clock(false, no_row, false, false, no_row, fill_in, placed_in, credit_in, pick);
  end;

  ruleset lk_row: row_t; lk_promote: boolean do
    rule "cycle with lookup"
      inputs_allowed(true, false, no_row, fill_in, placed_in, credit_in, pick)
    ==>
    begin
      clock(true, lk_row, lk_promote, false, no_row, fill_in, placed_in, credit_in, pick);
    end;
  end;

  ruleset gd_row: row_t do
    rule "cycle with delta"
      inputs_allowed(false, true, gd_row, fill_in, placed_in, credit_in, pick)
    ==>
    begin
      clock(false, no_row, false, true, gd_row, fill_in, placed_in, credit_in, pick);
    end;

    ruleset lk_row: row_t; lk_promote: boolean do
      rule "cycle with lookup and delta"
        inputs_allowed(true, true, gd_row, fill_in, placed_in, credit_in, pick)
      ==>
      begin
        clock(true, lk_row, lk_promote, true, gd_row, fill_in, placed_in, credit_in, pick);
      end;
    end;
  end;
end;

-- A configuration packet is answered once every delta accepted before it is applied.
rule "fence"
  deltas_idle() & (exists r: row_t do fenced[r] != accepted[r] end)
==>
begin
  for r: row_t do fenced[r] := accepted[r]; end;
end;


startstate
begin
  undefine no_row;
  for w: way_t do
    undefine slotmap[w];
    slotmap[w].valid := false;
    slotmap[w].busy := false;
    undefine hot[w];
  end;
  for e: entry_t do undefine entry[e]; entry[e].state := ENTRY_FREE; end;
  undefine queue;
  queue_count := 0;
  queue_turn := false;
  for l: wait_t do undefine lookup[l]; lookup[l].state := LK_IDLE; end;
  undefine stage4; stage4_valid := false;
  undefine stage5; stage5_valid := false;
  undefine stage6; stage6_valid := false;
  for s: slot_t do undefine delta[s]; delta[s].state := DL_IDLE; end;
  for i := 0 to FLIGHT-1 do undefine lane[i]; lane[i].valid := false; end;
  undefine retry;
  retry.valid := false;
  lane_wait := 0;
  undefine wb;
  wb_count := 0;
  for r: row_t do
    memory[r] := 0;
    accepted[r] := 0;
    fenced[r] := 0;
  end;
end;


-- OWNERSHIP

function holders(r: row_t): 0..WAYS+ENTRIES;
var n: 0..WAYS+ENTRIES;
begin
  n := 0;
  for w: way_t do
    if !isundefined(hot[w].id) then
      if hot[w].id = r then n := n + 1; end;
    end;
  end;
  for e: entry_t do
    if staged(e) & entry[e].id = r then n := n + 1; end;
  end;
  return n;
end;

invariant "row in at most one place"
  forall r: row_t do holders(r) <= 1 end;

invariant "one transit entry per row"
  forall e: entry_t do forall f: entry_t do
    e = f | entry[e].state = ENTRY_FREE | entry[f].state = ENTRY_FREE | entry[e].id != entry[f].id
  end end;

-- With the queue drained, a valid word names the row in the hot store, and a row in the hot
-- store outside the transit table has its valid word.
invariant "slot map matches the hot store"
  queue_count > 0 | forall w: way_t do
    (!slotmap[w].valid | slotmap[w].busy
       | (!isundefined(hot[w].id) & hot[w].id = slotmap[w].id))
    & (busy_word(w) | isundefined(hot[w].id)
       | (slotmap[w].valid & !slotmap[w].busy & slotmap[w].id = hot[w].id))
  end;


-- DATA

function settled(r: row_t): boolean;
begin
  return !(exists s: slot_t do delta[s].state != DL_IDLE & delta[s].id = r end)
    & !(exists i: 0..FLIGHT-1 do lane[i].valid & lane[i].id = r end)
    & !(retry.valid & retry.id = r)
    & !transit(r)
    & !(exists i: 0..WRITES-1 do i < wb_count & wb[i].id = r end);
end;

function home_value(r: row_t): value_t;
begin
  for w: way_t do
    if !isundefined(hot[w].id) then
      if hot[w].id = r then return hot[w].value; end;
    end;
  end;
  return memory[r];
end;

invariant "settled row holds every accepted delta"
  forall r: row_t do !settled(r) | home_value(r) = accepted[r] end;


-- DEADLOCK

liveness "every lookup answered, every delta applied and every entry freed"
  (forall l: wait_t do lookup[l].state = LK_IDLE end)
  & (forall s: slot_t do delta[s].state = DL_IDLE end)
  & (forall e: entry_t do entry[e].state = ENTRY_FREE end);
