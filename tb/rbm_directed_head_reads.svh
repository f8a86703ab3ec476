  // IN-ORDER BURSTS FROM AN IDLE SLICE
  // One-line segments back to back on flows with no gap, out_ready high.
  // Ingress must take a line every cycle. Each burst starts from an idle
  // slice, so the free pages that ingress takes are not yet coming back
  // from egress.
  localparam int BURST_FLOWS = 8;
  localparam int BURSTS = 12;
  localparam int BURST_SEGMENTS = 48;
  bit          burst_counting;
  int unsigned burst_stalls;

  always @(posedge core_clk)
    if (burst_counting && in_valid && !in_ready)
      burst_stalls++;

  task automatic test_head_reads();
    int next_seq [BURST_FLOWS];
    int first_flow;
    int lines;
    int allowed;

    first_flow = 40 + draw.range(BURST_FLOWS - 1);
    foreach (next_seq[f])
      next_seq[f] = draw.range(8191);
    burst_stalls = 0;
    lines = 0;

    // The first burst synchronizes the flows and is not counted.
    for (int burst = 0; burst <= BURSTS; burst++) begin
      drain();
      #(DRIVE_DELAY);
      burst_counting = burst != 0;
      for (int i = 0; i < BURST_SEGMENTS; i++) begin
        int f = i % BURST_FLOWS;
        expect_release(first_flow + f, next_seq[f], 16);
        send_segment(first_flow + f, next_seq[f], 16);
        next_seq[f] = (next_seq[f] + 1) % SEQ_MOD;
        lines += burst != 0;
      end
      burst_counting = 0;
    end
    drain();

    // Line rate is 16.97 GB/s and the bound is 16.9, so at most 0.41% of
    // the offered cycles may pass without a transfer.
    allowed = int'($floor(lines * (1.0 - 16.9 / 16.97)));
    $display("rbm_directed: %0d one-line segments in %0d bursts, in_ready low on %0d offered cycles (at most %0d)",
             lines, BURSTS, burst_stalls, allowed);
    if (burst_stalls > allowed)
      fail($sformatf("in-order one-line segments from an idle slice: in_ready low on %0d of %0d offered cycles, at most %0d",
                     burst_stalls, lines + burst_stalls, allowed));

    reg_check(IN_SEGMENTS, 32'(lines + BURST_SEGMENTS), "IN_SEGMENTS after the bursts");
    reg_check(OUT_SEGMENTS, 32'(lines + BURST_SEGMENTS), "OUT_SEGMENTS after the bursts");
    check_balance();
    check_idle();
  endtask
