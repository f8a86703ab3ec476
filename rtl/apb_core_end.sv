// Core end of the APB crossing: request synchronizer, acknowledge and held response.
module apb_core_end (
  input  logic        clk,
  input  logic        rst_n,

  // CROSSING TO APB
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready,

  // REGISTER ACCESS
  input  logic        init_done,
  output logic        access,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic request_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // HANDSHAKE
  // Each rising request is served exactly once, and only after
  // initialization, then the acknowledge stays up until the request falls.
  assign access = request_sync && !acknowledge && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // HELD RESPONSE
  // Not reset: it changes only at an access, so a core reset never alters
  // the data that the APB side may be capturing.
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
