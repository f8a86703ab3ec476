  // ONE-LINE SEGMENT AT INGRESS
  // For timed checks that count edges themselves instead of using send_segment.
  task automatic offer_line(input int flow, input int seq);
    logic [127:0] data;
    for (int b = 0; b < 16; b++)
      data[8 * b +: 8] = seg_byte(flow, seq, b);
    in_valid <= 1;
    in_data <= data;
    in_flow <= 7'(flow);
    in_seq <= 13'(seq);
    in_start <= 1;
    in_end <= 1;
    in_bytes <= 5'd16;
  endtask

  task automatic withdraw_line();
    in_valid <= 0;
    in_start <= 0;
    in_end <= 0;
  endtask

  // TIMED APB ACCESS
  // Drives the setup phase at once, so the caller must be just past an edge.
  // Returns the times of the edges from the setup edge to the completing one.
  task automatic apb_timed_read(input logic [11:0] address, output real edges [$], output logic [31:0] rdata);
    edges.delete();
    apb_paddr <= address;
    apb_pwrite <= 0;
    apb_pwdata <= 32'hDEAD_BEEF;
    apb_pstrb <= 4'h0;
    apb_psel <= 1;
    apb_penable <= 0;
    @(posedge apb_clk);
    edges.push_back($realtime);
    #(DRIVE_DELAY);
    apb_penable <= 1;
    do begin
      @(posedge apb_clk);
      edges.push_back($realtime);
    end while (!apb_pready && edges.size() < 400);
    rdata = apb_prdata;
    if (!apb_pready)
      fail($sformatf("timed read of %03h got no pready", address));
    else if (apb_pslverr)
      fail($sformatf("timed read of %03h got pslverr", address));
    #(DRIVE_DELAY);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // INGRESS DURING ANOTHER DOMAIN'S RESET
  // A line offered just after a core edge is taken at the next one, and
  // in_ready then stays high for the given number of edges.
  task automatic take_at_once(input int flow, input int seq, input int edges, input string during);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    expect_release(flow, seq, 16);
    offer_line(flow, seq);
    @(posedge core_clk);
    if (!in_ready)
      fail($sformatf("a line offered during %s is not taken at the first edge", during));
    #(DRIVE_DELAY);
    withdraw_line();
    for (int edge_number = 2; edge_number <= edges; edge_number++) begin
      @(posedge core_clk);
      if (!in_ready)
        fail($sformatf("in_ready low at core edge %0d during %s", edge_number, during));
    end
  endtask

  // FIRST TRANSFERS AFTER EACH RESET
  // Every count starts at edge 1, the first rising edge of the domain's own
  // clock after its reset pin rises. Each pin rises just after an edge.
  task automatic test_starts();
    real apb_edges [$];
    real last_low_edge;
    logic [31:0] rdata;
    int taken_edge;
    int out_edge;
    int count;

    // CORE RESET ALONE
    // The APB side sees the core leave ready two apb_clk edges after the
    // assertion, so the ID read, started three edges in, waits for
    // initialization.
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n <= 0;
    fork
      begin
        repeat (40)
          @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n <= 1;
        expect_release(52, 700, 16);
        offer_line(52, 700);
        taken_edge = 0;
        out_edge = 0;
        for (int edge_number = 1; edge_number <= 200 && out_edge == 0; edge_number++) begin
          @(posedge core_clk);
          if (out_valid && out_ready)
            out_edge = edge_number;
          if (in_ready && taken_edge == 0) begin
            taken_edge = edge_number;
            #(DRIVE_DELAY);
            withdraw_line();
          end else if (taken_edge == 0) begin
            last_low_edge = $realtime;
          end
        end
        expect_equal("core edge at which the first line is taken", taken_edge, 141);
        expect_equal("core edge at which the first line leaves", out_edge, 148);
      end
      begin
        repeat (3)
          @(posedge apb_clk);
        #(DRIVE_DELAY);
        apb_timed_read(ID, apb_edges, rdata);
        expect_equal("ID read during initialization", rdata, 32'h5242_4D01);
      end
    join
    count = 0;
    foreach (apb_edges[i])
      if (apb_edges[i] > last_low_edge)
        count++;
    expect_equal("apb_clk edges after the last core edge with in_ready low, up to the completion of the waiting read", count, 7);
    drain();

    // MEM RESET ALONE
    // Ingress and APB go on as usual while the mem domain is in reset.
    @(posedge mem_clk);
    #(DRIVE_DELAY);
    mem_rst_n <= 0;
    fork
      begin
        repeat (6)
          @(posedge mem_clk);
        #(DRIVE_DELAY);
        mem_rst_n <= 1;
        for (int edge_number = 1; edge_number <= 6; edge_number++) begin
          @(posedge mem_clk);
          expect_equal($sformatf("axi_rready at mem edge %0d", edge_number), axi_rready, edge_number >= 3);
          expect_equal($sformatf("axi_bready at mem edge %0d", edge_number), axi_bready, edge_number >= 4);
          if (axi_awvalid || axi_arvalid || axi_wvalid)
            fail($sformatf("an AXI valid is high at mem edge %0d", edge_number));
        end
      end
      take_at_once(53, 800, 12, "a mem reset");
    join
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    mem_rst_n <= 0;
    fork
      begin
        repeat (4)
          @(posedge apb_clk);
        #(DRIVE_DELAY);
        mem_rst_n <= 1;
      end
      begin
        @(posedge apb_clk);
        #(DRIVE_DELAY);
        apb_timed_read(QUOTA, apb_edges, rdata);
        expect_equal("QUOTA read during a mem reset", rdata, 128);
        expect_equal("apb_clk edges from setup to completion during a mem reset", apb_edges.size(), 6);
      end
    join
    wait_mem_up();
    drain();

    // FIRST EVICTION AFTER A MEM RESET
    // The eviction is wanted while the mem domain is in reset, and its write
    // address waits for the crossing to come back up.
    set_base();
    reg_write(TIMEOUT, 0);
    reg_write(PREFETCH, 0);
    reg_write(QUOTA, 64);
    expect_release(54, 900, 16);
    send_segment(54, 900, 16);
    @(posedge mem_clk);
    #(DRIVE_DELAY);
    mem_rst_n <= 0;
    send_segment(54, 903, 300);
    repeat (300)
      @(posedge core_clk);
    @(posedge mem_clk);
    #(DRIVE_DELAY);
    mem_rst_n <= 1;
    for (int edge_number = 1; edge_number <= 9; edge_number++) begin
      @(posedge mem_clk);
      if (axi_awvalid || axi_arvalid)
        fail($sformatf("an AXI address is offered at mem edge %0d after a mem reset", edge_number));
    end
    wait_counter(EVICTS, 1, "EVICTS after a mem reset");
    reg_write(QUOTA, 128);
    expect_release(54, 901, 20);
    expect_release(54, 902, 20);
    expect_release(54, 903, 300);
    send_segment(54, 901, 20);
    send_segment(54, 902, 20);
    drain();
    check_idle();

    // APB RESET ALONE
    // The read is set up at edge 1 and completes at edge 9.
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_rst_n <= 0;
    fork
      begin
        repeat (6)
          @(posedge apb_clk);
        #(DRIVE_DELAY);
        apb_rst_n <= 1;
        apb_timed_read(QUOTA, apb_edges, rdata);
        expect_equal("QUOTA read right after an APB reset", rdata, 128);
        expect_equal("apb_clk edges from setup to completion after an APB reset", apb_edges.size(), 9);
      end
      take_at_once(55, 100, 60, "an APB reset");
    join
    drain();
    check_idle();
  endtask

  // HELD PAGES AROUND RELEASES
  // PAGES[24:16] counts the pages of waiting segments, so it falls by the
  // whole chain of a released segment once the release has settled. The
  // release walks the chain in the link memory while ingress and egress
  // write the neighbouring entries. Spilling is off, so the QUOTA of 192
  // lets flow 99 keep 96 pages waiting throughout.
  task automatic test_releases();
    logic [31:0] value;
    int next_line;

    set_base();
    reg_write(CTRL, 0);
    reg_write(QUOTA, 192);
    reg_write(TIMEOUT, 0);
    expect_release(99, 5000, 16);
    send_segment(99, 5000, 16);
    for (int seq = 5002; seq <= 5013; seq++)
      send_segment(99, seq, 512);

    // IN-ORDER LINES ON A FLOW WITH A GAP, BEHIND A RELEASE
    // Each round releases a segment of 2 to 30 pages on one flow, then
    // one-line segments stream in on another flow that has a gap. Every
    // other round holds out_ready low, so the released pages stay on chip.
    for (int round = 0; round < 52; round++) begin
      int gap_flow = round % 40;
      int release_flow = 40 + round % 40;
      int length = 100 + 150 * (round / 2 % 13);
      int seq = 1000 + 101 * (round / 40);
      int release_seq = 2000 + 3 * (round / 40);
      expect_release(gap_flow, seq, 16);
      send_segment(gap_flow, seq, 16);
      send_segment(gap_flow, seq + 100, 20);
      expect_release(release_flow, release_seq, 16);
      send_segment(release_flow, release_seq, 16);
      send_segment(release_flow, release_seq + 2, length);
      repeat (20)
        @(posedge core_clk);
      #(DRIVE_DELAY);
      expect_release(release_flow, release_seq + 1, 16);
      expect_release(release_flow, release_seq + 2, length);
      if (round % 2 == 1)
        out_ready <= 0;
      send_segment(release_flow, release_seq + 1, 16);
      repeat (round / 26)
        @(posedge core_clk);
      #(DRIVE_DELAY);
      for (int line = 1; line <= 60; line++) begin
        expect_release(gap_flow, seq + line, 16);
        send_segment(gap_flow, seq + line, 16);
      end
      if (round % 2 == 1) begin
        repeat (100)
          @(posedge core_clk);
        reg_read(PAGES, value);
        expect_equal($sformatf("PAGES[24:16] with out_ready low in release round %0d", round), value[24:16], 97);
      end
      #(DRIVE_DELAY);
      drain();
      reg_check(PAGES, 32'h0061_009F, $sformatf("PAGES after release round %0d", round));
      for (int line = 61; line < 100; line++) begin
        expect_release(gap_flow, seq + line, 16);
        send_segment(gap_flow, seq + line, 16);
      end
      expect_release(gap_flow, seq + 100, 20);
      drain();
    end

    // CHAINED RELEASES INTO THE EGRESS LIST
    // With out_ready low, one-line segments of flow 120 fill the release
    // queue, so the chain that the gap filler releases on flow 121 goes to
    // the list, whose writes land on the first pages that the release walks
    // read.
    expect_release(120, 0, 16);
    send_segment(120, 0, 16);
    expect_release(121, 0, 16);
    send_segment(121, 0, 16);
    next_line = 1;
    for (int round = 0; round < 8; round++) begin
      int base = 1 + 7 * round;
      for (int seq = base + 1; seq <= base + 6; seq++)
        send_segment(121, seq, 64 + 16 * ((seq + round) % 5));
      out_ready <= 0;
      for (int count = 0; count < 6 + round; count++) begin
        expect_release(120, next_line, 16);
        send_segment(120, next_line, 16);
        next_line++;
      end
      for (int seq = base; seq <= base + 6; seq++)
        expect_release(121, seq, seq == base ? 16 : 64 + 16 * ((seq + round) % 5));
      send_segment(121, base, 16);
      repeat (100)
        @(posedge core_clk);
      reg_read(PAGES, value);
      expect_equal($sformatf("PAGES[24:16] with out_ready low in list round %0d", round), value[24:16], 96);
      #(DRIVE_DELAY);
      drain();
    end

    for (int seq = 5001; seq <= 5013; seq++)
      expect_release(99, seq, seq == 5001 ? 16 : 512);
    send_segment(99, 5001, 16);
    drain();
    check_idle();
    check_balance();
    reg_write(QUOTA, 128);
    reg_write(CTRL, 1);
  endtask

  // MIXED TRAFFIC
  // Eight flows get in-order, ahead, duplicate and late segments of random
  // lengths while out_ready toggles. Gaps never expire and the waiting pages
  // stay below the eviction threshold, so every outcome follows from the
  // arrival order.
  bit mix_running;

  task automatic test_mix();
    int flows = 8;
    int next [128];
    int waiting [128][int];
    int waiting_pages = 0;

    set_base();
    reg_write(TIMEOUT, 0);
    for (int f = 0; f < flows; f++) begin
      next[90 + f] = 16 * f + 1;
      expect_release(90 + f, 16 * f, 16);
      send_segment(90 + f, 16 * f, 16);
    end
    mix_running = 1;
    fork
      while (mix_running) begin
        bit ready;
        ready = egress_draw.range(99) < 60;
        out_ready <= ready;
        repeat (egress_draw.range(ready ? 30 : 25, 1))
          @(posedge core_clk);
        #(DRIVE_DELAY);
      end
    join_none

    for (int n = 0; n < 4000; n++) begin
      int flow = 90 + draw.range(flows - 1);
      int kind = draw.range(99);
      int length = draw.range(1) ? draw.range(16, 1) : draw.range(400, 17);
      int pages = ((length + 15) / 16 + 3) / 4;
      int bubbles = draw.range(3) == 0 ? draw.range(30) : 0;
      if (kind < 45) begin
        int seq = next[flow];
        expect_release(flow, seq, length);
        next[flow] = (next[flow] + 1) % SEQ_MOD;
        while (waiting[flow].exists(next[flow])) begin
          expect_release(flow, next[flow], waiting[flow][next[flow]]);
          waiting_pages -= ((waiting[flow][next[flow]] + 15) / 16 + 3) / 4;
          waiting[flow].delete(next[flow]);
          next[flow] = (next[flow] + 1) % SEQ_MOD;
        end
        send_segment(flow, seq, length, bubbles);
      end else if (kind < 80) begin
        int seq = (next[flow] + draw.range(8, 1)) % SEQ_MOD;
        if (waiting[flow].exists(seq)) begin
          send_segment(flow, seq, waiting[flow][seq], bubbles);
        end else if (waiting[flow].size() < 15 && waiting_pages + pages <= 50) begin
          waiting[flow][seq] = length;
          waiting_pages += pages;
          send_segment(flow, seq, length, bubbles);
        end
      end else begin
        send_segment(flow, (next[flow] + SEQ_MOD - draw.range(20, 1)) % SEQ_MOD, length, bubbles);
      end
    end
    mix_running = 0;

    // fill the remaining gaps
    for (int f = 0; f < flows; f++) begin
      int flow = 90 + f;
      while (waiting[flow].size() != 0) begin
        int seq = next[flow];
        expect_release(flow, seq, 16);
        next[flow] = (next[flow] + 1) % SEQ_MOD;
        while (waiting[flow].exists(next[flow])) begin
          expect_release(flow, next[flow], waiting[flow][next[flow]]);
          waiting[flow].delete(next[flow]);
          next[flow] = (next[flow] + 1) % SEQ_MOD;
        end
        send_segment(flow, seq, 16);
      end
    end
    repeat (40)
      @(posedge core_clk);
    #(DRIVE_DELAY);
    drain();
    check_idle();
    check_balance();
  endtask
