// AXI4 master of the spill engine, with the read reorder buffer.
module spill_axi
  import rbm_pkg::*;
#(
  parameter int PREFETCH_READS = 16,
  parameter int AXI_ID_W = (PREFETCH_READS > 1) ? $clog2(PREFETCH_READS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_up_mem,

  // CORE TO MEM
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  spill_cmd_t          cmd_data,
  input  logic                wdata_valid,
  output logic                wdata_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  spill_wdata_t        wdata_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // MEM TO CORE
  output logic                rdata_valid,
  input  logic                rdata_ready,
  output spill_rdata_t        rdata_data,
  output logic                done_valid,
  input  logic                done_ready,
  output spill_done_t         done_data,

  // AXI4 MASTER
  output logic [AXI_ID_W-1:0] axi_awid,
  output logic [39:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [127:0]        axi_wdata,
  output logic [15:0]         axi_wstrb,
  output logic                axi_wlast,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ID_W-1:0] axi_bid,
  input  logic [1:0]          axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axi_bvalid,
  output logic                axi_bready,
  output logic [AXI_ID_W-1:0] axi_arid,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  input  logic [AXI_ID_W-1:0] axi_rid,
  input  logic [127:0]        axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axi_rlast,
  input  logic                axi_rvalid,
  output logic                axi_rready
);

  localparam int SLOTS = PREFETCH_READS;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int SLOT_COUNT_W = $clog2(SLOTS + 1);
  localparam int WRITES = 8;                  // write bursts outstanding
  localparam int WRITE_W = 3;
  localparam int BEATS_OWED_W = 6;            // up to 4 x WRITES

  // COMMAND ISSUE
  logic                   read_issue;
  logic                   write_issue;
  logic [SLOT_W-1:0]      slot_alloc;
  logic [SLOT_W-1:0]      slot_head;
  logic [SLOT_COUNT_W-1:0] slots_used;
  logic [SLOT_COUNT_W-1:0] slots_used_next;
  logic [SLOT_COUNT_W-1:0] stale_reads;
  logic [WRITE_W:0]       writes_used;
  logic [WRITE_W:0]       writes_used_next;
  logic [WRITE_W:0]       stale_writes;
  logic [WRITE_W-1:0]     write_tail;
  logic [WRITE_W-1:0]     write_head;

  logic                   axi_arvalid_q;
  logic                   axi_awvalid_q;
  logic [SLOT_W-1:0]      arid_q;
  logic [39:0]            araddr_q;
  logic [39:0]            awaddr_q;

  assign read_issue = core_up_mem && cmd_valid && cmd_data.is_read && !axi_arvalid_q
                      && (slots_used != SLOT_COUNT_W'(SLOTS));
  assign write_issue = core_up_mem && cmd_valid && !cmd_data.is_read && !axi_awvalid_q
                       && (writes_used != (WRITE_W + 1)'(WRITES));
  assign cmd_ready = read_issue || write_issue;

  // ADDRESS CHANNELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid_q <= 1'b0;
      axi_awvalid_q <= 1'b0;
    end else begin
      if (read_issue) begin
        axi_arvalid_q <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid_q <= 1'b0;
      end
      if (write_issue) begin
        axi_awvalid_q <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      araddr_q <= cmd_data.addr;
      arid_q <= slot_alloc;
    end
    if (write_issue) begin
      awaddr_q <= cmd_data.addr;
    end
  end

  assign axi_arvalid = rst_n && axi_arvalid_q;
  assign axi_arid = AXI_ID_W'(arid_q);
  assign axi_araddr = araddr_q;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;

  assign axi_awvalid = rst_n && axi_awvalid_q;
  assign axi_awid = '0;
  assign axi_awaddr = awaddr_q;
  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;

  // WRITE DATA CHANNEL
  // Beats owed to issued bursts. While core is down every owed beat is
  // stale and goes out with WSTRB = 0, because its data FIFO was reset.
  logic [BEATS_OWED_W-1:0] beats_owed;
  logic [BEATS_OWED_W-1:0] beats_owed_next;
  logic [BEATS_OWED_W-1:0] stale_beats;
  logic [1:0]              beat_in_burst;
  logic                    pad_beat;
  logic                    w_load;
  logic                    axi_wvalid_q;
  logic [127:0]            wdata_q;
  logic [15:0]             wstrb_q;
  logic                    wlast_q;

  assign pad_beat = (stale_beats != '0) || !core_up_mem;
  assign w_load = (!axi_wvalid_q || axi_wready) && (beats_owed != '0) && (pad_beat || wdata_valid);
  assign wdata_ready = w_load && !pad_beat;
  assign beats_owed_next = beats_owed + (write_issue ? BEATS_OWED_W'(4) : '0) - {{(BEATS_OWED_W-1){1'b0}}, w_load};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid_q <= 1'b0;
      beats_owed <= '0;
      stale_beats <= '0;
      beat_in_burst <= '0;
    end else begin
      beats_owed <= beats_owed_next;
      if (!core_up_mem) begin
        stale_beats <= beats_owed_next;
      end else if (w_load && pad_beat) begin
        stale_beats <= stale_beats - 1'b1;
      end
      if (w_load) begin
        axi_wvalid_q <= 1'b1;
        beat_in_burst <= beat_in_burst + 1'b1;
      end else if (axi_wready) begin
        axi_wvalid_q <= 1'b0;
      end
    end
  end

  // WLAST comes from the beat count rather than the core's last flag, so
  // that padded bursts end correctly.
  always_ff @(posedge clk) begin
    if (w_load) begin
      wlast_q <= (beat_in_burst == 2'd3);
      wstrb_q <= pad_beat ? '0 : wdata_data.strb;
      if (!pad_beat) begin
        wdata_q <= wdata_data.data;
      end
    end
  end

  assign axi_wvalid = rst_n && axi_wvalid_q;
  assign axi_wdata = wdata_q;
  assign axi_wstrb = wstrb_q;
  assign axi_wlast = axi_wvalid_q && wlast_q;

  // WRITE RESPONSES
  // Two-entry buffer behind a registered BREADY
  logic [SPILL_TAG_W-1:0] write_tag [WRITES];
  logic [1:0]             b_error;
  logic [1:0]             b_count;
  logic [1:0]             b_count_next;
  logic                   b_push;
  logic                   b_pop;
  logic                   b_stale;
  logic                   axi_bready_q;

  assign b_push = axi_bvalid && axi_bready;
  assign b_stale = (stale_writes != '0);
  assign b_pop = (b_count != 2'd0) && (b_stale || (core_up_mem && done_ready));
  assign b_count_next = b_count + {1'b0, b_push} - {1'b0, b_pop};
  assign done_valid = core_up_mem && (b_count != 2'd0) && !b_stale;
  assign done_data.tag = write_tag[write_head];
  assign done_data.err = b_error[0];
  assign writes_used_next = writes_used + {{WRITE_W{1'b0}}, write_issue} - {{WRITE_W{1'b0}}, b_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count <= '0;
      axi_bready_q <= 1'b0;
      writes_used <= '0;
      stale_writes <= '0;
      write_head <= '0;
      write_tail <= '0;
    end else begin
      b_count <= b_count_next;
      axi_bready_q <= (b_count_next != 2'd2);
      writes_used <= writes_used_next;
      if (!core_up_mem) begin
        stale_writes <= writes_used_next;
      end else if (b_pop && b_stale) begin
        stale_writes <= stale_writes - 1'b1;
      end
      if (b_pop) begin
        write_head <= write_head + 1'b1;
      end
      if (write_issue) begin
        write_tail <= write_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      write_tag[write_tail] <= cmd_data.tag;
    end
    case ({b_push, b_pop})
      2'b10: b_error[b_count[0]] <= axi_bresp[1];
      2'b01: b_error[0] <= b_error[1];
      2'b11: begin
        if (b_count == 2'd1) begin
          b_error[0] <= axi_bresp[1];
        end else begin
          b_error[0] <= b_error[1];
          b_error[1] <= axi_bresp[1];
        end
      end
      default: ;
    endcase
  end

  assign axi_bready = rst_n && axi_bready_q;

  // READ DATA INPUT REGISTER
  // Every read has its slot, so R is always taken and RREADY is the
  // synchronized reset itself.
  logic                r_valid_q;
  logic [AXI_ID_W-1:0] r_id_q;
  logic [127:0]        r_data_q;
  logic                r_error_q;
  logic                r_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      r_id_q <= axi_rid;
      r_data_q <= axi_rdata;
      r_error_q <= axi_rresp[1];
      r_last_q <= axi_rlast;
    end
  end

  assign axi_rready = rst_n;

  // READ SLOTS
  // Slots are taken and returned in command order, so they form a ring and
  // ARID is the slot number.
  logic [SPILL_TAG_W-1:0] slot_tag [SLOTS];
  logic [1:0]             slot_beats [SLOTS];
  logic [SLOTS-1:0]       slot_complete;
  logic [SLOTS-1:0]       slot_error;
  logic [SLOTS-1:0]       slot_hit;
  logic [127:0]           slot_row [SLOTS*4];
  logic [1:0]             out_beat;
  logic                   head_ready;
  logic                   read_stale;
  logic                   slot_free;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_hit[s] = r_valid_q && (r_id_q == AXI_ID_W'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_complete[s] <= 1'b0;
        slot_error[s] <= 1'b0;
        slot_beats[s] <= '0;
      end else if (read_issue && (slot_alloc == SLOT_W'(s))) begin
        slot_complete[s] <= 1'b0;
        slot_error[s] <= 1'b0;
        slot_beats[s] <= '0;
      end else if (slot_hit[s]) begin
        slot_complete[s] <= r_last_q;
        slot_error[s] <= slot_error[s] || r_error_q;
        slot_beats[s] <= slot_beats[s] + 1'b1;
      end else if (slot_free && (slot_head == SLOT_W'(s))) begin
        slot_complete[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (read_issue && (slot_alloc == SLOT_W'(s))) begin
        slot_tag[s] <= cmd_data.tag;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_row
      logic         row_clk;
      logic [127:0] row_data;

      clock_gate u_row_gate (
        .clk     (clk),
        .en      (slot_hit[s] && (slot_beats[s] == k)),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_data <= r_data_q;
      end

      assign slot_row[4*s+k] = row_data;
    end
  end

  // RETURN IN COMMAND ORDER
  // Slots taken before a core reset are drained and dropped.
  assign read_stale = (stale_reads != '0);
  assign head_ready = (slots_used != '0) && slot_complete[slot_head];
  assign rdata_valid = core_up_mem && head_ready && !read_stale;
  assign slot_free = head_ready && (read_stale || (rdata_valid && rdata_ready && (out_beat == 2'd3)));
  assign slots_used_next = slots_used + {{(SLOT_COUNT_W-1){1'b0}}, read_issue} - {{(SLOT_COUNT_W-1){1'b0}}, slot_free};

  assign rdata_data.data = slot_row[{slot_head, out_beat}];
  assign rdata_data.tag = slot_tag[slot_head];
  assign rdata_data.last = (out_beat == 2'd3);
  assign rdata_data.err = slot_error[slot_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_alloc <= '0;
      slot_head <= '0;
      slots_used <= '0;
      stale_reads <= '0;
      out_beat <= '0;
    end else begin
      slots_used <= slots_used_next;
      if (!core_up_mem) begin
        stale_reads <= slots_used_next;
      end else if (slot_free && read_stale) begin
        stale_reads <= stale_reads - 1'b1;
      end
      if (read_issue) begin
        slot_alloc <= (slot_alloc == SLOT_W'(SLOTS - 1)) ? '0 : slot_alloc + 1'b1;
      end
      if (slot_free) begin
        slot_head <= (slot_head == SLOT_W'(SLOTS - 1)) ? '0 : slot_head + 1'b1;
        out_beat <= '0;
      end else if (rdata_valid && rdata_ready) begin
        out_beat <= out_beat + 1'b1;
      end
    end
  end

endmodule
