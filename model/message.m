const
  KEY_COUNT: 2;
  ENTRY_COUNT: 2;
  NODE_COUNT: 2;
  STAGING_COUNT: 3;
  WINDOW: 4;
  GEN_SPAN: 2;
  REISSUE_LIMIT: 1;
  QUEUE_PLACES: 3;
  LINK_PLACES: 2;

  -- in the failing mode the memory answers only uncorrectable words and a
  -- realignment never ends
  LINK_RELIABLE: 0;
  LINK_FAILING: 1;
  LINK_MODE: LINK_RELIABLE;

  -- uncorrectable words and retry timers, and lost messages
  WITH_LINK_FAULTS: 1;
  WITH_LOSS: 1;
  WITH_REALIGN: 1;
  WITH_RESET: 1;

  FAULT: 0;
  FAULT_DROP_MARKS_LAST_READER: 1;
  FAULT_NO_DRAIN: 2;
  FAULT_UNBOUNDED_REISSUE: 3;
  FAULT_FIRST_ISSUE_KEEPS_GEN: 4;
  FAULT_CONFIRM_SLOT_COMPARE: 5;
  FAULT_NO_FILL_RESERVATION: 6;
  FAULT_TIMER_FROM_ISSUE: 7;

type
  key_t: scalarset(KEY_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  node_t: scalarset(NODE_COUNT);
  staging_t: scalarset(STAGING_COUNT);
  link_t: scalarset(LINK_PLACES);

  slot_t: 0..WINDOW-1;
  gen_t: 0..GEN_SPAN-1;
  length_t: 0..WINDOW;
  count_t: 0..WINDOW;
  credit_t: 0..STAGING_COUNT;
  reissue_t: 0..REISSUE_LIMIT;
  queue_index_t: 0..QUEUE_PLACES-1;
  queue_count_t: 0..QUEUE_PLACES;

  decision_t: enum { undecided, confirmed, cancelled };
  entry_phase_t: enum { entry_free, entry_held, entry_issued };
  item_phase_t: enum { item_idle, item_request };
  record_kind_t: enum { join_record, fill_record };
  link_state_t: enum { link_up, link_realigning, link_expired };

  run_t: record
    first: slot_t;
    length: length_t;
  end;

  packet_t: record
    live: boolean;
    key: key_t;
    decision: decision_t;
    intent: decision_t;
    written: boolean;
    failed: boolean;
    last_reader: boolean;
    dropped: boolean;
    staging: staging_t;
  end;

  entry_rec_t: record
    phase: entry_phase_t;
    key: key_t;
    open: run_t;
    head_valid: boolean;
    head: node_t;
    gen: gen_t;
    reissues: reissue_t;
  end;

  item_t: record
    phase: item_phase_t;
    entry: entry_t;
    gen: gen_t;
    key: key_t;
    stale: boolean;
    before_reset: boolean;
  end;

  queue_rec_t: record
    kind: record_kind_t;
    node: node_t;
    run: run_t;
    next_valid: boolean;
    next: node_t;
    failed: boolean;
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
    stale: boolean;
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

var
  -- top
  ob: array [slot_t] of packet_t;
  count: count_t;
  credits: credit_t;
  staging: array [staging_t] of staging_rec_t;
  queue: array [queue_index_t] of queue_rec_t;
  queue_count: queue_count_t;
  walk: walk_t;
  waiter: array [node_t] of waiter_rec_t;
  draining: boolean;

  -- channel
  cam: array [entry_t] of entry_rec_t;
  node_used: array [node_t] of boolean;
  reserved: 0..ENTRY_COUNT;

  -- link and far memory
  link: array [link_t] of item_t;
  link_state: link_state_t;

function tail(): slot_t;
begin
  return count;
end;

function places_free(): boolean;
begin
  return queue_count + reserved < QUEUE_PLACES;
end;

-- a link hold also holds keys, up to the hold limit
function admit_key(): boolean;
begin
  return !draining & link_state != link_realigning & count < WINDOW & credits > 0;
end;

function key_held(k: key_t): boolean;
begin
  return exists e: entry_t do cam[e].phase != entry_free & cam[e].key = k endexists;
end;

function link_busy(): boolean;
begin
  return exists l: link_t do link[l].phase != item_idle endexists;
end;

-- a tag still on the link is not issued again, which stands for a 9-bit
-- generation that never wraps. After a core reset the drain covers it.
function tag_on_link(e: entry_t; g: gen_t): boolean;
begin
  return exists l: link_t do
    link[l].phase != item_idle & link[l].entry = e & link[l].gen = g & !link[l].before_reset
  endexists;
end;

function open_fetches(): 0..ENTRY_COUNT;
var total: 0..ENTRY_COUNT;
begin
  total := 0;
  for e: entry_t do
    if cam[e].phase != entry_free then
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
    if staging[s].used then
      total := total + 1;
    end;
  end;
  return total;
end;

-- a failed fetch holds its issuing packet's credit until its walk ends
function failed_fills(): 0..QUEUE_PLACES + 1;
var total: 0..QUEUE_PLACES + 1;
begin
  total := 0;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].kind = fill_record & queue[i].failed then
        total := total + 1;
      end;
    end;
  end;
  if walk.active then
    if walk.failed then
      total := total + 1;
    end;
  end;
  return total;
