  // EVICTION AGAINST EGRESS READS
  // Flow 60 gets whole-page segments that wait and are evicted one at a time,
  // while flow 61 streams in-order segments, so evict reads and egress reads
  // ask for the same banks in the same cycles. Egress and eviction both take
  // lines through all four banks, so the meetings cover every bank. The
  // evicted segments are then prefetched, and their bytes are checked at
  // egress like every other release.
  bit bank_slots_running;

  task automatic test_bank_slots();
    logic [31:0] counts [COUNTERS];
    int evicts = 0;
    int stream_seq = 1;
    int streamed = 0;
    int rounds = 4;

    set_base();
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    send_segment(60, 0, 16);
    expect_release(60, 0, 16);
    send_segment(61, 0, 16);
    expect_release(61, 0, 16);
    drain();

    // egress pattern
    // Egress stalls of one or two cycles keep moving the egress reads
    // against the eviction's bank order. At a steady out_ready the two
    // settle one bank apart and rarely meet again.
    bank_slots_running = 1;
    fork
      while (bank_slots_running) begin
        out_ready <= egress_draw.range(1);
        repeat (egress_draw.range(2, 1))
          @(posedge core_clk);
        #(DRIVE_DELAY);
      end
    join_none

    // evictions under streaming
    for (int round = 0; round < rounds; round++) begin
      int bursts = write_bursts + 32;
      int tries = 0;
      send_segment(60, 2 + round, 2048);
      while (write_bursts < bursts && tries < 40) begin
        int length = draw.range(2048, 256);
        expect_release(61, stream_seq, length);
        send_segment(61, stream_seq, length);
        stream_seq++;
        streamed++;
        tries++;
      end
      evicts++;
      wait_counter(EVICTS, evicts, $sformatf("EVICTS after sequence %0d of flow 60", 2 + round));
    end
    bank_slots_running = 0;
    #(DRIVE_DELAY);
    drain();

    // prefetch and release
    reg_write(QUOTA, 128);
    for (int seq = 1; seq < 2 + rounds; seq++)
      expect_release(60, seq, seq == 1 ? 30 : 2048);
    send_segment(60, 1, 30);
    drain();
    counts = '{default: 0};
    counts[0] = 2 + rounds + 1 + streamed;
    counts[1] = counts[0];
    counts[7] = rounds;
    counts[9] = rounds;
    check_counters(counts);
    check_idle();
    check_balance();
  endtask
