-- SIZES
const
  FLOWS: 2;
  SEQS: 3;             -- sequence numbers 0 .. SEQS-1 per flow
  PAGES: 4;            -- one page a segment
  DESCS: 2;
  RESERVE: 1;          -- pages kept for the next-to-release prefetch
  QUOTA: 2;            -- PAGES - RESERVE - largest segment
  CAP: 2;              -- held segments per flow
  DISTANCE: 1;         -- prefetch distance
  RELEASE_DEPTH: 1;    -- egress release queue
  CMD_DEPTH: 1;        -- core to mem command FIFO
  DUPLICATES: 1;       -- arrivals that repeat a sequence, over the whole run
  FAILURES: 1;         -- AXI error responses, over the whole run
  CORE_RESETS: 1;
  MEM_RESETS: 1;

type
  flow_t: scalarset(FLOWS);
  page_t: scalarset(PAGES);
  desc_t: scalarset(DESCS);
  seq_t: 0..SEQS-1;
  expect_t: 0..SEQS;   -- SEQS once every sequence has gone

  -- page contents: the identity of the segment written into it
  ident_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
  end;

  owner_t: enum { O_FREE, O_HELD, O_EVICT, O_PREFETCH, O_EGRESS };
  held_t: enum { H_NONE, H_HELD, H_EVICTING };
  evicted_t: enum { E_NONE, E_EVICTED, E_PREFETCH, E_LOST };
  desc_state_t: enum { D_FREE, D_EVICT_READ, D_EVICT_WAIT, D_EVICTED, D_PREFETCH };

  flow_state_t: record
    synced: boolean;
    expected: expect_t;
    gap: boolean;      -- next release of the flow carries out_gap
  end;

  desc_entry_t: record
    state: desc_state_t;
    flow: flow_t;
    seq: seq_t;
    page: page_t;      -- pages under eviction or reserved by the prefetch
    released: boolean; -- segment left for egress while its eviction was in flight
    discard: boolean;  -- segment went stale while its spill was in flight
    cancel: boolean;   -- caught by a mem reset, ending still to be taken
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

  command_t: record
    read: boolean;
    desc: desc_t;
    data: ident_t;
  end;

  response_t: record
    valid: boolean;
    desc: desc_t;
    data: ident_t;
    err: boolean;
  end;

var
  -- ingress and sources
  sent: array[flow_t] of array[seq_t] of boolean;
  duplicates_left: 0..DUPLICATES;

  -- pages
  owner: array[page_t] of owner_t;
  page_data: array[page_t] of ident_t;

  -- reorder engine
  flow_state: array[flow_t] of flow_state_t;
  held: array[flow_t] of array[seq_t] of held_t;
  held_page: array[flow_t] of array[seq_t] of page_t;
  held_desc: array[flow_t] of array[seq_t] of desc_t;
  evicted: array[flow_t] of array[seq_t] of evicted_t;
  evicted_desc: array[flow_t] of array[seq_t] of desc_t;

  -- spill core
  desc: array[desc_t] of desc_entry_t;
  mem_up: boolean;

  -- egress
  release: array[0..RELEASE_DEPTH-1] of release_t;
  release_count: 0..RELEASE_DEPTH;
  egress_flow: array[flow_t] of egress_flow_t;

  -- crossing FIFOs and memory
  command: array[0..CMD_DEPTH-1] of command_t;
  command_count: 0..CMD_DEPTH;
  write_done: response_t;
  read_data: response_t;
  external: array[desc_t] of ident_t;

  failures_left: 0..FAILURES;
  core_resets_left: 0..CORE_RESETS;
  mem_resets_left: 0..MEM_RESETS;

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

procedure free_page(p: page_t);
begin
  owner[p] := O_FREE;
  clear_ident(page_data[p]);
end;

procedure free_desc(d: desc_t);
begin
  desc[d].state := D_FREE;
  undefine desc[d].flow;
  undefine desc[d].seq;
  undefine desc[d].page;
  desc[d].released := false;
  desc[d].discard := false;
  desc[d].cancel := false;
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

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.desc;
  clear_ident(r.data);
  r.err := false;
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

