// RBM slice: upstream bonded-segment reassembly buffer.
module rbm #(
  parameter int PREFETCH_READS = 16,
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

endmodule
