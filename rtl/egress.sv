// Egress: release queue, page-chain walk and line reads toward the stitcher.
module egress
  import rbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RELEASES (port a first when both push in one cycle)
  input  logic [1:0]             rel_valid,
  input  logic [1:0][FLOW_W-1:0] rel_flow,
  input  logic [1:0][PAGE_W-1:0] rel_page,
  input  logic [1:0][BANK_W-1:0] rel_bank,
  input  logic [1:0]             rel_gap,
  input  logic [1:0]             rel_entry_valid,   // link entry of the first page attached
  input  logic [1:0][31:0]       rel_entry,
  input  logic [1:0]             rel_size_valid,    // segment size attached
  input  logic [1:0][6:0]        rel_lines,
  input  logic [1:0][3:0]        rel_bytes,
  output logic [3:0]             rel_count,

  // SEGMENT BEING RECEIVED
  input  logic                   live_active,
  input  logic                   live_recent,
  input  logic [PAGE_W-1:0]      live_first,
  input  logic [PAGE_W-1:0]      live_page,
  input  logic [4:0]             live_index,
  input  logic                   avail_active,
  input  logic [PAGE_W-1:0]      avail_first,
  input  logic [7:0]             avail_lines,
  input  logic                   end_valid,
  input  logic                   end_pulse,
  input  logic [PAGE_W-1:0]      end_first,
  input  logic [6:0]             end_lines,
  input  logic [3:0]             end_bytes,

  // LINK READS
  input  logic                   ing_write_valid,
  input  logic [6:0]             ing_write_word,
  output logic                   lr_req,
  output logic [PAGE_W-1:0]      lr_page,
  input  logic                   lr_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            lr_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // LINK WRITES OF THE RELEASE LIST
  output logic                   lw_req,
  output logic [PAGE_W-1:0]      lw_page,
  output logic [31:0]            lw_data,
  output logic [31:0]            lw_mask,
  input  logic                   lw_gnt,

  // PAGE BUFFER READ
  output logic                   er_valid,
  input  logic                   er_ready,
  output logic [BANK_W-1:0]      er_bank,
  output logic [PAGE_W-1:0]      er_row,
  input  logic                   er_rdata_valid,
  input  logic [LINE_W-1:0]      er_rdata,

  // PAGES BACK TO THE ALLOCATOR
  output logic                   free_valid,
  output logic [PAGE_W-1:0]      free_page,
  input  logic                   free_ready,

  // STITCHER
  output logic                   sv_valid,
  input  logic                   sv_ready,
  output logic [LINE_W-1:0]      sv_data,
  output logic [BYTES_W-1:0]     sv_bytes,
  output logic [FLOW_W-1:0]      sv_flow,
  output logic                   sv_seg_end,
  output logic                   sv_run_start,
  output logic                   sv_run_end,
  output logic                   sv_gap,

  output logic                   ev_out_segment
);

  // RELEASE QUEUE
  localparam int RQ = 8;

  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic [PAGE_W-1:0] page;
    logic [BANK_W-1:0] bank;
    logic              gap;
    logic              entry_valid;
    logic              entry_last;
    logic [7:0]        entry_next;
    logic              size_valid;
    logic [6:0]        lines;
    logic [3:0]        bytes;
  } release_t;

  release_t          rq [RQ];
  logic [2:0]        rq_rd;
  logic [2:0]        rq_wr;
  logic [3:0]        rq_count;
  release_t          rq_head;
  logic              rq_pop;
  release_t          in_rel [2];

  // RELEASE LIST IN THE LINK REGISTER FILE
  // Releases that find the queue nearly full wait in a list of their own.
  // The list runs through the held fields of each segment's first page,
  // which no one else uses once the segment is released: a node names the
  // next node's first page and that segment's flow, gap and bank. The head's
  // own flow, gap and bank stay in registers. So the number of releases that
  // may wait is bounded by the pages, and a first line is never refused for
  // lack of queue room while out_ready is low.
  localparam int OW = 8;
  localparam logic [31:0] LIST_MASK = 32'h1FFF_F800;

  typedef struct packed {
    logic              gap;
    logic [BANK_W-1:0] bank;
    logic [FLOW_W-1:0] flow;
  } list_meta_t;

  typedef struct packed {
    logic [PAGE_W-1:0] page;       // node whose link is written
    logic [PAGE_W-1:0] next;
    list_meta_t        meta;       // of the next node
  } list_write_t;

  logic [PAGE_W:0]   ov_count;
  logic [PAGE_W-1:0] ov_head;
  list_meta_t        ov_head_meta;
  logic [PAGE_W-1:0] ov_tail;
  logic              ov_next_valid;
  logic [PAGE_W-1:0] ov_next;
  list_meta_t        ov_next_meta;
  logic              ov_read_wait;
  logic              ov_pop;
  logic              to_list;
  list_write_t       ow [OW];
  logic [2:0]        ow_rd;
  logic [2:0]        ow_wr;
  logic [3:0]        ow_count;
  logic              head_link_pending;
  release_t          ov_item;

  // Once the list is in use, every release goes to its tail until it empties.
  assign to_list = ov_count != '0 || rq_count >= 4'(RQ - 2);
  assign head_link_pending = ow_count != '0 && ow[ow_rd].page == ov_head;
  assign ov_pop = ov_count != '0 && rq_count != 4'(RQ)
                  && (ov_count == 9'd1 ? rel_valid == 2'b00 : ov_next_valid || ov_read_wait);

  always_comb begin
    ov_item = '0;
    ov_item.flow = ov_head_meta.flow;
    ov_item.page = ov_head;
    ov_item.bank = ov_head_meta.bank;
    ov_item.gap = ov_head_meta.gap;
  end

  assign lw_req = ow_count != '0;
  assign lw_page = ow[ow_rd].page;
  assign lw_data = {3'd0, ow[ow_rd].meta, ow[ow_rd].next, 11'd0};
  assign lw_mask = LIST_MASK;

  // A release into an empty queue with no open segment loads at once.
  logic     take_new;
  logic     bypass;
  release_t load_item;
  logic     push_both;
  logic     push_one;
  release_t push_item;

  // The engine holds back new releases while the queue fills and egress
  // drains it, as that costs no more than a few cycles. Once egress has read
  // no line for 8 cycles (out_ready low), only the list's write queue limits
  // the engine, and the queue itself never fills.
  // The hold must end within the time that ingress's two request slots cover,
  // because in_ready may fall only for lack of pages. A longer hold refused
  // in-order first lines until ingress stopped with the buffer nearly empty.
  logic [3:0] rq_still;      // cycles without a line read while the queue is busy
  logic       rq_stuck;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rq_still <= '0;
    else if (er_valid && er_ready || rq_count < 4'd4)
      rq_still <= '0;
    else if (!rq_stuck)
      rq_still <= rq_still + 4'd1;
  end

  // While the list drains, new releases wait, so that it empties.
  assign rq_stuck = rq_still == 4'd8;
  assign rel_count = rq_stuck ? ow_count : ov_count != '0 ? 4'd4 + ow_count : rq_count;
  assign rq_head = rq[rq_rd];
  assign bypass = take_new && rq_count == '0 && ov_count == '0 && rel_valid != 2'b00;
  assign load_item = rq_count != '0 ? rq_head : (rel_valid[0] ? in_rel[0] : in_rel[1]);
  assign push_both = !to_list && !bypass && rel_valid == 2'b11;
  assign push_one = ov_pop || (!to_list && (bypass ? rel_valid == 2'b11 : rel_valid != 2'b00 && !push_both));
  assign push_item = ov_pop ? ov_item : (bypass || !rel_valid[0]) ? in_rel[1] : in_rel[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ov_count <= '0;
      ov_next_valid <= 1'b0;
      ow_rd <= '0;
      ow_wr <= '0;
      ow_count <= '0;
    end else begin
      logic [PAGE_W:0]   count;
      logic [PAGE_W-1:0] tail;
      logic [2:0]        wr;
      logic [3:0]        writes;
      count = ov_count;
      tail = ov_tail;
      wr = ow_wr;
      writes = '0;
      if (ov_read_wait) begin
        ov_next_valid <= 1'b1;
        ov_next <= lr_entry[18:11];
        ov_next_meta <= list_meta_t'(lr_entry[28:19]);
      end
      if (ov_pop) begin
        count = count - 9'd1;
        ov_head <= ov_read_wait ? lr_entry[18:11] : ov_next;
        ov_head_meta <= ov_read_wait ? list_meta_t'(lr_entry[28:19]) : ov_next_meta;
        ov_next_valid <= 1'b0;
      end
      if (to_list) begin
        for (int i = 0; i < 2; i++) begin
          if (rel_valid[i]) begin
            if (count == '0) begin
              ov_head <= in_rel[i].page;
              ov_head_meta <= '{gap: in_rel[i].gap, bank: in_rel[i].bank, flow: in_rel[i].flow};
            end else begin
              ow[wr] <= '{page: tail, next: in_rel[i].page,
                          meta: '{gap: in_rel[i].gap, bank: in_rel[i].bank, flow: in_rel[i].flow}};
              wr = wr + 3'd1;
              writes = writes + 4'd1;
            end
            tail = in_rel[i].page;
            count = count + 9'd1;
          end
        end
      end
      ov_count <= count;
      ov_tail <= tail;
      ow_wr <= wr;
      if (lw_req && lw_gnt)
        ow_rd <= ow_rd + 3'd1;
      ow_count <= ow_count + writes - 4'(lw_req && lw_gnt);
    end
  end

  // The size of a segment that has just ended is taken from ingress.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      in_rel[i].flow = rel_flow[i];
      in_rel[i].page = rel_page[i];
      in_rel[i].bank = rel_entry_valid[i] ? rel_entry[i][10:9] : rel_bank[i];
      in_rel[i].gap = rel_gap[i];
      in_rel[i].entry_valid = rel_entry_valid[i];
      in_rel[i].entry_last = rel_entry[i][8];
      in_rel[i].entry_next = rel_entry[i][7:0];
      in_rel[i].size_valid = rel_size_valid[i];
      in_rel[i].lines = rel_lines[i];
      in_rel[i].bytes = rel_bytes[i];
      if (!rel_size_valid[i] && end_valid && end_first == rel_page[i]
          && !(live_active && live_first == rel_page[i])) begin
        in_rel[i].size_valid = 1'b1;
        in_rel[i].lines = end_lines;
        in_rel[i].bytes = end_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_rd <= '0;
      rq_wr <= '0;
      rq_count <= '0;
    end else begin
      if (end_pulse) begin
        for (int i = 0; i < RQ; i++) begin
          if (!rq[i].size_valid && rq[i].page == end_first) begin
            rq[i].size_valid <= 1'b1;
            rq[i].lines <= end_lines;
            rq[i].bytes <= end_bytes;
          end
        end
      end
      if (push_both) begin
        rq[rq_wr] <= in_rel[0];
        rq[rq_wr + 3'd1] <= in_rel[1];
        rq_wr <= rq_wr + 3'd2;
      end else if (push_one) begin
        rq[rq_wr] <= push_item;
        rq_wr <= rq_wr + 3'd1;
      end
      if (rq_pop)
        rq_rd <= rq_rd + 3'd1;
      rq_count <= rq_count + (push_both ? 4'd2 : 4'(push_one)) - 4'(rq_pop);
    end
  end

  // CURRENT SEGMENT
  logic              cur_valid;
  logic [FLOW_W-1:0] cur_flow;
  logic [PAGE_W-1:0] cur_first;
  logic              cur_gap;
  logic              cur_started;
  logic [BANK_W-1:0] cur_bank;
  logic [PAGE_W-1:0] cur_page;
  logic [4:0]        cur_index;
  logic [2:0]        cur_fill;       // lines of the current page already read
  logic [6:0]        cur_line;
  logic              size_valid;
  logic [6:0]        size_lines;
  logic [3:0]        size_bytes;
  logic              pe_valid;       // link entry of the current page
  logic              pe_last;
  logic [7:0]        pe_next;
  logic              nx_valid;       // next page
  logic [PAGE_W-1:0] nx_page;
  logic              nxe_valid;      // link entry of the next page
  logic              nxe_last;
  logic [7:0]        nxe_next;
  logic              read_wait;
  logic [PAGE_W-1:0] read_page;
  logic              run_open;

  // SEGMENT SIZE AND LIVE STATE
  logic       live;
  logic       size_now_valid;
  logic [6:0] size_now_lines;
  logic [3:0] size_now_bytes;
  logic       end_here;

  // Ingress's page registers describe the segment until its next one starts.
  logic recent;

  assign live = live_active && live_first == cur_first;
  assign recent = live_recent && live_first == cur_first;
  assign end_here = end_valid && end_first == cur_first && !live;

  always_comb begin
    size_now_valid = size_valid;
    size_now_lines = size_lines;
    size_now_bytes = size_bytes;
    if (!size_valid && end_here) begin
      size_now_valid = 1'b1;
      size_now_lines = end_lines;
      size_now_bytes = end_bytes;
    end
  end

  // LINE ISSUE
  logic              page_step;      // this line opens the next page
  logic [PAGE_W-1:0] line_page;
  logic              line_exists;
  logic              line_ready;
  logic              line_last;
  logic [3:0]        line_bytes;
  logic              room;
  logic              issue;
  logic              page_done;
  logic [2:0]        out_credit;
  logic [2:0]        free_credit;

  assign page_step = cur_fill == 3'd4;
  assign line_page = page_step ? nx_page : cur_page;

  logic       ent_valid;
  logic       ent_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] ent_next;        // end fields of a last page
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] line_in_page;

  always_comb begin
    ent_valid = page_step ? nxe_valid : pe_valid;
    ent_last = page_step ? nxe_last : pe_last;
    ent_next = page_step ? nxe_next : pe_next;
    line_in_page = page_step ? 2'd0 : cur_fill[1:0];
    line_exists = 1'b0;
    line_last = 1'b0;
    line_bytes = 4'hF;
    if (size_now_valid) begin
      line_exists = cur_line <= size_now_lines;
      line_last = cur_line == size_now_lines;
      line_bytes = line_last ? size_now_bytes : 4'hF;
    end else if (ent_valid) begin
      line_exists = !ent_last || line_in_page <= ent_next[7:6];
      line_last = ent_last && line_in_page == ent_next[7:6];
      line_bytes = line_last ? ent_next[3:0] : 4'hF;
    end else if (live) begin
      line_exists = 1'b1;
    end
  end

  // Lines of the segment being received are read only once ingress has
  // published them, at least one cycle after their write.
  always_comb begin
    line_ready = 1'b1;
    if (live)
      line_ready = avail_active && avail_first == cur_first && {1'b0, cur_line} < avail_lines;
    if (page_step && !nx_valid)
      line_ready = 1'b0;
  end

  assign page_done = (!page_step && cur_fill == 3'd3) || line_last;
  logic [2:0] free_need;

  assign free_need = 3'(line_last || (page_done && !(cur_index == '0 && !page_step)))
                     + 3'(line_last && (page_step || cur_index != '0));
  assign room = out_credit != '0 && free_credit >= free_need;
  assign issue = cur_valid && line_exists && line_ready && room;
  assign er_valid = issue;
  assign er_bank = cur_bank;
  assign er_row = line_page;

  logic handshake;
  assign handshake = er_valid && er_ready;

  // Run boundaries: a run goes on into the next release only when it is
  // already queued, of the same flow and without a gap.
  logic run_end;
  assign run_end = !(rq_count != '0 && rq_head.flow == cur_flow && !rq_head.gap);

  // NEXT PAGE AND LINK READS
  // The reads judge the size from its register, a cycle after ingress
  // publishes the end, so that the end compare stays off the link read port.
  // A read asked in that cycle only fetches an entry that is already written.
  logic want_next;
  logic read_want;
  logic read_cur;
  logic read_next;

  always_comb begin
    want_next = !nx_valid;
    if (size_now_valid)
      want_next = want_next && cur_index < size_now_lines[6:2];
    else if (pe_valid)
      want_next = want_next && !pe_last;
    read_want = !nx_valid;
    if (size_valid)
      read_want = read_want && cur_index < size_lines[6:2];
    else if (pe_valid)
      read_want = read_want && !pe_last;
    read_cur = read_want && !pe_valid && !read_wait && cur_valid
               && !(recent && live_index <= cur_index + 5'd1);
    read_next = nx_valid && !nxe_valid && !size_valid && !live && !read_wait && cur_valid;
  end

  // The chain of the open segment reads first, then the list's next node,
  // once the link that names it has been written.
  logic chain_read;
  logic list_read;
  logic [PAGE_W-1:0] chain_page;

  assign chain_page = read_cur ? cur_page : nx_page;
  assign chain_read = (read_cur || read_next) && !(ing_write_valid && ing_write_word == chain_page[7:1]);
  assign list_read = !chain_read && ov_count >= 9'd2 && !ov_next_valid && !ov_read_wait && !head_link_pending
                     && !(ing_write_valid && ing_write_word == ov_head[7:1]);
  assign lr_req = chain_read || list_read;
  assign lr_page = chain_read ? chain_page : ov_head;

  // SEGMENT STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_flow <= '0;
      cur_first <= '0;
      cur_gap <= 1'b0;
      cur_started <= 1'b0;
      cur_bank <= '0;
      cur_page <= '0;
      cur_index <= '0;
      cur_fill <= '0;
      cur_line <= '0;
      size_valid <= 1'b0;
      size_lines <= '0;
      size_bytes <= '0;
      pe_valid <= 1'b0;
      pe_last <= 1'b0;
      pe_next <= '0;
      nx_valid <= 1'b0;
      nx_page <= '0;
      nxe_valid <= 1'b0;
      nxe_last <= 1'b0;
      nxe_next <= '0;
      read_wait <= 1'b0;
      ov_read_wait <= 1'b0;
      read_page <= '0;
      run_open <= 1'b0;
    end else begin
      // link data
      read_wait <= chain_read && lr_gnt;
      ov_read_wait <= list_read && lr_gnt;
      if (chain_read && lr_gnt)
        read_page <= lr_page;
      if (read_wait && cur_valid) begin
        if (read_page == cur_page && !pe_valid) begin
          pe_valid <= 1'b1;
          pe_last <= lr_entry[8];
          pe_next <= lr_entry[7:0];
          if (!lr_entry[8] && !nx_valid) begin
            nx_valid <= 1'b1;
            nx_page <= lr_entry[7:0];
          end
        end else if (nx_valid && read_page == nx_page && !nxe_valid) begin
          nxe_valid <= 1'b1;
          nxe_last <= lr_entry[8];
          nxe_next <= lr_entry[7:0];
        end
      end

      // next page from ingress or from the current entry
      if (cur_valid && !nx_valid && want_next) begin
        if (recent && live_index == cur_index + 5'd1) begin
          nx_valid <= 1'b1;
          nx_page <= live_page;
        end else if (pe_valid && !pe_last) begin
          nx_valid <= 1'b1;
          nx_page <= pe_next;
        end
      end

      if (size_now_valid && !size_valid) begin
        size_valid <= 1'b1;
        size_lines <= size_now_lines;
        size_bytes <= size_now_bytes;
      end

      if (handshake) begin
        cur_started <= 1'b1;
        cur_bank <= cur_bank + 2'd1;
        cur_line <= cur_line + 7'd1;
        run_open <= !(line_last && run_end);
        if (page_step) begin
          cur_page <= nx_page;
          cur_index <= cur_index + 5'd1;
          cur_fill <= 3'd1;
          pe_valid <= nxe_valid;
          pe_last <= nxe_last;
          pe_next <= nxe_next;
          nx_valid <= 1'b0;
          nxe_valid <= 1'b0;
        end else begin
          cur_fill <= cur_fill + 3'd1;
        end
        if (line_last)
          cur_valid <= 1'b0;
      end

      if (rq_pop || bypass) begin
        cur_valid <= 1'b1;
        cur_flow <= load_item.flow;
        cur_first <= load_item.page;
        cur_gap <= load_item.gap;
        cur_started <= 1'b0;
        cur_bank <= load_item.bank;
        cur_page <= load_item.page;
        cur_index <= '0;
        cur_fill <= '0;
        cur_line <= '0;
        size_valid <= load_item.size_valid;
        size_lines <= load_item.lines;
        size_bytes <= load_item.bytes;
        pe_valid <= load_item.entry_valid;
        pe_last <= load_item.entry_last;
        pe_next <= load_item.entry_next;
        nx_valid <= load_item.entry_valid && !load_item.entry_last;
        nx_page <= load_item.entry_next;
        nxe_valid <= 1'b0;
        if (end_pulse && !load_item.size_valid && end_first == load_item.page) begin
          size_valid <= 1'b1;
          size_lines <= end_lines;
          size_bytes <= end_bytes;
        end
      end
    end
  end

  // A new release is taken when no segment is open or the open one ends now.
  assign take_new = !cur_valid || (handshake && line_last);
  assign rq_pop = rq_count != '0 && take_new;
  assign ev_out_segment = handshake && line_last;

  // LINE METADATA IN FLIGHT
  typedef struct packed {
    logic [FLOW_W-1:0]  flow;
    logic [BYTES_W-1:0] bytes;
    logic               seg_end;
    logic               run_start;
    logic               run_end;
    logic               gap;
  } meta_t;

  meta_t      mq [4];
  logic [1:0] mq_rd;
  logic [1:0] mq_wr;
  meta_t      line_meta;

  always_comb begin
    line_meta.flow = cur_flow;
    line_meta.bytes = {1'b0, line_bytes} + 5'd1;
    line_meta.seg_end = line_last;
    line_meta.run_start = !cur_started && (!run_open || cur_gap);
    line_meta.run_end = line_last && run_end;
    line_meta.gap = !cur_started && cur_gap;
  end

  // OUTPUT QUEUE
  typedef struct packed {
    logic [LINE_W-1:0] data;
    meta_t             meta;
  } out_t;

  out_t       oq [4];
  logic [1:0] oq_rd;
  logic [1:0] oq_wr;
  logic [2:0] oq_count;
  logic [1:0] inflight;
  logic       oq_pop;

  // Read data go straight out when the queue is empty and the stitcher is ready.
  logic oq_push;
  logic direct;

  assign oq_pop = sv_valid && sv_ready;
  assign direct = oq_count == '0 && er_rdata_valid;
  assign oq_push = er_rdata_valid && !(direct && sv_ready);
  assign out_credit = 3'd4 - oq_count - {1'b0, inflight};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_rd <= '0;
      mq_wr <= '0;
      oq_rd <= '0;
      oq_wr <= '0;
      oq_count <= '0;
      inflight <= '0;
    end else begin
      if (handshake) begin
        mq[mq_wr] <= line_meta;
        mq_wr <= mq_wr + 2'd1;
      end
      if (er_rdata_valid)
        mq_rd <= mq_rd + 2'd1;
      if (oq_push) begin
        oq[oq_wr].data <= er_rdata;
        oq[oq_wr].meta <= mq[mq_rd];
        oq_wr <= oq_wr + 2'd1;
      end
      if (oq_pop && oq_count != '0)
        oq_rd <= oq_rd + 2'd1;
      oq_count <= oq_count + 3'(oq_push) - 3'(oq_pop && oq_count != '0);
      inflight <= inflight + 2'(handshake) - 2'(er_rdata_valid);
    end
  end

  meta_t out_meta;

  assign out_meta = direct ? mq[mq_rd] : oq[oq_rd].meta;
  assign sv_valid = oq_count != '0 || er_rdata_valid;
  assign sv_data = direct ? er_rdata : oq[oq_rd].data;
  assign sv_bytes = out_meta.bytes;
  assign sv_flow = out_meta.flow;
  assign sv_seg_end = out_meta.seg_end;
  assign sv_run_start = out_meta.run_start;
  assign sv_run_end = out_meta.run_end;
  assign sv_gap = out_meta.gap;

  // PAGE RETURN
  // A page goes back two cycles after its last read, once the read data is
  // out. The first page is kept to the end of the segment, because it names
  // the segment toward ingress and the release queue.
  logic [1:0]        fd0_valid;
  logic [1:0]        fd1_valid;
  logic [PAGE_W-1:0] fd0_page [2];
  logic [PAGE_W-1:0] fd1_page [2];
  logic [PAGE_W-1:0] fq [4];
  logic [1:0]        fq_rd;
  logic [1:0]        fq_wr;
  logic [2:0]        fq_count;
  logic              free_line_page;
  logic              free_first;

  assign free_line_page = handshake && (line_last || (page_done && !(cur_index == '0 && !page_step)));
  assign free_first = handshake && line_last && (page_step || cur_index != '0);
  assign free_credit = 3'd4 - fq_count - 3'(fd0_valid[0]) - 3'(fd0_valid[1])
                       - 3'(fd1_valid[0]) - 3'(fd1_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd0_valid <= '0;
      fd1_valid <= '0;
      fq_rd <= '0;
      fq_wr <= '0;
      fq_count <= '0;
    end else begin
      logic pop_free;
      logic [1:0] pushes;
      pop_free = free_valid && free_ready;
      fd0_valid <= {free_first, free_line_page};
      fd0_page[0] <= line_page;
      fd0_page[1] <= cur_first;
      fd1_valid <= fd0_valid;
      fd1_page <= fd0_page;
      pushes = 2'(fd1_valid[0]) + 2'(fd1_valid[1]);
      if (fd1_valid == 2'b11) begin
        fq[fq_wr] <= fd1_page[0];
        fq[fq_wr + 2'd1] <= fd1_page[1];
      end else if (fd1_valid[0]) begin
        fq[fq_wr] <= fd1_page[0];
      end else if (fd1_valid[1]) begin
        fq[fq_wr] <= fd1_page[1];
      end
      fq_wr <= fq_wr + pushes;
      if (pop_free)
        fq_rd <= fq_rd + 2'd1;
      fq_count <= fq_count + 3'(pushes) - 3'(pop_free);
    end
  end

  assign free_valid = fq_count != '0;
  assign free_page = fq[fq_rd];

endmodule
