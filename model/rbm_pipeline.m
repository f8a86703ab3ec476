-- SIZES
const
  FLOWS: 2;
  SEQS: 2;
  PAGES: 4;
  DESCS: 1;
  RESERVE: 1;
  QUOTA: 2;
  CAP: 2;
  DISTANCE: 1;
  DUPLICATES: 0;       -- repeated sequences are left to the message model
  WAIT: 2;              -- ingress wins before a waiting source takes the slot
  SLOTS: FLOWS + 1;     -- one request slot a flow, one for spill endings
  WAIT_BOUND: (WAIT + 1) * SLOTS - 1;   -- longest wait of a pending slot, in cycles
  RELEASE_DEPTH: PAGES + DESCS;

type
  flow_t: 0..FLOWS-1;
  seq_t: 0..SEQS-1;
  expect_t: 0..SEQS;
  page_t: 0..PAGES-1;
  desc_t: 0..DESCS-1;
  slot_t: 0..SLOTS-1;
  wait_t: 0..WAIT_BOUND;

  ident_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
  end;

  owner_t: enum { O_FREE, O_INGRESS, O_HELD, O_EVICT, O_PREFETCH, O_EGRESS };
  held_t: enum { H_NONE, H_HELD, H_EVICTING };
  evicted_t: enum { E_NONE, E_EVICTED, E_PREFETCH };
  desc_state_t: enum { D_FREE, D_EVICT, D_EVICTED, D_PREFETCH };
  source_t: enum { S_INGRESS, S_FLOW, S_WRITE, S_PREFETCH };
  ending_t: enum { END_NONE, END_DONE, END_FAILED };

  -- flow-state word as the state RF holds it
  word_t: record
    x: boolean;                -- read collided with a write of the same word
    synced: boolean;
    expected: expect_t;
    gap: boolean;
    head_valid: boolean;       -- held list head
    head_seq: seq_t;
    head_page: page_t;
    evicted_valid: boolean;    -- evicted list head
    evicted_seq: seq_t;
    evicted_desc: desc_t;
  end;

  update_t: record
    valid: boolean;
    source: source_t;
    flow: flow_t;
    seq: seq_t;                -- ingress
    page: page_t;              -- ingress
    expire: boolean;           -- flow slot: the scan saw the gap expire
    evict: boolean;            -- flow slot: quota asks for a victim
    desc: desc_t;              -- write response, prefetch ending
    ok: boolean;
    word: word_t;              -- decide only
  end;

  request_t: record
    pending: boolean;
    expire: boolean;
    evict: boolean;
  end;

  desc_entry_t: record
    state: desc_state_t;
    flow: flow_t;
    seq: seq_t;
    page: page_t;
    released: boolean;
    discard: boolean;
  end;

  release_t: record
    lost: boolean;
    flow: flow_t;
    seq: seq_t;
    page: page_t;
    gap: boolean;
  end;

  egress_flow_t: record
    synced: boolean;
    next: expect_t;
    lost: boolean;
  end;

var
  -- ingress
  sent: array[flow_t] of array[seq_t] of boolean;
  duplicates_left: 0..DUPLICATES;
  first_line: ident_t;          -- first line waiting for the pipeline

  -- tables
  state_rf: array[flow_t] of word_t;
  owner: array[page_t] of owner_t;
  page_data: array[page_t] of ident_t;
  held: array[flow_t] of array[seq_t] of held_t;
  held_page: array[flow_t] of array[seq_t] of page_t;
  held_desc: array[flow_t] of array[seq_t] of desc_t;
  evicted: array[flow_t] of array[seq_t] of evicted_t;
  evicted_desc: array[flow_t] of array[seq_t] of desc_t;
  desc: array[desc_t] of desc_entry_t;

  -- pipeline
  look: update_t;
  decide: update_t;
  write_back: update_t;         -- decided, RF write at the next edge
  write_back_release: array[0..1] of release_t;
  write_back_count: 0..2;
  written: update_t;            -- word written at the last edge
  staged: array[0..1] of release_t;   -- releases of the update in decide, empty between edges
  staged_count: 0..2;
  request: array[flow_t] of request_t;
  starve: 0..WAIT;
  next_slot: slot_t;

  -- spill endings in command order
  evict_queue: array[desc_t] of desc_t;
  evict_count: 0..DESCS;
  evict_ending: ending_t;
  prefetch_queue: array[desc_t] of desc_t;
  prefetch_count: 0..DESCS;
  prefetch_ending: ending_t;

  -- egress
  release: array[0..RELEASE_DEPTH-1] of release_t;
  release_count: 0..RELEASE_DEPTH;
  egress_flow: array[flow_t] of egress_flow_t;

  -- checks
  waited: array[slot_t] of wait_t;