function listed(f: flow_t; s: seq_t): boolean;
begin
  return held[f][s] != H_NONE | evicted[f][s] != E_NONE;
end;

function has_stale(f: flow_t): boolean;
begin
  return exists s: seq_t do s < flow_state[f].expected & listed(f, s) end;
end;

function release_room(): boolean;
begin
  return release_count < RELEASE_DEPTH;
end;

procedure push_release(lost: boolean; f: flow_t; s: seq_t; p: page_t; gap: boolean);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  -- a copy waiting on chip is released in place of a lost one
  assert !lost | held[f][s] = H_NONE "lost sequence skipped while a copy of it waits on chip";
  release[release_count].lost := lost;
  release[release_count].flow := f;
  release[release_count].seq := s;
  if lost then
    undefine release[release_count].page;
  else
    release[release_count].page := p;
    owner[p] := O_EGRESS;
  end;
  release[release_count].gap := gap;
  release_count := release_count + 1;
end;

procedure push_command(read: boolean; d: desc_t; data: ident_t);
begin
  assert command_count < CMD_DEPTH "command FIFO overflow";
  command[command_count].read := read;
  command[command_count].desc := d;
  command[command_count].data := data;
  command_count := command_count + 1;
end;

-- Release of a segment or of a lost sequence moves the flow one on.
procedure advance(f: flow_t);
begin
  flow_state[f].expected := flow_state[f].expected + 1;
  flow_state[f].gap := false;
end;

-- EVICTION ENDINGS
-- Failed or cancelled: the segment stays on chip.
procedure evict_failed(d: desc_t);
var f: flow_t; s: seq_t; p: page_t;
begin
  f := desc[d].flow;
  s := desc[d].seq;
  p := desc[d].page;
  if desc[d].released then
    free_desc(d);
  elsif desc[d].discard then
    free_page(p);
    free_desc(d);
  else
    assert held[f][s] = H_EVICTING & held_desc[f][s] = d "failed eviction lost its held entry";
    held[f][s] := H_HELD;
    undefine held_desc[f][s];
    owner[p] := O_HELD;
    free_desc(d);
  end;
end;

procedure evict_done(d: desc_t);
var f: flow_t; s: seq_t; p: page_t;
begin
  f := desc[d].flow;
  s := desc[d].seq;
  p := desc[d].page;
  if desc[d].released then
    free_desc(d);
  elsif desc[d].discard then
    free_page(p);
    free_desc(d);
  else
    assert held[f][s] = H_EVICTING & held_desc[f][s] = d "eviction done lost its held entry";
    clear_held(f, s);
    free_page(p);
    if evicted[f][s] != E_NONE then
      -- a copy of this sequence is already in the evicted list
      free_desc(d);
    else
      evicted[f][s] := E_EVICTED;
      evicted_desc[f][s] := d;
      desc[d].state := D_EVICTED;
      undefine desc[d].page;
    end;
  end;
end;

-- PREFETCH ENDINGS
-- Failed or cancelled: the sequence is lost. At the expected sequence it is
-- released as lost, further on it becomes a gap that times out.
procedure prefetch_failed(d: desc_t);
var f: flow_t; s: seq_t;
begin
  f := desc[d].flow;
  s := desc[d].seq;
  free_page(desc[d].page);
  if !desc[d].discard then
    assert evicted[f][s] = E_PREFETCH & evicted_desc[f][s] = d "failed prefetch lost its evicted entry";
    clear_evicted(f, s);
    if s = flow_state[f].expected then
      evicted[f][s] := E_LOST;
    end;
  end;
  free_desc(d);
end;

procedure prefetch_done(d: desc_t; data: ident_t);
var f: flow_t; s: seq_t; p: page_t;
begin
  f := desc[d].flow;
  s := desc[d].seq;
  p := desc[d].page;
  page_data[p] := data;
  if desc[d].discard then
    free_page(p);
  else
    assert evicted[f][s] = E_PREFETCH & evicted_desc[f][s] = d "prefetch done lost its evicted entry";
    clear_evicted(f, s);
    if s < flow_state[f].expected | held[f][s] != H_NONE then
      free_page(p);
    else
      held[f][s] := H_HELD;
      held_page[f][s] := p;
      owner[p] := O_HELD;
    end;
  end;
  free_desc(d);
