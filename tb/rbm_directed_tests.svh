  // REGISTERS
  task automatic test_registers();
    logic [31:0] zero [COUNTERS];
    logic [31:0] counts [COUNTERS];
    logic [11:0] unmapped [] = '{12'h028, 12'h02C, 12'h03C, 12'h070, 12'h07C, 12'h080, 12'h0C0, 12'h440, 12'h840, 12'hFFC,
                                 12'h001, 12'h006, 12'h00B, 12'h041, 12'h046, 12'h06F};
    logic [11:0] read_only [] = '{ID, STATUS, PAGES, DESCS};
    logic [31:0] saved [4];

    // reset values
    foreach (zero[i])
      zero[i] = 0;
    reg_check(ID, 32'h5242_4D01, "ID");
    reg_check(CTRL, 32'd1, "CTRL");
    reg_check(QUOTA, 32'd128, "QUOTA");
    reg_check(TIMEOUT, 32'd64, "TIMEOUT");
    reg_check(PREFETCH, 32'd2, "PREFETCH");
    reg_check(SPILL_BASE_LO, 32'd0, "SPILL_BASE_LO");
    reg_check(SPILL_BASE_HI, 32'd0, "SPILL_BASE_HI");
    reg_check(STATUS, 32'd1, "STATUS");
    check_idle();
    check_counters(zero);

    // every field written with all ones, then with zeros
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_check(CTRL, 32'd1, "CTRL after all ones");
    reg_write(TIMEOUT, 32'hFFFF_FFFF);
    reg_check(TIMEOUT, 32'hFFF, "TIMEOUT after all ones");
    reg_write(PREFETCH, 32'hFFFF_FFFF);
    reg_check(PREFETCH, 32'd7, "PREFETCH after all ones");
    reg_write(CTRL, 32'h0);
    reg_write(SPILL_BASE_LO, 32'hFFFF_FFFF);
    reg_check(SPILL_BASE_LO, 32'hFFF8_0000, "SPILL_BASE_LO after all ones");
    reg_write(SPILL_BASE_HI, 32'hFFFF_FFFF);
    reg_check(SPILL_BASE_HI, 32'hFF, "SPILL_BASE_HI after all ones");
    reg_write(SPILL_BASE_LO, 32'h0);
    reg_write(SPILL_BASE_HI, 32'h0);
    reg_check(SPILL_BASE_LO, 32'h0, "SPILL_BASE_LO after zeros");
    reg_check(SPILL_BASE_HI, 32'h0, "SPILL_BASE_HI after zeros");
    reg_check(CTRL, 32'd0, "CTRL after zeros");

    // QUOTA stores at most 192
    reg_write(QUOTA, 32'd193);
    reg_check(QUOTA, 32'd192, "QUOTA after 193");
    reg_write(QUOTA, 32'hFFFF_FFFF);
    reg_check(QUOTA, 32'd192, "QUOTA after all ones");
    reg_write(QUOTA, 32'd192);
    reg_check(QUOTA, 32'd192, "QUOTA after 192");
    reg_write(QUOTA, 32'h0000_0140);
    reg_check(QUOTA, 32'd64, "QUOTA after 0x140");
    reg_write(QUOTA, 32'd0);
    reg_check(QUOTA, 32'd0, "QUOTA after 0");

    // byte strobes
    reg_write(QUOTA, 32'd77, 4'b1110);
    reg_check(QUOTA, 32'd0, "QUOTA after a write without byte 0");
    reg_write(QUOTA, 32'd77, 4'b0001);
    reg_check(QUOTA, 32'd77, "QUOTA after a write of byte 0");
    reg_write(TIMEOUT, 32'h0000_0ABC, 4'b0001);
    reg_check(TIMEOUT, 32'h0000_0FBC, "TIMEOUT after a write of byte 0");
    reg_write(TIMEOUT, 32'h0000_0123, 4'b0010);
    reg_check(TIMEOUT, 32'h0000_01BC, "TIMEOUT after a write of byte 1");
    reg_write(TIMEOUT, 32'h0000_0FFF, 4'b1100);
    reg_check(TIMEOUT, 32'h0000_01BC, "TIMEOUT after a write of bytes 2 and 3");
    reg_write(PREFETCH, 32'd5, 4'b1110);
    reg_check(PREFETCH, 32'd7, "PREFETCH after a write without byte 0");
    reg_write(PREFETCH, 32'd0, 4'b0001);
    reg_check(PREFETCH, 32'd0, "PREFETCH after a write of byte 0");
    reg_write(CTRL, 32'd1, 4'b1110);
    reg_check(CTRL, 32'd0, "CTRL after a write without byte 0");
    reg_write(SPILL_BASE_LO, 32'hFFFF_FFFF, 4'b0011);
    reg_check(SPILL_BASE_LO, 32'h0, "SPILL_BASE_LO after a write of bytes 0 and 1");
    reg_write(SPILL_BASE_LO, 32'hFFFF_FFFF, 4'b0100);
    reg_check(SPILL_BASE_LO, 32'h00F8_0000, "SPILL_BASE_LO after a write of byte 2");
    reg_write(SPILL_BASE_LO, 32'hA5A5_A5A5, 4'b1000);
    reg_check(SPILL_BASE_LO, 32'hA5F8_0000, "SPILL_BASE_LO after a write of byte 3");
    reg_write(SPILL_BASE_HI, 32'hFFFF_FF3C, 4'b1110);
    reg_check(SPILL_BASE_HI, 32'h0, "SPILL_BASE_HI after a write without byte 0");
    reg_write(SPILL_BASE_HI, 32'hFFFF_FF3C, 4'b0001);
    reg_check(SPILL_BASE_HI, 32'h3C, "SPILL_BASE_HI after a write of byte 0");

    // read-only registers refuse writes and keep their value
    foreach (read_only[i])
      reg_read(read_only[i], saved[i]);
    foreach (read_only[i])
      reg_refused(1, read_only[i], 32'h0, 4'hF);
    foreach (read_only[i])
      reg_check(read_only[i], saved[i], $sformatf("register %03h after a refused write", read_only[i]));

    // restore the configuration
    reg_write(QUOTA, 32'd128);
    reg_write(TIMEOUT, 32'd64);
    reg_write(PREFETCH, 32'd2);
    set_base();

    // some traffic for the counters
    for (int s = 0; s < 3; s++) begin
      expect_release(9, 100 + s, 20 + s);
      send_segment(9, 100 + s, 20 + s);
    end
    send_segment(9, 101, 21);
    drain();
    counts = zero;
    counts[0] = 4;
    counts[1] = 3;
    counts[2] = 1;
    check_counters(counts);

    // addresses outside the map, misaligned ones included, change nothing
    foreach (unmapped[i]) begin
      reg_refused(0, unmapped[i], 32'h0, 4'h0);
      reg_refused(1, unmapped[i], 32'hFFFF_FFFF, 4'hF);
    end
    check_counters(counts);
    reg_check(QUOTA, 32'd128, "QUOTA after writes outside the map");
    reg_check(TIMEOUT, 32'd64, "TIMEOUT after writes outside the map");

    // a counter write clears whatever the data and strobes
    reg_write(IN_SEGMENTS, 32'hFFFF_FFFF, 4'h0);
    reg_write(DROP_LATE, 32'h0000_0005, 4'h1);
    counts[0] = 0;
    counts[2] = 0;
    check_counters(counts);
    reg_write(OUT_SEGMENTS, 32'h0, 4'hF);
    check_counters(zero);
    check_idle();
  endtask

  // SPILL
  // A QUOTA of 64 evicts every waiting segment, one at a time, and a QUOTA of
  // 128 keeps the next ones on chip. TIMEOUT 0 keeps every gap open, so the
  // order of release follows from the arrivals alone.
  task automatic wait_counter(input logic [11:0] address, input logic [31:0] target, input string name, input int limit = 200);
    logic [31:0] value;
    int tries = 0;
    do begin
      reg_read(address, value);
      tries++;
    end while (value < target && tries < limit);
    if (value < target)
      fail($sformatf("%s stays at %0d, below %0d", name, value, target));
  endtask

  task automatic evict_one(input int flow, input int seq, input int length, inout int evicts);
    send_segment(flow, seq, length);
    evicts++;
    wait_counter(EVICTS, evicts, $sformatf("EVICTS after sequence %0d of flow %0d", seq, flow));
  endtask

  task automatic test_spill();
    logic [31:0] counts [COUNTERS];
    int evicts = 0;

    set_base();
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    stall_percent = 20;

    // EVICTED LIST BUILT AT HEAD AND TAIL
    // Flow 20 keeps 1005, then 1003 in front, then 1008 and 1010 behind. 1006
    // falls between the evicted head and tail and stays on chip.
    send_segment(20, 1000, 40);
    expect_release(20, 1000, 40);
    evict_one(20, 1005, 100, evicts);
    evict_one(20, 1003, 16, evicts);
    evict_one(20, 1008, 2048, evicts);
    evict_one(20, 1010, 1, evicts);
    send_segment(20, 1006, 70);
    repeat (600)
      @(posedge core_clk);

    // a single evicted entry joined at its tail
    send_segment(21, 2000, 16);
    expect_release(21, 2000, 16);
    evict_one(21, 2005, 33, evicts);
    evict_one(21, 2007, 300, evicts);
    reg_write(QUOTA, 128);

    for (int seq = 1001; seq <= 1010; seq++)
      expect_release(20, seq, seq == 1005 ? 100 : seq == 1003 ? 16 : seq == 1008 ? 2048 : seq == 1010 ? 1 : seq == 1006 ? 70 : 48 + seq % 7);
    send_segment(20, 1001, 48 + 1001 % 7);
    send_segment(20, 1002, 48 + 1002 % 7);
    send_segment(20, 1004, 48 + 1004 % 7);
    send_segment(20, 1007, 48 + 1007 % 7);
    send_segment(20, 1009, 48 + 1009 % 7);
    for (int seq = 2001; seq <= 2007; seq++)
      expect_release(21, seq, seq == 2005 ? 33 : seq == 2007 ? 300 : 20);
    for (int seq = 2001; seq <= 2006; seq++)
      if (seq != 2005)
        send_segment(21, seq, 20);
    drain();
    check_idle();
    counts = '{default: 32'hFFFF_FFFF};
    counts[2] = 0;
    counts[3] = 0;
    counts[4] = 0;
    counts[5] = 0;
    counts[6] = 0;
    counts[10] = 0;
    counts[11] = 0;
    check_counters(counts);
    check_balance();

    // FAILED PREFETCH OF THE NEXT SEGMENT
    // 4003 and 4005 are evicted, 4004 waits on chip. The read of 4003 fails,
    // so it is skipped at once and 4004 follows with out_gap.
    clear_counters();
    reg_write(QUOTA, 64);
    send_segment(23, 4000, 16);
    expect_release(23, 4000, 16);
    evicts = 0;
    evict_one(23, 4003, 130, evicts);
    evict_one(23, 4005, 40, evicts);
    reg_write(QUOTA, 128);
    send_segment(23, 4004, 50);
    fail_reads = 1;
    expect_release(23, 4001, 20);
    expect_release(23, 4002, 20);
    expect_release(23, 4004, 50, 1);
    expect_release(23, 4005, 40);
    send_segment(23, 4001, 20);
    send_segment(23, 4002, 20);
    drain();
    counts = '{6, 5, 0, 0, 0, 0, 1, 2, 0, 1, 1, 0};
    check_counters(counts);
    check_idle();

    // FAILED EVICTION
    // The first write burst fails, so 5003 stays on chip and is evicted again.
    clear_counters();
    reg_write(QUOTA, 64);
    send_segment(24, 5000, 16);
    expect_release(24, 5000, 16);
    fail_writes = 1;
    send_segment(24, 5003, 200);
    wait_counter(EVICT_FAILS, 1, "EVICT_FAILS");
    wait_counter(EVICTS, 1, "EVICTS after a failed eviction");
    reg_write(QUOTA, 128);
    for (int seq = 5001; seq <= 5003; seq++)
      expect_release(24, seq, seq == 5003 ? 200 : 24);
    send_segment(24, 5001, 24);
    send_segment(24, 5002, 24);
    drain();
    counts = '{4, 4, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0};
    check_counters(counts);
    check_idle();
    stall_percent = 0;
  endtask

  // DUPLICATES IN EXTERNAL MEMORY
  task automatic test_duplicates();
    logic [31:0] counts [COUNTERS];
    int evicts = 0;

    set_base();
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    stall_percent = 20;

    tail_join_far_head();

    // EVICTED LIST ACROSS A RESIDUE WRAP
    // The expected sequence 251 sits just below a multiple of 128, so the
    // evicted head 255 and tail 260 lie on either side of it. 257 falls
    // between them, and every segment must still leave in order.
    reg_write(QUOTA, 64);
    send_segment(32, 250, 16);
    expect_release(32, 250, 16);
    evict_one(32, 260, 30, evicts);
    evict_one(32, 255, 31, evicts);
    send_segment(32, 257, 32);
    repeat (400)
      @(posedge core_clk);
    reg_write(QUOTA, 128);
    for (int seq = 251; seq <= 260; seq++)
      expect_release(32, seq, seq == 260 ? 30 : seq == 255 ? 31 : seq == 257 ? 32 : 20);
    for (int seq = 251; seq <= 259; seq++)
      if (!(seq inside {255, 257}))
        send_segment(32, seq, 20);
    drain();
    check_idle();
    check_balance();
    evicts = 0;
    clear_counters();

    // DUPLICATE OF AN EVICTED ENTRY BEHIND THE HEAD
    // Flow 22 evicts 3003, 3006 and 3009. A second 3006 waits on chip, so
    // when it is released the evicted copy is discarded from the list.
    reg_write(QUOTA, 64);
    send_segment(22, 3000, 16);
    expect_release(22, 3000, 16);
    evict_one(22, 3003, 64, evicts);
    evict_one(22, 3006, 65, evicts);
    evict_one(22, 3009, 17, evicts);
    evict_one(22, 3011, 18, evicts);
    reg_write(QUOTA, 128);
    send_segment(22, 3006, 65);
    for (int seq = 3001; seq <= 3011; seq++)
      expect_release(22, seq, seq == 3003 ? 64 : seq == 3006 ? 65 : seq == 3009 ? 17 : seq == 3011 ? 18 : 30);
    foreach (counts[i])
      counts[i] = 32'hFFFF_FFFF;
    for (int seq = 3001; seq <= 3010; seq++)
      if (!(seq inside {3003, 3006, 3009}))
        send_segment(22, seq, 30);
    drain();
    counts[2] = 1;
    check_counters(counts);
    check_idle();
    check_balance();

  endtask

  // RESETS
  task automatic mem_reset_pulse();
    @(posedge mem_clk);
    #0.1;
    mem_rst_n <= 0;
    repeat (6)
      @(posedge mem_clk);
    #0.1;
    mem_rst_n <= 1;
  endtask

  task automatic wait_mem_up();
    logic [31:0] value;
    int tries = 0;
    do begin
      reg_read(STATUS, value);
      tries++;
    end while (value[1] && tries < 100);
    if (value[1])
      fail("STATUS.mem_in_reset stays 1");
  endtask

  task automatic test_resets();
    logic [31:0] counts [COUNTERS];
    logic [31:0] value;
    int evicts = 0;

    // MEM RESET WITH AN EVICTED LIST AND AN EVICTION IN FLIGHT
    // Three evicted segments are lost. The eviction of 6009, held at its
    // write responses, is cancelled and 6009 stays on chip. The lost
    // sequences become gaps that expire one after the other.
    set_base();
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    send_segment(30, 6000, 16);
    expect_release(30, 6000, 16);
    evict_one(30, 6003, 16, evicts);
    evict_one(30, 6005, 80, evicts);
    evict_one(30, 6007, 2000, evicts);
    hold_b = 1;
    send_segment(30, 6009, 500);
    begin
      int waited = 0;
      while (b_queue.size() < 8 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    reg_write(QUOTA, 128);
    @(posedge mem_clk);
    #0.1;
    mem_rst_n <= 0;
    reg_read(STATUS, value);
    if (!value[1])
      fail("STATUS.mem_in_reset is 0 during a mem reset");
    #0.1;
    mem_rst_n <= 1;
    hold_b = 0;
    wait_mem_up();
    reg_check(DESCS, 32'h0, "DESCS after a mem reset");
    expect_release(30, 6001, 16);
    expect_release(30, 6002, 16);
    expect_release(30, 6004, 32, 1);
    expect_release(30, 6006, 32, 1);
    expect_release(30, 6008, 32, 1);
    expect_release(30, 6009, 500);
    send_segment(30, 6001, 16);
    send_segment(30, 6002, 16);
    send_segment(30, 6004, 32);
    send_segment(30, 6006, 32);
    send_segment(30, 6008, 32);
    reg_write(TIMEOUT, 1);
    drain();
    counts = '{10, 7, 0, 0, 0, 3, 3, 3, 0, 0, 0, 1};
    check_counters(counts);
    check_idle();
    reg_write(TIMEOUT, 0);

    // MEM RESET WITH A PREFETCH IN FLIGHT
    // The read of 7003 is held, so the reset cancels it and 7003 is lost.
    clear_counters();
    evicts = 0;
    reg_write(QUOTA, 64);
    send_segment(31, 7000, 16);
    expect_release(31, 7000, 16);
    evict_one(31, 7003, 300, evicts);
    evict_one(31, 7004, 20, evicts);
    reg_write(QUOTA, 128);
    hold_r = 1;
    expect_release(31, 7001, 16);
    expect_release(31, 7002, 16);
    expect_release(31, 7005, 16, 1);
    send_segment(31, 7001, 16);
    send_segment(31, 7002, 16);
    begin
      int waited = 0;
      while (reads.size() < 3 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (reads.size() < 3)
        fail("the prefetch of 7003 issued no reads");
    end
    mem_reset_pulse();
    hold_r = 0;
    wait_mem_up();
    send_segment(31, 7005, 16);
    reg_write(TIMEOUT, 1);
    drain();
    counts = '{6, 4, 0, 0, 0, 1, 2, 2, 0, 0, 0, 1};
    check_counters(counts);
    check_idle();
    reg_write(TIMEOUT, 0);

    // MEM RESET WITH THE NEXT SEGMENT IN EXTERNAL MEMORY
    // The read of 7102 on flow 36 is held, so no other prefetch can start.
    // 7201 then makes the evicted 7202 of flow 37 next to release, and the
    // reset loses it without a cancel. Its sequence stays a gap, so 7203
    // waits while TIMEOUT is 0 and leaves with out_gap once the gap expires.
    clear_counters();
    evicts = 0;
    reg_write(QUOTA, 64);
    send_segment(36, 7100, 16);
    expect_release(36, 7100, 16);
    send_segment(37, 7200, 16);
    expect_release(37, 7200, 16);
    evict_one(36, 7102, 40, evicts);
    evict_one(37, 7202, 40, evicts);
    reg_write(QUOTA, 128);
    send_segment(37, 7203, 24);
    hold_r = 1;
    expect_release(36, 7101, 16);
    send_segment(36, 7101, 16);
    begin
      int waited = 0;
      while (reads.size() < 1 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (reads.size() < 1)
        fail("the prefetch of 7102 issued no read");
    end
    expect_release(37, 7201, 16);
    expect_release(37, 7203, 24, 1);
    send_segment(37, 7201, 16);
    repeat (500)
      @(posedge core_clk);
    if (reads.size() != 1)
      fail($sformatf("%0d reads outstanding beside the held prefetch of 7102, expected 1", reads.size()));
    mem_reset_pulse();
    hold_r = 0;
    wait_mem_up();
    repeat (1000)
      @(posedge core_clk);
    if (expected[37].size() != 1)
      fail("7203 left while the gap at the lost 7202 could not expire");
    reg_check(TIMEOUTS, 32'd0, "TIMEOUTS with the gap at 7202 open");
    reg_write(TIMEOUT, 1);
    drain();
    counts = '{7, 5, 0, 0, 0, 1, 2, 2, 0, 0, 0, 1};
    check_counters(counts);
    check_idle();
    reg_write(TIMEOUT, 0);

    // CORE RESET WITH WRITE BEATS OWED
    // The write data channel is held, so the eviction has bursts whose beats
    // are still to come when the core resets. The mem side pads them.
    reg_write(QUOTA, 64);
    send_segment(32, 8000, 16);
    expect_release(32, 8000, 16);
    hold_w = 1;
    send_segment(32, 8002, 1000);
    begin
      int waited = 0;
      while (aw_queue.size() < 3 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (aw_queue.size() < 3)
        fail("the eviction of 8002 issued no write bursts");
    end
    drain();
    core_rst_n <= 0;
    repeat (6)
      @(posedge core_clk);
    core_rst_n <= 1;
    padded_check = 1;
    hold_w = 0;
    wait_init();
    begin
      int waited = 0;
      while ((aw_queue.size() != 0 || b_queue.size() != 0) && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (aw_queue.size() != 0 || b_queue.size() != 0)
        fail("write bursts from before the core reset never completed");
    end
    padded_check = 0;
    reg_check(QUOTA, 32'd128, "QUOTA after a core reset");
    check_counters('{default: 0});
    check_idle();
    set_base();
    send_segment(32, 8100, 40);
    expect_release(32, 8100, 40);
    drain();

    // RESET PULSES IN QUICK SUCCESSION
    // A second pulse of one domain lands at a different step of the FIFO
    // reset handshake each time. Spilling must work after every series.
    for (int gap = 1; gap <= 8; gap++) begin
      mem_reset_pulse();
      repeat (gap)
        @(posedge mem_clk);
      mem_reset_pulse();
    end
    wait_mem_up();
    spill_round_trip(34, 500);
    for (int gap = 1; gap <= 8; gap++) begin
      core_rst_n <= 0;
      repeat (5)
        @(posedge core_clk);
      core_rst_n <= 1;
      repeat (gap)
        @(posedge core_clk);
      #0.1;
      core_rst_n <= 0;
      repeat (5)
        @(posedge core_clk);
      #0.1;
      core_rst_n <= 1;
      repeat (gap * 3)
        @(posedge mem_clk);
    end
    wait_init();
    set_base();
    wait_mem_up();
    spill_round_trip(35, 600);
  endtask

  // One segment evicted and prefetched back on a fresh flow.
  task automatic spill_round_trip(input int flow, input int seq);
    logic [31:0] value;
    int evicts;
    reg_read(EVICTS, value);
    evicts = value;
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    send_segment(flow, seq, 16);
    expect_release(flow, seq, 16);
    evict_one(flow, seq + 2, 90, evicts);
    reg_write(QUOTA, 128);
    expect_release(flow, seq + 1, 20);
    expect_release(flow, seq + 2, 90);
    send_segment(flow, seq + 1, 20);
    drain();
    check_idle();
  endtask

  // RELEASE RULES
  task automatic test_corners();
    logic [31:0] counts [COUNTERS];

    set_base();
    reg_write(TIMEOUT, 0);

    // DUPLICATES INSIDE A HELD LIST
    // 105 and 107 arrive again between the held head and tail, 104 walks in.
    send_segment(40, 100, 16);
    expect_release(40, 100, 16);
    foreach (counts[i])
      counts[i] = 0;
    for (int seq = 101; seq <= 109; seq++)
      expect_release(40, seq, 16 + seq % 5 * 40);
    send_segment(40, 103, 16 + 103 % 5 * 40);
    send_segment(40, 105, 16 + 105 % 5 * 40);
    send_segment(40, 107, 16 + 107 % 5 * 40);
    send_segment(40, 109, 16 + 109 % 5 * 40);
    send_segment(40, 105, 16 + 105 % 5 * 40);
    send_segment(40, 107, 16 + 107 % 5 * 40);
    send_segment(40, 104, 16 + 104 % 5 * 40);
    send_segment(40, 109, 16 + 109 % 5 * 40);
    send_segment(40, 103, 16 + 103 % 5 * 40);
    send_segment(40, 101, 16 + 101 % 5 * 40);
    send_segment(40, 102, 16 + 102 % 5 * 40);
    send_segment(40, 106, 16 + 106 % 5 * 40);
    send_segment(40, 108, 16 + 108 % 5 * 40);
    drain();
    counts = '{14, 10, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    check_counters(counts);
    check_idle();

    // HELD CAP AND A FAR-AHEAD ARRIVAL
    // Sixteen segments wait on flow 41, so 218 is refused. A far-ahead
    // arrival then expires the gap and is itself dropped.
    clear_counters();
    send_segment(41, 200, 16);
    expect_release(41, 200, 16);
    for (int seq = 202; seq <= 217; seq++)
      send_segment(41, seq, 20);
    send_segment(41, 218, 20);
    for (int seq = 202; seq <= 218; seq++)
      expect_release(41, seq, 20, seq == 202);
    send_segment(41, 700, 20);
    repeat (200)
      @(posedge core_clk);
    send_segment(41, 218, 20);
    send_segment(41, 150, 20);
    drain();
    counts = '{21, 18, 1, 0, 2, 1, 0, 0, 0, 0, 0, 0};
    check_counters(counts);
    check_idle();

    // QUOTA WITH SPILLING DISABLED
    clear_counters();
    reg_write(CTRL, 0);
    reg_write(QUOTA, 40);
    send_segment(42, 300, 16);
    expect_release(42, 300, 16);
    for (int seq = 302; seq <= 307; seq++)
      send_segment(42, seq, 100);
    repeat (100)
      @(posedge core_clk);
    reg_check(PAGES, 32'h000A_00F6, "PAGES with five segments of two pages waiting");
    for (int seq = 301; seq <= 307; seq++)
      expect_release(42, seq, 100);
    send_segment(42, 301, 100);
    send_segment(42, 307, 100);
    drain();
    counts = '{9, 8, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0};
    check_counters(counts);
    check_idle();
    reg_write(QUOTA, 128);
    reg_write(CTRL, 1);

    // SEQUENCE WRAP
    send_segment(43, 8190, 16);
    expect_release(43, 8190, 16);
    expect_release(43, 8191, 16);
    expect_release(43, 0, 16);
    expect_release(43, 1, 16);
    send_segment(43, 0, 16);
    send_segment(43, 1, 16);
    send_segment(43, 8191, 16);
    send_segment(43, 8191, 16);
    drain();
    check_idle();
  endtask