-- FUNCTIONS
procedure clear_ident(var x: ident_t);
begin
  x.valid := false;
  undefine x.flow;
  undefine x.seq;
end;

function is_ident(x: ident_t; f: flow_t; s: seq_t): boolean;
begin
  return x.valid & x.flow = f & x.seq = s;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure free_page(p: page_t);
begin
  owner[p] := O_FREE;
  clear_ident(page_data[p]);
end;

procedure free_desc(d: desc_t);
begin
  undefine desc[d];
  desc[d].state := D_FREE;
end;

procedure clear_held(f: flow_t; s: seq_t);
begin
  held[f][s] := H_NONE;
  undefine held_page[f][s];
  undefine held_desc[f][s];
end;

procedure clear_evicted(f: flow_t; s: seq_t);
begin
  evicted[f][s] := E_NONE;
  undefine evicted_desc[f][s];
end;

function free_pages(): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if owner[p] = O_FREE then n := n + 1; end;
  end;
  return n;
end;

function lowest_free_page(): page_t;
begin
  for p: page_t do
    if owner[p] = O_FREE then return p; end;
  end;
  error "no free page";
end;

function lowest_free_desc(): desc_t;
begin
  for d: desc_t do
    if desc[d].state = D_FREE then return d; end;
  end;
  error "no free descriptor";
end;

function held_pages(): 0..FLOWS*SEQS;
var n: 0..FLOWS*SEQS;
begin
  n := 0;
  for f: flow_t do
    for s: seq_t do
      if held[f][s] != H_NONE then n := n + 1; end;
    end;
  end;
  return n;
end;

function held_of_flow(f: flow_t): 0..SEQS;
var n: 0..SEQS;
begin
  n := 0;
  for s: seq_t do
    if held[f][s] != H_NONE then n := n + 1; end;
  end;
  return n;
end;

-- Head fields of the word follow the lists. The model keeps each list as a
-- set and leaves out the node links and the walks.
procedure refresh_heads(f: flow_t; var w: word_t);
begin
  w.head_valid := false;
  undefine w.head_seq;
  undefine w.head_page;
  for s: seq_t do
    if !w.head_valid & held[f][s] != H_NONE then
      w.head_valid := true;
      w.head_seq := s;
      w.head_page := held_page[f][s];
    end;
  end;
  w.evicted_valid := false;
  undefine w.evicted_seq;
  undefine w.evicted_desc;
  for s: seq_t do
    if !w.evicted_valid & evicted[f][s] != E_NONE then
      w.evicted_valid := true;
      w.evicted_seq := s;
      w.evicted_desc := evicted_desc[f][s];
    end;
  end;
end;

-- Releases leave for egress at the write-back edge, in decision order.
procedure push_release(lost: boolean; f: flow_t; s: seq_t; p: page_t; gap: boolean);
begin
  assert staged_count < 2 "more than two releases in one update";
  staged[staged_count].lost := lost;
  staged[staged_count].flow := f;
  staged[staged_count].seq := s;
  if lost then
    undefine staged[staged_count].page;
  else
    staged[staged_count].page := p;
    owner[p] := O_EGRESS;
  end;
  staged[staged_count].gap := gap;
  staged_count := staged_count + 1;