end;

function quiescent(): boolean;
begin
  return count = 0 & queue_count = 0 & !walk.active & open_fetches() = 0;
end;

procedure clear_packet(s: slot_t);
begin
  ob[s].live := false;
  undefine ob[s].key;
  undefine ob[s].decision;
  undefine ob[s].intent;
  undefine ob[s].written;
  undefine ob[s].failed;
  undefine ob[s].last_reader;
  undefine ob[s].dropped;
  undefine ob[s].staging;
end;

procedure clear_entry(e: entry_t);
begin
  cam[e].phase := entry_free;
  undefine cam[e].key;
  undefine cam[e].open;
  undefine cam[e].head_valid;
  undefine cam[e].head;
  undefine cam[e].reissues;
end;

procedure clear_item(l: link_t);
begin
  link[l].phase := item_idle;
  undefine link[l].entry;
  undefine link[l].gen;
  undefine link[l].key;
  undefine link[l].stale;
  undefine link[l].before_reset;
end;

procedure clear_walk();
begin
  walk.active := false;
  undefine walk.failed;
  undefine walk.staging;
  undefine walk.run;
  undefine walk.next_valid;
  undefine walk.next;
  undefine walk.newest;
  undefine walk.live;
end;

procedure clear_waiter(n: node_t);
begin
  waiter[n].valid := false;
  undefine waiter[n].run;
  undefine waiter[n].next_valid;
  undefine waiter[n].next;
end;

procedure clear_staging(s: staging_t);
begin
  staging[s].used := false;
  undefine staging[s].key;
  undefine staging[s].stale;
end;

procedure clear_core();
begin
  for s: slot_t do
    clear_packet(s);
  end;
  count := 0;
  credits := STAGING_COUNT;
  for s: staging_t do
    clear_staging(s);
  end;
  for i: queue_index_t do
    undefine queue[i];
  end;
  queue_count := 0;
  clear_walk();
  for n: node_t do
    clear_waiter(n);
    node_used[n] := false;
  end;
  for e: entry_t do
    clear_entry(e);
    cam[e].gen := 0;
  end;
  reserved := 0;
end;

procedure push(r: queue_rec_t);
begin
  assert queue_count < QUEUE_PLACES "ordered queue overflows and a record is lost";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure take_slot(k: key_t);
begin
  ob[tail()].live := true;
  ob[tail()].key := k;
  ob[tail()].decision := undecided;
  ob[tail()].intent := undecided;
  ob[tail()].written := false;
  count := count + 1;
end;

-- responses of a freed allocation are stale from here on
procedure finish_fetch(e: entry_t; r: queue_rec_t);
begin
  if FAULT != FAULT_NO_FILL_RESERVATION then
    reserved := reserved - 1;
  end;
  push(r);
  for l: link_t do
    if link[l].phase != item_idle then
      if link[l].entry = e then
        link[l].stale := true;
      end;
    end;
  end;
  clear_entry(e);
end;

function fill_of(e: entry_t): queue_rec_t;
var r: queue_rec_t;
begin
  undefine r;
  r.kind := fill_record;
  r.run := cam[e].open;
  r.next_valid := cam[e].head_valid;
  if cam[e].head_valid then
    r.next := cam[e].head;
  end;
  return r;
end;

procedure fill_failed(e: entry_t);
var r: queue_rec_t;
begin
  r := fill_of(e);
  r.failed := true;
  finish_fetch(e, r);
end;

procedure fill_good(e: entry_t; s: staging_t);
var r: queue_rec_t;
begin
  r := fill_of(e);
  r.failed := false;
  r.staging := s;
  finish_fetch(e, r);
end;

