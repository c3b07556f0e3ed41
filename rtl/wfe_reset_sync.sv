// Reset synchroniser, active-high output
module wfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronised as well as release, so these flops have no
  // clear of their own and the clock must run during reset. Two edges with
  // rst_n low fill both stages from any start.
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    second_stage <= first_stage;
  end

  // scan test drives the reset from the port
  assign rst = test_mode ? ~rst_n : second_stage;

endmodule