end;

procedure lose_evicted(d: desc_t);
var f: flow_t; s: seq_t;
begin
  f := desc[d].flow;
  s := desc[d].seq;
  assert evicted[f][s] = E_EVICTED & evicted_desc[f][s] = d "evicted entry missing";
  clear_evicted(f, s);
  if s = flow_state[f].expected then
    evicted[f][s] := E_LOST;
  end;
  free_desc(d);
end;

-- QUIET
function quiet(): boolean;
begin
  return release_count = 0
       & command_count = 0
       & !write_done.valid & !read_data.valid
       & mem_up
       & (forall p: page_t do owner[p] = O_FREE end)
       & (forall d: desc_t do desc[d].state = D_FREE end)
       & (forall f: flow_t do forall s: seq_t do !listed(f, s) end end);
end;

startstate
begin
  for f: flow_t do
    for s: seq_t do
      sent[f][s] := false;
      clear_held(f, s);
      clear_evicted(f, s);
    end;
    flow_state[f].synced := false;
    flow_state[f].expected := 0;
    flow_state[f].gap := false;
    egress_flow[f].synced := false;
    egress_flow[f].next := 0;
    egress_flow[f].lost := false;
  end;
  duplicates_left := DUPLICATES;
  for p: page_t do
    free_page(p);
  end;
  for d: desc_t do
    free_desc(d);
    clear_ident(external[d]);
  end;
  mem_up := true;
  release_count := 0;
  for i: 0..RELEASE_DEPTH-1 do
    undefine release[i];
  end;
  command_count := 0;
  for i: 0..CMD_DEPTH-1 do
    undefine command[i];
  end;
  clear_response(write_done);
  clear_response(read_data);
  failures_left := FAILURES;
  core_resets_left := CORE_RESETS;
  mem_resets_left := MEM_RESETS;
end;

-- ARRIVAL
-- The engine decides on the first line. Ingress takes a page only while
-- more than the reserve is free, and stalls while an in-order segment finds
-- the release queue full.
ruleset f: flow_t; s: seq_t; p: page_t do
  rule "arrival"
    owner[p] = O_FREE & free_pages() > RESERVE
    & (!sent[f][s] | duplicates_left > 0)
    & ((flow_state[f].synced & s != flow_state[f].expected) | release_room())
  ==>
  begin
    if sent[f][s] then
      duplicates_left := duplicates_left - 1;
    end;
    sent[f][s] := true;
    page_data[p].valid := true;
    page_data[p].flow := f;
    page_data[p].seq := s;

    if !flow_state[f].synced then
      flow_state[f].synced := true;
      flow_state[f].expected := s;
      push_release(false, f, s, p, false);
      advance(f);
    elsif s = flow_state[f].expected then
      push_release(false, f, s, p, flow_state[f].gap);
      advance(f);
    elsif s < flow_state[f].expected then
      free_page(p);
    elsif held[f][s] != H_NONE then
      free_page(p);
    elsif held_of_flow(f) >= CAP then
      free_page(p);
    elsif held_pages() + 1 > QUOTA then
      free_page(p);
    else
      held[f][s] := H_HELD;
      held_page[f][s] := p;
      owner[p] := O_HELD;
    end;
  end;
end;

