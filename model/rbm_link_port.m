-- SIZES
const
  FILL_FIRST: true;    -- release 1.1: walker or refill ahead of the unhold walk, and the ports it passes
  TURNS: true;         -- release 1.1: chains walked a page each in turn, refill in the walker's wait cycles
  FILL_LIMIT: 1;
  CACHE: 8;
  CHAINQ: 4;
  WALK_LIMIT: 5;       -- chain walker reads while the cache holds at most this
  REFILL_LIMIT: 3;
  SPILL_LIMIT: 6;      -- a cache page goes back to the free list from here
  EVICT_GAP: 6;        -- cycles from an eviction's link data to its next link read
  LOW_BOUND: 7;        -- longest run of alloc_valid low, from the Ingress section
  UNHOLD_BOUND: 5;     -- longest wait of one unhold walk read, as in release 1.0
  WALK_BOUND: 5;       -- longest wait of one chain walker read with the cache empty, as for the unhold walk

type
  cache_t: 0..CACHE;
  -- update in DECIDE, and whether its head read is asked and retried
  decide_t: enum { D_NONE, D_FIRST, D_FIRST_ASK, D_FIRST_RETRY, D_STEP_ASK, D_STEP_RETRY };

var
  -- reorder engine
  first_lines: 0..2;              -- taken by ingress, not yet decided
  chain_asked: boolean;           -- a chain step's head read was asked or retried last cycle
  head_retry: boolean;            -- head stage asks again on the walker port

  -- spill core
  evict_walk: boolean;
  evict_gap: 0..EVICT_GAP;

  -- allocator
  refused_run: 0..3;
  unhold_walk: boolean;
  unhold_wait: boolean;
  chains: 0..CHAINQ;              -- chains waiting for the walker
  walk_busy: boolean;
  walk_wait: boolean;
  refill_wait: boolean;
  cache_count: cache_t;
  alloc_ok: boolean;
  pause: boolean;

  -- checks
  low_run: 0..LOW_BOUND;
  unhold_run: 0..UNHOLD_BOUND;
  walk_run: 0..WALK_BOUND;

startstate
begin
  first_lines := 0;
  chain_asked := false;
  head_retry := false;
  evict_walk := false;
  evict_gap := 0;
  refused_run := 0;
  unhold_walk := false;
  unhold_wait := false;
  chains := 0;
  walk_busy := false;
  walk_wait := false;
  refill_wait := false;
  cache_count := 4;
  alloc_ok := true;
  pause := false;
  low_run := 0;
  unhold_run := 0;
  walk_run := 0;
end;

