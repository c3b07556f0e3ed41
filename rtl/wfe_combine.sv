// Aggregate operator: sum, minimum or maximum of two signed values
module wfe_combine #(
  parameter int WIDTH = 40
) (
  input  logic [1:0]       aggregate,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] y
);

  logic [WIDTH-1:0] sum;
  logic             a_less;

  assign sum = a + b;
  assign a_less = $signed(a) < $signed(b);

  always_comb begin
    case (aggregate)
      wfe_pkg::AGG_MIN: y = a_less ? a : b;
      wfe_pkg::AGG_MAX: y = a_less ? b : a;
      default: y = sum;
    endcase
  end

endmodule
