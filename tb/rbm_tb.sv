`timescale 1ns/1ps
module rbm_tb;
  import rbm_pkg::*;
  import rbm_tb_pkg::*;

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
  localparam longint BASE = 40'hA5_C3B8_0000;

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

  // RESETS
  // Each starts high and falls just after time 0, so every synchronizer sees an asserting edge.
  logic core_rst_n = 1;
  logic mem_rst_n = 1;
  logic apb_rst_n = 1;

  // DUT PORTS
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [6:0]   in_flow;
  logic [12:0]  in_seq;
  logic         in_start;
  logic         in_end;
  logic [4:0]   in_bytes;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [6:0]   out_flow;
  logic         out_start;
  logic         out_end;
  logic [4:0]   out_bytes;
  logic         out_gap;
  logic [7:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // SLICE INPUTS
  // A directed run drives the slice from the directed sections' own agents, and the main agents then stay
  // in reset.
  bit directed_run;
  logic           directed_core_rst_n;
  logic           directed_mem_rst_n;
  logic           directed_apb_rst_n;
  logic           directed_in_valid;
  logic [127:0]   directed_in_data;
  logic [6:0]     directed_in_flow;
  logic [12:0]    directed_in_seq;
  logic           directed_in_start;
  logic           directed_in_end;
  logic [4:0]     directed_in_bytes;
  logic           directed_out_ready;
  logic           directed_axi_awready;
  logic           directed_axi_wready;
  logic [7:0]     directed_axi_bid;
  logic [1:0]     directed_axi_bresp;
  logic           directed_axi_bvalid;
  logic           directed_axi_arready;
  logic [7:0]     directed_axi_rid;
  logic [127:0]   directed_axi_rdata;
  logic [1:0]     directed_axi_rresp;
  logic           directed_axi_rlast;
  logic           directed_axi_rvalid;
  logic [11:0]    directed_apb_paddr;
  logic           directed_apb_psel;
  logic           directed_apb_penable;
  logic           directed_apb_pwrite;
  logic [31:0]    directed_apb_pwdata;
  logic [3:0]     directed_apb_pstrb;
  logic [2:0]     directed_apb_pprot;
  logic           slice_core_rst_n;
  logic           slice_mem_rst_n;
  logic           slice_apb_rst_n;
  logic           slice_in_valid;
  logic [127:0]   slice_in_data;
  logic [6:0]     slice_in_flow;
  logic [12:0]    slice_in_seq;
  logic           slice_in_start;
  logic           slice_in_end;
  logic [4:0]     slice_in_bytes;
  logic           slice_out_ready;
  logic           slice_axi_awready;
  logic           slice_axi_wready;
  logic [7:0]     slice_axi_bid;
  logic [1:0]     slice_axi_bresp;
  logic           slice_axi_bvalid;
  logic           slice_axi_arready;
  logic [7:0]     slice_axi_rid;
  logic [127:0]   slice_axi_rdata;
  logic [1:0]     slice_axi_rresp;
  logic           slice_axi_rlast;
  logic           slice_axi_rvalid;
  logic [11:0]    slice_apb_paddr;
  logic           slice_apb_psel;
  logic           slice_apb_penable;
  logic           slice_apb_pwrite;
  logic [31:0]    slice_apb_pwdata;
  logic [3:0]     slice_apb_pstrb;
  logic [2:0]     slice_apb_pprot;

  assign slice_core_rst_n = directed_run ? directed_core_rst_n : core_rst_n;
  assign slice_mem_rst_n = directed_run ? directed_mem_rst_n : mem_rst_n;
  assign slice_apb_rst_n = directed_run ? directed_apb_rst_n : apb_rst_n;
  assign slice_in_valid = directed_run ? directed_in_valid : in_valid;
  assign slice_in_data = directed_run ? directed_in_data : in_data;
  assign slice_in_flow = directed_run ? directed_in_flow : in_flow;
  assign slice_in_seq = directed_run ? directed_in_seq : in_seq;
  assign slice_in_start = directed_run ? directed_in_start : in_start;
  assign slice_in_end = directed_run ? directed_in_end : in_end;
  assign slice_in_bytes = directed_run ? directed_in_bytes : in_bytes;
  assign slice_out_ready = directed_run ? directed_out_ready : out_ready;
  assign slice_axi_awready = directed_run ? directed_axi_awready : axi_awready;
  assign slice_axi_wready = directed_run ? directed_axi_wready : axi_wready;
  assign slice_axi_bid = directed_run ? directed_axi_bid : axi_bid;
  assign slice_axi_bresp = directed_run ? directed_axi_bresp : axi_bresp;
  assign slice_axi_bvalid = directed_run ? directed_axi_bvalid : axi_bvalid;
  assign slice_axi_arready = directed_run ? directed_axi_arready : axi_arready;
  assign slice_axi_rid = directed_run ? directed_axi_rid : axi_rid;
  assign slice_axi_rdata = directed_run ? directed_axi_rdata : axi_rdata;
  assign slice_axi_rresp = directed_run ? directed_axi_rresp : axi_rresp;
  assign slice_axi_rlast = directed_run ? directed_axi_rlast : axi_rlast;
  assign slice_axi_rvalid = directed_run ? directed_axi_rvalid : axi_rvalid;
  assign slice_apb_paddr = directed_run ? directed_apb_paddr : apb_paddr;
  assign slice_apb_psel = directed_run ? directed_apb_psel : apb_psel;
  assign slice_apb_penable = directed_run ? directed_apb_penable : apb_penable;
  assign slice_apb_pwrite = directed_run ? directed_apb_pwrite : apb_pwrite;
  assign slice_apb_pwdata = directed_run ? directed_apb_pwdata : apb_pwdata;
  assign slice_apb_pstrb = directed_run ? directed_apb_pstrb : apb_pstrb;
  assign slice_apb_pprot = directed_run ? directed_apb_pprot : apb_pprot;

  // The ID nets are eight bits wide, so the bench follows any PREFETCH_READS.
  rbm dut (
    .core_clk, .core_rst_n(slice_core_rst_n), .mem_clk, .mem_rst_n(slice_mem_rst_n), .apb_clk, .apb_rst_n(slice_apb_rst_n),
    .in_valid(slice_in_valid), .in_ready, .in_data(slice_in_data), .in_flow(slice_in_flow), .in_seq(slice_in_seq), .in_start(slice_in_start), .in_end(slice_in_end), .in_bytes(slice_in_bytes),
    .out_valid, .out_ready(slice_out_ready), .out_data, .out_flow, .out_start, .out_end, .out_bytes, .out_gap,
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready(slice_axi_awready),
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready(slice_axi_wready),
    .axi_bid(slice_axi_bid), .axi_bresp(slice_axi_bresp), .axi_bvalid(slice_axi_bvalid), .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready(slice_axi_arready),
    .axi_rid(slice_axi_rid), .axi_rdata(slice_axi_rdata), .axi_rresp(slice_axi_rresp), .axi_rlast(slice_axi_rlast), .axi_rvalid(slice_axi_rvalid), .axi_rready,
    .apb_paddr(slice_apb_paddr), .apb_psel(slice_apb_psel), .apb_penable(slice_apb_penable), .apb_pwrite(slice_apb_pwrite), .apb_pwdata(slice_apb_pwdata), .apb_pstrb(slice_apb_pstrb), .apb_pprot(slice_apb_pprot),
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_clk, .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // BENCH
  rbm_ingress_driver ingress (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid, .in_ready, .in_data, .in_flow, .in_seq, .in_start, .in_end, .in_bytes
  );

  rbm_egress_sink egress (.clk(core_clk), .out_ready);

  rbm_scoreboard scoreboard (
    .clk(core_clk), .rst_n(core_rst_n),
    .in_valid, .in_ready, .in_data, .in_flow, .in_seq, .in_start, .in_end, .in_bytes,
    .out_valid, .out_ready, .out_data, .out_flow, .out_start, .out_end, .out_bytes, .out_gap
  );

  rbm_axi_memory axi (
    .clk(mem_clk), .rst_n(mem_rst_n), .core_rst_n,
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready,
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready,
    .axi_bid, .axi_bresp, .axi_bvalid, .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready,
    .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast, .axi_rvalid, .axi_rready
  );

  rbm_apb_driver apb (
    .clk(apb_clk), .rst_n(apb_rst_n),
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb, .apb_pprot,
    .apb_prdata, .apb_pready, .apb_pslverr
  );

  rbm_directed directed (
    .core_clk, .mem_clk, .apb_clk, .active(directed_run),
    .core_rst_n(directed_core_rst_n), .mem_rst_n(directed_mem_rst_n), .apb_rst_n(directed_apb_rst_n),
    .in_valid(directed_in_valid), .in_ready, .in_data(directed_in_data), .in_flow(directed_in_flow), .in_seq(directed_in_seq),
    .in_start(directed_in_start), .in_end(directed_in_end), .in_bytes(directed_in_bytes),
    .out_valid, .out_ready(directed_out_ready), .out_data, .out_flow, .out_start, .out_end, .out_bytes, .out_gap,
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready(directed_axi_awready),
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready(directed_axi_wready),
    .axi_bid(directed_axi_bid), .axi_bresp(directed_axi_bresp), .axi_bvalid(directed_axi_bvalid), .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready(directed_axi_arready),
    .axi_rid(directed_axi_rid), .axi_rdata(directed_axi_rdata), .axi_rresp(directed_axi_rresp), .axi_rlast(directed_axi_rlast),
    .axi_rvalid(directed_axi_rvalid), .axi_rready,
    .apb_paddr(directed_apb_paddr), .apb_psel(directed_apb_psel), .apb_penable(directed_apb_penable),
    .apb_pwrite(directed_apb_pwrite), .apb_pwdata(directed_apb_pwdata), .apb_pstrb(directed_apb_pstrb),
    .apb_pprot(directed_apb_pprot), .apb_prdata, .apb_pready, .apb_pslverr
  );

  rbm_protocol_checker protocol (
    .core_clk, .core_rst_n(slice_core_rst_n), .mem_clk, .mem_rst_n(slice_mem_rst_n), .apb_clk, .apb_rst_n(slice_apb_rst_n),
    .in_valid(slice_in_valid), .in_ready, .out_valid, .out_ready(slice_out_ready), .out_data, .out_flow, .out_start, .out_end, .out_bytes, .out_gap,
    .axi_awaddr, .axi_awvalid, .axi_awready(slice_axi_awready), .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready(slice_axi_wready),
    .axi_bvalid(slice_axi_bvalid), .axi_bready, .axi_arid, .axi_araddr, .axi_arvalid, .axi_arready(slice_axi_arready), .axi_rvalid(slice_axi_rvalid), .axi_rready,
    .apb_psel(slice_apb_psel), .apb_penable(slice_apb_penable), .apb_pready
  );

  // RUN CONTROL
  string test_name;
  int seed;
  int unsigned min_segments;
  int unsigned stimulus_id;
  int tx_next[FLOWS];           // next in-order sequence that the stimulus means to send
  bit background;               // forked stimulus runs while set
  rbm_random draws;
  rbm_random background_draws;  // the forked stream's own, so its values do not depend on thread order

  // A directed run holds the main agents in reset and runs the named sections, each from a power-up.
  task automatic run_directed();
    string sections;
    if (!$value$plusargs("sections=%s", sections))
      sections = "registers,spill,resets,corners,duplicates,starts,releases,mix,discard_reset,prefetch_reset,page_chains,head_reads,bank_slots";
    core_rst_n = 0;
    mem_rst_n = 0;
    apb_rst_n = 0;
    directed_run = 1;
    directed.run(sections);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", bench_errors);
    $finish;
  endtask

  `include "rbm_tb_tasks.svh"
  `include "rbm_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = bench_seed();
    draws = new(STREAM_TEST);
    background_draws = new(STREAM_BACKGROUND);
    min_segments = 100;
    foreach (tx_next[f])
      tx_next[f] = draws.range(SEQ_MOD - 1);
    $display("rbm_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    if (test_name == "directed")
      run_directed();
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reorder": test_reorder();
      "timeout": test_timeout();
      "spill": test_spill();
      "spill_errors": test_spill_errors();
      "line_rate": test_line_rate();
      "reset_core": test_reset_core();
      "reset_mem": test_reset_mem();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    realtime limit_ns;
    if (!$value$plusargs("watchdog_us=%f", limit_ns))
      limit_ns = $test$plusargs("test=directed") ? 1200.0 : 400.0;
    #(limit_ns * 1000.0);
    $display("BENCH FAIL %0.3f ns: watchdog, test %s did not finish (source backlog %0d, %0d segments pending, in_valid %0d in_ready %0d out_valid %0d out_ready %0d, %0d AXI transactions held)",
             $realtime, test_name, ingress.backlog(), scoreboard.model.pending_total(), in_valid, in_ready, out_valid, out_ready,
             axi.outstanding());
    $display("  axi: %0d write addresses waiting for data, %0d beats, %0d responses, %0d reads; %0d write bursts and %0d read bursts so far",
             axi.write_addresses.size(), axi.beat_data.size(), axi.responses.size(), axi.reads.size(), axi.write_bursts,
             axi.read_bursts);
    $display("  apb: busy %0d, %0d accesses, psel %0d penable %0d pready %0d, address %03h; resets core %0d mem %0d apb %0d",
             apb.busy, apb.accesses, apb_psel, apb_penable, apb_pready, apb_paddr, core_rst_n, mem_rst_n, apb_rst_n);
    $finish;
  end

endmodule
