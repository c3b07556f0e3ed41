// Current-row reader: reads the current copy in row order and forms each
// row's record for the pointers, with both frame thresholds computed here so
// that the pointer loops hold one compare. The floor keeps the frame start far
// enough ahead that the next row's word can always be written.
module wfe_lane_current
  import wfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [ROW_BITS-1:0] written_end,
  input  logic                ring_busy,
  output logic                mem_ce,
  output logic [7:0]          mem_addr,
  input  logic [127:0]        mem_rdata,

  input  logic [PARTITIONS-1:0] part_valid,
  input  logic [ROW_BITS-1:0] part_first_row [PARTITIONS],
  input  logic [PARTITIONS-1:0] part_slot,
  input  config_t             slot_config [2],

  output logic                row_valid,
  input  logic                row_ready,
  output logic [ROW_BITS-1:0] row_number,
  output logic [31:0]         row_value,
  output logic [33:0]         row_start_threshold,
  output logic [33:0]         row_end_threshold,
  output logic [ROW_BITS-1:0] row_floor,
  output logic [ROW_BITS-1:0] row_first,
  output logic [POSITION_BITS-1:0] row_position,
  output logic                row_error,
  output logic [ROW_BITS-1:0] check_row,
  input  logic                check_error,
  output logic [PART_BITS-1:0] row_part,
  output logic                row_new_partition,
  output config_t             row_config,
  output logic                idle
);

  // reads
  logic [ROW_BITS-1:0] read_row;
  logic                read_pair;
  logic                read_issue;
  logic                read_back;
  logic                read_back_pair;
  logic [2:0]          read_back_row;
  logic [3:0]          queue_count;
  logic [3:0]          in_flight;

  assign read_pair = !read_row[0] && (written_end - read_row) > ROW_BITS'(1);
  assign read_issue = (read_row != written_end)
                   && !ring_busy
                   && (queue_count + in_flight) <= 4'd6;
  assign mem_ce = read_issue;
  assign mem_addr = read_row[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= '0;
      read_back <= 1'b0;
    end else begin
      if (read_issue) begin
        read_row <= read_row + (read_pair ? ROW_BITS'(2) : ROW_BITS'(1));
      end
      read_back <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_back_pair <= read_pair;
      read_back_row <= read_row[2:0];
    end
  end

  assign in_flight = {3'd0, read_back} + {3'd0, read_back && read_back_pair};

  // Row queue, written straight from the macro's read data, which no compare
  // or add sees before this register. Rows arrive in row order, so only the
  // head's number is kept. Row r sits in entry r mod 8, so an even entry always
  // takes the word's low half and an odd entry its high half.
  logic [63:0]         queue_row [8];
  logic                queue_pop;
  logic [1:0]          queue_push_count;

  assign queue_push_count = read_back ? (read_back_pair ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (read_back) begin
      if (!read_back_row[0]) begin
        queue_row[{read_back_row[2:1], 1'b0}] <= mem_rdata[63:0];
      end
      if (read_back_row[0] || read_back_pair) begin
        queue_row[{read_back_row[2:1], 1'b1}] <= mem_rdata[127:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + 4'(queue_push_count) - 4'(queue_pop);
    end
  end

  // partition of the head row
  logic [PART_BITS-1:0] part_index;
  logic [PART_BITS-1:0] part_next;
  logic [ROW_BITS-1:0] head_number;
  logic                head_in_next;
  logic                head_first;
  logic [31:0]         head_key;
  logic [31:0]         head_value;
  config_t             head_config;
  logic                started;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_number <= '0;
    end else if (queue_pop) begin
      head_number <= head_number + 1'b1;
    end
  end

  // the index-error bit is read while the row is among the last 512 accepted
  assign check_row = head_number;

  // head entry through a one-hot select
  logic [63:0] head_row;

  always_comb begin
    head_row = '0;
    for (int entry = 0; entry < 8; entry++) begin
      head_row = head_row | ({64{head_number[2:0] == 3'(entry)}} & queue_row[entry]);
    end
  end

  assign head_key = head_row[63:32];
  assign head_value = head_row[31:0];

  // The next partition's entry is kept in a register of its own, because the
  // wrap at PARTITIONS would otherwise sit at the start of the threshold
  // path.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_next <= PART_BITS'(1);
    end else if (queue_pop && head_in_next) begin
      part_next <= part_next == LAST_PART ? '0 : part_next + 1'b1;
    end
  end

  assign head_in_next = started && part_valid[part_next] && (head_number == part_first_row[part_next]);
  assign head_first = !started || head_in_next;
  assign head_config = slot_config[part_slot[head_in_next ? part_next : part_index]];

  // thresholds
  logic [33:0] key_wide;
  logic [33:0] start_offset;
  logic [33:0] end_offset;

  assign key_wide = {{2{head_key[31]}}, head_key};

  // A PRECEDING offset is subtracted as its complement plus a carry in, so
  // each threshold takes one adder.
  logic start_subtract;
  logic end_subtract;

  assign start_subtract = head_config.start_mode == START_PRECEDING;
  assign end_subtract = head_config.end_mode == END_PRECEDING;

  always_comb begin
    start_offset = '0;
    end_offset = '0;
    if (head_config.start_mode == START_PRECEDING || head_config.start_mode == START_FOLLOWING) begin
      start_offset = {2'b00, head_config.start_offset};
    end
    if (head_config.end_mode == END_PRECEDING || head_config.end_mode == END_FOLLOWING) begin
      end_offset = {2'b00, head_config.end_offset};
    end
  end

  assign queue_pop = (queue_count != 4'd0) && (!row_valid || row_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      part_index <= '0;
      started <= 1'b0;
    end else begin
      if (queue_pop) begin
        row_valid <= 1'b1;
        started <= 1'b1;
        if (head_in_next) begin
          part_index <= part_next;
        end
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
    end
  end

  // place in the partition, held at its largest value
  logic [POSITION_BITS-1:0] next_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_position <= '0;
    end else if (queue_pop) begin
      if (head_first) begin
        next_position <= POSITION_BITS'(1);
      end else if (next_position != '1) begin
        next_position <= next_position + 1'b1;
      end
    end
  end

  // The row record is held inverted and inverted back at the ports. The
  // library's flip-flops have only an inverted output, so a record stored
  // true would take an inverter per port bit, which synthesis cannot merge
  // into the frame unit's logic across the boundary. The floor stays true,
  // because its subtraction grew by more than the inverters it saved. The
  // value stays true too, since it passes two more registers before the
  // result stores it inverted, and those then need no inverter.
  logic [POSITION_BITS-1:0] row_position_inverted;
  logic                row_error_inverted;
  logic [ROW_BITS-1:0] row_number_inverted;
  logic [31:0]         row_value_true;
  logic [33:0]         row_start_threshold_inverted;
  logic [33:0]         row_end_threshold_inverted;
  logic [ROW_BITS-1:0] row_first_inverted;
  logic [PART_BITS-1:0] row_part_inverted;
  logic                row_new_partition_inverted;
  config_t             row_config_inverted;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      row_position_inverted <= ~(head_first ? '0 : next_position);
      row_error_inverted <= !check_error;
      row_number_inverted <= ~head_number;
      row_value_true <= head_value;
      row_start_threshold_inverted <= ~(key_wide + (start_offset ^ {34{start_subtract}}) + 34'(start_subtract));
      row_end_threshold_inverted <= ~(key_wide + (end_offset ^ {34{end_subtract}}) + 34'(end_subtract));
      row_floor <= (head_number + 1'b1 | ROW_BITS'(1)) - ROW_BITS'(RING_ROWS - 1);
      row_part_inverted <= ~(head_in_next ? part_next : part_index);
      row_new_partition_inverted <= !head_first;
      row_config_inverted <= ~head_config;
      // the end offset is used up in the end threshold
      row_config_inverted.end_offset <= '1;
    end
  end

  // the partition's first row is the head's number when that row leaves
  always_ff @(posedge clk) begin
    if (queue_pop && head_first) begin
      row_first_inverted <= ~head_number;
    end
  end

  assign row_position = ~row_position_inverted;
  assign row_error = !row_error_inverted;
  assign row_number = ~row_number_inverted;
  assign row_value = row_value_true;
  assign row_start_threshold = ~row_start_threshold_inverted;
  assign row_end_threshold = ~row_end_threshold_inverted;
  assign row_first = ~row_first_inverted;
  assign row_part = ~row_part_inverted;
  assign row_new_partition = !row_new_partition_inverted;
  assign row_config = ~row_config_inverted;

  assign idle = !row_valid && queue_count == 4'd0 && !read_back && read_row == written_end;

endmodule