procedure retry(e: entry_t);
begin
  if cam[e].reissues < REISSUE_LIMIT then
    cam[e].reissues := cam[e].reissues + 1;
    cam[e].phase := entry_held;
  elsif FAULT = FAULT_UNBOUNDED_REISSUE then
    cam[e].phase := entry_held;
  else
    fill_failed(e);
  end;
end;

procedure write_entry(s: slot_t);
begin
  assert ob[s].live "walk writes a free slot";
  assert !ob[s].written "order-buffer entry written twice";
  ob[s].written := true;
  ob[s].failed := walk.failed;
  ob[s].last_reader := false;
  ob[s].dropped := false;
  if !walk.failed then
    ob[s].staging := walk.staging;
  end;
  if ob[s].decision != cancelled then
    walk.live := true;
  end;
end;

procedure free_staging(s: staging_t);
begin
  assert staging[s].used "staging slot freed twice";
  clear_staging(s);
  credits := credits + 1;
end;

-- the window is kept with its head at slot 0, so every slot reference moves
-- down by one when the head retires
procedure shift(var s: slot_t);
begin
  assert s != 0 "a retired packet is still referenced";
  s := s - 1;
end;

procedure advance_window();
begin
  for s: slot_t do
    if s + 1 < count then
      ob[s] := ob[s + 1];
    end;
  end;
  count := count - 1;
  clear_packet(count);
  for e: entry_t do
    if cam[e].phase != entry_free then
      shift(cam[e].open.first);
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      shift(queue[i].run.first);
    end;
  end;
  for n: node_t do
    if waiter[n].valid then
      shift(waiter[n].run.first);
    end;
  end;
  if walk.active then
    shift(walk.newest);
    if walk.run.length > 0 then
      shift(walk.run.first);
    end;
  end;
end;

startstate
begin
  clear_core();
  draining := false;
  for l: link_t do
    clear_item(l);
  end;
  link_state := link_up;
end;

-- lookup and CAM

ruleset k: key_t do
  ruleset e: entry_t do
    rule "lookup misses and allocates"
      admit_key() & cam[e].phase = entry_free & !key_held(k)
      & (places_free() | FAULT = FAULT_NO_FILL_RESERVATION)
    ==>
    begin
      cam[e].phase := entry_held;
      cam[e].key := k;
      cam[e].open.first := tail();
      cam[e].open.length := 1;
      cam[e].head_valid := false;
      cam[e].reissues := 0;
      if FAULT != FAULT_NO_FILL_RESERVATION then
        reserved := reserved + 1;
      end;
      take_slot(k);
      credits := credits - 1;
    end;
  end;
end;

ruleset e: entry_t do
  rule "lookup hits and extends open run"
    admit_key() & cam[e].phase != entry_free
    & cam[e].open.first + cam[e].open.length = tail()
  ==>
  begin
    assert cam[e].open.length < WINDOW "open run longer than the window";
    cam[e].open.length := cam[e].open.length + 1;
    take_slot(cam[e].key);
  end;

  ruleset n: node_t do
    rule "lookup hits and closes run"
      admit_key() & cam[e].phase != entry_free
      & cam[e].open.first + cam[e].open.length != tail()
      & !node_used[n] & places_free()
    ==>
    var r: queue_rec_t;
    begin
      undefine r;
      r.kind := join_record;
      r.node := n;
      r.run := cam[e].open;
      r.next_valid := cam[e].head_valid;
      if cam[e].head_valid then
        r.next := cam[e].head;
      end;
      push(r);
      node_used[n] := true;
      cam[e].head_valid := true;
      cam[e].head := n;
      cam[e].open.first := tail();
      cam[e].open.length := 1;
      take_slot(cam[e].key);
    end;
  end;

  -- an issue waits for the link and for its next tag to leave the link
  ruleset l: link_t do
    rule "issue request"
      cam[e].phase = entry_held & link[l].phase = item_idle & link_state = link_up
      & !tag_on_link(e, (cam[e].gen + 1) % GEN_SPAN)
    ==>
    begin
      if !(FAULT = FAULT_FIRST_ISSUE_KEEPS_GEN & cam[e].reissues = 0) then
        cam[e].gen := (cam[e].gen + 1) % GEN_SPAN;
      end;
      cam[e].phase := entry_issued;
      link[l].phase := item_request;
      link[l].entry := e;
      link[l].gen := cam[e].gen;
      link[l].key := cam[e].key;
      link[l].stale := false;
      link[l].before_reset := false;
    end;
  end;

  -- the timer runs from allocation, so a fetch that cannot issue past the
  -- hold limit still fails
  rule "retry timer expires"
    (WITH_LINK_FAULTS = 1 | LINK_MODE = LINK_FAILING) & link_state != link_realigning
    & (cam[e].phase = entry_issued | (cam[e].phase = entry_held & FAULT != FAULT_TIMER_FROM_ISSUE))
  ==>
  begin
    retry(e);
  end;
