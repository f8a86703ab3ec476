// Ports of the slice and its netlist instance, shared by the netlist testbenches.
  localparam int ID_WIDTH = 3;

  // PORTS
  logic                core_clk;
  logic                mem_clk;
  logic                apb_clk;
  logic                scan_clk;
  logic                core_rst_n;
  logic                mem_rst_n;
  logic                apb_rst_n;
  logic                scan_mode;
  logic                scan_en;
  logic [7:0]          scan_in;
  wire  [7:0]          scan_out;

  logic                in_valid;
  logic [127:0]        in_data;
  logic [6:0]          in_flow;
  logic [12:0]         in_seq;
  logic                in_start;
  logic                in_end;
  logic [4:0]          in_bytes;
  wire                 in_ready;

  logic                out_ready;
  wire                 out_valid;
  wire  [127:0]        out_data;
  wire  [6:0]          out_flow;
  wire                 out_start;
  wire                 out_end;
  wire  [4:0]          out_bytes;
  wire                 out_gap;

  wire  [ID_WIDTH-1:0] axi_awid;
  wire  [39:0]         axi_awaddr;
  wire  [7:0]          axi_awlen;
  wire  [2:0]          axi_awsize;
  wire  [1:0]          axi_awburst;
  wire                 axi_awvalid;
  logic                axi_awready;
  wire  [127:0]        axi_wdata;
  wire  [15:0]         axi_wstrb;
  wire                 axi_wlast;
  wire                 axi_wvalid;
  logic                axi_wready;
  logic [ID_WIDTH-1:0] axi_bid;
  logic [1:0]          axi_bresp;
  logic                axi_bvalid;
  wire                 axi_bready;
  wire  [ID_WIDTH-1:0] axi_arid;
  wire  [39:0]         axi_araddr;
  wire  [7:0]          axi_arlen;
  wire  [2:0]          axi_arsize;
  wire  [1:0]          axi_arburst;
  wire                 axi_arvalid;
  logic                axi_arready;
  logic [ID_WIDTH-1:0] axi_rid;
  logic [127:0]        axi_rdata;
  logic [1:0]          axi_rresp;
  logic                axi_rlast;
  logic                axi_rvalid;
  wire                 axi_rready;

  logic [11:0]         apb_paddr;
  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [31:0]         apb_pwdata;
  logic [3:0]          apb_pstrb;
  logic [2:0]          apb_pprot;
  wire  [31:0]         apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;

  rbm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .mem_clk     (mem_clk),
    .mem_rst_n   (mem_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_flow     (in_flow),
    .in_seq      (in_seq),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_bytes    (in_bytes),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_flow    (out_flow),
    .out_start   (out_start),
    .out_end     (out_end),
    .out_bytes   (out_bytes),
    .out_gap     (out_gap),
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
    .axi_rready  (axi_rready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
