  // CYCLES AND WAITS
  function automatic void phase(string name);
    $display("rbm_tb: %s: %s at cycle %0d", test_name, name, now_cycle());
  endfunction

  function automatic longint now_cycle();
    return scoreboard.cycle;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic mem_cycles(int count);
    repeat (count) @(posedge mem_clk);
  endtask

  // Bounded form for places where a stalled slice would otherwise hang the run.
  task automatic wait_taken(int most, int limit, string what);
    longint start = now_cycle();
    longint first = now_cycle();
    longint taken = scoreboard.in_lines;
    int unsigned writes = axi.write_bursts;
    int unsigned reads = axi.read_bursts;
    // A background stream keeps the source topped up, so with it running the wait ends once
    // every segment queued before the call has been taken.
    longint newest = stimulus_id - 1;
    while (ingress.backlog() > most && !(background && (ingress.oldest_id() < 0 || ingress.oldest_id() > newest))) begin
      @(posedge core_clk);
      if (now_cycle() - first > 2 * limit) begin
        bench_fail($sformatf("%s: the source still holds %0d segments after %0d cycles (in_ready %0d, out_ready %0d)", what,
                             ingress.backlog(), 2 * limit, in_ready, out_ready));
        return;
      end
      if (scoreboard.in_lines != taken) begin
        taken = scoreboard.in_lines;
        start = now_cycle();
        writes = axi.write_bursts;
        reads = axi.read_bursts;
      end
      if (now_cycle() - start > limit) begin
        bench_fail($sformatf("%s: ingress took nothing for %0d cycles (in_ready %0d, out_ready %0d, %0d write and %0d read bursts meanwhile)",
                             what, limit, in_ready, out_ready, axi.write_bursts - writes, axi.read_bursts - reads));
        return;
      end
    end
  endtask

  // Bounded, since a quota drop is allowed when evictions fall behind.
  task automatic wait_room(int limit, string what);
    longint start = now_cycle();
    wait_taken(0, 20000, what);
    while (!scoreboard.model.room_ahead() && now_cycle() - start < limit)
      core_cycles(8);
  endtask

  // Waits until the source is empty and neither port has moved for a while.
  task automatic wait_quiet(int quiet, int limit, string what);
    longint start = now_cycle();
    while (ingress.backlog() > 0 || now_cycle() - scoreboard.last_activity < quiet) begin
      @(posedge core_clk);
      if (now_cycle() - start > limit) begin
        bench_fail($sformatf("%s: no quiet period within %0d cycles (backlog %0d, %0d segments pending)", what, limit,
                             ingress.backlog(), scoreboard.model.pending_total()));
        return;
      end
    end
  endtask

  // Waits until every segment that the model expects has left. A segment that the model could not
  // judge and that stays next to send through a long quiet spell was dropped, and the flow is refilled.
  localparam int STUCK_QUIET = 3000;

  function automatic bit long_quiet(longint since);
    return now_cycle() - scoreboard.last_activity > STUCK_QUIET && now_cycle() - since > STUCK_QUIET &&
           $realtime - axi.last_address_time > STUCK_QUIET * core_period_ns;
  endfunction

  task automatic refill_stuck(string what);
    int flows[$];
    int seqs[$];
    bit late[$];
    if (scoreboard.model.resolve_stuck(flows, seqs, late) == 0)
      return;
    foreach (flows[i]) begin
      $display("rbm_tb: %s: flow %0d seq %0d sent again at cycle %0d%s", what, flows[i], seqs[i], now_cycle(),
               late[i] ? ", the slice may take it as behind" : "");
      send_seq(flows[i], seqs[i], 16);
    end
  endtask

  // Each resolution needs a quiet spell of its own, so that what it sent has had time to leave.
  task automatic wait_delivered(int limit, string what);
    longint start = now_cycle();
    longint resolved = 0;
    while (ingress.backlog() > 0 || scoreboard.model.pending_total() > 0 || scoreboard.model.frame_open ||
           now_cycle() - scoreboard.last_activity < 16) begin
      @(posedge core_clk);
      if (ingress.backlog() == 0 && !scoreboard.model.frame_open && scoreboard.model.pending_total() > 0 &&
          long_quiet(resolved)) begin
        refill_stuck(what);
        resolved = now_cycle();
      end
      if (now_cycle() - start > limit) begin
        report_pending(what);
        return;
      end
    end
  endtask

  function automatic void report_pending(string what);
    int shown = 0;
    bench_fail($sformatf("%s: %0d segments never sent (backlog %0d)", what, scoreboard.model.pending_total(),
                         ingress.backlog()));
    foreach (scoreboard.model.flows[f])
      foreach (scoreboard.model.flows[f].pending[s]) begin
        rbm_segment seg = scoreboard.model.flows[f].pending[s];
        if (shown < 8)
          $display("  pending %s from cycle %0d, expected seq %0d, next to send %0d, waiting %0d, spilled %0d", seg.name(),
                   seg.first_cycle,
                   scoreboard.model.flows[f].expected, scoreboard.model.flows[f].next_out,
                   scoreboard.model.flows[f].waiting.exists(s), seg.spilled);
        shown++;
      end
  endfunction

  // REGISTERS
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb.read(address, value, error);
    if (error)
      bench_fail($sformatf("apb: read of %03h got pslverr", address));
  endtask

  // The model takes the new value from the start of the access, because the slice may apply it
  // before apb_pready; WRITE_TAKES bounds how long the old value may still apply.
  localparam int WRITE_TAKES = 400;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hf);
    bit error;
    rbm_ref_model model = scoreboard.model;
    note_write(address, value, strobe, now_cycle(), now_cycle() + WRITE_TAKES);
    apb.write(address, value, strobe, error);
    if (address == TIMEOUT && model.timeout_until.size() > 0 &&
        model.timeout_until[model.timeout_until.size() - 1] > now_cycle())
      model.timeout_until[model.timeout_until.size() - 1] = now_cycle();
    if (error)
      bench_fail($sformatf("apb: write of %08h to %03h got pslverr", value, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("apb: %s (%03h) reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8 * b +: 8] = value[8 * b +: 8];
    return result;
  endfunction

  // The model follows every register write that changes behaviour.
  logic [31:0] shadow_quota = 128;
  logic [31:0] shadow_timeout = 64;
  logic [31:0] shadow_base_lo = 0;
  logic [31:0] shadow_base_hi = 0;

  function automatic void note_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe, longint start, longint stop);
    rbm_ref_model model = scoreboard.model;
    case (address)
      CTRL:
        if (strobe[0])
          model.spill_enable = value[0];
      QUOTA: begin
        shadow_quota = merge(shadow_quota, value, strobe) & 32'hff;
        if (shadow_quota > QUOTA_MAX)
          shadow_quota = QUOTA_MAX;
        model.quota = int'(shadow_quota);
      end
      TIMEOUT: begin
        shadow_timeout = merge(shadow_timeout, value, strobe) & 32'hfff;
        model.set_timeout(int'(shadow_timeout), start, stop);
      end
      SPILL_BASE_LO: begin
        shadow_base_lo = merge(shadow_base_lo, value, strobe) & 32'hfff8_0000;
        model.spill_base = {shadow_base_hi[7:0], shadow_base_lo};
      end
      SPILL_BASE_HI: begin
        shadow_base_hi = merge(shadow_base_hi, value, strobe) & 32'hff;
        model.spill_base = {shadow_base_hi[7:0], shadow_base_lo};
      end
      IN_SEGMENTS: model.in_segments = 0;
      OUT_SEGMENTS: model.out_segments = 0;
      DROP_LATE: begin
        model.drop_late = 0;
        model.late_quota = 0;
        model.late_window = 0;
        model.late_either = 0;
      end
      DROP_QUOTA: begin
        model.drop_quota = 0;
        model.drop_either = 0;
        model.late_quota = 0;
        model.late_either = 0;
      end
      DROP_WINDOW: begin
        model.drop_window = 0;
        model.drop_either = 0;
        model.late_window = 0;
        model.late_either = 0;
      end
      TIMEOUTS: begin
        model.timeout_skips = 0;
        model.timeout_maybe = 0;
        model.far_gap = 0;
        model.far_nogap = 0;
      end
      LOST: model.lost = 0;
      EVICTS: begin
        model.evicts = 0;
        model.evicts_extra = 0;
      end
      EVICT_FAILS: model.evict_fails = 0;
      PREFETCHES: model.prefetches = 0;
      PREFETCH_FAILS: model.prefetch_fails = 0;
      default: ;
    endcase
  endfunction

  // After a core reset the registers hold their reset values.
  function automatic void registers_reset();
    shadow_quota = 128;
    shadow_timeout = 64;
    shadow_base_lo = 0;
    shadow_base_hi = 0;
  endfunction

  task automatic configure(int quota, int timeout, bit spill);
    reg_write(CTRL, 32'h0);
    reg_write(SPILL_BASE_LO, BASE[31:0]);
    reg_write(SPILL_BASE_HI, 32'(BASE[39:32]));
    reg_write(QUOTA, quota);
    reg_write(TIMEOUT, timeout);
    reg_write(CTRL, {31'h0, spill});
  endtask

  // After a core reset the crossing to the mem domain comes back after initialization; until
  // STATUS shows it up, the model does not count on evictions.
  task automatic wait_init(string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while ((!status[0] || status[1]) && polls < 200);
    if (!status[0])
      bench_fail($sformatf("%s: STATUS.init_done never set", what));
    else if (status[1])
      bench_fail($sformatf("%s: STATUS.mem_in_reset stays set after initialization", what));
    else
      scoreboard.model.mem_state = MEM_UP;
  endtask

  task automatic power_up();
    #0.1;
    core_rst_n = 0;
    mem_rst_n = 0;
    apb_rst_n = 0;
    #100;
    mem_rst_n = 1;
    #7;
    core_rst_n = 1;
    #13;
    apb_rst_n = 1;
    wait_init("power-up");
    configure(128, 64, 1);
  endtask

  // COUNTERS
  task automatic check_counters(string what, bit idle = 1);
    rbm_ref_model model = scoreboard.model;
    logic [31:0] value [COUNTERS];
    logic [11:0] address = IN_SEGMENTS;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(address, value[i]);
      address += 4;
    end
    expect_count(what, "IN_SEGMENTS", value[0], model.in_segments);
    expect_count(what, "OUT_SEGMENTS", value[1], model.out_segments);
    expect_range(what, "DROP_LATE", value[2], model.drop_late, model.late_quota + model.late_window + model.late_either);
    expect_range(what, "DROP_QUOTA", value[3], model.drop_quota, model.drop_either + model.late_quota + model.late_either);
    expect_range(what, "DROP_WINDOW", value[4], model.drop_window, model.drop_either + model.late_window + model.late_either);
    expect_count(what, "DROP_LATE + DROP_QUOTA + DROP_WINDOW", value[2] + value[3] + value[4],
                 model.drop_late + model.drop_quota + model.drop_window + model.drop_either + model.late_quota +
                 model.late_window + model.late_either);
    expect_count(what, "LOST", value[6], model.lost);
    expect_range(what, "TIMEOUTS", value[5], model.timeout_skips + model.far_gap + model.far_nogap, model.timeout_maybe);
    if (model.spill_counts_exact) begin
      expect_range(what, "EVICTS", value[7], model.evicts, model.evicts_extra);
      expect_count(what, "EVICT_FAILS", value[8], model.evict_fails);
      expect_count(what, "PREFETCHES", value[9], model.prefetches);
      expect_count(what, "PREFETCH_FAILS", value[10], model.prefetch_fails);
      expect_count(what, "CANCELS", value[11], 0);
    end
    if (idle && value[0] != accounted(value))
      bench_fail($sformatf("%s: IN_SEGMENTS %0d is not OUT + DROP_LATE + DROP_QUOTA + DROP_WINDOW + LOST = %0d", what,
                           value[0], accounted(value)));
    $display("rbm_tb: %s counters in %0d out %0d late %0d quota %0d window %0d timeouts %0d lost %0d evicts %0d/%0d prefetches %0d/%0d cancels %0d",
             what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9], value[10],
             value[11]);
  endtask

  function automatic void expect_range(string what, string name, logic [31:0] seen, int unsigned least, int unsigned extra);
    if (seen < least || seen > least + extra)
      bench_fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, name, seen, least, least + extra));
  endfunction

  function automatic void expect_count(string what, string name, logic [31:0] seen, int unsigned expected);
    if (seen !== expected)
      bench_fail($sformatf("%s: %s reads %0d, expected %0d", what, name, seen, expected));
  endfunction

  // A descriptor is freed by the last response of its operation, also when the segment was released
  // during its eviction, so DESCS is judged once the AXI port is idle and the responses have crossed.
  task automatic expect_descs_free(string what);
    longint start = now_cycle();
    while (axi.outstanding() > 0) begin
      core_cycles(4);
      if (now_cycle() - start > 20000) begin
        bench_fail($sformatf("%s: %0d AXI transactions still outstanding after 20000 cycles", what, axi.outstanding()));
        break;
      end
    end
    core_cycles(SPILL_SETTLE);
    reg_expect(DESCS, 32'h0, 32'h1ff, {what, ": DESCS when idle"});
  endtask

  task automatic check_idle(string what);
    reg_expect(PAGES, 32'h0000_0100, 32'h01ff_01ff, {what, ": PAGES when idle"});
    expect_descs_free(what);
  endtask

  // Every run ends here: everything out, counters and pages as the model has them.
  task automatic drain(string what);
    egress.set_mode(egress.ALWAYS);
    ingress.bubble_percent = 0;
    ingress.paused = 0;
    wait_taken(0, 40000, what);
    if (scoreboard.model.timeout_now() != 1)
      reg_write(TIMEOUT, 1);
    wait_delivered(60000, what);
    core_cycles(200);
    check_counters(what);
    check_idle(what);
  endtask

  // STIMULUS
  // Stimulus draws come from the test's own generator unless a forked stream passes its own.
  function automatic rbm_random draws_of(rbm_random from);
    if (from == null)
      return draws;
    return from;
  endfunction

  function automatic rbm_segment make_segment(int flow, int seq, int length, rbm_random from = null);
    rbm_segment seg = new(stimulus_id++, flow, seq & (SEQ_MOD - 1), length);
    rbm_random source = draws_of(from);
    repeat (length)
      seg.data.push_back(8'(source.next()));
    seg.complete = 1;
    return seg;
  endfunction

  function automatic rbm_segment copy_segment(rbm_segment original);
    rbm_segment seg = new(stimulus_id++, original.flow, original.seq, original.length);
    seg.data = original.data;
    seg.complete = 1;
    return seg;
  endfunction

  // Mixed lengths: many one- and two-line segments, some long ones, partial last lines.
  function automatic int random_length(bit full_lines, int max_lines = SEG_LINES_MAX, rbm_random from = null);
    rbm_random source = draws_of(from);
    int lines;
    int pick = source.range(99);
    if (pick < 30)
      lines = 1;
    else if (pick < 50)
      lines = 2;
    else if (pick < 80)
      lines = source.range(16, 3);
    else
      lines = source.range(SEG_LINES_MAX, 17);
    if (lines > max_lines)
      lines = max_lines;
    return full_lines ? lines * 16 : (lines - 1) * 16 + source.range(16, 1);
  endfunction

  task automatic send(rbm_segment seg);
    ingress.send(seg);
  endtask

  task automatic send_seq(int flow, int seq, int length);
    send(make_segment(flow, seq, length));
  endtask

  task automatic send_in_order(int flow, int length, rbm_random from = null);
    send(make_segment(flow, tx_next[flow], length, from));
    tx_next[flow] = (tx_next[flow] + 1) & (SEQ_MOD - 1);
  endtask

  // In-order traffic spread over a set of flows, keeping the source busy.
  task automatic stream(int segments, int first_flow, int flow_count, bit full_lines, int max_lines = SEG_LINES_MAX,
                        rbm_random from = null);
    rbm_random source = draws_of(from);
    for (int i = 0; i < segments; i++) begin
      int flow = first_flow + source.range(flow_count - 1);
      wait_taken(2, 40000, "stream");
      while (!scoreboard.model.flow_settled(flow))
        flow = first_flow + source.range(flow_count - 1);
      send_in_order(flow, random_length(full_lines, max_lines, source), source);
    end
  endtask

  // THROUGHPUT
  longint window_cycle;
  longint window_in_bytes;
  longint window_out_bytes;
  longint window_in_lines;
  longint window_out_lines;
  longint window_in_stalls;
  longint window_out_idle;

  function automatic void window_open();
    window_cycle = now_cycle();
    window_in_bytes = scoreboard.in_byte_count;
    window_out_bytes = scoreboard.out_byte_count;
    window_in_lines = scoreboard.in_lines;
    window_out_lines = scoreboard.out_lines;
    window_in_stalls = scoreboard.in_stalls;
    window_out_idle = scoreboard.out_idle;
    scoreboard.mark_out = 1;
  endfunction

  function automatic real window_rate(longint bytes);
    return real'(bytes) / (real'(now_cycle() - window_cycle) * core_period_ns);
  endfunction

  // END OF RUN
  task automatic finish_run();
    if (scoreboard.model.total_out < min_segments)
      bench_fail($sformatf("only %0d segments left the slice, the run needs %0d", scoreboard.model.total_out, min_segments));
    $display("rbm_tb: %0d segments in, %0d out, %0d bytes out, %0d skips, %0d evict writes, %0d prefetch reads, %0d cycles",
             scoreboard.model.total_in, scoreboard.model.total_out, scoreboard.model.bytes_out, scoreboard.model.total_skips,
             scoreboard.model.total_evict_writes, scoreboard.model.total_prefetch_reads, now_cycle());
    $display("FIGURE cycles %0d", now_cycle());
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", bench_errors);
    $finish;
  endtask

  // FLOW TASKS
  // A flow is synchronized by one in-order segment, after which its expected sequence is tx_next.
  // Waits for the flows themselves, not for an empty source, so a background stream can run meanwhile.
  task automatic sync_flows(int first_flow, int count, int length = 16);
    longint start = now_cycle();
    bit all_synced;
    for (int f = first_flow; f < first_flow + count; f++)
      if (!scoreboard.model.synced_of(f))
        send_in_order(f, length);
    do begin
      core_cycles(4);
      all_synced = 1;
      for (int f = first_flow; f < first_flow + count; f++)
        if (!scoreboard.model.synced_of(f))
          all_synced = 0;
    end while (!all_synced && now_cycle() - start < 20000);
    if (!all_synced)
      bench_fail($sformatf("%s: flows %0d to %0d not all taken within 20000 cycles", test_name, first_flow,
                           first_flow + count - 1));
  endtask

  // Drops at the end of a flow's run leave the stimulus ahead of the slice.
  function automatic void resync(int flow, string what);
    if (scoreboard.model.flows[flow].pending.num() == 0)
      tx_next[flow] = scoreboard.model.expected_of(flow);
    check_tracking(flow, what);
  endfunction

  function automatic void check_tracking(int flow, string what);
    if (scoreboard.model.expected_of(flow) != tx_next[flow])
      bench_fail($sformatf("%s: flow %0d expects seq %0d, the stimulus meant %0d (bench lost track)", what, flow,
                           scoreboard.model.expected_of(flow), tx_next[flow]));
  endfunction

  function automatic int seq_add(int seq, int offset);
    return (seq + offset) & (SEQ_MOD - 1);
  endfunction

  // Blocks of consecutive sequences per flow, each block shuffled, the flows interleaved.
  task automatic shuffled_blocks(int first_flow, int flow_count, int rounds, int block, int max_lines);
    for (int r = 0; r < rounds; r++) begin
      rbm_segment order[$];
      rbm_segment mixed[$];
      for (int f = first_flow; f < first_flow + flow_count; f++) begin
        rbm_segment one_flow[$];
        int size = draws.range(block, 2);
        for (int k = 0; k < size; k++)
          one_flow.push_back(make_segment(f, seq_add(tx_next[f], k), random_length(0, max_lines)));
        shuffle_segments(one_flow);
        tx_next[f] = seq_add(tx_next[f], size);
        foreach (one_flow[i])
          order.push_back(one_flow[i]);
      end
      while (order.size() > 0) begin
        int pick = draws.range(order.size() - 1);
        int flow = order[pick].flow;
        int first = -1;
        foreach (order[i])
          if (order[i].flow == flow && first < 0)
            first = i;
        mixed.push_back(order[first]);
        order.delete(first);
      end
      foreach (mixed[i]) begin
        wait_taken(4, 40000, test_name);
        send(mixed[i]);
      end
    end
  endtask

  // Fisher-Yates with the test's generator
  function automatic void shuffle_segments(ref rbm_segment items[$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j = draws.range(i);
      rbm_segment held = items[i];
      items[i] = items[j];
      items[j] = held;
    end
  endfunction

  // Leaves the flow's next sequence missing and sends the ones after it; returns the missing one.
  task automatic open_gap(int flow, int ahead, int max_lines, output int missing);
    missing = tx_next[flow];
    for (int k = 1; k <= ahead; k++)
      send_seq(flow, seq_add(missing, k), random_length(0, max_lines));
    tx_next[flow] = seq_add(missing, ahead + 1);
  endtask

  // Rate of one port over the window, in lines per cycle.
  function automatic real lines_per_cycle(longint lines, longint cycles);
    return (cycles > 0) ? real'(lines) / real'(cycles) : 0.0;
  endfunction

  task automatic wait_evict_writes(int count, int limit, string what);
    longint start = now_cycle();
    while (scoreboard.model.total_evict_writes < count) begin
      core_cycles(16);
      if (now_cycle() - start > limit) begin
        bench_fail($sformatf("%s: only %0d eviction writes within %0d cycles, %0d expected", what,
                             scoreboard.model.total_evict_writes, limit, count));
        return;
      end
    end
  endtask

  function automatic void expect_at_least(string what, string name, longint seen, longint least);
    if (seen < least)
      bench_fail($sformatf("%s: scenario not reached, %s is %0d, at least %0d needed", what, name, seen, least));
  endfunction

  // DIRECTED SPILL HELPERS
  task automatic wait_spill_state(int flow, int seq, int state, int settle, string what);
    longint start = now_cycle();
    rbm_segment seg;
    forever begin
      seg = scoreboard.model.waiting_segment(flow, seq);
      if (seg != null && (settle > 0 ? seg.spill_state == state && now_cycle() - seg.spill_cycle > settle :
                          seg.spill_state >= state))
        return;
      if (now_cycle() - start > 20000) begin
        bench_fail($sformatf("%s: scenario not reached, flow %0d seq %0d never in spill state %0d", what, flow, seq, state));
        return;
      end
      core_cycles(4);
    end
  endtask

  task automatic wait_read_address(string what);
    longint start = now_cycle();
    while (axi_arvalid !== 1'b1) begin
      core_cycles(1);
      if (now_cycle() - start > 20000) begin
        bench_fail($sformatf("%s: scenario not reached, no prefetch read offered", what));
        return;
      end
    end
  endtask

  task automatic wait_write_address(string what);
    longint start = now_cycle();
    while (axi.write_addresses.size() == 0) begin
      core_cycles(1);
      if (now_cycle() - start > 20000) begin
        bench_fail($sformatf("%s: scenario not reached, no eviction write", what));
        return;
      end
    end
  endtask

  task automatic wait_sent(int flow, int seq, longint since, string what);
    longint start = now_cycle();
    while (!scoreboard.model.sent_since(flow, seq, since)) begin
      core_cycles(4);
      if (now_cycle() - start > 20000) begin
        bench_fail($sformatf("%s: flow %0d seq %0d not sent within 20000 cycles", what, flow, seq));
        return;
      end
    end
  endtask

  task automatic read_counter(logic [11:0] address, output logic [31:0] value);
    reg_read(address, value);
  endtask

  task automatic expect_delta(logic [11:0] address, logic [31:0] earlier, int delta, string name, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value - earlier != delta)
      bench_fail($sformatf("%s: %s went from %0d to %0d, expected a change of %0d", what, name, earlier, value, delta));
  endtask