end;

-- link and far memory

-- the far memory's answer and its frame are one step
procedure receive(l: link_t; good: boolean);
var e: entry_t;
var s: staging_t;
var found: boolean;
begin
  e := link[l].entry;
  if draining then
    clear_item(l);
  elsif cam[e].phase = entry_issued & cam[e].gen = link[l].gen then
    if good then
      found := false;
      for t: staging_t do
        if !found & !staging[t].used then
          s := t;
          found := true;
        end;
      end;
      assert found "fill finds no free staging slot";
      staging[s].used := true;
      staging[s].key := link[l].key;
      staging[s].stale := link[l].stale;
      clear_item(l);
      fill_good(e, s);
    else
      clear_item(l);
      retry(e);
    end;
  else
    clear_item(l);
  end;
end;

ruleset l: link_t do
  rule "good response arrives"
    link[l].phase = item_request & link_state = link_up & LINK_MODE = LINK_RELIABLE
  ==>
  begin
    receive(l, true);
  end;

  rule "uncorrectable response arrives"
    (WITH_LINK_FAULTS = 1 | LINK_MODE = LINK_FAILING) & link[l].phase = item_request & link_state = link_up
  ==>
  begin
    receive(l, false);
  end;

  rule "link loses request or frame"
    WITH_LINK_FAULTS = 1 & WITH_LOSS = 1 & link[l].phase != item_idle
  ==>
  begin
    clear_item(l);
  end;
end;

rule "link starts realignment"
  WITH_REALIGN = 1 & link_state = link_up
==>
begin
  link_state := link_realigning;
end;

rule "link realigns"
  link_state = link_realigning & LINK_MODE = LINK_RELIABLE
==>
begin
  link_state := link_up;
end;

rule "realignment hold limit passes"
  link_state = link_realigning & LINK_MODE = LINK_FAILING
==>
begin
  link_state := link_expired;
end;

-- queue and walk

rule "queue delivers join record"
  queue_count > 0 & !walk.active & queue[0].kind = join_record
==>
var n: node_t;
begin
  n := queue[0].node;
  assert node_used[n] "join record names a free node";
  assert !waiter[n].valid "waiter record written twice";
  waiter[n].valid := true;
  waiter[n].run := queue[0].run;
  waiter[n].next_valid := queue[0].next_valid;
  if queue[0].next_valid then
    waiter[n].next := queue[0].next;
  end;
  pop();
end;

rule "queue starts walk"
  queue_count > 0 & !walk.active & queue[0].kind = fill_record
==>
begin
  walk.active := true;
  walk.failed := queue[0].failed;
  if !queue[0].failed then
    walk.staging := queue[0].staging;
  end;
  walk.run.first := queue[0].run.first;
  walk.run.length := queue[0].run.length - 1;
  if walk.run.length = 0 then
    undefine walk.run.first;
  end;
  walk.newest := queue[0].run.first + queue[0].run.length - 1;
  walk.next_valid := queue[0].next_valid;
  if queue[0].next_valid then
    walk.next := queue[0].next;
  end;
  walk.live := false;
  pop();
end;

rule "walk writes entry"
  walk.active & walk.run.length > 0
==>
begin
  write_entry(walk.run.first);
  walk.run.length := walk.run.length - 1;
  if walk.run.length = 0 then
    undefine walk.run.first;
  else
    walk.run.first := walk.run.first + 1;
  end;
end;

rule "walk reads node and returns it"
  walk.active & walk.run.length = 0 & walk.next_valid
==>
var n: node_t;
begin
  n := walk.next;
  assert waiter[n].valid "walk reads a node before its record is written";
  assert node_used[n] "node returned twice";
  walk.run := waiter[n].run;
  walk.next_valid := waiter[n].next_valid;
  if waiter[n].next_valid then
    walk.next := waiter[n].next;
  else
    undefine walk.next;
  end;
  clear_waiter(n);
  node_used[n] := false;
end;

rule "walk writes newest entry"
  walk.active & walk.run.length = 0 & !walk.next_valid