end;

procedure enqueue_release(e: release_t);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  release[release_count] := e;
  release_count := release_count + 1;
end;

procedure advance(var w: word_t);
begin
  w.expected := w.expected + 1;
  w.gap := false;
end;

-- release of the held head, taken from the word's own fields
procedure release_head(f: flow_t; var w: word_t);
var s: seq_t; p: page_t;
begin
  s := w.head_seq;
  p := w.head_page;
  if held[f][s] = H_NONE | held_page[f][s] != p then
    error "release of a held head that the list does not hold";
  end;
  if held[f][s] = H_EVICTING then
    desc[held_desc[f][s]].released := true;
  end;
  clear_held(f, s);
  push_release(false, f, s, p, w.gap);
  advance(w);
  refresh_heads(f, w);
end;

-- C2: one stale head of each list is dropped per update
procedure drop_stale(f: flow_t; var w: word_t);
var s: seq_t; d: desc_t;
begin
  if w.head_valid & w.head_seq < w.expected then
    s := w.head_seq;
    if held[f][s] = H_EVICTING then
      desc[held_desc[f][s]].discard := true;
    else
      free_page(held_page[f][s]);
    end;
    clear_held(f, s);
  end;
  if w.evicted_valid & w.evicted_seq < w.expected then
    s := w.evicted_seq;
    d := evicted_desc[f][s];
    if evicted[f][s] = E_PREFETCH then
      desc[d].discard := true;
    else
      free_desc(d);
    end;
    clear_evicted(f, s);
  end;
  refresh_heads(f, w);
end;

-- The next-to-release prefetch may take the reserve, the others leave it.
procedure try_prefetch(f: flow_t; var w: word_t);
var d: desc_t; p: page_t;
begin
  if w.evicted_valid & w.synced
     & w.evicted_seq >= w.expected & w.evicted_seq - w.expected <= DISTANCE
     & evicted[f][w.evicted_seq] = E_EVICTED
     & held[f][w.evicted_seq] = H_NONE
     & free_pages() > (w.evicted_seq = w.expected ? 0 : RESERVE) then
    d := w.evicted_desc;
    p := lowest_free_page();
    evicted[f][w.evicted_seq] := E_PREFETCH;
    desc[d].state := D_PREFETCH;
    desc[d].page := p;
    owner[p] := O_PREFETCH;
    prefetch_queue[prefetch_count] := d;
    prefetch_count := prefetch_count + 1;
  end;
end;

function has_gap(f: flow_t; w: word_t): boolean;
begin
  return w.synced & w.expected < SEQS
       & (w.head_valid | w.evicted_valid)
       & !(w.head_valid & w.head_seq = w.expected)
       & !(w.evicted_valid & w.evicted_seq = w.expected);
end;

-- work left for the flow's own slot
function needs_service(f: flow_t; w: word_t): boolean;
begin
  return (w.head_valid & w.head_seq <= w.expected)
       | (w.evicted_valid & w.evicted_seq < w.expected)
       | (w.evicted_valid & w.synced & w.evicted_seq >= w.expected
          & w.evicted_seq - w.expected <= DISTANCE
          & evicted[f][w.evicted_seq] = E_EVICTED
          & held[f][w.evicted_seq] = H_NONE);
end;

-- DECIDE
procedure decide_ingress(f: flow_t; s: seq_t; p: page_t; var w: word_t);
begin
  if !w.synced then
    w.synced := true;
    w.expected := s;
    w.gap := false;
    push_release(false, f, s, p, false);
    advance(w);
  elsif s = w.expected then
    push_release(false, f, s, p, w.gap);
    advance(w);
  elsif s < w.expected then
    free_page(p);
  elsif held[f][s] != H_NONE | held_of_flow(f) >= CAP | held_pages() + 1 > QUOTA then
    free_page(p);
  else
    held[f][s] := H_HELD;
    held_page[f][s] := p;
    owner[p] := O_HELD;
  end;
  refresh_heads(f, w);
