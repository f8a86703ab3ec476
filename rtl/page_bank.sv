// One page buffer bank: two SRAM halves, a write holding register and the access arbiter.
module page_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REQUESTS ADDRESSED TO THIS BANK
  input  logic         iw_valid,
  input  logic [7:0]   iw_row,
  input  logic [127:0] iw_data,
  input  logic         er_valid,
  input  logic [7:0]   er_row,
  input  logic         vr_valid,
  input  logic [7:0]   vr_row,
  input  logic         pw_valid,
  input  logic [7:0]   pw_row,
  input  logic [127:0] pw_data,

  // ARBITRATION
  output logic         er_free,      // an egress read to this bank is served
  output logic         vr_free,      // an evict read to this bank is served
  output logic         pw_free,      // a prefetch write to this bank is served

  // READ DATA, valid in the cycle after the read
  output logic [127:0] rdata
);

  logic         hold_valid;
  logic [7:0]   hold_row;
  logic [127:0] hold_data;
  logic         hold_load;
  logic         hold_clk;

  logic         forced_drain;
  logic         read_go;
  logic [7:0]   read_row;
  logic         forward;
  logic         ingress_direct;
  logic         idle_drain;
  logic         prefetch_go;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic         forward_q;

  // PRIORITY
  // A full holding register meeting a new ingress write must drain first,
  // otherwise the new write would have nowhere to go.
  assign forced_drain = hold_valid && iw_valid;

  assign er_free = !forced_drain;
  assign vr_free = !forced_drain && !er_valid;
  assign pw_free = !iw_valid && !hold_valid && !er_valid && !vr_valid;

  assign read_go = (er_valid || vr_valid) && !forced_drain;
  assign read_row = er_valid ? er_row : vr_row;

  // A read of the held row takes the held data, so the SRAM is free and the
  // held write drains in the same cycle. The holding register is not loaded
  // in that cycle (no ingress write here), so its data is still there at the
  // next edge.
  assign forward = read_go && hold_valid && (hold_row == read_row);

  assign ingress_direct = !read_go && !hold_valid && iw_valid;
  assign idle_drain = !read_go && !iw_valid && hold_valid;
  assign prefetch_go = pw_valid && pw_free;

  // SRAM ACCESS
  always_comb begin
    sram_ce = 1'b1;
    sram_we = 1'b1;
    sram_addr = hold_row;
    sram_wdata = hold_data;
    if (forced_drain || forward || idle_drain) begin
      sram_we = 1'b1;
    end else if (read_go) begin
      sram_we = 1'b0;
      sram_addr = read_row;
    end else if (ingress_direct) begin
      sram_addr = iw_row;
      sram_wdata = iw_data;
    end else if (prefetch_go) begin
      sram_addr = pw_row;
      sram_wdata = pw_data;
    end else begin
      sram_ce = 1'b0;
      sram_we = 1'b0;
    end
  end

  sram_sp_256x64 u_lo (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[63:0])
  );

  sram_sp_256x64 u_hi (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[127:64])
  );

  // HOLDING REGISTER
  assign hold_load = iw_valid && (hold_valid || read_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (forward || idle_drain) begin
      hold_valid <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row <= iw_row;
    hold_data <= iw_data;
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= forward;
    end
  end

  assign rdata = forward_q ? hold_data : sram_rdata;

endmodule
