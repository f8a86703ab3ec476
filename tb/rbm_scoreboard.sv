`timescale 1ns/1ps
module rbm_scoreboard
  import rbm_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic         in_ready,
  input logic [127:0] in_data,
  input logic [6:0]   in_flow,
  input logic [12:0]  in_seq,
  input logic         in_start,
  input logic         in_end,
  input logic [4:0]   in_bytes,
  input logic         out_valid,
  input logic         out_ready,
  input logic [127:0] out_data,
  input logic [6:0]   out_flow,
  input logic         out_start,
  input logic         out_end,
  input logic [4:0]   out_bytes,
  input logic         out_gap
);

  rbm_ref_model model;
  rbm_segment arriving;
  longint cycle;
  bit in_reset;

  // TRAFFIC COUNTS
  longint in_lines;
  longint in_byte_count;
  longint in_stalls;            // in_valid high, in_ready low
  longint out_lines;
  longint out_byte_count;
  longint out_idle;             // out_ready high, out_valid low
  longint last_activity;
  longint last_out_cycle;
  bit mark_out;                 // record the next egress transfer
  longint marked_out_cycle;

  initial begin
    model = new();
    reference = model;
    cycle = 0;
    in_reset = 0;
  end

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;

    if (!rst_n) begin
      if (!in_reset)
        model.core_reset();
      in_reset = 1;
      arriving = null;
    end else begin
      in_reset = 0;
    end

    // INGRESS
    if (in_valid && in_ready && rst_n) begin
      in_lines++;
      in_byte_count += in_bytes;
      last_activity = cycle;
      if (in_start)
        arriving = model.first_line(int'(in_flow), int'(in_seq), cycle);
      if (arriving == null)
        bench_fail("ingress: line without a segment start (bench error)");
      else
        model.ingress_bytes(arriving, in_data, int'(in_bytes), in_end);
      if (in_end)
        arriving = null;
    end
    if (in_valid && !in_ready && rst_n)
      in_stalls++;

    // EGRESS
    if (out_valid && out_ready && rst_n) begin
      out_lines++;
      out_byte_count += out_bytes;
      last_activity = cycle;
      last_out_cycle = cycle;
      if (mark_out)
        marked_out_cycle = cycle;
      mark_out = 0;
      model.egress_line(out_data, int'(out_flow), out_start, out_end, int'(out_bytes), out_gap);
    end
    if (!out_valid && out_ready && rst_n) begin
      out_idle++;
      model.egress_idle = cycle;
    end

    if (cycle % 8 == 0 && rst_n)
      model.tick();
  end

endmodule
