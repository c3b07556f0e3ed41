// Behavioural model of the fakeram_256x128 macro for our own simulations
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  integer i;

  wire write_known = (ce_in === 1'b1) && (we_in === 1'b1) && (^addr_in !== 1'bx);
  wire write_possible = (ce_in !== 1'b0) && (we_in !== 1'b0);
  wire read_known = (ce_in === 1'b1) && (^addr_in !== 1'bx);

  // a write replaces the word, and a read in the same cycle returns the old one
  always @(posedge clk) begin
    if (write_known)
      mem[addr_in] <= wd_in;
    else if (write_possible)
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {128{1'bx}};
  end

  // no read without the enable: the output is unknown for that cycle
  always @(posedge clk) begin
    if (read_known)
      rd_out <= mem[addr_in];
    else
      rd_out <= {128{1'bx}};
  end

endmodule
