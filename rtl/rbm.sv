// RBM slice: upstream bonded-segment reassembly buffer.
module rbm #(
  parameter int PREFETCH_READS = 8,
  parameter int AXI_ID_W = (PREFETCH_READS > 1) ? $clog2(PREFETCH_READS) : 1
) (
  // CLOCKS AND RESETS
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 mem_clk,
  input  logic                 mem_rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // INGRESS
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [127:0]         in_data,
  input  logic [6:0]           in_flow,
  input  logic [12:0]          in_seq,
  input  logic                 in_start,
  input  logic                 in_end,
  input  logic [4:0]           in_bytes,

  // EGRESS
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [127:0]         out_data,
  output logic [6:0]           out_flow,
  output logic                 out_start,
  output logic                 out_end,
  output logic [4:0]           out_bytes,
  output logic                 out_gap,

  // AXI4 MASTER
  output logic [AXI_ID_W-1:0]  axi_awid,
  output logic [39:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [127:0]         axi_wdata,
  output logic [15:0]          axi_wstrb,
  output logic                 axi_wlast,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  input  logic [AXI_ID_W-1:0]  axi_bid,
  input  logic [1:0]           axi_bresp,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  output logic [AXI_ID_W-1:0]  axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  input  logic [AXI_ID_W-1:0]  axi_rid,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,

  // APB4 SLAVE
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  input  logic [2:0]           apb_pprot,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // TEST
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  import rbm_pkg::*;

  // CLOCKS
  logic core_clock;
  logic mem_clock;
  logic apb_clock;

  clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_mem_clock_mux (
    .clk       (mem_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mem_clock)
  );

  clock_mux u_apb_clock_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clock)
  );

  // RESETS
  logic core_reset_n;
  logic mem_reset_n;
  logic apb_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_mem_reset_sync (
    .clk       (mem_clock),
    .rst_n_in  (mem_rst_n),
    .rst_n_out (mem_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_reset_n)
  );

  // CONTROL
  cfg_t    cfg;
  events_t events;
  status_t status;
  logic    core_ready;

  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  apb_bridge u_bridge (
    .clk            (apb_clock),
    .rst_n          (apb_reset_n),
    .paddr          (apb_paddr),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_ready     (core_ready)
  );

  rbm_regs u_regs (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_ready     (core_ready),
    .cfg            (cfg),
    .events         (events),
    .status         (status)
  );

  // INGRESS
  logic                  init_done;
  logic                  allocator_init_done;
  logic                  engine_init_done;

  logic                  iw_valid;
  logic [BANK_W-1:0]     iw_bank;
  logic [PAGE_W-1:0]     iw_row;
  logic [LINE_W-1:0]     iw_data;
  logic                  alloc_valid;
  logic [PAGE_W-1:0]     alloc_page;
  logic                  alloc_take;
  logic                  alloc_held;
  logic                  ingress_pause;
  logic                  ingress_lw_valid;
  logic [PAGE_W-1:0]     ingress_lw_page;
  logic [31:0]           ingress_lw_data;
  logic [31:0]           ingress_lw_mask;
  logic                  ingress_write_valid;
  logic [6:0]            ingress_write_word;
  logic                  drop_free_valid;
  logic [PAGE_W-1:0]     drop_free_page;
  logic                  drop_free_ready;
  logic                  fl_valid;
  logic                  fl_slot;
  logic [FLOW_W-1:0]     fl_flow;
  logic [SEQ_W-1:0]      fl_seq;
  logic [PAGE_W-1:0]     fl_page;
  logic [BANK_W-1:0]     fl_bank;
  logic                  fl_size_valid;
  logic [6:0]            fl_lines;
  logic [3:0]            fl_bytes;
  logic                  fl_take;
  logic                  dec_valid;
  logic                  dec_slot;
  logic                  dec_retry;
  logic [1:0]            dec_kind;
  logic                  drop_note_valid;
  logic [PAGE_W-1:0]     drop_note_page;
  logic                  release_note_valid;
  logic [PAGE_W-1:0]     release_note_page;
  logic                  live_active;
  logic                  live_recent;
  logic [PAGE_W-1:0]     live_first;
  logic [PAGE_W-1:0]     live_page;
  logic [4:0]            live_index;
  logic [BANK_W-1:0]     live_bank;
  logic                  avail_active;
  logic [PAGE_W-1:0]     avail_first;
  logic [7:0]            avail_lines;
  logic                  end_valid;
  logic                  end_pulse;
  logic [PAGE_W-1:0]     end_first;
  logic [6:0]            end_lines;
  logic [3:0]            end_bytes;

  assign init_done = allocator_init_done && engine_init_done;

  ingress u_ingress (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .init_done          (init_done),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_flow            (in_flow),
    .in_seq             (in_seq),
    .in_start           (in_start),
    .in_end             (in_end),
    .in_bytes           (in_bytes),
    .iw_valid           (iw_valid),
    .iw_bank            (iw_bank),
    .iw_row             (iw_row),
    .iw_data            (iw_data),
    .alloc_valid        (alloc_valid),
    .alloc_page         (alloc_page),
    .alloc_take         (alloc_take),
    .alloc_held         (alloc_held),
    .pause              (ingress_pause),
    .lw_valid           (ingress_lw_valid),
    .lw_page            (ingress_lw_page),
    .lw_data            (ingress_lw_data),
    .lw_mask            (ingress_lw_mask),
    .lw_next_valid      (ingress_write_valid),
    .lw_next_word       (ingress_write_word),
    .drop_free_valid    (drop_free_valid),
    .drop_free_page     (drop_free_page),
    .drop_free_ready    (drop_free_ready),
    .fl_valid           (fl_valid),
    .fl_slot            (fl_slot),
    .fl_flow            (fl_flow),
    .fl_seq             (fl_seq),
    .fl_page            (fl_page),
    .fl_bank            (fl_bank),
    .fl_size_valid      (fl_size_valid),
    .fl_lines           (fl_lines),
    .fl_bytes           (fl_bytes),
    .fl_take            (fl_take),
    .dec_valid          (dec_valid),
    .dec_slot           (dec_slot),
    .dec_retry          (dec_retry),
    .dec_kind           (dec_kind),
    .drop_note_valid    (drop_note_valid),
    .drop_note_page     (drop_note_page),
    .release_note_valid (release_note_valid),
    .release_note_page  (release_note_page),
    .live_active        (live_active),
    .live_recent        (live_recent),
    .live_first         (live_first),
    .live_page          (live_page),
    .live_index         (live_index),
    .live_bank          (live_bank),
    .avail_active       (avail_active),
    .avail_first        (avail_first),
    .avail_lines        (avail_lines),
    .end_valid          (end_valid),
    .end_pulse          (end_pulse),
    .end_first          (end_first),
    .end_lines          (end_lines),
    .end_bytes          (end_bytes),
    .ev_in_segment      (events.in_segment)
  );

  // REORDER ENGINE
  logic [3:0]                   link_rd_gnt;
  logic [3:0]                   link_wr_gnt;
  logic                         mark_valid;
  logic [PAGE_W-1:0]            mark_page;
  logic [PAGE_W:0]              held_pages;
  logic [2:0]                   quota_over;
  logic                         quota_near;
  logic                         unhold_full;
  logic [PAGE_W:0]              free_pages;
  logic                         engine_free_valid;
  logic [PAGE_W-1:0]            engine_free_page;
  logic                         engine_free_ready;
  logic                         decide_rd_req;
  logic [PAGE_W-1:0]            decide_rd_page;
  logic                         walk_rd_req;
  logic [PAGE_W-1:0]            walk_rd_page;
  logic [31:0]                  link_entry;
  logic                         engine_lw_req;
  logic [PAGE_W-1:0]            engine_lw_page;
  logic [31:0]                  engine_lw_data;
  logic [31:0]                  engine_lw_mask;
  logic                         pause_request;
  logic [1:0]                   rel_valid;
  logic [1:0][FLOW_W-1:0]       rel_flow;
  logic [1:0][PAGE_W-1:0]       rel_page;
  logic [1:0][BANK_W-1:0]       rel_bank;
  logic [1:0]                   rel_gap;
  logic [1:0]                   rel_entry_valid;
  logic [1:0][31:0]             rel_entry;
  logic [1:0]                   rel_size_valid;
  logic [1:0][6:0]              rel_lines;
  logic [1:0][3:0]              rel_bytes;
  logic [3:0]                   rel_count;
  logic                         evict_possible;
  logic                         evict_idle;
  logic                         prefetch_idle;
  logic                         evict_start;
  logic [FLOW_W-1:0]            evict_flow;
  logic [PAGE_W-1:0]            evict_page;
  logic [SEQ_W-1:0]             evict_seq;
  logic [DESC_W-1:0]            evict_head;
  logic                         released_valid;
  logic [PAGE_W-1:0]            released_page;
  logic                         prefetch_start;
  logic [FLOW_W-1:0]            prefetch_flow;
  logic [DESC_W-1:0]            prefetch_desc;
  logic                         prefetch_next;
  logic                         discard_start;
  logic [FLOW_W-1:0]            discard_flow;
  logic [DESC_W-1:0]            discard_desc;
  logic                         link_start;
  logic [1:0]                   link_mode;
  logic [DESC_W-1:0]            link_head;
  logic                         sp_valid;
  logic [2:0]                   sp_kind;
  logic [FLOW_W-1:0]            sp_flow;
  logic [DESC_W-1:0]            sp_desc;
  logic [PAGE_W-1:0]            sp_page;
  logic [1:0]                   sp_status;
  logic [6:0]                   sp_lines;
  logic [3:0]                   sp_bytes;
  logic [DESC_W-1:0]            sp_next;
  logic [6:0]                   sp_res;
  logic                         sp_accept;
  logic [2:0]                   sp_accept_kind;
  logic [1:0]                   spill_busy_valid;
  logic [1:0][FLOW_W-1:0]       spill_busy_flow;
  logic                         prefetch_active;
  logic [FLOW_W-1:0]            prefetch_active_flow;
  logic                         sweep_start;
  logic                         sweep_busy;

  reorder_engine u_engine (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .init_done            (engine_init_done),
    .cfg                  (cfg),
    .fl_valid             (fl_valid),
    .fl_slot              (fl_slot),
    .fl_flow              (fl_flow),
    .fl_seq               (fl_seq),
    .fl_page              (fl_page),
    .fl_bank              (fl_bank),
    .fl_size_valid        (fl_size_valid),
    .fl_lines             (fl_lines),
    .fl_bytes             (fl_bytes),
    .fl_take              (fl_take),
    .dec_valid            (dec_valid),
    .dec_slot             (dec_slot),
    .dec_retry            (dec_retry),
    .dec_kind             (dec_kind),
    .drop_note_valid      (drop_note_valid),
    .drop_note_page       (drop_note_page),
    .release_note_valid   (release_note_valid),
    .release_note_page    (release_note_page),
    .live_active          (live_active),
    .live_first           (live_first),
    .live_bank            (live_bank),
    .ing_write_valid      (ingress_write_valid),
    .ing_write_word       (ingress_write_word),
    .ing_link_valid       (ingress_lw_valid),
    .ing_link_page        (ingress_lw_page),
    .ing_link_data        (ingress_lw_data[10:0]),
    .ing_link_mask        (ingress_lw_mask[10:0]),
    .mark_valid           (mark_valid),
    .mark_page            (mark_page),
    .quota_over           (quota_over),
    .quota_near_in        (quota_near),
    .unhold_full          (unhold_full),
    .chain_free_valid     (engine_free_valid),
    .chain_free_page      (engine_free_page),
    .chain_free_ready     (engine_free_ready),
    .decide_rd_req        (decide_rd_req),
    .decide_rd_page       (decide_rd_page),
    .decide_rd_gnt        (link_rd_gnt[0]),
    .walk_rd_req          (walk_rd_req),
    .walk_rd_page         (walk_rd_page),
    .walk_rd_gnt          (link_rd_gnt[2]),
    .rd_entry             (link_entry),
    .lw_req               (engine_lw_req),
    .lw_page              (engine_lw_page),
    .lw_data              (engine_lw_data),
    .lw_mask              (engine_lw_mask),
    .lw_gnt               (link_wr_gnt[1]),
    .pause_request        (pause_request),
    .rel_valid            (rel_valid),
    .rel_flow             (rel_flow),
    .rel_page             (rel_page),
    .rel_bank             (rel_bank),
    .rel_gap              (rel_gap),
    .rel_entry_valid      (rel_entry_valid),
    .rel_entry            (rel_entry),
    .rel_size_valid       (rel_size_valid),
    .rel_lines            (rel_lines),
    .rel_bytes            (rel_bytes),
    .rel_count            (rel_count),
    .evict_possible       (evict_possible),
    .evict_idle           (evict_idle),
    .prefetch_idle        (prefetch_idle),
    .evict_start          (evict_start),
    .evict_flow           (evict_flow),
    .evict_page           (evict_page),
    .evict_seq            (evict_seq),
    .evict_head           (evict_head),
    .released_valid       (released_valid),
    .released_page        (released_page),
    .prefetch_start       (prefetch_start),
    .prefetch_flow        (prefetch_flow),
    .prefetch_desc        (prefetch_desc),
    .prefetch_next        (prefetch_next),
    .discard_start        (discard_start),
    .discard_flow         (discard_flow),
    .discard_desc         (discard_desc),
    .link_start           (link_start),
    .link_mode            (link_mode),
    .link_head            (link_head),
    .sp_valid             (sp_valid),
    .sp_kind              (sp_kind),
    .sp_flow              (sp_flow),
    .sp_desc              (sp_desc),
    .sp_page              (sp_page),
    .sp_status            (sp_status),
    .sp_lines             (sp_lines),
    .sp_bytes             (sp_bytes),
    .sp_next              (sp_next),
    .sp_res               (sp_res),
    .sp_accept            (sp_accept),
    .sp_accept_kind       (sp_accept_kind),
    .spill_busy_valid     (spill_busy_valid),
    .spill_busy_flow      (spill_busy_flow),
    .prefetch_active      (prefetch_active),
    .prefetch_active_flow (prefetch_active_flow),
    .sweep_start          (sweep_start),
    .sweep_busy           (sweep_busy),
    .ev_drop_late         (events.drop_late),
    .ev_drop_quota        (events.drop_quota),
    .ev_drop_window       (events.drop_window),
    .ev_timeout           (events.timeout)
  );

  // PAGE ALLOCATOR
  logic              egress_lr_req;
  logic [PAGE_W-1:0] egress_lr_page;
  logic              egress_lw_req;
  logic [PAGE_W-1:0] egress_lw_page;
  logic [31:0]       egress_lw_data;
  logic [31:0]       egress_lw_mask;
  logic              spill_lr_req;
  logic [PAGE_W-1:0] spill_lr_page;
  logic              spill_lw_req;
  logic [PAGE_W-1:0] spill_lw_page;
  logic [31:0]       spill_lw_data;
  logic [31:0]       spill_lw_mask;
  logic              egress_free_valid;
  logic [PAGE_W-1:0] egress_free_page;
  logic              egress_free_ready;
  logic              spill_free_valid;
  logic [PAGE_W-1:0] spill_free_page;
  logic              spill_free_ready;
  logic              prefetch_page_valid;
  logic              prefetch_page_take;
  logic [PAGE_W:0]   reserved_pages;

  page_allocator u_allocator (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .init_done      (allocator_init_done),
    .cfg            (cfg),
    .alloc_valid    (alloc_valid),
    .alloc_page     (alloc_page),
    .alloc_take     (alloc_take),
    .alloc_held     (alloc_held),
    .prefetch_valid (prefetch_page_valid),
    .prefetch_take  (prefetch_page_take),
    .reserved_pages (reserved_pages),
    .mark_valid     (mark_valid),
    .mark_page      (mark_page),
    .unhold_valid       (release_note_valid),
    .unhold_page        (release_note_page),
    .unhold_entry_valid (rel_entry_valid[1]),
    .unhold_last        (rel_entry[1][8]),
    .unhold_full        (unhold_full),
    .live_active        (live_active),
    .live_page          (live_page),
    .ing_write_valid    (ingress_write_valid),
    .ing_write_word     (ingress_write_word),
    .free_valid     (egress_free_valid),
    .free_page      (egress_free_page),
    .free_ready     (egress_free_ready),
    .chain_valid    ({spill_free_valid, engine_free_valid, drop_free_valid}),
    .chain_page     ({spill_free_page, engine_free_page, drop_free_page}),
    .chain_ready    ({spill_free_ready, engine_free_ready, drop_free_ready}),
    .rd_req         ({spill_lr_req, walk_rd_req, egress_lr_req, decide_rd_req}),
    .rd_page        ({spill_lr_page, walk_rd_page, egress_lr_page, decide_rd_page}),
    .rd_gnt         (link_rd_gnt),
    .rd_entry       (link_entry),
    .wr_req         ({egress_lw_req, spill_lw_req, engine_lw_req, ingress_lw_valid}),
    .wr_page        ({egress_lw_page, spill_lw_page, engine_lw_page, ingress_lw_page}),
    .wr_data        ({egress_lw_data, spill_lw_data, engine_lw_data, ingress_lw_data}),
    .wr_mask        ({egress_lw_mask, spill_lw_mask, engine_lw_mask, ingress_lw_mask}),
    .wr_gnt         (link_wr_gnt),
    .pause_request  (pause_request),
    .ingress_pause  (ingress_pause),
    .free_pages     (free_pages),
    .held_pages     (held_pages),
    .quota_over     (quota_over),
    .quota_near     (quota_near)
  );

  // PAGE BUFFER
  logic                  pw_valid;
  logic                  pw_ready;
  logic [BANK_W-1:0]     pw_bank;
  logic [PAGE_W-1:0]     pw_row;
  logic [LINE_W-1:0]     pw_data;
  logic                  er_valid;
  logic                  er_ready;
  logic [BANK_W-1:0]     er_bank;
  logic [PAGE_W-1:0]     er_row;
  logic                  er_rdata_valid;
  logic [LINE_W-1:0]     er_rdata;
  logic                  vr_valid;
  logic                  vr_ready;
  logic [BANK_W-1:0]     vr_bank;
  logic [PAGE_W-1:0]     vr_row;
  logic                  vr_rdata_valid;
  logic [LINE_W-1:0]     vr_rdata;

  page_buffer u_page_buffer (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .iw_valid       (iw_valid),
    .iw_bank        (iw_bank),
    .iw_row         (iw_row),
    .iw_data        (iw_data),
    .pw_valid       (pw_valid),
    .pw_ready       (pw_ready),
    .pw_bank        (pw_bank),
    .pw_row         (pw_row),
    .pw_data        (pw_data),
    .er_valid       (er_valid),
    .er_ready       (er_ready),
    .er_bank        (er_bank),
    .er_row         (er_row),
    .er_rdata_valid (er_rdata_valid),
    .er_rdata       (er_rdata),
    .vr_valid       (vr_valid),
    .vr_ready       (vr_ready),
    .vr_bank        (vr_bank),
    .vr_row         (vr_row),
    .vr_rdata_valid (vr_rdata_valid),
    .vr_rdata       (vr_rdata)
  );

  // EGRESS
  logic                  sv_valid;
  logic                  sv_ready;
  logic [LINE_W-1:0]     sv_data;
  logic [BYTES_W-1:0]    sv_bytes;
  logic [FLOW_W-1:0]     sv_flow;
  logic                  sv_seg_end;
  logic                  sv_run_start;
  logic                  sv_run_end;
  logic                  sv_gap;

  egress u_egress (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .rel_valid       (rel_valid),
    .rel_flow        (rel_flow),
    .rel_page        (rel_page),
    .rel_bank        (rel_bank),
    .rel_gap         (rel_gap),
    .rel_entry_valid (rel_entry_valid),
    .rel_entry       (rel_entry),
    .rel_size_valid  (rel_size_valid),
    .rel_lines       (rel_lines),
    .rel_bytes       (rel_bytes),
    .rel_count       (rel_count),
    .live_active     (live_active),
    .live_recent     (live_recent),
    .live_first      (live_first),
    .live_page       (live_page),
    .live_index      (live_index),
    .avail_active    (avail_active),
    .avail_first     (avail_first),
    .avail_lines     (avail_lines),
    .end_valid       (end_valid),
    .end_pulse       (end_pulse),
    .end_first       (end_first),
    .end_lines       (end_lines),
    .end_bytes       (end_bytes),
    .ing_write_valid (ingress_write_valid),
    .ing_write_word  (ingress_write_word),
    .lr_req          (egress_lr_req),
    .lr_page         (egress_lr_page),
    .lr_gnt          (link_rd_gnt[1]),
    .lr_entry        (link_entry),
    .lw_req          (egress_lw_req),
    .lw_page         (egress_lw_page),
    .lw_data         (egress_lw_data),
    .lw_mask         (egress_lw_mask),
    .lw_gnt          (link_wr_gnt[3]),
    .er_valid        (er_valid),
    .er_ready        (er_ready),
    .er_bank         (er_bank),
    .er_row          (er_row),
    .er_rdata_valid  (er_rdata_valid),
    .er_rdata        (er_rdata),
    .free_valid      (egress_free_valid),
    .free_page       (egress_free_page),
    .free_ready      (egress_free_ready),
    .sv_valid        (sv_valid),
    .sv_ready        (sv_ready),
    .sv_data         (sv_data),
    .sv_bytes        (sv_bytes),
    .sv_flow         (sv_flow),
    .sv_seg_end      (sv_seg_end),
    .sv_run_start    (sv_run_start),
    .sv_run_end      (sv_run_end),
    .sv_gap          (sv_gap),
    .ev_out_segment  (events.out_segment)
  );

  stitcher u_stitcher (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .sv_valid     (sv_valid),
    .sv_ready     (sv_ready),
    .sv_data      (sv_data),
    .sv_bytes     (sv_bytes),
    .sv_flow      (sv_flow),
    .sv_seg_end   (sv_seg_end),
    .sv_run_start (sv_run_start),
    .sv_run_end   (sv_run_end),
    .sv_gap       (sv_gap),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_flow     (out_flow),
    .out_start    (out_start),
    .out_end      (out_end),
    .out_bytes    (out_bytes),
    .out_gap      (out_gap)
  );

  // SPILL ENGINE, CORE SIDE
  logic         mem_up;
  logic         core_up_mem;
  logic         fifo_rst_core_n;
  logic         fifo_rst_mem_n;
  logic         mem_in_reset;
  logic [DESC_W:0] descs_used;

  logic         core_cmd_valid;
  logic         core_cmd_ready;
  spill_cmd_t   core_cmd;
  logic         core_wdata_valid;
  logic         core_wdata_ready;
  spill_wdata_t core_wdata;
  logic         core_rdata_valid;
  logic         core_rdata_ready;
  spill_rdata_t core_rdata;
  logic         core_done_valid;
  logic         core_done_ready;
  spill_done_t  core_done;

  spill_core u_spill_core (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .mem_up               (mem_up),
    .cfg                  (cfg),
    .cmd_valid            (core_cmd_valid),
    .cmd_ready            (core_cmd_ready),
    .cmd_data             (core_cmd),
    .wdata_valid          (core_wdata_valid),
    .wdata_ready          (core_wdata_ready),
    .wdata_data           (core_wdata),
    .rdata_valid          (core_rdata_valid),
    .rdata_ready          (core_rdata_ready),
    .rdata_data           (core_rdata),
    .done_valid           (core_done_valid),
    .done_ready           (core_done_ready),
    .done_data            (core_done),
    .vr_valid             (vr_valid),
    .vr_ready             (vr_ready),
    .vr_bank              (vr_bank),
    .vr_row               (vr_row),
    .vr_rdata_valid       (vr_rdata_valid),
    .vr_rdata             (vr_rdata),
    .pw_valid             (pw_valid),
    .pw_ready             (pw_ready),
    .pw_bank              (pw_bank),
    .pw_row               (pw_row),
    .pw_data              (pw_data),
    .lr_req               (spill_lr_req),
    .lr_page              (spill_lr_page),
    .lr_gnt               (link_rd_gnt[3]),
    .lr_entry             (link_entry),
    .lw_req               (spill_lw_req),
    .lw_page              (spill_lw_page),
    .lw_data              (spill_lw_data),
    .lw_mask              (spill_lw_mask),
    .lw_gnt               (link_wr_gnt[2]),
    .page_valid           (prefetch_page_valid),
    .page_next            (alloc_page),
    .page_take            (prefetch_page_take),
    .free_pages           (free_pages),
    .reserved_pages       (reserved_pages),
    .chain_free_valid     (spill_free_valid),
    .chain_free_page      (spill_free_page),
    .chain_free_ready     (spill_free_ready),
    .evict_possible       (evict_possible),
    .evict_idle           (evict_idle),
    .prefetch_idle        (prefetch_idle),
    .evict_start          (evict_start),
    .evict_flow           (evict_flow),
    .evict_page           (evict_page),
    .evict_seq            (evict_seq),
    .evict_head           (evict_head),
    .released_valid       (released_valid),
    .released_page        (released_page),
    .prefetch_start       (prefetch_start),
    .prefetch_flow        (prefetch_flow),
    .prefetch_desc        (prefetch_desc),
    .prefetch_next        (prefetch_next),
    .discard_start        (discard_start),
    .discard_flow         (discard_flow),
    .discard_desc         (discard_desc),
    .link_start           (link_start),
    .link_mode            (link_mode),
    .link_head            (link_head),
    .sp_valid             (sp_valid),
    .sp_kind              (sp_kind),
    .sp_flow              (sp_flow),
    .sp_desc              (sp_desc),
    .sp_page              (sp_page),
    .sp_status            (sp_status),
    .sp_lines             (sp_lines),
    .sp_bytes             (sp_bytes),
    .sp_next              (sp_next),
    .sp_res               (sp_res),
    .sp_accept            (sp_accept),
    .sp_accept_kind       (sp_accept_kind),
    .busy_valid           (spill_busy_valid),
    .busy_flow            (spill_busy_flow),
    .prefetch_active      (prefetch_active),
    .prefetch_active_flow (prefetch_active_flow),
    .sweep_start          (sweep_start),
    .sweep_busy           (sweep_busy),
    .mem_in_reset         (mem_in_reset),
    .descs_used           (descs_used),
    .ev_evict             (events.evict),
    .ev_evict_fail        (events.evict_fail),
    .ev_prefetch          (events.prefetch),
    .ev_prefetch_fail     (events.prefetch_fail),
    .ev_cancel            (events.cancel),
    .ev_lost              (events.lost)
  );

  assign status.init_done = init_done;
  assign status.mem_in_reset = mem_in_reset;
  assign status.free_pages = free_pages;
  assign status.held_pages = held_pages;
  assign status.descs_used = descs_used;

  // CROSSING
  logic         mem_cmd_valid;
  logic         mem_cmd_ready;
  spill_cmd_t   mem_cmd;
  logic         mem_wdata_valid;
  logic         mem_wdata_ready;
  spill_wdata_t mem_wdata;
  logic         mem_rdata_valid;
  logic         mem_rdata_ready;
  spill_rdata_t mem_rdata;
  logic         mem_done_valid;
  logic         mem_done_ready;
  spill_done_t  mem_done;

  fifo_reset u_fifo_reset (
    .core_clk        (core_clock),
    .core_rst_n      (core_reset_n),
    .mem_clk         (mem_clock),
    .mem_rst_n       (mem_reset_n),
    .fifo_rst_core_n (fifo_rst_core_n),
    .fifo_rst_mem_n  (fifo_rst_mem_n),
    .mem_up          (mem_up),
    .core_up_mem     (core_up_mem)
  );

  async_fifo #(.WIDTH(SPILL_CMD_W)) u_cmd_fifo (
    .wr_clk   (core_clock),
    .wr_rst_n (fifo_rst_core_n),
    .wr_valid (core_cmd_valid),
    .wr_ready (core_cmd_ready),
    .wr_data  (core_cmd),
    .rd_clk   (mem_clock),
    .rd_rst_n (fifo_rst_mem_n),
    .rd_valid (mem_cmd_valid),
    .rd_ready (mem_cmd_ready),
    .rd_data  (mem_cmd)
  );

  async_fifo #(.WIDTH(SPILL_WDATA_W)) u_wdata_fifo (
    .wr_clk   (core_clock),
    .wr_rst_n (fifo_rst_core_n),
    .wr_valid (core_wdata_valid),
    .wr_ready (core_wdata_ready),
    .wr_data  (core_wdata),
    .rd_clk   (mem_clock),
    .rd_rst_n (fifo_rst_mem_n),
    .rd_valid (mem_wdata_valid),
    .rd_ready (mem_wdata_ready),
    .rd_data  (mem_wdata)
  );

  async_fifo #(.WIDTH(SPILL_RDATA_W)) u_rdata_fifo (
    .wr_clk   (mem_clock),
    .wr_rst_n (fifo_rst_mem_n),
    .wr_valid (mem_rdata_valid),
    .wr_ready (mem_rdata_ready),
    .wr_data  (mem_rdata),
    .rd_clk   (core_clock),
    .rd_rst_n (fifo_rst_core_n),
    .rd_valid (core_rdata_valid),
    .rd_ready (core_rdata_ready),
    .rd_data  (core_rdata)
  );

  async_fifo #(.WIDTH(SPILL_DONE_W)) u_done_fifo (
    .wr_clk   (mem_clock),
    .wr_rst_n (fifo_rst_mem_n),
    .wr_valid (mem_done_valid),
    .wr_ready (mem_done_ready),
    .wr_data  (mem_done),
    .rd_clk   (core_clock),
    .rd_rst_n (fifo_rst_core_n),
    .rd_valid (core_done_valid),
    .rd_ready (core_done_ready),
    .rd_data  (core_done)
  );

  // SPILL ENGINE, MEMORY SIDE
  spill_axi #(
    .PREFETCH_READS (PREFETCH_READS),
    .AXI_ID_W       (AXI_ID_W)
  ) u_spill_axi (
    .clk         (mem_clock),
    .rst_n       (mem_reset_n),
    .scan_en     (scan_en),
    .core_up_mem (core_up_mem),
    .cmd_valid   (mem_cmd_valid),
    .cmd_ready   (mem_cmd_ready),
    .cmd_data    (mem_cmd),
    .wdata_valid (mem_wdata_valid),
    .wdata_ready (mem_wdata_ready),
    .wdata_data  (mem_wdata),
    .rdata_valid (mem_rdata_valid),
    .rdata_ready (mem_rdata_ready),
    .rdata_data  (mem_rdata),
    .done_valid  (mem_done_valid),
    .done_ready  (mem_done_ready),
    .done_data   (mem_done),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // TEST
  // The chains are stitched in the layout, which drives scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