end;

-- Gap expiry moves to the lowest sequence of either list.
procedure expire(f: flow_t; var w: word_t);
begin
  if has_gap(f, w) then
    if w.head_valid & (!w.evicted_valid | w.head_seq <= w.evicted_seq) then
      w.expected := w.head_seq;
    else
      w.expected := w.evicted_seq;
    end;
    w.gap := true;
  end;
end;

-- The victim is the highest held segment not under eviction.
procedure choose_victim(f: flow_t; var w: word_t);
var victim: expect_t; d: desc_t;
begin
  victim := SEQS;
  for s: seq_t do
    if held[f][s] = H_HELD & s > w.expected then
      victim := s;
    end;
  end;
  if has_gap(f, w) & victim < SEQS & evict_count < DESCS
     & (exists e: desc_t do desc[e].state = D_FREE end) then
    d := lowest_free_desc();
    held[f][victim] := H_EVICTING;
    held_desc[f][victim] := d;
    desc[d].state := D_EVICT;
    desc[d].flow := f;
    desc[d].seq := victim;
    desc[d].page := held_page[f][victim];
    desc[d].released := false;
    desc[d].discard := false;
    owner[held_page[f][victim]] := O_EVICT;
    evict_queue[evict_count] := d;
    evict_count := evict_count + 1;
  end;
end;

procedure decide_write(d: desc_t; ok: boolean; var w: word_t);
var f: flow_t; s: seq_t; p: page_t;
begin
  if desc[d].state != D_EVICT then
    error "write response that no eviction waits for";
  end;
  f := desc[d].flow;
  s := desc[d].seq;
  p := desc[d].page;
  if desc[d].released then
    free_desc(d);
  elsif desc[d].discard then
    free_page(p);
    free_desc(d);
  elsif !ok then
    held[f][s] := H_HELD;
    undefine held_desc[f][s];
    owner[p] := O_HELD;
    free_desc(d);
  else
    clear_held(f, s);
    free_page(p);
    if evicted[f][s] != E_NONE then
      free_desc(d);
    else
      evicted[f][s] := E_EVICTED;
      evicted_desc[f][s] := d;
      desc[d].state := D_EVICTED;
      undefine desc[d].page;
    end;
  end;
  refresh_heads(f, w);
end;

procedure decide_prefetch(d: desc_t; ok: boolean; var w: word_t);
var f: flow_t; s: seq_t; p: page_t;
begin
  if desc[d].state != D_PREFETCH then
    error "prefetch ending that no prefetch waits for";
  end;
  f := desc[d].flow;
  s := desc[d].seq;
  p := desc[d].page;
  if !desc[d].discard then
    clear_evicted(f, s);
  end;
  if !ok then
    free_page(p);
    if !desc[d].discard & s = w.expected & held[f][s] = H_NONE then
      push_release(true, f, s, p, w.gap);
      advance(w);
    end;
  elsif desc[d].discard | s < w.expected | held[f][s] != H_NONE then
    free_page(p);
  else
    page_data[p].valid := true;
    page_data[p].flow := f;
    page_data[p].seq := s;
    held[f][s] := H_HELD;
    held_page[f][s] := p;
    owner[p] := O_HELD;
  end;
  free_desc(d);
  refresh_heads(f, w);
end;

procedure pop_evict();
begin
  for i: desc_t do
    if i + 1 < evict_count then
      evict_queue[i] := evict_queue[i+1];
    end;
  end;
  undefine evict_queue[DESCS-1];
  evict_count := evict_count - 1;
  evict_ending := END_NONE;
end;

procedure pop_prefetch();
begin
  for i: desc_t do
    if i + 1 < prefetch_count then
      prefetch_queue[i] := prefetch_queue[i+1];
    end;
  end;
  undefine prefetch_queue[DESCS-1];
  prefetch_count := prefetch_count - 1;
  prefetch_ending := END_NONE;