-- REORDER ENGINE: RELEASES
ruleset f: flow_t do
  rule "chained release"
    flow_state[f].synced
    & flow_state[f].expected < SEQS
    & !has_stale(f)
    & held[f][flow_state[f].expected] != H_NONE
    & release_room()
  ==>
  var s: seq_t; p: page_t;
  begin
    s := flow_state[f].expected;
    p := held_page[f][s];
    if held[f][s] = H_EVICTING then
      desc[held_desc[f][s]].released := true;
    end;
    clear_held(f, s);
    push_release(false, f, s, p, flow_state[f].gap);
    advance(f);
  end;

  rule "lost release"
    flow_state[f].synced
    & flow_state[f].expected < SEQS
    & !has_stale(f)
    & held[f][flow_state[f].expected] = H_NONE
    & evicted[f][flow_state[f].expected] = E_LOST
    & release_room()
  ==>
  var s: seq_t; p: page_t;
  begin
    s := flow_state[f].expected;
    undefine p;
    clear_evicted(f, s);
    push_release(true, f, s, p, flow_state[f].gap);
    advance(f);
  end;

  -- Gap expiry: move to the lowest listed sequence of either list.
  rule "timeout"
    flow_state[f].synced
    & flow_state[f].expected < SEQS
    & !has_stale(f)
    & !listed(f, flow_state[f].expected)
    & (exists s: seq_t do s > flow_state[f].expected & listed(f, s) end)
  ==>
  var lowest: expect_t;
  begin
    lowest := SEQS;
    for s: seq_t do
      if s > flow_state[f].expected & listed(f, s) & s < lowest then
        lowest := s;
      end;
    end;
    flow_state[f].expected := lowest;
    flow_state[f].gap := true;
  end;
end;

-- Stale heads are dropped before any release or expiry decision.
ruleset f: flow_t; s: seq_t do
  rule "stale discard"
    s < flow_state[f].expected & listed(f, s)
  ==>
  begin
    switch held[f][s]
    case H_HELD:
      free_page(held_page[f][s]);
      clear_held(f, s);
    case H_EVICTING:
      desc[held_desc[f][s]].discard := true;
      clear_held(f, s);
    else
    end;
    switch evicted[f][s]
    case E_EVICTED:
      free_desc(evicted_desc[f][s]);
      clear_evicted(f, s);
    case E_PREFETCH:
      desc[evicted_desc[f][s]].discard := true;
      clear_evicted(f, s);
    case E_LOST:
      clear_evicted(f, s);
    else
    end;
  end;
end;

-- REORDER ENGINE: SPILL REQUESTS
-- The victim is the highest held segment not already under eviction, on a
-- flow with a gap. The model evicts whenever it may, not only at the quota.
ruleset f: flow_t; s: seq_t; d: desc_t do
  rule "evict issue"
    mem_up
    & desc[d].state = D_FREE
    & flow_state[f].synced
    & flow_state[f].expected < SEQS
    & held[f][flow_state[f].expected] = H_NONE
    & s > flow_state[f].expected
    & held[f][s] = H_HELD
    & (forall t: seq_t do t > s -> held[f][t] != H_HELD end)
  ==>
  begin
    held[f][s] := H_EVICTING;
    held_desc[f][s] := d;
    desc[d].state := D_EVICT_READ;
    desc[d].flow := f;
    desc[d].seq := s;
    desc[d].page := held_page[f][s];
    owner[held_page[f][s]] := O_EVICT;
  end;
end;

-- The next-to-release prefetch may take the reserve, the others leave it.
ruleset f: flow_t; s: seq_t; p: page_t do
  rule "prefetch issue"
    mem_up
    & command_count < CMD_DEPTH
    & evicted[f][s] = E_EVICTED
    & held[f][s] = H_NONE
    & s >= flow_state[f].expected
    & s - flow_state[f].expected <= DISTANCE
    & (forall t: seq_t do t < s -> evicted[f][t] != E_EVICTED end)
    & owner[p] = O_FREE
    & (s = flow_state[f].expected | free_pages() > RESERVE)
  ==>
  var d: desc_t; none: ident_t;
  begin
    d := evicted_desc[f][s];
    evicted[f][s] := E_PREFETCH;
    desc[d].state := D_PREFETCH;
    desc[d].page := p;
    owner[p] := O_PREFETCH;
    clear_ident(none);
    push_command(true, d, none);
  end;
end;

