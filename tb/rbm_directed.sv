`timescale 1ns/1ps
module rbm_directed (
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         apb_clk,
  input  logic         active,
  output logic         core_rst_n = 1,
  output logic         mem_rst_n = 1,
  output logic         apb_rst_n = 1,
  output logic         in_valid = 0,
  input  logic         in_ready,
  output logic [127:0] in_data = '0,
  output logic [6:0]   in_flow = '0,
  output logic [12:0]  in_seq = '0,
  output logic         in_start = 0,
  output logic         in_end = 0,
  output logic [4:0]   in_bytes = 5'd16,
  input  logic         out_valid,
  output logic         out_ready = 1,
  input  logic [127:0] out_data,
  input  logic [6:0]   out_flow,
  input  logic         out_start,
  input  logic         out_end,
  input  logic [4:0]   out_bytes,
  input  logic         out_gap,
  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready = 0,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready = 0,
  output logic [7:0]   axi_bid = '0,
  output logic [1:0]   axi_bresp = '0,
  output logic         axi_bvalid = 0,
  input  logic         axi_bready,
  input  logic [7:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready = 0,
  output logic [7:0]   axi_rid = '0,
  output logic [127:0] axi_rdata = '0,
  output logic [1:0]   axi_rresp = '0,
  output logic         axi_rlast = 0,
  output logic         axi_rvalid = 0,
  input  logic         axi_rready,
  output logic [11:0]  apb_paddr = '0,
  output logic         apb_psel = 0,
  output logic         apb_penable = 0,
  output logic         apb_pwrite = 0,
  output logic [31:0]  apb_pwdata = '0,
  output logic [3:0]   apb_pstrb = '0,
  output logic [2:0]   apb_pprot = '0,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);
  import rbm_tb_pkg::*;

  // The test thread, a forked egress pattern and the AXI memory each draw from a generator of their own.
  rbm_random draw = new(STREAM_DIRECTED);
  rbm_random egress_draw = new(STREAM_DIRECTED_EGRESS);
  rbm_random axi_draw = new(STREAM_DIRECTED_AXI);
  
  `include "rbm_registers.svh"

  // CHECKING
  string section;

  function automatic void fail(string message);
    bench_fail($sformatf("%s: %s", section, message));
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  `include "rbm_directed_agents.svh"
  `include "rbm_directed_tests.svh"
  `include "rbm_directed_starts.svh"
  `include "rbm_directed_spill_resets.svh"
  `include "rbm_directed_page_chains.svh"
  `include "rbm_directed_head_reads.svh"
  `include "rbm_directed_bank_slots.svh"
  `include "rbm_directed_prefetch_duplicate.svh"

  // SECTIONS
  // Each section starts from a power-up of all three domains.
  task automatic run(string sections);
    string names [$];
    int first = 0;
    for (int i = 0; i <= sections.len(); i++)
      if (i == sections.len() || sections[i] == ",") begin
        names.push_back(sections.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[i]) begin
      section = names[i];
      $display("rbm_directed: section %s at %0.3f ns", section, $realtime);
      power_up();
      case (section)
        "registers": test_registers();
        "spill": test_spill();
        "resets": test_resets();
        "corners": test_corners();
        "duplicates": test_duplicates();
        "starts": test_starts();
        "releases": test_releases();
        "mix": test_mix();
        "discard_reset": test_discard_reset();
        "prefetch_reset": test_prefetch_reset();
        "page_chains": test_page_chains();
        "head_reads": test_head_reads();
        "bank_slots": test_bank_slots();
        "prefetch_duplicate": test_prefetch_duplicate();
        "lost_duplicate": test_lost_duplicate();
        "chain_duplicates": test_chain_duplicates();
        "failed_duplicate": test_failed_duplicate(0);
        "cancelled_duplicate": test_failed_duplicate(1);
        "unhold_load": test_unhold_load();
        default: fail("unknown section");
      endcase
    end
  endtask

endmodule
