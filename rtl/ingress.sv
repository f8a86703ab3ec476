// Ingress: skid buffer, segment framing, page allocation and line writes.
module ingress
  import rbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,

  // INGRESS PORT
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LINE_W-1:0]      in_data,
  input  logic [FLOW_W-1:0]      in_flow,
  input  logic [SEQ_W-1:0]       in_seq,
  input  logic                   in_start,
  input  logic                   in_end,
  input  logic [BYTES_W-1:0]     in_bytes,

  // PAGE BUFFER WRITE
  output logic                   iw_valid,
  output logic [BANK_W-1:0]      iw_bank,
  output logic [PAGE_W-1:0]      iw_row,
  output logic [LINE_W-1:0]      iw_data,

  // PAGES
  input  logic                   alloc_valid,
  input  logic [PAGE_W-1:0]      alloc_page,
  output logic                   alloc_take,
  output logic                   alloc_held,
  input  logic                   pause,

  // LINK WRITE (never refused)
  output logic                   lw_valid,
  output logic [PAGE_W-1:0]      lw_page,
  output logic [31:0]            lw_data,
  output logic [31:0]            lw_mask,
  output logic                   lw_next_valid,   // a second write waits behind this one
  output logic [6:0]             lw_next_word,

  // CHAIN FREE OF A DROPPED SEGMENT
  output logic                   drop_free_valid,
  output logic [PAGE_W-1:0]      drop_free_page,
  input  logic                   drop_free_ready,

  // FIRST-LINE REQUESTS TO THE REORDER ENGINE
  output logic                   fl_valid,
  output logic                   fl_slot,
  output logic [FLOW_W-1:0]      fl_flow,
  output logic [SEQ_W-1:0]       fl_seq,
  output logic [PAGE_W-1:0]      fl_page,
  output logic [BANK_W-1:0]      fl_bank,
  output logic                   fl_size_valid,   // the segment has ended
  output logic [6:0]             fl_lines,
  output logic [3:0]             fl_bytes,
  input  logic                   fl_take,
  input  logic                   dec_valid,
  input  logic                   dec_slot,
  input  logic                   dec_retry,
  input  logic [1:0]             dec_kind,        // 1 held, 2 released, 3 dropped

  // LATER NOTES FROM THE REORDER ENGINE
  input  logic                   drop_note_valid,
  input  logic [PAGE_W-1:0]      drop_note_page,
  input  logic                   release_note_valid,
  input  logic [PAGE_W-1:0]      release_note_page,

  // SEGMENT BEING RECEIVED, FOR EGRESS
  output logic                   live_active,
  output logic                   live_recent,     // live, or ended in the last four cycles
  output logic [PAGE_W-1:0]      live_first,
  output logic [PAGE_W-1:0]      live_page,
  output logic [4:0]             live_index,
  output logic [BANK_W-1:0]      live_bank,
  output logic                   avail_active,
  output logic [PAGE_W-1:0]      avail_first,
  output logic [7:0]             avail_lines,
  output logic                   end_valid,
  output logic                   end_pulse,
  output logic [PAGE_W-1:0]      end_first,
  output logic [6:0]             end_lines,
  output logic [3:0]             end_bytes,

  output logic                   ev_in_segment
);

  localparam logic [1:0] NOTE_HELD = 2'd1;
  localparam logic [1:0] NOTE_DROPPED = 2'd3;
  localparam logic [31:0] CHAIN_MASK = 32'h0000_01FF;
  localparam logic [31:0] BANK_MASK = 32'h0000_0600;

  // SKID BUFFER
  typedef struct packed {
    logic [LINE_W-1:0]  data;
    logic [FLOW_W-1:0]  flow;
    logic [SEQ_W-1:0]   seq;
    logic               start;
    logic               last;
    logic [BYTES_W-1:0] bytes;
  } line_t;

  line_t skid [2];
  logic  skid_rd;
  logic  skid_wr;
  logic [1:0] skid_count;
  logic  ready_q;
  logic  push_line;
  logic  pop_line;
  line_t head;
  logic  head_valid;

  assign in_ready = ready_q && rst_n;
  assign push_line = in_valid && in_ready;
  assign head = skid[skid_rd];
  assign head_valid = skid_count != 2'd0;

  always_ff @(posedge clk) begin
    if (push_line) begin
      skid[skid_wr].data <= in_data;
      skid[skid_wr].flow <= in_flow;
      skid[skid_wr].seq <= in_seq;
      skid[skid_wr].start <= in_start;
      skid[skid_wr].last <= in_end;
      skid[skid_wr].bytes <= in_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_rd <= 1'b0;
      skid_wr <= 1'b0;
      skid_count <= '0;
      ready_q <= 1'b0;
    end else begin
      logic [1:0] count_next;
      count_next = skid_count + 2'(push_line) - 2'(pop_line);
      if (push_line)
        skid_wr <= !skid_wr;
      if (pop_line)
        skid_rd <= !skid_rd;
      skid_count <= count_next;
      ready_q <= init_done && count_next != 2'd2;
    end
  end

  // CURRENT SEGMENT
  logic              cur_active;
  logic [PAGE_W-1:0] cur_first;
  logic [PAGE_W-1:0] cur_page;
  logic [4:0]        cur_index;
  logic [2:0]        cur_fill;       // lines in the current page
  logic [7:0]        cur_lines;
  logic [BANK_W-1:0] cur_bank;
  logic              cur_slot;
  logic              cur_decided;
  logic              cur_held;
  logic              cur_drop;
  logic [BANK_W-1:0] run_bank;

  // SEGMENT END TO PUBLISH
  logic              pub_end;
  logic [PAGE_W-1:0] pub_first;
  logic [6:0]        pub_lines;
  logic [3:0]        pub_bytes;

  // REQUEST SLOTS
  logic [1:0]              slot_busy;
  logic [1:0]              slot_wait;    // waiting to be taken by the engine
  logic                    slot_old;     // index of the older busy slot
  logic [FLOW_W-1:0]       slot_flow [2];
  logic [SEQ_W-1:0]        slot_seq [2];
  logic [PAGE_W-1:0]       slot_page [2];
  logic [BANK_W-1:0]       slot_bank [2];
  logic [1:0]              slot_ended;
  logic [6:0]              slot_lines [2];
  logic [3:0]              slot_bytes [2];

  // LINK WRITE QUEUE
  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [31:0]       data;
    logic [31:0]       mask;
  } write_t;

  write_t  wq [2];
  logic    wq_rd;
  logic    wq_wr;
  logic [1:0] wq_count;
  write_t  wq_head;

  assign wq_head = wq[wq_rd];

  // DROPS AND CHAIN FREE QUEUE
  // A drop of the segment being received closes it in the next cycle, and its
  // chain is freed once the closing link write has landed.
  logic              drop_q_valid;
  logic [PAGE_W-1:0] drop_q_page;
  logic              rel_q_valid;
  logic [PAGE_W-1:0] rel_q_page;
  logic              close_pending;
  logic              drop_live;
  logic              dec_here;
  logic              dec_drop_free;
  logic [PAGE_W-1:0] dec_drop_page;
  logic              dec_drop_free_q;   // pushed a cycle after the decision, off its path
  logic [PAGE_W-1:0] dec_drop_page_q;
  logic              note_drop_free;
  logic [PAGE_W-1:0] fq [8];
  logic [2:0]        fq_rd;
  logic [2:0]        fq_wr;
  logic [3:0]        fq_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q_valid <= 1'b0;
      drop_q_page <= '0;
      rel_q_valid <= 1'b0;
      rel_q_page <= '0;
    end else begin
      drop_q_valid <= drop_note_valid;
      drop_q_page <= drop_note_page;
      rel_q_valid <= release_note_valid;
      rel_q_page <= release_note_page;
    end
  end

  assign drop_live = close_pending && cur_active;
  assign dec_here = dec_valid && !dec_retry && dec_slot == cur_slot && slot_page[dec_slot] == cur_first;

  // LINE PROCESSING
  logic       is_start;
  logic       is_cont;
  logic       seg_end;
  logic       need_page;
  logic       slot_free;
  logic       new_slot;
  logic [1:0] writes;
  logic       room;
  logic       go;
  logic       close_open;
  logic [PAGE_W-1:0] line_page;
  logic [2:0] line_fill;
  logic [4:0] line_index;

  assign slot_free = !(&slot_busy);
  assign new_slot = slot_busy[0] ? 1'b1 : 1'b0;
  assign is_start = head.start;
  assign is_cont = !head.start && cur_active && !cur_drop;
  assign close_open = is_start && cur_active && !cur_drop;
  assign seg_end = head.last || (is_cont && cur_lines == 8'(SEG_LINES_MAX - 1));
  assign need_page = is_start || (is_cont && cur_fill == 3'd4);

  always_comb begin
    writes = 2'd0;
    if (is_start) begin
      writes = 2'(close_open) + 2'(seg_end);
    end else if (is_cont) begin
      writes = 2'(cur_fill == 3'd4) + 2'(seg_end);
    end
    room = (wq_count - 2'(wq_count != 2'd0)) + writes <= 2'd2;
  end

  always_comb begin
    go = head_valid && init_done && !pause && room && !drop_live && fq_count <= 4'd4;
    if (is_start && !(slot_free && alloc_valid))
      go = 1'b0;
    if (is_cont && cur_fill == 3'd4 && !(cur_decided && alloc_valid))
      go = 1'b0;
  end

  assign pop_line = go;
  assign alloc_take = go && need_page;
  // A page taken once the release of its held segment is on its way is not
  // marked, since the allocator's walk of the chain may already have passed it.
  assign alloc_held = is_cont && cur_held && !(release_note_valid && release_note_page == cur_first)
                      && !(rel_q_valid && rel_q_page == cur_first);

  always_comb begin
    line_page = cur_page;
    line_fill = cur_fill + 3'd1;
    line_index = cur_index;
    if (is_start) begin
      line_page = alloc_page;
      line_fill = 3'd1;
      line_index = '0;
    end else if (cur_fill == 3'd4) begin
      line_page = alloc_page;
      line_fill = 3'd1;
      line_index = cur_index + 5'd1;
    end
  end

  assign iw_valid = go && (is_start || is_cont);
  assign iw_bank = run_bank;
  assign iw_row = line_page;
  assign iw_data = head.data;
  assign ev_in_segment = go && is_start;

  // FIRST-LINE REQUEST
  // The oldest waiting slot goes first. A start line in this cycle is offered
  // at once, so that its state read overlaps its page write.
  logic offer_new;

  always_comb begin
    offer_new = 1'b0;
    fl_valid = 1'b0;
    fl_slot = slot_old;
    if (slot_wait[slot_old] && slot_busy[slot_old]) begin
      fl_valid = 1'b1;
      fl_slot = slot_old;
    end else if (slot_wait[!slot_old] && slot_busy[!slot_old]) begin
      fl_valid = 1'b1;
      fl_slot = !slot_old;
    end else if (go && is_start) begin
      fl_valid = 1'b1;
      fl_slot = new_slot;
      offer_new = 1'b1;
    end
    if (offer_new) begin
      fl_flow = head.flow;
      fl_seq = head.seq;
      fl_page = alloc_page;
      fl_bank = run_bank;
      fl_size_valid = seg_end;
      fl_lines = '0;
      fl_bytes = 4'(head.bytes - 5'd1);
    end else begin
      fl_flow = slot_flow[fl_slot];
      fl_seq = slot_seq[fl_slot];
      fl_page = slot_page[fl_slot];
      fl_bank = slot_bank[fl_slot];
      fl_size_valid = slot_ended[fl_slot];
      fl_lines = slot_lines[fl_slot];
      fl_bytes = slot_bytes[fl_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_wait <= '0;
      slot_old <= 1'b0;
      slot_ended <= '0;
    end else begin
      // a segment that ends before its decision keeps its size in the slot
      for (int i = 0; i < 2; i++) begin
        if (pub_end && slot_busy[i] && slot_page[i] == pub_first) begin
          slot_ended[i] <= 1'b1;
          slot_lines[i] <= pub_lines;
          slot_bytes[i] <= pub_bytes;
        end
      end
      if (fl_take && !offer_new)
        slot_wait[fl_slot] <= 1'b0;
      if (dec_valid) begin
        if (dec_retry) begin
          slot_wait[dec_slot] <= 1'b1;
        end else begin
          slot_busy[dec_slot] <= 1'b0;
          slot_wait[dec_slot] <= 1'b0;
          if (slot_old == dec_slot)
            slot_old <= !dec_slot;
        end
      end
      if (go && is_start) begin
        slot_busy[new_slot] <= 1'b1;
        slot_wait[new_slot] <= !(fl_take && offer_new);
        slot_flow[new_slot] <= head.flow;
        slot_seq[new_slot] <= head.seq;
        slot_page[new_slot] <= alloc_page;
        slot_bank[new_slot] <= run_bank;
        slot_ended[new_slot] <= seg_end;
        slot_lines[new_slot] <= '0;
        slot_bytes[new_slot] <= 4'(head.bytes - 5'd1);
        if (slot_busy == 2'b00)
          slot_old <= new_slot;
      end
    end
  end

  // SEGMENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      cur_first <= '0;
      cur_page <= '0;
      cur_index <= '0;
      cur_fill <= '0;
      cur_lines <= '0;
      cur_bank <= '0;
      cur_slot <= 1'b0;
      cur_decided <= 1'b0;
      cur_held <= 1'b0;
      cur_drop <= 1'b0;
      close_pending <= 1'b0;
      run_bank <= '0;
    end else begin
      close_pending <= 1'b0;
      if (dec_here) begin
        cur_decided <= 1'b1;
        if (dec_kind == NOTE_HELD)
          cur_held <= 1'b1;
        if (dec_kind == NOTE_DROPPED) begin
          cur_drop <= 1'b1;
          close_pending <= cur_active && !(go && is_cont && seg_end);
        end
      end
      if (drop_q_valid && cur_active && drop_q_page == cur_first && !cur_drop) begin
        cur_drop <= 1'b1;
        close_pending <= !(go && is_cont && seg_end);
      end
      if (rel_q_valid && cur_active && rel_q_page == cur_first)
        cur_held <= 1'b0;
      if (go) begin
        if (is_start || is_cont)
          run_bank <= run_bank + 2'd1;
        if (is_start) begin
          cur_active <= !seg_end;
          cur_first <= alloc_page;
          cur_page <= alloc_page;
          cur_index <= '0;
          cur_fill <= 3'd1;
          cur_lines <= 8'd1;
          cur_bank <= run_bank;
          cur_slot <= new_slot;
          cur_decided <= 1'b0;
          cur_held <= 1'b0;
          cur_drop <= 1'b0;
        end else if (is_cont) begin
          cur_page <= line_page;
          cur_index <= line_index;
          cur_fill <= line_fill;
          cur_lines <= cur_lines + 8'd1;
          if (seg_end)
            cur_active <= 1'b0;
        end else if (cur_active && head.last) begin
          cur_active <= 1'b0;
        end
      end
    end
  end

  // LINK WRITES
  // Each page entry is written once, when the page is closed by the next page
  // or by the segment end. A dropped segment is closed at once.
  write_t w0;
  write_t w1;
  logic   w0_valid;
  logic   w1_valid;

  always_comb begin
    w0 = '0;
    w1 = '0;
    w0_valid = 1'b0;
    w1_valid = 1'b0;

    if (drop_live) begin
      w0_valid = 1'b1;
      w0.page = cur_page;
      w0.mask = CHAIN_MASK | (cur_index == '0 ? BANK_MASK : 32'd0);
      w0.data = {21'd0, cur_bank, 1'b1, 8'hFF};
    end else if (go && close_open) begin
      w0_valid = 1'b1;
      w0.page = cur_page;
      w0.mask = CHAIN_MASK | (cur_index == '0 ? BANK_MASK : 32'd0);
      w0.data = {21'd0, cur_bank, 1'b1, 2'(cur_fill - 3'd1), 2'b00, 4'hF};
    end else if (go && is_cont && cur_fill == 3'd4) begin
      w0_valid = 1'b1;
      w0.page = cur_page;
      w0.mask = CHAIN_MASK | (cur_index == '0 ? BANK_MASK : 32'd0);
      w0.data = {21'd0, cur_bank, 1'b0, alloc_page};
    end

    if (go && seg_end && (is_start || is_cont)) begin
      w1_valid = 1'b1;
      w1.page = line_page;
      w1.mask = CHAIN_MASK | (line_index == '0 ? BANK_MASK : 32'd0);
      w1.data = {21'd0, is_start ? run_bank : cur_bank, 1'b1,
                 2'(line_fill - 3'd1), 2'b00, 4'(head.bytes - 5'd1)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_rd <= 1'b0;
      wq_wr <= 1'b0;
      wq_count <= '0;
    end else begin
      logic pop_write;
      pop_write = wq_count != 2'd0;
      if (w0_valid && w1_valid) begin
        wq[wq_wr] <= w0;
        wq[!wq_wr] <= w1;
      end else if (w0_valid) begin
        wq[wq_wr] <= w0;
      end else if (w1_valid) begin
        wq[wq_wr] <= w1;
      end
      wq_wr <= wq_wr ^ (w0_valid ^ w1_valid);
      if (pop_write)
        wq_rd <= !wq_rd;
      wq_count <= wq_count - 2'(pop_write) + 2'(w0_valid) + 2'(w1_valid);
    end
  end

  assign lw_valid = wq_count != 2'd0;
  assign lw_page = wq_head.page;
  assign lw_data = wq_head.data;
  assign lw_mask = wq_head.mask;
  assign lw_next_valid = wq_count == 2'd2;
  assign lw_next_word = wq[!wq_rd].page[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_drop_free_q <= 1'b0;
    else
      dec_drop_free_q <= dec_drop_free;
    dec_drop_page_q <= dec_drop_page;
  end

  // Freeing waits for the segment's last link write to land.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_rd <= '0;
      fq_wr <= '0;
      fq_count <= '0;
    end else begin
      logic pop_free;
      logic [2:0] wr;
      wr = fq_wr;
      pop_free = drop_free_valid && drop_free_ready;
      if (drop_live) begin
        fq[wr] <= cur_first;
        wr = wr + 3'd1;
      end
      if (dec_drop_free_q) begin
        fq[wr] <= dec_drop_page_q;
        wr = wr + 3'd1;
      end
      if (note_drop_free) begin
        fq[wr] <= drop_q_page;
        wr = wr + 3'd1;
      end
      fq_wr <= wr;
      if (pop_free)
        fq_rd <= fq_rd + 3'd1;
      fq_count <= fq_count + 4'(drop_live) + 4'(dec_drop_free_q) + 4'(note_drop_free) - 4'(pop_free);
    end
  end

  // A dropped segment that has already ended is freed at once.
  always_comb begin
    dec_drop_free = 1'b0;
    dec_drop_page = slot_page[dec_slot];
    if (dec_valid && !dec_retry && dec_kind == NOTE_DROPPED) begin
      if (!dec_here)
        dec_drop_free = 1'b1;
      else if (!cur_active || (go && is_cont && seg_end))
        dec_drop_free = 1'b1;
    end
    note_drop_free = drop_q_valid && (!(cur_active && drop_q_page == cur_first)
                                      || (!cur_drop && go && is_cont && seg_end));
  end

  assign drop_free_valid = fq_count != '0 && wq_count == '0;
  assign drop_free_page = fq[fq_rd];

  // LIVE STATUS
  // A segment end is published from the edge that takes its last line, ahead
  // of its link write. Readers of that entry follow the word collision rule.
  logic [7:0]        live_lines_q;
  logic [2:0]        ended_age;

  // Egress may take the last page of a segment from these registers for a few
  // cycles after its end; later the page may already serve another segment.
  assign live_recent = live_active || ended_age != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ended_age <= 3'd4;
    else if (pub_end)
      ended_age <= '0;
    else if (ended_age != 3'd4)
      ended_age <= ended_age + 3'd1;
  end

  always_comb begin
    pub_end = 1'b0;
    pub_first = cur_first;
    pub_lines = 7'(cur_lines - 8'd1);
    pub_bytes = 4'hF;
    if (go && seg_end && (is_start || is_cont)) begin
      pub_end = 1'b1;
      pub_first = is_start ? alloc_page : cur_first;
      pub_lines = is_start ? 7'd0 : 7'(cur_lines);
      pub_bytes = 4'(head.bytes - 5'd1);
    end else if (go && close_open) begin
      pub_end = 1'b1;
    end else if (drop_live) begin
      pub_end = 1'b1;
      pub_lines = 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_active <= 1'b0;
      live_first <= '0;
      live_page <= '0;
      live_index <= '0;
      live_bank <= '0;
      avail_active <= 1'b0;
      avail_first <= '0;
      avail_lines <= '0;
      live_lines_q <= '0;
      end_valid <= 1'b0;
      end_pulse <= 1'b0;
      end_first <= '0;
      end_lines <= '0;
      end_bytes <= '0;
    end else begin
      logic [7:0] lines_now;
      lines_now = cur_lines;
      end_pulse <= pub_end;
      if (pub_end) begin
        end_valid <= 1'b1;
        end_first <= pub_first;
        end_lines <= pub_lines;
        end_bytes <= pub_bytes;
        live_active <= 1'b0;
      end
      if (go && is_start) begin
        live_active <= !seg_end;
        live_first <= alloc_page;
        live_page <= alloc_page;
        live_index <= '0;
        live_bank <= run_bank;
        lines_now = seg_end ? 8'd0 : 8'd1;
      end else if (go && is_cont) begin
        live_page <= line_page;
        live_index <= line_index;
        lines_now = seg_end ? cur_lines : cur_lines + 8'd1;
      end
      avail_active <= live_active;
      avail_first <= live_first;
      avail_lines <= live_lines_q;
      live_lines_q <= lines_now;
    end
  end

endmodule
