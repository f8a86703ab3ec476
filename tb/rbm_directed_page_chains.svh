  // PAGE CHAINS AT LINE RATE
  // A backlog of long in-order segments, fully received while out_ready was
  // low, must leave one line a cycle once out_ready rises. Meanwhile late
  // one-line segments of a flow with a waiting segment arrive every few
  // cycles, so the link memory sees reads for their decisions between the
  // reads that walk the backlog's page chains.
  localparam int CHAIN_FLOW = 21;
  localparam int LATE_FLOW = 90;
  localparam int CHAIN_SEGMENTS = 4;
  localparam int CHAIN_LINES = 128;

  task automatic test_page_chains();
    int backlog_lines = CHAIN_SEGMENTS * CHAIN_LINES;
    int late_sent = 0;
    int taken = 0;
    int first_edge = -1;
    int last_edge = -1;
    int stall_edge = -1;
    int edge_number = 0;
    bit draining = 1;
    logic [31:0] values [COUNTERS];

    // flow with a waiting segment, so its first lines read the link memory
    reg_write(TIMEOUT, 0);
    expect_release(LATE_FLOW, 0, 16);
    send_segment(LATE_FLOW, 0, 16);
    send_segment(LATE_FLOW, 2, 16);
    drain();

    // backlog taken while egress is stopped
    out_ready <= 0;
    for (int s = 0; s < CHAIN_SEGMENTS; s++) begin
      expect_release(CHAIN_FLOW, 300 + s, 16 * CHAIN_LINES);
      send_segment(CHAIN_FLOW, 300 + s, 16 * CHAIN_LINES);
    end
    repeat (20)
      @(posedge core_clk);
    #(DRIVE_DELAY);

    // drain at line rate against late arrivals
    out_ready <= 1;
    fork
      while (draining) begin
        @(posedge core_clk);
        edge_number++;
        if (out_valid && out_ready) begin
          if (taken == 0)
            first_edge = edge_number;
          else if (edge_number != last_edge + 1 && stall_edge < 0)
            stall_edge = last_edge + 1;
          last_edge = edge_number;
          taken++;
          if (taken == backlog_lines)
            draining = 0;
        end
        if (edge_number > 4 * backlog_lines)
          draining = 0;
      end
      while (draining) begin
        logic [127:0] data;
        int waited;
        repeat (2 + draw.range(4))
          @(posedge core_clk);
        #(DRIVE_DELAY);
        for (int b = 0; b < 16; b++)
          data[8 * b +: 8] = seg_byte(LATE_FLOW, 0, b);
        in_valid <= 1;
        in_data <= data;
        in_flow <= 7'(LATE_FLOW);
        in_seq <= 13'd0;
        in_start <= 1;
        in_end <= 1;
        in_bytes <= 5'd16;
        waited = 0;
        do begin
          @(posedge core_clk);
          waited++;
        end while (!in_ready && waited < 1000);
        if (!in_ready)
          fail("a late line is not taken");
        #(DRIVE_DELAY);
        in_valid <= 0;
        in_start <= 0;
        in_end <= 0;
        late_sent++;
      end
    join
    expect_equal("backlog lines taken", taken, backlog_lines);
    if (stall_edge >= 0)
      fail($sformatf("out_valid low at edge %0d of the backlog drain, %0d lines after its first transfer",
                     stall_edge, stall_edge - first_edge));

    // waiting segment released, then everything is back
    expect_release(LATE_FLOW, 1, 16);
    expect_release(LATE_FLOW, 2, 16);
    send_segment(LATE_FLOW, 1, 16);
    drain();
    check_idle();
    values = '{32'(7 + late_sent), 32'd7, 32'(late_sent), 32'd0, 32'd0, 32'd0, 32'd0,
               32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    check_counters(values);
  endtask
