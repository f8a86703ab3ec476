// Eight-entry clock-crossing FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 8
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] wr_binary_next;
  logic [3:0] rd_gray_at_wr;
  logic       wr_push;

  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] rd_binary_next;
  logic [3:0] wr_gray_at_rd;
  logic       rd_pop;

  // WRITE SIDE
  // Full when the pointers differ only in the wrap bit, which in Gray code
  // inverts the two top bits.
  assign wr_ready = wr_rst_n && (wr_gray != {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
  assign wr_push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage is written only in the write domain, and only into entries the
  // read side cannot see until the new write pointer has crossed.
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[2:0]] <= wr_data;
    end
  end

  sync_cell #(.WIDTH(4)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // READ SIDE
  assign rd_valid = rd_rst_n && (rd_gray != wr_gray_at_rd);
  assign rd_pop = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + 4'd1;
  assign rd_data = storage[rd_binary[2:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  sync_cell #(.WIDTH(4)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

endmodule