end;

-- One update in DECIDE. The word comes from the write-back register when the
-- update ahead is of the same flow, from the word written at the last edge
-- when the update two ahead is (that write met this update's read), and
-- from the read otherwise.
procedure run_decide(var result: update_t);
var w: word_t; f: flow_t;
begin
  clear_update(result);
  if decide.valid then
    f := decide.flow;
    if write_back.valid & write_back.flow = f then
      w := write_back.word;
    elsif written.valid & written.flow = f then
      w := written.word;
    else
      w := decide.word;
    end;
    if w.x then
      error "decision on a collided state word";
    end;

    drop_stale(f, w);
    switch decide.source
    case S_INGRESS:
      decide_ingress(f, decide.seq, decide.page, w);
    case S_FLOW:
      if decide.expire then
        expire(f, w);
      end;
    case S_WRITE:
      decide_write(decide.desc, decide.ok, w);
    case S_PREFETCH:
      decide_prefetch(decide.desc, decide.ok, w);
    end;

    -- one held head may follow in the same update
    if w.synced & w.head_valid & w.head_seq = w.expected then
      release_head(f, w);
    end;
    if decide.source = S_FLOW & decide.evict then
      choose_victim(f, w);
    end;
    try_prefetch(f, w);
    if needs_service(f, w) then
      request[f].pending := true;
    end;

    w.x := false;
    result.valid := true;
    result.flow := f;
    result.word := w;
  end;
end;

-- State RF write and releases of the update in write-back.
procedure run_write_back();
begin
  if write_back.valid then
    state_rf[write_back.flow] := write_back.word;
    for i: 0..1 do
      if i < write_back_count then
        enqueue_release(write_back_release[i]);
      end;
    end;
    written.valid := true;
    written.flow := write_back.flow;
    written.word := write_back.word;
  else
    clear_update(written);
  end;
end;

-- ARBITER
function slot_pending(i: slot_t): boolean;
begin
  if i < FLOWS then
    return request[i].pending;
  else
    return evict_ending != END_NONE | prefetch_ending != END_NONE;
  end;
end;

function any_slot_pending(): boolean;
begin
  return exists i: slot_t do slot_pending(i) end;
end;

function ingress_can_go(): boolean;
begin
  return first_line.valid & free_pages() > RESERVE;
end;

-- Ingress first lines win until a waiting source has lost WAIT times, then
-- the waiting sources take turns.
procedure arbitrate(var granted: slot_t; var took: boolean; var ingress: boolean);
var i: slot_t;
begin
  took := false;
  ingress := false;
  undefine granted;
  if ingress_can_go() & (starve < WAIT | !any_slot_pending()) then
    ingress := true;
    if any_slot_pending() then
      starve := starve + 1;
    end;
  elsif any_slot_pending() then
    starve := 0;
    i := next_slot;
    while !took do
      if slot_pending(i) then
        took := true;
        granted := i;
      else
        i := (i = SLOTS - 1) ? 0 : i + 1;
      end;
    end;
    next_slot := (granted = SLOTS - 1) ? 0 : granted + 1;
  end;
end;

procedure load_look(granted: slot_t; took: boolean; ingress: boolean);
var p: page_t;
begin
  clear_update(look);
  if ingress then
    p := lowest_free_page();
    owner[p] := O_INGRESS;
    page_data[p] := first_line;
    look.valid := true;
    look.source := S_INGRESS;
    look.flow := first_line.flow;
    look.seq := first_line.seq;
    look.page := p;
    clear_ident(first_line);
  elsif took then
    look.valid := true;
    if granted < FLOWS then
      look.source := S_FLOW;
      look.flow := granted;
      look.expire := request[granted].expire;
      look.evict := request[granted].evict;
      request[granted].pending := false;
      request[granted].expire := false;
      request[granted].evict := false;
    elsif evict_ending != END_NONE then
      look.source := S_WRITE;
      look.desc := evict_queue[0];
      look.flow := desc[evict_queue[0]].flow;
      look.ok := evict_ending = END_DONE;
      pop_evict();
    else
      look.source := S_PREFETCH;
      look.desc := prefetch_queue[0];
      look.flow := desc[prefetch_queue[0]].flow;
      look.ok := prefetch_ending = END_DONE;
      pop_prefetch();
    end;
  end;
end;

-- EGRESS
procedure egress_sends();
var e: release_t;
begin
  e := release[0];
  alias out: egress_flow[e.flow] do
    if out.synced then
      if e.seq < out.next then
        error "order: sequence went back at egress";
      end;
      if e.seq > out.next & !e.gap & !out.lost then
        error "order: skip without out_gap";
      end;
    end;
    if e.lost then
      out.lost := true;
    else
      if owner[e.page] != O_EGRESS then
        error "egress reads a page it does not own";
      end;
      if !is_ident(page_data[e.page], e.flow, e.seq) then
        error "data: egress sends another segment's data";
      end;
      free_page(e.page);
      out.lost := false;
    end;
    out.synced := true;
    out.next := e.seq + 1;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < RELEASE_DEPTH - 1 then
      release[i] := release[i+1];
    end;
  end;
  undefine release[RELEASE_DEPTH-1];
  release_count := release_count - 1;
end;

-- ENVIRONMENT EVENTS
-- One event a cycle: a first line, a spill ending, a quota
-- request or a gap expiry seen by the scan. Late first lines of flow 0,
-- sequence 0, come without limit, so ingress can take every slot and the
-- bounded wait is tested.
const
  EV_NONE: 0;
  EV_FIRST: 1;                          -- 1 .. FLOWS*SEQS: first line of (f, s)
  EV_WRITE_DONE: FLOWS * SEQS + 1;
  EV_WRITE_FAILED: FLOWS * SEQS + 2;
  EV_READ_DONE: FLOWS * SEQS + 3;
  EV_READ_FAILED: FLOWS * SEQS + 4;
  EV_QUOTA: FLOWS * SEQS + 5;           -- .. + FLOWS - 1: victim wanted on flow f
  EV_EXPIRE: FLOWS * SEQS + 5 + FLOWS;  -- .. + FLOWS - 1: the scan saw flow f's gap expire
  EVENTS: FLOWS * SEQS + 5 + 2 * FLOWS;

type
  event_t: 0..EVENTS-1;

function event_enabled(ev: event_t): boolean;
var f: flow_t; s: seq_t;
begin
  if ev = EV_NONE then
    return true;
  elsif ev < EV_WRITE_DONE then
    f := (ev - EV_FIRST) / SEQS;
    s := (ev - EV_FIRST) % SEQS;
    return (!first_line.valid | ingress_can_go())
         & (!sent[f][s] | duplicates_left > 0
            | (f = 0 & s = 0 & s < state_rf[f].expected));
  elsif ev = EV_WRITE_DONE | ev = EV_WRITE_FAILED then
    return evict_count > 0 & evict_ending = END_NONE;
  elsif ev = EV_READ_DONE | ev = EV_READ_FAILED then
    return prefetch_count > 0 & prefetch_ending = END_NONE;
  elsif ev < EV_EXPIRE then
    f := ev - EV_QUOTA;
    return has_gap(f, state_rf[f]) & !request[f].evict;
  else
    f := ev - EV_EXPIRE;
    return has_gap(f, state_rf[f]) & !request[f].expire;
  end;
end;

procedure apply_event(ev: event_t);
var f: flow_t; s: seq_t;
begin
  if ev = EV_NONE then
  elsif ev < EV_WRITE_DONE & first_line.valid then
    -- the last first line lost the slot, so ingress holds this one off
  elsif ev < EV_WRITE_DONE then
    f := (ev - EV_FIRST) / SEQS;
    s := (ev - EV_FIRST) % SEQS;
    if sent[f][s] & s >= state_rf[f].expected & duplicates_left > 0 then
      duplicates_left := duplicates_left - 1;
    end;
    sent[f][s] := true;
    first_line.valid := true;
    first_line.flow := f;
    first_line.seq := s;
  elsif ev = EV_WRITE_DONE then
    evict_ending := END_DONE;
  elsif ev = EV_WRITE_FAILED then
    evict_ending := END_FAILED;
  elsif ev = EV_READ_DONE then
    prefetch_ending := END_DONE;
  elsif ev = EV_READ_FAILED then
    prefetch_ending := END_FAILED;
  elsif ev < EV_EXPIRE then
    f := ev - EV_QUOTA;
    request[f].pending := true;
    request[f].evict := true;
  else
    f := ev - EV_EXPIRE;
    request[f].pending := true;
    request[f].expire := true;
  end;
end;

-- CLOCK
-- out_ready stays high here: egress back-pressure is left to the message model.
ruleset ev: event_t do
  rule "cycle"
    event_enabled(ev)
  ==>
  var granted: slot_t; took: boolean; ingress: boolean; before: array[slot_t] of boolean;
      result: update_t;
  begin
    for i: slot_t do
      before[i] := slot_pending(i);
    end;

    -- decide, then write back the update ahead of it
    run_decide(result);
    run_write_back();
    write_back := result;
    undefine write_back_release;
    write_back_count := staged_count;
    for i: 0..1 do
      if i < staged_count then
        write_back_release[i] := staged[i];
      end;
    end;
    undefine staged;
    staged_count := 0;

    -- look into decide: a read of the word written at this edge is X
    decide := look;
    if decide.valid then
      decide.word := state_rf[decide.flow];
      if written.valid & written.flow = decide.flow then
        decide.word.x := true;
      end;
    end;

    -- arbitrate into look
    arbitrate(granted, took, ingress);
    load_look(granted, took, ingress);

    -- bounded wait
    for i: slot_t do
      if before[i] & !(took & granted = i) then
        if waited[i] >= WAIT_BOUND then
          error "starvation: a source waited past its bound";
        end;
        waited[i] := waited[i] + 1;
      else
        waited[i] := 0;
      end;
    end;

    if release_count > 0 then
      egress_sends();
    end;
    apply_event(ev);
  end;
end;

startstate
begin
  for f: flow_t do
    for s: seq_t do
      sent[f][s] := false;
      clear_held(f, s);
      clear_evicted(f, s);
    end;
    undefine state_rf[f];
    state_rf[f].x := false;
    state_rf[f].synced := true;
    state_rf[f].expected := 0;
    state_rf[f].gap := false;
    state_rf[f].head_valid := false;
    state_rf[f].evicted_valid := false;
    request[f].pending := false;
    request[f].expire := false;
    request[f].evict := false;
    egress_flow[f].synced := true;
    egress_flow[f].next := 0;
    egress_flow[f].lost := false;
  end;
  duplicates_left := DUPLICATES;
  clear_ident(first_line);
  for p: page_t do
    free_page(p);
  end;
  for d: desc_t do
    free_desc(d);
  end;
  clear_update(look);
  clear_update(decide);
  clear_update(write_back);
  undefine write_back_release;
  write_back_count := 0;
  clear_update(written);
  undefine staged;
  staged_count := 0;
  starve := 0;
  next_slot := 0;
  undefine evict_queue;
  evict_count := 0;
  evict_ending := END_NONE;
  undefine prefetch_queue;
  prefetch_count := 0;
  prefetch_ending := END_NONE;
  undefine release;
  release_count := 0;
  for i: slot_t do
    waited[i] := 0;
  end;
end;

-- OWNERSHIP
function page_references(p: page_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if look.valid & look.source = S_INGRESS & look.page = p then n := n + 1; end;
  if decide.valid & decide.source = S_INGRESS & decide.page = p then n := n + 1; end;
  for f: flow_t do
    for s: seq_t do
      if held[f][s] = H_HELD & held_page[f][s] = p then n := n + 1; end;
    end;
  end;
  for d: desc_t do
    if desc[d].state = D_EVICT & !desc[d].released & desc[d].page = p then n := n + 1; end;
    if desc[d].state = D_PREFETCH & desc[d].page = p then n := n + 1; end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      if !release[i].lost & release[i].page = p then n := n + 1; end;
    end;
  end;
  for i: 0..1 do
    if i < write_back_count then
      if !write_back_release[i].lost & write_back_release[i].page = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function page_holder(p: page_t): owner_t;
var o: owner_t;
begin
  o := O_FREE;
  if look.valid & look.source = S_INGRESS & look.page = p then o := O_INGRESS; end;
  if decide.valid & decide.source = S_INGRESS & decide.page = p then o := O_INGRESS; end;
  for f: flow_t do
    for s: seq_t do
      if held[f][s] = H_HELD & held_page[f][s] = p then o := O_HELD; end;
    end;
  end;
  for d: desc_t do
    if desc[d].state = D_EVICT & !desc[d].released & desc[d].page = p then o := O_EVICT; end;
    if desc[d].state = D_PREFETCH & desc[d].page = p then o := O_PREFETCH; end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      if !release[i].lost & release[i].page = p then o := O_EGRESS; end;
    end;
  end;
  for i: 0..1 do
    if i < write_back_count then
      if !write_back_release[i].lost & write_back_release[i].page = p then o := O_EGRESS; end;
    end;
  end;
  return o;
end;

invariant "one owner per page"
  forall p: page_t do
    (owner[p] = O_FREE -> page_references(p) = 0)
    & (owner[p] != O_FREE -> page_references(p) = 1 & page_holder(p) = owner[p])
  end;

-- The newest word of each flow (in write-back, else in the RF) matches the lists.
function newest_word(f: flow_t): word_t;
begin
  if write_back.valid & write_back.flow = f then
    return write_back.word;
  end;
  return state_rf[f];
end;

function heads_match(f: flow_t): boolean;
var w: word_t;
begin
  w := newest_word(f);
  if w.head_valid != (exists s: seq_t do held[f][s] != H_NONE end) then
    return false;
  end;
  if w.head_valid then
    if exists s: seq_t do s < w.head_seq & held[f][s] != H_NONE end then
      return false;
    end;
    if held[f][w.head_seq] = H_NONE | held_page[f][w.head_seq] != w.head_page then
      return false;
    end;
  end;
  return w.evicted_valid = (exists s: seq_t do evicted[f][s] != E_NONE end);
end;

invariant "state word heads match the lists"
  forall f: flow_t do heads_match(f) end;

invariant "one list entry per descriptor"
  forall d: desc_t do
    desc[d].state != D_FREE ->
      (desc[d].released | desc[d].discard
       | (desc[d].state = D_EVICTED & evicted[desc[d].flow][desc[d].seq] = E_EVICTED
          & evicted_desc[desc[d].flow][desc[d].seq] = d)
       | (desc[d].state = D_PREFETCH & evicted[desc[d].flow][desc[d].seq] = E_PREFETCH
          & evicted_desc[desc[d].flow][desc[d].seq] = d)
       | (desc[d].state = D_EVICT & held[desc[d].flow][desc[d].seq] = H_EVICTING
          & held_desc[desc[d].flow][desc[d].seq] = d))
  end;

-- NO DEADLOCK
function quiet(): boolean;
begin
  return !first_line.valid & !look.valid & !decide.valid & !write_back.valid
       & release_count = 0 & evict_count = 0 & prefetch_count = 0
       & (forall f: flow_t do !request[f].pending end)
       & (forall p: page_t do owner[p] = O_FREE end)
       & (forall d: desc_t do desc[d].state = D_FREE end);
end;

liveness "every state drains to quiet"
  quiet();
