// Two-flop synchroniser
module wfe_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
