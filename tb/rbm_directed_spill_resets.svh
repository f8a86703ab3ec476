  // EVICTION DESCRIPTORS SEEN AT THE PORT
  // The descriptor of each eviction, from the address of its first write burst.
  int unsigned first_page_desc [$];

  always @(posedge mem_clk)
    if (active && mem_rst_n && axi_awvalid && axi_awready && axi_awaddr[10:6] == '0)
      first_page_desc.push_back(axi_awaddr[18:11]);

  task automatic evict_seen(input int flow, input int seq, input int length, inout int evicts, output int desc);
    int seen = first_page_desc.size();
    evict_one(flow, seq, length, evicts);
    desc = (first_page_desc.size() > seen) ? first_page_desc[seen] : 0;
  endtask

  // TAIL JOIN BEHIND A DISTANT HEAD
  // A segment that joins an evicted list at its tail is linked behind the tail
  // that the head descriptor names. Flow 30 gets new heads until the head's
  // descriptor is the tail's with bit 2 set, and two segments then join behind
  // the tail. The document leaves the order of descriptors open, so the loop
  // reads each one from the write address and stops after twelve tries.
  task automatic tail_join_far_head();
    logic [31:0] counts [COUNTERS];
    int flow = 30;
    int evicts = 0;
    int tail_desc;
    int head_desc;
    int head_seq = 140;
    bit reached = 0;
    string note = "";

    reg_write(QUOTA, 64);
    send_segment(flow, 100, 16);
    expect_release(flow, 100, 16);
    evict_seen(flow, 141, 30, evicts, tail_desc);
    for (int k = 0; k < 12 && !reached; k++) begin
      evict_seen(flow, head_seq, 20 + k, evicts, head_desc);
      reached = tail_desc[2] == 1'b0 && head_desc == (tail_desc | 4);
      if (!reached)
        head_seq--;
    end
    if (!reached)
      note = ", which differ in more than bit 2";
    $display("rbm_directed: tail join behind head descriptor %0d and tail descriptor %0d%s", head_desc, tail_desc, note);
    evict_one(flow, 143, 50, evicts);
    evict_one(flow, 146, 19, evicts);
    reg_write(QUOTA, 128);

    for (int seq = 101; seq <= 146; seq++) begin
      int length = (seq == 141) ? 30 : (seq == 143) ? 50 : (seq == 146) ? 19 : (seq >= head_seq && seq <= 140) ? 20 + 140 - seq : 24;
      expect_release(flow, seq, length);
      if (seq < head_seq || seq inside {142, 144, 145})
        send_segment(flow, seq, length);
    end
    drain();
    counts = '{default: 0};
    counts[0] = 1 + 46;
    counts[1] = 1 + 46;
    counts[7] = evicts;
    counts[9] = evicts;
    check_counters(counts);
    check_idle();
    clear_counters();
  endtask

  // RESET AROUND AN ARRIVAL
  // The one-line segment is offered RESET_LEAD cycles from now, and mem_rst_n
  // asserts offset cycles after that, for six mem_clk cycles. A second
  // one-line segment of the flow may follow the first after some cycles.
  localparam int RESET_LEAD = 12;

  task automatic reset_around(input int offset, input int flow, input int seq, input int later_seq = -1,
                              input int later_delay = 0);
    fork
      begin
        repeat (RESET_LEAD + offset)
          @(posedge core_clk);
        #0.1;
        mem_rst_n <= 0;
        repeat (6)
          @(posedge mem_clk);
        #0.1;
        mem_rst_n <= 1;
      end
      begin
        repeat (RESET_LEAD)
          @(posedge core_clk);
        #(DRIVE_DELAY);
        send_segment(flow, seq, 16);
        if (later_seq >= 0) begin
          repeat (later_delay)
            @(posedge core_clk);
          #(DRIVE_DELAY);
          send_segment(flow, later_seq, 16);
        end
      end
    join
  endtask

  // Waits until every expected segment of the flow before seq has left.
  task automatic wait_release_of(input int flow, input int seq);
    int waited = 0;
    while (expected[flow].size() != 0 && expected[flow][0].seq != seq % SEQ_MOD && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 20000)
      fail($sformatf("flow %0d: the segments before sequence %0d never left", flow, seq));
  endtask

  // A sweep must see each of the outcomes named, so that its resets fall on
  // both sides of the window.
  function automatic void expect_outcomes(string sweep, string outcomes, string letters);
    for (int k = 0; k < letters.len(); k++) begin
      bit seen = 0;
      for (int i = 0; i < outcomes.len(); i++)
        if (outcomes[i] == letters[k])
          seen = 1;
      if (!seen)
        fail($sformatf("%s: no round ends with %s, the resets miss the window", sweep, letters.substr(k, k)));
    end
  endfunction

  // COUNTER CHANGES OF A ROUND
  logic [31:0] counts_before [COUNTERS];

  task automatic read_changes(output int change [COUNTERS]);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(12'(IN_SEGMENTS + 4 * i), value);
      change[i] = int'(value - counts_before[i]);
      counts_before[i] = value;
    end
  endtask

  function automatic void check_change(string round, int change [COUNTERS], int index, int expected);
    if (change[index] != expected)
      fail($sformatf("%s: %s counted %0d, expected %0d", round, COUNTER_NAMES[index], change[index], expected));
  endfunction

  function automatic void check_sum(string round, int change [COUNTERS]);
    if (change[0] != change[1] + change[2] + change[3] + change[4] + change[6])
      fail($sformatf("%s: %0d segments in against %0d out, %0d DROP_LATE, %0d DROP_QUOTA, %0d DROP_WINDOW and %0d LOST", round,
                     change[0], change[1], change[2], change[3], change[4], change[6]));
  endfunction

  // SEGMENTS THAT A MEM RESET MAY LOSE
  // A frame that starts past such a segment takes it out of the expectation,
  // half a cycle before the transfer, and must then carry out_gap.
  bit maybe_lost [int];          // by flow x SEQ_MOD + sequence
  int filler_seq = 100;
  int skipped_lost;

  always @(negedge core_clk)
    if (active && core_rst_n && out_valid && out_start) begin
      int flow;
      flow = out_flow;
      while (expected[flow].size() > 1 && offset[flow] == 0 && maybe_lost.exists(flow * SEQ_MOD + expected[flow][0].seq)
             && out_data[7:0] !== seg_byte(flow, expected[flow][0].seq, 0)) begin
        maybe_lost.delete(flow * SEQ_MOD + expected[flow][0].seq);
        void'(expected[flow].pop_front());
        expected[flow][0].gap = 1;
        skipped_lost++;
      end
    end

  // MEM RESET AGAINST THE DROP OF AN EVICTED DUPLICATE
  // The flow keeps base + 2 and base + 4 in external memory and a second copy
  // of base + 4 on chip. Once base + 2 is back, the arrival of base + 3
  // releases the held copy and drops the evicted one, and mem_rst_n asserts
  // around it. The evicted copy counts once, in DROP_LATE or in LOST.
  task automatic discard_round(input int flow, input int base, input int offset, inout string outcomes);
    int change [COUNTERS];
    string round = $sformatf("flow %0d, reset at %0d", flow, offset);
    int evicts = counts_before[7];

    reg_write(QUOTA, 64);
    send_segment(flow, base, 16);
    expect_release(flow, base, 16);
    evict_one(flow, base + 2, 40, evicts);
    evict_one(flow, base + 4, 50, evicts);
    reg_write(QUOTA, 128);
    send_segment(flow, base + 4, 50);
    expect_release(flow, base + 1, 20);
    expect_release(flow, base + 2, 40);
    send_segment(flow, base + 1, 20);
    wait_counter(PREFETCHES, counts_before[9] + 1, "PREFETCHES before the drop");
    expect_release(flow, base + 3, 16);
    expect_release(flow, base + 4, 50);
    reset_around(offset, flow, base + 3);
    wait_mem_up();
    drain();

    read_changes(change);
    check_sum(round, change);
    check_change(round, change, 0, 6);
    check_change(round, change, 1, 5);
    if (change[2] + change[6] != 1)
      fail($sformatf("%s: the evicted copy counted %0d times in DROP_LATE and %0d times in LOST", round, change[2], change[6]));
    for (int i = 3; i < COUNTERS; i++)
      if (i != 6)
        check_change(round, change, i, i == 7 ? 2 : i == 9 ? 1 : 0);
    check_idle();
    outcomes = {outcomes, change[2] + change[6] != 1 ? "x" : change[2] != 0 ? "d" : "l"};
  endtask

  task automatic discard_sweep(input int flow, input int base);
    string outcomes = "";
    for (int offset = -4; offset <= 12; offset++)
      discard_round(flow, base + 5 * (offset + 4), offset, outcomes);
    $display("rbm_directed: flow %0d, evicted copy dropped (d), lost (l) or miscounted (x) for resets from -4 on: %s", flow,
             outcomes);
    expect_outcomes($sformatf("flow %0d", flow), outcomes, "ld");
  endtask

  // The sweep passes flow 1 a few cycles after a mem reset, and flow 120 much later.
  localparam int DISCARD_FLOWS [2] = '{1, 120};

  task automatic test_discard_reset();
    set_base();
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    stall_percent = 0;
    counts_before = '{default: 0};
    foreach (DISCARD_FLOWS[i])
      discard_sweep(DISCARD_FLOWS[i], 1000 + 2000 * i);
  endtask

  // MEM RESET AGAINST THE END OF A PREFETCH
  // The flow keeps base + 2 and base + 5 in external memory and base + 3 on
  // chip. The arrival of base + 1 starts the prefetch of base + 2, and
  // mem_rst_n asserts around it. base + 2 is then released in turn, or lost
  // and skipped. base + 5 is always lost.
  task automatic prefetch_round(input int flow, input int base, input int offset, inout string outcomes);
    int change [COUNTERS];
    string round = $sformatf("flow %0d, reset at %0d", flow, offset);
    int evicts = counts_before[7];
    int skipped;
    bit lost;

    reg_write(TIMEOUT, 0);
    reg_write(QUOTA, 64);
    send_segment(flow, base, 16);
    expect_release(flow, base, 16);
    evict_one(flow, base + 2, 100, evicts);
    evict_one(flow, base + 5, 30, evicts);
    reg_write(QUOTA, 128);
    send_segment(flow, base + 3, 24);
    expect_release(flow, base + 1, 16);
    expect_release(flow, base + 2, 100);
    expect_release(flow, base + 3, 24);
    expect_release(flow, base + 4, 16);
    maybe_lost[flow * SEQ_MOD + base + 2] = 1;
    skipped = skipped_lost;
    reset_around(offset, flow, base + 1);
    wait_mem_up();
    reg_write(TIMEOUT, 1);
    send_segment(flow, base + 4, 16);
    drain();
    maybe_lost.delete();
    lost = skipped_lost != skipped;

    read_changes(change);
    check_sum(round, change);
    check_change(round, change, 0, 6);
    check_change(round, change, 1, lost ? 4 : 5);
    check_change(round, change, 6, lost ? 2 : 1);
    check_change(round, change, 7, 2);
    check_change(round, change, 9, !lost);
    foreach (change[i])
      if (i inside {2, 3, 4, 8, 10})
        check_change(round, change, i, 0);
    if (change[11] > lost)
      fail($sformatf("%s: CANCELS %0d with base + 2 released", round, change[11]));

    // A base + 2 lost without a cancel leaves a gap that expires, even when it was next to release. The RBM
    // slice interface (External memory) has a cancelled next segment skipped at once, but the slice lets its
    // gap expire instead when the sweep after the reset reaches the flow first, so after a cancel this check
    // still takes TIMEOUTS of 0 or 1.
    if (lost && change[11] == 0)
      check_change(round, change, 5, 1);
    else if (change[5] > lost)
      fail($sformatf("%s: TIMEOUTS %0d with base + 2 %s", round, change[5], lost ? "cancelled" : "released"));
    check_idle();
    outcomes = {outcomes, change[0] != change[1] + change[6] || change[6] != 1 + lost ? "x" : !lost ? "r" : change[11] != 0 ? "c" : "l"};
  endtask

  // As above, with a walk of the held list during the end of the prefetch.
  // The flow keeps base + 3 in external memory and base + 4 to base + 17 and
  // base + 30 on chip. The arrival of base + 1 starts the prefetch of base + 3,
  // and base + 25 then walks the held list while the prefetch ends, which
  // holds back its report while the sweep after a mem reset goes on. base + 2
  // arrives after the reset, so a lost base + 3 was not next to release and
  // leaves a gap that expires.
  localparam int WALK_DELAY = 14;

  task automatic prefetch_walk_round(input int flow, input int base, input int offset, inout string outcomes);
    int change [COUNTERS];
    string round = $sformatf("flow %0d with a walk, reset at %0d", flow, offset);
    int evicts = counts_before[7];
    int skipped;
    bit lost;

    reg_write(TIMEOUT, 0);
    reg_write(QUOTA, 64);
    send_segment(flow, base, 16);
    expect_release(flow, base, 16);
    evict_one(flow, base + 3, 100, evicts);
    reg_write(QUOTA, 128);
    for (int seq = base + 4; seq <= base + 17; seq++)
      send_segment(flow, seq, 16);
    send_segment(flow, base + 30, 16);
    for (int seq = base + 1; seq <= base + 30; seq++)
      expect_release(flow, seq, seq == base + 3 ? 100 : 16);
    maybe_lost[flow * SEQ_MOD + base + 3] = 1;
    skipped = skipped_lost;
    reset_around(offset, flow, base + 1, base + 25, WALK_DELAY);
    wait_mem_up();
    send_segment(flow, base + 2, 16);

    // A lost base + 3 expires, and the gap at base + 18 cannot expire within
    // 256 cycles, so its arrivals come first.
    reg_write(TIMEOUT, 2);
    wait_release_of(flow, base + 18);
    for (int seq = base + 18; seq <= base + 29; seq++)
      if (seq != base + 25)
        send_segment(flow, seq, 16);
    drain();
    maybe_lost.delete();
    lost = skipped_lost != skipped;

    read_changes(change);
    check_sum(round, change);
    check_change(round, change, 0, 31);
    check_change(round, change, 1, lost ? 30 : 31);
    check_change(round, change, 6, lost);
    check_change(round, change, 7, 1);
    check_change(round, change, 9, !lost);
    foreach (change[i])
      if (i inside {2, 3, 4, 8, 10})
        check_change(round, change, i, 0);
    check_change(round, change, 5, lost);
    if (change[11] > lost)
      fail($sformatf("%s: CANCELS %0d with base + 3 released", round, change[11]));
    check_idle();
    outcomes = {outcomes, change[0] != change[1] + change[6] || change[6] != lost ? "x" : !lost ? "r" : change[11] != 0 ? "c" : "l"};
  endtask

  // As above, with a prefetch refused for want of pages. Egress is stopped
  // and in-order segments of another flow take the page buffer down to 34
  // free pages, so that base + 4 and base + 1 leave 32. The prefetch of
  // base + 3, one ahead of the expected sequence, then needs 33 and reports
  // that it did nothing, while mem_rst_n asserts around it. base + 3 is
  // always lost, and since base + 2 arrives after the reset, its gap expires.
  task automatic prefetch_refused_round(input int flow, input int base, input int offset, inout string outcomes);
    int change [COUNTERS];
    string round = $sformatf("flow %0d refused for pages, reset at %0d", flow, offset);
    int evicts = counts_before[7];
    int filler = flow + 2;
    logic [31:0] pages;
    int more;

    reg_write(TIMEOUT, 0);
    reg_write(QUOTA, 64);
    send_segment(flow, base, 16);
    expect_release(flow, base, 16);
    evict_one(flow, base + 3, 60, evicts);
    reg_write(QUOTA, 128);
    out_ready <= 0;
    for (int i = 0; i < 6; i++) begin
      send_segment(filler, filler_seq, 2048);
      expect_release(filler, filler_seq, 2048);
      filler_seq++;
    end
    repeat (20)
      @(posedge core_clk);
    reg_read(PAGES, pages);
    more = int'(pages[8:0]) - 34;
    if (more > 0) begin
      send_segment(filler, filler_seq, 64 * more);
      expect_release(filler, filler_seq, 64 * more);
      filler_seq++;
    end
    send_segment(flow, base + 4, 16);
    for (int seq = base + 1; seq <= base + 4; seq++)
      expect_release(flow, seq, seq == base + 3 ? 60 : 16);
    maybe_lost[flow * SEQ_MOD + base + 3] = 1;
    reset_around(offset, flow, base + 1);
    wait_mem_up();
    out_ready <= 1;
    wait_release_of(flow, base + 2);
    send_segment(flow, base + 2, 16);
    reg_write(TIMEOUT, 1);
    drain();
    maybe_lost.delete();

    read_changes(change);
    check_sum(round, change);
    check_change(round, change, 0, 5 + 6 + (more > 0));
    check_change(round, change, 6, 1);
    check_change(round, change, 7, 1);
    foreach (change[i])
      if (i inside {2, 3, 4, 8, 9, 10})
        check_change(round, change, i, 0);
    check_change(round, change, 5, 1);
    if (change[11] > 1)
      fail($sformatf("%s: CANCELS %0d", round, change[11]));
    check_idle();
    outcomes = {outcomes, change[0] != change[1] + change[6] || change[6] != 1 ? "x" : change[11] != 0 ? "c" : "l"};
  endtask

  // Sweeps around the prefetch's start and its end, around the end with a
  // walk, and around a prefetch refused for pages.
  localparam int SWEEPS = 4;
  localparam int SWEEP_FIRST [SWEEPS] = '{-3, 26, 24, -1};
  localparam int SWEEP_LAST [SWEEPS] = '{5, 36, 40, 8};
  localparam int SWEEP_DISTANCE [SWEEPS] = '{0, 0, 1, 1};

  function automatic string sweep_name(int k);
    return k == 0 ? "around its start" : k == 1 ? "around its end" : k == 2 ? "around its end with a walk" : "refused for pages";
  endfunction

  task automatic test_prefetch_reset();
    int base = 5000;

    set_base();
    stall_percent = 0;
    counts_before = '{default: 0};
    for (int k = 0; k < SWEEPS; k++) begin
      string outcomes = "";
      reg_write(PREFETCH, SWEEP_DISTANCE[k]);
      for (int offset = SWEEP_FIRST[k]; offset <= SWEEP_LAST[k]; offset++) begin
        if (k == 2) begin
          prefetch_walk_round(0, base, offset, outcomes);
          base += 31;
        end else if (k == 3) begin
          prefetch_refused_round(0, base, offset, outcomes);
          base += 5;
        end else begin
          prefetch_round(0, base, offset, outcomes);
          base += 5;
        end
      end
      $display("rbm_directed: prefetch %s, released (r), cancelled (c), lost without a cancel (l) or miscounted (x) for resets from %0d on: %s",
               sweep_name(k), SWEEP_FIRST[k], outcomes);
      expect_outcomes($sformatf("prefetch %s", sweep_name(k)), outcomes, (k == 0 || k == 3) ? "lc" : "cr");
    end
    reg_write(TIMEOUT, 0);
  endtask
