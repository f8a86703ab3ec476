  // WORKLOAD
  // Sustained in-order traffic. The measured phase starts from an empty slice and has full lines, a line
  // offered every cycle and out_ready high, and gives both throughput figures.
  task automatic test_workload();
    real ingress_rate;
    real egress_rate;
    longint lag_lines;
    longint recovery_stalls;
    min_segments = 400;

    egress.set_mode(egress.RANDOM, 90);
    stream(150, 0, 32, 0);

    // Egress has fallen behind by lag_lines. With line-rate traffic both ways the lag stays, and ingress
    // pays it off only where one-line segments fill the release queue, at most one cycle for each line.
    phase("line rate in and out after egress fell behind");
    lag_lines = scoreboard.in_lines - scoreboard.out_lines;
    recovery_stalls = scoreboard.in_stalls;
    egress.set_mode(egress.ALWAYS);
    background = 1;
    fork
      while (background)
        stream(1, 0, 32, 1, SEG_LINES_MAX, background_draws);
    join_none
    core_cycles(4000);
    background = 0;
    wait_delivered(20000, "workload recovery");
    recovery_stalls = scoreboard.in_stalls - recovery_stalls;
    $display("rbm_tb: workload: egress %0d lines behind, ingress stalled %0d cycles while line rate resumed",
             lag_lines, recovery_stalls);
    if (recovery_stalls > lag_lines)
      bench_fail($sformatf("workload: ingress stalled %0d cycles after egress fell %0d lines behind",
                           recovery_stalls, lag_lines));

    // Line rate both ways from an empty slice.
    phase("line rate in and out");
    background = 1;
    fork
      while (background)
        stream(1, 0, 32, 1, SEG_LINES_MAX, background_draws);
    join_none
    core_cycles(300);
    window_open();
    core_cycles(4000);
    ingress_rate = window_rate(scoreboard.in_byte_count - window_in_bytes);
    egress_rate = window_rate(scoreboard.out_byte_count - window_out_bytes);
    background = 0;
    $display("FIGURE ingress_gbps %0.2f", ingress_rate);
    $display("FIGURE egress_gbps %0.2f", egress_rate);
    if (ingress_rate < 16.9 || egress_rate < 16.9)
      bench_fail($sformatf("workload: %0.2f GB/s in and %0.2f GB/s out over %0d cycles, below 16.9 (stalls %0d, idle %0d)",
                           ingress_rate, egress_rate, now_cycle() - window_cycle,
                           scoreboard.in_stalls - window_in_stalls, scoreboard.out_idle - window_out_idle));

    egress.burst_on = 60;
    egress.burst_off = 20;
    egress.set_mode(egress.BURSTS);
    ingress.bubble_percent = 10;
    stream(150, 0, 64, 0);
    drain("workload");
  endtask

  // LATENCY
  // One in-order segment at a time on a flow with no gap, egress idle and out_ready high.
  task automatic test_latency();
    int lengths[] = '{1, 16, 17, 32, 33, 64, 65, 100, 256, 2048};
    min_segments = 80;
    egress.set_mode(egress.ALWAYS);
    for (int i = 0; i < 120; i++) begin
      int flow = draws.range(FLOWS - 1);
      wait_quiet(6, 4000, "latency");
      scoreboard.model.latency_probe = 1;
      send_in_order(flow, (i < lengths.size()) ? lengths[i] : random_length(0, 8));
    end
    wait_quiet(20, 4000, "latency");
    $display("FIGURE latency_cycles %0d", scoreboard.model.max_latency);
    if (scoreboard.model.latency_samples < 120)
      bench_fail($sformatf("latency: only %0d segments measured", scoreboard.model.latency_samples));
    if (scoreboard.model.max_latency > LATENCY_LIMIT)
      bench_fail($sformatf("latency: %0d cycles from first line in to first line out, the limit is %0d",
                           scoreboard.model.max_latency, LATENCY_LIMIT));
    scoreboard.model.latency_probe = 0;
    drain("latency");
  endtask


  // REORDER
  task automatic test_reorder();
    int flow;
    int missing;
    longint lines;
    real rate;
    rbm_segment first;
    rbm_segment second;
    min_segments = 600;
    reg_write(TIMEOUT, 0);
    egress.set_mode(egress.ALWAYS);
    sync_flows(0, 48);

    // SWAPPED PAIRS OF ONE-LINE SEGMENTS
    phase("swapped pairs of one-line segments");
    flow = 3;
    window_open();
    for (int i = 0; i < 200; i++) begin
      int base = tx_next[flow];
      send_seq(flow, seq_add(base, 1), 16);
      send_seq(flow, base, 16);
      tx_next[flow] = seq_add(base, 2);
    end
    wait_taken(0, 20000, test_name);
    lines = scoreboard.in_lines - window_in_lines;
    rate = lines_per_cycle(lines, now_cycle() - window_cycle);
    $display("FIGURE reorder_pairs_gbps %0.2f", window_rate(scoreboard.in_byte_count - window_in_bytes));
    if (rate < 0.9)
      bench_fail($sformatf("reorder: swapped one-line pairs enter at %0.3f lines a cycle, below 0.9", rate));
    wait_quiet(16, 4000, "reorder pairs");
    check_tracking(flow, "reorder pairs");
    begin
      real out_rate = lines_per_cycle(scoreboard.out_lines - window_out_lines,
                                      scoreboard.last_out_cycle - scoreboard.marked_out_cycle + 1);
      if (out_rate < 0.9)
        bench_fail($sformatf("reorder: swapped one-line pairs leave at %0.3f lines a cycle, below 0.9", out_rate));
    end

    // SWAPPED PAIRS OVER MANY FLOWS
    phase("swapped pairs over many flows");
    window_open();
    for (int i = 0; i < 240; i++) begin
      int f = 16 + (i % 12);
      int base = tx_next[f];
      send_seq(f, seq_add(base, 1), 16);
      send_seq(f, base, 16);
      tx_next[f] = seq_add(base, 2);
    end
    wait_taken(0, 20000, test_name);
    rate = lines_per_cycle(scoreboard.in_lines - window_in_lines, now_cycle() - window_cycle);
    if (rate < 0.9)
      bench_fail($sformatf("reorder: swapped one-line pairs over twelve flows enter at %0.3f lines a cycle, below 0.9", rate));
    wait_quiet(16, 4000, "reorder pairs over flows");
    reg_expect(DROP_QUOTA, 32'h0, '1, "reorder: DROP_QUOTA after swapped pairs");

    // BACK TO BACK ON ONE FLOW, THEN A LATE REPEAT
    phase("back to back on one flow, then a late repeat");
    for (int i = 0; i < 20; i++) begin
      rbm_segment a = make_segment(36, tx_next[36], 16);
      rbm_segment b = make_segment(37, tx_next[37], 16);
      send(a);
      send_seq(36, seq_add(tx_next[36], 1), 16);
      send(copy_segment(a));
      send(b);
      send_seq(38, tx_next[38], 16);
      send_seq(37, seq_add(tx_next[37], 1), 16);
      send_seq(38, seq_add(tx_next[38], 1), 16);
      send(copy_segment(b));
      tx_next[36] = seq_add(tx_next[36], 2);
      tx_next[37] = seq_add(tx_next[37], 2);
      tx_next[38] = seq_add(tx_next[38], 2);
    end
    wait_quiet(16, 4000, "reorder late repeat");
    for (int f = 36; f < 39; f++)
      check_tracking(f, "reorder late repeat");

    // CHAINS: EVERY SEGMENT AHEAD OF ITS TURN
    phase("chains: every segment ahead of its turn");
    window_open();
    for (int block = 0; block < 12; block++) begin
      int base = tx_next[flow];
      for (int k = 1; k < HELD_CAP; k++)
        send_seq(flow, seq_add(base, k), 16);
      send_seq(flow, base, 16);
      tx_next[flow] = seq_add(base, HELD_CAP);
    end
    wait_taken(0, 20000, test_name);
    lines = scoreboard.in_lines - window_in_lines;
    rate = lines_per_cycle(lines, now_cycle() - window_cycle);
    $display("FIGURE reorder_chain_gbps %0.2f", window_rate(scoreboard.in_byte_count - window_in_bytes));
    if (rate < 0.475)
      bench_fail($sformatf("reorder: one-line segments released in chains enter at %0.3f lines a cycle, below one every two cycles", rate));
    wait_quiet(16, 4000, "reorder chains");
    check_tracking(flow, "reorder chains");

    // ONE LATE SEGMENT, THEN IN-ORDER 64-BYTE SEGMENTS THAT WAIT BEHIND IT
    phase("one late segment, then in-order 64-byte segments that wait behind it");
    flow = 4;
    window_open();
    open_gap(flow, HELD_CAP - 1, 4, missing);
    wait_taken(0, 20000, test_name);
    send_seq(flow, missing, 64);
    wait_quiet(16, 4000, "reorder tail inserts");
    check_tracking(flow, "reorder tail inserts");

    // SHUFFLED BLOCKS ON EIGHT FLOWS, OUT_READY RANDOM
    phase("shuffled blocks on eight flows, out_ready random");
    egress.set_mode(egress.RANDOM, 80);
    shuffled_blocks(8, 8, 12, 10, 4);
    wait_quiet(32, 20000, "reorder blocks");
    for (int f = 8; f < 16; f++)
      check_tracking(f, "reorder blocks");
    egress.set_mode(egress.ALWAYS);

    // DUPLICATES OF WAITING AND OF RELEASED SEGMENTS
    phase("duplicates of waiting and of released segments");
    flow = 30;
    missing = tx_next[flow];
    first = make_segment(flow, seq_add(missing, 1), 40);
    second = make_segment(flow, seq_add(missing, 2), 16);
    send(first);
    send(copy_segment(first));
    send(second);
    send(copy_segment(second));
    send(copy_segment(first));
    send_seq(flow, missing, 20);
    send(copy_segment(second));
    tx_next[flow] = seq_add(missing, 3);
    first = make_segment(flow, tx_next[flow], 30);
    send(first);
    send(copy_segment(first));
    tx_next[flow] = seq_add(tx_next[flow], 1);
    wait_quiet(16, 4000, "reorder duplicates");
    check_tracking(flow, "reorder duplicates");

    // HELD CAP: THE SEVENTEENTH WAITING SEGMENT IS DROPPED
    phase("held cap: the seventeenth waiting segment is dropped");
    flow = 31;
    missing = tx_next[flow];
    for (int k = 1; k <= HELD_CAP + 1; k++)
      send_seq(flow, seq_add(missing, k), 16 * draws.range(2, 1));
    wait_taken(0, 20000, test_name);
    send_seq(flow, missing, 16);
    send_seq(flow, seq_add(missing, HELD_CAP + 2), 16);
    send_seq(flow, seq_add(missing, HELD_CAP + 1), 16);
    tx_next[flow] = seq_add(missing, HELD_CAP + 3);
    wait_quiet(16, 4000, "reorder cap");
    check_tracking(flow, "reorder cap");

    // WINDOW EDGE, BEHIND, FAR AHEAD WITH A GAP
    phase("window edge, behind, far ahead with a gap");
    flow = 32;
    missing = tx_next[flow];
    send_seq(flow, seq_add(missing, WINDOW - 1), 24);
    send_seq(flow, seq_add(missing, -3), 24);
    send_seq(flow, missing, 24);
    send_seq(flow, seq_add(missing, 1 + WINDOW), 24);
    tx_next[flow] = seq_add(missing, WINDOW);
    wait_quiet(16, 4000, "reorder window edge");
    check_tracking(flow, "reorder window edge");

    // FAR AHEAD ON A FLOW WITH NOTHING WAITING
    phase("far ahead on a flow with nothing waiting");
    flow = 33;
    send_seq(flow, seq_add(tx_next[flow], 500), 16);
    tx_next[flow] = seq_add(tx_next[flow], 501);

    // FAR AHEAD WITH SEVERAL WAITING AND HOLES BETWEEN THEM
    phase("far ahead with several waiting and holes between them");
    flow = 34;
    missing = tx_next[flow];
    send_seq(flow, seq_add(missing, 2), 33);
    send_seq(flow, seq_add(missing, 3), 16);
    send_seq(flow, seq_add(missing, 6), 50);
    send_seq(flow, seq_add(missing, 300), 17);
    send_seq(flow, seq_add(missing, 300), 17);
    send_seq(flow, seq_add(missing, 300), 17);
    tx_next[flow] = seq_add(missing, 301);

    // HALF THE SEQUENCE SPACE AWAY IS BEHIND, ONE LESS IS FAR AHEAD
    phase("half the sequence space away is behind, one less is far ahead");
    flow = 35;
    send_seq(flow, seq_add(tx_next[flow], SEQ_MOD / 2), 16);
    send_seq(flow, seq_add(tx_next[flow], SEQ_MOD / 2 - 1), 16);
    tx_next[flow] = seq_add(tx_next[flow], SEQ_MOD / 2);
    wait_quiet(16, 4000, "reorder far");
    for (int f = 33; f <= 35; f++)
      check_tracking(f, "reorder far");

    // SEQUENCE WRAP, IN ORDER AND OUT OF ORDER
    phase("sequence wrap, in order and out of order");
    flow = 60;
    tx_next[flow] = SEQ_MOD - 4;
    send_in_order(flow, 16);
    send_seq(flow, SEQ_MOD - 1, 20);
    send_seq(flow, 1, 20);
    send_seq(flow, 0, 20);
    send_seq(flow, SEQ_MOD - 2, 20);
    send_seq(flow, SEQ_MOD - 3, 20);
    tx_next[flow] = 2;
    send_in_order(flow, 16);
    wait_quiet(16, 4000, "reorder wrap");
    check_tracking(flow, "reorder wrap");

    // RANDOM ORDER WITH MIXED LENGTHS
    phase("random order with mixed lengths");
    egress.burst_on = 30;
    egress.burst_off = 30;
    egress.set_mode(egress.BURSTS);
    shuffled_blocks(16, 12, 10, 8, 12);
    drain("reorder");
    expect_at_least("reorder", "DROP_WINDOW", scoreboard.model.drop_window, 1);
    expect_at_least("reorder", "DROP_LATE", scoreboard.model.drop_late, 5);
    expect_at_least("reorder", "far-ahead expiries with a gap", scoreboard.model.far_gap, 3);
    expect_at_least("reorder", "skips", scoreboard.model.total_skips, 5);
  endtask

  // TIMEOUT
  task automatic test_timeout();
    int missing[FLOWS];
    longint start;
    min_segments = 150;
    egress.set_mode(egress.ALWAYS);
    sync_flows(0, 32);
    sync_flows(64, 8);
    reg_write(TIMEOUT, 2);
    scoreboard.model.strict_expiry = 1;
    background = 1;
    fork
      while (background)
        stream(1, 64, 8, 0, 2, background_draws);
    join_none

    // ONE GAP PER FLOW
    phase("one gap per flow");
    for (int f = 0; f < 8; f++)
      open_gap(f, draws.range(3, 1), 6, missing[f]);
    core_cycles(2 * TICK_CYCLES + TICK_CYCLES + 200);

    // LATE ARRIVAL OF A SKIPPED SEQUENCE
    phase("late arrival of a skipped sequence");
    for (int f = 0; f < 8; f++)
      send_seq(f, missing[f], 16);

    // TWO HOLES: THE TIMER RESTARTS AFTER THE FIRST EXPIRY
    phase("two holes: the timer restarts after the first expiry");
    for (int f = 8; f < 12; f++) begin
      missing[f] = tx_next[f];
      send_seq(f, seq_add(missing[f], 2), 20);
      send_seq(f, seq_add(missing[f], 4), 20);
      tx_next[f] = seq_add(missing[f], 5);
    end
    core_cycles(2 * (3 * TICK_CYCLES) + 300);

    // THE TIMER RESTARTS WHEN THE EXPECTED SEQUENCE MOVES
    phase("the timer restarts when the expected sequence moves");
    reg_write(TIMEOUT, 4);
    for (int f = 12; f < 16; f++) begin
      missing[f] = tx_next[f];
      send_seq(f, seq_add(missing[f], 2), 16);
    end
    start = now_cycle();
    while (now_cycle() - start < 3 * TICK_CYCLES - SETTLE_MARGIN - 40)
      core_cycles(1);
    for (int f = 12; f < 16; f++) begin
      send_seq(f, missing[f], 16);
      tx_next[f] = seq_add(missing[f], 3);
    end
    core_cycles(5 * TICK_CYCLES + 300);

    // TIMEOUT 0 KEEPS A GAP OPEN
    phase("timeout 0 keeps a gap open");
    reg_write(TIMEOUT, 0);
    for (int f = 16; f < 20; f++)
      open_gap(f, 1, 3, missing[f]);
    core_cycles(12 * TICK_CYCLES);
    for (int f = 16; f < 20; f++)
      if (scoreboard.model.flows[f].pending.num() != 1)
        bench_fail($sformatf("timeout: flow %0d left its gap with TIMEOUT 0", f));
    reg_write(TIMEOUT, 2);
    core_cycles(3 * TICK_CYCLES + 200);

    // A FAR-AHEAD ARRIVAL EXPIRES THE GAP AT ONCE
    phase("a far-ahead arrival expires the gap at once");
    reg_write(TIMEOUT, 40);
    for (int f = 20; f < 24; f++) begin
      open_gap(f, 2, 4, missing[f]);
      send_seq(f, seq_add(missing[f], 3 + WINDOW), 16);
      tx_next[f] = seq_add(missing[f], 3);
    end
    core_cycles(200);
    for (int f = 20; f < 24; f++)
      if (scoreboard.model.flows[f].pending.num() != 0)
        bench_fail($sformatf("timeout: flow %0d still waits after a far-ahead arrival", f));

    // FIRST LINES AT FULL RATE WHILE GAPS EXPIRE
    // Late one-line segments leave nothing at egress, so the expiries below are judged by the strict bound.
    phase("first lines at full rate while gaps expire");
    reg_write(TIMEOUT, 2);
    sync_flows(40, 9);
    for (int f = 40; f < 44; f++)
      open_gap(f, 8, 1, missing[f]);
    for (int i = 0; i < 1600; i++)
      send_seq(48, seq_add(tx_next[48], -1 - (i % 64)), 16);
    wait_taken(0, 20000, "timeout full rate");
    core_cycles(300);
    for (int f = 40; f < 44; f++)
      if (scoreboard.model.flows[f].pending.num() != 0)
        bench_fail($sformatf("timeout full rate: flow %0d still waits behind a stream of first lines", f));
    for (int f = 44; f < 48; f++)
      open_gap(f, 8, 1, missing[f]);
    for (int i = 0; i < 1600; i++)
      send_in_order(48, 16);
    wait_taken(0, 20000, "timeout full rate");
    core_cycles(600);
    for (int f = 44; f < 48; f++)
      if (scoreboard.model.flows[f].pending.num() != 0)
        bench_fail($sformatf("timeout full rate: flow %0d still waits behind in-order one-line segments", f));

    // EXPIRIES WHILE OUT_READY IS LOW
    phase("expiries while out_ready is low");
    reg_write(TIMEOUT, 2);
    scoreboard.model.strict_expiry = 0;
    for (int f = 24; f < 32; f++)
      open_gap(f, draws.range(4, 1), 8, missing[f]);
    wait_taken(4, 40000, test_name);
    egress.set_mode(egress.STOPPED);
    core_cycles(4 * TICK_CYCLES);
    egress.set_mode(egress.ALWAYS);
    background = 0;
    drain("timeout");
    expect_at_least("timeout", "expiries", scoreboard.model.timeout_skips, 30);
    expect_at_least("timeout", "DROP_LATE", scoreboard.model.drop_late, 8);
    $display("rbm_tb: worst gap age at expiry %0d cycles", scoreboard.model.worst_expiry_age);
  endtask

  // SPILL
  // Builds waiting segments past the quota on many flows while out_ready is low, so the slice
  // evicts them, then fills the gaps so that they come back by prefetch.
  // A paced round sends each segment ahead only once evictions have made room for it, so that
  // it reaches its counts with evictions rather than quota drops.
  localparam int ROOM_WAIT = 4000;

  task automatic spill_round(int first_flow, int flow_count, int ahead, int max_lines, bit stop_egress, string what,
                             bit paced = 0);
    int missing[FLOWS];
    if (stop_egress)
      egress.set_mode(egress.STOPPED);
    for (int f = first_flow; f < first_flow + flow_count; f++) begin
      int count = draws.range(ahead, 1);
      missing[f] = tx_next[f];
      for (int k = 1; k <= count; k++) begin
        if (paced)
          wait_room(ROOM_WAIT, what);
        send_seq(f, seq_add(missing[f], k), random_length(0, max_lines));
      end
      tx_next[f] = seq_add(missing[f], count + 1);
    end
    wait_taken(0, 20000, what);
    core_cycles(400);
    for (int f = first_flow; f < first_flow + flow_count; f++) begin
      wait_taken(2, 20000, what);
      send_seq(f, missing[f], random_length(0, 4));
    end
    wait_taken(0, 20000, what);
    core_cycles(600);
    egress.set_mode(egress.ALWAYS);
    wait_delivered(40000, what);
    for (int f = first_flow; f < first_flow + flow_count; f++)
      resync(f, what);
  endtask

  // One segment waits at a time on flows 44 to 46, so every eviction and prefetch below is the only one.
  task automatic spill_directed();
    int flow = 44;
    int missing;
    longint mark;
    logic [31:0] evicts;
    logic [31:0] fails;
    logic [31:0] counter;
    logic [31:0] late;
    rbm_segment original;
    reg_write(QUOTA, 40);
    reg_write(PREFETCH, 0);

    // RELEASE DURING AN EVICTION, WRITE DATA AND RESPONSE HELD BACK
    phase("release during an eviction, write data and response held back");
    read_counter(EVICTS, evicts);
    read_counter(EVICT_FAILS, fails);
    missing = tx_next[flow];
    egress.set_mode(egress.STOPPED);
    axi.hold_w = 1;
    axi.hold_b = 1;
    mark = now_cycle();
    send_seq(flow, seq_add(missing, 1), 200);
    wait_write_address("spill release during eviction");
    send_seq(flow, missing, 16);
    core_cycles(20);
    egress.set_mode(egress.ALWAYS);
    wait_sent(flow, seq_add(missing, 1), mark, "spill release during eviction");
    stream(24, 12, 8, 0, 8);
    wait_taken(0, 20000, "spill release during eviction");
    axi.hold_w = 0;
    core_cycles(400);
    axi.hold_b = 0;
    tx_next[flow] = seq_add(missing, 2);
    wait_delivered(20000, "spill release during eviction");
    core_cycles(400);
    expect_delta(EVICTS, evicts, 0, "EVICTS", "spill release during eviction");
    expect_delta(EVICT_FAILS, fails, 0, "EVICT_FAILS", "spill release during eviction");
    expect_descs_free("spill release during eviction");

    // RELEASE BY A TIMEOUT DURING AN EVICTION
    phase("release by a timeout during an eviction");
    missing = tx_next[flow];
    axi.hold_b = 1;
    mark = now_cycle();
    send_seq(flow, seq_add(missing, 1), 120);
    wait_write_address("spill timeout during eviction");
    reg_write(TIMEOUT, 1);
    wait_sent(flow, seq_add(missing, 1), mark, "spill timeout during eviction");
    reg_write(TIMEOUT, 0);
    axi.hold_b = 0;
    tx_next[flow] = seq_add(missing, 2);
    wait_delivered(20000, "spill timeout during eviction");
    core_cycles(400);
    expect_delta(EVICTS, evicts, 0, "EVICTS", "spill timeout during eviction");
    expect_delta(EVICT_FAILS, fails, 0, "EVICT_FAILS", "spill timeout during eviction");

    // PREFETCH OF THE NEXT SEGMENT HELD AT THE READ PORT PAST THE TIMEOUT
    phase("prefetch of the next segment held at the read port past the timeout");
    read_counter(TIMEOUTS, counter);
    missing = tx_next[flow];
    send_seq(flow, seq_add(missing, 1), 100);
    send_seq(flow, seq_add(missing, 2), 16);
    wait_spill_state(flow, seq_add(missing, 1), SPILL_OUT, 200, "spill prefetch held");
    axi.hold_ar = 1;
    send_seq(flow, missing, 16);
    wait_read_address("spill prefetch held");
    reg_write(TIMEOUT, 1);
    core_cycles(4 * TICK_CYCLES + EXPIRY_MARGIN);
    axi.hold_ar = 0;
    tx_next[flow] = seq_add(missing, 3);
    wait_delivered(20000, "spill prefetch held");
    reg_write(TIMEOUT, 0);
    expect_delta(TIMEOUTS, counter, 0, "TIMEOUTS", "spill prefetch held");

    // IN-ORDER COPY OF A SEGMENT WHOSE PREFETCH IS IN FLIGHT
    phase("in-order copy of a segment whose prefetch is in flight");
    read_counter(DROP_LATE, late);
    read_counter(PREFETCHES, counter);
    missing = tx_next[flow];
    original = make_segment(flow, seq_add(missing, 1), 90);
    send(original);
    wait_spill_state(flow, seq_add(missing, 1), SPILL_OUT, 200, "spill copy during prefetch");
    axi.hold_r = 1;
    send_seq(flow, missing, 16);
    wait_read_address("spill copy during prefetch");
    core_cycles(200);
    send(copy_segment(original));
    core_cycles(300);
    axi.hold_r = 0;
    tx_next[flow] = seq_add(missing, 2);
    wait_delivered(20000, "spill copy during prefetch");
    expect_delta(DROP_LATE, late, 1, "DROP_LATE", "spill copy during prefetch");
    expect_delta(PREFETCHES, counter, 1, "PREFETCHES", "spill copy during prefetch");

    // HELD COPY OF A SEGMENT THAT IS BEING PREFETCHED EARLY
    phase("held copy of a segment that is being prefetched early");
    flow = 45;
    read_counter(DROP_LATE, late);
    missing = tx_next[flow];
    original = make_segment(flow, seq_add(missing, 1), 40);
    send(original);
    send_seq(flow, seq_add(missing, 2), 70);
    wait_spill_state(flow, seq_add(missing, 1), SPILL_OUT, 200, "spill held copy");
    wait_spill_state(flow, seq_add(missing, 2), SPILL_OUT, 200, "spill held copy");
    axi.hold_r = 1;
    reg_write(PREFETCH, 2);
    wait_read_address("spill held copy");
    send(copy_segment(original));
    core_cycles(300);
    axi.hold_r = 0;
    core_cycles(300);
    send_seq(flow, missing, 16);
    tx_next[flow] = seq_add(missing, 3);
    wait_delivered(20000, "spill held copy");
    reg_write(PREFETCH, 0);
    expect_delta(DROP_LATE, late, 1, "DROP_LATE", "spill held copy");

    // COPY OF AN EVICTED SEGMENT, ITSELF EVICTED
    phase("copy of an evicted segment, itself evicted");
    flow = 46;
    read_counter(DROP_LATE, late);
    missing = tx_next[flow];
    original = make_segment(flow, seq_add(missing, 2), 50);
    send(original);
    wait_spill_state(flow, seq_add(missing, 2), SPILL_OUT, 200, "spill evicted copy");
    send(copy_segment(original));
    core_cycles(1500);
    send_seq(flow, seq_add(missing, 1), 16);
    send_seq(flow, missing, 16);
    tx_next[flow] = seq_add(missing, 3);
    wait_delivered(20000, "spill evicted copy");
    core_cycles(200);
    expect_delta(DROP_LATE, late, 1, "DROP_LATE", "spill evicted copy");
    expect_descs_free("spill evicted copy");
    check_idle("spill directed");
  endtask

  task automatic test_spill();
    int missing;
    int flow;
    rbm_segment original;
    min_segments = 250;
    reg_write(QUOTA, 64);
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 2);
    egress.set_mode(egress.ALWAYS);
    sync_flows(0, 48);
    spill_directed();
    reg_write(QUOTA, 64);
    reg_write(PREFETCH, 2);

    // QUOTA REACHED WITH OUT_READY LOW
    phase("quota reached with out_ready low");
    spill_round(0, 12, 5, 24, 1, "spill quota");

    // RELEASE DURING AN EVICTION IN FLIGHT
    phase("release during an eviction in flight");
    egress.set_mode(egress.STOPPED);
    for (int f = 12; f < 24; f++)
      open_gap(f, draws.range(5, 2), 24, missing);
    wait_taken(0, 20000, "spill release during eviction");
    egress.set_mode(egress.ALWAYS);
    wait_evict_writes(scoreboard.model.total_evict_writes + 1, 20000, "spill release during eviction");
    flow = scoreboard.model.last_evicted.flow;
    send_seq(flow, scoreboard.model.expected_of(flow), 16);
    wait_taken(0, 20000, "spill release during eviction");
    core_cycles(50);
    for (int f = 12; f < 24; f++)
      if (f != flow)
        send_seq(f, scoreboard.model.expected_of(f), 16);
    wait_delivered(40000, "spill release during eviction");

    // A segment ahead that the quota refused is sent again by the next round.
    for (int f = 12; f < 24; f++)
      resync(f, "spill release during eviction");

    // PREFETCH DISTANCE 4, OUT_READY IN BURSTS
    phase("prefetch distance 4, out_ready in bursts");
    reg_write(PREFETCH, 4);
    spill_round(24, 12, 8, 16, 1, "spill distance 4");
    egress.burst_on = 20;
    egress.burst_off = 40;
    egress.set_mode(egress.BURSTS);

    // Paced, so that the run reaches its count of segments out with evictions rather than quota drops
    reg_write(PREFETCH, 0);
    spill_round(0, 16, 6, 12, 0, "spill distance 0", 1);

    // SEQUENCE WRAP WITH SEGMENTS IN EXTERNAL MEMORY
    phase("sequence wrap with segments in external memory");
    reg_write(PREFETCH, 2);
    flow = 100;
    tx_next[flow] = SEQ_MOD - 3;
    sync_flows(flow, 1);
    egress.set_mode(egress.STOPPED);
    open_gap(flow, 6, 24, missing);
    open_gap(41, 4, 32, missing);
    open_gap(42, 4, 32, missing);
    wait_taken(0, 20000, "spill wrap");
    core_cycles(800);

    // FAR-AHEAD ARRIVAL WITH SEGMENTS IN EXTERNAL MEMORY
    phase("far-ahead arrival with segments in external memory");
    send_seq(41, seq_add(scoreboard.model.expected_of(41), 300), 16);
    tx_next[41] = seq_add(scoreboard.model.expected_of(41), 301);

    // DUPLICATE OF A SEGMENT IN EXTERNAL MEMORY
    phase("duplicate of a segment in external memory");
    original = make_segment(43, seq_add(tx_next[43], 1), 600);
    send(original);
    open_gap(42, 2, 32, missing);
    wait_taken(0, 20000, "spill duplicate");
    core_cycles(1000);
    send(copy_segment(original));
    send_seq(43, tx_next[43], 16);
    tx_next[43] = seq_add(tx_next[43], 2);
    send_seq(flow, scoreboard.model.expected_of(flow), 16);
    send_seq(42, scoreboard.model.expected_of(42), 16);
    egress.set_mode(egress.ALWAYS);
    drain("spill");
    expect_at_least("spill", "EVICTS", scoreboard.model.evicts, 10);
    expect_at_least("spill", "PREFETCHES", scoreboard.model.prefetches, 10);
    expect_at_least("spill", "write responses after release", scoreboard.model.evicted_after_release, 1);
    $display("rbm_tb: spill %0d write bursts, %0d read bursts, %0d reads outstanding at most", axi.write_bursts, axi.read_bursts,
             axi.max_reads_outstanding);
  endtask

  // SPILL ERRORS
  task automatic read_errors_directed();
    int flow = 40;
    int missing;
    longint mark;
    logic [31:0] fails;
    logic [31:0] timeouts;
    logic [31:0] lost;
    reg_write(QUOTA, 40);
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);

    // READ ERROR ON THE PREFETCH OF THE NEXT SEGMENT
    phase("read error on the prefetch of the next segment");
    read_counter(PREFETCH_FAILS, fails);
    read_counter(TIMEOUTS, timeouts);
    read_counter(LOST, lost);
    missing = tx_next[flow];
    mark = now_cycle();
    send_seq(flow, seq_add(missing, 1), 80);
    wait_spill_state(flow, seq_add(missing, 1), SPILL_OUT, 200, "spill_errors next");
    axi.fail_reads = 1;
    send_seq(flow, missing, 16);
    wait_quiet(200, 20000, "spill_errors next");
    send_seq(flow, seq_add(missing, 2), 16);
    tx_next[flow] = seq_add(missing, 3);
    wait_delivered(20000, "spill_errors next");
    if (scoreboard.model.sent_since(flow, seq_add(missing, 1), mark))
      bench_fail($sformatf("spill_errors next: flow %0d seq %0d left after its prefetch failed", flow, seq_add(missing, 1)));
    expect_delta(PREFETCH_FAILS, fails, 1, "PREFETCH_FAILS", "spill_errors next");
    expect_delta(TIMEOUTS, timeouts, 0, "TIMEOUTS", "spill_errors next");
    expect_delta(LOST, lost, 1, "LOST", "spill_errors next");

    // READ ERROR ON A PREFETCH WITHIN THE DISTANCE, NOT NEXT
    phase("read error on a prefetch within the distance, not next");
    flow = 41;
    read_counter(PREFETCH_FAILS, fails);
    read_counter(TIMEOUTS, timeouts);
    missing = tx_next[flow];
    mark = now_cycle();
    reg_write(PREFETCH, 2);
    axi.fail_reads = 1;
    send_seq(flow, seq_add(missing, 2), 80);
    wait_quiet(1500, 20000, "spill_errors ahead");
    reg_write(TIMEOUT, 2);
    send_seq(flow, seq_add(missing, 3), 16);
    tx_next[flow] = seq_add(missing, 4);
    wait_delivered(20000, "spill_errors ahead");
    reg_write(TIMEOUT, 0);
    if (scoreboard.model.sent_since(flow, seq_add(missing, 2), mark))
      bench_fail($sformatf("spill_errors ahead: flow %0d seq %0d left after its prefetch failed", flow, seq_add(missing, 2)));
    expect_at_least("spill_errors ahead", "read errors drawn", axi.read_errors, 2);
    expect_delta(PREFETCH_FAILS, fails, 1, "PREFETCH_FAILS", "spill_errors ahead");
    expect_delta(TIMEOUTS, timeouts, 1, "TIMEOUTS", "spill_errors ahead");
    axi.fail_reads = 0;
  endtask

  // WRITE ERROR AFTER THE SEGMENT HAS LEFT
  // The write responses of an eviction are held until its segment, released
  // during the eviction, has left on egress. The first response carries an
  // error, and EVICT_FAILS still counts the eviction.
  task automatic write_error_after_send();
    int flow = 44;
    int missing;
    longint mark;
    logic [31:0] evicts;
    logic [31:0] fails;
    phase("write error after the segment has left");
    reg_write(QUOTA, 40);
    reg_write(PREFETCH, 0);
    wait_quiet(200, 20000, "spill_errors after send");
    expect_descs_free("spill_errors before the write error");
    read_counter(EVICTS, evicts);
    read_counter(EVICT_FAILS, fails);
    missing = tx_next[flow];
    axi.hold_b = 1;
    axi.fail_writes = 1;
    mark = now_cycle();
    send_seq(flow, seq_add(missing, 1), 200);
    wait_evict_writes(scoreboard.model.total_evict_writes + 1, 20000, "spill_errors after send");
    send_seq(flow, missing, 16);
    wait_sent(flow, seq_add(missing, 1), mark, "spill_errors after send");
    core_cycles(100);
    axi.hold_b = 0;
    tx_next[flow] = seq_add(missing, 2);
    wait_delivered(20000, "spill_errors after send");
    core_cycles(400);
    expect_delta(EVICTS, evicts, 0, "EVICTS", "spill_errors after send");
    expect_delta(EVICT_FAILS, fails, 1, "EVICT_FAILS", "spill_errors after send");
    expect_descs_free("spill_errors after send");
  endtask

  task automatic test_spill_errors();
    min_segments = 200;
    reg_write(QUOTA, 48);
    reg_write(TIMEOUT, 0);
    egress.set_mode(egress.ALWAYS);
    sync_flows(0, 32);
    sync_flows(40, 2);
    sync_flows(44, 1);
    read_errors_directed();
    write_error_after_send();
    reg_write(TIMEOUT, 0);

    // A short memory latency, short segments and paced rounds let evictions keep pace with the
    // waiting segments, so that the error phases below see many of them instead of quota drops.
    // PREFETCH 0 brings back only the next segment, so an evicted segment is not prefetched while
    // its gap is still open and then evicted again.
    reg_write(QUOTA, 96);
    reg_write(PREFETCH, 0);
    axi.latency_ns = 100.0;

    // WRITE ERRORS: SEGMENTS STAY ON CHIP
    phase("write errors: segments stay on chip");
    axi.write_error_percent = 30;
    spill_round(0, 12, 8, 8, 1, "spill_errors writes", 1);
    axi.write_error_percent = 0;

    // READ ERRORS: SEGMENTS ARE LOST AND SKIPPED
    phase("read errors: segments are lost and skipped");
    axi.read_error_percent = 30;
    spill_round(12, 12, 8, 8, 1, "spill_errors reads", 1);

    // BOTH
    phase("both");
    axi.write_error_percent = 15;
    axi.read_error_percent = 15;
    spill_round(0, 16, 8, 8, 1, "spill_errors both", 1);
    axi.write_error_percent = 0;
    axi.read_error_percent = 0;
    drain("spill_errors");
    expect_at_least("spill_errors", "EVICT_FAILS", scoreboard.model.evict_fails, 3);
    expect_at_least("spill_errors", "PREFETCH_FAILS", scoreboard.model.prefetch_fails, 3);
    expect_at_least("spill_errors", "LOST", scoreboard.model.lost, 3);
    $display("rbm_tb: spill_errors %0d failed evictions whose segment had left before the error response",
             scoreboard.model.fails_after_send);
    expect_at_least("spill_errors", "failed evictions of segments already sent", scoreboard.model.fails_after_send, 1);
  endtask

  // LINE RATE
  task automatic line_burst(int segments, int first_flow, int flow_count, int length, string what, real least = 0.98);
    real in_rate;
    real out_rate;
    wait_quiet(8, 4000, what);
    window_open();
    for (int i = 0; i < segments; i++)
      send_in_order(first_flow + (i % flow_count), length);
    wait_taken(0, 20000, test_name);
    in_rate = lines_per_cycle(scoreboard.in_lines - window_in_lines, now_cycle() - window_cycle);
    wait_quiet(8, 4000, what);
    out_rate = lines_per_cycle(scoreboard.out_lines - window_out_lines,
                               scoreboard.last_out_cycle - scoreboard.marked_out_cycle + 1);
    $display("rbm_tb: %s: %0.3f lines a cycle in, %0.3f out", what, in_rate, out_rate);
    if (in_rate < least || out_rate < least)
      bench_fail($sformatf("%s: %0.3f lines a cycle in and %0.3f out, below %0.2f", what, in_rate, out_rate, least));
  endtask

  task automatic test_line_rate();
    int missing;
    rbm_segment batch[$];
    min_segments = 3000;
    egress.set_mode(egress.ALWAYS);
    sync_flows(0, 16);

    // IN ORDER, BACK TO BACK
    phase("in order, back to back");
    line_burst(600, 0, 1, 16, "one-line segments, one flow");
    line_burst(600, 0, 8, 16, "one-line segments, eight flows");
    line_burst(400, 0, 8, 32, "two-line segments, eight flows");
    line_burst(300, 8, 3, 48, "three-line segments, three flows");
    line_burst(400, 0, 16, 7, "one-line partial segments, sixteen flows", 0.49);

    // RELEASED FROM HELD CHAINS
    phase("released from held chains");
    reg_write(TIMEOUT, 0);
    wait_quiet(8, 4000, "line rate chains");
    window_open();
    for (int block = 0; block < 10; block++) begin
      open_gap(1, HELD_CAP - 1, 1, missing);
      send_seq(1, missing, 16);
      open_gap(2, 7, 2, missing);
      send_seq(2, missing, 32);
    end
    wait_taken(0, 20000, test_name);
    begin
      real in_rate = lines_per_cycle(scoreboard.in_lines - window_in_lines, now_cycle() - window_cycle);
      real out_rate;
      wait_quiet(16, 8000, "line rate chains");
      out_rate = lines_per_cycle(scoreboard.out_lines - window_out_lines,
                                 scoreboard.last_out_cycle - scoreboard.marked_out_cycle + 1);
      $display("rbm_tb: held chains: %0.3f lines a cycle in, %0.3f out", in_rate, out_rate);
      if (in_rate < 0.475 || out_rate < 0.475)
        bench_fail($sformatf("line rate chains: %0.3f lines a cycle in and %0.3f out, below one every two cycles", in_rate, out_rate));
    end
    check_tracking(1, "line rate chains");
    check_tracking(2, "line rate chains");

    // OUT_READY LOW WHILE IN-ORDER SEGMENTS FILL THE BUFFER
    // Every segment is one page; ingress must go on until only the reserve is left.
    phase("out_ready low while in-order segments fill the buffer");
    wait_quiet(8, 4000, "line rate fill");
    egress.set_mode(egress.STOPPED);
    begin
      longint first_line;
      longint start;
      int stalled;
      int pages_taken;
      first_line = scoreboard.in_lines;
      start = now_cycle();
      stalled = 0;
      for (int i = 0; i < 260; i++)
        send_in_order(16 + (i % 32), 64);
      while (now_cycle() - start < 1500) begin
        pages_taken = int'((scoreboard.in_lines - first_line + 3) / 4);
        @(posedge core_clk);
        if (in_valid && !in_ready)
          stalled++;
        else
          stalled = 0;
        if (stalled == 8 && pages_taken < rbm_pkg::PAGES - PREFETCH_RESERVE - 2)
          bench_fail($sformatf("line rate fill: in_ready low for 8 cycles with %0d pages free and no prefetch",
                               rbm_pkg::PAGES - pages_taken));
      end
      if ((scoreboard.in_lines - first_line) / 4 < rbm_pkg::PAGES - PREFETCH_RESERVE - 2)
        bench_fail($sformatf("line rate fill: only %0d lines taken with out_ready low", scoreboard.in_lines - first_line));
      $display("rbm_tb: line rate fill: %0d lines taken with out_ready low", scoreboard.in_lines - first_line);
    end
    egress.set_mode(egress.ALWAYS);
    wait_delivered(20000, "line rate fill");

    // EVERY PAGE REUSED WITH COMPLEMENTARY DATA
    phase("every page reused with complementary data");
    for (int i = 0; i < 320; i++) begin
      rbm_segment seg = make_segment(5 + (i % 4), tx_next[5 + (i % 4)], 64);
      tx_next[5 + (i % 4)] = seq_add(tx_next[5 + (i % 4)], 1);
      batch.push_back(seg);
      send(seg);
    end
    for (int i = 0; i < 320; i++) begin
      rbm_segment seg = make_segment(5 + (i % 4), tx_next[5 + (i % 4)], 64);
      tx_next[5 + (i % 4)] = seq_add(tx_next[5 + (i % 4)], 1);
      foreach (seg.data[b])
        seg.data[b] = ~batch[i].data[b];
      send(seg);
    end
    drain("line_rate");
  endtask

  // RESETS
  // Traffic that keeps every FIFO busy: in-order frames, waiting segments past the quota, evictions and prefetches.
  task automatic busy_traffic(int first_flow, int flow_count);
    int missing;
    egress.burst_on = 40;
    egress.burst_off = 20;
    egress.set_mode(egress.BURSTS);
    for (int f = first_flow; f < first_flow + flow_count; f++)
      open_gap(f, draws.range(4, 2), 24, missing);
  endtask

  // Queues at once: waiting for room in the source would starve behind the background stream.
  task automatic fill_gaps(int first_flow, int flow_count);
    for (int f = first_flow; f < first_flow + flow_count; f++)
      if (scoreboard.model.synced_of(f) && scoreboard.model.waiting_of(f) > 0 && scoreboard.model.flow_settled(f))
        send_seq(f, scoreboard.model.expected_of(f), 16);
  endtask

  task automatic wait_busy(string what);
    longint start = now_cycle();
    while (!(axi.outstanding() > 0 && ingress.line > 0 && scoreboard.model.frame_open)) begin
      core_cycles(1);
      if (now_cycle() - start > 30000) begin
        bench_fail($sformatf("%s: AXI, ingress and egress never busy together", what));
        return;
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit error;
    bit abandoned;
    min_segments = 200;
    reg_write(QUOTA, 48);
    reg_write(TIMEOUT, 8);
    sync_flows(0, 24);
    background = 1;
    fork
      while (background)
        stream(1, 16, 8, 0, 24, background_draws);
    join_none
    for (int round = 0; round < 2; round++) begin
      longint lines_before;
      busy_traffic(0, 12);
      wait_evict_writes(scoreboard.model.total_evict_writes + 8, 20000, "reset_core");
      fill_gaps(0, 6);
      wait_busy("reset_core");

      // RESET IN MID-TRAFFIC, AN APB ACCESS WAITING ACROSS IT
      phase("reset in mid-traffic, an apb access waiting across it");
      // The first round holds the source back over the reset, so the counters can be read at 0;
      // the second offers a line in the first cycle after it.
      #(core_period_ns * draws.range(90, 10) / 100.0);
      core_rst_n = 0;
      ingress.paused = (round == 0);
      fork
        begin
          core_cycles(2);
          if (round == 0) begin
            apb.access(0, QUOTA, '0, 4'h0, value, error, abandoned);
            if (abandoned || error || value !== 32'd128)
              bench_fail($sformatf("reset_core: QUOTA read across the reset gives %08h (error %0d), expected the reset value 128",
                                   value, error));
          end else begin
            apb.access(1, TIMEOUT, 32'h123, 4'hf, value, error, abandoned);
            if (abandoned || error)
              bench_fail("reset_core: TIMEOUT write across the reset did not complete");
          end
        end
      join_none
      core_cycles(6);
      lines_before = scoreboard.in_lines;
      registers_reset();
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1;
      wait_init("reset_core");
      // Old AXI transactions may still be outstanding, but no descriptor is in use after initialization.
      if (round == 0) begin
        reg_expect(PAGES, 32'h0000_0100, 32'h01ff_01ff, "reset_core after initialization: PAGES");
        reg_expect(DESCS, 32'h0, 32'h1ff, "reset_core after initialization: DESCS");
      end
      if (round == 1) begin
        reg_expect(TIMEOUT, 32'h123, 32'hfff, "reset_core: TIMEOUT written during the reset");
        scoreboard.model.set_timeout(32'h123, now_cycle(), now_cycle());
        shadow_timeout = 32'h123;
      end
      if (round == 0) begin
        check_counters("reset_core after the reset");
        ingress.paused = 0;
      end
      configure(48, 8, 1);
      sync_flows(0, 12);
      if (scoreboard.in_lines - lines_before > 8)
        $display("rbm_tb: reset_core: %0d lines taken since the reset", scoreboard.in_lines - lines_before);
      busy_traffic(0, 12);
      core_cycles(3000);
      fill_gaps(0, 12);
      core_cycles(2000);
    end
    background = 0;
    drain("reset_core");
  endtask

  // An evicted segment is lost in a mem reset of a few cycles, and a new eviction of another flow
  // follows at once; no read of the old descriptor may follow, and the lost sequence is skipped.
  task automatic short_mem_reset();
    int flow = 100;
    int other = 101;
    int missing;
    int other_missing;
    longint mark;
    logic [31:0] lost;
    logic [31:0] cancels;
    logic [31:0] status;
    int polls;
    reg_write(QUOTA, 40);
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    sync_flows(flow, 2);

    phase("an evicted segment lost in a short mem reset");
    missing = tx_next[flow];
    mark = now_cycle();
    send_seq(flow, seq_add(missing, 1), 48);
    wait_spill_state(flow, seq_add(missing, 1), SPILL_OUT, 300, "reset_mem short");
    read_counter(LOST, lost);
    read_counter(CANCELS, cancels);
    @(posedge mem_clk);
    #0.2;
    mem_rst_n = 0;
    scoreboard.model.mem_reset();
    mem_cycles(4);
    #0.1;
    mem_rst_n = 1;
    reg_write(PREFETCH, 2);
    other_missing = tx_next[other];
    send_seq(other, seq_add(other_missing, 1), 48);
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[1] && polls < 100);
    scoreboard.model.mem_state = MEM_UP;
    wait_spill_state(other, seq_add(other_missing, 1), SPILL_OUT, 0, "reset_mem short");
    core_cycles(1500);
    send_seq(other, other_missing, 16);
    tx_next[other] = seq_add(other_missing, 2);
    send_seq(flow, missing, 16);
    wait_quiet(100, 20000, "reset_mem short");
    reg_write(TIMEOUT, 1);
    send_seq(flow, seq_add(missing, 2), 16);
    tx_next[flow] = seq_add(missing, 3);
    wait_delivered(20000, "reset_mem short");
    if (scoreboard.model.sent_since(flow, seq_add(missing, 1), mark))
      bench_fail($sformatf("reset_mem short: flow %0d seq %0d left after the mem reset lost it", flow, seq_add(missing, 1)));
    expect_delta(LOST, lost, 1, "LOST", "reset_mem short");
    expect_delta(CANCELS, cancels, 0, "CANCELS", "reset_mem short");
    expect_descs_free("reset_mem short");
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 2);
  endtask

  task automatic test_reset_mem();
    logic [31:0] status;
    int polls;
    min_segments = 200;
    short_mem_reset();
    reg_write(QUOTA, 48);
    reg_write(TIMEOUT, 0);
    sync_flows(0, 24);
    background = 1;
    fork
      while (background)
        stream(1, 16, 8, 0, 24, background_draws);
    join_none
    for (int round = 0; round < 2; round++) begin
      busy_traffic(0, 12);
      wait_evict_writes(scoreboard.model.total_evict_writes + 8, 20000, "reset_mem");
      fill_gaps(0, 8);
      begin
        longint start = now_cycle();
        while (axi.reads.size() == 0 && now_cycle() - start < 20000)
          core_cycles(1);
        if (axi.reads.size() == 0)
          bench_fail("reset_mem: no prefetch in flight to cancel");
      end

      // RESET WITH EVICTIONS AND PREFETCHES IN FLIGHT
      phase("reset with evictions and prefetches in flight");
      #(draws.range(1200, 100) / 1000.0);
      mem_rst_n = 0;
      scoreboard.model.mem_reset();
      polls = 0;
      do begin
        reg_read(STATUS, status);
        polls++;
      end while (!status[1] && polls < 20);
      if (!status[1])
        bench_fail("reset_mem: STATUS.mem_in_reset stays 0 during a mem reset");
      mem_cycles(10);
      @(posedge mem_clk);
      #0.1;
      mem_rst_n = 1;
      polls = 0;
      do begin
        reg_read(STATUS, status);
        polls++;
      end while (status[1] && polls < 100);
      if (status[1])
        bench_fail("reset_mem: STATUS.mem_in_reset stays 1 after the mem reset");
      core_cycles(20);
      scoreboard.model.mem_state = MEM_UP;
      phase("mem domain back up");
      fill_gaps(0, 12);
      phase("gaps filled");
      core_cycles(3000);
    end
    background = 0;
    drain("reset_mem");
    expect_at_least("reset_mem", "evict writes", scoreboard.model.total_evict_writes, 20);
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    bit error;
    bit abandoned;
    min_segments = 150;
    reg_write(TIMEOUT, 8);
    reg_write(PREFETCH, 3);
    sync_flows(0, 24);
    background = 1;
    fork
      while (background)
        stream(1, 0, 16, 0, 16, background_draws);
    join_none
    egress.set_mode(egress.RANDOM, 80);
    for (int round = 0; round < 3; round++) begin
      longint in_before;
      longint out_before;
      core_cycles(500);

      // RESET WITH AN ACCESS IN FLIGHT
      phase("reset with an access in flight");
      fork
        if (round == 0)
          apb.access(1, QUOTA, 32'd100, 4'hf, value, error, abandoned);
        else if (round == 1)
          apb.access(0, ID, '0, 4'h0, value, error, abandoned);
      join_none
      repeat (2) @(posedge apb_clk);
      #2;
      apb_rst_n = 0;
      in_before = scoreboard.in_lines;
      out_before = scoreboard.out_lines;
      repeat (5) @(posedge apb_clk);
      #1;
      apb_rst_n = 1;

      // AN ACCESS IN THE FIRST CYCLE AFTER THE RESET
      phase("an access in the first cycle after the reset");
      while (apb.busy)
        #0.5;
      if (round == 0) begin
        apb.access(0, QUOTA, '0, 4'h0, value, error, abandoned);
        if (abandoned || error || (value !== 32'd100 && value !== 32'd128))
          bench_fail($sformatf("reset_apb: QUOTA reads %08h after a write abandoned by the reset", value));
        shadow_quota = value;
        scoreboard.model.quota = int'(value);
      end else if (round == 1) begin
        apb.access(1, PREFETCH, 32'd5, 4'hf, value, error, abandoned);
        if (abandoned || error)
          bench_fail("reset_apb: write in the first cycle after the reset did not complete");
        reg_expect(PREFETCH, 32'd5, 32'h7, "reset_apb: PREFETCH");
      end else begin
        apb.access(0, ID, '0, 4'h0, value, error, abandoned);
        if (abandoned || error || value !== 32'h5242_4D01)
          bench_fail($sformatf("reset_apb: ID reads %08h in the first cycle after the reset", value));
      end
      reg_expect(TIMEOUT, 32'd8, 32'hfff, "reset_apb: TIMEOUT kept across the reset");
      if (scoreboard.in_lines == in_before && scoreboard.out_lines == out_before)
        bench_fail("reset_apb: traffic stopped during the apb reset");
    end
    background = 0;
    drain("reset_apb");
  endtask

  // APB
  task automatic test_apb();
    logic [31:0] value;
    bit error;
    bit abandoned;
    int missing;
    logic [11:0] unmapped[] = '{12'h028, 12'h02C, 12'h03C, 12'h070, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only[] = '{ID, STATUS, PAGES, DESCS};
    logic [11:0] misaligned[] = '{12'h001, 12'h003, 12'h009, 12'h00E, 12'h042};
    min_segments = 100;

    // IDENTITY AND ADDRESS DECODE
    phase("identity and address decode");
    reg_expect(ID, 32'h5242_4D01, '1, "ID");
    foreach (misaligned[i]) begin
      apb.access(0, misaligned[i], '0, 4'h0, value, error, abandoned);
      if (!error || value !== 32'h0)
        bench_fail($sformatf("apb: read at byte address %03h gives %08h with pslverr %0d, expected 0 with pslverr", misaligned[i],
                             value, error));
    end
    apb.access(1, 12'h009, 32'd40, 4'hf, value, error, abandoned);
    if (!error || value !== 32'h0)
      bench_fail($sformatf("apb: write at byte address 009 gives %08h with pslverr %0d, expected 0 with pslverr", value, error));
    reg_expect(QUOTA, 32'd128, '1, "QUOTA after a write at byte address 009");
    reg_expect(STATUS, 32'h1, '1, "STATUS");
    reg_expect(PAGES, 32'h0000_0100, '1, "PAGES");
    reg_expect(DESCS, 32'h0, '1, "DESCS");
    foreach (unmapped[i]) begin
      apb.access(0, unmapped[i], '0, 4'h0, value, error, abandoned);
      if (!error)
        bench_fail($sformatf("apb: read of unmapped %03h without pslverr", unmapped[i]));
      apb.access(1, unmapped[i], '1, 4'hf, value, error, abandoned);
      if (!error)
        bench_fail($sformatf("apb: write of unmapped %03h without pslverr", unmapped[i]));
    end
    foreach (read_only[i]) begin
      logic [31:0] original_value;
      reg_read(read_only[i], original_value);
      apb.access(1, read_only[i], ~original_value, 4'hf, value, error, abandoned);
      if (!error)
        bench_fail($sformatf("apb: write of read-only %03h without pslverr", read_only[i]));
      reg_expect(read_only[i], original_value, '1, "read-only register after a refused write");
    end

    // FIELDS, STROBES, SATURATION
    phase("fields, strobes, saturation");
    reg_write(CTRL, 32'hffff_fffe);
    reg_expect(CTRL, 32'h0, '1, "CTRL after writing zero to bit 0");
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, '1, "CTRL");
    reg_write(CTRL, 32'h0, 4'h0);
    reg_expect(CTRL, 32'h1, '1, "CTRL after a write with no strobe");
    reg_write(QUOTA, 32'hff);
    reg_expect(QUOTA, 32'd192, '1, "QUOTA after writing 255");
    reg_write(QUOTA, 32'd193);
    reg_expect(QUOTA, 32'd192, '1, "QUOTA after writing 193");
    reg_write(QUOTA, 32'd50);
    reg_expect(QUOTA, 32'd50, '1, "QUOTA");
    reg_write(QUOTA, 32'h0000_ff00, 4'h2);
    reg_expect(QUOTA, 32'd50, '1, "QUOTA after writing byte 1 only");
    reg_write(QUOTA, 32'h0000_0021, 4'h1);
    reg_expect(QUOTA, 32'h21, '1, "QUOTA after writing byte 0 only");
    reg_write(TIMEOUT, 32'hffff_ffff);
    reg_expect(TIMEOUT, 32'hfff, '1, "TIMEOUT after writing all ones");
    reg_write(TIMEOUT, 32'h0000_0a05, 4'h1);
    reg_expect(TIMEOUT, 32'hf05, '1, "TIMEOUT after writing byte 0 only");
    reg_write(TIMEOUT, 32'd64);
    reg_write(PREFETCH, 32'hffff_ffff);
    reg_expect(PREFETCH, 32'h7, '1, "PREFETCH after writing all ones");
    reg_write(PREFETCH, 32'd2);
    reg_write(CTRL, 32'h0);
    reg_write(SPILL_BASE_LO, 32'hffff_ffff);
    reg_expect(SPILL_BASE_LO, 32'hfff8_0000, '1, "SPILL_BASE_LO after writing all ones");
    reg_write(SPILL_BASE_HI, 32'hffff_ffff);
    reg_expect(SPILL_BASE_HI, 32'hff, '1, "SPILL_BASE_HI after writing all ones");
    reg_write(SPILL_BASE_LO, 32'h1234_5678, 4'h8);
    reg_expect(SPILL_BASE_LO, 32'h12f8_0000, '1, "SPILL_BASE_LO after writing byte 3 only");
    configure(128, 0, 1);

    // PAGES WITH SEGMENTS WAITING
    phase("pages with segments waiting");
    sync_flows(0, 8);
    for (int f = 0; f < 4; f++)
      open_gap(f, 3, 4, missing);
    send_seq(5, seq_add(tx_next[5], -2), 16);
    send_seq(5, tx_next[5], 16);
    send(copy_segment(make_segment(6, seq_add(tx_next[6], 1), 16)));
    begin
      rbm_segment seg = make_segment(6, seq_add(tx_next[6], 1), 16);
      send(seg);
      send(copy_segment(seg));
    end
    tx_next[5] = seq_add(tx_next[5], 1);
    wait_quiet(32, 4000, "apb pages");
    begin
      int low;
      int high;
      logic [31:0] pages;
      scoreboard.model.chip_pages(low, high);
      reg_read(PAGES, pages);
      if (pages[24:16] < low || pages[24:16] > high || pages[8:0] != 256 - pages[24:16])
        bench_fail($sformatf("apb: PAGES with segments waiting reads %08h, expected %0d to %0d pages held and the rest free",
                             pages, low, high));
    end
    check_counters("apb with segments waiting", 0);
    reg_write(TIMEOUT, 1);
    wait_delivered(20000, "apb");
    core_cycles(100);
    check_counters("apb when idle");

    // CLEARING WRITES
    phase("clearing writes");
    reg_write(DROP_LATE, 32'h1234, 4'h0);
    reg_expect(DROP_LATE, 32'h0, '1, "DROP_LATE after a clearing write with no strobe");
    reg_write(IN_SEGMENTS, 32'hffff_ffff);
    reg_expect(IN_SEGMENTS, 32'h0, '1, "IN_SEGMENTS after a clearing write");
    for (logic [11:0] address = IN_SEGMENTS; address <= CANCELS; address += 4)
      reg_write(address, 32'h0);
    stream(120, 8, 24, 0, 16);
    send_seq(9, seq_add(tx_next[9], -1), 16);
    drain("apb");
  endtask
