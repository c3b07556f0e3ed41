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
  input  logic                port_taken,
  output logic                busy,
  output logic                done,

  // start copy, shared with the input's writes
  input  logic                ring_busy,
  output logic                ring_request,
  output logic                ring_ce,
  output logic [7:0]          ring_addr,
  input  logic [127:0]        ring_rdata,

  // front-stack macros
  output logic                front_even_we,
  output logic                front_odd_we,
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

  // Word reads, last word first, while the write queue has room for every
  // word in flight. The word that leaves the queue this cycle frees its place
  // at once, so a rebuild that meets no other access reads every cycle. Four
  // words held always include a queued one, which is written unless the start
  // window takes the port. The port test enters only the last gate, because
  // the input's write and the end window's fetch follow this request.
  logic [2:0] queue_count;
  logic [2:0] in_flight;
  logic [2:0] held;
  logic       write;

  assign held = queue_count + in_flight;
  assign ring_request = reading && (held < 3'd4 || (held == 3'd4 && !port_taken));
  assign issue = ring_request && !ring_busy;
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

  logic first_issue;

  // The word row is held inverted, so the read address leaves from the
  // flip-flops' inverted outputs without an inverter.
  logic [ROW_BITS-1:0] word_row_inverted;

  // The region registers follow their inputs in every idle cycle instead of
  // loading at start, which the frame raises only while the rebuild idles.
  // Their gate's enable is then the busy state, and the start decision, which
  // comes late from the start pointer's compares, reaches only their D.
  always_ff @(posedge clk) begin
    if (!busy) begin
      low_row <= first_row;
      high_row <= last_row;
      word_row_inverted <= ~{last_row[ROW_BITS-1:1], 1'b0};
      op <= aggregate;
      first_issue <= 1'b1;
    end else if (issue) begin
      word_row_inverted <= word_row_inverted + ROW_BITS'(2);
      first_issue <= 1'b0;
    end
  end

  assign word_row = ~word_row_inverted;

  // read data
  logic                back_valid;
  logic                back_first;
  logic                back_last;
  logic                pair_valid;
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

  // Only the region's edge words hold a row outside it: the first word an
  // odd row past an even last row, the last word an even row before an odd
  // first row.
  always_ff @(posedge clk) begin
    if (issue) begin
      back_first <= first_issue;
      back_last <= word_row[ROW_BITS-1:1] == low_row[ROW_BITS-1:1];
    end
    if (back_valid) begin
      pair_word_even <= ring_rdata[63:0];
      pair_word_odd <= ring_rdata[127:64];
      pair_last <= back_last;
      pair_even_ok <= !(back_last && low_row[0]);
      pair_odd_ok <= !(back_first && !high_row[0]);
    end
  end

  // Pair aggregate, one stage ahead of the suffix loop. The extreme 32-bit
  // values are identities for 32-bit rows, and a region of at most the ring's
  // rows keeps every suffix within SUFFIX_BITS.
  logic [31:0]            identity;
  logic [31:0]            even_value;
  logic [31:0]            odd_value;
  logic [32:0]            pair_value;
  logic [SUFFIX_BITS-1:0] pair_aggregate;

  always_comb begin
    case (op)
      AGG_MIN: identity = 32'h7fff_ffff;
      AGG_MAX: identity = 32'h8000_0000;
      default: identity = '0;
    endcase
  end

  // COUNT is the sum of ones
  logic [31:0] even_row;
  logic [31:0] odd_row;

  assign even_row = op == AGG_COUNT ? 32'd1 : pair_word_even[31:0];
  assign odd_row = op == AGG_COUNT ? 32'd1 : pair_word_odd[31:0];
  assign even_value = pair_even_ok ? even_row : identity;
  assign odd_value = pair_odd_ok ? odd_row : identity;

  wfe_combine #(.WIDTH(33)) u_pair (
    .aggregate (op),
    .a         (33'($signed(even_value))),
    .b         (33'($signed(odd_value))),
    .y         (pair_value)
  );

  logic                sum_valid;
  logic                sum_last;
  logic                sum_even_ok;
  logic                sum_odd_ok;
  logic [31:0]         sum_even_key_n;
  logic [31:0]         sum_odd_key_n;
  logic [31:0]         sum_odd_value_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_last <= pair_last;
      sum_even_ok <= pair_even_ok;
      sum_odd_ok <= pair_odd_ok;
      sum_even_key_n <= ~pair_word_even[63:32];
      sum_odd_key_n <= ~pair_word_odd[63:32];
      sum_odd_value_n <= ~odd_value;
      pair_aggregate <= SUFFIX_BITS'($signed(pair_value));
    end
  end

  // suffix loop
  logic [SUFFIX_BITS-1:0] suffix;
  logic [SUFFIX_BITS-1:0] suffix_in;
  logic [SUFFIX_BITS-1:0] next_suffix;
  logic [SUFFIX_BITS-1:0] odd_suffix;
  logic                   first_word;

  assign suffix_in = first_word ? SUFFIX_BITS'($signed(identity)) : suffix;

  wfe_combine #(.WIDTH(SUFFIX_BITS)) u_suffix (
    .aggregate (op),
    .a         (pair_aggregate),
    .b         (suffix_in),
    .y         (next_suffix)
  );

  wfe_combine #(.WIDTH(SUFFIX_BITS)) u_odd (
    .aggregate (op),
    .a         (SUFFIX_BITS'($signed(~sum_odd_value_n))),
    .b         (suffix_in),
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

  // Finished words wait in a queue and are written whenever the start window
  // leaves the macro ports free, so a rebuild behind a working front stack
  // never stalls the start pointer. A rebuild starts only once the last one
  // is written, and its words come two rows apart, so the head's row is
  // counted.
  typedef struct packed {
    logic                even_ok;
    logic                odd_ok;
    logic [31:0]         even_key;
    logic [SUFFIX_BITS-1:0] even_suffix;
    logic [31:0]         odd_key;
    logic [SUFFIX_BITS-1:0] odd_suffix;
    logic                last;
  } word_t;

  // Entries are held true, because the suffixes come straight from the
  // operators and an inverted entry took an inverter per suffix bit. The keys
  // wait inverted in the stage before, so they need none either. The
  // one-hot read maps to gates that take the flip-flops' inverted outputs.
  logic [$bits(word_t)-1:0] queue [4];
  logic [3:0]          read_select;
  logic [1:0]          queue_write;
  word_t               head;
  logic [ROW_BITS-1:0] head_row;

  assign in_flight = {2'd0, back_valid} + {2'd0, pair_valid} + {2'd0, sum_valid};
  always_comb begin
    head = '0;
    for (int e = 0; e < 4; e++) begin
      head = head | ({$bits(word_t){read_select[e]}} & queue[e]);
    end
  end
  assign write = queue_count != 3'd0 && !port_taken;

  word_t finished;

  always_comb begin
    finished.even_ok = sum_even_ok;
    finished.odd_ok = sum_odd_ok;
    finished.even_key = ~sum_even_key_n;
    finished.even_suffix = next_suffix;
    finished.odd_key = ~sum_odd_key_n;
    finished.odd_suffix = odd_suffix;
    finished.last = sum_last;
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      queue[queue_write] <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 4'd1;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(sum_valid);
      if (write) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      queue_count <= queue_count + 3'(sum_valid) - 3'(write);
    end
  end

  // The head row is held inverted, so the entry row and the address leave
  // from the flip-flops' inverted outputs without an inverter.
  logic [ROW_BITS-1:0] head_row_inverted;

  // follows the region while idle, as above
  always_ff @(posedge clk) begin
    if (!busy) begin
      head_row_inverted <= ~{last_row[ROW_BITS-1:1], 1'b0};
    end else if (write) begin
      head_row_inverted <= head_row_inverted + ROW_BITS'(2);
    end
  end

  assign head_row = ~head_row_inverted;

  assign entry_valid = write;
  assign entry_row = head_row;
  assign entry_even_ok = head.even_ok;
  assign entry_odd_ok = head.odd_ok;
  assign entry_even_key = head.even_key;
  assign entry_even_suffix = 48'($signed(head.even_suffix));
  assign entry_odd_key = head.odd_key;
  assign entry_odd_suffix = 48'($signed(head.odd_suffix));
  assign done = write && head.last;

  // a word at the region's edge holds a row of the working front stack too
  assign front_even_we = write && head.even_ok;
  assign front_odd_we = write && head.odd_ok;
  assign front_addr = head_row[8:1];
  assign front_even_wdata = {48'd0, head.even_key, entry_even_suffix};
  assign front_odd_wdata = {48'd0, head.odd_key, entry_odd_suffix};

  assign busy = reading || back_valid || pair_valid || sum_valid || queue_count != 3'd0;

endmodule
