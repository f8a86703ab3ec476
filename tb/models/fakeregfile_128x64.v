// Simulation model of the fakeregfile_128x64 macro: bit-masked overwrite, X read data on an idle edge or a collision.
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output [63:0] rdata_out;
  input  [6:0]  raddr_in;
  input         ren_in;
  input  [63:0] wdata_in;
  input  [6:0]  waddr_in;
  input         wen_in;
  input  [63:0] wmask_in;
  input         rclk;
  input         wclk;

  reg [63:0] mem [0:127];
  reg [63:0] read_word;
  reg [6:0]  read_addr;
  reg        read_done;
  reg [6:0]  write_addr;
  reg        write_done;
  realtime   read_time;
  realtime   write_time;
  integer    word;

  // WRITE PORT
  always @(posedge wclk) begin
    write_time <= $realtime;
    write_addr <= waddr_in;
    write_done <= (wen_in !== 1'b0);
    if (wen_in !== 1'b0) begin
      if ((wen_in === 1'b1) && (^waddr_in !== 1'bx)) begin
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      end else begin
        for (word = 0; word < 128; word = word + 1) begin
          mem[word] <= 64'bx;
        end
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    read_time <= $realtime;
    read_addr <= raddr_in;
    read_done <= (ren_in !== 1'b0);
    if (ren_in === 1'b1) begin
      read_word <= mem[raddr_in];
    end else begin
      read_word <= 64'bx;
    end
  end

  // A write and a read of one word at one edge leave the read data undefined.
  // The edges are compared by time so that the check holds whichever port is clocked first.
  assign rdata_out = (read_done && write_done && (read_time == write_time) && (read_addr == write_addr)) ? 64'bx : read_word;

endmodule
