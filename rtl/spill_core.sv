// Spill engine, core side: descriptors, eviction and prefetch of segments.
module spill_core
  import rbm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mem_up,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                   cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // SPILL FIFOS, CORE SIDE
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output spill_cmd_t             cmd_data,
  output logic                   wdata_valid,
  input  logic                   wdata_ready,
  output spill_wdata_t           wdata_data,
  input  logic                   rdata_valid,
  output logic                   rdata_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  spill_rdata_t           rdata_data,      // beats come in command order
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   done_valid,
  output logic                   done_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  spill_done_t            done_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // PAGE BUFFER
  output logic                   vr_valid,
  input  logic                   vr_ready,
  output logic [BANK_W-1:0]      vr_bank,
  output logic [PAGE_W-1:0]      vr_row,
  input  logic                   vr_rdata_valid,
  input  logic [LINE_W-1:0]      vr_rdata,
  output logic                   pw_valid,
  input  logic                   pw_ready,
  output logic [BANK_W-1:0]      pw_bank,
  output logic [PAGE_W-1:0]      pw_row,
  output logic [LINE_W-1:0]      pw_data,

  // PAGE ALLOCATOR
  output logic                   lr_req,
  output logic [PAGE_W-1:0]      lr_page,
  input  logic                   lr_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            lr_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   lw_req,
  output logic [PAGE_W-1:0]      lw_page,
  output logic [31:0]            lw_data,
  output logic [31:0]            lw_mask,
  input  logic                   lw_gnt,
  input  logic                   page_valid,
  input  logic [PAGE_W-1:0]      page_next,
  output logic                   page_take,
  input  logic [PAGE_W:0]        free_pages,
  output logic [PAGE_W:0]        reserved_pages,
  output logic                   chain_free_valid,
  output logic [PAGE_W-1:0]      chain_free_page,
  input  logic                   chain_free_ready,

  // REORDER ENGINE: STARTS
  output logic                   evict_possible,
  output logic                   evict_idle,
  output logic                   prefetch_idle,
  input  logic                   evict_start,
  input  logic [FLOW_W-1:0]      evict_flow,
  input  logic [PAGE_W-1:0]      evict_page,
  input  logic [SEQ_W-1:0]       evict_seq,
  input  logic [DESC_W-1:0]      evict_head,     // evicted head of the flow, 0 if none
  input  logic                   released_valid, // a held head left its list
  input  logic [PAGE_W-1:0]      released_page,
  input  logic                   prefetch_start,
  input  logic [FLOW_W-1:0]      prefetch_flow,
  input  logic [DESC_W-1:0]      prefetch_desc,
  input  logic                   prefetch_next,  // next to release, may use the reserve
  input  logic                   discard_start,
  input  logic [FLOW_W-1:0]      discard_flow,
  input  logic [DESC_W-1:0]      discard_desc,
  input  logic                   link_start,     // evicted segment joins its list
  input  logic [1:0]             link_mode,      // 0 only entry, 1 new head, 2 new tail
  input  logic [DESC_W-1:0]      link_head,

  // REORDER ENGINE: UPDATE REQUESTS
  output logic                   sp_valid,
  output logic [2:0]             sp_kind,
  output logic [FLOW_W-1:0]      sp_flow,
  output logic [DESC_W-1:0]      sp_desc,
  output logic [PAGE_W-1:0]      sp_page,
  output logic [1:0]             sp_status,
  output logic [6:0]             sp_lines,
  output logic [3:0]             sp_bytes,
  output logic [DESC_W-1:0]      sp_next,
  output logic [6:0]             sp_res,         // evicted segment, or new evicted head
  input  logic                   sp_accept,
  input  logic [2:0]             sp_accept_kind, // kind of the request accepted
  output logic [1:0]             busy_valid,     // evicted list of this flow in change
  output logic [1:0][FLOW_W-1:0] busy_flow,
  output logic                   prefetch_active,
  output logic [FLOW_W-1:0]      prefetch_active_flow,
  output logic                   sweep_start,
  input  logic                   sweep_busy,     // the engine empties the evicted lists

  // STATUS AND EVENTS
  output logic                   mem_in_reset,
  output logic [DESC_W:0]        descs_used,
  output logic                   ev_evict,
  output logic                   ev_evict_fail,
  output logic                   ev_prefetch,
  output logic                   ev_prefetch_fail,
  output logic                   ev_cancel,
  output logic                   ev_lost
);

  // Update request kinds and status values, shared with the reorder engine.
  localparam logic [2:0] REQ_EVICT_DONE = 3'd1;
  localparam logic [2:0] REQ_PREFETCH_DONE = 3'd2;
  localparam logic [2:0] REQ_ADVANCE = 3'd3;
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_FAIL = 2'd1;
  localparam logic [1:0] ST_CANCEL = 2'd2;
  localparam logic [1:0] ST_SKIP = 2'd3;      // nothing done: released, refused or no pages
  localparam logic [1:0] LINK_ONLY = 2'd0;
  localparam logic [1:0] LINK_HEAD = 2'd1;

  // DESCRIPTOR FORMAT
  typedef struct packed {
    logic [3:0]        unused;
    logic [FLOW_W-1:0] flow;
    logic [3:0]        bytes;      // last line bytes minus one
    logic [6:0]        lines;      // lines minus one
    logic [SEQ_W-1:0]  seq;
    logic [SEQ_W-1:0]  tail_seq;   // list tail, kept in the head only
    logic [DESC_W-1:0] tail;
    logic [DESC_W-1:0] next;
  } desc_t;

  // DESCRIPTOR RAM
  logic        dr_ce;
  logic        dr_we;
  logic [7:0]  dr_addr;
  logic [63:0] dr_wdata;
  logic [63:0] dr_rdata;
  desc_t       dr_desc;

  sram_sp_256x64 u_desc_ram (
    .clk   (clk),
    .ce    (dr_ce),
    .we    (dr_we),
    .addr  (dr_addr),
    .wdata (dr_wdata),
    .rdata (dr_rdata)
  );

  assign dr_desc = desc_t'(dr_rdata);

  // Requesters: 0 eviction, 1 prefetch, 2 discard. Read data return the next cycle.
  logic [2:0]        dq_req;
  logic [2:0]        dq_we;
  logic [DESC_W-1:0] dq_addr [3];
  desc_t             dq_wdata [3];
  logic [2:0]        dq_gnt;

  always_comb begin
    dq_gnt = '0;
    if (dq_req[0])
      dq_gnt[0] = 1'b1;
    else if (dq_req[1])
      dq_gnt[1] = 1'b1;
    else if (dq_req[2])
      dq_gnt[2] = 1'b1;
    dr_ce = |dq_req;
    dr_we = 1'b0;
    dr_addr = dq_addr[0];
    dr_wdata = 64'(dq_wdata[0]);
    for (int i = 0; i < 3; i++) begin
      if (dq_gnt[i]) begin
        dr_we = dq_we[i];
        dr_addr = dq_addr[i];
        dr_wdata = 64'(dq_wdata[i]);
      end
    end
  end

  // MEMORY DOMAIN STATE
  logic mem_up_q;
  logic mem_fall;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_up_q <= 1'b0;
    else
      mem_up_q <= mem_up;
  end

  assign mem_fall = mem_up_q && !mem_up;
  assign mem_in_reset = !mem_up;

  // After a mem reset no spill operation starts until the sweep has emptied
  // every evicted list and every operation from before the reset has ended.
  // Otherwise a list head that the sweep has not reached yet could name a
  // descriptor that is free again, and a late write of an old operation could
  // land in a descriptor that a new eviction has taken.
  logic recovering;
  logic sweep_seen;
  logic spill_ok;

  // FREE DESCRIPTORS
  // A bitmap with a scanner that keeps one free descriptor ready. Descriptor 0
  // is never used, it marks an empty list. A mem reset frees every descriptor.
  logic [DESCS-1:0]  desc_free;
  logic [DESC_W-1:0] scan_desc;
  logic              ready_valid;
  logic [DESC_W-1:0] ready_desc;
  logic              take_desc;
  logic              free_a;
  logic [DESC_W-1:0] free_a_id;
  logic              free_b;
  logic [DESC_W-1:0] free_b_id;
  logic [DESC_W:0]   used_count;

  always_ff @(posedge clk) begin
    if (!rst_n || mem_fall) begin
      desc_free <= {{(DESCS-1){1'b1}}, 1'b0};
      scan_desc <= 8'd1;
      ready_valid <= 1'b0;
      ready_desc <= '0;
      used_count <= '0;
    end else begin
      logic [DESC_W:0] used;
      logic            hold;
      used = used_count + 9'(take_desc) - 9'(free_a) - 9'(free_b);
      hold = ready_valid && !take_desc;
      if (take_desc)
        ready_valid <= 1'b0;
      if (!hold) begin
        if (desc_free[scan_desc]) begin
          ready_desc <= scan_desc;
          ready_valid <= 1'b1;
        end
        scan_desc <= (scan_desc == 8'hFF) ? 8'd1 : scan_desc + 8'd1;
      end
      if (free_a)
        desc_free[free_a_id] <= 1'b1;
      if (free_b)
        desc_free[free_b_id] <= 1'b1;
      if (!hold && desc_free[scan_desc])
        desc_free[scan_desc] <= 1'b0;
      used_count <= used;
    end
  end

  assign descs_used = used_count;


  // ---------------------------------------------------------------
  // EVICTION
  // ---------------------------------------------------------------
  typedef enum logic [4:0] {
    EV_IDLE,
    EV_CHECK,
    EV_CHECK_WAIT,
    EV_ALLOC,
    EV_LINK,
    EV_LINK_WAIT,
    EV_CMD,
    EV_LINES,
    EV_DESC,
    EV_DONES,
    EV_REPORT,
    EV_JOIN_READ,
    EV_JOIN_WAIT,
    EV_SELF_WRITE,
    EV_TAIL_READ,
    EV_TAIL_WAIT,
    EV_TAIL_WRITE,
    EV_HEAD_WRITE
  } evict_state_t;

  evict_state_t      ev_state;
  logic [FLOW_W-1:0] ev_flow;
  logic [PAGE_W-1:0] ev_first;
  logic [PAGE_W-1:0] ev_page;
  logic [PAGE_W-1:0] ev_next_page;
  logic [SEQ_W-1:0]  ev_seq;
  logic [DESC_W-1:0] ev_head;
  logic [DESC_W-1:0] ev_desc;
  logic              ev_released;
  logic              ev_error;
  logic              ev_cancelled;
  logic [BANK_W-1:0] ev_bank;
  logic [4:0]        ev_index;
  logic              ev_last_page;
  logic [1:0]        ev_page_lines;   // last line index in this page
  logic [3:0]        ev_bytes;
  logic [2:0]        ev_issued;       // line reads issued in this page
  logic [2:0]        ev_beats;        // beats pushed in this page
  logic [5:0]        ev_cmds;         // write commands without a response
  logic [1:0]        ev_status;
  logic [1:0]        ev_mode;
  desc_t             ev_head_info;
  desc_t             ev_tail_info;
  logic              ev_stop;

  assign ev_stop = ev_released || ev_cancelled;
  assign evict_idle = ev_state == EV_IDLE;
  assign evict_possible = cfg.spill_enable && spill_ok && ready_valid;

  // Line data wait in a four-entry queue for the write data FIFO.
  logic [LINE_W-1:0] vq [4];
  logic [1:0]        vq_rd;
  logic [1:0]        vq_wr;
  logic [2:0]        vq_count;
  logic [2:0]        vq_inflight;
  logic              vq_pop;
  logic              beat_real;
  logic              beat_go;

  always_comb begin
    vr_valid = ev_state == EV_LINES && !ev_stop && ev_issued <= {1'b0, ev_page_lines}
               && vq_count + vq_inflight < 3'd4;
    vr_bank = ev_bank + ev_issued[1:0];
    vr_row = ev_page;
  end

  // Beats past the last line, and all beats after a release, carry no strobe.
  assign beat_real = !ev_released && ev_beats <= {1'b0, ev_page_lines};

  always_comb begin
    wdata_valid = 1'b0;
    wdata_data.data = vq[vq_rd];
    wdata_data.strb = beat_real ? '1 : '0;
    wdata_data.last = ev_beats[1:0] == 2'd3;
    if (ev_state == EV_LINES && ev_beats != 3'd4 && !ev_cancelled)
      wdata_valid = beat_real ? vq_count != '0 : 1'b1;
  end

  assign beat_go = wdata_valid && wdata_ready;
  assign vq_pop = beat_go && beat_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vq_rd <= '0;
      vq_wr <= '0;
      vq_count <= '0;
      vq_inflight <= '0;
    end else begin
      if (vr_rdata_valid) begin
        vq[vq_wr] <= vr_rdata;
        vq_wr <= vq_wr + 2'd1;
      end
      if (vq_pop)
        vq_rd <= vq_rd + 2'd1;
      vq_count <= vq_count + 3'(vr_rdata_valid) - 3'(vq_pop);
      vq_inflight <= vq_inflight + 3'(vr_valid && vr_ready) - 3'(vr_rdata_valid);
      // data read for a released segment are dropped at the next page
      if (ev_state == EV_LINK || ev_state == EV_DONES) begin
        vq_rd <= vq_wr + 2'(vr_rdata_valid);
        vq_count <= '0;
      end
    end
  end

  // write command of the current page
  logic       ev_cmd_valid;
  spill_cmd_t ev_cmd;

  assign ev_cmd_valid = ev_state == EV_CMD && !ev_stop;
  assign ev_cmd.is_read = 1'b0;
  assign ev_cmd.tag = {3'd0, ev_index, ev_desc};
  assign ev_cmd.addr = {cfg.spill_base[AXI_ADDR_W-1:19], ev_desc, ev_index, 6'd0};

  assign done_ready = ev_cmds != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_state <= EV_IDLE;
      ev_flow <= '0;
      ev_first <= '0;
      ev_page <= '0;
      ev_next_page <= '0;
      ev_seq <= '0;
      ev_head <= '0;
      ev_desc <= '0;
      ev_released <= 1'b0;
      ev_error <= 1'b0;
      ev_cancelled <= 1'b0;
      ev_bank <= '0;
      ev_index <= '0;
      ev_last_page <= 1'b0;
      ev_page_lines <= '0;
      ev_bytes <= '0;
      ev_issued <= '0;
      ev_beats <= '0;
      ev_cmds <= '0;
      ev_status <= ST_OK;
      ev_mode <= LINK_ONLY;
      ev_head_info <= '0;
      ev_tail_info <= '0;
    end else begin
      if (released_valid && released_page == ev_first && ev_state != EV_IDLE)
        ev_released <= 1'b1;
      if (!mem_up && ev_state inside {EV_CHECK, EV_CHECK_WAIT, EV_ALLOC, EV_LINK, EV_LINK_WAIT,
                                      EV_CMD, EV_LINES, EV_DESC, EV_DONES})
        ev_cancelled <= 1'b1;

      if (!mem_up)
        ev_cmds <= '0;
      else
        ev_cmds <= ev_cmds + 6'(ev_cmd_valid && cmd_ready) - 6'(done_valid && done_ready);
      if (done_valid && done_ready && done_data.err)
        ev_error <= 1'b1;

      unique case (ev_state)
        EV_IDLE: begin
          if (evict_start) begin
            ev_flow <= evict_flow;
            ev_first <= evict_page;
            ev_page <= evict_page;
            ev_seq <= evict_seq;
            ev_head <= evict_head;
            ev_desc <= '0;
            ev_released <= 1'b0;
            ev_error <= 1'b0;
            ev_cancelled <= 1'b0;
            ev_index <= '0;
            ev_state <= evict_head != '0 ? EV_CHECK : EV_ALLOC;
          end
        end

        // A victim between the evicted head and tail would need a walk of the
        // descriptor list, so it is refused before any transfer.
        EV_CHECK: begin
          if (dq_gnt[0])
            ev_state <= EV_CHECK_WAIT;
        end
        EV_CHECK_WAIT: begin
          logic [SEQ_W-1:0] from_head;
          logic [SEQ_W-1:0] from_tail;
          from_head = ev_seq - dr_desc.seq;
          from_tail = ev_seq - dr_desc.tail_seq;
          if (from_head[SEQ_W-1] || (from_tail != '0 && !from_tail[SEQ_W-1])) begin
            ev_state <= EV_ALLOC;
          end else begin
            ev_status <= ST_SKIP;
            ev_state <= EV_REPORT;
          end
        end

        EV_ALLOC: begin
          if (ev_stop) begin
            ev_status <= ST_SKIP;
            ev_state <= EV_REPORT;
          end else if (ready_valid) begin
            ev_desc <= ready_desc;
            ev_state <= EV_LINK;
          end
        end

        EV_LINK: begin
          if (ev_stop)
            ev_state <= EV_DONES;
          else if (lr_gnt)
            ev_state <= EV_LINK_WAIT;
        end

        EV_LINK_WAIT: begin
          if (ev_index == '0)
            ev_bank <= lr_entry[10:9];
          ev_last_page <= lr_entry[8];
          ev_page_lines <= lr_entry[8] ? lr_entry[7:6] : 2'd3;
          ev_bytes <= lr_entry[3:0];
          ev_next_page <= lr_entry[7:0];
          ev_state <= EV_CMD;
        end

        EV_CMD: begin
          if (ev_stop) begin
            ev_state <= EV_DONES;
          end else if (cmd_ready) begin
            ev_issued <= '0;
            ev_beats <= '0;
            ev_state <= EV_LINES;
          end
        end

        EV_LINES: begin
          if (vr_valid && vr_ready)
            ev_issued <= ev_issued + 3'd1;
          if (beat_go)
            ev_beats <= ev_beats + 3'd1;
          if (ev_cancelled) begin
            ev_state <= EV_DONES;
          end else if (beat_go && ev_beats == 3'd3) begin
            if (ev_released) begin
              ev_state <= EV_DONES;
            end else if (ev_last_page || ev_index == 5'd31) begin
              ev_state <= EV_DESC;
            end else begin
              ev_page <= ev_next_page;
              ev_index <= ev_index + 5'd1;
              ev_state <= EV_LINK;
            end
          end
        end

        EV_DESC: begin
          if (dq_gnt[0])
            ev_state <= EV_DONES;
        end

        EV_DONES: begin
          if (ev_cmds == '0 || ev_cancelled) begin
            ev_status <= ev_cancelled ? ST_CANCEL
                       : ev_error ? ST_FAIL
                       : ev_released ? ST_SKIP
                       : ST_OK;
            ev_state <= EV_REPORT;
          end
        end

        EV_REPORT: begin
          if (sp_accept && sp_accept_kind == REQ_EVICT_DONE) begin
            ev_mode <= link_mode;
            ev_head <= link_head;
            if (link_start && link_mode != LINK_ONLY)
              ev_state <= EV_JOIN_READ;
            else
              ev_state <= EV_IDLE;
          end
        end

        // The new entry joins in front of the head, or behind the tail that
        // the head names. A single entry already names itself as its tail.
        EV_JOIN_READ: begin
          if (dq_gnt[0])
            ev_state <= EV_JOIN_WAIT;
        end
        EV_JOIN_WAIT: begin
          ev_head_info <= dr_desc;
          ev_state <= ev_mode == LINK_HEAD ? EV_SELF_WRITE : EV_TAIL_READ;
        end
        EV_SELF_WRITE: begin
          if (dq_gnt[0])
            ev_state <= EV_IDLE;
        end
        EV_TAIL_READ: begin
          if (ev_head_info.tail == ev_head) begin
            ev_tail_info <= ev_head_info;
            ev_state <= EV_TAIL_WRITE;
          end else if (dq_gnt[0]) begin
            ev_state <= EV_TAIL_WAIT;
          end
        end
        EV_TAIL_WAIT: begin
          ev_tail_info <= dr_desc;
          ev_state <= EV_TAIL_WRITE;
        end
        EV_TAIL_WRITE: begin
          if (dq_gnt[0])
            ev_state <= ev_head_info.tail == ev_head ? EV_IDLE : EV_HEAD_WRITE;
        end
        EV_HEAD_WRITE: begin
          if (dq_gnt[0])
            ev_state <= EV_IDLE;
        end
        default: ev_state <= EV_IDLE;
      endcase
    end
  end

  assign take_desc = ev_state == EV_ALLOC && !ev_stop && ready_valid;

  // eviction descriptor accesses
  always_comb begin
    desc_t own;
    own = '0;
    own.flow = ev_flow;
    own.seq = ev_seq;
    own.lines = {ev_index, ev_page_lines};
    own.bytes = ev_bytes;
    own.tail = ev_desc;
    own.tail_seq = ev_seq;
    dq_req[0] = 1'b0;
    dq_we[0] = 1'b0;
    dq_addr[0] = ev_head;
    dq_wdata[0] = own;
    unique case (ev_state)
      EV_CHECK, EV_JOIN_READ: dq_req[0] = 1'b1;
      EV_DESC: begin
        dq_req[0] = 1'b1;
        dq_we[0] = 1'b1;
        dq_addr[0] = ev_desc;
      end
      EV_SELF_WRITE: begin
        dq_req[0] = 1'b1;
        dq_we[0] = 1'b1;
        dq_addr[0] = ev_desc;
        dq_wdata[0].next = ev_head;
        dq_wdata[0].tail = ev_head_info.tail;
        dq_wdata[0].tail_seq = ev_head_info.tail_seq;
      end
      EV_TAIL_READ: begin
        dq_req[0] = ev_head_info.tail != ev_head;
        dq_addr[0] = ev_head_info.tail;
      end
      EV_TAIL_WRITE: begin
        dq_req[0] = 1'b1;
        dq_we[0] = 1'b1;
        dq_addr[0] = ev_head_info.tail;
        dq_wdata[0] = ev_tail_info;
        dq_wdata[0].next = ev_desc;
        if (ev_head_info.tail == ev_head) begin
          dq_wdata[0].tail = ev_desc;
          dq_wdata[0].tail_seq = ev_seq;
        end
      end
      EV_HEAD_WRITE: begin
        dq_req[0] = 1'b1;
        dq_we[0] = 1'b1;
        dq_wdata[0] = ev_head_info;
        dq_wdata[0].tail = ev_desc;
        dq_wdata[0].tail_seq = ev_seq;
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------
  // PREFETCH
  // ---------------------------------------------------------------
  typedef enum logic [3:0] {
    PF_IDLE,
    PF_READ,
    PF_READ_WAIT,
    PF_RUN,
    PF_CLOSE,
    PF_NEXT_READ,
    PF_NEXT_WAIT,
    PF_NEXT_WRITE,
    PF_REPORT,
    PF_FREE
  } prefetch_state_t;

  prefetch_state_t   pf_state;
  logic [FLOW_W-1:0] pf_flow;
  logic [DESC_W-1:0] pf_desc;
  logic              pf_next_flag;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t             pf_info;
  /* verilator lint_on UNUSEDSIGNAL */
  desc_t             pf_next_info;
  logic [5:0]        pf_pages;
  logic [5:0]        pf_cmds;        // read commands sent
  logic [5:0]        pf_done_pages;  // pages whose four beats arrived
  logic [1:0]        pf_beat;
  logic              pf_error;
  logic              pf_cancelled;
  logic              pf_taken;       // a page of this segment is taken
  logic              pf_have;        // the current page is taken
  logic [PAGE_W-1:0] pf_first;
  logic [PAGE_W-1:0] pf_cur;
  logic [1:0]        pf_status;
  logic [PAGE_W:0]   pf_reserved;

  // The chain link of a page is written when the next page is taken.
  logic              lw_pending;
  logic [PAGE_W-1:0] lw_pending_page;
  logic [31:0]       lw_pending_data;
  logic [31:0]       lw_pending_mask;

  assign lw_req = lw_pending;
  assign lw_page = lw_pending_page;
  assign lw_data = lw_pending_data;
  assign lw_mask = lw_pending_mask;

  assign prefetch_idle = pf_state == PF_IDLE && spill_ok;
  assign reserved_pages = pf_reserved;

  // read commands
  logic       pf_cmd_valid;
  spill_cmd_t pf_cmd;

  assign pf_cmd_valid = pf_state == PF_RUN && pf_cmds != pf_pages && !pf_cancelled && !ev_cmd_valid;
  assign pf_cmd.is_read = 1'b1;
  assign pf_cmd.tag = {3'd0, pf_cmds[4:0], pf_desc};
  assign pf_cmd.addr = {cfg.spill_base[AXI_ADDR_W-1:19], pf_desc, pf_cmds[4:0], 6'd0};

  assign cmd_valid = ev_cmd_valid || pf_cmd_valid;
  assign cmd_data = ev_cmd_valid ? ev_cmd : pf_cmd;

  // Line k of the segment goes to bank k mod 4, in the row of its page.
  logic [6:0] beat_line;
  logic       beat_keep;
  logic       pf_take_now;

  assign beat_line = {pf_done_pages[4:0], pf_beat};
  assign beat_keep = beat_line <= pf_info.lines;
  assign pf_take_now = pf_state == PF_RUN && rdata_valid && !pf_cancelled && beat_keep && pf_beat == 2'd0
                       && !pf_have && page_valid && !(lw_pending && !(lw_req && lw_gnt));

  always_comb begin
    rdata_ready = 1'b0;
    pw_valid = 1'b0;
    pw_bank = pf_beat;
    pw_row = pf_cur;
    pw_data = rdata_data.data;
    if (pf_state == PF_RUN && rdata_valid) begin
      if (pf_cancelled || !beat_keep) begin
        rdata_ready = 1'b1;
      end else if (pf_have) begin
        pw_valid = 1'b1;
        rdata_ready = pw_ready;
      end
    end
  end

  assign page_take = pf_take_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_state <= PF_IDLE;
      pf_flow <= '0;
      pf_desc <= '0;
      pf_next_flag <= 1'b0;
      pf_info <= '0;
      pf_next_info <= '0;
      pf_pages <= '0;
      pf_cmds <= '0;
      pf_done_pages <= '0;
      pf_beat <= '0;
      pf_error <= 1'b0;
      pf_cancelled <= 1'b0;
      pf_taken <= 1'b0;
      pf_have <= 1'b0;
      pf_first <= '0;
      pf_cur <= '0;
      pf_status <= ST_OK;
      pf_reserved <= '0;
      lw_pending <= 1'b0;
      lw_pending_page <= '0;
      lw_pending_data <= '0;
      lw_pending_mask <= '0;
    end else begin
      if (lw_req && lw_gnt)
        lw_pending <= 1'b0;
      if (!mem_up && pf_state inside {PF_READ, PF_READ_WAIT, PF_RUN})
        pf_cancelled <= 1'b1;
      if (pf_cmd_valid && cmd_ready)
        pf_cmds <= pf_cmds + 6'd1;

      if (pf_take_now) begin
        pf_have <= 1'b1;
        pf_taken <= 1'b1;
        pf_cur <= page_next;
        if (pf_reserved != '0)
          pf_reserved <= pf_reserved - 9'd1;
        if (!pf_taken) begin
          pf_first <= page_next;
        end else begin
          lw_pending <= 1'b1;
          lw_pending_page <= pf_cur;
          lw_pending_data <= {21'd0, 2'd0, 1'b0, page_next};
          lw_pending_mask <= pf_cur == pf_first ? 32'h0000_07FF : 32'h0000_01FF;
        end
      end

      if (rdata_valid && rdata_ready && pf_state == PF_RUN) begin
        pf_beat <= pf_beat + 2'd1;
        if (rdata_data.err)
          pf_error <= 1'b1;
        if (pf_beat == 2'd3) begin
          pf_done_pages <= pf_done_pages + 6'd1;
          pf_have <= 1'b0;
        end
      end

      unique case (pf_state)
        PF_IDLE: begin
          if (prefetch_start) begin
            pf_flow <= prefetch_flow;
            pf_desc <= prefetch_desc;
            pf_next_flag <= prefetch_next;
            pf_error <= 1'b0;
            pf_cancelled <= 1'b0;
            pf_cmds <= '0;
            pf_done_pages <= '0;
            pf_beat <= '0;
            pf_taken <= 1'b0;
            pf_have <= 1'b0;
            // The allocator reads the reserve one cycle late, so the largest
            // segment is reserved until the descriptor gives the size.
            pf_reserved <= 9'(SEG_PAGES_MAX);
            pf_state <= PF_READ;
          end
        end
        PF_READ: begin
          if (dq_gnt[1])
            pf_state <= PF_READ_WAIT;
        end
        PF_READ_WAIT: begin
          logic [PAGE_W+1:0] need;
          pf_info <= dr_desc;
          pf_pages <= 6'(dr_desc.lines[6:2]) + 6'd1;
          need = 10'(dr_desc.lines[6:2]) + 10'd1 + (pf_next_flag ? 10'd0 : 10'(PREFETCH_RESERVE));
          if (!mem_up || pf_cancelled) begin
            pf_reserved <= '0;
            pf_status <= ST_CANCEL;
            pf_state <= PF_REPORT;
          end else if ({1'b0, free_pages} < need) begin
            pf_reserved <= '0;
            pf_status <= ST_SKIP;
            pf_state <= PF_REPORT;
          end else begin
            pf_reserved <= 9'(dr_desc.lines[6:2]) + 9'd1;
            pf_state <= PF_RUN;
          end
        end
        PF_RUN: begin
          if (pf_done_pages == pf_pages || pf_cancelled)
            pf_state <= PF_CLOSE;
        end
        PF_CLOSE: begin
          // the last page taken closes the chain
          if (!lw_pending) begin
            pf_reserved <= '0;
            if (pf_taken) begin
              lw_pending <= 1'b1;
              lw_pending_page <= pf_cur;
              lw_pending_data <= {21'd0, 2'd0, 1'b1, pf_info.lines[1:0], 2'b00, pf_info.bytes};
              lw_pending_mask <= pf_cur == pf_first ? 32'h0000_07FF : 32'h0000_01FF;
            end
            pf_status <= pf_cancelled ? ST_CANCEL : pf_error ? ST_FAIL : ST_OK;
            pf_state <= pf_info.next != '0 ? PF_NEXT_READ : PF_REPORT;
          end
        end
        // the next descriptor becomes the head and takes over the tail
        PF_NEXT_READ: begin
          if (dq_gnt[1])
            pf_state <= PF_NEXT_WAIT;
        end
        PF_NEXT_WAIT: begin
          pf_next_info <= dr_desc;
          pf_state <= PF_NEXT_WRITE;
        end
        PF_NEXT_WRITE: begin
          if (dq_gnt[1])
            pf_state <= PF_REPORT;
        end
        PF_REPORT: begin
          if (sp_accept && sp_accept_kind == REQ_PREFETCH_DONE)
            pf_state <= (pf_status == ST_FAIL || pf_status == ST_CANCEL) && pf_taken ? PF_FREE : PF_IDLE;
        end
        PF_FREE: begin
          if (chain_free_ready)
            pf_state <= PF_IDLE;
        end
        default: pf_state <= PF_IDLE;
      endcase
    end
  end

  assign chain_free_valid = pf_state == PF_FREE;
  assign chain_free_page = pf_first;

  always_comb begin
    dq_req[1] = pf_state inside {PF_READ, PF_NEXT_READ, PF_NEXT_WRITE};
    dq_we[1] = pf_state == PF_NEXT_WRITE;
    dq_addr[1] = pf_state == PF_READ ? pf_desc : pf_info.next;
    dq_wdata[1] = pf_next_info;
    dq_wdata[1].tail = pf_info.tail;
    dq_wdata[1].tail_seq = pf_info.tail_seq;
  end

  // ---------------------------------------------------------------
  // DISCARD OF A DUPLICATE EVICTED HEAD
  // ---------------------------------------------------------------
  typedef enum logic [2:0] {
    DS_IDLE,
    DS_READ,
    DS_READ_WAIT,
    DS_NEXT_READ,
    DS_NEXT_WAIT,
    DS_NEXT_WRITE,
    DS_REPORT
  } discard_state_t;

  discard_state_t    ds_state;
  logic [FLOW_W-1:0] ds_flow;
  logic [DESC_W-1:0] ds_desc;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t             ds_info;
  /* verilator lint_on UNUSEDSIGNAL */
  desc_t             ds_next_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds_state <= DS_IDLE;
      ds_flow <= '0;
      ds_desc <= '0;
      ds_info <= '0;
      ds_next_info <= '0;
    end else begin
      unique case (ds_state)
        DS_IDLE: begin
          if (discard_start) begin
            ds_flow <= discard_flow;
            ds_desc <= discard_desc;
            ds_next_info <= '0;
            ds_state <= DS_READ;
          end
        end
        DS_READ: if (dq_gnt[2]) ds_state <= DS_READ_WAIT;
        DS_READ_WAIT: begin
          ds_info <= dr_desc;
          ds_state <= dr_desc.next != '0 ? DS_NEXT_READ : DS_REPORT;
        end
        DS_NEXT_READ: if (dq_gnt[2]) ds_state <= DS_NEXT_WAIT;
        DS_NEXT_WAIT: begin
          ds_next_info <= dr_desc;
          ds_state <= DS_NEXT_WRITE;
        end
        DS_NEXT_WRITE: if (dq_gnt[2]) ds_state <= DS_REPORT;
        DS_REPORT: begin
          if (sp_accept && sp_accept_kind == REQ_ADVANCE)
            ds_state <= DS_IDLE;
        end
        default: ds_state <= DS_IDLE;
      endcase
    end
  end

  always_comb begin
    dq_req[2] = ds_state inside {DS_READ, DS_NEXT_READ, DS_NEXT_WRITE};
    dq_we[2] = ds_state == DS_NEXT_WRITE;
    dq_addr[2] = ds_state == DS_READ ? ds_desc : ds_info.next;
    dq_wdata[2] = ds_next_info;
    dq_wdata[2].tail = ds_info.tail;
    dq_wdata[2].tail_seq = ds_info.tail_seq;
  end

  // ---------------------------------------------------------------
  // REQUESTS, FREES AND EVENTS
  // ---------------------------------------------------------------
  assign lr_req = ev_state == EV_LINK && !ev_stop;
  assign lr_page = ev_page;

  // One update request at a time. An eviction report may wait for a prefetch
  // of its flow, so the prefetch and discard reports go first.
  logic pf_report;
  logic ds_report;
  logic ev_desc_live;
  logic pf_desc_live;
  logic ds_desc_live;
  logic ds_duplicate;     // the dropped copy counts in DROP_LATE

  assign pf_report = pf_state == PF_REPORT && !lw_pending;
  assign ds_report = ds_state == DS_REPORT;

  always_comb begin
    sp_valid = ev_state == EV_REPORT || pf_report || ds_report;
    sp_kind = REQ_EVICT_DONE;
    sp_flow = ev_flow;
    sp_desc = ev_desc;
    sp_page = ev_first;
    sp_status = (ev_status == ST_OK && ev_released) ? ST_SKIP : ev_status;
    sp_lines = pf_info.lines;
    sp_bytes = pf_info.bytes;
    sp_next = pf_info.next;
    sp_res = ev_seq[6:0];
    if (ds_report) begin
      sp_kind = REQ_ADVANCE;
      sp_flow = ds_flow;
      sp_desc = ds_desc;
      sp_status = ds_duplicate ? ST_OK : ST_SKIP;
      sp_next = ds_info.next;
      sp_res = ds_next_info.seq[6:0];
    end else if (pf_report) begin
      sp_kind = REQ_PREFETCH_DONE;
      sp_flow = pf_flow;
      sp_desc = pf_desc;
      sp_page = pf_first;
      sp_status = pf_status;
      sp_res = pf_next_info.seq[6:0];
    end
  end

  logic ev_accept;
  logic pf_accept;
  logic ds_accept;

  assign ev_accept = sp_accept && sp_accept_kind == REQ_EVICT_DONE;
  assign pf_accept = sp_accept && sp_accept_kind == REQ_PREFETCH_DONE;
  assign ds_accept = sp_accept && sp_accept_kind == REQ_ADVANCE;

  // A descriptor is given back when its segment no longer needs it. A mem
  // reset has already freed every descriptor taken before it. A drop that
  // starts before a mem reset still counts its copy in DROP_LATE, and the
  // reset leaves that copy out of LOST. One that starts after it names a
  // descriptor whose copy the reset has already counted lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_desc_live <= 1'b0;
      pf_desc_live <= 1'b0;
      ds_desc_live <= 1'b0;
      ds_duplicate <= 1'b0;
    end else begin
      if (take_desc)
        ev_desc_live <= 1'b1;
      if (pf_state == PF_IDLE && prefetch_start)
        pf_desc_live <= 1'b1;
      if (ds_state == DS_IDLE && discard_start) begin
        ds_desc_live <= spill_ok;
        ds_duplicate <= spill_ok;
      end
      if (mem_fall) begin
        ev_desc_live <= 1'b0;
        pf_desc_live <= 1'b0;
        ds_desc_live <= 1'b0;
      end
    end
  end

  always_comb begin
    free_a = ev_accept && ev_desc != '0 && ev_desc_live && !(ev_status == ST_OK && link_start);
    free_a_id = ev_desc;
    free_b = 1'b0;
    free_b_id = pf_desc;
    if (ds_accept) begin
      free_b = ds_desc_live;
      free_b_id = ds_desc;
    end else if (pf_accept && pf_status != ST_SKIP) begin
      free_b = pf_desc_live;
    end
  end

  // flows whose evicted list is being changed, and the one being prefetched
  assign busy_valid[0] = ds_state != DS_IDLE;
  assign busy_flow[0] = ds_flow;
  assign busy_valid[1] = ev_state inside {EV_JOIN_READ, EV_JOIN_WAIT, EV_SELF_WRITE, EV_TAIL_READ,
                                          EV_TAIL_WAIT, EV_TAIL_WRITE, EV_HEAD_WRITE};
  assign busy_flow[1] = ev_flow;
  assign prefetch_active = pf_state != PF_IDLE;
  assign prefetch_active_flow = pf_flow;

  // Every evicted segment still listed at a mem reset is counted lost, one a
  // cycle, and so is a segment whose prefetch failed or was cancelled. A
  // prefetch refused for want of pages has left its segment listed.
  logic [DESC_W:0] lost_left;
  logic            lost_now;
  logic            sweep_pending;
  logic            pf_read_done;

  // A prefetch whose reads have all returned reports before the sweep starts,
  // so that it still finds its flow's evicted list and releases its segment.
  assign pf_read_done = pf_state inside {PF_CLOSE, PF_NEXT_READ, PF_NEXT_WAIT, PF_NEXT_WRITE, PF_REPORT};

  assign lost_now = pf_accept && (pf_status == ST_FAIL || pf_status == ST_CANCEL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_left <= '0;
      sweep_start <= 1'b0;
      sweep_pending <= 1'b0;
    end else begin
      sweep_start <= (mem_fall || sweep_pending) && !pf_read_done;
      sweep_pending <= (mem_fall || sweep_pending) && pf_read_done;
      if (mem_fall)
        lost_left <= used_count - 9'(ev_desc != '0 && ev_state != EV_IDLE)
                     - 9'(pf_state != PF_IDLE && !(pf_state == PF_REPORT && pf_status == ST_SKIP))
                     - 9'(ds_state != DS_IDLE && ds_desc_live);
      else if (lost_left != '0 && !lost_now)
        lost_left <= lost_left - 9'd1;
    end
  end

  assign ev_evict = ev_accept && ev_status == ST_OK && link_start;
  assign ev_evict_fail = ev_accept && ev_status == ST_FAIL;
  assign ev_prefetch = pf_accept && pf_status == ST_OK;
  assign ev_prefetch_fail = pf_accept && pf_status == ST_FAIL;
  assign ev_cancel = (ev_accept && ev_status == ST_CANCEL) || (pf_accept && pf_status == ST_CANCEL);
  assign ev_lost = lost_now || lost_left != '0;


  // SPILL RESTART AFTER A MEM RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovering <= 1'b0;
      sweep_seen <= 1'b0;
    end else if (mem_fall) begin
      recovering <= 1'b1;
      sweep_seen <= 1'b0;
    end else begin
      if (sweep_busy)
        sweep_seen <= 1'b1;
      if (recovering && sweep_seen && !sweep_busy && ev_state == EV_IDLE && pf_state == PF_IDLE
          && ds_state == DS_IDLE)
        recovering <= 1'b0;
    end
  end

  assign spill_ok = mem_up && !recovering;

endmodule
