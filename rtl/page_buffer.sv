// Page buffer: four banks and the crossbar between them and the four requesters.
module page_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS WRITE
  input  logic         iw_valid,
  input  logic [1:0]   iw_bank,
  input  logic [7:0]   iw_row,
  input  logic [127:0] iw_data,

  // PREFETCH WRITE
  input  logic         pw_valid,
  output logic         pw_ready,
  input  logic [1:0]   pw_bank,
  input  logic [7:0]   pw_row,
  input  logic [127:0] pw_data,

  // EGRESS READ
  input  logic         er_valid,
  output logic         er_ready,
  input  logic [1:0]   er_bank,
  input  logic [7:0]   er_row,
  output logic         er_rdata_valid,
  output logic [127:0] er_rdata,

  // EVICT READ
  input  logic         vr_valid,
  output logic         vr_ready,
  input  logic [1:0]   vr_bank,
  input  logic [7:0]   vr_row,
  output logic         vr_rdata_valid,
  output logic [127:0] vr_rdata
);

  logic [3:0]         bank_iw_valid;
  logic [3:0]         bank_er_valid;
  logic [3:0]         bank_vr_valid;
  logic [3:0]         bank_pw_valid;
  logic [3:0]         bank_er_free;
  logic [3:0]         bank_vr_free;
  logic [3:0]         bank_pw_free;
  logic [3:0][127:0]  bank_rdata;

  logic               er_issued;
  logic [1:0]         er_issued_bank;
  logic               vr_issued;
  logic [1:0]         vr_issued_bank;

  // REQUEST CROSSBAR
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_iw_valid[b] = iw_valid && (iw_bank == b[1:0]);
      bank_er_valid[b] = er_valid && (er_bank == b[1:0]);
      bank_vr_valid[b] = vr_valid && (vr_bank == b[1:0]);
      bank_pw_valid[b] = pw_valid && (pw_bank == b[1:0]);
    end
  end

  assign er_ready = bank_er_free[er_bank];
  assign vr_ready = bank_vr_free[vr_bank];
  assign pw_ready = bank_pw_free[pw_bank];

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    page_bank u_bank (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .iw_valid (bank_iw_valid[b]),
      .iw_row   (iw_row),
      .iw_data  (iw_data),
      .er_valid (bank_er_valid[b]),
      .er_row   (er_row),
      .vr_valid (bank_vr_valid[b]),
      .vr_row   (vr_row),
      .pw_valid (bank_pw_valid[b]),
      .pw_row   (pw_row),
      .pw_data  (pw_data),
      .er_free  (bank_er_free[b]),
      .vr_free  (bank_vr_free[b]),
      .pw_free  (bank_pw_free[b]),
      .rdata    (bank_rdata[b])
    );
  end

  // READ TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      er_issued <= 1'b0;
      vr_issued <= 1'b0;
      er_rdata_valid <= 1'b0;
      vr_rdata_valid <= 1'b0;
    end else begin
      er_issued <= er_valid && er_ready;
      vr_issued <= vr_valid && vr_ready;
      er_rdata_valid <= er_issued;
      vr_rdata_valid <= vr_issued;
    end
  end

  always_ff @(posedge clk) begin
    er_issued_bank <= er_bank;
    vr_issued_bank <= vr_bank;
  end

  // READ CROSSBAR AND CAPTURE
  // SRAM data arrives late in the cycle after the access, so it crosses the
  // die and the bank select here and is captured at the end of that cycle.
  always_ff @(posedge clk) begin
    if (er_issued) begin
      er_rdata <= bank_rdata[er_issued_bank];
    end
    if (vr_issued) begin
      vr_rdata <= bank_rdata[vr_issued_bank];
    end
  end

endmodule
