// Front-stack rebuild: reads the rows of the back region from the start copy,
// last word first, and writes each row's key with the suffix aggregate from
// that row to the region's end into the even and odd front-stack macros. The
// pair aggregate is formed a stage ahead, so the suffix loop holds one
// operator. Every produced entry is also offered to the start window.
module wfe_front_stack
  import wfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [ROW_BITS-1:0] first_row,
  input  logic [ROW_BITS-1:0] last_row,
  input  logic [1:0]          aggregate,
  output logic                busy,
  output logic                done,

  // start copy, shared with the input's writes
  input  logic                ring_busy,
  output logic                ring_ce,
  output logic [7:0]          ring_addr,
  input  logic [127:0]        ring_rdata,

  // front-stack macros
  output logic                front_we,
  output logic [7:0]          front_addr,
  output logic [127:0]        front_even_wdata,
  output logic [127:0]        front_odd_wdata,

  // entries as they are produced
  output logic                entry_valid,
  output logic [ROW_BITS-1:0] entry_row,
  output logic                entry_even_ok,
  output logic                entry_odd_ok,
  output logic [31:0]         entry_even_key,
  output logic [47:0]         entry_even_suffix,
  output logic [31:0]         entry_odd_key,
  output logic [47:0]         entry_odd_suffix
);

  logic [ROW_BITS-1:0] low_row;
  logic [ROW_BITS-1:0] high_row;
  logic [ROW_BITS-1:0] word_row;
  logic                reading;
  logic                issue;
  logic [1:0]          op;

  // word reads, last word first
  assign issue = reading && !ring_busy;
  assign ring_ce = issue;
  assign ring_addr = word_row[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (issue && (word_row[ROW_BITS-1:1] == low_row[ROW_BITS-1:1])) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      low_row <= first_row;
      high_row <= last_row;
      word_row <= {last_row[ROW_BITS-1:1], 1'b0};
      op <= aggregate;
    end else if (issue) begin
      word_row <= word_row - ROW_BITS'(2);
    end
  end

  // read data
  logic                back_valid;
  logic [ROW_BITS-1:0] back_row;
  logic                back_last;
  logic                pair_valid;
  logic [ROW_BITS-1:0] pair_row;
  logic [63:0]         pair_word_even;
  logic [63:0]         pair_word_odd;
  logic                pair_last;
  logic                pair_even_ok;
  logic                pair_odd_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      back_valid <= issue;
      pair_valid <= back_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      back_row <= word_row;
      back_last <= word_row[ROW_BITS-1:1] == low_row[ROW_BITS-1:1];
    end
    if (back_valid) begin
      pair_row <= back_row;
      pair_word_even <= ring_rdata[63:0];
      pair_word_odd <= ring_rdata[127:64];
      pair_last <= back_last;
      pair_even_ok <= $signed(back_row - low_row) >= 0;
      pair_odd_ok <= $signed(high_row - back_row) >= 1;
    end
  end

  // pair aggregate, one stage ahead of the suffix loop
  logic [47:0] identity;
  logic [47:0] even_value;
  logic [47:0] odd_value;
  logic [47:0] pair_value;
  logic [47:0] pair_aggregate;

  always_comb begin
    case (op)
      AGG_MIN: identity = 48'h7fff_ffff_ffff;
      AGG_MAX: identity = 48'h8000_0000_0000;
      default: identity = '0;
    endcase
  end

  assign even_value = pair_even_ok ? {{16{pair_word_even[31]}}, pair_word_even[31:0]} : identity;
  assign odd_value = pair_odd_ok ? {{16{pair_word_odd[31]}}, pair_word_odd[31:0]} : identity;

  wfe_combine #(.WIDTH(48)) u_pair (
    .aggregate (op),
    .a         (even_value),
    .b         (odd_value),
    .y         (pair_value)
  );

  logic                sum_valid;
  logic [ROW_BITS-1:0] sum_row;
  logic                sum_last;
  logic                sum_even_ok;
  logic                sum_odd_ok;
  logic [31:0]         sum_even_key;
  logic [31:0]         sum_odd_key;
  logic [47:0]         sum_odd_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_row <= pair_row;
      sum_last <= pair_last;
      sum_even_ok <= pair_even_ok;
      sum_odd_ok <= pair_odd_ok;
      sum_even_key <= pair_word_even[63:32];
      sum_odd_key <= pair_word_odd[63:32];
      sum_odd_value <= odd_value;
      pair_aggregate <= pair_value;
    end
  end

  // suffix loop
  logic [47:0] suffix;
  logic [47:0] next_suffix;
  logic [47:0] odd_suffix;
  logic        first_word;

  wfe_combine #(.WIDTH(48)) u_suffix (
    .aggregate (op),
    .a         (pair_aggregate),
    .b         (first_word ? identity : suffix),
    .y         (next_suffix)
  );

  wfe_combine #(.WIDTH(48)) u_odd (
    .aggregate (op),
    .a         (sum_odd_value),
    .b         (first_word ? identity : suffix),
    .y         (odd_suffix)
  );

  always_ff @(posedge clk) begin
    if (rst || start) begin
      first_word <= 1'b1;
    end else if (sum_valid) begin
      first_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      suffix <= next_suffix;
    end
  end

  // macro writes and window entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      entry_valid <= sum_valid;
      done <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      entry_row <= sum_row;
      entry_even_ok <= sum_even_ok;
      entry_odd_ok <= sum_odd_ok;
      entry_even_key <= sum_even_key;
      entry_even_suffix <= next_suffix;
      entry_odd_key <= sum_odd_key;
      entry_odd_suffix <= odd_suffix;
    end
  end

  assign front_we = entry_valid;
  assign front_addr = entry_row[8:1];
  assign front_even_wdata = {48'd0, entry_even_key, entry_even_suffix};
  assign front_odd_wdata = {48'd0, entry_odd_key, entry_odd_suffix};

  assign busy = reading || back_valid || pair_valid || sum_valid || entry_valid || done;

endmodule
