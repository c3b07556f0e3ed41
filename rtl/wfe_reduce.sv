// Balanced tree of aggregate operators, one bit wider at each level
module wfe_reduce #(
  parameter int COUNT = 4,
  parameter int WIDTH = 32,
  localparam int TOTAL_WIDTH = WIDTH + $clog2(COUNT)
) (
  input  logic [1:0]             aggregate,
  input  logic [WIDTH-1:0]       values [COUNT],
  output logic [TOTAL_WIDTH-1:0] total
);

  localparam int LOW_COUNT = COUNT / 2;
  localparam int HIGH_COUNT = COUNT - LOW_COUNT;

  // A half of one value goes straight into this level's operator rather than
  // through an instance of its own, because the hierarchical synthesis puts a
  // buffer on every bit that passes through an instance.
  if (COUNT == 1) begin : g_single
    assign total = values[0];
  end else begin : g_split
    logic [WIDTH-1:0]       low_values [LOW_COUNT];
    logic [WIDTH-1:0]       high_values [HIGH_COUNT];
    logic [TOTAL_WIDTH-1:0] low_total;
    logic [TOTAL_WIDTH-1:0] high_total;

    for (genvar i = 0; i < LOW_COUNT; i++) begin : g_low_value
      assign low_values[i] = values[i];
    end

    for (genvar i = 0; i < HIGH_COUNT; i++) begin : g_high_value
      assign high_values[i] = values[LOW_COUNT + i];
    end

    if (LOW_COUNT == 1) begin : g_low_single
      assign low_total = TOTAL_WIDTH'($signed(low_values[0]));
    end else begin : g_low
      logic [WIDTH+$clog2(LOW_COUNT)-1:0] part_total;

      wfe_reduce #(.COUNT(LOW_COUNT), .WIDTH(WIDTH)) u_low (
        .aggregate (aggregate),
        .values    (low_values),
        .total     (part_total)
      );

      assign low_total = TOTAL_WIDTH'($signed(part_total));
    end

    if (HIGH_COUNT == 1) begin : g_high_single
      assign high_total = TOTAL_WIDTH'($signed(high_values[0]));
    end else begin : g_high
      logic [WIDTH+$clog2(HIGH_COUNT)-1:0] part_total;

      wfe_reduce #(.COUNT(HIGH_COUNT), .WIDTH(WIDTH)) u_high (
        .aggregate (aggregate),
        .values    (high_values),
        .total     (part_total)
      );

      assign high_total = TOTAL_WIDTH'($signed(part_total));
    end

    wfe_combine #(.WIDTH(TOTAL_WIDTH)) u_combine (
      .aggregate (aggregate),
      .a         (low_total),
      .b         (high_total),
      .y         (total)
    );
  end

endmodule
