// Balanced tree of aggregate operators over a power-of-two number of values
module wfe_reduce #(
  parameter int COUNT = 4,
  parameter int WIDTH = 40
) (
  input  logic [1:0]       aggregate,
  input  logic [WIDTH-1:0] values [COUNT],
  output logic [WIDTH-1:0] total
);

  if (COUNT == 1) begin : g_leaf
    assign total = values[0];
  end else begin : g_split
    logic [WIDTH-1:0] low_values [COUNT/2];
    logic [WIDTH-1:0] high_values [COUNT/2];
    logic [WIDTH-1:0] low_total;
    logic [WIDTH-1:0] high_total;

    for (genvar i = 0; i < COUNT / 2; i++) begin : g_half
      assign low_values[i] = values[i];
      assign high_values[i] = values[COUNT/2 + i];
    end

    wfe_reduce #(.COUNT(COUNT/2), .WIDTH(WIDTH)) u_low (
      .aggregate (aggregate),
      .values    (low_values),
      .total     (low_total)
    );

    wfe_reduce #(.COUNT(COUNT/2), .WIDTH(WIDTH)) u_high (
      .aggregate (aggregate),
      .values    (high_values),
      .total     (high_total)
    );

    wfe_combine #(.WIDTH(WIDTH)) u_combine (
      .aggregate (aggregate),
      .a         (low_total),
      .b         (high_total),
      .y         (total)
    );
  end

endmodule