-- SPILL CORE
-- The evict read may come after a release has passed the pages to egress.
ruleset d: desc_t do
  rule "evict read"
    mem_up & !desc[d].cancel
    & desc[d].state = D_EVICT_READ
    & command_count < CMD_DEPTH
  ==>
  begin
    push_command(false, d, page_data[desc[d].page]);
    desc[d].state := D_EVICT_WAIT;
  end;

  rule "cancel"
    desc[d].cancel
  ==>
  begin
    switch desc[d].state
    case D_EVICT_READ, D_EVICT_WAIT:
      evict_failed(d);
    case D_PREFETCH:
      prefetch_failed(d);
    case D_EVICTED:
      lose_evicted(d);
    else
      error "cancel of a free descriptor";
    end;
  end;
end;

rule "write response"
  write_done.valid
==>
var d: desc_t;
begin
  d := write_done.desc;
  if desc[d].state != D_EVICT_WAIT | desc[d].cancel then
    error "write response that no eviction waits for";
  end;
  if write_done.err then
    evict_failed(d);
  else
    evict_done(d);
  end;
  clear_response(write_done);
end;

rule "read data"
  read_data.valid
==>
var d: desc_t;
begin
  d := read_data.desc;
  if desc[d].state != D_PREFETCH | desc[d].cancel then
    error "read data that no prefetch waits for";
  end;
  if read_data.err then
    prefetch_failed(d);
  else
    prefetch_done(d, read_data.data);
  end;
  clear_response(read_data);
end;

-- MEM SIDE
-- Commands complete in order, each with its own response.
ruleset err: boolean do
  rule "mem completes command"
    command_count > 0
    & (err -> failures_left > 0)
    & (command[0].read -> !read_data.valid)
    & (!command[0].read -> !write_done.valid)
  ==>
  var d: desc_t;
  begin
    if err then
      failures_left := failures_left - 1;
    end;
    d := command[0].desc;
    if command[0].read then
      read_data.valid := true;
      read_data.desc := d;
      if err then
        clear_ident(read_data.data);
      else
        read_data.data := external[d];
      end;
      read_data.err := err;
    else
      if err then
        clear_ident(external[d]);
      else
        external[d] := command[0].data;
      end;
      write_done.valid := true;
      write_done.desc := d;
      write_done.err := err;
    end;
    for i: 0..CMD_DEPTH-1 do
      if i < CMD_DEPTH-1 then
        command[i] := command[i+1];
      end;
    end;
    undefine command[CMD_DEPTH-1];
    command_count := command_count - 1;
  end;
end;

-- EGRESS
rule "egress sends"
  release_count > 0
==>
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
    if i < RELEASE_DEPTH-1 then
      release[i] := release[i+1];
    end;
  end;
  undefine release[RELEASE_DEPTH-1];
  release_count := release_count - 1;
end;

-- RESETS
-- Mem reset: the FIFOs reset as one unit and the memory controller drops
-- every transaction of the slice, so no response is left to come.
rule "mem reset"
  mem_resets_left > 0 & mem_up
==>
begin
  mem_resets_left := mem_resets_left - 1;
  mem_up := false;
  command_count := 0;
  for i: 0..CMD_DEPTH-1 do
    undefine command[i];
  end;
  clear_response(write_done);
  clear_response(read_data);
  for d: desc_t do
    clear_ident(external[d]);
    if desc[d].state != D_FREE then
      desc[d].cancel := true;
    end;
  end;
end;

-- The core side reports mem up only after it has taken every cancel, so no
-- prefetch reads a descriptor written before the reset.
rule "mem up"
  !mem_up & (forall d: desc_t do !desc[d].cancel end)
==>
begin
  mem_up := true;
end;

-- Core reset: mem finishes its bursts and drops their responses, so no
-- response is left to come either.
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  for f: flow_t do
    for s: seq_t do
      clear_held(f, s);
      clear_evicted(f, s);
    end;
    flow_state[f].synced := false;
    flow_state[f].expected := 0;
    flow_state[f].gap := false;
    egress_flow[f].synced := false;
    egress_flow[f].next := 0;
    egress_flow[f].lost := false;
  end;
  for p: page_t do
    free_page(p);
  end;
  for d: desc_t do
    free_desc(d);
  end;
  release_count := 0;
  for i: 0..RELEASE_DEPTH-1 do
    undefine release[i];
  end;
  command_count := 0;
  for i: 0..CMD_DEPTH-1 do
    undefine command[i];
  end;
  clear_response(write_done);
  clear_response(read_data);
