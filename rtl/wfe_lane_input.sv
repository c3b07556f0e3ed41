// Lane input: skid buffer, partition boundaries, index check and ring writes.
// Rows are numbered in arrival order and stored two to a word in all three
// row-buffer copies. An even row is written alone as soon as its partner is not
// accepted in the next cycle, and the word is written again when the partner
// comes. A word may be overwritten only once both of its older rows are below
// the oldest row that the ring must keep (ring_oldest).
module wfe_lane_input
  import wfe_pkg::*;
(
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst,

  input  logic                loaded,
  input  logic                newest,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [31:0]         in_key,
  input  logic [31:0]         in_value,
  input  logic [23:0]         in_index,
  input  logic [1:0]          in_flags,

  input  logic [ROW_BITS-1:0] ring_oldest,
  input  logic                ring_hold,

  // ring write, all three copies
  output logic                ring_we,
  output logic [7:0]          ring_addr,
  output logic [127:0]        ring_wdata,
  output logic [ROW_BITS-1:0] written_end,
  output logic [ROW_BITS-1:0] accepted_end,

  // boundary queue
  output logic [PARTITIONS-1:0] part_valid,
  output logic [ROW_BITS-1:0] part_first_row [PARTITIONS],
  output logic [23:0]         part_first_index [PARTITIONS],
  output logic [PARTITIONS-1:0] part_slot,
  output logic [PARTITIONS-1:0] part_end_known,
  output logic [ROW_BITS-1:0] part_last_row [PARTITIONS],
  input  logic                part_release,
  output logic [1:0]          slot_in_use,

  // rows with a bad index
  input  logic [ROW_BITS-1:0] check_row,
  output logic                check_error,

  output logic                waiting,
  output logic                idle
);

  // skid buffer
  // The skid buffer runs on the free clock, so a row is taken while the lane
  // clock is stopped and in_valid never reaches a clock gate. The lane clock
  // runs while the buffer holds a row, which covers every cycle with a pop.
  // The free entry copies the port in every cycle that in_ready is high,
  // whether or not a row is offered, because its gate's enable must not wait
  // for in_valid after the port's budget. Only a pushed row is counted.
  // The configuration slot is bound when the row is taken at the port.
  logic [90:0] skid_data [2];
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_pop;
  logic        skid_push;
  logic        skid_write;
  logic [90:0] head;

  assign skid_push = in_valid && in_ready;
  assign skid_write = skid_read ^ (skid_count != 2'd0);
  assign head = skid_data[skid_read];

  always_ff @(posedge free_clk) begin
    if (in_ready) begin
      skid_data[skid_write] <= {newest, in_flags, in_index, in_value, in_key};
    end
  end

  always_ff @(posedge free_clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count + skid_push - skid_pop;
      skid_read <= skid_read ^ skid_pop;
      in_ready <= loaded && (skid_count + skid_push - skid_pop) < 2'd2;
    end
  end

  // row fields at the head
  logic [31:0] head_key;
  logic [31:0] head_value;
  logic [23:0] head_index;
  logic        head_first;
  logic        head_last;
  logic        head_slot;

  assign head_key = head[31:0];
  assign head_value = head[63:32];
  assign head_index = head[87:64];
  assign head_first = head[88];
  assign head_last = head[89];
  assign head_slot = head[90];

  // row numbering and partitions
  logic [ROW_BITS-1:0] next_row;
  logic                start_pending;
  logic                new_partition;
  logic [PART_BITS-1:0] part_tail;
  logic [PART_BITS-1:0] part_head;
  logic [PART_BITS-1:0] part_current;
  logic                part_full;

  assign new_partition = start_pending || head_first;
  assign part_full = &part_valid;

  // pair register
  logic                pair_valid;
  logic                pair_written;
  logic [63:0]         pair_row_n;
  logic                word_permitted;
  logic                is_odd;
  logic                accept;

  assign is_odd = next_row[0];
  assign word_permitted = $signed((next_row | ROW_BITS'(1)) - ring_oldest) <= $signed(ROW_BITS'(RING_ROWS - 1));

  // index check
  logic [23:0]         expected_index;
  logic                index_bad;

  assign index_bad = !new_partition && (head_index != expected_index);

  always_ff @(posedge clk) begin
    if (accept) begin
      expected_index <= (new_partition ? head_index : expected_index) + 1'b1;
    end
  end

  // an odd row completes its word, an even row needs an empty pair register
  assign accept = (skid_count != 2'd0)
               && word_permitted
               && !(new_partition && part_full)
               && (is_odd ? pair_valid && !ring_hold : (!pair_valid || pair_written));
  assign skid_pop = accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_row <= '0;
      start_pending <= 1'b1;
    end else if (accept) begin
      next_row <= next_row + 1'b1;
      start_pending <= head_last;
    end
  end

  // boundary queue
  // Free entries are marked by a set bit, so the valid bits leave from the
  // flip-flops' inverted outputs without an inverter.
  logic [PARTITIONS-1:0] part_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_tail <= '0;
      part_head <= '0;
      part_current <= '0;
      part_free <= '1;
    end else begin
      if (accept && new_partition) begin
        part_tail <= part_tail == LAST_PART ? '0 : part_tail + 1'b1;
        part_current <= part_tail;
        part_free[part_tail] <= 1'b0;
      end
      if (part_release) begin
        part_head <= part_head == LAST_PART ? '0 : part_head + 1'b1;
        part_free[part_head] <= 1'b1;
      end
    end
  end

  assign part_valid = ~part_free;

  // Only the partition that is still taking rows can have its end unknown.
  // start_pending tells whether its last row has come, and a flags[0] row in
  // the skid buffer ends it as well. That row may wait there for as long as
  // a frame that reaches the partition's last row holds the ring, and that
  // frame needs to know the end before it can finish.
  logic first_waiting;

  assign first_waiting = (skid_count != 2'd0) && head_first;

  always_comb begin
    for (int entry = 0; entry < PARTITIONS; entry++) begin
      part_end_known[entry] = part_valid[entry] && (start_pending || first_waiting || part_current != PART_BITS'(entry));
    end
  end

  // The row numbers of the queue are stored inverted and inverted back at the
  // ports. The library's flip-flops have only an inverted output, so a field
  // stored true would take an inverter per bit where its readers select it.
  // The first index is stored true, because the result stores the index it
  // selects inverted.
  logic [ROW_BITS-1:0] first_row_inverted [PARTITIONS];
  logic [23:0]         first_index [PARTITIONS];
  logic [ROW_BITS-1:0] last_row_inverted [PARTITIONS];

  always_ff @(posedge clk) begin
    if (accept && new_partition) begin
      first_row_inverted[part_tail] <= ~next_row;
      first_index[part_tail] <= head_index;
      part_slot[part_tail] <= head_slot;
    end
  end

  // Every accepted row rewrites its partition's last row. Readers take the
  // entry only with its end known, and by then the last write has been made.
  logic [PART_BITS-1:0] row_part;

  assign row_part = new_partition ? part_tail : part_current;

  always_ff @(posedge clk) begin
    if (accept) begin
      last_row_inverted[row_part] <= ~next_row;
    end
  end

  always_comb begin
    for (int entry = 0; entry < PARTITIONS; entry++) begin
      part_first_row[entry] = ~first_row_inverted[entry];
      part_first_index[entry] = first_index[entry];
      part_last_row[entry] = ~last_row_inverted[entry];
    end
  end

  // rows still in the skid buffer hold their slot too
  always_comb begin
    slot_in_use = 2'b00;
    for (int entry = 0; entry < PARTITIONS; entry++) begin
      if (part_valid[entry]) begin
        slot_in_use[part_slot[entry]] = 1'b1;
      end
    end
    if (skid_count != 2'd0) begin
      slot_in_use[skid_data[skid_read][90]] = 1'b1;
    end
    if (skid_count == 2'd2) begin
      slot_in_use[skid_data[!skid_read][90]] = 1'b1;
    end
  end

  // Index-error bits of the last 512 rows, the newest at bit 0. They shift
  // with every accepted row, so no bit needs a write select of its own, and
  // row r is read at its distance from the newest row, next_row - 1 - r.
  // Each step inverts the bit, because the library's flip-flops have only an
  // inverted output and a plain shift would take an inverter per bit. A bit
  // at an odd distance is therefore read inverted.
  logic [RING_ROWS-1:0] error_bits;
  logic [8:0]           error_distance;

  always_ff @(posedge clk) begin
    if (accept) begin
      error_bits <= {~error_bits[RING_ROWS-2:0], index_bad};
    end
  end

  assign error_distance = next_row[8:0] + ~check_row[8:0];

  // read in two levels of one-hot selects, 16 bits in each of 32 groups
  logic [15:0] error_low_select;
  logic [31:0] error_high_select;
  logic [31:0] error_group;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      error_low_select[bit_index] = error_distance[3:0] == 4'(bit_index);
    end
    for (int group = 0; group < 32; group++) begin
      error_high_select[group] = error_distance[8:4] == 5'(group);
      error_group[group] = |(error_bits[16*group +: 16] & error_low_select);
    end
  end

  assign check_error = |(error_group & error_high_select) ^ error_distance[0];

  // ring writes
  logic lone_write;
  logic pair_write;

  assign pair_write = accept && is_odd;
  assign lone_write = pair_valid && !pair_written && !pair_write && !ring_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_written <= 1'b0;
    end else if (accept && !is_odd) begin
      pair_valid <= 1'b1;
      pair_written <= 1'b0;
    end else if (pair_write) begin
      pair_valid <= 1'b0;
    end else if (lone_write) begin
      pair_written <= 1'b1;
    end
  end

  // The waiting row is held inverted, so the macro's write data comes from
  // the flip-flops' inverted outputs.
  always_ff @(posedge clk) begin
    if (accept && !is_odd) begin
      pair_row_n <= ~{head_key, head_value};
    end
  end

  // The pair register is full exactly while next_row is odd, so the waiting
  // row's word is next_row's, and the written rows end below next_row until
  // the lone write.
  assign ring_we = pair_write || lone_write;
  assign ring_addr = next_row[8:1];
  assign ring_wdata = pair_write ? {head_key, head_value, ~pair_row_n} : {64'd0, ~pair_row_n};
  assign written_end = {next_row[ROW_BITS-1:1], next_row[0] && pair_written};
  assign accepted_end = next_row;
  assign waiting = skid_count != 2'd0;

  // a lone even row that is already written waits for its partner as data only
  assign idle = (skid_count == 2'd0) && !(pair_valid && !pair_written);

endmodule
