`timescale 1ns/1ps
module rbm_directed_tb;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] QUOTA = 12'h008;
  localparam logic [11:0] TIMEOUT = 12'h00C;
  localparam logic [11:0] PREFETCH = 12'h010;
  localparam logic [11:0] SPILL_BASE_LO = 12'h014;
  localparam logic [11:0] SPILL_BASE_HI = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] PAGES = 12'h020;
  localparam logic [11:0] DESCS = 12'h024;
  localparam logic [11:0] IN_SEGMENTS = 12'h040;
  localparam logic [11:0] OUT_SEGMENTS = 12'h044;
  localparam logic [11:0] DROP_LATE = 12'h048;
  localparam logic [11:0] DROP_QUOTA = 12'h04C;
  localparam logic [11:0] DROP_WINDOW = 12'h050;
  localparam logic [11:0] TIMEOUTS = 12'h054;
  localparam logic [11:0] LOST = 12'h058;
  localparam logic [11:0] EVICTS = 12'h05C;
  localparam logic [11:0] EVICT_FAILS = 12'h060;
  localparam logic [11:0] PREFETCHES = 12'h064;
  localparam logic [11:0] PREFETCH_FAILS = 12'h068;
  localparam logic [11:0] CANCELS = 12'h06C;
  localparam int COUNTERS = 12;
  localparam int SEQ_MOD = 8192;

  // CLOCKS
  real core_period_ns;
  logic core_clk = 0;
  logic mem_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    high = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(high) core_clk = 1;
      #(core_period_ns - high) core_clk = 0;
    end
  end

  initial begin
    #0.3;
    forever #0.625 mem_clk = ~mem_clk;
  end

  initial begin
    #1.7;
    forever #5 apb_clk = ~apb_clk;
  end

  initial forever #5 scan_clk = ~scan_clk;

  // DUT PORTS
  logic         core_rst_n = 1;
  logic         mem_rst_n = 1;
  logic         apb_rst_n = 1;
  logic         in_valid = 0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [6:0]   in_flow = '0;
  logic [12:0]  in_seq = '0;
  logic         in_start = 0;
  logic         in_end = 0;
  logic [4:0]   in_bytes = 5'd16;
  logic         out_valid;
  logic         out_ready = 1;
  logic [127:0] out_data;
  logic [6:0]   out_flow;
  logic         out_start;
  logic         out_end;
  logic [4:0]   out_bytes;
  logic         out_gap;
  logic [2:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready = 0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 0;
  logic [2:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [2:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 0;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rbm dut (
    .core_clk, .core_rst_n, .mem_clk, .mem_rst_n, .apb_clk, .apb_rst_n,
    .in_valid, .in_ready, .in_data, .in_flow, .in_seq, .in_start, .in_end, .in_bytes,
    .out_valid, .out_ready, .out_data, .out_flow, .out_start, .out_end, .out_bytes, .out_gap,
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready,
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready,
    .axi_bid, .axi_bresp, .axi_bvalid, .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready,
    .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast, .axi_rvalid, .axi_rready,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb, .apb_pprot,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_clk, .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // CHECKING
  int errors;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %0.3f ns: %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  `include "tests/rbm_directed_agents.svh"
  `include "tests/rbm_directed_tests.svh"

  // RUN CONTROL
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    $display("rbm_directed_tb: test %s core period %0.3f ns", test_name, core_period_ns);
    power_up();
    case (test_name)
      "registers": test_registers();
      "spill": test_spill();
      "resets": test_resets();
      "corners": test_corners();
      "duplicates": test_duplicates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0 && agent_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(300_000.0);
    $display("BENCH FAIL %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
    $finish;
  end

endmodule