-- CLOCK
-- One rule is one core cycle. The choices are the decide read, ingress's page
-- take, and whether each walk goes on after its data or a new one starts.
-- out_ready is low, so egress neither reads links nor frees pages, and the
-- free list always holds pages.
ruleset decide: decide_t; take: boolean; evict_more: boolean;
        unhold_more: boolean; walk_more: boolean; chain_freed: boolean do
  rule "cycle"
    -- A first line reaches DECIDE a cycle or more after its page take. Any
    -- other update with a head read comes two cycles after the grant of the
    -- head read before it. No head read is asked while the head stage retries.
    ((decide = D_FIRST | decide = D_FIRST_ASK | decide = D_FIRST_RETRY) -> first_lines > 0)
    & ((decide = D_STEP_ASK | decide = D_STEP_RETRY) -> !chain_asked)
    & ((decide != D_NONE & decide != D_FIRST) -> !head_retry)
    & (take -> alloc_ok & !pause & first_lines < 2)
  ==>
  var
    yield, retrying, fill_first: boolean;
    decide_req, walker_req, evict_req, unhold_want, walk_want, refill_want: boolean;
    decide_gnt, walker_gnt, evict_gnt, unhold_gnt, walk_gnt, refill_gnt: boolean;
    grants: 0..6;
    push, spill, chain_push, chain_pop, chain_back: boolean;
    next_cache: 0..CACHE + 1;
  begin
    -- READ REQUESTS
    yield := refused_run = 3;
    retrying := head_retry;
    decide_req := decide != D_NONE & decide != D_FIRST;
    walker_req := retrying;
    evict_req := evict_walk & evict_gap = 0;
    unhold_want := unhold_walk & !unhold_wait;
    walk_want := walk_busy & !walk_wait & cache_count <= WALK_LIMIT;
    refill_want := (TURNS ? !(walk_busy & !walk_wait) : !walk_busy) & !refill_wait & cache_count <= REFILL_LIMIT;
    fill_first := FILL_FIRST & !walk_wait & !refill_wait
                  & (cache_count <= FILL_LIMIT | (walk_busy & chains >= CHAINQ - 1 & cache_count <= WALK_LIMIT));

    -- READ ARBITRATION
    -- The walker that reads ahead of the unhold walk, and the unhold walk in
    -- the refill's data cycle while the decide read yields, also go ahead of
    -- the engine walker port and the spill core.
    decide_gnt := false;
    walker_gnt := false;
    evict_gnt := false;
    unhold_gnt := false;
    walk_gnt := false;
    refill_gnt := false;
    if decide_req & !yield then
      decide_gnt := true;
    elsif FILL_FIRST & yield & refill_wait & unhold_want then
      unhold_gnt := true;
    elsif fill_first & walk_want then
      walk_gnt := true;
    elsif walker_req then
      walker_gnt := true;
    elsif evict_req then
      evict_gnt := true;
    elsif unhold_want & !fill_first then
      unhold_gnt := true;
    elsif walk_want then
      walk_gnt := true;
    elsif refill_want then
      refill_gnt := true;
    end;

    grants := 0;
    if decide_gnt then grants := grants + 1; end;
    if walker_gnt then grants := grants + 1; end;
    if evict_gnt then grants := grants + 1; end;
    if unhold_gnt then grants := grants + 1; end;
    if walk_gnt then grants := grants + 1; end;
    if refill_gnt then grants := grants + 1; end;
    assert grants <= 1 "two reads granted in one cycle";
    assert !(unhold_gnt & unhold_wait) "unhold read granted with its data due";
    assert !(walk_gnt & walk_wait) "walker read granted with its data due";
    assert !(refill_gnt & refill_wait) "refill read granted with its data due";

    -- REFUSED RUN
    -- A refused cache fill counts two cycles, so the decide read yields two
    -- cycles in four.
    if fill_first & !walk_gnt & !refill_gnt then
      refused_run := refused_run = 0 ? 2 : 3;
    elsif (walker_req & !walker_gnt) | (evict_req & !evict_gnt) | (unhold_want & !unhold_gnt) then
      if refused_run < 3 then refused_run := refused_run + 1; end;
    else
      refused_run := 0;
    end;

    -- FREE-PAGE CACHE
    -- Both data returns land in the cache. The spill of a cache page never
    -- runs in a cycle with data due.
    push := walk_wait | refill_wait;
    spill := cache_count >= SPILL_LIMIT & !push;
    next_cache := cache_count + (push ? 1 : 0) - (spill ? 1 : 0);
    if take then
      assert cache_count > 0 "page taken from an empty cache";
      alloc_ok := next_cache > 1;
      cache_count := next_cache - 1;
    else
      alloc_ok := next_cache != 0;
      cache_count := next_cache;
    end;

    -- HEAD STAGE
    -- A decide read that finds no grant is asked again on the walker port
    -- when its update has a head action, and ingress pauses meanwhile.
    pause := retrying;
    if walker_gnt & retrying then
      head_retry := false;
    elsif (decide = D_FIRST_RETRY | decide = D_STEP_RETRY) & !decide_gnt then
      head_retry := true;
    end;
    chain_asked := decide = D_STEP_ASK | decide = D_STEP_RETRY | (walker_gnt & retrying);
    if decide = D_FIRST | decide = D_FIRST_ASK | decide = D_FIRST_RETRY then
      first_lines := first_lines - 1;
    end;
    if take then
      first_lines := first_lines + 1;
    end;

    -- EVICTION LINK READS
    if evict_gnt then
      evict_gap := EVICT_GAP;
    elsif evict_gap > 0 then
      evict_gap := evict_gap - 1;
      if evict_gap = 0 then
        evict_walk := evict_more;
      end;
    elsif !evict_walk then
      evict_walk := evict_more;
    end;

    -- UNHOLD WALK
    if unhold_gnt then
      unhold_wait := true;
    elsif unhold_wait then
      unhold_wait := false;
      unhold_walk := unhold_more;
    elsif !unhold_walk then
      unhold_walk := unhold_more;
    end;

    -- CHAIN WALKER AND REFILL
    -- In its data cycle the walker takes the next queued chain, and the rest
    -- of the walked chain queues again behind it.
    chain_pop := chains != 0 & (!walk_busy | (TURNS & walk_wait));
    chain_back := TURNS & walk_wait & chains != 0 & walk_more;
    chain_push := false;
    if chain_freed then
      chain_push := chains < CHAINQ;
    end;
    if chain_pop then
      walk_busy := true;
    elsif walk_wait then
      walk_busy := walk_more;
    end;
    walk_wait := walk_gnt;
    chains := chains + (chain_push ? 1 : 0) + (chain_back ? 1 : 0) - (chain_pop ? 1 : 0);
    refill_wait := refill_gnt;

    -- BOUNDED WAITS
    if !alloc_ok then
      if low_run >= LOW_BOUND then
        error "alloc_valid low past its bound with free pages";
      end;
      low_run := low_run + 1;
    else
      low_run := 0;
    end;
    if unhold_want & !unhold_gnt then
      if unhold_run >= UNHOLD_BOUND then
        error "unhold walk read waited past its bound";
      end;
      unhold_run := unhold_run + 1;
    else
      unhold_run := 0;
    end;
    if walk_want & !walk_gnt & cache_count = 0 then
      if walk_run >= WALK_BOUND then
        error "chain walker read waited past its bound";
      end;
      walk_run := walk_run + 1;
    else
      walk_run := 0;
    end;
  end;
end;
