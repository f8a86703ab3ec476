class rbm_ref_model;
  rbm_flow_state flows[FLOWS];

  // REGISTERS AS WRITTEN
  int quota;
  bit spill_enable;
  longint spill_base;
  int timeout_value[$];           // TIMEOUT history, oldest first
  longint timeout_from[$];        // first core cycle at which each value may apply
  longint timeout_until[$];       // last core cycle at which the value before it may still apply
  int mem_state;                  // MEM_UP, MEM_DOWN or MEM_UNSURE as seen by the core

  // EGRESS FRAME
  bit frame_open;
  int frame_flow;
  rbm_segment frame_segment;
  int frame_offset;

  // COUNTS SINCE THE LAST CLEAR
  int unsigned in_segments;
  int unsigned out_segments;
  int unsigned drop_late;
  int unsigned drop_quota;
  int unsigned drop_window;
  int unsigned drop_either;       // certain drops that either DROP_WINDOW or DROP_QUOTA may count
  int unsigned late_quota;        // certain drops that DROP_LATE or DROP_QUOTA may count
  int unsigned late_window;       // certain drops that DROP_LATE or DROP_WINDOW may count
  int unsigned late_either;       // certain drops that DROP_LATE, DROP_QUOTA or DROP_WINDOW may count
  int unsigned lost;
  int unsigned timeout_skips;
  int unsigned timeout_maybe;     // skips that TIMEOUTS may count or not
  int unsigned far_gap;
  int unsigned far_nogap;
  int unsigned evicts;
  int unsigned evict_fails;
  int unsigned evicts_extra;      // evictions that EVICTS may count or not
  int unsigned prefetches;
  int unsigned prefetch_fails;
  bit spill_counts_exact;

  // TOTALS FOR THE RUN
  int unsigned total_in;
  int unsigned total_out;
  int unsigned total_skips;
  int unsigned total_evict_writes;
  int unsigned total_prefetch_reads;
  longint bytes_out;

  // LATENCY
  bit latency_probe;
  int max_latency;
  int latency_samples;
  bit strict_expiry;
  int worst_expiry_age;

  // SPILL BOOKKEEPING
  rbm_segment slot_segment[int];
  int slot_responses[int];
  bit slot_write_error[int];
  int slot_reads[int];
  bit slot_read_error[int];
  rbm_segment recent[$];
  rbm_segment discarded[$];       // segments that a core reset threw away
  rbm_segment last_evicted;
  rbm_segment leaving[$];         // off the waiting list, perhaps still counted on chip by the slice
  longint unhold_cycle;           // when the slice may have stopped counting every page in leaving
  int unsigned evicted_after_release;   // write responses for segments already released
  bit slot_failed[int];           // the eviction in the descriptor's space has had an error response
  int unsigned fails_after_send;  // failed evictions whose segment had left before the error response

  longint now;
  longint sent_cycle[int];        // by flow x 8192 + sequence, the cycle its segment last left
  longint egress_idle;            // last cycle with out_ready high and nothing offered
  int trace_flow;                 // prints every decision and frame of this flow, -1 for none
  int core_epoch;
  int unsigned next_id;
  bit ever_uncertain[FLOWS];

  function new();
    for (int f = 0; f < FLOWS; f++)
      flows[f] = new(f);
    next_id = 1;
    if (!$value$plusargs("trace_flow=%d", trace_flow))
      trace_flow = -1;
    core_reset();
  endfunction

  // SEQUENCE ARITHMETIC
  static function int distance(int a, int b);
    return (a - b) & (SEQ_MOD - 1);
  endfunction

  static function int next_seq(int s);
    return (s + 1) & (SEQ_MOD - 1);
  endfunction

  // RESETS
  function void core_reset();
    foreach (flows[f])
      foreach (flows[f].pending[s]) begin
        discarded.push_back(flows[f].pending[s]);
        if (discarded.size() > RECENT_KEEP)
          void'(discarded.pop_front());
      end
    foreach (flows[f])
      flows[f].clear();
    foreach (ever_uncertain[f])
      ever_uncertain[f] = 0;
    frame_open = 0;
    quota = 128;
    spill_enable = 1;
    spill_base = 0;
    timeout_value.delete();
    timeout_from.delete();
    timeout_until.delete();
    timeout_value.push_back(64);
    timeout_from.push_back(0);
    timeout_until.push_back(0);
    mem_state = MEM_UNSURE;
    slot_segment.delete();
    slot_responses.delete();
    slot_write_error.delete();
    slot_failed.delete();
    slot_reads.delete();
    slot_read_error.delete();
    recent.delete();
    leaving.delete();
    unhold_cycle = 0;
    clear_counts();
    core_epoch++;
  endfunction

  function void clear_counts();
    in_segments = 0;
    out_segments = 0;
    drop_late = 0;
    drop_quota = 0;
    drop_window = 0;
    drop_either = 0;
    late_quota = 0;
    late_window = 0;
    late_either = 0;
    lost = 0;
    timeout_skips = 0;
    timeout_maybe = 0;
    far_gap = 0;
    far_nogap = 0;
    evicts = 0;
    evict_fails = 0;
    evicts_extra = 0;
    prefetches = 0;
    prefetch_fails = 0;
    spill_counts_exact = 1;
  endfunction

  // Evictions in flight stay on chip and every other evicted segment is lost,
  // and which of the two a segment is depends on crossing timing, so every
  // segment seen in an eviction write may now be lost.
  function void mem_reset();
    foreach (flows[f])
      foreach (flows[f].pending[s])
        if (flows[f].pending[s].spilled) begin
          flows[f].pending[s].maybe_lost = 1;
          ever_uncertain[f] = 1;
        end
    slot_segment.delete();
    slot_responses.delete();
    slot_write_error.delete();
    slot_failed.delete();
    slot_reads.delete();
    slot_read_error.delete();
    spill_counts_exact = 0;
    mem_state = MEM_UNSURE;
  endfunction

  // CONFIGURATION
  function void set_timeout(int value, longint start_cycle, longint end_cycle);
    timeout_value.push_back(value);
    timeout_from.push_back(start_cycle);
    timeout_until.push_back(end_cycle);
  endfunction

  function int timeout_now();
    return timeout_value[timeout_value.size() - 1];
  endfunction

  // Earliest cycle at which a gap whose timer started at start can expire.
  function longint earliest_expiry(longint start);
    longint best = -1;
    for (int i = 0; i < timeout_value.size(); i++) begin
      longint from = (i == 0) ? 0 : timeout_from[i];
      longint last_cycle = (i + 1 < timeout_value.size()) ? timeout_until[i + 1] : 64'h7fff_ffff_ffff;
      longint candidate;
      if (timeout_value[i] == 0)
        continue;
      candidate = start + longint'(timeout_value[i] - 1) * TICK_CYCLES;
      if (candidate < from)
        candidate = from;
      if (candidate > last_cycle)
        continue;
      if (best < 0 || candidate < best)
        best = candidate;
    end
    return best;
  endfunction

  // Latest cycle by which the slice must have expired the gap, -1 if never.
  function longint latest_expiry(longint start);
    longint base = start;
    int value = timeout_now();
    if (value == 0)
      return -1;
    if (timeout_until[timeout_until.size() - 1] > base)
      base = timeout_until[timeout_until.size() - 1];
    return base + longint'(value) * TICK_CYCLES + EXPIRY_MARGIN + EXPIRY_SLACK;
  endfunction

  // PAGES WAITING ON CHIP
  // A spill ending reaches the core some cycles after the port shows it, and a gap past its
  // earliest expiry may already be released, so the model knows the pages on chip only within bounds.
  function int chip_status(rbm_segment seg);
    if (seg.maybe_dropped || seg.maybe_lost)
      return 2;
    case (seg.spill_state)
      SPILL_NONE, SPILL_WRITING, SPILL_FAILED: return 1;
      SPILL_OUT: return (now - seg.spill_cycle > SPILL_SETTLE) ? 0 : 2;
      SPILL_BACK: return (now - seg.spill_cycle > SPILL_SETTLE) ? 1 : 2;
      default: return 2;
    endcase
  endfunction

  function bit may_have_expired(rbm_flow_state f);
    longint early;
    if (!f.gap_open)
      return 0;
    early = earliest_expiry(f.gap_start_min);
    return early >= 0 && now + 8 >= early;
  endfunction

  function void flow_chip(rbm_flow_state f, output int pages_low, output int pages_high, output int count_low,
                          output int count_high);
    bit loose = may_have_expired(f);
    pages_low = 0;
    pages_high = 0;
    count_low = 0;
    count_high = 0;
    foreach (f.waiting[s]) begin
      int status = chip_status(f.waiting[s]);
      if (status == 1 && !loose) begin
        pages_low += f.waiting[s].pages();
        count_low++;
      end
      if (status != 0) begin
        pages_high += f.waiting[s].pages();
        count_high++;
      end
    end
    foreach (f.copies[i]) begin
      pages_high += f.copies[i].pages();
      count_high++;
    end
  endfunction

  // A released segment's pages stop counting one by one behind the release, up to four cycles a page
  // (RBM slice interface, Quota and reserve), so until then they count in the upper bound alone.
  function void chip_pages(output int low, output int high);
    rbm_segment still[$];
    low = 0;
    high = 0;
    foreach (leaving[i])
      if (now <= leaving[i].unheld_cycle) begin
        high += leaving[i].pages();
        still.push_back(leaving[i]);
      end
    leaving = still;
    foreach (flows[f]) begin
      int pages_low;
      int pages_high;
      int count_low;
      int count_high;
      flow_chip(flows[f], pages_low, pages_high, count_low, count_high);
      low += pages_low;
      high += pages_high;
    end
  endfunction

  // Takes a segment off the waiting list; an eviction that ended just before may not have been counted.
  function void unwait(rbm_flow_state f, int seq);
    rbm_segment seg = f.waiting[seq];
    if (f.flow == trace_flow)
      $display("trace %0d: %s leaves the waiting list, expected %0d", now, seg.name(), f.expected);
    if (chip_status(seg) != 0) begin
      if (unhold_cycle < now)
        unhold_cycle = now;
      unhold_cycle += UNHOLD_CYCLES * seg.pages();
      seg.unheld_cycle = unhold_cycle + SPILL_SETTLE;
      leaving.push_back(seg);
    end
    f.waiting.delete(seq);
    seg.left_cycle = now;
    if (seg.evict_counted && now - seg.spill_cycle <= SPILL_SETTLE) begin
      seg.evict_counted = 0;
      if (evicts > 0)
        evicts--;
      evicts_extra++;
    end
  endfunction

  // INGRESS
  function rbm_segment first_line(int flow, int seq, longint cycle);
    rbm_segment seg = new(next_id++, flow, seq, 0);
    seg.first_cycle = cycle;
    arrive(seg);
    return seg;
  endfunction

  function void arrive(rbm_segment seg);
    rbm_flow_state f = flows[seg.flow];
    int d;
    in_segments++;
    total_in++;
    if (!f.synced) begin
      f.synced = 1;
      f.out_synced = 1;
      f.next_out = seg.seq;
      f.expected = seg.seq;
    end
    d = distance(seg.seq, f.expected);
    if (f.refill_late.exists(seg.seq)) begin
      if (d == 0) begin
        seg.maybe_dropped = 1;
        seg.drop_kind = DROP_BY_LATE;
      end
      f.refill_late.delete(seg.seq);
    end
    if (seg.flow == trace_flow)
      $display("trace %0d: ingress %s, expected %0d, distance %0d, %0d waiting", now, seg.name(), f.expected, d,
               f.waiting.num());
    if (d == 0) begin
      f.pending[seg.seq] = seg;
      f.expected = next_seq(seg.seq);
      chain(f);
      restart_timer(f, now, now);
    end else if (d < WINDOW) begin
      admit(f, seg);
    end else if (d < SEQ_MOD / 2) begin
      far_ahead(f, seg);
    end else begin
      drop_late++;
      note_drop(seg, $sformatf("behind the expected sequence %0d", f.expected));
    end
  endfunction

  function void note_drop(rbm_segment seg, string reason);
    seg.dropped = reason;
    recent.push_back(seg);
    if (recent.size() > RECENT_KEEP)
      void'(recent.pop_front());
  endfunction

  function void admit(rbm_flow_state f, rbm_segment seg);
    int low;
    int high;
    int flow_low;
    int flow_high;
    int count_low;
    int count_high;
    bit window_maybe;
    bit quota_maybe;
    if (f.waiting.exists(seg.seq)) begin
      rbm_segment held = f.waiting[seg.seq];
      if (held.maybe_dropped && !held.maybe_lost && held.drop_kind != DROP_BY_LATE && held.alternate == null) begin
        admit_copy(f, held, seg);
        return;
      end
      drop_late++;
      f.duplicates++;
      f.copies.push_back(seg);
      return;
    end
    flow_chip(f, flow_low, flow_high, count_low, count_high);
    chip_pages(low, high);
    if (count_low >= HELD_CAP) begin
      drop_window++;
      note_drop(seg, $sformatf("over the held cap of %0d", HELD_CAP));
      return;
    end
    window_maybe = count_high >= HELD_CAP;
    if (low + SEG_PAGES_MAX > quota) begin
      if (window_maybe)
        drop_either++;
      else
        drop_quota++;
      note_drop(seg, $sformatf("over the quota of %0d pages", quota));
      return;
    end
    quota_maybe = high + CHIP_SLACK + SEG_PAGES_MAX > quota;
    if (seg.flow == trace_flow)
      $display("trace %0d: admit %s: pages on chip %0d to %0d, flow's segments on chip %0d to %0d, quota %0d", now, seg.name(),
               low, high, count_low, count_high, quota);
    if (window_maybe || quota_maybe) begin
      seg.maybe_dropped = 1;
      seg.drop_kind = window_maybe ? (quota_maybe ? DROP_BY_EITHER : DROP_BY_WINDOW) : DROP_BY_QUOTA;
      ever_uncertain[f.flow] = 1;
    end
    f.waiting[seg.seq] = seg;
    f.pending[seg.seq] = seg;
    if (!f.gap_open) begin
      f.gap_open = 1;
      f.gap_start_min = now;
      f.gap_start_max = now;
      f.hole_since[f.expected] = now;
      f.hole_since_max[f.expected] = now;
    end
  endfunction

  // The copy is a duplicate only if the slice kept the held segment. If that one was dropped, the
  // copy is decided as any segment ahead, with the held one off chip.
  function void admit_copy(rbm_flow_state f, rbm_segment held, rbm_segment seg);
    int low;
    int high;
    int flow_low;
    int flow_high;
    int count_low;
    int count_high;
    bit window_maybe;
    bit quota_maybe;
    flow_chip(f, flow_low, flow_high, count_low, count_high);
    chip_pages(low, high);
    high -= held.pages();
    count_high--;
    window_maybe = count_high >= HELD_CAP;
    quota_maybe = high + CHIP_SLACK + SEG_PAGES_MAX > quota;
    if (seg.flow == trace_flow)
      $display("trace %0d: copy %s of a segment that may have been dropped: pages on chip %0d to %0d, flow's segments on chip %0d to %0d, quota %0d",
               now, seg.name(), low, high, count_low, count_high, quota);
    f.copies.push_back(seg);

    // dropped either way
    if (count_low >= HELD_CAP || low + SEG_PAGES_MAX > quota) begin
      if (count_low >= HELD_CAP)
        count_late_or(DROP_BY_WINDOW);
      else
        count_late_or(window_maybe ? DROP_BY_EITHER : DROP_BY_QUOTA);
      note_drop(seg, "a duplicate or over the quota or the held cap");
      return;
    end

    // kept either way, so the sequence waits for certain
    if (!window_maybe && !quota_maybe) begin
      count_late_or(held.drop_kind);
      held.maybe_dropped = 0;
      return;
    end
    held.alternate = seg;
    held.alternate_kind = window_maybe ? (quota_maybe ? DROP_BY_EITHER : DROP_BY_WINDOW) : DROP_BY_QUOTA;
  endfunction

  // One of a segment and its copy was dropped, as a duplicate or by the admission rule of the kind given.
  function void count_late_or(int kind);
    case (kind)
      DROP_BY_WINDOW: late_window++;
      DROP_BY_EITHER: late_either++;
      default: late_quota++;
    endcase
  endfunction

  // With segments waiting, the arrival is dropped and the gap expires at once; the skip that
  // follows at egress is then no timeout of its own.
  function void far_ahead(rbm_flow_state f, rbm_segment seg);
    if (f.waiting.num() > 0) begin
      bit certain = 0;
      foreach (f.waiting[s])
        if (!f.waiting[s].uncertain())
          certain = 1;
      if (!certain)
        bench_fail($sformatf("bench: far-ahead %s meets only waiting segments that may be gone", seg.name()));
      drop_window++;
      far_gap++;
      note_drop(seg, "far ahead of a flow with waiting segments");
      f.far_seq.push_back(lowest_waiting(f));
      expire(f, now, now);
    end else begin
      far_nogap++;
      f.duplicates = 0;
      f.copies.delete();
      f.gap_open = 0;
      f.expected = next_seq(seg.seq);
      f.pending[seg.seq] = seg;
      f.far_seq.push_back(seg.seq);
    end
  endfunction

  function void chain(rbm_flow_state f);
    rbm_segment kept[$];
    while (f.waiting.exists(f.expected)) begin
      unwait(f, f.expected);
      f.expected = next_seq(f.expected);
    end
    foreach (f.copies[i])
      if (f.waiting.exists(f.copies[i].seq))
        kept.push_back(f.copies[i]);
    f.copies = kept;
    if (f.waiting.num() == 0) begin
      f.duplicates = 0;
      f.copies.delete();
    end
  endfunction

  function void restart_timer(rbm_flow_state f, longint low, longint high);
    if (f.waiting.num() == 0) begin
      f.gap_open = 0;
      return;
    end
    f.gap_open = 1;
    f.gap_start_min = low;
    f.gap_start_max = high;
    f.hole_since[f.expected] = low;
    f.hole_since_max[f.expected] = high;
  endfunction

  function int lowest_waiting(rbm_flow_state f);
    int best = -1;
    foreach (f.waiting[s])
      if (best < 0 || distance(s, f.expected) < distance(best, f.expected))
        best = s;
    return best;
  endfunction

  function void expire(rbm_flow_state f, longint low, longint high);
    int lowest = lowest_waiting(f);
    if (lowest < 0)
      return;
    f.expected = lowest;
    chain(f);
    restart_timer(f, low, high);
  endfunction

  // Called every few cycles: a gap past its latest expiry has expired in the slice.
  function void tick();
    foreach (flows[i]) begin
      rbm_flow_state f = flows[i];
      longint latest;
      if (!f.gap_open)
        continue;
      latest = latest_expiry(f.gap_start_max);
      if (latest >= 0 && now >= latest)
        expire(f, earliest_expiry(f.gap_start_min), now);
    end
  endfunction

  // A segment ahead that arrives now is admitted whatever its length.
  function bit room_ahead();
    int low;
    int high;
    chip_pages(low, high);
    return high + CHIP_SLACK + SEG_PAGES_MAX <= quota;
  endfunction

  // The stimulus keeps off a flow whose next decision could go either way.
  function bit flow_settled(int flow);
    rbm_flow_state f = flows[flow];
    longint early;
    if (f.uncertain())
      return 0;
    if (!f.gap_open)
      return 1;
    early = earliest_expiry(f.gap_start_min);
    return early < 0 || now + SETTLE_MARGIN < early;
  endfunction

  function int expected_of(int flow);
    return flows[flow].expected;
  endfunction

  function bit synced_of(int flow);
    return flows[flow].synced;
  endfunction

  function int waiting_of(int flow);
    return flows[flow].waiting.num();
  endfunction

  function int pending_total();
    int total = 0;
    foreach (flows[f])
      total += flows[f].pending.num();
    return total;
  endfunction

  function void ingress_bytes(rbm_segment seg, logic [127:0] data, int count, bit last);
    for (int i = 0; i < count; i++)
      seg.data.push_back(data[8 * i +: 8]);
    if (last) begin
      seg.complete = 1;
      seg.length = seg.data.size();
    end
  endfunction

  // EGRESS
  function bit line_matches(rbm_segment seg, logic [127:0] data, int count);
    int n = (count < seg.data.size()) ? count : seg.data.size();
    if (n == 0)
      return 0;
    for (int i = 0; i < n; i++)
      if (data[8 * i +: 8] !== seg.data[i])
        return 0;
    return 1;
  endfunction

  // Names the segment whose first bytes a stray egress line carries.
  function string identify(logic [127:0] data, int count);
    foreach (flows[f])
      foreach (flows[f].pending[s])
        if (line_matches(flows[f].pending[s], data, count))
          return {"the bytes are those of ", flows[f].pending[s].name()};
    for (int i = recent.size() - 1; i >= 0; i--)
      if (line_matches(recent[i], data, count)) begin
        if (recent[i].dropped != "")
          return {"the bytes are those of ", recent[i].name(), ", dropped as ", recent[i].dropped};
        return {"the bytes are those of ", recent[i].name(), ", already sent"};
      end
    foreach (discarded[i])
      if (line_matches(discarded[i], data, count))
        return {"the bytes are those of ", discarded[i].name(), ", discarded by a core reset"};
    return "the bytes belong to no known segment start";
  endfunction

  function void egress_line(logic [127:0] data, int flow, bit start, bit last, int count, bit gap);
    if (count < 1 || count > 16) begin
      bench_fail($sformatf("egress flow %0d: out_bytes %0d", flow, count));
      return;
    end
    if (start) begin
      if (frame_open)
        bench_fail($sformatf("egress: out_start of flow %0d inside the open frame of flow %0d (%s)",
                             flow, frame_flow, frame_segment.name()));
      frame_open = 0;
      start_frame(data, flow, count, gap);
      if (!frame_open)
        return;
    end else begin
      if (!frame_open) begin
        bench_fail($sformatf("egress: line of flow %0d without out_start and no frame open", flow));
        return;
      end
      if (flow != frame_flow)
        bench_fail($sformatf("egress: line of flow %0d inside the frame of flow %0d", flow, frame_flow));
      if (gap)
        bench_fail($sformatf("egress flow %0d: out_gap without out_start", flow));
    end
    if (!last && count != 16)
      bench_fail($sformatf("egress flow %0d: %0d bytes on a line that is not the last of its frame (%s)",
                           frame_flow, count, frame_segment.name()));
    consume(data, count);
    if (last && frame_open)
      end_frame();
  endfunction

  function void start_frame(logic [127:0] data, int flow, int count, bit gap);
    rbm_flow_state f = flows[flow];
    rbm_segment first;
    int order[$];
    if (!f.out_synced) begin
      bench_fail($sformatf("egress: frame of flow %0d, which has received no segment", flow));
      return;
    end
    foreach (f.pending[s])
      order.push_back(s);
    order.sort() with (distance(item, f.next_out));
    foreach (order[i]) begin
      rbm_segment candidate = f.pending[order[i]];
      if (line_matches(candidate, data, count)) begin
        first = candidate;
        break;
      end
      if (!gap)
        break;
    end
    if (first == null) begin
      bench_fail($sformatf("egress: frame of flow %0d (out_gap %0d) matches no segment from seq %0d on; %0d pending, first bytes %032h; %s",
                           flow, gap, f.next_out, f.pending.num(), data, identify(data, count)));
      return;
    end
    if (first.seq == f.next_out) begin
      if (gap)
        bench_fail($sformatf("egress flow %0d: out_gap set on a frame that follows no skip (%s)", flow, first.name()));
    end else begin
      if (!gap)
        bench_fail($sformatf("egress flow %0d: frame starts at seq %0d without out_gap, expected seq %0d",
                             flow, first.seq, f.next_out));
      check_skip(f, first);
    end
    if (flow == trace_flow)
      $display("trace %0d: egress frame from seq %0d, out_gap %0d, next to send was %0d", now, first.seq, gap, f.next_out);
    frame_open = 1;
    frame_flow = flow;
    frame_segment = first;
    frame_offset = 0;
  endfunction

  // Every sequence from next_out up to the frame's first must be one that the slice may skip.
  function void check_skip(rbm_flow_state f, rbm_segment first);
    int holes = 0;
    bit lenient = 0;
    bit far_skip = 0;
    total_skips++;
    begin
      int later[$];
      foreach (f.far_seq[i])
        if (distance(f.far_seq[i], f.next_out) <= distance(first.seq, f.next_out))
          far_skip = 1;
        else
          later.push_back(f.far_seq[i]);
      f.far_seq = later;
    end
    for (int s = f.next_out; s != first.seq; s = next_seq(s)) begin
      if (f.pending.exists(s)) begin
        rbm_segment skipped = f.pending[s];
        if (skipped.maybe_lost) begin
          lenient = 1;
          lost++;
        end else if (skipped.maybe_dropped) begin
          count_drop(skipped);
          if (skipped.drop_kind == DROP_BY_LATE)
            lenient = 1;
          else
            holes++;
        end else begin
          bench_fail($sformatf("egress flow %0d: skipped %s, which was waiting and not lost", f.flow, skipped.name()));
        end
        forget(f, skipped);
      end else if (f.skip_free.exists(s)) begin
        lenient = 1;
        f.skip_free.delete(s);
      end else begin
        holes++;
      end
      if (f.waiting.exists(s))
        unwait(f, s);
    end
    if (far_skip)
      return;
    if (holes == 0) begin
      timeout_maybe++;
      return;
    end
    timeout_skips++;
    if (lenient || ever_uncertain[f.flow])
      return;
    if (!f.hole_since.exists(f.next_out)) begin
      bench_fail($sformatf("egress flow %0d: skip from seq %0d to %0d with no gap timer running at seq %0d",
                           f.flow, f.next_out, first.seq, f.next_out));
      return;
    end
    begin
      longint start = f.hole_since[f.next_out];
      longint early = earliest_expiry(start);
      int age = int'(now - start);
      longint late_start = f.hole_since_max[f.next_out];
      int late_age;
      if (timeout_until[timeout_until.size() - 1] > late_start)
        late_start = timeout_until[timeout_until.size() - 1];
      late_age = int'(now - late_start);
      if (early < 0 || now < early)
        bench_fail($sformatf("egress flow %0d: gap at seq %0d expired %0d cycles after its timer started, TIMEOUT %0d",
                             f.flow, f.next_out, age, timeout_now()));
      if (late_age > worst_expiry_age)
        worst_expiry_age = late_age;
      if (strict_expiry && timeout_now() > 0 && late_age > timeout_now() * TICK_CYCLES + EXPIRY_MARGIN + EXPIRY_SLACK &&
          egress_idle > late_start + timeout_now() * TICK_CYCLES + EXPIRY_MARGIN + EXPIRY_SLACK)
        bench_fail($sformatf("egress flow %0d: gap at seq %0d expired late, %0d cycles after its timer started, TIMEOUT %0d",
                             f.flow, f.next_out, late_age, timeout_now()));
    end
  endfunction

  function void count_drop(rbm_segment seg);
    count_kind(seg.drop_kind);
    if (seg.alternate != null)
      count_kind(seg.alternate_kind);
  endfunction

  function void count_kind(int kind);
    case (kind)
      DROP_BY_WINDOW: drop_window++;
      DROP_BY_EITHER: drop_either++;
      DROP_BY_LATE: drop_late++;
      default: drop_quota++;
    endcase
  endfunction

  function void consume(logic [127:0] data, int count);
    for (int i = 0; i < count; i++) begin
      if (frame_offset == frame_segment.data.size()) begin
        if (!frame_segment.complete) begin
          bench_fail($sformatf("egress: byte %0d of %s sent before ingress took it", frame_offset, frame_segment.name()));
          frame_open = 0;
          return;
        end
        if (!next_in_frame())
          return;
      end
      if (frame_offset == 0)
        segment_first_byte(frame_segment);
      if (data[8 * i +: 8] !== frame_segment.data[frame_offset]) begin
        bench_fail($sformatf("egress: %s byte %0d is %02h, expected %02h", frame_segment.name(), frame_offset,
                             data[8 * i +: 8], frame_segment.data[frame_offset]));
        frame_open = 0;
        return;
      end
      frame_offset++;
      bytes_out++;
    end
  endfunction

  function bit next_in_frame();
    rbm_flow_state f = flows[frame_flow];
    int following = next_seq(frame_segment.seq);
    finish_segment(frame_segment);
    if (!f.pending.exists(following)) begin
      bench_fail($sformatf("egress flow %0d: frame runs on past seq %0d, but seq %0d is not released",
                           frame_flow, frame_segment.seq, following));
      frame_open = 0;
      return 0;
    end
    frame_segment = f.pending[following];
    frame_offset = 0;
    return 1;
  endfunction

  function void end_frame();
    if (frame_offset != frame_segment.data.size() || !frame_segment.complete)
      bench_fail($sformatf("egress flow %0d: frame ends at byte %0d of %s, not at a segment end",
                           frame_flow, frame_offset, frame_segment.name()));
    else
      finish_segment(frame_segment);
    frame_open = 0;
  endfunction

  function void segment_first_byte(rbm_segment seg);
    int latency = int'(now - seg.first_cycle);
    if (latency_probe) begin
      latency_samples++;
      if (latency > max_latency)
        max_latency = latency;
    end
  endfunction

  function void finish_segment(rbm_segment seg);
    rbm_flow_state f = flows[seg.flow];
    out_segments++;
    total_out++;
    seg.sent = 1;
    sent_cycle[seg.flow * SEQ_MOD + seg.seq] = now;
    if (seg.maybe_dropped && seg.alternate != null)
      count_late_or(seg.drop_kind);
    if (seg.maybe_lost || seg.maybe_dropped) begin
      seg.maybe_lost = 0;
      seg.maybe_dropped = 0;
    end
    if (f.waiting.exists(seg.seq))
      catch_up(f, seg.seq);
    forget(f, seg);
    f.next_out = next_seq(seg.seq);
    if (f.far_seq.size() > 0 && f.far_seq[0] == seg.seq)
      void'(f.far_seq.pop_front());
    foreach (f.hole_since[s])
      if (distance(s, f.next_out) >= SEQ_MOD / 2) begin
        f.hole_since.delete(s);
        f.hole_since_max.delete(s);
      end
    foreach (f.skip_free[s])
      if (distance(s, f.next_out) >= SEQ_MOD / 2)
        f.skip_free.delete(s);
  endfunction

  // Egress shows a release that the decision side has not made yet: the slice
  // expired the gap early, within the specification's window.
  function void catch_up(rbm_flow_state f, int seq);
    int order[$];
    foreach (f.waiting[s])
      if (distance(s, f.expected) <= distance(seq, f.expected))
        order.push_back(s);
    foreach (order[i])
      unwait(f, order[i]);
    f.expected = next_seq(seq);
    chain(f);
    restart_timer(f, f.gap_start_min, now);
  endfunction

  function void forget(rbm_flow_state f, rbm_segment seg);
    if (seg.flow == trace_flow)
      $display("trace %0d: done with %s, sent %0d, maybe lost %0d, maybe dropped %0d", now, seg.name(), seg.sent, seg.maybe_lost,
               seg.maybe_dropped);
    if (f.pending.exists(seg.seq) && f.pending[seg.seq] == seg)
      f.pending.delete(seg.seq);
    recent.push_back(seg);
    if (recent.size() > RECENT_KEEP)
      void'(recent.pop_front());
  endfunction

  // SPILL: WRITES
  // Short segments match on few bytes, so the candidate with most matching bytes wins, and
  // a strobe pattern that fits its length breaks a tie.
  function rbm_segment find_evicted(logic [127:0] beats[4], logic [15:0] strobes[4]);
    rbm_segment best;
    int best_score = 0;
    foreach (flows[f])
      foreach (flows[f].pending[s])
        consider(flows[f].pending[s], beats, strobes, best, best_score);
    foreach (recent[i])
      if (recent[i].dropped == "")
        consider(recent[i], beats, strobes, best, best_score);
    return best;
  endfunction

  function void consider(rbm_segment seg, logic [127:0] beats[4], logic [15:0] strobes[4], ref rbm_segment best,
                         ref int best_score);
    int score = 2 * matched_bytes(seg, 0, beats, strobes);
    bit fits = 1;
    if (score == 0)
      return;
    for (int beat = 0; beat < 4; beat++)
      if ((strobes[beat] == 16'hffff) != (beat * 16 < seg.data.size()))
        fits = 0;
    score += fits;
    if (score > best_score) begin
      best = seg;
      best_score = score;
    end
  endfunction

  function int matched_bytes(rbm_segment seg, int page, logic [127:0] beats[4], logic [15:0] strobes[4]);
    int compared = 0;
    for (int beat = 0; beat < 4; beat++) begin
      int line = page * 4 + beat;
      if (strobes[beat] == 16'h0000)
        continue;
      for (int b = 0; b < 16; b++) begin
        int index = line * 16 + b;
        if (index >= seg.data.size())
          break;
        if (beats[beat][8 * b +: 8] !== seg.data[index])
          return 0;
        compared++;
      end
    end
    return compared;
  endfunction

  function bit page_matches(rbm_segment seg, int page, logic [127:0] beats[4], logic [15:0] strobes[4]);
    bit any = 0;
    for (int beat = 0; beat < 4; beat++)
      if (strobes[beat] != 16'h0000)
        any = 1;
    return !any || matched_bytes(seg, page, beats, strobes) > 0;
  endfunction

  function bit in_waiting(rbm_segment seg);
    rbm_flow_state f = flows[seg.flow];
    return f.waiting.exists(seg.seq) && f.waiting[seg.seq] == seg;
  endfunction

  // A burst that is under way when its segment is released ends with wstrb 0, and so does every
  // burst after it; beats with wstrb 0 carry no data that the bench reads.
  function void axi_write(longint address, logic [127:0] beats[4], logic [15:0] strobes[4]);
    int slot = int'((address - spill_base) >> 11) & (DESCS - 1);
    int page = int'(address >> 6) & (SEG_PAGES_MAX - 1);
    bit any = 0;
    rbm_segment seg;
    total_evict_writes++;
    if (address < spill_base || address >= spill_base + DESCS * SLOT_BYTES) begin
      bench_fail($sformatf("axi: write at %010h outside the spill region at %010h", address, spill_base));
      return;
    end
    for (int beat = 0; beat < 4; beat++)
      if (strobes[beat] != 16'h0000)
        any = 1;
    if (page == 0) begin
      slot_segment.delete(slot);
      slot_failed[slot] = 0;
      if (!any)
        return;
      seg = find_evicted(beats, strobes);
      if (seg == null) begin
        bench_fail($sformatf("axi: eviction write of descriptor %0d page 0 matches no segment waiting or sent since the last core reset; %s",
                             slot, identify(beats[0], 16)));
        return;
      end
      if (seg.flow == trace_flow)
        $display("trace %0d: eviction of %s to descriptor %0d", now, seg.name(), slot);
      slot_segment[slot] = seg;
      slot_responses[slot] = 0;
      slot_write_error[slot] = 0;
      slot_reads[slot] = 0;
      slot_read_error[slot] = 0;
      seg.spilled = 1;
      seg.slot = slot;
      seg.evict_cut = 0;
      seg.spill_state = SPILL_WRITING;
      seg.spill_cycle = now;
      last_evicted = seg;
    end else begin
      if (!slot_segment.exists(slot)) begin
        if (any)
          bench_fail($sformatf("axi: eviction write of descriptor %0d page %0d with data, after a page 0 with none or without a page 0",
                               slot, page));
        return;
      end
      seg = slot_segment[slot];
      if (page >= seg.pages()) begin
        bench_fail($sformatf("axi: eviction write of page %0d of %s, which has %0d pages", page, seg.name(), seg.pages()));
        return;
      end
      if (!page_matches(seg, page, beats, strobes))
        bench_fail($sformatf("axi: eviction write of page %0d of %s carries other data", page, seg.name()));
    end
    for (int beat = 0; beat < 4; beat++) begin
      int line = page * 4 + beat;
      bit carries = line * 16 < seg.data.size() || !seg.complete;
      if (!carries && strobes[beat] !== 16'h0000)
        bench_fail($sformatf("axi: eviction write of %s line %0d has wstrb %04h past the segment's end", seg.name(), line,
                             strobes[beat]));
      else if (carries && strobes[beat] === 16'h0000 && !seg.evict_cut) begin
        seg.evict_cut = 1;
        if (in_waiting(seg) && !seg.uncertain() && flow_settled(seg.flow))
          bench_fail($sformatf("axi: eviction write of %s line %0d has wstrb 0000, but the segment still waits", seg.name(),
                               line));
      end else if (carries && strobes[beat] === 16'hffff && seg.evict_cut)
        bench_fail($sformatf("axi: eviction write of %s line %0d has wstrb ffff after a beat with wstrb 0000", seg.name(), line));
    end
  endfunction

  function void axi_write_response(longint address, bit error);
    int slot = int'((address - spill_base) >> 11) & (DESCS - 1);
    rbm_segment seg;
    bit unsure;

    // Every eviction with an error response counts once in EVICT_FAILS, also one
    // whose segment was released during it, and counts nothing else.
    if (error && slot_failed.exists(slot) && !slot_failed[slot]) begin
      slot_failed[slot] = 1;
      evict_fails++;
      if (slot_segment.exists(slot) && slot_segment[slot].sent)
        fails_after_send++;
    end
    if (!slot_segment.exists(slot))
      return;
    seg = slot_segment[slot];
    if (seg.flow == trace_flow)
      $display("trace %0d: write response %0d of %s, error %0d", now, slot_responses[slot] + 1, seg.name(), error);
    slot_responses[slot]++;
    if (error)
      slot_write_error[slot] = 1;
    if (slot_responses[slot] != seg.pages())
      return;
    if (seg.sent) begin
      evicted_after_release++;
      slot_segment.delete(slot);
      return;
    end
    if (seg.evict_cut) begin
      evicted_after_release++;
      slot_segment.delete(slot);
      return;
    end
    unsure = !in_waiting(seg) || seg.uncertain() || !flow_settled(seg.flow) || seg.evictions_done > 0;
    if (!in_waiting(seg))
      evicted_after_release++;
    seg.spill_cycle = now;
    seg.evict_counted = !unsure && !slot_write_error[slot];
    if (slot_write_error[slot]) begin
      seg.spill_state = SPILL_FAILED;
      slot_segment.delete(slot);
    end else begin
      if (unsure)
        evicts_extra++;
      else
        evicts++;
      seg.spill_state = SPILL_OUT;
      seg.evictions_done++;
    end
  endfunction

  // SPILL: READS
  function void axi_read_issue(longint address);
    int slot = int'((address - spill_base) >> 11) & (DESCS - 1);
    if (slot_segment.exists(slot) && slot_segment[slot].spill_state == SPILL_OUT) begin
      slot_segment[slot].spill_state = SPILL_READING;
      slot_segment[slot].spill_cycle = now;
    end
  endfunction

  function void axi_read(longint address, bit error);
    int slot = int'((address - spill_base) >> 11) & (DESCS - 1);
    int page = int'(address >> 6) & (SEG_PAGES_MAX - 1);
    rbm_segment seg;
    total_prefetch_reads++;
    if (!slot_segment.exists(slot)) begin
      bench_fail($sformatf("axi: prefetch read of descriptor %0d page %0d, which holds no evicted segment", slot, page));
      return;
    end
    seg = slot_segment[slot];
    if (seg.flow == trace_flow)
      $display("trace %0d: prefetch read of page %0d of %s, error %0d", now, page, seg.name(), error);
    if (page >= seg.pages())
      bench_fail($sformatf("axi: prefetch read of page %0d of %s, which has %0d pages", page, seg.name(), seg.pages()));
    if (error && !slot_read_error[slot]) begin
      seg.maybe_lost = 1;
      seg.lost_now = 1;
      ever_uncertain[seg.flow] = 1;
      slot_read_error[slot] = 1;
      prefetch_fails++;
    end
    slot_reads[slot]++;
    if (slot_reads[slot] == seg.pages()) begin
      if (!slot_read_error[slot])
        prefetches++;
      seg.spill_state = slot_read_error[slot] ? SPILL_GONE : SPILL_BACK;
      seg.spill_cycle = now;
      slot_segment.delete(slot);
    end
  endfunction

  // LEFTOVERS
  // After a long quiet spell, the first unsent segment of a flow has not left if it is uncertain. A fresh copy
  // that may have been behind was behind, so the slice has passed every such copy of the flow. Otherwise the
  // segment was dropped or lost, and the slice still expects the sequences from the next to send up to it
  // (unless it skipped a lost one): the model goes back there, with every unsent segment of the flow waiting,
  // and the bench sends fresh copies of those sequences.
  function rbm_segment first_pending(rbm_flow_state f);
    rbm_segment best;
    foreach (f.pending[s])
      if (best == null || distance(s, f.next_out) < distance(best.seq, f.next_out))
        best = f.pending[s];
    return best;
  endfunction

  // The flows are counted in a queue, because Verilator returns a plain counter here at its initial value.
  function int resolve_stuck(ref int flows_out[$], ref int seqs_out[$], ref bit late_out[$]);
    int resolved[$];
    foreach (flows[i]) begin
      rbm_flow_state f = flows[i];
      rbm_segment seg = first_pending(f);
      rbm_segment behind[$];
      if (seg == null || !seg.uncertain())
        continue;
      ever_uncertain[i] = 1;
      resolved.push_back(i);

      // copies that were behind
      if (seg.maybe_dropped && seg.drop_kind == DROP_BY_LATE) begin
        foreach (f.pending[s])
          if (f.pending[s].maybe_dropped && f.pending[s].drop_kind == DROP_BY_LATE)
            behind.push_back(f.pending[s]);
        foreach (behind[k]) begin
          $display("rbm_tb: flow %0d seq %0d was sent again and taken as behind at cycle %0d", i, behind[k].seq, now);
          drop_late++;
          f.skip_free[behind[k].seq] = 1;
          forget(f, behind[k]);
          if (f.waiting.exists(behind[k].seq))
            unwait(f, behind[k].seq);
        end
        timeout_maybe++;
        continue;
      end

      // dropped or lost
      if (seg.maybe_lost)
        lost++;
      else
        count_drop(seg);
      forget(f, seg);
      if (f.waiting.exists(seg.seq))
        unwait(f, seg.seq);
      f.waiting.delete();
      foreach (f.pending[s])
        f.waiting[s] = f.pending[s];
      f.expected = f.next_out;
      while (f.skip_free.exists(f.expected) && f.expected != seg.seq)
        f.expected = next_seq(f.expected);
      f.copies.delete();
      f.duplicates = 0;
      f.far_seq.delete();
      restart_timer(f, now, now);
      begin
        int s = f.expected;
        bit last;
        do begin
          bit may_be_late = s != seg.seq || seg.maybe_lost;
          last = s == seg.seq;
          flows_out.push_back(i);
          seqs_out.push_back(s);
          late_out.push_back(may_be_late);
          if (may_be_late)
            f.refill_late[s] = 1;
          s = next_seq(s);
        end while (!last);
      end
    end
    return resolved.size();
  endfunction

  function bit sent_since(int flow, int seq, longint cycle);
    int key = flow * SEQ_MOD + seq;
    return sent_cycle.exists(key) && sent_cycle[key] >= cycle;
  endfunction

  function rbm_segment waiting_segment(int flow, int seq);
    if (flows[flow].waiting.exists(seq))
      return flows[flow].waiting[seq];
    return null;
  endfunction

  function int pending_certain();
    int total = 0;
    foreach (flows[f])
      foreach (flows[f].pending[s])
        if (!flows[f].pending[s].uncertain())
          total++;
    return total;
  endfunction
endclass