end;

rule "quiet"
  quiet()
==>
begin
end;

-- OWNERSHIP
function page_references(p: page_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for f: flow_t do
    for s: seq_t do
      if held[f][s] = H_HELD & held_page[f][s] = p then n := n + 1; end;
    end;
  end;
  for d: desc_t do
    if (desc[d].state = D_EVICT_READ | desc[d].state = D_EVICT_WAIT)
       & !desc[d].released & desc[d].page = p then
      n := n + 1;
    end;
    if desc[d].state = D_PREFETCH & desc[d].page = p then n := n + 1; end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      if !release[i].lost & release[i].page = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function page_holder(p: page_t): owner_t;
var o: owner_t;
begin
  o := O_FREE;
  for f: flow_t do
    for s: seq_t do
      if held[f][s] = H_HELD & held_page[f][s] = p then o := O_HELD; end;
    end;
  end;
  for d: desc_t do
    if (desc[d].state = D_EVICT_READ | desc[d].state = D_EVICT_WAIT)
       & !desc[d].released & desc[d].page = p then
      o := O_EVICT;
    end;
    if desc[d].state = D_PREFETCH & desc[d].page = p then o := O_PREFETCH; end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      if !release[i].lost & release[i].page = p then o := O_EGRESS; end;
    end;
  end;
  return o;
end;

invariant "one owner per page"
  forall p: page_t do
    (owner[p] = O_FREE -> page_references(p) = 0)
    & (owner[p] != O_FREE -> page_references(p) = 1 & page_holder(p) = owner[p])
  end;

invariant "held entry under eviction matches its descriptor"
  forall f: flow_t do forall s: seq_t do
    held[f][s] = H_EVICTING ->
      ((desc[held_desc[f][s]].state = D_EVICT_READ | desc[held_desc[f][s]].state = D_EVICT_WAIT)
       & !desc[held_desc[f][s]].released & !desc[held_desc[f][s]].discard
       & desc[held_desc[f][s]].flow = f & desc[held_desc[f][s]].seq = s
       & desc[held_desc[f][s]].page = held_page[f][s])
  end end;

invariant "evicted entry matches its descriptor"
  forall f: flow_t do forall s: seq_t do
    (evicted[f][s] = E_EVICTED | evicted[f][s] = E_PREFETCH) ->
      (desc[evicted_desc[f][s]].flow = f & desc[evicted_desc[f][s]].seq = s
       & (evicted[f][s] = E_EVICTED -> desc[evicted_desc[f][s]].state = D_EVICTED)
       & (evicted[f][s] = E_PREFETCH -> (desc[evicted_desc[f][s]].state = D_PREFETCH
                                         & !desc[evicted_desc[f][s]].discard)))
  end end;

invariant "one list entry per descriptor"
  forall d: desc_t do
    desc[d].state != D_FREE ->
      (desc[d].released | desc[d].discard
       | (desc[d].state = D_EVICTED & evicted[desc[d].flow][desc[d].seq] = E_EVICTED
          & evicted_desc[desc[d].flow][desc[d].seq] = d)
       | (desc[d].state = D_PREFETCH & evicted[desc[d].flow][desc[d].seq] = E_PREFETCH
          & evicted_desc[desc[d].flow][desc[d].seq] = d)
       | ((desc[d].state = D_EVICT_READ | desc[d].state = D_EVICT_WAIT)
          & held[desc[d].flow][desc[d].seq] = H_EVICTING
          & held_desc[desc[d].flow][desc[d].seq] = d))
  end;

-- An evicted copy must hold its own data in external memory.
invariant "external data"
  forall d: desc_t do
    (desc[d].state = D_EVICTED & !desc[d].cancel) -> is_ident(external[d], desc[d].flow, desc[d].seq)
  end;

-- NO STARVATION
liveness "every state drains to quiet"
  quiet();
