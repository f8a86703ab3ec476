// APB4 slave that carries each access into the core domain over a four-phase handshake.
module apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // APB4 SLAVE
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CROSSING TO CORE
  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready
);

  logic request_q;      // request level, up until the acknowledge is seen
  logic release_q;      // waiting for the acknowledge to fall
  logic pready_q;
  logic ready_sync;
  logic acknowledge_sync;
  logic start;
  logic finish;

  // CORE STATUS
  // Both levels share one synchronizer, so after a reset of this domain they
  // appear at the same edge and a late acknowledge is never taken as idle.
  sync_cell #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_ready, acknowledge}),
    .q     ({ready_sync, acknowledge_sync})
  );

  // HANDSHAKE
  // A request starts in the access phase, once the previous acknowledge has
  // fallen and core is out of reset and initialized. A transfer completes
  // only while core is ready, so an acknowledge from before a core reset is
  // never used.
  assign start = psel && penable && !request_q && !release_q && ready_sync && !acknowledge_sync;
  assign finish = request_q && acknowledge_sync && ready_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
      pready_q <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      if (finish) begin
        release_q <= 1'b1;
      end else if (!acknowledge_sync) begin
        release_q <= 1'b0;
      end

      pready_q <= finish;
      prdata <= finish ? response_rdata : '0;
      pslverr <= finish && response_error;
    end
  end

  // HELD ACCESS
  // Loaded only when a request starts and never reset, so the fields stay
  // stable while core may still sample them after a reset of this domain.
  always_ff @(posedge clk) begin
    if (start) begin
      request_addr <= paddr;
      request_write <= pwrite;
      request_wdata <= pwdata;
      request_strb <= pstrb;
    end
  end

  // OUTPUTS
  // Gated with the synchronized reset so that nothing is offered in the
  // cycles between the asynchronous assertion and the next clock edge.
  assign request = request_q && rst_n;
  assign pready = pready_q && rst_n;

endmodule
