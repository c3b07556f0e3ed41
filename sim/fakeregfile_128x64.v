// Behavioural model of the fakeregfile_128x64 macro, with the pins of its LEF, for our own simulations
module fakeregfile_128x64 (rdata_out, raddr_in, ren_in, rclk, wdata_in, wmask_in, waddr_in, wen_in, wclk);
  output reg [63:0] rdata_out;
  input [6:0] raddr_in;
  input ren_in;
  input rclk;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input [6:0] waddr_in;
  input wen_in;
  input wclk;

  reg [63:0] mem [0:127];
  integer i;

  wire write_known = (wen_in === 1'b1) && (^waddr_in !== 1'bx);
  wire read_known = (ren_in === 1'b1) && (^raddr_in !== 1'bx);

  // masked write; an unknown enable or address may have hit any word
  always @(posedge wclk) begin
    if (write_known)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= {64{1'bx}};
  end

  // A read of the word written on the same edge returns the old word, and
  // the output is unknown after an edge without ren_in.
  always @(posedge rclk) begin
    if (read_known)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
