`timescale 1ns/10ps
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] memory [0:255];
  integer row;

  // An unknown enable, write or address spoils the whole array, and an idle cycle leaves
  // the output unknown, as the kit's model does. A write replaces the word.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= #0.02 128'bx;
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      if (we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1)
          memory[row] <= 128'bx;
      end
      rd_out <= #0.02 128'bx;
    end else begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= #0.02 memory[addr_in];
    end
  end

endmodule
