// Simulation model of the fakeram_256x64 macro: plain overwrite, X read data on a write or an idle edge.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer    word;

  always @(posedge clk) begin
    if ((ce_in === 1'b1) && (we_in === 1'b0)) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end

    // An unknown enable or address may have written any word
    if ((ce_in !== 1'b0) && (we_in !== 1'b0)) begin
      if ((ce_in === 1'b1) && (we_in === 1'b1) && (^addr_in !== 1'bx)) begin
        mem[addr_in] <= wd_in;
      end else begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 64'bx;
        end
      end
    end
  end

endmodule
