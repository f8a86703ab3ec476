`timescale 1ns/1ps
module rbm_apb_driver
  import rbm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 4000;     // apb cycles, covers a core reset and its initialization

  bit busy;
  int unsigned accesses;
  int longest_wait;
  rbm_random draws;

  initial begin
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    busy = 0;
    draws = new(STREAM_APB);
  end

  // One access. An apb reset abandons it (abandoned = 1); waiting past the limit fails.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                        output logic [31:0] rdata, output bit error, output bit abandoned);
    int waited = 0;
    while (busy)
      @(posedge clk);
    busy = 1;
    abandoned = 0;
    rdata = '0;
    error = 0;

    // setup phase
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'(draws.next());
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(draws.next());
    apb_psel = 1;
    apb_penable = 0;
    @(posedge clk);
    #1;

    // access phase
    apb_penable = 1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        abandoned = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited == WAIT_LIMIT) begin
        bench_fail($sformatf("apb: access to %03h got no pready in %0d cycles", address, WAIT_LIMIT));
        abandoned = 1;
        break;
      end
    end
    if (waited > longest_wait)
      longest_wait = waited;
    accesses++;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit abandoned;
    @(posedge clk);
    #1;
    access(0, address, '0, 4'h0, rdata, error, abandoned);
    if (abandoned)
      bench_fail($sformatf("apb: read of %03h abandoned", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe, output bit error);
    logic [31:0] unused;
    bit abandoned;
    @(posedge clk);
    #1;
    access(1, address, wdata, strobe, unused, error, abandoned);
    if (abandoned)
      bench_fail($sformatf("apb: write of %03h abandoned", address));
  endtask

endmodule
