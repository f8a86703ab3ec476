// Reorder engine: flow state, held lists, release decisions and the gap timer.
module reorder_engine
  import rbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   init_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                   cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // FIRST LINES FROM INGRESS
  input  logic                   fl_valid,
  input  logic                   fl_slot,
  input  logic [FLOW_W-1:0]      fl_flow,
  input  logic [SEQ_W-1:0]       fl_seq,
  input  logic [PAGE_W-1:0]      fl_page,
  input  logic [BANK_W-1:0]      fl_bank,
  input  logic                   fl_size_valid,
  input  logic [6:0]             fl_lines,
  input  logic [3:0]             fl_bytes,
  output logic                   fl_take,
  output logic                   dec_valid,
  output logic                   dec_slot,
  output logic                   dec_retry,
  output logic [1:0]             dec_kind,
  output logic                   drop_note_valid,
  output logic [PAGE_W-1:0]      drop_note_page,
  output logic                   release_note_valid,
  output logic [PAGE_W-1:0]      release_note_page,
  input  logic                   live_active,
  input  logic [PAGE_W-1:0]      live_first,
  input  logic [BANK_W-1:0]      live_bank,
  input  logic                   ing_write_valid,   // ingress link write still queued
  input  logic [6:0]             ing_write_word,
  input  logic                   ing_link_valid,    // ingress link write of this cycle
  input  logic [PAGE_W-1:0]      ing_link_page,
  input  logic [10:0]            ing_link_data,
  input  logic [10:0]            ing_link_mask,

  // PAGE ALLOCATOR
  output logic                   mark_valid,
  output logic [PAGE_W-1:0]      mark_page,
  input  logic [2:0]             quota_over,        // held pages + 32 + i exceed the quota
  input  logic                   quota_near_in,     // held pages + 64 exceed the quota
  input  logic                   unhold_full,       // the allocator's release walks are backed up
  output logic                   chain_free_valid,
  output logic [PAGE_W-1:0]      chain_free_page,
  input  logic                   chain_free_ready,
  output logic                   decide_rd_req,
  output logic [PAGE_W-1:0]      decide_rd_page,
  input  logic                   decide_rd_gnt,
  output logic                   walk_rd_req,
  output logic [PAGE_W-1:0]      walk_rd_page,
  input  logic                   walk_rd_gnt,
  input  logic [31:0]            rd_entry,
  output logic                   lw_req,
  output logic [PAGE_W-1:0]      lw_page,
  output logic [31:0]            lw_data,
  output logic [31:0]            lw_mask,
  input  logic                   lw_gnt,
  output logic                   pause_request,

  // RELEASES TO EGRESS (0 from write-back, 1 from the head stage)
  output logic [1:0]             rel_valid,
  output logic [1:0][FLOW_W-1:0] rel_flow,
  output logic [1:0][PAGE_W-1:0] rel_page,
  output logic [1:0][BANK_W-1:0] rel_bank,
  output logic [1:0]             rel_gap,
  output logic [1:0]             rel_entry_valid,
  output logic [1:0][31:0]       rel_entry,
  output logic [1:0]             rel_size_valid,
  output logic [1:0][6:0]        rel_lines,
  output logic [1:0][3:0]        rel_bytes,
  input  logic [3:0]             rel_count,

  // SPILL CORE
  input  logic                   evict_possible,
  input  logic                   evict_idle,
  input  logic                   prefetch_idle,
  output logic                   evict_start,
  output logic [FLOW_W-1:0]      evict_flow,
  output logic [PAGE_W-1:0]      evict_page,
  output logic [SEQ_W-1:0]       evict_seq,
  output logic [DESC_W-1:0]      evict_head,
  output logic                   released_valid,
  output logic [PAGE_W-1:0]      released_page,
  output logic                   prefetch_start,
  output logic [FLOW_W-1:0]      prefetch_flow,
  output logic [DESC_W-1:0]      prefetch_desc,
  output logic                   prefetch_next,
  output logic                   discard_start,
  output logic [FLOW_W-1:0]      discard_flow,
  output logic [DESC_W-1:0]      discard_desc,
  output logic                   link_start,
  output logic [1:0]             link_mode,
  output logic [DESC_W-1:0]      link_head,
  input  logic                   sp_valid,
  input  logic [2:0]             sp_kind,
  input  logic [FLOW_W-1:0]      sp_flow,
  input  logic [DESC_W-1:0]      sp_desc,
  input  logic [PAGE_W-1:0]      sp_page,
  input  logic [1:0]             sp_status,
  input  logic [6:0]             sp_lines,
  input  logic [3:0]             sp_bytes,
  input  logic [DESC_W-1:0]      sp_next,
  input  logic [6:0]             sp_res,
  output logic                   sp_accept,
  output logic [2:0]             sp_accept_kind,
  input  logic [1:0]             spill_busy_valid,
  input  logic [1:0][FLOW_W-1:0] spill_busy_flow,
  input  logic                   prefetch_active,
  input  logic [FLOW_W-1:0]      prefetch_active_flow,
  input  logic                   sweep_start,
  output logic                   sweep_busy,

  // EVENTS
  output logic                   ev_drop_late,
  output logic                   ev_drop_quota,
  output logic                   ev_drop_window,
  output logic                   ev_timeout
);

  localparam logic [1:0] KIND_HELD = 2'd1;
  localparam logic [1:0] KIND_RELEASED = 2'd2;
  localparam logic [1:0] KIND_DROPPED = 2'd3;
  localparam logic [31:0] HELD_MASK = 32'h03FF_F800;
  localparam int CAP = 16;

  // spill update requests and results, as in the spill core
  localparam logic [2:0] REQ_EVICT_DONE = 3'd1;
  localparam logic [2:0] REQ_PREFETCH_DONE = 3'd2;
  localparam logic [2:0] REQ_ADVANCE = 3'd3;
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_SKIP = 2'd3;
  localparam logic [1:0] LINK_ONLY = 2'd0;
  localparam logic [1:0] LINK_HEAD = 2'd1;
  localparam logic [1:0] LINK_TAIL = 2'd2;

  // FLOW STATE WORD
  typedef struct packed {
    logic [6:0]        e_res;      // low sequence bits of the evicted head
    logic [DESC_W-1:0] e_head;     // evicted head descriptor, 0 when empty
    logic [6:0]        t_res;      // low sequence bits of the held tail
    logic [PAGE_W-1:0] tail;
    logic [6:0]        h_res;      // low sequence bits of the held head
    logic [PAGE_W-1:0] head;
    logic [4:0]        count;      // held segments
    logic              synced;
    logic [SEQ_W-1:0]  expected;
  } flow_state_t;

  // distances of the word's sequences from the expected one
  typedef struct packed {
    logic [SEQ_W-1:0] delta;      // arriving sequence
    logic [6:0]       head_off;
    logic [6:0]       tail_off;
    logic [6:0]       ev_off;
  } distances_t;

  // link write of the held fields
  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [31:0]       data;
  } link_write_t;

  typedef enum logic [2:0] {
    SRC_ING,
    SRC_CHAIN,
    SRC_SCAN,
    SRC_WALK,
    SRC_EVICT,
    SRC_SPILL,
    SRC_SWEEP
  } source_t;

  typedef enum logic [1:0] {
    HEAD_NONE,
    HEAD_RELEASE,
    HEAD_DISCARD
  } head_action_t;

  // Offset of a residue ahead of the expected sequence.
  function automatic logic [6:0] ahead(input logic [6:0] res, input logic [6:0] expected_res);
    return res - expected_res;
  endfunction

  // Full sequence of a residue within 127 ahead of the expected sequence.
  function automatic logic [SEQ_W-1:0] full_seq(input logic [6:0] res, input logic [SEQ_W-1:0] expected);
    return {expected[SEQ_W-1:7] + 6'(res < expected[6:0]), res};
  endfunction

  function automatic logic [31:0] held_fields(input logic [PAGE_W-1:0] next, input logic [6:0] res);
    return {6'd0, res, next, 11'd0};
  endfunction

  // STATE REGISTER FILE
  logic              state_re;
  logic [6:0]        state_raddr;
  logic [63:0]       state_rdata;
  logic              state_we;
  logic [6:0]        state_waddr;
  logic [63:0]       state_wdata;

  sram_1r1w_128x64 u_state_ram (
    .clk   (clk),
    .re    (state_re),
    .raddr (state_raddr),
    .rdata (state_rdata),
    .we    (state_we),
    .waddr (state_waddr),
    .wdata (state_wdata),
    .wmask ('1)
  );

  // INITIALIZATION
  logic [6:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 7'd1;
      if (init_count == 7'd127)
        init_done <= 1'b1;
    end
  end

  // GAP TIMER AND FLOW FLAGS
  logic [7:0]             tick_count;
  logic [TIMESTAMP_W-1:0] now;

  typedef struct packed {
    logic                   gap_open;     // held or evicted segments wait
    logic                   held_any;     // held segments wait, eviction candidate
    logic                   skip;         // next release carries out_gap
    logic                   kick;         // a held head at the expected sequence waits
    logic                   want;         // evicted head close enough, prefetch not started
    logic [TIMESTAMP_W-1:0] stamp;        // start of the current gap
  } flow_flags_t;

  flow_flags_t flags [FLOWS];
  logic [2:0]  distance_q;
  logic        distance_changed;     // the prefetch distance was written

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      now <= '0;
    end else begin
      tick_count <= tick_count + 8'd1;
      if (tick_count == 8'(TICK_CYCLES - 1))
        now <= now + 12'd1;
    end
  end

  // WRITE-BACK REGISTERS
  logic              w_valid;
  logic [FLOW_W-1:0] w_flow;
  flow_state_t       w_word;
  flow_flags_t       w_flags;
  flow_state_t       w2_word;
  logic              w_gap_changed;
  logic              w2_gap_changed;
  logic              w_stamp_now;      // the gap starts or moves: its stamp is now
  logic              w_moved;          // the expected sequence moved
  logic              w_was_open;       // the gap was open before the update
  flow_flags_t       w_flags_now;      // write-back flags with the stamp applied
  logic sel_w;      // the look stage matched the flow in decide, now in write-back
  logic sel_w2;     // it matched the flow in write-back, now one further
  logic use_w;      // sel_w with a write-back, from its own register to spare the select's fan-out
  logic look_held;  // held_any of the flow read in the look stage, for the head read

  // WRITE-BACK SIDE EFFECTS
  logic              x_rel;
  logic [PAGE_W-1:0] x_page;
  logic [BANK_W-1:0] x_bank;
  logic              x_gap;
  logic              x_sized;
  logic [6:0]        x_lines;
  logic [3:0]        x_bytes;
  logic              x_mark;
  logic              x_wq_push;
  link_write_t       x_wq_item;
  logic              x_free;
  logic [PAGE_W-1:0] x_free_page;
  logic              x_walk;
  logic              x_remove;
  logic [6:0]        x_walk_res;
  logic [6:0]        x_walk_off;
  logic [PAGE_W-1:0] x_walk_cur;
  logic [6:0]        x_walk_cur_res;
  logic [6:0]        x_walk_expected;
  logic              x_walk_head;
  logic              x_victim;
  logic [PAGE_W-1:0] x_victim_page;
  logic [SEQ_W-1:0]  x_victim_seq;
  logic [DESC_W-1:0] x_ev_head;
  logic              x_discard;
  logic              x_join;
  logic [1:0]        x_join_mode;
  logic              x_spill;
  logic              x_accept;
  logic [2:0]        x_accept_kind;
  logic              x_evict_skipped;
  logic              x_walk_done;      // the walker's final update was taken
  logic              x_walk_retry;
  logic              x_drop_note;
  logic              x_drop_late;
  logic              x_drop_quota;
  logic              x_drop_window;
  logic              x_timeout;



  // SCAN
  // One flow a cycle. A flow that needs an update waits in the request
  // register until the pipeline takes it; the decide stage checks again.
  // The scan also keeps the flow with the oldest gap that has held segments,
  // and at the end of each pass asks for its eviction when the quota is full.
  logic                   scan_req;
  logic [FLOW_W-1:0]      scan_req_flow;
  logic                   scan_req_expired;   // the gap was expired and has not moved since
  logic [FLOW_W-1:0]      scan_flow;
  logic                   scan_take;
  logic                   scan_inflight;      // taken, not yet decided
  logic                   scan_decided;       // in the decide stage now
  logic                   scan_done;          // decided without a retry
  logic [TIMESTAMP_W-1:0] scan_age;
  logic                   scan_due;
  logic                   best_valid;
  logic [FLOW_W-1:0]      best_flow;
  logic [TIMESTAMP_W-1:0] best_age;
  logic                   evict_req;
  logic [FLOW_W-1:0]      evict_req_flow;
  logic                   refused_valid;      // last victim flow, passed over once
  logic [FLOW_W-1:0]      refused_flow;
  logic                   evict_take;
  logic                   quota_full;     // a new held segment could pass the quota
  logic                   quota_near;     // eviction starts one segment ahead

  // The scan reads a flow's flags in one cycle and judges them in the next.
  logic              s_valid;
  logic              s_stale;          // the flow was written back while its flags were read
  logic [FLOW_W-1:0] s_flow;
  /* verilator lint_off UNUSEDSIGNAL */
  flow_flags_t       s_flags;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_age = now - s_flags.stamp;
  logic scan_expired;

  assign scan_expired = s_flags.gap_open && cfg.timeout != '0 && scan_age >= cfg.timeout
                        && !s_stale && !(w_gap_changed && w_flow == s_flow);
  assign scan_due = scan_expired || s_flags.kick || (s_flags.want && prefetch_idle);

  // A due flow that finds the request register full holds the scan, and its
  // flags are read again. The request leaves the register only once an update
  // has taken it without a retry. Both keep the expiry margin within one pass
  // plus a few cycles a flow, however many flows expire in one tick. A hold
  // ends after 15 reads (about 30 cycles), and the flow then comes back in the
  // next pass, so that a request refused for long (egress stalled) never stops
  // the scan and the eviction choice at the end of each pass.
  logic       scan_hold;
  logic [3:0] hold_count;

  assign scan_hold = s_valid && scan_due && scan_req && hold_count != 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count <= '0;
    else if (scan_hold)
      hold_count <= hold_count + 4'd1;
    else if (s_valid)
      hold_count <= '0;
  end

  // The allocator's compares lag the marks of the last two decisions, which
  // are added here.
  logic x_mark_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      x_mark_q <= 1'b0;
    else
      x_mark_q <= x_mark;
  end

  always_comb begin
    unique case ({x_mark, x_mark_q})
      2'b00:   quota_full = quota_over[0];
      2'b11:   quota_full = quota_over[2];
      default: quota_full = quota_over[1];
    endcase
  end

  assign quota_near = quota_near_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_stale <= 1'b0;
      s_flow <= '0;
      scan_req_expired <= 1'b0;
      s_flags <= '0;
      scan_req <= 1'b0;
      scan_inflight <= 1'b0;
      scan_req_flow <= '0;
      scan_flow <= '0;
      best_valid <= 1'b0;
      best_flow <= '0;
      best_age <= '0;
      evict_req <= 1'b0;
      evict_req_flow <= '0;
      refused_valid <= 1'b0;
      refused_flow <= '0;
    end else begin
      // an eviction that did not happen leaves its flow out of the next pass
      if (x_accept && x_accept_kind == REQ_EVICT_DONE && x_evict_skipped) begin
        refused_valid <= 1'b1;
        refused_flow <= w_flow;
      end
      s_valid <= init_done && !scan_hold;
      s_stale <= w_gap_changed && w_flow == scan_flow;
      s_flow <= scan_flow;
      if (w_gap_changed && w_flow == scan_req_flow)
        scan_req_expired <= 1'b0;
      s_flags <= flags[scan_flow];
      if (scan_hold)
        scan_flow <= s_flow;
      else if (init_done)
        scan_flow <= scan_flow + 7'd1;
      if (scan_take)
        scan_inflight <= 1'b1;
      if (scan_decided) begin
        scan_inflight <= 1'b0;
        if (scan_done)
          scan_req <= 1'b0;
      end
      if (evict_take)
        evict_req <= 1'b0;
      if (s_valid && !scan_hold) begin
        if (scan_due && !scan_req) begin
          scan_req <= 1'b1;
          scan_req_flow <= s_flow;
          scan_req_expired <= scan_expired;
        end
        if (s_flags.held_any && !(refused_valid && refused_flow == s_flow)
            && (!best_valid || scan_age >= best_age)) begin
          best_valid <= 1'b1;
          best_flow <= s_flow;
          best_age <= scan_age;
        end
        if (s_flow == 7'd127) begin
          best_valid <= 1'b0;
          refused_valid <= 1'b0;
          if (best_valid && quota_near && evict_possible && evict_idle && !evict_req) begin
            evict_req <= 1'b1;
            evict_req_flow <= best_flow;
          end
        end
      end
    end
  end

  // SWEEP AFTER A MEM RESET
  // Every flow drops its evicted list; those sequences become gaps.
  logic              sweep_active;
  logic [FLOW_W-1:0] sweep_flow;
  logic              sweep_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_flow <= '0;
    end else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_flow <= '0;
      end else if (sweep_take) begin
        sweep_flow <= sweep_flow + 7'd1;
        if (sweep_flow == 7'd127)
          sweep_active <= 1'b0;
      end
    end
  end

  // HEAD STAGE REGISTERS
  logic              h_valid;
  logic [FLOW_W-1:0] h_flow;
  logic [PAGE_W-1:0] h_page;
  logic              h_release;      // release, or discard of a duplicate
  logic              h_chain;        // more held segments follow
  logic              h_gap;
  logic              h_granted;      // its link read returns this cycle
  logic              h_forward;      // refused, but ingress wrote its entry a cycle before
  logic [10:0]       h_forward_entry;
  logic              h_got;          // entry at hand this cycle
  logic              h_have;         // link kept, chain step to be repeated
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       h_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              h_inflight;     // chain step in the decide stage
  logic              h_live;         // still arriving when its link was read
  logic [BANK_W-1:0] h_bank;
  logic              chain_reserve;

  assign chain_reserve = h_valid && h_chain && (h_granted || h_have) && !h_inflight;

  // WALKER REGISTERS
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_WAIT,
    WALK_LINK,
    WALK_FIX
  } walk_state_t;

  walk_state_t       walk_state;
  logic              walk_remove;    // removal of an evicted segment, else insertion
  logic              walk_target;    // reading the removed node itself
  logic [FLOW_W-1:0] walk_flow;
  logic [PAGE_W-1:0] walk_node;      // node inserted or removed
  logic [6:0]        walk_res;
  logic [6:0]        walk_off;
  logic [PAGE_W-1:0] walk_cur;
  logic [6:0]        walk_cur_res;
  logic [6:0]        walk_expected;
  logic [PAGE_W-1:0] walk_next;
  logic [6:0]        walk_next_res;
  logic              walk_dup;
  logic              walk_was_head;
  logic              walk_fix_req;
  logic              walk_busy;
  logic [PAGE_W-1:0] walk_prev_hold;   // node before the removed one
  logic [6:0]        walk_prev_res_hold;

  assign walk_busy = walk_state != WALK_IDLE;

  // LINK WRITE QUEUE
  localparam int WQ = 4;

  link_write_t wq [WQ];
  logic [1:0]  wq_rd;
  logic [1:0]  wq_wr;
  logic [2:0]  wq_count;

  function automatic logic wq_hits(input logic [6:0] word_addr, input link_write_t q [WQ],
                                   input logic [1:0] rd, input logic [2:0] count);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < WQ; i++) begin
      if (3'(i) < count && q[2'(rd + 2'(i))].page[7:1] == word_addr)
        hit = 1'b1;
    end
    return hit;
  endfunction

  // FREE QUEUE FOR DISCARDED AND EVICTED SEGMENTS
  logic [PAGE_W-1:0] fq [4];
  logic [1:0]        fq_rd;
  logic [1:0]        fq_wr;
  logic [2:0]        fq_count;

  // LOOK STAGE
  logic              d_valid;
  source_t           d_src;
  logic [FLOW_W-1:0] d_flow;
  logic              d_slot;
  logic [SEQ_W-1:0]  d_seq;
  logic [PAGE_W-1:0] d_page;
  logic [BANK_W-1:0] d_bank;
  logic              d_size_valid;
  logic [6:0]        d_lines;
  logic [3:0]        d_bytes;
  logic [14:0]       d_entry;        // held fields of the released head's link
  logic [2:0]        d_kind;
  logic [1:0]        d_status;
  logic [DESC_W-1:0] d_desc;
  logic [DESC_W-1:0] d_next;
  logic [6:0]        d_res;
  logic              d_expired;        // a scan request still finds its gap expired

  logic              take_chain;
  logic              take_ing;
  logic              take_walk;
  logic              take_spill;
  logic              take_scan;
  logic              take_sweep;
  logic [1:0]        other_wait;
  logic              other_req;
  logic              starve;
  logic              spill_held;     // spill request in the pipeline
  logic              ing_retried;    // the last decide refused a first line
  logic              ing_retried_slot;
  logic              order_retry;    // refused behind an older first line of its flow
  logic [FLOW_W-1:0] ing_retried_flow;

  assign other_req = walk_fix_req || (sp_valid && !spill_held) || evict_req || (scan_req && !scan_inflight)
                     || sweep_active;
  assign starve = other_wait >= 2'd2;

  // A chain step takes the slot after its link read. Ingress goes next,
  // unless another source has waited two cycles.
  always_comb begin
    take_chain = 1'b0;
    take_ing = 1'b0;
    take_walk = 1'b0;
    take_spill = 1'b0;
    evict_take = 1'b0;
    take_scan = 1'b0;
    take_sweep = 1'b0;
    if (init_done) begin
      if (chain_reserve)
        take_chain = 1'b1;
      else if (fl_valid && !(starve && other_req))
        take_ing = 1'b1;
      else if (walk_fix_req)
        take_walk = 1'b1;
      else if (sp_valid && !spill_held)
        take_spill = 1'b1;
      else if (evict_req)
        evict_take = 1'b1;
      else if (scan_req && !scan_inflight)
        take_scan = 1'b1;
      else if (sweep_active)
        take_sweep = 1'b1;
    end
  end

  assign fl_take = take_ing;
  assign sweep_busy = sweep_active;
  assign scan_take = take_scan;
  assign sweep_take = take_sweep;

  always_comb begin
    state_re = take_chain || take_ing || take_walk || take_spill || evict_take || take_scan || take_sweep;
    state_raddr = fl_flow;
    if (take_chain)
      state_raddr = h_flow;
    else if (take_walk)
      state_raddr = walk_flow;
    else if (take_spill)
      state_raddr = sp_flow;
    else if (evict_take)
      state_raddr = evict_req_flow;
    else if (take_scan)
      state_raddr = scan_req_flow;
    else if (take_sweep)
      state_raddr = sweep_flow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_src <= SRC_ING;
      d_flow <= '0;
      d_slot <= 1'b0;
      d_seq <= '0;
      d_page <= '0;
      d_bank <= '0;
      d_size_valid <= 1'b0;
      d_lines <= '0;
      d_bytes <= '0;
      d_entry <= '0;
      d_kind <= '0;
      d_status <= '0;
      d_desc <= '0;
      d_next <= '0;
      d_res <= '0;
      d_expired <= 1'b0;
      sel_w <= 1'b0;
      sel_w2 <= 1'b0;
      look_held <= 1'b0;
      other_wait <= '0;
    end else begin
      d_valid <= state_re;
      d_expired <= scan_req_expired && !(w_gap_changed && w_flow == scan_req_flow);
      sel_w <= d_valid && d_flow == state_raddr;
      look_held <= (w_valid && w_flow == state_raddr) ? w_flags.held_any : flags[state_raddr].held_any;
      sel_w2 <= w_valid && w_flow == state_raddr;
      d_slot <= fl_slot;
      d_seq <= fl_seq;
      d_page <= fl_page;
      d_bank <= fl_bank;
      d_size_valid <= fl_size_valid;
      d_lines <= fl_lines;
      d_bytes <= fl_bytes;
      d_entry <= h_have ? h_entry[25:11] : rd_entry[25:11];
      d_kind <= sp_kind;
      d_status <= sp_status;
      d_desc <= sp_desc;
      d_next <= sp_next;
      d_res <= sp_res;
      if (take_chain) begin
        d_src <= SRC_CHAIN;
        d_flow <= h_flow;
      end else if (take_walk) begin
        d_src <= SRC_WALK;
        d_flow <= walk_flow;
        d_page <= walk_node;
      end else if (take_spill) begin
        d_src <= SRC_SPILL;
        d_flow <= sp_flow;
        d_page <= sp_page;
        d_lines <= sp_lines;
        d_bytes <= sp_bytes;
      end else if (evict_take) begin
        d_src <= SRC_EVICT;
        d_flow <= evict_req_flow;
      end else if (take_scan) begin
        d_src <= SRC_SCAN;
        d_flow <= scan_req_flow;
      end else if (take_sweep) begin
        d_src <= SRC_SWEEP;
        d_flow <= sweep_flow;
      end else begin
        d_src <= SRC_ING;
        d_flow <= fl_flow;
      end
      if (other_req && !(take_walk || take_spill || evict_take || take_scan || take_sweep))
        other_wait <= other_wait == 2'd3 ? 2'd3 : other_wait + 2'd1;
      else
        other_wait <= '0;
    end
  end

  // The spill core holds its request until write-back answers it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      spill_held <= 1'b0;
    else if (take_spill)
      spill_held <= 1'b1;
    else if (x_spill)
      spill_held <= 1'b0;
  end

  // DECIDE STAGE
  // Read and decide in one cycle. The result is written back in the next
  // cycle from the write-back register, so the two previous results of the
  // same flow are taken from the write-back registers.
  flow_state_t       word;
  flow_flags_t       dflags;
  flow_state_t       next;
  flow_flags_t       next_flags;


  always_comb begin
    // The flag array is written one cycle after the update, the state word
    // one cycle later in the register file, so the flags need one bypass level.
    if (use_w)
      word = w_word;
    else if (sel_w2)
      word = w2_word;
    else
      word = flow_state_t'(state_rdata);
    dflags = use_w ? w_flags_now : flags[d_flow];
  end

  // The distances from the expected sequence are formed from each of the three
  // sources of the word and selected behind the subtracts, so that the bypass
  // mux does not lengthen the read data's path.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic distances_t distances(input flow_state_t w, input logic [SEQ_W-1:0] seq);
    distances_t r;
    r.delta = seq - w.expected;
    r.head_off = ahead(w.h_res, w.expected[6:0]);
    r.tail_off = ahead(w.t_res, w.expected[6:0]);
    r.ev_off = ahead(w.e_res, w.expected[6:0]);
    return r;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  distances_t dist_ram;
  distances_t dist_w;
  distances_t dist_w2;
  distances_t word_dist;

  always_comb begin
    dist_ram = distances(flow_state_t'(state_rdata), d_seq);
    dist_w = distances(w_word, d_seq);
    dist_w2 = distances(w2_word, d_seq);
    if (use_w)
      word_dist = dist_w;
    else if (sel_w2)
      word_dist = dist_w2;
    else
      word_dist = dist_ram;
  end

  logic              busy;
  logic              chain_busy;
  logic              walk_hold;
  logic              spill_hold;
  logic              append_ok;
  logic              first_hold_ok;
  logic              retry;
  logic              write_state;
  logic              rel_now;
  logic              rel_now_gap;
  logic              rel_now_sized;
  head_action_t      head_action;
  logic              head_gap;
  logic              head_more;
  logic [PAGE_W-1:0] act_head;
  logic [6:0]        act_res;
  logic              wq_push;
  link_write_t       wq_item;
  logic              walk_start;
  logic              remove_start;
  logic              mark_now;
  logic [1:0]        kind;
  logic              drop_late;
  logic              drop_quota;
  logic              drop_window;
  logic              timeout;
  logic              clear_skip;
  logic              set_skip;
  logic              set_kick;
  logic              drop_note;
  logic              free_now;
  logic [PAGE_W-1:0] free_now_page;
  logic              head_stage_free;
  logic              expired;
  logic              victim;
  logic              list_join;
  logic [1:0]        join_mode;
  logic              discard;
  logic              prefetch_go;
  logic              prefetch_wait;
  logic              pf_check;       // prefetch may start after this update
  logic              pf_after_done;  // update of a finished prefetch
  logic              w_pf_check;
  logic              w_pf_after_done;
  logic              ev_here;        // this flow's evicted head is being prefetched
  logic              hold_new;       // segment list_join the held list

  logic [SEQ_W-1:0]  delta;
  logic [6:0]        seq_res;
  logic [6:0]        head_off;
  logic [6:0]        tail_off;
  logic [6:0]        ev_off;
  logic [6:0]        new_ev_off;
  logic              exp_moved;      // the expected sequence changes
  logic              gap_changed;    // the gap restarts, moves or closes
  logic              count_up;       // a segment joins the held list
  logic              count_down;     // a segment leaves it
  (* keep *) logic [4:0] count_p1;
  (* keep *) logic [4:0] count_m1;
  logic              c2_dup;         // the head to release has the evicted head's sequence
  logic              next_dup;       // the held head has the sequence of the next evicted entry
  logic              allow_head;
  // The candidate sequences are kept apart, so that synthesis builds each
  // beside the decision instead of one shared adder behind it.
  (* keep *) logic [SEQ_W-1:0] seq_p1;
  (* keep *) logic [SEQ_W-1:0] seq_p2;
  (* keep *) logic [SEQ_W-1:0] exp_p1;
  (* keep *) logic [SEQ_W-1:0] exp_p2;
  (* keep *) logic [SEQ_W-1:0] exp_head;
  (* keep *) logic [SEQ_W-1:0] exp_head1;
  (* keep *) logic [SEQ_W-1:0] exp_ev;
  logic              has_held;
  logic              has_evicted;
  logic              head_read_hint;   // the held head may leave in this update

  assign head_stage_free = (!h_valid || (h_got && !h_chain) || (d_valid && d_src == SRC_CHAIN)) && !unhold_full;
  // An update of the flow in the last two cycles may have restarted its gap;
  // such a scan request waits for the next pass.
  assign expired = d_expired && !(sel_w && w_gap_changed) && !(sel_w2 && w2_gap_changed);
  assign order_retry = d_valid && d_src == SRC_ING && ing_retried && ing_retried_slot != d_slot
                       && ing_retried_flow == d_flow;
  assign ev_here = (prefetch_active && prefetch_active_flow == d_flow) || (prefetch_go && w_flow == d_flow);

  logic              released_q;
  logic [PAGE_W-1:0] released_q_page;
  logic              victim_gone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 1'b0;
      released_q_page <= '0;
    end else begin
      released_q <= released_valid;
      released_q_page <= released_page;
    end
  end

  assign victim_gone = (released_valid && released_page == d_page)
                       || (released_q && released_q_page == d_page);

  always_comb begin
    // A head release of this flow still waiting for its link read must leave
    // first, so the flow waits for it too. While a chain runs, an arrival
    // beyond the tail may still be appended: the chain never reaches the tail
    // before the append is in the link write queue.
    chain_busy = h_valid && (h_chain || !h_got) && h_flow == d_flow;
    walk_hold = (walk_busy && walk_flow == d_flow) || ((x_walk || x_remove) && w_flow == d_flow);
    spill_hold = (spill_busy_valid[0] && spill_busy_flow[0] == d_flow)
                 || (spill_busy_valid[1] && spill_busy_flow[1] == d_flow)
                 || ((x_discard || x_join) && w_flow == d_flow);
    busy = chain_busy || walk_hold || spill_hold;

    delta = word_dist.delta;
    seq_res = d_seq[6:0];
    head_off = word_dist.head_off;
    tail_off = word_dist.tail_off;
    ev_off = word_dist.ev_off;
    has_held = word.count != '0;
    has_evicted = word.e_head != '0;

    // every new expected sequence is one adder from the word
    seq_p1 = d_seq + 13'd1;
    seq_p2 = d_seq + 13'd2;
    exp_p1 = word.expected + 13'd1;
    exp_p2 = word.expected + 13'd2;
    exp_head = full_seq(word.h_res, word.expected);
    exp_head1 = exp_head + 13'd1;
    exp_ev = full_seq(word.e_res, word.expected);
    count_p1 = word.count + 5'd1;
    count_m1 = word.count - 5'd1;

    // C2: a held head released with the evicted head's sequence takes the
    // evicted copy with it; while that copy is in flight the release waits.
    act_res = (d_src == SRC_CHAIN) ? d_entry[14:8] : word.h_res;
    c2_dup = has_evicted && word.e_res == act_res && d_src != SRC_SPILL;
    allow_head = !(c2_dup && ev_here);

    // A finished prefetch leaves the held head to the scan when the next
    // evicted entry holds the same sequence, because only a release from the
    // word that names that entry drops its copy.
    next_dup = d_next != '0 && d_res == word.h_res;

    // A head release without a chain leaves the list empty, so an arrival
    // ahead within the window may become the new only node while that release
    // still waits for its link read. It releases nothing, so order holds.
    first_hold_ok = chain_busy && !h_chain && !walk_hold && !spill_hold && !has_held && word.synced
                    && !delta[SEQ_W-1] && delta != '0 && delta < 13'd128;

    append_ok = chain_busy && !walk_hold && !spill_hold && h_chain && has_held && word.synced
                && !delta[SEQ_W-1] && delta != '0 && delta < 13'd128
                && delta[6:0] > tail_off && word.count < 5'(CAP)
                && !(has_evicted && seq_res == word.e_res) && !quota_full;

    next = word;
    retry = 1'b0;
    write_state = 1'b0;
    rel_now = 1'b0;
    rel_now_gap = dflags.skip;
    rel_now_sized = d_size_valid;
    head_action = HEAD_NONE;
    head_gap = dflags.skip;
    act_head = word.head;
    exp_moved = 1'b0;
    count_up = 1'b0;
    count_down = 1'b0;
    wq_push = 1'b0;
    wq_item.page = '0;
    wq_item.data = '0;
    walk_start = 1'b0;
    remove_start = 1'b0;
    mark_now = 1'b0;
    kind = KIND_DROPPED;
    drop_late = 1'b0;
    drop_quota = 1'b0;
    drop_window = 1'b0;
    timeout = 1'b0;
    clear_skip = 1'b0;
    set_skip = 1'b0;
    set_kick = 1'b0;
    drop_note = 1'b0;
    free_now = 1'b0;
    free_now_page = d_page;
    victim = 1'b0;
    list_join = 1'b0;
    join_mode = LINK_ONLY;
    discard = 1'b0;
    hold_new = 1'b0;

    if (d_valid) begin
      unique case (d_src)
        SRC_ING: begin
          if (append_ok) begin
            kind = KIND_HELD;
            mark_now = 1'b1;
            count_up = 1'b1;
            wq_push = 1'b1;
            wq_item.page = word.tail;
            wq_item.data = held_fields(d_page, seq_res);
            next.tail = d_page;
            next.t_res = seq_res;
          end else if (busy && !first_hold_ok) begin
            retry = 1'b1;
          end else if (!word.synced) begin
            // the first segment of a flow sets its expected sequence
            next = '0;
            next.synced = 1'b1;
            next.expected = seq_p1;
            exp_moved = 1'b1;
            rel_now = 1'b1;
            rel_now_gap = 1'b0;
            kind = KIND_RELEASED;
          end else if (delta[SEQ_W-1]) begin
            drop_late = 1'b1;
          end else if (delta == '0) begin
            if (has_evicted && ev_off == '0) begin
              // the evicted copy comes back by prefetch
              drop_late = 1'b1;
            end else begin
              rel_now = 1'b1;
              kind = KIND_RELEASED;
              next.expected = seq_p1;
              exp_moved = 1'b1;
              if (has_held && head_off == 7'd0) begin
                head_action = HEAD_DISCARD;
                drop_late = 1'b1;
              end else if (has_held && head_off == 7'd1) begin
                if (allow_head) begin
                  head_action = HEAD_RELEASE;
                  head_gap = 1'b0;
                  next.expected = seq_p2;
                  discard = c2_dup;
                end else begin
                  set_kick = 1'b1;
                end
              end
            end
          end else if (delta < 13'd128) begin
            if ((has_held && (seq_res == word.h_res || seq_res == word.t_res))
                || (has_evicted && seq_res == word.e_res)) begin
              drop_late = 1'b1;
            end else if (word.count >= 5'(CAP)) begin
              drop_window = 1'b1;
            end else if (quota_full) begin
              // held pages never pass the quota, so ingress always finds pages
              drop_quota = 1'b1;
            end else begin
              kind = KIND_HELD;
              mark_now = 1'b1;
              hold_new = 1'b1;
            end
          end else begin
            // far ahead: the gap expires at once
            if (!has_held && !has_evicted) begin
              next.expected = seq_p1;
              exp_moved = 1'b1;
              rel_now = 1'b1;
              rel_now_gap = 1'b1;
              kind = KIND_RELEASED;
              timeout = 1'b1;
            end else begin
              drop_window = 1'b1;
              if (has_held && (!has_evicted || head_off <= ev_off) && head_off != '0) begin
                timeout = 1'b1;
                exp_moved = 1'b1;
                if (allow_head) begin
                  next.expected = exp_head1;
                  head_action = HEAD_RELEASE;
                  head_gap = 1'b1;
                  discard = c2_dup;
                end else begin
                  next.expected = exp_head;
                  set_skip = 1'b1;
                  set_kick = 1'b1;
                end
              end else if (has_evicted && ev_off != '0 && !(has_held && head_off < ev_off)) begin
                next.expected = exp_ev;
                exp_moved = 1'b1;
                set_skip = 1'b1;
                timeout = 1'b1;
              end
            end
          end
        end

        SRC_CHAIN: begin
          // the released head's link names the new head
          act_head = d_entry[7:0];
          next.head = d_entry[7:0];
          next.h_res = d_entry[14:8];
          if (ahead(d_entry[14:8], word.expected[6:0]) == '0) begin
            if (allow_head) begin
              head_action = HEAD_RELEASE;
              next.expected = exp_p1;
              exp_moved = 1'b1;
              discard = c2_dup;
            end else begin
              set_kick = 1'b1;
            end
          end
        end

        SRC_SCAN: begin
          if (busy) begin
            retry = 1'b1;
          end else if (has_held && head_off == '0) begin
            if (allow_head) begin
              head_action = HEAD_RELEASE;
              next.expected = exp_p1;
              exp_moved = 1'b1;
              discard = c2_dup;
            end else begin
              set_kick = 1'b1;
            end
          end else if (!expired) begin
            next = word;
          end else if (has_held && (!has_evicted || head_off <= ev_off)) begin
            timeout = 1'b1;
            exp_moved = 1'b1;
            if (allow_head) begin
              next.expected = exp_head1;
              head_action = HEAD_RELEASE;
              head_gap = 1'b1;
              discard = c2_dup;
            end else begin
              next.expected = exp_head;
              set_skip = 1'b1;
              set_kick = 1'b1;
            end
          end else if (has_evicted && ev_off != '0) begin
            next.expected = exp_ev;
            exp_moved = 1'b1;
            set_skip = 1'b1;
            timeout = 1'b1;
          end
        end

        SRC_WALK: begin
          count_down = 1'b1;
          if (walk_dup) begin
            // the inner insertion found a duplicate
            drop_late = 1'b1;
            drop_note = 1'b1;
          end else begin
            // an evicted segment leaves the held list, its pages are freed
            free_now = 1'b1;
            if (walk_was_head) begin
              next.head = walk_next;
              next.h_res = walk_next_res;
            end else if (word.tail == walk_node) begin
              next.tail = walk_cur;
              next.t_res = walk_cur_res;
            end
          end
        end

        SRC_EVICT: begin
          // the tail of the flow with the oldest gap, unless it is still arriving
          if (busy || !evict_idle || !has_held) begin
            retry = 1'b1;
          end else if (!(live_active && live_first == word.tail)) begin
            victim = 1'b1;
          end
        end

        SRC_SPILL: begin
          unique case (d_kind)
            REQ_EVICT_DONE: begin
              // The evicted list may not change under a prefetch of its head,
              // which has already read the head's successor. A victim released
              // in the last two cycles may still be reported done.
              if (busy || (ev_here && d_status == ST_OK)) begin
                retry = 1'b1;
              end else if (d_status == ST_OK && !victim_gone) begin
                // list_join the evicted list, leave the held list
                list_join = 1'b1;
                if (!has_evicted) begin
                  join_mode = LINK_ONLY;
                  next.e_head = d_desc;
                  next.e_res = d_res;
                end else if (ahead(d_res, word.expected[6:0]) < ev_off) begin
                  join_mode = LINK_HEAD;
                  next.e_head = d_desc;
                  next.e_res = d_res;
                end else begin
                  join_mode = LINK_TAIL;
                end
                if (word.count == 5'd1) begin
                  count_down = 1'b1;
                  free_now = 1'b1;
                end else begin
                  remove_start = 1'b1;
                end
              end
            end

            REQ_PREFETCH_DONE: begin
              if (busy) begin
                retry = 1'b1;
              end else if (d_status == ST_SKIP || word.e_head != d_desc) begin
                // no pages yet, or the list was swept by a mem reset
                free_now = d_status == ST_OK;
              end else begin
                next.e_head = d_next;
                next.e_res = d_res;
                if (d_status != ST_OK) begin
                  // lost: a release that waits for it skips the sequence
                  if (ev_off == '0 && has_held && head_off == '0) begin
                    // a held copy of the lost sequence is released in its place
                    head_action = HEAD_RELEASE;
                    next.expected = exp_p1;
                    exp_moved = 1'b1;
                  end else if (ev_off == '0) begin
                    next.expected = exp_p1;
                    exp_moved = 1'b1;
                    set_skip = 1'b1;
                    head_gap = 1'b1;
                    if (has_held && head_off == 7'd1 && next_dup) begin
                      set_kick = 1'b1;
                    end else if (has_held && head_off == 7'd1) begin
                      head_action = HEAD_RELEASE;
                      next.expected = exp_p2;
                    end
                  end
                end else if (ev_off == '0) begin
                  exp_moved = 1'b1;
                  if (has_held && head_off == '0) begin
                    // C2: the held copy goes, the prefetched one is freed
                    head_action = HEAD_RELEASE;
                    next.expected = exp_p1;
                    free_now = 1'b1;
                    drop_late = 1'b1;
                  end else begin
                    rel_now = 1'b1;
                    rel_now_sized = 1'b1;
                    next.expected = exp_p1;
                    if (has_held && head_off == 7'd1 && next_dup) begin
                      set_kick = 1'b1;
                    end else if (has_held && head_off == 7'd1) begin
                      head_action = HEAD_RELEASE;
                      head_gap = 1'b0;
                      next.expected = exp_p2;
                    end
                  end
                end else begin
                  // not yet its turn: it waits in the held list
                  if ((has_held && (word.e_res == word.h_res || word.e_res == word.t_res))) begin
                    free_now = 1'b1;
                    drop_late = 1'b1;
                  end else begin
                    hold_new = 1'b1;
                    mark_now = 1'b1;
                  end
                end
              end
            end

            REQ_ADVANCE: begin
              // The discarded copy is a duplicate, unless a mem reset has
              // already counted it lost.
              drop_late = d_status == ST_OK;
              if (word.e_head == d_desc) begin
                next.e_head = d_next;
                next.e_res = d_res;
              end
            end

            default: ;
          endcase
        end

        SRC_SWEEP: begin
          next.e_head = '0;
        end

        default: ;
      endcase

      // HOLD: insertion at the head, at the tail, or by a walk
      if (hold_new) begin
        logic [6:0] soff;
        logic [6:0] sres;
        soff = (d_src == SRC_ING) ? delta[6:0] : ev_off;
        sres = (d_src == SRC_ING) ? seq_res : word.e_res;
        count_up = 1'b1;
        if (!has_held) begin
          next.head = d_page;
          next.h_res = sres;
          next.tail = d_page;
          next.t_res = sres;
        end else if (soff < head_off) begin
          wq_push = 1'b1;
          wq_item.page = d_page;
          wq_item.data = held_fields(word.head, word.h_res);
          next.head = d_page;
          next.h_res = sres;
        end else if (soff > tail_off) begin
          wq_push = 1'b1;
          wq_item.page = word.tail;
          wq_item.data = held_fields(d_page, sres);
          next.tail = d_page;
          next.t_res = sres;
        end else begin
          walk_start = 1'b1;
        end
      end

      if (head_action != HEAD_NONE)
        count_down = 1'b1;
      if (count_up && !count_down)
        next.count = count_p1;
      else if (count_down && !count_up)
        next.count = count_m1;

      // resources for the chosen actions
      if (!retry) begin
        // Releases land in the queue one or two cycles later: new releases
        // need five free entries, chain steps three.
        if ((rel_now || head_action == HEAD_RELEASE) && rel_count > (d_src == SRC_CHAIN ? 4'd5 : 4'd3))
          retry = 1'b1;
        if (head_action != HEAD_NONE && !head_stage_free)
          retry = 1'b1;
        if ((head_action == HEAD_DISCARD || free_now) && fq_count + 3'(x_free) > 3'd1)
          retry = 1'b1;
        if (wq_push && wq_count + 3'(x_wq_push) > 3'd2)
          retry = 1'b1;
        if ((walk_start || remove_start) && (walk_busy || walk_fix_req || x_walk || x_remove))
          retry = 1'b1;
        if (discard && (spill_busy_valid[0] || x_discard))
          retry = 1'b1;
        // A chain step judges the evicted head from its word, which a drop of
        // that head still in flight has not yet advanced.
        if (d_src == SRC_CHAIN && spill_hold)
          retry = 1'b1;
        if (order_retry)
          retry = 1'b1;
      end
      if (retry && d_src == SRC_CHAIN) begin
        // a chain step is repeated from the head stage
        head_action = HEAD_NONE;
      end
      if (retry && d_src == SRC_SWEEP)
        retry = 1'b0;

      // a victim choice changes nothing in the flow
      write_state = !retry && d_src != SRC_EVICT;
      if (retry) begin
        rel_now = 1'b0;
        head_action = HEAD_NONE;
        wq_push = 1'b0;
        walk_start = 1'b0;
        remove_start = 1'b0;
        mark_now = 1'b0;
        drop_late = 1'b0;
        drop_quota = 1'b0;
        drop_window = 1'b0;
        timeout = 1'b0;
        set_skip = 1'b0;
        set_kick = 1'b0;
        drop_note = 1'b0;
        free_now = 1'b0;
        victim = 1'b0;
        list_join = 1'b0;
        discard = 1'b0;
      end
      clear_skip = rel_now || head_action == HEAD_RELEASE;
    end

    head_more = next.count != '0;

    // Whether the evicted head may be prefetched is judged in write-back.
    pf_check = write_state && !discard && !list_join && d_src != SRC_SWEEP && !ev_here && !spill_hold
               && !(d_src == SRC_SPILL && d_kind == REQ_PREFETCH_DONE);
    pf_after_done = write_state && d_src == SRC_SPILL && d_kind == REQ_PREFETCH_DONE;

    gap_changed = write_state && exp_moved;
  end

  // A first line taken while the one before it was refused must wait too,
  // so that the segments of a flow are decided in arrival order. Only the
  // younger of the two is refused for this reason, so the older one goes next.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ing_retried <= 1'b0;
    else
      ing_retried <= d_valid && d_src == SRC_ING && retry && !order_retry;
    ing_retried_slot <= d_slot;
    ing_retried_flow <= d_flow;
  end

  // FLAGS OF THE UPDATE
  always_comb begin
    next_flags = dflags;
    next_flags.gap_open = next.count != '0 || next.e_head != '0;
    next_flags.held_any = next.count != '0;
    // a release in the same update carries the gap itself
    if (clear_skip)
      next_flags.skip = 1'b0;
    else if (set_skip)
      next_flags.skip = 1'b1;
    if (set_kick)
      next_flags.kick = 1'b1;
    else if (d_src == SRC_SCAN || head_action == HEAD_RELEASE)
      next_flags.kick = 1'b0;
  end

  // WRITE-BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_flow <= '0;
      w_word <= '0;
      w_flags <= '0;
      w2_word <= '0;
      w_moved <= 1'b0;
      w_was_open <= 1'b0;
      w2_gap_changed <= 1'b0;
      w_pf_check <= 1'b0;
      w_pf_after_done <= 1'b0;
      use_w <= 1'b0;
    end else begin
      use_w <= write_state && d_flow == state_raddr;
      w_pf_check <= pf_check;
      w_pf_after_done <= pf_after_done;
      w_valid <= write_state;
      w_flow <= d_flow;
      w_word <= next;
      w_flags <= next_flags;
      w2_word <= w_word;
      w_moved <= gap_changed;
      w_was_open <= dflags.gap_open;
      w2_gap_changed <= w_gap_changed;
    end
  end

  // A gap that opens or moves gets a new stamp. A gap changed when it moved,
  // restarted or closed.
  assign w_stamp_now = w_valid && w_flags.gap_open && (!w_was_open || w_moved);
  assign w_gap_changed = w_valid && (w_stamp_now || w_moved || (w_was_open && !w_flags.gap_open));

  always_comb begin
    w_flags_now = w_flags;
    if (w_stamp_now)
      w_flags_now.stamp = now;
  end

  always_comb begin
    state_we = w_valid || !init_done;
    state_waddr = init_done ? w_flow : init_count;
    state_wdata = init_done ? 64'(w_word) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < FLOWS; i++) begin
        flags[i].gap_open <= 1'b0;
        flags[i].held_any <= 1'b0;
        flags[i].skip <= 1'b0;
        flags[i].kick <= 1'b0;
        flags[i].want <= 1'b0;
      end
    end else begin
      // A new prefetch distance is judged again for every flow with a gap.
      if (distance_changed)
        for (int i = 0; i < FLOWS; i++)
          flags[i].want <= flags[i].gap_open;
      if (w_valid) begin
        flags[w_flow] <= w_flags_now;
        flags[w_flow].want <= prefetch_wait;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_q <= '0;
      distance_changed <= 1'b0;
    end else begin
      distance_q <= cfg.prefetch_distance;
      distance_changed <= distance_q != cfg.prefetch_distance;
    end
  end

  // PREFETCH START
  // The evicted head is next to release or within the prefetch distance.
  always_comb begin
    new_ev_off = ahead(w_word.e_res, w_word.expected[6:0]);
    prefetch_go = 1'b0;
    prefetch_wait = 1'b0;
    if (w_valid && w_word.e_head != '0 && new_ev_off <= {4'd0, cfg.prefetch_distance}) begin
      if (w_pf_check && prefetch_idle && !prefetch_active)
        prefetch_go = 1'b1;
      else if (w_pf_check || w_pf_after_done)
        prefetch_wait = 1'b1;
    end
  end

  // WRITE-BACK SIDE EFFECTS
  // Everything an update does besides its state word and flags leaves from
  // registers in the write-back cycle: releases, queue pushes, walker and spill
  // starts, events. Only the decisions to ingress and the head read stay in the
  // decide cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_rel <= 1'b0;
      x_mark <= 1'b0;
      x_wq_push <= 1'b0;
      x_free <= 1'b0;
      x_walk <= 1'b0;
      x_remove <= 1'b0;
      x_victim <= 1'b0;
      x_discard <= 1'b0;
      x_join <= 1'b0;
      x_spill <= 1'b0;
      x_accept <= 1'b0;
      x_walk_done <= 1'b0;
      x_walk_retry <= 1'b0;
      x_drop_note <= 1'b0;
      x_drop_late <= 1'b0;
      x_drop_quota <= 1'b0;
      x_drop_window <= 1'b0;
      x_timeout <= 1'b0;
    end else begin
      x_rel <= rel_now;
      x_mark <= mark_now;
      x_wq_push <= wq_push;
      x_free <= free_now;
      x_walk <= walk_start;
      x_remove <= remove_start;
      x_victim <= victim;
      x_discard <= discard;
      x_join <= list_join;
      x_spill <= d_valid && d_src == SRC_SPILL;
      x_accept <= d_valid && d_src == SRC_SPILL && !retry;
      x_walk_done <= d_valid && d_src == SRC_WALK && !retry;
      x_walk_retry <= d_valid && d_src == SRC_WALK && retry;
      x_drop_note <= drop_note;
      x_drop_late <= drop_late;
      x_drop_quota <= drop_quota;
      x_drop_window <= drop_window;
      x_timeout <= timeout;
    end
    x_page <= d_page;
    x_bank <= d_src == SRC_SPILL ? 2'd0 : d_bank;
    x_gap <= rel_now_gap;
    x_sized <= rel_now_sized;
    x_lines <= d_lines;
    x_bytes <= d_bytes;
    x_wq_item <= wq_item;
    x_free_page <= free_now_page;
    x_walk_res <= d_src == SRC_ING ? seq_res : word.e_res;
    x_walk_off <= d_src == SRC_ING ? delta[6:0] : ev_off;
    x_walk_cur <= word.head;
    x_walk_cur_res <= word.h_res;
    x_walk_expected <= word.expected[6:0];
    x_walk_head <= word.head == d_page;
    x_victim_page <= word.tail;
    x_victim_seq <= full_seq(word.t_res, word.expected);
    x_ev_head <= word.e_head;
    x_join_mode <= join_mode;
    x_accept_kind <= d_kind;
    x_evict_skipped <= d_status == ST_SKIP;
  end

  // DECIDE OUTPUTS
  assign scan_decided = d_valid && d_src == SRC_SCAN;
  assign scan_done = scan_decided && !retry;
  assign dec_valid = d_valid && d_src == SRC_ING;
  assign dec_slot = d_slot;
  assign dec_retry = retry;
  assign dec_kind = kind;

  assign mark_valid = x_mark;
  assign mark_page = x_page;

  assign sp_accept = x_accept;
  assign sp_accept_kind = x_accept_kind;

  // Release of the arriving segment, cut through behind ingress, or of a
  // prefetched segment that is next in order. It leaves ahead of a head
  // release of the same update.
  assign rel_valid[0] = x_rel;
  assign rel_flow[0] = w_flow;
  assign rel_page[0] = x_page;
  assign rel_bank[0] = x_bank;
  assign rel_gap[0] = x_gap;
  assign rel_entry_valid[0] = 1'b0;
  assign rel_entry[0] = '0;
  assign rel_size_valid[0] = x_sized;
  assign rel_lines[0] = x_lines;
  assign rel_bytes[0] = x_bytes;

  // The head read is asked from registers only: the flow's flags and the
  // registered causes of a retry. The state word gives just the address, so
  // the link read port does not wait for the decision. A head action without
  // the read is still correct, as the head stage then asks again on its own
  // port. A read without a head action is dropped, and the registered terms
  // keep a refused update from holding the port cycle after cycle.
  logic held_hint;

  assign held_hint = use_w ? w_flags.held_any : look_held;

  always_comb begin
    head_read_hint = 1'b0;
    if (d_valid && head_stage_free) begin
      unique case (d_src)
        SRC_ING:   head_read_hint = held_hint && !busy && rel_count <= 4'd3;
        SRC_CHAIN: head_read_hint = rel_count <= 4'd5;
        SRC_SCAN:  head_read_hint = held_hint && !busy && rel_count <= 4'd3;
        SRC_SPILL: head_read_hint = held_hint && !busy && rel_count <= 4'd3 && d_kind == REQ_PREFETCH_DONE;
        default:   head_read_hint = 1'b0;
      endcase
    end
  end

  assign decide_rd_req = head_read_hint;
  assign decide_rd_page = act_head;

  assign evict_start = x_victim;
  assign evict_flow = w_flow;
  assign evict_page = x_victim_page;
  assign evict_seq = x_victim_seq;
  assign evict_head = x_ev_head;

  assign prefetch_start = prefetch_go;
  assign prefetch_flow = w_flow;
  assign prefetch_desc = w_word.e_head;
  assign prefetch_next = new_ev_off == '0;

  assign discard_start = x_discard;
  assign discard_flow = w_flow;
  assign discard_desc = x_ev_head;

  assign link_start = x_join;
  assign link_mode = x_join_mode;
  assign link_head = x_ev_head;

  assign ev_drop_late = x_drop_late;
  assign ev_drop_quota = x_drop_quota;
  assign ev_drop_window = x_drop_window;
  assign ev_timeout = x_timeout;

  // HEAD STAGE
  logic wq_hit_decide;
  logic wq_hit_head;
  logic wq_hit_walk;

  // Ingress writes a one-line segment's end entry in its decide cycle, so the
  // head read of the next update often meets ingress's write of the word's
  // other page and is refused. The chain and bank fields of the head then
  // come from ingress's write of the cycle before, which is all that a head
  // without a successor needs. Only a write one cycle old is used, because a
  // held page is not freed and written again within that time.
  logic              il_valid;
  logic [PAGE_W-1:0] il_page;
  logic [10:0]       il_data;
  logic              forward_hit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      il_valid <= 1'b0;
    else
      il_valid <= ing_link_valid && ing_link_mask == 11'h7FF;
    il_page <= ing_link_page;
    il_data <= ing_link_data;
  end

  assign forward_hit = il_valid && il_page == act_head;
  assign h_got = h_granted || (h_forward && !h_chain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      h_flow <= '0;
      h_page <= '0;
      h_release <= 1'b0;
      h_chain <= 1'b0;
      h_gap <= 1'b0;
      h_granted <= 1'b0;
      h_forward <= 1'b0;
      h_forward_entry <= '0;
      h_have <= 1'b0;
      h_entry <= '0;
      h_inflight <= 1'b0;
      h_live <= 1'b0;
      h_bank <= '0;
    end else begin
      if (h_valid && !h_got && !h_have)
        h_granted <= walk_rd_gnt && !wq_hit_head;
      if (h_valid && h_got) begin
        h_granted <= 1'b0;
        h_forward <= 1'b0;
        h_valid <= h_chain;
        h_have <= h_chain;
        h_entry <= rd_entry;
      end
      if (take_chain)
        h_inflight <= 1'b1;
      if (d_valid && d_src == SRC_CHAIN) begin
        h_inflight <= 1'b0;
        if (!retry) begin
          h_valid <= 1'b0;
          h_have <= 1'b0;
        end
      end
      if (head_action != HEAD_NONE) begin
        h_valid <= 1'b1;
        h_flow <= d_flow;
        h_page <= act_head;
        h_release <= head_action == HEAD_RELEASE;
        h_chain <= head_more;
        h_gap <= head_gap && !rel_now;
        h_granted <= decide_rd_req && decide_rd_gnt && !wq_hit_decide;
        h_forward <= decide_rd_req && forward_hit;
        h_forward_entry <= il_data;
        h_have <= 1'b0;
        h_live <= live_active && live_first == act_head;
        h_bank <= live_bank;
      end
    end
  end

  // A link read waits while a write to its word is still queued, here or in ingress.
  assign wq_hit_decide = wq_hits(act_head[7:1], wq, wq_rd, wq_count)
                         || (x_wq_push && x_wq_item.page[7:1] == act_head[7:1])
                         || (ing_write_valid && ing_write_word == act_head[7:1]);
  assign wq_hit_head = wq_hits(h_page[7:1], wq, wq_rd, wq_count)
                       || (x_wq_push && x_wq_item.page[7:1] == h_page[7:1])
                       || (ing_write_valid && ing_write_word == h_page[7:1]);
  assign wq_hit_walk = wq_hits(walk_cur[7:1], wq, wq_rd, wq_count)
                       || (x_wq_push && x_wq_item.page[7:1] == walk_cur[7:1])
                       || (ing_write_valid && ing_write_word == walk_cur[7:1]);

  assign rel_valid[1] = h_valid && h_got && h_release;
  assign rel_flow[1] = h_flow;
  assign rel_page[1] = h_page;
  assign rel_bank[1] = h_bank;
  assign rel_gap[1] = h_gap;
  assign rel_entry_valid[1] = !h_live;
  assign rel_entry[1] = h_granted ? rd_entry : {21'd0, h_forward_entry};
  assign rel_size_valid[1] = 1'b0;
  assign rel_lines[1] = '0;
  assign rel_bytes[1] = '0;

  assign release_note_valid = h_valid && h_got && h_release;
  assign release_note_page = h_page;

  // The spill core learns of every held segment that leaves its list.
  assign released_valid = h_valid && h_got;
  assign released_page = h_page;

  // The head stage asks again while its read is refused; ingress pauses so
  // that its writes leave the port free.
  logic head_retry;

  assign head_retry = h_valid && !h_got && !h_have;
  assign pause_request = head_retry;

  // FREE QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_rd <= '0;
      fq_wr <= '0;
      fq_count <= '0;
    end else begin
      logic push_head;
      logic pop;
      logic [1:0] wr;
      push_head = h_valid && h_got && !h_release;
      pop = chain_free_valid && chain_free_ready;
      wr = fq_wr;
      if (push_head) begin
        fq[wr] <= h_page;
        wr = wr + 2'd1;
      end
      if (x_free) begin
        fq[wr] <= x_free_page;
        wr = wr + 2'd1;
      end
      fq_wr <= wr;
      if (pop)
        fq_rd <= fq_rd + 2'd1;
      fq_count <= fq_count + 3'(push_head) + 3'(x_free) - 3'(pop);
    end
  end

  assign chain_free_valid = fq_count != '0;
  assign chain_free_page = fq[fq_rd];

  // WALKER
  // Inner insertion, and removal of an evicted segment: one node a cycle
  // from the head. The flow stays busy until its final update.
  logic        walk_read;
  logic        walk_push;
  logic [1:0]  walk_pushes;
  link_write_t walk_item [2];

  assign walk_read = walk_state == WALK_READ && !head_retry && !wq_hit_walk;
  assign walk_rd_req = head_retry ? !wq_hit_head : walk_read;
  assign walk_rd_page = head_retry ? h_page : walk_cur;

  always_comb begin
    walk_push = 1'b0;
    walk_pushes = '0;
    if (walk_remove) begin
      // the node before the removed one takes its link
      walk_item[0].page = walk_cur;
      walk_item[0].data = held_fields(walk_next, walk_next_res);
      walk_item[1] = walk_item[0];
    end else begin
      walk_item[0].page = walk_node;
      walk_item[0].data = held_fields(walk_next, walk_next_res);
      walk_item[1].page = walk_cur;
      walk_item[1].data = held_fields(walk_node, walk_res);
    end
    if (walk_state == WALK_LINK && wq_count <= 3'd1 && !x_wq_push) begin
      walk_push = 1'b1;
      walk_pushes = walk_remove ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_remove <= 1'b0;
      walk_target <= 1'b0;
      walk_flow <= '0;
      walk_node <= '0;
      walk_res <= '0;
      walk_off <= '0;
      walk_cur <= '0;
      walk_cur_res <= '0;
      walk_expected <= '0;
      walk_next <= '0;
      walk_next_res <= '0;
      walk_dup <= 1'b0;
      walk_was_head <= 1'b0;
      walk_fix_req <= 1'b0;
      walk_prev_hold <= '0;
      walk_prev_res_hold <= '0;
    end else begin
      unique case (walk_state)
        WALK_IDLE: begin
          if (x_walk || x_remove) begin
            walk_state <= WALK_READ;
            walk_remove <= x_remove;
            walk_flow <= w_flow;
            walk_node <= x_page;
            walk_res <= x_walk_res;
            walk_off <= x_walk_off;
            walk_cur <= x_walk_cur;
            walk_cur_res <= x_walk_cur_res;
            walk_expected <= x_walk_expected;
            walk_dup <= 1'b0;
            walk_was_head <= x_remove && x_walk_head;
            walk_target <= x_remove && x_walk_head;
          end
        end
        WALK_READ: begin
          if (walk_read && walk_rd_gnt)
            walk_state <= WALK_WAIT;
        end
        WALK_WAIT: begin
          walk_next <= rd_entry[18:11];
          walk_next_res <= rd_entry[25:19];
          if (walk_remove) begin
            if (walk_target) begin
              // the removed node's own link names its successor
              if (walk_was_head) begin
                walk_state <= WALK_FIX;
                walk_fix_req <= 1'b1;
              end else begin
                walk_cur <= walk_prev_hold;
                walk_cur_res <= walk_prev_res_hold;
                walk_state <= WALK_LINK;
              end
            end else if (rd_entry[18:11] == walk_node) begin
              // found the node before it; read the removed node next
              walk_target <= 1'b1;
              walk_state <= WALK_READ;
              walk_prev_hold <= walk_cur;
              walk_prev_res_hold <= walk_cur_res;
              walk_cur <= walk_node;
            end else begin
              walk_cur <= rd_entry[18:11];
              walk_cur_res <= rd_entry[25:19];
              walk_state <= WALK_READ;
            end
          end else if (rd_entry[25:19] == walk_res) begin
            walk_dup <= 1'b1;
            walk_state <= WALK_FIX;
            walk_fix_req <= 1'b1;
          end else if (walk_off < ahead(rd_entry[25:19], walk_expected)) begin
            walk_state <= WALK_LINK;
          end else begin
            walk_cur <= rd_entry[18:11];
            walk_cur_res <= rd_entry[25:19];
            walk_state <= WALK_READ;
          end
        end
        WALK_LINK: begin
          if (walk_push) begin
            if (walk_remove) begin
              walk_state <= WALK_FIX;
              walk_fix_req <= 1'b1;
            end else begin
              walk_state <= WALK_IDLE;
            end
          end
        end
        WALK_FIX: begin
          if (x_walk_done)
            walk_state <= WALK_IDLE;
          if (take_walk)
            walk_fix_req <= 1'b0;
          if (x_walk_retry)
            walk_fix_req <= 1'b1;
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  assign drop_note_valid = x_drop_note;
  assign drop_note_page = x_page;

  // LINK WRITE QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_rd <= '0;
      wq_wr <= '0;
      wq_count <= '0;
    end else begin
      logic pop;
      pop = lw_req && lw_gnt;
      if (x_wq_push) begin
        wq[wq_wr] <= x_wq_item;
      end else if (walk_push) begin
        wq[wq_wr] <= walk_item[0];
        wq[wq_wr + 2'd1] <= walk_item[1];
      end
      wq_wr <= wq_wr + 2'(x_wq_push) + walk_pushes;
      if (pop)
        wq_rd <= wq_rd + 2'd1;
      wq_count <= wq_count + 3'(x_wq_push) + 3'(walk_pushes) - 3'(pop);
    end
  end

  assign lw_req = wq_count != '0;
  assign lw_page = wq[wq_rd].page;
  assign lw_data = wq[wq_rd].data;
  assign lw_mask = HELD_MASK;

endmodule
