// Joint reset of the core and mem sides of the spill FIFOs.
module fifo_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mem_clk,
  input  logic mem_rst_n,

  output logic fifo_rst_core_n,   // clears the core side pointers
  output logic fifo_rst_mem_n,    // clears the mem side pointers
  output logic mem_up,            // core domain: FIFOs usable, mem side working
  output logic core_up_mem        // mem domain: FIFOs usable, core side working
);

  // Each side steps through a Gray sequence {request, acknowledge}, so a
  // crossing sample is a state the sender held. A domain reset returns its
  // side to HELD. From DROP that flips both bits, and the other side may see
  // RUN or ACKED for one cycle, which is harmless: DROP had already told it
  // the handshake was complete, and the following HELD starts a new one.
  typedef enum logic [1:0] {
    RUN   = 2'b00,    // FIFO side working
    HELD  = 2'b10,    // in reset, waiting to see the other side in reset
    ACKED = 2'b11,    // both in reset, waiting for the other side to see it
    DROP  = 2'b01     // both have seen both, waiting for the other to drop
  } handshake_t;

  handshake_t core_state;
  handshake_t core_state_next;
  logic [1:0] mem_state_at_core;

  handshake_t mem_state;
  handshake_t mem_state_next;
  logic [1:0] core_state_at_mem;

  // CORE SIDE
  sync_cell #(.WIDTH(2)) u_mem_state_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mem_state),
    .q     (mem_state_at_core)
  );

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      RUN: begin
        if (mem_state_at_core[1]) core_state_next = HELD;
      end
      HELD: begin
        if (mem_state_at_core[1]) core_state_next = ACKED;
      end
      ACKED: begin
        if (mem_state_at_core[0]) core_state_next = DROP;
      end
      default: begin
        if (!mem_state_at_core[1]) begin
          core_state_next = RUN;
        end else if (mem_state_at_core == 2'b10) begin
          core_state_next = ACKED;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= HELD;
    end else begin
      core_state <= core_state_next;
    end
  end

  // Pointers are cleared only once the other side is known to be out of RUN,
  // because a pointer that jumps back while the other side still reads it
  // shows that side stale entries. Until then the units keep off the FIFO
  // ports, which mem_up tells them.
  assign fifo_rst_core_n = !core_state[0];
  assign mem_up = core_rst_n && (core_state == RUN);

  // MEM SIDE
  sync_cell #(.WIDTH(2)) u_core_state_sync (
    .clk   (mem_clk),
    .rst_n (mem_rst_n),
    .d     (core_state),
    .q     (core_state_at_mem)
  );

  always_comb begin
    mem_state_next = mem_state;
    case (mem_state)
      RUN: begin
        if (core_state_at_mem[1]) mem_state_next = HELD;
      end
      HELD: begin
        if (core_state_at_mem[1]) mem_state_next = ACKED;
      end
      ACKED: begin
        if (core_state_at_mem[0]) mem_state_next = DROP;
      end
      default: begin
        if (!core_state_at_mem[1]) begin
          mem_state_next = RUN;
        end else if (core_state_at_mem == 2'b10) begin
          mem_state_next = ACKED;
        end
      end
    endcase
  end

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      mem_state <= HELD;
    end else begin
      mem_state <= mem_state_next;
    end
  end

  assign fifo_rst_mem_n = !mem_state[0];
  assign core_up_mem = mem_rst_n && (mem_state == RUN);

endmodule
