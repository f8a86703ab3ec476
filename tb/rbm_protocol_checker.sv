`timescale 1ns/1ps
module rbm_protocol_checker
  import rbm_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         mem_clk,
  input logic         mem_rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,

  input logic         in_valid,
  input logic         in_ready,
  input logic         out_valid,
  input logic         out_ready,
  input logic [127:0] out_data,
  input logic [6:0]   out_flow,
  input logic         out_start,
  input logic         out_end,
  input logic [4:0]   out_bytes,
  input logic         out_gap,

  input logic [39:0]  axi_awaddr,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [127:0] axi_wdata,
  input logic [15:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [7:0]   axi_arid,
  input logic [39:0]  axi_araddr,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic         axi_rvalid,
  input logic         axi_rready,

  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pready
);

  localparam int CORE_INIT_CYCLES = 128;
  localparam int MEM_SYNC_CYCLES = 8;   // a core reset reaches the mem side within this many mem cycles

  // Checks start once every domain has seen its reset for a few edges.
  int core_reset_edges;
  int mem_reset_edges;
  int apb_reset_edges;
  bit core_armed;
  bit mem_armed;
  bit apb_armed;
  int core_since_release;
  int mem_since_release;
  int unsigned init_cycles_seen;
  int unsigned checks;

  initial begin
    core_reset_edges = 0;
    mem_reset_edges = 0;
    apb_reset_edges = 0;
    core_armed = 0;
    mem_armed = 0;
    apb_armed = 0;
    core_since_release = 0;
    mem_since_release = 0;
  end

  // HANDSHAKE OUTPUTS FALL AT ONCE
  always @(negedge core_rst_n) begin
    #0.05;
    if (core_armed && (in_ready || out_valid))
      bench_fail($sformatf("reset: in_ready %0d out_valid %0d still high after core_rst_n asserted", in_ready, out_valid));
  end

  always @(negedge mem_rst_n) begin
    #0.05;
    if (mem_armed && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready))
      bench_fail("reset: an AXI valid or ready still high after mem_rst_n asserted");
  end

  always @(negedge apb_rst_n) begin
    #0.05;
    if (apb_armed && apb_pready)
      bench_fail("reset: apb_pready still high after apb_rst_n asserted");
  end

  // CORE DOMAIN
  logic         out_held;
  logic [127:0] held_data;
  logic [6:0]   held_flow;
  logic         held_start;
  logic         held_end;
  logic [4:0]   held_bytes;
  logic         held_gap;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2)
        core_armed = 1;
      core_since_release = 0;
      if (core_armed && (in_ready || out_valid))
        bench_fail($sformatf("reset: in_ready %0d out_valid %0d during core reset", in_ready, out_valid));
      out_held = 0;
    end else if (core_armed) begin
      core_reset_edges = 0;
      core_since_release++;
      if (in_ready && core_since_release <= CORE_INIT_CYCLES)
        bench_fail($sformatf("ingress: in_ready high %0d cycles after core reset, before initialization", core_since_release));

      // egress holds its offer until the transfer
      if (out_held) begin
        checks++;
        if (!out_valid)
          bench_fail("egress: out_valid fell without a transfer");
        else if (out_data !== held_data || out_flow !== held_flow || out_start !== held_start || out_end !== held_end ||
                 out_bytes !== held_bytes || out_gap !== held_gap)
          bench_fail("egress: outputs changed while out_valid waited for out_ready");
      end
      if (out_valid && out_gap && !out_start)
        bench_fail("egress: out_gap without out_start");
      out_held = out_valid && !out_ready;
      held_data = out_data;
      held_flow = out_flow;
      held_start = out_start;
      held_end = out_end;
      held_bytes = out_bytes;
      held_gap = out_gap;
    end
  end

  // MEM DOMAIN
  logic        aw_held;
  logic [39:0] aw_held_address;
  logic        w_held;
  logic [127:0] w_held_data;
  logic [15:0] w_held_strobe;
  logic        w_held_last;
  logic        ar_held;
  logic [39:0] ar_held_address;
  logic [7:0]  ar_held_id;
  logic        aw_before;
  logic        ar_before;
  int          core_down_mem_cycles;   // mem cycles since core_rst_n fell, while it is low
  int          core_up_mem_cycles;     // mem cycles since core_rst_n rose

  always @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      mem_reset_edges++;
      if (mem_reset_edges >= 2)
        mem_armed = 1;
      mem_since_release = 0;
      if (mem_armed && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready))
        bench_fail("axi: a valid or ready high during mem reset");
      aw_held = 0;
      w_held = 0;
      ar_held = 0;
    end else if (mem_armed) begin
      mem_reset_edges = 0;
      mem_since_release++;

      if (mem_since_release > 3 && !axi_rready)
        bench_fail("axi: rready low with the mem domain out of reset");

      if (aw_held && (!axi_awvalid || axi_awaddr !== aw_held_address))
        bench_fail("axi: write address withdrawn or changed before awready");
      if (w_held && (!axi_wvalid || axi_wdata !== w_held_data || axi_wstrb !== w_held_strobe || axi_wlast !== w_held_last))
        bench_fail("axi: write beat withdrawn or changed before wready");
      if (ar_held && (!axi_arvalid || axi_araddr !== ar_held_address || axi_arid !== ar_held_id))
        bench_fail("axi: read address withdrawn or changed before arready");

      // no new transaction from a core reset until initialization ends
      if (!core_rst_n)
        core_down_mem_cycles++;
      else
        core_down_mem_cycles = 0;
      if (core_rst_n)
        core_up_mem_cycles++;
      else
        core_up_mem_cycles = 0;
      if ((core_down_mem_cycles > MEM_SYNC_CYCLES || (core_rst_n && core_up_mem_cycles < CORE_INIT_CYCLES * 3 / 4 &&
           init_cycles_seen > 0)) && ((axi_awvalid && !aw_before) || (axi_arvalid && !ar_before)))
        bench_fail("axi: new transaction while the core domain is in reset or initializing");

      aw_before = axi_awvalid && !axi_awready;
      ar_before = axi_arvalid && !axi_arready;
      aw_held = axi_awvalid && !axi_awready;
      aw_held_address = axi_awaddr;
      w_held = axi_wvalid && !axi_wready;
      w_held_data = axi_wdata;
      w_held_strobe = axi_wstrb;
      w_held_last = axi_wlast;
      ar_held = axi_arvalid && !axi_arready;
      ar_held_address = axi_araddr;
      ar_held_id = axi_arid;
    end
  end

  always @(posedge core_rst_n)
    init_cycles_seen++;

  // APB DOMAIN
  int core_down_apb_cycles;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2)
        apb_armed = 1;
      if (apb_armed && apb_pready)
        bench_fail("apb: pready high during apb reset");
    end else begin
      apb_reset_edges = 0;
    end
    if (!core_rst_n)
      core_down_apb_cycles++;
    else
      core_down_apb_cycles = 0;
    if (apb_armed && apb_psel && apb_penable && apb_pready && core_down_apb_cycles > 3)
      bench_fail("apb: access completed while the core domain is in reset");
  end

endmodule
