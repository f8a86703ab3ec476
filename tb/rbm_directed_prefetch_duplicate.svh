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
