  // APB MASTER
  logic [31:0] apb_last_rdata;
  bit          apb_last_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe);
    int waited = 0;
    @(posedge apb_clk);
    #1;
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= write ? wdata : 32'hDEAD_BEEF;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_pprot <= 3'(draw.next());
    apb_psel <= 1;
    apb_penable <= 0;
    @(posedge apb_clk);
    #1;
    apb_penable <= 1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready)
        break;
      waited++;
      if (waited == 4000) begin
        fail($sformatf("apb access to %03h got no pready", address));
        break;
      end
    end
    apb_last_rdata = apb_prdata;
    apb_last_error = apb_pslverr;
    #1;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe = 4'hF);
    apb_access(1, address, wdata, strobe);
    if (apb_last_error)
      fail($sformatf("write of %03h got pslverr", address));
    if (apb_last_rdata != '0)
      fail($sformatf("write of %03h returned prdata %08h, not 0", address, apb_last_rdata));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_access(0, address, '0, 4'h0);
    if (apb_last_error)
      fail($sformatf("read of %03h got pslverr", address));
    rdata = apb_last_rdata;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // Access that the slice must refuse: pslverr with prdata 0.
  task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe);
    apb_access(write, address, wdata, strobe);
    if (!apb_last_error)
      fail($sformatf("%s of %03h got no pslverr", write ? "write" : "read", address));
    if (apb_last_rdata != '0)
      fail($sformatf("refused %s of %03h returned prdata %08h", write ? "write" : "read", address, apb_last_rdata));
  endtask

  // SEGMENT BYTES
  // Every copy of one sequence carries the same bytes.
  function automatic logic [7:0] seg_byte(int flow, int seq, int index);
    return 8'(flow * 29 + seq * 7 + index + (index >> 8) * 3 + (seq >> 8) * 5);
  endfunction

  // INGRESS SOURCE
  // Inputs change a little after the edge, because the slice clocks its
  // flops through the scan clock multiplexer, a few deltas behind the port.
  // Every slice input is also driven with a nonblocking assignment, so a
  // change made on an edge reaches the slice and the monitors after it.
  localparam realtime DRIVE_DELAY = 0.05;
  int unsigned lines_in;

  // After one line has waited INGRESS_WAIT cycles, the section sends nothing more.
  localparam int INGRESS_WAIT = 40000;
  bit ingress_stuck;

  task automatic send_segment(input int flow, input int seq, input int length, input int bubble_percent = 0);
    int lines = (length + 15) / 16;
    int waited = 0;
    bit taken;
    if (ingress_stuck)
      return;

    // A call can come at any phase, after an APB access for one, and a line
    // offered on a core edge is taken at that edge or the next depending on
    // event order. The first line therefore goes out just after an edge.
    if (!core_clk)
      @(posedge core_clk);
    #(DRIVE_DELAY);

    for (int line = 0; line < lines; line++) begin
      int count = (line == lines - 1) ? length - 16 * line : 16;
      logic [127:0] data;
      for (int b = 0; b < 16; b++)
        data[8 * b +: 8] = (b < count) ? seg_byte(flow, seq, 16 * line + b) : 8'(draw.next());
      while (draw.range(99) < bubble_percent) begin
        in_valid <= 0;
        @(posedge core_clk);
        #(DRIVE_DELAY);
      end
      in_valid <= 1;
      in_data <= data;
      in_flow <= 7'(flow);
      in_seq <= 13'(seq);
      in_start <= line == 0;
      in_end <= line == lines - 1;
      in_bytes <= 5'(count);
      do begin
        @(posedge core_clk);
        taken = in_ready;
        waited++;
      end while (!taken && waited < INGRESS_WAIT);
      #(DRIVE_DELAY);
      if (!taken) begin
        fail($sformatf("in_ready stays low for %0d cycles in sequence %0d of flow %0d", INGRESS_WAIT, seq, flow));
        ingress_stuck = 1;
        in_valid <= 0;
        return;
      end
      lines_in++;
      in_valid <= 0;
      in_start <= 0;
      in_end <= 0;
    end
  endtask

  // EGRESS EXPECTATION
  // Per flow, the segments to be released in order, each with the out_gap
  // value that the frame starting at it must carry.
  typedef struct {
    int seq;
    int length;
    bit gap;
  } release_t;

  release_t expected [128][$];
  int       offset [128];         // bytes of the head expectation already seen
  bit       in_frame;
  int       frame_flow;
  int unsigned lines_out;
  int unsigned frames_out;
  int unsigned gaps_out;

  function automatic void expect_release(int flow, int seq, int length, bit gap = 0);
    release_t entry;
    entry.seq = seq % SEQ_MOD;
    entry.length = length;
    entry.gap = gap;
    expected[flow].push_back(entry);
  endfunction

  function automatic int pending_releases();
    int total = 0;
    foreach (expected[f])
      total += expected[f].size();
    return total;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || !active) begin
      in_frame = 0;
    end else if (out_valid && out_ready) begin
      int flow;
      flow = out_flow;
      lines_out++;
      if (out_start) begin
        frames_out++;
        if (in_frame)
          fail($sformatf("frame on flow %0d starts inside a frame of flow %0d", flow, frame_flow));
        in_frame = 1;
        frame_flow = flow;
        if (expected[flow].size() == 0) begin
          fail($sformatf("unexpected frame on flow %0d", flow));
        end else begin
          if (offset[flow] != 0)
            fail($sformatf("frame on flow %0d starts %0d bytes into sequence %0d", flow, offset[flow], expected[flow][0].seq));
          if (out_gap !== expected[flow][0].gap)
            fail($sformatf("frame at sequence %0d of flow %0d has out_gap %0b", expected[flow][0].seq, flow, out_gap));
          if (out_gap)
            gaps_out++;
        end
      end else begin
        if (out_gap)
          fail("out_gap set on a line without out_start");
        if (!in_frame)
          fail($sformatf("line on flow %0d outside a frame", flow));
        else if (flow != frame_flow)
          fail($sformatf("line of flow %0d inside a frame of flow %0d", flow, frame_flow));
      end
      if (out_bytes == 0 || out_bytes > 16)
        fail($sformatf("out_bytes %0d", out_bytes));
      if (!out_end && out_bytes != 16)
        fail($sformatf("line of %0d bytes on flow %0d before the end of its frame", out_bytes, flow));

      // bytes against the expected segments, which may be joined
      for (int b = 0; b < out_bytes; b++) begin
        if (expected[flow].size() == 0) begin
          fail($sformatf("extra bytes on flow %0d", flow));
          break;
        end
        if (offset[flow] == 0 && b != 0 && expected[flow][0].gap)
          fail($sformatf("sequence %0d of flow %0d follows a skip but is joined to a frame", expected[flow][0].seq, flow));
        if (out_data[8 * b +: 8] !== seg_byte(flow, expected[flow][0].seq, offset[flow]))
          fail($sformatf("byte %0d of sequence %0d on flow %0d is %02h, expected %02h", offset[flow], expected[flow][0].seq, flow,
                         out_data[8 * b +: 8], seg_byte(flow, expected[flow][0].seq, offset[flow])));
        offset[flow]++;
        if (offset[flow] == expected[flow][0].length) begin
          void'(expected[flow].pop_front());
          offset[flow] = 0;
        end
      end
      if (out_end) begin
        in_frame = 0;
        if (offset[flow] != 0)
          fail($sformatf("frame on flow %0d ends inside a segment", flow));
      end
    end
  end

  // Wait until every expected segment has left, with out_ready high.
  task automatic drain(input int limit_cycles = 60000);
    int waited = 0;
    out_ready <= 1;
    while (pending_releases() != 0 && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (pending_releases() != 0) begin
      foreach (expected[f])
        if (expected[f].size() != 0)
          fail($sformatf("flow %0d: %0d segments never left, first sequence %0d", f, expected[f].size(), expected[f][0].seq));
      foreach (expected[f])
        expected[f].delete();
    end
    repeat (40)
      @(posedge core_clk);
  endtask

  // AXI MEMORY
  logic [39:0]  spill_base;
  logic [127:0] memory [longint];
  logic [39:0]  aw_queue [$];
  logic [127:0] w_data [$];
  logic [15:0]  w_strb [$];
  bit           w_last [$];
  bit           b_queue [$];          // error flag of each pending write response
  int           write_bursts;
  int           read_bursts;
  int           fail_writes;          // the next bursts to answer with SLVERR
  int           fail_reads;
  bit           hold_aw;
  bit           hold_w;
  bit           hold_b;
  bit           hold_ar;
  bit           hold_r;
  int           stall_percent;
  bit           padded_check;         // beats after a core reset must carry no strobe
  int           padded_real;
  int           mem_up_cycles;

  typedef struct {
    logic [2:0]  id;
    logic [39:0] addr;
    int          beat;
    bit          error;
  } read_t;
  read_t reads [$];

  function automatic void check_burst(string kind, logic [39:0] address, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    if (len != 8'd3 || size != 3'd4 || burst != 2'd1)
      fail($sformatf("%s burst len %0d size %0d type %0d", kind, len, size, burst));
    if (address[5:0] != 0)
      fail($sformatf("%s address %010h not 64-byte aligned", kind, address));
    if (address[39:19] != spill_base[39:19])
      fail($sformatf("%s address %010h outside the region at %010h", kind, address, spill_base));
    if (address[18:11] == 0)
      fail($sformatf("%s address %010h in the space of descriptor 0", kind, address));
  endfunction

  always @(posedge mem_clk) begin
    if (!mem_rst_n || !active) begin
      mem_up_cycles = 0;
      aw_queue.delete();
      w_data.delete();
      w_strb.delete();
      w_last.delete();
      b_queue.delete();
      reads.delete();
      axi_awready <= #(DRIVE_DELAY) 0;
      axi_wready <= #(DRIVE_DELAY) 0;
      axi_bvalid <= #(DRIVE_DELAY) 0;
      axi_arready <= #(DRIVE_DELAY) 0;
      axi_rvalid <= #(DRIVE_DELAY) 0;
    end else begin
      // transfers at this edge
      if (axi_awvalid && axi_awready) begin
        check_burst("write", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        if (axi_awid != 0)
          fail($sformatf("awid %0d", axi_awid));
        aw_queue.push_back(axi_awaddr);
      end
      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb != '0 && axi_wstrb != '1)
          fail($sformatf("wstrb %04h", axi_wstrb));
        if (padded_check && axi_wstrb != '0) begin
          padded_real++;
          if (padded_real > 1)
            fail("write beat with strobes after a core reset, beyond the one already offered");
        end
        w_data.push_back(axi_wdata);
        w_strb.push_back(axi_wstrb);
        w_last.push_back(axi_wlast);
      end
      if (axi_bvalid && axi_bready)
        void'(b_queue.pop_front());
      if (axi_arvalid && axi_arready) begin
        read_t entry;
        check_burst("read", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        foreach (reads[i])
          if (reads[i].id == axi_arid)
            fail($sformatf("read ID %0d reused while outstanding", axi_arid));
        entry.id = axi_arid;
        entry.addr = axi_araddr;
        entry.beat = 0;
        entry.error = fail_reads > 0;
        if (fail_reads > 0)
          fail_reads--;
        reads.push_back(entry);
        read_bursts++;
      end
      if (axi_rvalid && axi_rready) begin
        foreach (reads[i]) begin
          if (reads[i].id == axi_rid) begin
            reads[i].beat++;
            if (reads[i].beat == 4)
              reads.delete(i);
            break;
          end
        end
      end
      if (!axi_rready && mem_up_cycles > 8)
        fail("rready low with the mem domain out of reset");
      mem_up_cycles++;

      // a whole write burst goes to memory
      while (aw_queue.size() > 0 && w_data.size() >= 4) begin
        logic [39:0] address;
        address = aw_queue.pop_front();
        for (int beat = 0; beat < 4; beat++) begin
          logic [127:0] data;
          logic [15:0] strobe;
          bit last;
          data = w_data.pop_front();
          strobe = w_strb.pop_front();
          last = w_last.pop_front();
          if (last != (beat == 3))
            fail($sformatf("wlast %0b on beat %0d", last, beat));
          if (strobe == '1)
            memory[address + 16 * beat] = data;
        end
        b_queue.push_back(fail_writes > 0);
        if (fail_writes > 0)
          fail_writes--;
        write_bursts++;
      end

      // outputs for the next edge
      axi_awready <= #(DRIVE_DELAY) !hold_aw && axi_draw.range(99) >= stall_percent;
      axi_wready <= #(DRIVE_DELAY) !hold_w && axi_draw.range(99) >= stall_percent;
      axi_arready <= #(DRIVE_DELAY) !hold_ar && axi_draw.range(99) >= stall_percent;
      if (!axi_bvalid || axi_bready) begin
        axi_bvalid <= #(DRIVE_DELAY) 0;
        if (!hold_b && b_queue.size() > 0) begin
          axi_bvalid <= #(DRIVE_DELAY) 1;
          axi_bresp <= #(DRIVE_DELAY) b_queue[0] ? 2'b10 : 2'b00;
          axi_bid <= #(DRIVE_DELAY) '0;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        axi_rvalid <= #(DRIVE_DELAY) 0;
        if (!hold_r && reads.size() > 0 && axi_draw.range(99) >= stall_percent) begin
          int pick;
          logic [39:0] address;
          pick = axi_draw.range(reads.size() - 1);
          address = reads[pick].addr + 16 * reads[pick].beat;
          axi_rvalid <= #(DRIVE_DELAY) 1;
          axi_rid <= #(DRIVE_DELAY) reads[pick].id;
          if (memory.exists(address))
            axi_rdata <= #(DRIVE_DELAY) memory[address];
          else
            axi_rdata <= #(DRIVE_DELAY) {4{32'hBAD0_0BAD}};
          axi_rresp <= #(DRIVE_DELAY) reads[pick].error ? 2'b10 : 2'b00;
          axi_rlast <= #(DRIVE_DELAY) reads[pick].beat == 3;
        end
      end
    end
  end

  // RESET AND START
  task automatic wait_init();
    logic [31:0] value;
    int tries = 0;
    do begin
      reg_read(STATUS, value);
      tries++;
    end while (!value[0] && tries < 100);
    if (!value[0])
      fail("STATUS.init_done never rose");
  endtask

  task automatic power_up();
    spill_base = 40'h5A_3C18_0000;
    ingress_stuck = 0;
    #0.2;
    core_rst_n <= 0;
    mem_rst_n <= 0;
    apb_rst_n <= 0;
    repeat (8)
      @(posedge apb_clk);
    core_rst_n <= 1;
    mem_rst_n <= 1;
    apb_rst_n <= 1;
    wait_init();
  endtask

  task automatic set_base();
    reg_write(CTRL, 0);
    reg_write(SPILL_BASE_LO, {spill_base[31:19], 19'h7_FFFF});
    reg_write(SPILL_BASE_HI, {24'hFF_FFFF, spill_base[39:32]});
    reg_write(CTRL, 1);
  endtask

  task automatic check_counters(input logic [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++)
      if (values[i] != 32'hFFFF_FFFF)
        reg_check(12'(IN_SEGMENTS + 4 * i), values[i], COUNTER_NAMES[i]);
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      logic [3:0] strobe;
      logic [31:0] value;
      strobe = 4'(draw.next());
      value = draw.next();
      reg_write(12'(IN_SEGMENTS + 4 * i), value, strobe);
    end
  endtask

  // Idle state: nothing waits, every page is free and no descriptor is used.
  task automatic check_idle();
    reg_check(PAGES, 32'h0000_0100, "PAGES at idle");
    reg_check(DESCS, 32'h0, "DESCS at idle");
  endtask

  // At idle every accepted segment has left or been counted once.
  task automatic check_balance();
    logic [31:0] value [COUNTERS];
    for (int i = 0; i < COUNTERS; i++)
      reg_read(12'(IN_SEGMENTS + 4 * i), value[i]);
    if (value[0] != accounted(value))
      fail($sformatf("IN_SEGMENTS %0d against OUT_SEGMENTS %0d, DROP_LATE %0d, DROP_QUOTA %0d, DROP_WINDOW %0d, LOST %0d",
                     value[0], value[1], value[2], value[3], value[4], value[6]));
  endtask
