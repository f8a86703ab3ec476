// Egress byte aligner: joins the segments of a run into full lines.
module stitcher (
  input  logic         clk,
  input  logic         rst_n,

  // LINES FROM EGRESS
  input  logic         sv_valid,
  output logic         sv_ready,
  input  logic [127:0] sv_data,
  input  logic [4:0]   sv_bytes,
  input  logic [6:0]   sv_flow,
  input  logic         sv_seg_end,
  input  logic         sv_run_start,
  input  logic         sv_run_end,
  input  logic         sv_gap,

  // EGRESS PORT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [6:0]   out_flow,
  output logic         out_start,
  output logic         out_end,
  output logic [4:0]   out_bytes,
  output logic         out_gap
);

  typedef struct packed {
    logic [127:0] data;
    logic [6:0]   flow;
    logic         start;
    logic         last;
    logic [4:0]   bytes;
    logic         gap;
  } line_t;

  // Residual bytes of the run, in the low bytes
  logic [127:0] residual;
  logic [3:0]   residual_count;
  logic         start_pending;
  logic         gap_pending;
  logic [6:0]   run_flow;
  logic         flush;

  // Two-entry output buffer, entry 0 drives the port
  line_t        entry [2];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         occupied;     // count_next != 0, kept in its own flop for out_valid

  logic         take;
  logic [4:0]   line_bytes;
  logic [5:0]   total;
  logic [127:0] rotated;
  logic [127:0] merged;
  logic         first_line;
  logic         first_gap;
  logic         emit;
  logic         emit_last;
  logic         overflow;
  logic         push;
  logic         pop;
  line_t        new_line;

  // INPUT
  assign sv_ready = rst_n && !flush && (count != 2'd2);
  assign take = sv_valid && sv_ready;

  // Lines inside a segment are full by definition
  assign line_bytes = sv_seg_end ? sv_bytes : 5'd16;
  assign total = {2'b00, residual_count} + {1'b0, line_bytes};

  // BYTE ROTATION
  // One rotator serves both results: the bytes at or above residual_count
  // complete the output line, the bytes below it are the new residual.
  always_comb begin
    rotated = sv_data;
    for (int level = 0; level < 4; level++) begin
      if (residual_count[level]) begin
        rotated = (rotated << (8 * (1 << level))) | (rotated >> (128 - 8 * (1 << level)));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged[8*i +: 8] = (i < residual_count) ? residual[8*i +: 8] : rotated[8*i +: 8];
    end
  end

  // LINE DECISION
  assign first_line = sv_run_start || start_pending;
  assign first_gap = sv_run_start ? sv_gap : gap_pending;
  assign overflow = sv_run_end && (total > 6'd16);
  assign emit = sv_run_end || (total >= 6'd16);
  assign emit_last = sv_run_end && !overflow;

  always_comb begin
    new_line.data = flush ? residual : merged;
    new_line.flow = flush ? run_flow : sv_flow;
    new_line.start = !flush && first_line;
    new_line.last = flush || emit_last;
    new_line.gap = !flush && first_line && first_gap;
    if (flush) begin
      new_line.bytes = {1'b0, residual_count};
    end else if (emit_last) begin
      new_line.bytes = total[4:0];
    end else begin
      new_line.bytes = 5'd16;
    end
  end

  assign push = flush ? (count != 2'd2) : (take && emit);
  assign pop = out_valid && out_ready;

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_count <= '0;
      start_pending <= 1'b0;
      gap_pending <= 1'b0;
      flush <= 1'b0;
    end else if (flush) begin
      if (push) begin
        residual_count <= '0;
        flush <= 1'b0;
      end
    end else if (take) begin
      if (sv_run_end && !overflow) begin
        residual_count <= '0;
      end else begin
        residual_count <= total[3:0];
      end
      flush <= overflow;
      start_pending <= first_line && !emit;
      gap_pending <= first_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      residual <= emit ? rotated : merged;
      run_flow <= sv_flow;
    end
  end

  // OUTPUT BUFFER
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      occupied <= 1'b0;
    end else begin
      count <= count_next;
      occupied <= (count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= (count == 2'd2) ? entry[1] : new_line;
    end else if (push && (count == 2'd0)) begin
      entry[0] <= new_line;
    end
    if (push && ((count == 2'd2) || ((count == 2'd1) && !pop))) begin
      entry[1] <= new_line;
    end
  end

  assign out_valid = rst_n && occupied;
  assign out_data = entry[0].data;
  assign out_flow = entry[0].flow;
  assign out_bytes = entry[0].bytes;

  // The flags of an empty entry are never written after reset, so they are
  // qualified here to keep the control outputs known while out_valid is low.
  assign out_start = occupied && entry[0].start;
  assign out_end = occupied && entry[0].last;
  assign out_gap = occupied && entry[0].gap;

endmodule
