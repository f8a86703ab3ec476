`timescale 1ns/1ps
module rbm_egress_sink
  import rbm_tb_pkg::*;
(
  input  logic clk,
  output logic out_ready
);

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int BURSTS = 2;
  localparam int STOPPED = 3;

  int mode;
  int ready_percent;            // RANDOM: chance of out_ready in a cycle
  int burst_on;                 // BURSTS: longest run high
  int burst_off;                // BURSTS: longest run low
  int remaining;
  rbm_random draws;

  initial begin
    out_ready = 0;
    mode = ALWAYS;
    ready_percent = 70;
    burst_on = 40;
    burst_off = 40;
    remaining = 0;
    draws = new(STREAM_EGRESS);
  end

  function automatic void set_mode(int new_mode, int percent = 70);
    mode = new_mode;
    ready_percent = percent;
    remaining = 0;
  endfunction

  always @(posedge clk) begin
    case (mode)
      ALWAYS: out_ready <= 1;
      RANDOM: out_ready <= (draws.range(99) < ready_percent);
      BURSTS: begin
        if (remaining == 0) begin
          out_ready <= !out_ready;
          remaining = out_ready ? draws.range(burst_off, 1) : draws.range(burst_on, 1);
        end else begin
          remaining--;
        end
      end
      default: out_ready <= 0;
    endcase
  end

endmodule
