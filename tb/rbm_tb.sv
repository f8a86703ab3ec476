`timescale 1ns/1ps
module rbm_tb;
  import rbm_pkg::*;
  import rbm_tb_pkg::*;

  `include "rbm_registers.svh"

  localparam longint BASE = 40'hA5_C3B8_0000;   // spill region of the main runs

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
  typedef struct packed {
    logic         core_rst_n;
    logic         mem_rst_n;
    logic         apb_rst_n;
    logic         in_valid;
    logic [127:0] in_data;
    logic [6:0]   in_flow;
    logic [12:0]  in_seq;
    logic         in_start;
    logic         in_end;
    logic [4:0]   in_bytes;
    logic         out_ready;
    logic         axi_awready;
    logic         axi_wready;
    logic [7:0]   axi_bid;
    logic [1:0]   axi_bresp;
    logic         axi_bvalid;
    logic         axi_arready;
    logic [7:0]   axi_rid;
    logic [127:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         axi_rvalid;
    logic [11:0]  apb_paddr;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [31:0]  apb_pwdata;
    logic [3:0]   apb_pstrb;
    logic [2:0]   apb_pprot;
  } slice_inputs_t;

  bit directed_run;
  slice_inputs_t main_inputs;
  wire slice_inputs_t directed_inputs;
  slice_inputs_t slice;

  assign main_inputs = '{core_rst_n, mem_rst_n, apb_rst_n, in_valid, in_data, in_flow, in_seq, in_start, in_end, in_bytes, out_ready,
                         axi_awready, axi_wready, axi_bid, axi_bresp, axi_bvalid, axi_arready, axi_rid, axi_rdata, axi_rresp, axi_rlast,
                         axi_rvalid, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_pstrb, apb_pprot};
  assign slice = directed_run ? directed_inputs : main_inputs;

  // The ID nets are eight bits wide, so the bench follows any PREFETCH_READS.
  rbm dut (
    .core_clk, .core_rst_n(slice.core_rst_n), .mem_clk, .mem_rst_n(slice.mem_rst_n), .apb_clk, .apb_rst_n(slice.apb_rst_n),
    .in_valid(slice.in_valid), .in_ready, .in_data(slice.in_data), .in_flow(slice.in_flow), .in_seq(slice.in_seq), .in_start(slice.in_start), .in_end(slice.in_end), .in_bytes(slice.in_bytes),
    .out_valid, .out_ready(slice.out_ready), .out_data, .out_flow, .out_start, .out_end, .out_bytes, .out_gap,
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready(slice.axi_awready),
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready(slice.axi_wready),
    .axi_bid(slice.axi_bid), .axi_bresp(slice.axi_bresp), .axi_bvalid(slice.axi_bvalid), .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready(slice.axi_arready),
    .axi_rid(slice.axi_rid), .axi_rdata(slice.axi_rdata), .axi_rresp(slice.axi_rresp), .axi_rlast(slice.axi_rlast), .axi_rvalid(slice.axi_rvalid), .axi_rready,
    .apb_paddr(slice.apb_paddr), .apb_psel(slice.apb_psel), .apb_penable(slice.apb_penable), .apb_pwrite(slice.apb_pwrite), .apb_pwdata(slice.apb_pwdata), .apb_pstrb(slice.apb_pstrb), .apb_pprot(slice.apb_pprot),
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_clk, .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // BENCH
  // Every agent port that is not named here meets the net of its own name.
  rbm_ingress_driver ingress (.clk(core_clk), .rst_n(core_rst_n), .*);

  rbm_egress_sink egress (.clk(core_clk), .out_ready);

  rbm_scoreboard scoreboard (.clk(core_clk), .rst_n(core_rst_n), .*);

  rbm_axi_memory axi (.clk(mem_clk), .rst_n(mem_rst_n), .*);

  rbm_apb_driver apb (.clk(apb_clk), .rst_n(apb_rst_n), .*);

  rbm_directed directed (
    .active(directed_run),
    .core_rst_n(directed_inputs.core_rst_n), .mem_rst_n(directed_inputs.mem_rst_n), .apb_rst_n(directed_inputs.apb_rst_n),
    .in_valid(directed_inputs.in_valid), .in_data(directed_inputs.in_data), .in_flow(directed_inputs.in_flow),
    .in_seq(directed_inputs.in_seq), .in_start(directed_inputs.in_start), .in_end(directed_inputs.in_end),
    .in_bytes(directed_inputs.in_bytes), .out_ready(directed_inputs.out_ready),
    .axi_awready(directed_inputs.axi_awready), .axi_wready(directed_inputs.axi_wready), .axi_bid(directed_inputs.axi_bid),
    .axi_bresp(directed_inputs.axi_bresp), .axi_bvalid(directed_inputs.axi_bvalid), .axi_arready(directed_inputs.axi_arready),
    .axi_rid(directed_inputs.axi_rid), .axi_rdata(directed_inputs.axi_rdata), .axi_rresp(directed_inputs.axi_rresp),
    .axi_rlast(directed_inputs.axi_rlast), .axi_rvalid(directed_inputs.axi_rvalid),
    .apb_paddr(directed_inputs.apb_paddr), .apb_psel(directed_inputs.apb_psel), .apb_penable(directed_inputs.apb_penable),
    .apb_pwrite(directed_inputs.apb_pwrite), .apb_pwdata(directed_inputs.apb_pwdata), .apb_pstrb(directed_inputs.apb_pstrb),
    .apb_pprot(directed_inputs.apb_pprot),
    .*
  );

  rbm_protocol_checker protocol (
    .core_clk, .core_rst_n(slice.core_rst_n), .mem_clk, .mem_rst_n(slice.mem_rst_n), .apb_clk, .apb_rst_n(slice.apb_rst_n),
    .in_valid(slice.in_valid), .in_ready, .out_valid, .out_ready(slice.out_ready), .out_data, .out_flow, .out_start, .out_end, .out_bytes, .out_gap,
    .axi_awaddr, .axi_awvalid, .axi_awready(slice.axi_awready), .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready(slice.axi_wready),
    .axi_bvalid(slice.axi_bvalid), .axi_bready, .axi_arid, .axi_araddr, .axi_arvalid, .axi_arready(slice.axi_arready), .axi_rvalid(slice.axi_rvalid), .axi_rready,
    .apb_psel(slice.apb_psel), .apb_penable(slice.apb_penable), .apb_pready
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
      sections = "registers,spill,resets,corners,duplicates,starts,releases,mix,discard_reset,prefetch_reset,page_chains,head_reads,bank_slots,prefetch_duplicate,lost_duplicate,chain_duplicates,failed_duplicate,cancelled_duplicate,unhold_load";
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