==>
var s: slot_t;
begin
  s := walk.newest;
  write_entry(s);
  if walk.failed then
    credits := credits + 1;
  elsif walk.live then
    ob[s].last_reader := true;
  else
    ob[s].dropped := true;
    if FAULT = FAULT_DROP_MARKS_LAST_READER then
      ob[s].last_reader := true;
      ob[s].dropped := false;
    end;
    free_staging(walk.staging);
  end;
  clear_walk();
end;

-- confirm port

ruleset s: slot_t do
  ruleset d: decision_t do
    rule "confirm or cancel"
      d != undecided & ob[s].live & ob[s].intent = undecided
    ==>
    begin
      ob[s].intent := d;
      ob[s].decision := d;
    end;

    -- a word for the slot's previous or next packet lies outside the window
    -- in all 16 bits and must be ignored
    rule "decision word for another packet of the slot"
      d != undecided & ob[s].live
    ==>
    begin
      if FAULT = FAULT_CONFIRM_SLOT_COMPARE & ob[s].decision = undecided then
        ob[s].decision := d;
      end;
    end;
  end;
end;

-- retirement

rule "retire head"
  count > 0 & ob[0].written & ob[0].decision != undecided
==>
begin
  assert ob[0].decision = ob[0].intent "decision applied to another packet";
  if ob[0].decision = confirmed & !ob[0].failed then
    assert staging[ob[0].staging].used "confirmed packet reads a free staging slot";
    assert staging[ob[0].staging].key = ob[0].key "result carries another key's data";
    assert !staging[ob[0].staging].stale "result carries a stale response";
  end;
  if ob[0].last_reader & !ob[0].failed & !ob[0].dropped then
    free_staging(ob[0].staging);
  end;
  advance_window();
end;

-- core reset leaves the link's messages in flight

rule "core reset"
  WITH_RESET = 1
==>
begin
  clear_core();
  for l: link_t do
    if link[l].phase != item_idle then
      link[l].stale := true;
      link[l].before_reset := true;
    end;
  end;
  draining := FAULT != FAULT_NO_DRAIN;
  if WITH_REALIGN = 1 then
    link_state := link_realigning;
  end;
end;

-- the drain timer outlasts every response issued before the reset
rule "drain timer expires"
  draining & !link_busy()
==>
begin
  draining := false;
end;

-- ownership

invariant "credits match fetches and staging slots in use"
  credits + open_fetches() + staging_in_use() + failed_fills() = STAGING_COUNT;

invariant "one entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & cam[e].phase != entry_free & cam[f].phase != entry_free) -> cam[e].key != cam[f].key
  endforall endforall;

invariant "a queue place for every open fetch"
  FAULT = FAULT_NO_FILL_RESERVATION | reserved = open_fetches();

invariant "nothing held when idle"
  quiescent() ->
    (credits = STAGING_COUNT & reserved = 0
     & forall n: node_t do !node_used[n] & !waiter[n].valid endforall
     & forall s: staging_t do !staging[s].used endforall);

invariant "an empty window holds no fetch"
  count = 0 -> (queue_count = 0 & !walk.active & open_fetches() = 0);

-- deadlock freedom

liveness "head can retire"
  count = 0 | (ob[0].written & ob[0].decision != undecided);

-- a cover holds in every state of a run whose settings exclude its case

cover "both nodes in use"
  STAGING_COUNT < 3 | forall n: node_t do node_used[n] endforall;
cover "open run spans the window"
  exists e: entry_t do cam[e].phase != entry_free & cam[e].open.length = WINDOW endexists;
cover "walk of a failed fetch"
  (WITH_LINK_FAULTS = 0 & LINK_MODE = LINK_RELIABLE) | (walk.active & walk.failed);
cover "walk of a dropped fetch ends"
  LINK_MODE = LINK_FAILING | exists s: slot_t do ob[s].live & ob[s].written & ob[s].dropped endexists;
cover "stale response on the link"
  WITH_LINK_FAULTS = 0 | exists l: link_t do link[l].phase = item_request & link[l].stale endexists;
cover "key fetched again while its data is staged"
  LINK_MODE = LINK_FAILING
  | exists e: entry_t do exists s: staging_t do
      cam[e].phase != entry_free & staging[s].used & staging[s].key = cam[e].key
    endexists endexists;
cover "frame dropped while draining"
  WITH_RESET = 0 | (draining & link_busy());
cover "issue held while the link realigns"
  WITH_REALIGN = 0
  | (link_state = link_realigning & exists e: entry_t do cam[e].phase = entry_held endexists);
