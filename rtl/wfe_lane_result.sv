// Lane result: forms each row's aggregate from the front suffix, the back
// aggregate or the recent rows, attaches flags, and serves LEAD and LAG from
// the delay buffer. LAG reads the value written n rows earlier. LEAD keeps each
// finished result in the buffer until the row n places later is current, and
// a partition's end releases the rest flagged as outside the partition.
module wfe_lane_result
  import wfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // finished rows from the pointers
  output logic                done_ready,
  input  logic                done_valid,
  input  logic [ROW_BITS-1:0] done_row,
  input  logic [31:0]         done_value,
  input  logic [PART_BITS-1:0] done_part,
  input  logic [1:0]          done_aggregate,
  input  logic                done_lead,
  input  logic [OFFSET_BITS-1:0] done_offset,
  input  logic [1:0]          done_source,
  input  logic                done_middle,
  input  logic [SUFFIX_BITS-1:0] done_suffix,
  input  logic                done_empty,
  input  logic [POSITION_BITS-1:0] done_position,
  input  logic                done_wide,
  input  logic [31:0]         done_fast_value [RECENT_ROWS],

  input  logic [STEP_BITS-1:0] group_total,
  input  logic [55:0]         back_value,
  input  logic [55:0]         middle_value,

  // partitions
  input  logic [PARTITIONS-1:0] part_end_known,
  input  logic [ROW_BITS-1:0] part_last_row [PARTITIONS],
  input  logic [23:0]         part_first_index [PARTITIONS],
  input  logic [ROW_BITS-1:0] accepted_end,
  output logic                part_release,
  input  logic                done_error,

  // delay buffer
  output logic                delay_wen,
  output logic [6:0]          delay_waddr,
  output logic [63:0]         delay_wdata,
  output logic                delay_ren,
  output logic [6:0]          delay_raddr,
  input  logic [63:0]         delay_rdata,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [23:0]         out_index,
  output logic [47:0]         out_agg,
  output logic [31:0]         out_offset_value,
  output logic [7:0]          out_flags,

  output logic                ev_wide,
  output logic                ev_index_error,
  output logic                ev_overflow,
  output logic                idle
);

  // Fast-path tree: the recent rows in two groups of four, reduced as the row
  // enters. The rows stepped as the row finished come from the back
  // aggregate's group total, which the frame unit masks to the frame. A fast
  // row uses neither the middle and back values nor the front suffix, so the
  // operators of stages 3 and 4 combine the three totals. The stepped rows'
  // total travels in the suffix field, and the two group totals beside it.
  localparam int GROUPS = 2;
  localparam int GROUP_ROWS = RECENT_ROWS / GROUPS;
  localparam int GROUP_BITS = 32 + $clog2(GROUP_ROWS);

  localparam logic [1:0] SOURCE_EMPTY = 2'd0;
  localparam logic [1:0] SOURCE_BACK = 2'd1;
  localparam logic [1:0] SOURCE_FRONT = 2'd2;
  localparam logic [1:0] SOURCE_FAST = 2'd3;

  // Fields that only wait for the aggregate go straight into the row's queue
  // entry, which done_ready has already reserved, so the stages carry only
  // what the aggregate needs.
  typedef struct packed {
    logic [1:0]             aggregate;
    logic [1:0]             source;
    logic                   middle;
    logic [SUFFIX_BITS-1:0] suffix;
  } stage_t;

  stage_t      stage1;
  stage_t      stage2;
  stage_t      stage3_inverted;
  stage_t      stage3;
  logic        valid1;
  logic        valid2;
  logic        valid3;

  logic [GROUP_BITS-1:0] recent_total [GROUPS];
  logic [GROUP_BITS-1:0] groups1 [GROUPS];
  logic [GROUP_BITS-1:0] groups2_inverted [GROUPS];

  // The recent rows come from the frame unit with the identity already in
  // place of every row outside the frame.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] values [GROUP_ROWS];

    for (genvar i = 0; i < GROUP_ROWS; i++) begin : g_leaf
      assign values[i] = done_fast_value[g * GROUP_ROWS + i];
    end

    wfe_reduce #(.COUNT(GROUP_ROWS), .WIDTH(32)) u_reduce (
      .aggregate (done_aggregate),
      .values    (values),
      .total     (recent_total[g])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= done_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // stage 1: group totals of the recent rows
  always_ff @(posedge clk) begin
    if (done_valid) begin
      stage1.aggregate <= done_aggregate;
      stage1.source <= done_source;
      stage1.middle <= done_middle;
      stage1.suffix <= done_suffix;
      for (int g = 0; g < GROUPS; g++) begin
        groups1[g] <= recent_total[g];
      end
    end
  end

  // Stage 2 waits for the back aggregate of this row's last step, and takes
  // the stepped rows' total from it in the same cycle. Its group totals and
  // stage 3 are held inverted. ASAP7 flip-flops have only an inverted output,
  // so a copy of the opposite sense needs no inverter.
  always_ff @(posedge clk) begin
    if (valid1) begin
      stage2 <= stage1;
      if (stage1.source == SOURCE_FAST) begin
        stage2.suffix <= SUFFIX_BITS'($signed(group_total));
      end
      groups2_inverted[0] <= ~groups1[0];
      groups2_inverted[1] <= ~groups1[1];
    end
  end

  // stage 3: the middle segment and the back region, read three cycles after
  // the row's last step, or the first two group totals
  logic        fast2;
  logic [55:0] first_operand;
  logic [55:0] second_operand;
  logic [55:0] middle_and_back;
  logic [55:0] rest;
  logic [55:0] rest3;
  logic [55:0] rest3_n;

  assign fast2 = stage2.source == SOURCE_FAST;
  assign first_operand = fast2 ? 56'($signed(~groups2_inverted[0])) : middle_value;
  assign second_operand = fast2 ? 56'($signed(~groups2_inverted[1])) : back_value;

  wfe_combine #(.WIDTH(56)) u_middle_back (
    .aggregate (stage2.aggregate),
    .a         (first_operand),
    .b         (second_operand),
    .y         (middle_and_back)
  );

  assign rest = stage2.middle || fast2 ? middle_and_back : back_value;

  always_ff @(posedge clk) begin
    if (valid2) begin
      stage3_inverted <= ~stage2;
      rest3_n <= ~rest;
    end
  end

  // stage 4: the front suffix, or the third group total
  logic [55:0] suffix_wide;
  logic [55:0] front_and_rest;
  logic [55:0] total;

  assign stage3 = ~stage3_inverted;
  assign rest3 = ~rest3_n;
  assign suffix_wide = 56'($signed(stage3.suffix));

  wfe_combine #(.WIDTH(56)) u_front_rest (
    .aggregate (stage3.aggregate),
    .a         (suffix_wide),
    .b         (rest3),
    .y         (front_and_rest)
  );

  always_comb begin
    case (stage3.source)
      SOURCE_FRONT: total = front_and_rest;
      SOURCE_FAST: total = front_and_rest;
      SOURCE_BACK: total = rest3;
      default: total = '0;
    endcase
  end

  // Result queue; done_ready keeps room for every row in the stages above.
  // Rows leave in row order, so the row number, the place in the partition
  // and the partition are counted at the head, and an entry keeps only
  // whether its row is a partition's first.
  typedef struct packed {
    logic [31:0]         value;
    logic                first;
    logic                lead;
    logic [6:0]          offset;
    logic                empty;
    logic                error;
    logic                wide;
  } waiting_t;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [31:0]         value;
    logic [POSITION_BITS-1:0] position;
    logic [PARTITIONS-1:0] part;
    logic                lead;
    logic [6:0]          offset;
    logic [47:0]         agg;
    logic                overflow;
    logic                empty;
    logic                error;
    logic                wide;
  } result_t;

  // Six entries keep one row a cycle: four rows in the stages and one at
  // the head. Entries are held inverted and read through a one-hot pointer.
  // ASAP7 flip-flops have only an inverted output, so the read needs no
  // inverter per entry.
  localparam int QUEUE_ENTRIES = 6;

  logic [$bits(waiting_t)-1:0] queue_row [QUEUE_ENTRIES];
  logic [48:0] queue_agg [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] read_select;
  logic [QUEUE_ENTRIES-1:0] write_select;
  logic [QUEUE_ENTRIES-1:0] finish_select;
  logic [3:0]  queue_count;
  logic        queue_pop;
  result_t     head;
  logic [3:0]  in_stages;

  assign in_stages = {3'd0, done_valid} + {3'd0, valid1} + {3'd0, valid2} + {3'd0, valid3};
  assign done_ready = (queue_count + in_stages) < 4'(QUEUE_ENTRIES);

  // Whole entries are written and read, since Icarus cannot select a field
  // of an array element by a variable index.
  waiting_t    done_entry;
  waiting_t    head_entry;

  always_comb begin
    done_entry.value = done_value;
    done_entry.first = done_position == '0;
    done_entry.lead = done_lead;
    done_entry.offset = done_offset;
    done_entry.empty = done_empty;
    done_entry.error = done_error;
    done_entry.wide = done_wide;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (done_valid && write_select[e]) begin
        queue_row[e] <= ~done_entry;
      end
    end
  end

  // aggregate and SUM overflow, in the order the rows entered
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (valid3 && finish_select[e]) begin
        queue_agg[e] <= ~{stage3.aggregate == AGG_SUM && (total[55:47] != {9{total[47]}}), total[47:0]};
      end
    end
  end

  // an entry counts once its aggregate is in
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= QUEUE_ENTRIES'(1);
      write_select <= QUEUE_ENTRIES'(1);
      finish_select <= QUEUE_ENTRIES'(1);
      queue_count <= 4'd0;
    end else begin
      if (done_valid) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
      if (valid3) begin
        finish_select <= {finish_select[QUEUE_ENTRIES-2:0], finish_select[QUEUE_ENTRIES-1]};
      end
      if (queue_pop) begin
        read_select <= {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
      end
      queue_count <= queue_count + valid3 - queue_pop;
    end
  end

  logic [48:0] head_agg;

  always_comb begin
    head_entry = '0;
    head_agg = '0;
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      head_entry = head_entry | ({$bits(waiting_t){read_select[e]}} & ~queue_row[e]);
      head_agg = head_agg | ({49{read_select[e]}} & ~queue_agg[e]);
    end
  end

  // the first row after a reset is a partition's first, in partition 0
  logic [ROW_BITS-1:0]      head_row;
  logic [POSITION_BITS-1:0] next_position;
  logic [PARTITIONS-1:0]    last_part;
  logic [PARTITIONS-1:0]    part_after;
  logic [PARTITIONS-1:0]    head_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_row <= '0;
      next_position <= '0;
      last_part <= PARTITIONS'(1) << (PARTITIONS - 1);
    end else if (queue_pop) begin
      head_row <= head_row + 1'b1;
      next_position <= head.position == '1 ? '1 : head.position + 1'b1;
      last_part <= head.part;
    end
  end

  assign part_after = {last_part[PARTITIONS-2:0], last_part[PARTITIONS-1]};
  assign head_part = head_entry.first ? part_after : last_part;

  always_comb begin
    head.row = head_row;
    head.value = head_entry.value;
    head.position = head_entry.first ? '0 : next_position;
    head.part = head_part;
    head.lead = head_entry.lead;
    head.offset = head_entry.offset;
    head.agg = head_agg[47:0];
    head.overflow = head_agg[48];
    head.empty = head_entry.empty;
    head.error = head_entry.error;
    head.wide = head_entry.wide;
  end

  // ---------------------------------------------------------------------------
  // LEAD and LAG

  logic                head_valid;
  logic                head_last;
  logic                head_last_known;
  logic                head_error;
  logic                flushing;
  logic [ROW_BITS-1:0] flush_row;
  logic                flush_last;
  logic                room;
  logic                emit_valid;
  logic [2:0]          out_count;

  assign head_valid = queue_count != 4'd0;

  // Partitions are selected one-hot. The loop reads head_part rather than
  // the field of head, since Icarus cannot select a struct field's bit by a
  // loop index.
  logic                head_end_known;
  logic [ROW_BITS-1:0] head_last_row;

  always_comb begin
    head_last_row = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      head_last_row = head_last_row | ({ROW_BITS{head_part[p]}} & part_last_row[p]);
    end
  end

  assign head_end_known = |(part_end_known & head_part);
  assign head_last_known = head_end_known || $signed(accepted_end - head.row) > 1;
  assign head_last = head_end_known && head_last_row == head.row;
  assign head_error = head.error;
  assign room = (out_count + {2'd0, emit_valid}) < 3'd3;

  // the next action: one row from the queue, or one row of a LEAD flush
  logic take;
  logic flush_step;
  logic lead_hold;

  assign lead_hold = head.lead && head.offset != 7'd0;

  // the only row of a partition has no LEAD row and nothing ahead of it to wait for
  logic lone;
  assign lone = head_last && head.position == '0;
  assign flush_step = flushing && room;
  assign take = !flushing && head_valid && head_last_known && room;
  assign queue_pop = take;

  // buffer access
  logic [ROW_BITS-1:0] lag_row;
  logic                lag_inside;
  logic [ROW_BITS-1:0] lead_row;
  logic                lead_inside;

  // LEAD n pairs row c's value with the result of row c - n

  assign lag_row = head.row - ROW_BITS'(head.offset);
  assign lag_inside = head.position >= POSITION_BITS'(head.offset);
  assign lead_row = head.row - ROW_BITS'(head.offset);
  assign lead_inside = head.position >= POSITION_BITS'(head.offset);

  always_comb begin
    delay_wen = 1'b0;
    delay_waddr = head.row[6:0];
    delay_wdata = {32'd0, head.value};
    delay_ren = 1'b0;
    delay_raddr = lag_row[6:0];
    if (take) begin
      delay_wen = 1'b1;
      if (lead_hold) begin
        delay_wdata = {8'd0, head.wide, head.empty, head.overflow, head_error, head_last, head.position == '0, 2'b00, head.agg};
        delay_ren = lead_inside;
        delay_raddr = lead_row[6:0];
      end else begin
        delay_ren = head.offset != 7'd0 && lag_inside;
      end
    end
    if (flush_step) begin
      delay_ren = 1'b1;
      delay_raddr = flush_row[6:0];
    end
  end

  // A flush follows the partition's last row, which has already left the
  // queue, so it ends one row below the head's number and in its partition.
  assign flush_last = flush_row + 1'b1 == head.row;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
    end else if (take && lead_hold && head_last && !lone) begin
      flushing <= 1'b1;
    end else if (flush_step && flush_last) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && lead_hold && head_last) begin
      flush_row <= lead_inside ? lead_row + 1'b1 : head.row - ROW_BITS'(head.position);
    end else if (flush_step) begin
      flush_row <= flush_row + 1'b1;
    end
  end

  // emit stage, one cycle after the buffer read
  logic                emit_from_buffer;
  logic                emit_read_value;
  logic                emit_outside;
  logic [PARTITIONS-1:0] emit_part;
  logic [31:0]         emit_value;
  logic [47:0]         emit_agg;
  logic [5:0]          emit_flags;
  logic                emit_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= flush_step || (take && (!lead_hold || lead_inside || lone));
    end
  end

  always_ff @(posedge clk) begin
    if (flush_step) begin
      emit_from_buffer <= 1'b1;
      emit_read_value <= 1'b0;
      emit_part <= last_part;
      emit_outside <= 1'b1;
      emit_value <= 32'd0;
      emit_release <= flush_last;
    end else begin
      emit_from_buffer <= lead_hold && !lone;
      emit_read_value <= !lead_hold && head.offset != 7'd0 && lag_inside;
      emit_part <= head.part;
      emit_outside <= head.offset != 7'd0 && (lead_hold ? lone : !lag_inside);
      emit_value <= (lead_hold && !lone) || head.offset == 7'd0 ? head.value : 32'd0;
      emit_release <= (!lead_hold || lone) && head_last;
    end
    if (!flush_step) begin
      emit_agg <= head.agg;
      emit_flags <= {head.wide, head.empty, head.overflow, head_error, head_last, head.position == '0};
    end
  end

  // flags in order: wide, empty, overflow, index error, last, first
  logic [47:0] result_agg;
  logic [5:0]  result_flags;
  logic [31:0] result_value;

  assign result_agg = emit_from_buffer ? delay_rdata[47:0] : emit_agg;
  assign result_flags = emit_from_buffer ? delay_rdata[55:50] : emit_flags;
  assign result_value = emit_read_value ? delay_rdata[31:0] : emit_value;

  // Output buffer with a registered valid. A row is taken only while the
  // buffer and the emit stage hold at most two results, so at most three
  // entries are ever in use.
  localparam int OUT_ENTRIES = 3;

  // Entries are held inverted and read through a one-hot pointer, so each
  // port bit is one AND-OR of the flip-flops' outputs.
  logic [111:0] out_data [OUT_ENTRIES];
  logic [OUT_ENTRIES-1:0] out_select;
  logic [111:0] out_head;
  logic [1:0]   out_write;
  logic [111:0] emit_data;
  logic [23:0]  emit_index;

  logic [23:0]  next_index;

  // indices count up from the partition's first, in emission order
  logic [23:0]  first_index;

  always_comb begin
    first_index = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      first_index = first_index | ({24{emit_part[p]}} & part_first_index[p]);
    end
  end

  assign emit_index = result_flags[0] ? first_index : next_index;

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      next_index <= emit_index + 1'b1;
    end
  end
  assign emit_data = {1'b0, result_flags[4], result_flags[2], result_flags[3], emit_outside, result_flags[5], result_flags[1:0],
                      result_value, result_agg, emit_index};

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      out_data[out_write] <= ~emit_data;
    end
  end

  logic out_pop;
  assign out_pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_select <= OUT_ENTRIES'(1);
      out_write <= 2'd0;
      out_count <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      if (emit_valid) begin
        out_write <= out_write == 2'(OUT_ENTRIES - 1) ? 2'd0 : out_write + 1'b1;
      end
      if (out_pop) begin
        out_select <= {out_select[OUT_ENTRIES-2:0], out_select[OUT_ENTRIES-1]};
      end
      out_count <= out_count + emit_valid - out_pop;
      out_valid <= (out_count + emit_valid - out_pop) != 3'd0;
    end
  end

  always_comb begin
    out_head = '0;
    for (int e = 0; e < OUT_ENTRIES; e++) begin
      out_head = out_head | ({112{out_select[e]}} & ~out_data[e]);
    end
  end

  assign out_index = out_head[23:0];
  assign out_agg = out_head[71:24];
  assign out_offset_value = out_head[103:72];
  assign out_flags = out_head[111:104];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_wide <= 1'b0;
      ev_index_error <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_wide <= emit_valid && result_flags[5];
      ev_index_error <= emit_valid && result_flags[2];
      ev_overflow <= emit_valid && result_flags[3];
    end
  end

  assign part_release = emit_valid && emit_release;
  assign idle = !done_valid && !valid1 && !valid2 && !valid3 && !head_valid && !flushing && !emit_valid && out_count == 3'd0;

endmodule
