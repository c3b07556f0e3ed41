// Back aggregate: running value of the selected aggregate over the rows that
// the end pointer has passed since the back region began. Each cycle's step
// group is reduced in one stage ahead of the accumulator, so a result reads
// the value exactly three cycles after its last step.
module wfe_back_aggregate
  import wfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      group_valid,
  input  logic                      group_reset,
  input  logic                      group_clear,
  input  logic                      group_move,
  input  logic                      group_merge,
  input  logic                      group_shift,
  input  logic [1:0]                group_aggregate,
  input  logic [KEYS_PER_CYCLE-1:0] group_mask,
  input  logic [31:0]               group_value [KEYS_PER_CYCLE],

  output logic [STEP_BITS-1:0]      group_total,
  output logic [55:0]               back_value,
  output logic [55:0]               middle_value
);

  localparam int K = KEYS_PER_CYCLE;
  localparam int PAIRS = (K + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;

  // a group of K rows sums within STEP_BITS, and each level adds one bit
  localparam int GROUP_BITS = STEP_BITS;

  logic [31:0] identity;
  logic [55:0] wide_identity;

  // the extreme 32-bit values are identities for 32-bit rows
  always_comb begin
    case (group_aggregate)
      AGG_MIN: identity = 32'h7fff_ffff;
      AGG_MAX: identity = 32'h8000_0000;
      default: identity = '0;
    endcase
  end

  // Group reduction, in the group's own stage. With more than four keys the
  // chain over the quads below joins it in the same cycle.
  logic [31:0] leaf [2*PAIRS];
  logic [32:0] pair [PAIRS];
  logic [33:0] quad [QUADS];

  always_comb begin
    for (int i = 0; i < 2 * PAIRS; i++) begin
      leaf[i] = (i < K && group_mask[i]) ? group_value[i] : identity;
    end
  end

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    wfe_combine #(.WIDTH(33)) u_pair (
      .aggregate (group_aggregate),
      .a         (33'($signed(leaf[2*i]))),
      .b         (33'($signed(leaf[2*i+1]))),
      .y         (pair[i])
    );
  end

  for (genvar i = 0; i < QUADS; i++) begin : g_quad
    if (2 * i + 1 < PAIRS) begin : g_two
      wfe_combine #(.WIDTH(34)) u_quad (
        .aggregate (group_aggregate),
        .a         (34'($signed(pair[2*i]))),
        .b         (34'($signed(pair[2*i+1]))),
        .y         (quad[i])
      );
    end else begin : g_one
      assign quad[i] = 34'($signed(pair[2*i]));
    end
  end

  logic [GROUP_BITS-1:0] tree [QUADS];

  assign tree[0] = GROUP_BITS'($signed(quad[0]));

  for (genvar i = 1; i < QUADS; i++) begin : g_tree
    wfe_combine #(.WIDTH(GROUP_BITS)) u_tree (
      .aggregate (group_aggregate),
      .a         (tree[i-1]),
      .b         (GROUP_BITS'($signed(quad[i]))),
      .y         (tree[i])
    );
  end

  logic [GROUP_BITS-1:0] total;
  logic [1:0]  total_aggregate;
  logic        total_valid;
  logic        total_reset;
  logic        total_clear;
  logic        total_move;
  logic        total_merge;
  logic        total_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    total <= tree[QUADS-1];
    total_aggregate <= group_aggregate;
    total_reset <= group_reset;
    total_clear <= group_clear;
    total_move <= group_move;
    total_merge <= group_merge;
    total_shift <= group_shift;
  end

  // A fast row's stepped rows reach the result only through this total. In
  // that row's finishing cycle the frame unit masks the group to the frame.
  assign group_total = total;

  // Accumulator. A reset or a move starts the back region again from the
  // group alone, so the operator is free in that cycle and merges the back
  // region into the middle value instead.
  logic [55:0] group_wide;
  logic [55:0] operand;
  logic [55:0] combined;
  logic [55:0] fixed_value;
  logic        fixed;

  always_comb begin
    case (total_aggregate)
      AGG_MIN: wide_identity = 56'h7f_ffff_ffff_ffff;
      AGG_MAX: wide_identity = 56'h80_0000_0000_0000;
      default: wide_identity = '0;
    endcase
  end

  assign group_wide = 56'($signed(total));
  assign operand = total_move ? middle_value : group_wide;

  wfe_combine #(.WIDTH(56)) u_accumulate (
    .aggregate (total_aggregate),
    .a         (operand),
    .b         (back_value),
    .y         (combined)
  );

  // a clear after the group empties the back region behind an empty frame;
  // a move hands the back region to the rebuild as the middle segment
  assign fixed = total_clear || total_reset || total_move;
  assign fixed_value = total_clear ? wide_identity : group_wide;

  // The values take no reset, so they can sit behind a clock gate. Every
  // partition's first group restarts the back region, and the middle value
  // is read only after a move has written it.
  // The back value is held inverted, so the flip-flops' outputs give the
  // true value to the port and to the accumulator without an inverter.
  logic [55:0] back_inverted;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      back_inverted <= ~(fixed ? fixed_value : combined);
    end
  end

  assign back_value = ~back_inverted;

  // With a second middle segment the middle value covers both segments and
  // the second value the second alone. A swap makes it the middle value.
  // The middle value is held inverted for the same reason.
  logic [55:0] second_value;
  logic [55:0] middle_inverted;

  always_ff @(posedge clk) begin
    if (total_valid && total_move) begin
      middle_inverted <= ~(total_merge ? combined : back_value);
    end else if (total_valid && total_shift) begin
      middle_inverted <= ~second_value;
    end
  end

  assign middle_value = ~middle_inverted;

  always_ff @(posedge clk) begin
    if (total_valid && total_move) begin
      second_value <= back_value;
    end
  end

endmodule
