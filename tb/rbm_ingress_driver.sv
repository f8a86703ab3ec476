`timescale 1ns/1ps
module rbm_ingress_driver
  import rbm_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic [6:0]   in_flow,
  output logic [12:0]  in_seq,
  output logic         in_start,
  output logic         in_end,
  output logic [4:0]   in_bytes
);

  rbm_segment queue[$];
  rbm_segment current;
  bit active;                   // current holds a segment; kept apart from null tests, which the simulator mishandles in compound conditions
  int line;
  int bubble_percent;           // chance of no offer in a cycle between transfers
  bit paused;
  int unsigned lines_sent;
  int unsigned segments_sent;
  int unsigned segments_cut;    // cut by a core reset
  rbm_random draws;

  initial begin
    in_valid = 0;
    in_data = '0;
    in_flow = '0;
    in_seq = '0;
    in_start = 0;
    in_end = 0;
    in_bytes = 5'd16;
    bubble_percent = 0;
    paused = 0;
    active = 0;
    draws = new(STREAM_INGRESS);
  end

  function automatic void send(rbm_segment seg);
    queue.push_back(seg);
  endfunction

  // Identity of the oldest segment not yet fully taken, or -1 when there is none.
  function automatic longint oldest_id();
    if (active)
      return current.id;
    if (queue.size() > 0)
      return queue[0].id;
    return -1;
  endfunction

  function automatic int backlog();
    return queue.size() + (active ? 1 : 0);
  endfunction

  function automatic logic [127:0] line_data(rbm_segment seg, int index);
    logic [127:0] data;
    for (int b = 0; b < 16; b++) begin
      int position = index * 16 + b;
      data[8 * b +: 8] = (position < seg.data.size()) ? seg.data[position] : 8'(draws.next());
    end
    return data;
  endfunction

  always @(posedge clk) begin
    bit holding;

    // transfer at this edge
    if (in_valid && in_ready && active) begin
      lines_sent++;
      line++;
      if (line == current.lines()) begin
        segments_sent++;
        active = 0;
      end
    end

    // A core reset loses the segment in flight, so the source starts afresh.
    if (!rst_n && active && line > 0) begin
      segments_cut++;
      active = 0;
    end

    holding = in_valid && !in_ready && rst_n && active;
    if (!holding) begin
      if (!active && queue.size() > 0 && !paused) begin
        current = queue.pop_front();
        active = 1;
        line = 0;
      end
      if (active && (line > 0 || !paused) && (draws.range(99) >= bubble_percent)) begin
        automatic int last = current.lines() - 1;
        automatic logic [127:0] data = line_data(current, line);
        automatic logic [6:0] flow = current.flow[6:0];
        automatic logic [12:0] seq = current.seq[12:0];
        automatic logic [4:0] count = (line == last) ? 5'(current.length - 16 * last) : 5'd16;
        in_valid <= 1;
        in_data <= data;
        in_flow <= flow;
        in_seq <= seq;
        in_start <= (line == 0);
        in_end <= (line == last);
        in_bytes <= count;
      end else begin
        in_valid <= 0;
        in_start <= 0;
        in_end <= 0;
      end
    end
  end

endmodule
