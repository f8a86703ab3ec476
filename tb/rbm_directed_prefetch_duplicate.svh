  // PREFETCH AGAINST A DUPLICATE ON CHIP
  // Flow 5 keeps 102 and 103 in external memory and a second copy of 103 on
  // chip. The arrival of 101 starts the prefetch of 102, and once it is done
  // 102 and one copy of 103 leave. The other copy is dropped at the latest
  // before the release of 104, counts once in DROP_LATE and never leaves,
  // also not when the gap timeout is enabled afterwards.
  task automatic test_prefetch_duplicate();
    logic [31:0] counts [COUNTERS];
    logic [31:0] prefetches;
    int evicts = 0;

    set_base();
    stall_percent = 0;
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    send_segment(5, 100, 16);
    expect_release(5, 100, 16);
    evict_one(5, 102, 40, evicts);
    evict_one(5, 103, 50, evicts);
    reg_write(QUOTA, 128);
    send_segment(5, 103, 50);
    expect_release(5, 101, 20);
    expect_release(5, 102, 40);
    expect_release(5, 103, 50);
    send_segment(5, 101, 20);
    drain();

    // in-order arrivals behind the duplicate
    expect_release(5, 104, 16);
    expect_release(5, 105, 16);
    send_segment(5, 104, 16);
    send_segment(5, 105, 16);
    drain();
    reg_check(DESCS, 32'h0, "DESCS once 104 and 105 have left");
    reg_check(DROP_LATE, 32'd1, "DROP_LATE once 104 and 105 have left");

    // Two expiry periods at TIMEOUT 1 give a copy still listed every chance to leave.
    reg_write(TIMEOUT, 1);
    repeat (2 * (256 + EXPIRY_MARGIN))
      @(posedge core_clk);
    drain();
    reg_write(TIMEOUT, 0);

    // Which copy of 103 leaves is free, so the prefetch of the evicted one may have run too.
    counts = '{7, 6, 1, 0, 0, 0, 0, 2, 0, 32'hFFFF_FFFF, 0, 0};
    check_counters(counts);
    reg_read(PREFETCHES, prefetches);
    if (prefetches != 1 && prefetches != 2)
      fail($sformatf("PREFETCHES reads %0d, expected 1 or 2", prefetches));
    check_idle();
    check_balance();
  endtask

  // LOST PREFETCH AGAINST A DUPLICATE ON CHIP
  // As above on flow 6, with a read error on the prefetch of 102. 102 is
  // skipped, one copy of 103 leaves and the other is dropped as late.
  task automatic test_lost_duplicate();
    logic [31:0] counts [COUNTERS];
    int evicts = 0;

    set_base();
    stall_percent = 0;
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    send_segment(6, 100, 16);
    expect_release(6, 100, 16);
    evict_one(6, 102, 40, evicts);
    evict_one(6, 103, 50, evicts);
    reg_write(QUOTA, 128);
    send_segment(6, 103, 50);
    fail_reads = 1;
    expect_release(6, 101, 20);
    expect_release(6, 103, 50, 1);
    send_segment(6, 101, 20);
    drain();

    expect_release(6, 104, 16);
    expect_release(6, 105, 16);
    send_segment(6, 104, 16);
    send_segment(6, 105, 16);
    drain();
    reg_write(TIMEOUT, 1);
    repeat (2 * (256 + EXPIRY_MARGIN))
      @(posedge core_clk);
    drain();
    reg_write(TIMEOUT, 0);

    counts = '{7, 5, 1, 0, 0, 0, 1, 2, 0, 32'hFFFF_FFFF, 1, 0};
    check_counters(counts);
    check_idle();
    check_balance();
  endtask

  // TWO DUPLICATES IN A ROW
  // Flow 7 keeps 102 to 104 in external memory and second copies of 103 and
  // 104 on chip. Once the prefetch of 102 is done, the release walk meets
  // both duplicates in turn, and each step must see the evicted list after
  // the drop that the step before it started.
  task automatic test_chain_duplicates();
    logic [31:0] counts [COUNTERS];
    int evicts = 0;

    set_base();
    stall_percent = 0;
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    send_segment(7, 100, 16);
    expect_release(7, 100, 16);
    evict_one(7, 102, 40, evicts);
    evict_one(7, 103, 50, evicts);
    evict_one(7, 104, 60, evicts);
    reg_write(QUOTA, 128);
    send_segment(7, 103, 50);
    send_segment(7, 104, 60);
    expect_release(7, 101, 20);
    expect_release(7, 102, 40);
    expect_release(7, 103, 50);
    expect_release(7, 104, 60);
    send_segment(7, 101, 20);
    drain();

    expect_release(7, 105, 16);
    expect_release(7, 106, 16);
    send_segment(7, 105, 16);
    send_segment(7, 106, 16);
    drain();
    reg_write(TIMEOUT, 1);
    repeat (2 * (256 + EXPIRY_MARGIN))
      @(posedge core_clk);
    drain();
    reg_write(TIMEOUT, 0);

    counts = '{9, 7, 2, 0, 0, 0, 0, 3, 0, 32'hFFFF_FFFF, 0, 0};
    check_counters(counts);
    check_idle();
    check_balance();
  endtask

  // PREFETCH OF A DUPLICATE THAT FAILS
  // Flow 8 holds a copy of 103 on chip while its evicted copy is prefetched
  // ahead of its turn. The prefetch fails (read error, or cancelled by a mem
  // reset) while 103 is the next to release. The copy on chip then leaves in
  // its place, once, and nothing of the flow stays behind E.
  task automatic test_failed_duplicate(input bit by_reset);
    logic [31:0] counts [COUNTERS];
    int evicts = 0;

    set_base();
    stall_percent = 0;
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    send_segment(8, 100, 16);
    expect_release(8, 100, 16);
    evict_one(8, 102, 40, evicts);
    evict_one(8, 103, 50, evicts);
    reg_write(QUOTA, 128);
    send_segment(8, 103, 50);
    reg_write(PREFETCH, 1);
    wait_counter(PREFETCHES, 1, "PREFETCHES of 102 before its turn");

    // The read data of the second prefetch is held back until it is the next to release.
    hold_r = 1;
    fail_reads = by_reset ? 0 : 1;
    expect_release(8, 101, 20);
    expect_release(8, 102, 40);
    expect_release(8, 103, 50);
    expect_release(8, 104, 16);
    expect_release(8, 105, 16);
    send_segment(8, 101, 20);
    repeat (300) @(posedge core_clk);
    if (by_reset) begin
      mem_reset_pulse();
      hold_r = 0;
      wait_mem_up();
    end else begin
      hold_r = 0;
    end
    repeat (1000) @(posedge core_clk);
    send_segment(8, 104, 16);
    send_segment(8, 105, 16);
    drain();
    reg_write(TIMEOUT, 1);
    repeat (2 * (256 + EXPIRY_MARGIN))
      @(posedge core_clk);
    drain();
    reg_write(TIMEOUT, 0);

    counts = '{7, 6, 0, 0, 0, 0, 1, 2, 0, 32'hFFFF_FFFF, !by_reset, by_reset};
    check_counters(counts);
    check_idle();
    check_balance();
  endtask

  // QUOTA RELEASE UNDER LINE-RATE FIRST LINES
  // A released segment's pages stop counting as waiting within four cycles
  // a page of its release (RBM slice interface, Quota and reserve), also
  // while one-line segments on other flows keep the engine deciding a first
  // line in every cycle. Flow 20 holds a 32-page segment; its gap is filled
  // in the middle of such a stream, and the waiting pages must read 0 once
  // that bound and the settling time have passed.
  localparam int LOAD_FLOWS = 4;
  localparam int LOAD_SEGMENTS = 480;
  localparam int LOAD_GAP_AT = 40;

  task automatic test_unhold_load();
    logic [31:0] pages;
    int next_seq [LOAD_FLOWS];

    set_base();
    stall_percent = 0;
    reg_write(TIMEOUT, 0);
    expect_release(20, 499, 16);
    send_segment(20, 499, 16);
    drain();
    send_segment(20, 501, 2048);
    repeat (20) @(posedge core_clk);
    reg_read(PAGES, pages);
    if (pages[24:16] != 9'd32)
      fail($sformatf("PAGES reads %0d waiting pages with the 2048-byte segment held, expected 32", pages[24:16]));

    foreach (next_seq[f])
      next_seq[f] = 1000 * f;
    expect_release(20, 500, 16);
    expect_release(20, 501, 2048);
    fork
      begin
        wait (gap_filled);
        repeat (UNHOLD_CYCLES * 32 + SPILL_SETTLE) @(posedge core_clk);
        reg_read(PAGES, pages);
        if (pages[24:16] != 9'd0)
          fail($sformatf("PAGES reads %0d waiting pages %0d cycles after the release of 32, expected 0",
                         pages[24:16], UNHOLD_CYCLES * 32 + SPILL_SETTLE));
      end
      begin
        gap_filled = 0;
        out_ready <= 1;
        for (int i = 0; i < LOAD_SEGMENTS; i++) begin
          int f = i % LOAD_FLOWS;
          if (i == LOAD_GAP_AT) begin
            send_segment(20, 500, 16);
            gap_filled = 1;
          end
          expect_release(24 + f, next_seq[f], 16);
          send_segment(24 + f, next_seq[f], 16);
          next_seq[f]++;
        end
      end
    join
    drain();

    counts_load();
    check_idle();
    check_balance();
  endtask

  bit gap_filled;

  task automatic counts_load();
    logic [31:0] counts [COUNTERS];
    counts = '{LOAD_SEGMENTS + 3, LOAD_SEGMENTS + 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    check_counters(counts);
  endtask
