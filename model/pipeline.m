const
  KEY_COUNT: 2;
  ENTRY_COUNT: 3;
  NODE_COUNT: 2;
  STAGING_COUNT: 3;
  WINDOW: 4;
  QUEUE_PLACES: 3;

  FAULT: 0;
  FAULT_FILL_BEFORE_HIT: 1;
  FAULT_FILL_BEFORE_JOIN: 2;
  FAULT_DROP_ON_NEWEST_ONLY: 3;

type
  key_t: scalarset(KEY_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  node_t: scalarset(NODE_COUNT);
  staging_t: scalarset(STAGING_COUNT);

  slot_t: 0..WINDOW-1;
  length_t: 0..WINDOW;
  count_t: 0..WINDOW;
  credit_t: 0..STAGING_COUNT;
  queue_index_t: 0..QUEUE_PLACES-1;
  queue_count_t: 0..QUEUE_PLACES;

  -- decision input: 0 none, then confirm and cancel for each slot
  decision_in_t: 0..2*WINDOW;
  -- response input: 1 good word, 2 failed fetch
  response_in_t: 1..2;

  decision_t: enum { undecided, confirmed, cancelled };
  record_kind_t: enum { join_record, fill_record };

  run_t: record
    first: slot_t;
    length: length_t;
  end;

  packet_t: record
    live: boolean;
    key: key_t;
    decision: decision_t;
    written: boolean;
    failed: boolean;
    last_reader: boolean;
    dropped: boolean;
    staging: staging_t;
  end;

  entry_rec_t: record
    valid: boolean;
    key: key_t;
    open: run_t;
    head_valid: boolean;
    head: node_t;
  end;

  queue_rec_t: record
    kind: record_kind_t;
    node: node_t;
    run: run_t;
    next_valid: boolean;
    next: node_t;
    failed: boolean;
    key: key_t;
    staging: staging_t;
  end;

  waiter_rec_t: record
    valid: boolean;
    run: run_t;
    next_valid: boolean;
    next: node_t;
  end;

  staging_rec_t: record
    used: boolean;
    key: key_t;
  end;

  walk_t: record
    active: boolean;
    failed: boolean;
    staging: staging_t;
    run: run_t;
    next_valid: boolean;
    next: node_t;
    newest: slot_t;
    live: boolean;
  end;

  request_reg_t: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
  end;

  node_reg_t: record
    valid: boolean;
    node: node_t;
  end;

  record_reg_t: record
    valid: boolean;
    rec: queue_rec_t;
  end;

  chip_t: record
    -- top
    ob: array [slot_t] of packet_t;
    count: count_t;
    credits: credit_t;
    staging: array [staging_t] of staging_rec_t;
    queue: array [queue_index_t] of queue_rec_t;
    queue_count: queue_count_t;
    walk: walk_t;
    waiter: array [node_t] of waiter_rec_t;

    -- top to channel
    request: request_reg_t;
    free_node: node_reg_t;
    free_place: boolean;

    -- channel
    cam: array [entry_t] of entry_rec_t;
    node_used: array [node_t] of boolean;
    places: queue_count_t;

    -- channel to top
    hit: boolean;
    join: record_reg_t;
    fill: record_reg_t;
  end;

var
  now: chip_t;

function quiescent(): boolean;
begin
  return now.count = 0 & now.queue_count = 0 & !now.walk.active
       & !now.request.valid & !now.hit & !now.join.valid & !now.fill.valid
       & !now.free_node.valid & !now.free_place
       & forall e: entry_t do !now.cam[e].valid endforall;
end;

function open_fetches(): 0..ENTRY_COUNT;
var total: 0..ENTRY_COUNT;
begin
  total := 0;
  for e: entry_t do
    if now.cam[e].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function staging_in_use(): 0..STAGING_COUNT;
var total: 0..STAGING_COUNT;
begin
  total := 0;
  for s: staging_t do
    if now.staging[s].used then
      total := total + 1;
    end;
  end;
  return total;
end;

function failed_fills(): 0..QUEUE_PLACES + 1;
var total: 0..QUEUE_PLACES + 1;
begin
  total := 0;
  for i: queue_index_t do
    if i < now.queue_count then
      if now.queue[i].kind = fill_record & now.queue[i].failed then
        total := total + 1;
      end;
    end;
  end;
  if now.walk.active then
    if now.walk.failed then
      total := total + 1;
    end;
  end;
  return total;
end;

-- the CAM takes a key only while a queue place, a free node and a free entry
-- are all available, whether the key will hit or miss
function cam_takes_request(): boolean;
begin
  return now.request.valid & now.places > 0
       & exists n: node_t do !now.node_used[n] endexists
       & exists f: entry_t do !now.cam[f].valid endexists;
end;

function lookup_ready(): boolean;
begin
  return now.count < WINDOW & now.credits > 0 & (!now.request.valid | cam_takes_request());
end;

function decision_allowed(decision: decision_in_t): boolean;
var s: 0..WINDOW;
begin
  if decision = 0 then
    return true;
  end;
  s := (decision - 1) / 2;
  if s >= now.count then
    return false;
  end;
  return now.ob[s].decision = undecided;
end;

procedure clear_packet(var p: packet_t);
begin
  p.live := false;
  undefine p.key;
  undefine p.decision;
  undefine p.written;
  undefine p.failed;
  undefine p.last_reader;
  undefine p.dropped;
  undefine p.staging;
end;

procedure clear_entry(var c: entry_rec_t);
begin
  c.valid := false;
  undefine c.key;
  undefine c.open;
  undefine c.head_valid;
  undefine c.head;
end;

procedure clear_walk(var w: walk_t);
begin
  w.active := false;
  undefine w.failed;
  undefine w.staging;
  undefine w.run;
  undefine w.next_valid;
  undefine w.next;
  undefine w.newest;
  undefine w.live;
end;

procedure clear_waiter(var r: waiter_rec_t);
begin
  r.valid := false;
  undefine r.run;
  undefine r.next_valid;
  undefine r.next;
end;

procedure clear_staging(var r: staging_rec_t);
begin
  r.used := false;
  undefine r.key;
end;

procedure clear_record(var r: record_reg_t);
begin
  r.valid := false;
  undefine r.rec;
end;

procedure push(var c: chip_t; r: queue_rec_t);
begin
  assert c.queue_count < QUEUE_PLACES "ordered queue overflows and a record is lost";
  c.queue[c.queue_count] := r;
  c.queue_count := c.queue_count + 1;
end;

procedure pop(var c: chip_t);
begin
  for i: queue_index_t do
    if i + 1 < c.queue_count then
      c.queue[i] := c.queue[i + 1];
    end;
  end;
  c.queue_count := c.queue_count - 1;
  undefine c.queue[c.queue_count];
end;

function fill_of(c: entry_rec_t; failed: boolean): queue_rec_t;
var r: queue_rec_t;
begin
  undefine r;
  r.kind := fill_record;
  r.run := c.open;
  r.next_valid := c.head_valid;
  if c.head_valid then
    r.next := c.head;
  end;
  r.failed := failed;
  if !failed then
    r.key := c.key;
  end;
  return r;
end;

-- the walk sees decisions as they stood at the start of the cycle
procedure write_entry(var c: chip_t; s: slot_t);
begin
  assert now.ob[s].live "walk writes a free slot";
  assert !now.ob[s].written "order-buffer entry written twice";
  c.ob[s].written := true;
  c.ob[s].failed := now.walk.failed;
  c.ob[s].last_reader := false;
  c.ob[s].dropped := false;
  if !now.walk.failed then
    c.ob[s].staging := now.walk.staging;
  end;
  if now.ob[s].decision != cancelled then
    c.walk.live := true;
  end;
end;

procedure shift(var s: slot_t);
begin
  assert s != 0 "a retired packet is still referenced";
  s := s - 1;
end;

-- the window is kept with its head at slot 0
procedure advance_window(var c: chip_t);
begin
  for s: slot_t do
    if s + 1 < c.count then
      c.ob[s] := c.ob[s + 1];
    end;
  end;
  c.count := c.count - 1;
  clear_packet(c.ob[c.count]);
  for e: entry_t do
    if c.cam[e].valid then
      shift(c.cam[e].open.first);
    end;
  end;
  for i: queue_index_t do
    if i < c.queue_count then
      shift(c.queue[i].run.first);
    end;
  end;
  for n: node_t do
    if c.waiter[n].valid then
      shift(c.waiter[n].run.first);
    end;
  end;
  if c.walk.active then
    shift(c.walk.newest);
    if c.walk.run.length > 0 then
      shift(c.walk.run.first);
    end;
  end;
  if c.request.valid then
    shift(c.request.slot);
  end;
  if c.join.valid then
    shift(c.join.rec.run.first);
  end;
  if c.fill.valid then
    shift(c.fill.rec.run.first);
  end;
end;

procedure cycle(lookup: boolean; k: key_t;
                response: boolean; e: entry_t; answer: response_in_t;
                decision: decision_in_t);
var c: chip_t;
var hit_entry: entry_t;
var hit: boolean;
var free_entry: entry_t;
var entry_found: boolean;
var free_node: node_t;
var node_found: boolean;
var consumed: boolean;
var join_rec: queue_rec_t;
var join_out: boolean;
var fill_rec: queue_rec_t;
var slot: staging_t;
var slot_found: boolean;
var retire: boolean;
var s: slot_t;
begin
  c := now;

  -- returned node and place
  if now.free_node.valid then
    assert now.node_used[now.free_node.node] "node returned twice";
    c.node_used[now.free_node.node] := false;
  end;
  if now.free_place then
    c.places := c.places + 1;
  end;

  -- CAM lookup
  hit := false;
  consumed := false;
  join_out := false;
  c.hit := false;
  clear_record(c.join);
  clear_record(c.fill);
  if cam_takes_request() then
    consumed := true;
    for f: entry_t do
      if now.cam[f].valid then
        if now.cam[f].key = now.request.key then
          hit_entry := f;
          hit := true;
        end;
      end;
    end;
    if hit then
      c.hit := true;
      if now.cam[hit_entry].open.first + now.cam[hit_entry].open.length = now.request.slot then
        c.cam[hit_entry].open.length := now.cam[hit_entry].open.length + 1;
      else
        node_found := false;
        for n: node_t do
          if !node_found & !now.node_used[n] then
            free_node := n;
            node_found := true;
          end;
        end;
        undefine join_rec;
        join_rec.kind := join_record;
        join_rec.node := free_node;
        join_rec.run := now.cam[hit_entry].open;
        join_rec.next_valid := now.cam[hit_entry].head_valid;
        if now.cam[hit_entry].head_valid then
          join_rec.next := now.cam[hit_entry].head;
        end;
        join_out := true;
        c.node_used[free_node] := true;
        c.places := c.places - 1;
        c.cam[hit_entry].head_valid := true;
        c.cam[hit_entry].head := free_node;
        c.cam[hit_entry].open.first := now.request.slot;
        c.cam[hit_entry].open.length := 1;
      end;
    else
      entry_found := false;
      for f: entry_t do
        if !entry_found & !now.cam[f].valid then
          free_entry := f;
          entry_found := true;
        end;
      end;
      c.cam[free_entry].valid := true;
      c.cam[free_entry].key := now.request.key;
      c.cam[free_entry].open.first := now.request.slot;
      c.cam[free_entry].open.length := 1;
      c.cam[free_entry].head_valid := false;
      c.places := c.places - 1;
    end;
  end;
  if join_out then
    c.join.valid := true;
    c.join.rec := join_rec;
  end;

  -- response, joined by a hit in the same cycle
  if response then
    cover "hit joins the response that frees its entry" consumed & hit & hit_entry = e;
    if FAULT = FAULT_FILL_BEFORE_HIT then
      fill_rec := fill_of(now.cam[e], answer = 2);
    else
      fill_rec := fill_of(c.cam[e], answer = 2);
    end;
    c.fill.valid := true;
    c.fill.rec := fill_rec;
    clear_entry(c.cam[e]);
  end;

  -- hit report
  if now.hit then
    c.credits := c.credits + 1;
  end;

  -- walk
  c.free_place := false;
  c.free_node.valid := false;
  undefine c.free_node.node;
  if now.walk.active then
    if now.walk.run.length > 0 then
      write_entry(c, now.walk.run.first);
      c.walk.run.length := now.walk.run.length - 1;
      if c.walk.run.length = 0 then
        undefine c.walk.run.first;
      else
        c.walk.run.first := now.walk.run.first + 1;
      end;
    elsif now.walk.next_valid then
      assert now.waiter[now.walk.next].valid "walk reads a node before its record is written";
      c.walk.run := now.waiter[now.walk.next].run;
      c.walk.next_valid := now.waiter[now.walk.next].next_valid;
      if now.waiter[now.walk.next].next_valid then
        c.walk.next := now.waiter[now.walk.next].next;
      else
        undefine c.walk.next;
      end;
      clear_waiter(c.waiter[now.walk.next]);
      c.free_node.valid := true;
      c.free_node.node := now.walk.next;
    else
      s := now.walk.newest;
      write_entry(c, s);
      if now.walk.failed then
        c.credits := c.credits + 1;
      elsif c.walk.live & (FAULT != FAULT_DROP_ON_NEWEST_ONLY | now.ob[s].decision != cancelled) then
        c.ob[s].last_reader := true;
      else
        c.ob[s].dropped := true;
        assert now.staging[now.walk.staging].used "staging slot freed twice";
        clear_staging(c.staging[now.walk.staging]);
        c.credits := c.credits + 1;
      end;
      clear_walk(c.walk);
    end;
  elsif now.queue_count > 0 then
    if now.queue[0].kind = join_record then
      assert !now.waiter[now.queue[0].node].valid "waiter record written twice";
      c.waiter[now.queue[0].node].valid := true;
      c.waiter[now.queue[0].node].run := now.queue[0].run;
      c.waiter[now.queue[0].node].next_valid := now.queue[0].next_valid;
      if now.queue[0].next_valid then
        c.waiter[now.queue[0].node].next := now.queue[0].next;
      end;
    else
      c.walk.active := true;
      c.walk.failed := now.queue[0].failed;
      if !now.queue[0].failed then
        c.walk.staging := now.queue[0].staging;
      end;
      c.walk.run.length := now.queue[0].run.length - 1;
      if c.walk.run.length > 0 then
        c.walk.run.first := now.queue[0].run.first;
      end;
      c.walk.newest := now.queue[0].run.first + now.queue[0].run.length - 1;
      c.walk.next_valid := now.queue[0].next_valid;
      if now.queue[0].next_valid then
        c.walk.next := now.queue[0].next;
      end;
      c.walk.live := false;
    end;
    c.free_place := true;
    pop(c);
  end;

  -- fill data and queue, join first
  if now.fill.valid & !now.fill.rec.failed then
    slot_found := false;
    for t: staging_t do
      if !slot_found & !now.staging[t].used then
        slot := t;
        slot_found := true;
      end;
    end;
    assert slot_found "fill finds no free staging slot";
  end;
  if now.fill.valid then
    fill_rec := now.fill.rec;
    if !fill_rec.failed then
      fill_rec.staging := slot;
      c.staging[slot].used := true;
      c.staging[slot].key := now.fill.rec.key;
    end;
  end;
  if FAULT = FAULT_FILL_BEFORE_JOIN & now.fill.valid then
    push(c, fill_rec);
  end;
  if now.join.valid then
    push(c, now.join.rec);
  end;
  if FAULT != FAULT_FILL_BEFORE_JOIN & now.fill.valid then
    push(c, fill_rec);
  end;

  -- confirm port
  if decision > 0 then
    s := (decision - 1) / 2;
    if decision % 2 = 1 then
      c.ob[s].decision := confirmed;
    else
      c.ob[s].decision := cancelled;
    end;
  end;

  -- retirement
  retire := now.count > 0;
  if retire then
    retire := now.ob[0].written & now.ob[0].decision != undecided;
  end;
  if retire then
    if now.ob[0].decision = confirmed & !now.ob[0].failed then
      assert now.staging[now.ob[0].staging].used "confirmed packet reads a free staging slot";
      assert now.staging[now.ob[0].staging].key = now.ob[0].key "result carries another key's data";
    end;
    if now.ob[0].last_reader & !now.ob[0].failed & !now.ob[0].dropped then
      assert now.staging[now.ob[0].staging].used "staging slot freed twice";
      clear_staging(c.staging[now.ob[0].staging]);
      c.credits := c.credits + 1;
    end;
  end;

  -- lookup admission
  if lookup then
    s := now.count;
    c.ob[s].live := true;
    c.ob[s].key := k;
    c.ob[s].decision := undecided;
    c.ob[s].written := false;
    c.count := now.count + 1;
    c.credits := c.credits - 1;
    c.request.valid := true;
    c.request.key := k;
    c.request.slot := s;
  elsif consumed then
    c.request.valid := false;
    undefine c.request.key;
    undefine c.request.slot;
  end;

  if retire then
    advance_window(c);
  end;
  now := c;
end;

startstate
begin
  undefine now;
  for s: slot_t do
    clear_packet(now.ob[s]);
  end;
  now.count := 0;
  now.credits := STAGING_COUNT;
  for s: staging_t do
    clear_staging(now.staging[s]);
  end;
  now.queue_count := 0;
  clear_walk(now.walk);
  for n: node_t do
    clear_waiter(now.waiter[n]);
    now.node_used[n] := false;
  end;
  now.request.valid := false;
  now.free_node.valid := false;
  now.free_place := false;
  for e: entry_t do
    clear_entry(now.cam[e]);
  end;
  now.places := QUEUE_PLACES;
  now.hit := false;
  clear_record(now.join);
  clear_record(now.fill);
end;

-- one rule a cycle, with the cycle's inputs as parameters

ruleset decision: decision_in_t do
  rule "cycle"
    decision_allowed(decision)
  ==>
  var k: key_t;
  var e: entry_t;
  begin
    undefine k;
    undefine e;
    cycle(false, k, false, e, 1, decision);
  end;

  ruleset k: key_t do
    rule "cycle with lookup"
      decision_allowed(decision) & lookup_ready()
    ==>
    var e: entry_t;
    begin
      undefine e;
      cycle(true, k, false, e, 1, decision);
    end;
  end;

  ruleset e: entry_t; answer: response_in_t do
    rule "cycle with response"
      decision_allowed(decision) & now.cam[e].valid
    ==>
    var k: key_t;
    begin
      undefine k;
      cycle(false, k, true, e, answer, decision);
    end;

    ruleset k: key_t do
      rule "cycle with lookup and response"
        decision_allowed(decision) & now.cam[e].valid & lookup_ready()
      ==>
      begin
        cycle(true, k, true, e, answer, decision);
      end;
    end;
  end;
end;

-- ownership

invariant "credits match fetches and staging slots in use"
  now.credits + (now.request.valid ? 1 : 0) + (now.hit ? 1 : 0) + open_fetches()
  + (now.fill.valid ? 1 : 0) + staging_in_use() + failed_fills() = STAGING_COUNT;

invariant "queue places match records and open fetches"
  now.places + now.queue_count + open_fetches() + (now.join.valid ? 1 : 0)
    + (now.fill.valid ? 1 : 0) + (now.free_place ? 1 : 0) = QUEUE_PLACES;

invariant "one entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & now.cam[e].valid & now.cam[f].valid) -> now.cam[e].key != now.cam[f].key
  endforall endforall;

invariant "nothing held when idle"
  quiescent() ->
    (now.credits = STAGING_COUNT & now.places = QUEUE_PLACES
     & forall n: node_t do !now.node_used[n] & !now.waiter[n].valid endforall
     & forall s: staging_t do !now.staging[s].used endforall);

invariant "an empty window holds no fetch"
  now.count = 0 -> (now.queue_count = 0 & !now.walk.active & open_fetches() = 0);

-- deadlock freedom

liveness "head can retire"
  now.count = 0 | (now.ob[0].written & now.ob[0].decision != undecided);

-- reachability

cover "both nodes in use" forall n: node_t do now.node_used[n] endforall;
cover "join and fill leave the channel in one cycle" now.join.valid & now.fill.valid;
cover "fill waits behind a walk"
  now.walk.active & exists i: queue_index_t do i < now.queue_count & now.queue[i].kind = fill_record endexists;
cover "walk of a dropped fetch ends"
  exists s: slot_t do now.ob[s].live & now.ob[s].written & now.ob[s].dropped endexists;
cover "walk follows a node" now.walk.active & now.walk.next_valid;
