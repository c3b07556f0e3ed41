// Frame pointers of one lane. The end pointer steps through a window of the
// rows after the frame end, comparing KEYS_PER_CYCLE keys with the end
// threshold each cycle; the rows it passes stay in the same shift register as
// the recent rows. The start pointer pops front-stack entries (key and suffix
// aggregate) from its own window. When the front stack is used up, a start that
// lies among the recent rows is served directly from them (the fast path);
// otherwise the back region is rebuilt into the front stack. Every row passed
// by the end pointer is sent to the back aggregate as a step group.
module wfe_lane_frame
  import wfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // current row
  input  logic                row_valid,
  output logic                row_ready,
  input  logic [ROW_BITS-1:0] row_number,
  input  logic [31:0]         row_value,
  input  logic [33:0]         row_start_threshold,
  input  logic [33:0]         row_end_threshold,
  input  logic [ROW_BITS-1:0] row_floor,
  input  logic [ROW_BITS-1:0] row_first,
  input  logic [POSITION_BITS-1:0] row_position,
  input  logic                row_error,
  input  logic [PART_BITS-1:0] row_part,
  input  logic                row_new_partition,
  input  config_t             row_config,

  // partitions and ring
  input  logic [PARTITIONS-1:0] part_end_known,
  input  logic [ROW_BITS-1:0] part_last_row [PARTITIONS],
  input  logic [ROW_BITS-1:0] written_end,
  input  logic [ROW_BITS-1:0] accepted_end,
  input  logic                input_waiting,
  output logic [ROW_BITS-1:0] ring_oldest,

  // end copy
  input  logic                ring_busy,
  output logic                end_ce,
  output logic [7:0]          end_addr,
  input  logic [127:0]        end_rdata,

  // front-stack macros, read side
  output logic                front_ce,
  output logic [7:0]          front_addr,
  input  logic [127:0]        front_even_rdata,
  input  logic [127:0]        front_odd_rdata,

  // rebuild
  output logic                rebuild_start,
  output logic [ROW_BITS-1:0] rebuild_first,
  output logic [ROW_BITS-1:0] rebuild_last,
  output logic [1:0]          rebuild_aggregate,
  input  logic                rebuild_busy,
  input  logic                rebuild_done,
  output logic                rebuild_priority,
  input  logic                entry_valid,
  input  logic [ROW_BITS-1:0] entry_row,
  input  logic                entry_even_ok,
  input  logic                entry_odd_ok,
  input  logic [31:0]         entry_even_key,
  input  logic [47:0]         entry_even_suffix,
  input  logic [31:0]         entry_odd_key,
  input  logic [47:0]         entry_odd_suffix,

  // step groups to the back aggregate
  output logic                group_valid,
  output logic                group_reset,
  output logic                group_clear,
  output logic                group_move,
  output logic                group_merge,
  output logic                group_shift,
  output logic [1:0]          group_aggregate,
  output logic [KEYS_PER_CYCLE-1:0] group_mask,
  output logic [31:0]         group_value [KEYS_PER_CYCLE],

  // finished rows
  input  logic                done_ready,
  output logic                done_valid,
  output logic [ROW_BITS-1:0] done_row,
  output logic [31:0]         done_value,
  output logic [PART_BITS-1:0] done_part,
  output logic [1:0]          done_aggregate,
  output logic                done_lead,
  output logic [OFFSET_BITS-1:0] done_offset,
  output logic [1:0]          done_source,
  output logic                done_middle,
  output logic [SUFFIX_BITS-1:0] done_suffix,
  output logic                done_empty,
  output logic [POSITION_BITS-1:0] done_position,
  output logic                done_error,
  output logic                done_wide,
  output logic [31:0]         done_fast_value [RECENT_ROWS],

  output logic                rows_idle,
  output logic                idle
);

  localparam int K = KEYS_PER_CYCLE;
  localparam int RECENT = RECENT_ROWS;
  localparam int AHEAD = K + 4;
  localparam int WINDOW = RECENT + AHEAD;
  localparam int SLOT_BITS = $clog2(WINDOW);
  localparam int FRONT = 16;
  localparam int FRONT_BITS = $clog2(FRONT);
  localparam int FRONT_REACH = K + 6;
  localparam int FAST_ROWS = RECENT + K;

  // the value and start window slots are indexed by row number bits
  if (WINDOW != 2 * RECENT || (RECENT & (RECENT - 1)) != 0 || WINDOW % K != 0 || (K & (K - 1)) != 0
      || FRONT != 2 ** FRONT_BITS || FRONT % K != 0) begin : g_slot_check
    $error("slots need WINDOW = 2 * RECENT and FRONT a power of two, with RECENT and K powers of two");
  end

  // result sources
  localparam logic [1:0] SOURCE_EMPTY = 2'd0;
  localparam logic [1:0] SOURCE_BACK = 2'd1;
  localparam logic [1:0] SOURCE_FRONT = 2'd2;
  localparam logic [1:0] SOURCE_FAST = 2'd3;

  // A row number plus or minus a late one-hot place (0 to FAST_ROWS). Each
  // place is added to the low four bits only, and the carry then picks the
  // upper bits or their neighbour, so the late place passes one AND-OR
  // rather than an adder.
  function automatic logic [ROW_BITS-1:0] plus_place(input logic [ROW_BITS-1:0] base,
                                                     input logic [FAST_ROWS:0] place);
    logic [4:0] low;
    low = '0;
    for (int i = 0; i <= FAST_ROWS; i++) begin
      low = low | ({5{place[i]}} & (5'(base[3:0]) + 5'(i)));
    end
    plus_place = {low[4] ? base[ROW_BITS-1:4] + 1'b1 : base[ROW_BITS-1:4], low[3:0]};
  endfunction

  function automatic logic [ROW_BITS-1:0] minus_place(input logic [ROW_BITS-1:0] base,
                                                      input logic [FAST_ROWS:0] place);
    logic [4:0] low;
    low = '0;
    for (int i = 0; i <= FAST_ROWS; i++) begin
      low = low | ({5{place[i]}} & (5'(base[3:0]) - 5'(i)));
    end
    minus_place = {low[4] ? base[ROW_BITS-1:4] - 1'b1 : base[ROW_BITS-1:4], low[3:0]};
  endfunction

  // shared between the pointers
  logic [ROW_BITS-1:0] lo;
  logic [ROW_BITS-1:0] lo_now;
  logic                mid_valid;
  logic                mid_ready;
  logic [ROW_BITS-1:0] mid_end;
  logic [31:0]         mid_key;
  logic                background_start;
  logic                second_valid;
  logic                second_ready;
  logic [ROW_BITS-1:0] second_end;
  logic [31:0]         second_key;
  logic                second_start;
  logic                swap;
  logic [4:0]          front_take;
  logic                fast;
  logic                follow;
  logic                jump;
  logic [FAST_ROWS:0]  hit_below;

  // row in the stage
  logic                busy;
  logic [ROW_BITS-1:0] c;
  // held inverted, so that the finished-row register takes it without an
  // inverter and the result's inverted queue does too
  logic [31:0]         value_n;
  logic [33:0]         start_threshold;
  logic [33:0]         end_threshold;
  logic [ROW_BITS-1:0] floor_row;
  logic [ROW_BITS-1:0] first;
  logic [POSITION_BITS-1:0] position;
  logic                index_error;
  logic [PART_BITS-1:0] part;
  config_t             cfg;
  logic                entering;
  logic                finishing;
  logic                start_unbounded;
  logic                end_unbounded;

  assign start_unbounded = cfg.start_mode == START_UNBOUNDED;
  assign end_unbounded = cfg.end_mode == END_UNBOUNDED;
  assign row_ready = !busy || finishing;
  assign entering = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (entering) begin
      busy <= 1'b1;
    end else if (finishing) begin
      busy <= 1'b0;
    end
  end

  // The modes and the aggregate reach the pointers' idle logic and the
  // rebuild, so they are reset. The offsets and the LEAD flag are read only
  // while a row is in the stage and keep no reset, which lets them share a
  // clock gate instead of taking a mux each.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg.start_mode <= START_UNBOUNDED;
      cfg.end_mode <= END_PRECEDING;
      cfg.aggregate <= AGG_SUM;
    end else if (entering) begin
      cfg <= row_config;
    end
  end

  always_ff @(posedge clk) begin
    if (entering) begin
      value_n <= ~row_value;
      start_threshold <= row_start_threshold;
      end_threshold <= row_end_threshold;
      first <= row_first;
      position <= row_position;
      index_error <= row_error;
      part <= row_part;
    end
  end

  // the floor also bounds lo, so it starts defined
  always_ff @(posedge clk) begin
    if (rst) begin
      floor_row <= '0;
    end else if (entering) begin
      floor_row <= row_floor;
    end
  end

  // a partition's first row restarts both pointers as it enters
  logic partition_reset;

  assign partition_reset = entering && row_new_partition;

  // ---------------------------------------------------------------------------
  // end pointer

  logic [ROW_BITS-1:0] e;
  // The keys shift, so that every compare of the pointer loop and the fast
  // path reads its key straight from a register. The values sit in slots by
  // row number (see the refill below). Both are packed, so that synthesis
  // keeps them as registers with their own enables rather than mapping a
  // memory with a write mux on every bit, and both are held inverted, so the
  // load register's inverted output feeds them without an inverter.
  logic [WINDOW-1:0][31:0] window_key;
  logic [WINDOW-1:0][31:0] window_value;
  logic [WINDOW-1:0][31:0] window_key_n;
  logic [WINDOW-1:0][31:0] window_value_n;

  assign window_key = ~window_key_n;
  assign window_value = ~window_value_n;
  logic [4:0]          ahead;
  logic                end_done;
  logic [ROW_BITS-1:0] last_row;
  logic                last_known;

  // The current partition's end is copied every cycle, so the stop test
  // starts from a register and not from the 16-entry queue select. The copy
  // lags the queue by one cycle, which is safe because a row of the next
  // partition reaches the window at least three cycles after its acceptance
  // marks this partition's end.
  // Both queue selects use one-hot decodes of the partition number, which
  // map to fewer cells than a binary-indexed select of 16 entries.
  logic [PARTITIONS-1:0] row_part_select;
  logic [PARTITIONS-1:0] part_select;
  logic [ROW_BITS-1:0]   row_part_last;
  logic [ROW_BITS-1:0]   part_last;

  always_comb begin
    row_part_last = '0;
    part_last = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      row_part_select[p] = row_part == PART_BITS'(p);
      part_select[p] = part == PART_BITS'(p);
      row_part_last = row_part_last | ({ROW_BITS{row_part_select[p]}} & part_last_row[p]);
      part_last = part_last | ({ROW_BITS{part_select[p]}} & part_last_row[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_known <= 1'b0;
    end else if (entering) begin
      last_known <= |(part_end_known & row_part_select);
    end else begin
      last_known <= |(part_end_known & part_select);
    end
  end

  always_ff @(posedge clk) begin
    if (entering) begin
      last_row <= row_part_last;
    end else begin
      last_row <= part_last;
    end
  end

  logic [K-1:0]        step;
  logic [K-1:0]        stop;
  logic [K-1:0]        skip;
  logic [ROW_BITS-1:0] skip_left;
  logic [ROW_BITS-1:0] end_past_last;
  logic [K-1:0]        probe_blocked;
  logic [K-1:0]        present;
  logic [ROW_BITS-1:0] reach_gap;
  logic [ROW_BITS-1:0] start_reach_gap;
  logic                start_reach_valid;
  logic [K:0]          past_reach;
  logic [ROW_BITS-1:0] floor_ahead;
  logic [K-1:0]        below;
  logic [K+1:0]        end_above;
  logic                close_stop;
  logic                back_kept;
  logic                first_kept;
  logic                first_reloaded;

  // Probe row i lies past the reach, the last row r with (r | 1) <= lo + 511,
  // when e - (lo & ~1) > 510 - i. The input may have written such a row
  // already, so it counts as absent from the window.
  assign reach_gap = e - {lo[ROW_BITS-1:1], 1'b0};

  // lo follows a moved start a cycle late. A bounded start at or below c
  // never lies above the rule's lo, so a probe row within the start's own
  // reach is present as well. Both gaps start at registers and are compared
  // side by side, so the end decision gains one AND gate.
  always_comb begin
    for (int i = 0; i <= K; i++) begin
      past_reach[i] = $signed(reach_gap) > $signed(ROW_BITS'(RING_ROWS - 2 - i))
                   && (!start_reach_valid || $signed(start_reach_gap) > $signed(ROW_BITS'(RING_ROWS - 2 - i)));
    end
  end

  // Window entry j holds the key of row e - RECENT + 1 + j. Each key is
  // widened into its own signal first, since Icarus cannot replicate a bit of
  // a packed entry picked by a loop index.
  logic [33:0] entry_key [WINDOW];

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      entry_key[j] = 34'($signed(window_key[j]));
    end
  end

  // keys above Te, row e first, then the probe rows
  always_comb begin
    for (int i = 0; i <= K + 1; i++) begin
      end_above[i] = $signed(entry_key[RECENT-1+i]) > $signed(end_threshold);
    end
  end

  // Probe row i is e + i + 1, so its distance past the partition's last row
  // is one subtraction plus a constant.
  assign end_past_last = e - last_row;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      probe_blocked[i] = past_reach[i];
      present[i] = (i < ahead) && !probe_blocked[i];
      skip[i] = ROW_BITS'(i) < skip_left;
      below[i] = $signed(floor_ahead) > $signed(ROW_BITS'(i));
      stop[i] = !skip[i] && !below[i]
             && ((last_known && $signed(end_past_last + ROW_BITS'(i + 1)) > 0)
              || (present[i] && !end_unbounded && end_above[i+1]));
      step[i] = present[i] && !stop[i];
    end
  end

  // The row after a full step is compared as well, so that a step of K rows
  // settles in its own cycle. It takes no part in the reach, which the next
  // cycle's first probe tests as before. A back region kept by its first row
  // takes no such settle, because its fast sum has no group entry to spare.
  assign close_stop = !back_kept && !(ROW_BITS'(K) < skip_left) && !($signed(floor_ahead) > $signed(ROW_BITS'(K)))
                   && ((last_known && $signed(end_past_last + ROW_BITS'(K + 1)) > 0)
                    || (5'(K) < ahead && !past_reach[K]
                        && !end_unbounded && end_above[K+1]));

  // leading steps this cycle
  // The ring test is taken from the first entry that does not step, like the
  // stop, so that it needs no adder after the count. It is clear when all step.
  // The key compare of the last row passed is picked along with the stop.
  logic [4:0] step_count;
  logic       stop_found;
  logic       blocked;
  logic       last_above;
  logic [4:0] skip_count;

  always_comb begin
    step_count = '0;
    stop_found = 1'b0;
    blocked = 1'b0;
    last_above = 1'b0;
    for (int i = K - 1; i >= 0; i--) begin
      if (!step[i]) begin
        step_count = 5'(i);
        stop_found = stop[i];
        blocked = probe_blocked[i];
        last_above = end_above[i];
      end
    end
    if (&step) begin
      step_count = 5'(K);
      stop_found = close_stop;
      blocked = 1'b0;
      last_above = end_above[K];
    end
  end

  always_comb begin
    skip_count = '0;
    for (int i = 0; i < K; i++) begin
      if (skip[i] && i < step_count) begin
        skip_count = 5'(i + 1);
      end
    end
  end

  // capacity: the next row cannot come while its word still holds needed rows
  logic                lo_final;
  logic                end_active;
  logic                end_settle;
  logic                end_wide;
  logic                end_cut;
  logic [4:0]          advance;
  logic [FAST_ROWS:0]  advance_place;

  // A frame that reaches R settles there only once the row after R has been
  // taken at the port, because a flags[0] in that row makes R the
  // partition's last row and the result exact. While lo holds the ring that
  // row waits in the skid buffer, so the rows taken count the waiting one.
  // The count is copied with the same lag as last_known.
  logic [ROW_BITS-1:0] taken_end;
  logic                reach_next_taken;
  logic                start_next_taken;
  logic                start_final;

  always_ff @(posedge clk) begin
    taken_end <= accepted_end + ROW_BITS'(input_waiting);
  end

  assign reach_next_taken = $signed(taken_end - {lo[ROW_BITS-1:1], 1'b0}) > $signed(ROW_BITS'(RING_ROWS));

  assign end_active = busy && !end_done;
  assign end_settle = end_active && (stop_found || (blocked && !skip[0] && ((lo_final && reach_next_taken)
                                                                          || (start_final && start_next_taken))));
  assign advance = end_active ? step_count : 5'd0;

  // A row of this partition steps this cycle. Skipped rows always lead, so
  // this is advance > skip_count taken from the entries, and those rows then
  // start at the first entry that is not skipped.
  logic       stepping;
  logic       leading;
  logic [4:0] kept_first;

  always_comb begin
    stepping = 1'b0;
    leading = end_active;
    for (int i = 0; i < K; i++) begin
      leading = leading && step[i];
      stepping = stepping || (leading && !skip[i]);
    end
  end

  always_comb begin
    kept_first = 5'(K);
    for (int i = K - 1; i >= 0; i--) begin
      if (!skip[i]) begin
        kept_first = 5'(i);
      end
    end
  end

  // rows of the previous partition that the end pointer still has to pass
  always_ff @(posedge clk) begin
    if (rst) begin
      skip_left <= '0;
    end else if (partition_reset) begin
      skip_left <= minus_place(row_first - e - 1'b1, advance_place);
    end else begin
      skip_left <= skip_left - ROW_BITS'(skip_count);
    end
  end

  // A frame that ends more than a ring behind the current row would hold the
  // ring at its end, and the next row could never enter. Rows below the floor
  // are therefore passed without a key compare. No result of a bounded start
  // covers them, and an UNBOUNDED start takes them into its running aggregate
  // and flags the result wide (end_cut). floor_ahead is the floor minus e
  // minus 1, kept like skip_left.
  always_ff @(posedge clk) begin
    if (rst) begin
      floor_ahead <= '0;
    end else if (entering) begin
      floor_ahead <= minus_place(row_floor - e - 1'b1, advance_place);
    end else begin
      floor_ahead <= floor_ahead - ROW_BITS'(advance);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c <= '0;
    end else if (entering) begin
      c <= row_number;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e <= '1;
      end_done <= 1'b0;
      end_wide <= 1'b0;
    end else begin
      e <= e + ROW_BITS'(advance);
      if (entering) begin
        end_done <= 1'b0;
        end_wide <= 1'b0;
      end else if (end_settle) begin
        end_done <= 1'b1;
        end_wide <= !stop_found || end_cut;
      end
    end
  end

  // end window refill, two rows a read
  logic [ROW_BITS-1:0] fetch_row;
  logic                fetch_pair;
  logic                fetch_issue;
  logic [1:0]          fetch_rows;
  logic                read_valid;
  logic [1:0]          read_rows;
  logic                read_odd;
  logic                load_valid;
  logic [1:0]          load_rows;
  logic                load_odd;
  logic [127:0]        load_word;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS-1:0] load_slot;
  logic [2:0]          pending_rows;

  assign fetch_pair = !fetch_row[0] && (written_end - fetch_row) > ROW_BITS'(1);
  assign fetch_rows = fetch_pair ? 2'd2 : 2'd1;
  assign pending_rows = (read_valid ? {1'b0, read_rows} : 3'd0) + (load_valid ? {1'b0, load_rows} : 3'd0);
  assign fetch_issue = (fetch_row != written_end)
                    && !ring_busy
                    && (5'(ahead) + 5'(pending_rows) + 5'd2) <= 5'(AHEAD);
  assign end_ce = fetch_issue;
  assign end_addr = fetch_row[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_row <= '0;
      read_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      if (fetch_issue) begin
        fetch_row <= fetch_row + ROW_BITS'(fetch_rows);
      end
      read_valid <= fetch_issue;
      load_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      read_rows <= fetch_rows;
      read_odd <= fetch_row[0];
      read_slot <= fetch_row[SLOT_BITS-1:0];
    end
    if (read_valid) begin
      load_rows <= read_rows;
      load_odd <= read_odd;
      load_slot <= read_slot;
      load_word <= end_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead <= '0;
    end else begin
      ahead <= ahead - advance + (load_valid ? 5'(load_rows) : 5'd0);
    end
  end

  // Key shift and append. Rows read from the end copy go in behind the valid
  // ones, then the window shifts by the steps. Entry j takes one of entries j
  // to j + K or one of the two rows read, so its selects are formed one-hot
  // from advance and the insert places. An indexed read here would be mapped
  // as a 16-way mux behind the insert muxes for every entry.
  logic [31:0]       incoming_n [2];
  logic [WINDOW-1:0] insert_first;
  logic [WINDOW-1:0] insert_second;
  logic [K:0]        advance_by;
  logic [K:0]        take_entry [WINDOW];
  logic [WINDOW-1:0] take_first;
  logic [WINDOW-1:0] take_second;
  logic [31:0]       window_next_n [WINDOW];

  assign incoming_n[0] = ~(load_odd ? load_word[127:96] : load_word[63:32]);
  assign incoming_n[1] = ~load_word[127:96];

  always_comb begin
    for (int q = 0; q < WINDOW; q++) begin
      insert_first[q] = load_valid && 5'(q) == 5'(RECENT) + ahead;
      insert_second[q] = load_valid && load_rows == 2'd2 && 5'(q) == 5'(RECENT) + ahead + 5'd1;
    end
    for (int a = 0; a <= K; a++) begin
      advance_by[a] = advance == 5'(a);
    end
  end

  assign advance_place = (FAST_ROWS+1)'(advance_by);

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      take_entry[j] = '0;
      take_first[j] = 1'b0;
      take_second[j] = 1'b0;
      window_next_n[j] = '0;
      for (int a = 0; a <= K; a++) begin
        if (j + a < WINDOW) begin
          take_entry[j][a] = advance_by[a] && !insert_first[j + a] && !insert_second[j + a];
          take_first[j] = take_first[j] || (advance_by[a] && insert_first[j + a]);
          take_second[j] = take_second[j] || (advance_by[a] && insert_second[j + a]);
          window_next_n[j] = window_next_n[j] | ({32{take_entry[j][a]}} & window_key_n[j + a]);
        end
      end
      window_next_n[j] = window_next_n[j] | ({32{take_first[j]}} & incoming_n[0]) | ({32{take_second[j]}} & incoming_n[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < WINDOW; j++) begin
      if (5'(j) + advance < 5'(WINDOW)) begin
        window_key_n[j] <= window_next_n[j];
      end
    end
  end

  // Values stay where they were loaded, row r in slot r mod WINDOW, so they
  // need no shift. An even row's value is always the word's low half and an
  // odd row's its high half. A slot is written at most AHEAD rows past e, so
  // it never holds a recent row.
  always_ff @(posedge clk) begin
    for (int q = 0; q < WINDOW; q += 2) begin
      if (load_valid && load_slot == SLOT_BITS'(q)) begin
        window_value_n[q] <= ~load_word[31:0];
      end
      if (load_valid && (load_slot | SLOT_BITS'(1)) == SLOT_BITS'(q + 1) && (load_odd || load_rows == 2'd2)) begin
        window_value_n[q + 1] <= ~load_word[95:64];
      end
    end
  end

  // step groups
  // A fast row's finishing group holds only the stepped rows in its frame.
  // The result takes them from the back aggregate's group total, and after a
  // fast move the back value is not read again until the next rebuild or
  // partition restarts it, unless the start stayed at b, where every stepped
  // row lies in the frame anyway.
  // Registers that drive ports are held inverted (the _n names). ASAP7 has
  // only flip-flops with an inverted output, so each port bit then comes
  // straight from QN. An upright register would need an inverter at the
  // port, and synthesis cannot fold that into the unit that reads it.
  logic                group_valid_n;
  logic                group_reset_n;
  logic                group_clear_n;
  logic                group_move_n;
  logic                group_merge_n;
  logic                group_shift_n;
  logic [1:0]          group_aggregate_n;
  logic [K-1:0]        group_mask_n;
  logic [31:0]         group_value_n [K];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_n <= 1'b1;
    end else begin
      group_valid_n <= 1'b0;
    end
  end

  logic back_reset;
  logic back_clear;

  // The back aggregate does not depend on the order of a group's rows, so
  // group entry g takes the row among e + 1 to e + K whose number is g mod
  // K. That row is step_place[g] steps past e, and its value can only lie in
  // one of WINDOW / K slots. A kept first row is b = e - RECENT, whose slot
  // is one of the same group's.
  logic [K-1:0]           group_stepped;
  logic [$clog2(K)-1:0]   step_place [K];
  logic [SLOT_BITS-1:0]   step_slot [K];
  logic [31:0]            step_value [K];
  logic [K-1:0]           step_in;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      group_stepped[i] = (5'(i) < advance) && (5'(i) >= skip_count) && (!fast || hit_below[RECENT + i + 1]);
    end
    for (int g = 0; g < K; g++) begin
      step_place[g] = $clog2(K)'(g) - $clog2(K)'(e + 1'b1);
      step_slot[g] = SLOT_BITS'(e + 1'b1) + SLOT_BITS'(step_place[g]);
      if (back_kept && $clog2(K)'(e) == $clog2(K)'(g)) begin
        step_slot[g] = SLOT_BITS'(e - ROW_BITS'(RECENT));
      end
      step_value[g] = '0;
      for (int q = g; q < WINDOW; q += K) begin
        step_value[g] = step_value[g] | ({32{step_slot[g] == SLOT_BITS'(q)}} & window_value[q]);
      end
      step_in[g] = 1'b0;
      for (int i = 0; i < K; i++) begin
        step_in[g] = step_in[g] || (step_place[g] == $clog2(K)'(i) && group_stepped[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_reset_n <= !back_reset;
    group_clear_n <= !back_clear;
    group_move_n <= !(background_start || second_start);
    group_merge_n <= !second_start;
    group_shift_n <= !(swap && second_valid);
    group_aggregate_n <= ~cfg.aggregate;
    for (int g = 0; g < K; g++) begin
      group_mask_n[g] <= !(step_in[g] || (back_kept && $clog2(K)'(e) == $clog2(K)'(g)));
      group_value_n[g] <= ~(cfg.aggregate == AGG_COUNT ? 32'd1 : step_value[g]);
    end
  end

  assign group_valid = !group_valid_n;
  assign group_reset = !group_reset_n;
  assign group_clear = !group_clear_n;
  assign group_move = !group_move_n;
  assign group_merge = !group_merge_n;
  assign group_shift = !group_shift_n;
  assign group_aggregate = ~group_aggregate_n;
  assign group_mask = ~group_mask_n;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      group_value[i] = ~group_value_n[i];
    end
  end

  // ---------------------------------------------------------------------------
  // start pointer

  logic [ROW_BITS-1:0] s;
  logic [ROW_BITS-1:0] s_next;
  logic [ROW_BITS-1:0] b;
  logic [ROW_BITS-1:0] back_gap;
  logic                waiting_end_only;
  logic                start_front_hold;
  logic                back_ok;
  logic [31:0]         back_key;
  logic                prev_ok;
  logic [31:0]         prev_key;
  logic [31:0]         front_key [FRONT];
  logic [31:0]         front_key_n [FRONT];
  logic [SUFFIX_BITS-1:0] front_suffix [FRONT];
  logic [FRONT-1:0]    front_valid;
  logic [ROW_BITS-1:0] front_fetch;
  logic                start_done;
  logic                waiting_rebuild;

  // lo is the oldest row still needed: the frame start, held at least at the
  // floor, or the current row

  // The floor counts as soon as the row enters, before the start has moved,
  // so the next row's word can be written a cycle earlier. A rebuild reads
  // the ring down to the first row of its region (the guard), so lo stays at
  // or below that row until the start has passed it, which it does only after
  // the rebuild's last read. The guard follows b a cycle late, which only
  // holds lo back. The rebuild of a second middle segment starts past the
  // first, whose rows the front-stack macros already hold, so its guard is
  // its own first row. For the same reason a ready middle segment moves the
  // guard past its last row, so that a frame cut by the floor does not wait
  // at the swap for a word that the middle's rows held back. The guard stays
  // behind the current row, where the write limit would fall back to lo.
  logic [ROW_BITS-1:0] guard;
  logic [ROW_BITS-1:0] guard_idle;

  assign guard_idle = mid_ready && $signed(mid_end + 1'b1 - c) < 0 ? mid_end + 1'b1 : b;

  always_ff @(posedge clk) begin
    if (rst) begin
      guard <= '0;
    end else if (rebuild_start) begin
      guard <= rebuild_first;
    end else if (!rebuild_busy) begin
      guard <= guard_idle;
    end
  end

  // lo is min(max(s, floor), c, max(guard, s)), picked from compares that all
  // start at registers, since the input's capacity test follows it. The floor
  // lies 509 or 510 rows behind the current row, so it needs no compare with c.
  logic s_below_floor;
  logic s_below_c;
  logic guard_below_s;
  logic guard_below_floor;
  logic [ROW_BITS-1:0] lo_free;
  logic [ROW_BITS-1:0] lo_bound;

  assign s_below_floor = $signed(s - floor_row) < 0;
  assign s_below_c = $signed(s - c) < 0;
  assign start_reach_gap = e - {s[ROW_BITS-1:1], 1'b0};
  assign start_reach_valid = !start_unbounded && $signed(c - s) >= 0;
  assign start_next_taken = $signed(taken_end - {s[ROW_BITS-1:1], 1'b0}) > $signed(ROW_BITS'(RING_ROWS));
  assign guard_below_s = $signed(guard - s) < 0;
  assign guard_below_floor = $signed(guard - floor_row) < 0;

  // A CURRENT ROW start on a new key, or a FOLLOWING start with an offset
  // above 0, settles at or after c, so lo is c from the row's first cycle and
  // not only once the start has moved. The rows that the start still passes
  // lie in the front stack or at or above the guard, whose branch of the write
  // limit stays as it is. A PRECEDING end may still read rows below c from the
  // ring and is left out.
  logic start_from_row;
  logic row_starts_at_row;

  assign row_starts_at_row = row_config.end_mode != END_PRECEDING
                          && ((row_config.start_mode == START_CURRENT
                               && (row_new_partition || row_start_threshold != start_threshold))
                           || (row_config.start_mode == START_FOLLOWING && row_config.start_offset != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_from_row <= 1'b0;
    end else if (entering) begin
      start_from_row <= row_starts_at_row;
    end
  end

  assign lo_free = s_below_floor ? floor_row : (s_below_c ? s : c);
  assign lo_bound = guard_below_s ? s : guard;
  assign lo_now = start_unbounded || start_from_row ? c
                : ((guard_below_s ? s_below_floor : guard_below_floor) ? lo_bound : lo_free);

  // A row whose floor lies above the start but not above the guard takes lo
  // from that floor as it enters, so that the reach of a long frame does not
  // lag the row by a cycle. Any other row keeps lo_now for a cycle, which
  // only holds the reach back.
  logic floor_entered;

  assign floor_entered = row_config.start_mode != START_UNBOUNDED
                      && $signed(s - row_floor) < 0
                      && $signed(guard - row_floor) >= 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      lo <= '0;
    end else if (entering && floor_entered) begin
      lo <= row_floor;
    end else begin
      lo <= lo_now;
    end
  end

  // The ring need not keep the rows that the front stack holds. While the
  // guard lies behind the current row, the input's writes are therefore
  // limited by min(c, max(guard, s)) instead of lo, which lets rows run ahead
  // of a frame of 512 rows. The end pointer still stops at the reach that lo
  // gives, so no result depends on how far ahead the input got. Where the
  // guard has reached c, lo is kept, because the earlier writes there delayed
  // the end window's refill in the 448/56 pattern and brought no such frame
  // to the required rate. An UNBOUNDED start instead keeps every row that the
  // end window has not read yet, from fetch_row on, since the rows after a
  // PRECEDING end still go into the running aggregate.
  logic guard_below_c;
  logic fetch_below_c;
  logic [ROW_BITS-1:0] ring_oldest_now;
  logic [ROW_BITS-1:0] ring_oldest_n;

  assign guard_below_c = $signed(guard - c) < 0;
  assign fetch_below_c = $signed(fetch_row - c) < 0;
  assign ring_oldest_now = start_unbounded ? (fetch_below_c ? fetch_row : c)
                         : !guard_below_c ? lo_now
                         : (guard_below_s ? (s_below_c ? s : c) : guard);

  // Such a row also sets the write limit to its own number as it enters, a
  // cycle before ring_oldest_now gives it. The guard's next value is b, the
  // rebuild's first row (at or above b) or the guard itself, so both are
  // tested against the row. The early load is taken only while the end
  // window has at most REFILL_NEAR written rows left to read: further behind,
  // it moves the input's word write into the cycle of the end window's
  // refill read, which then slips a cycle (448/56 keys, 448 FOLLOWING). The
  // write limit is then the one that ring_oldest_now gives a cycle later.
  localparam int REFILL_NEAR = 8;

  logic oldest_entered;
  logic refill_caught_up;

  assign refill_caught_up = (written_end - fetch_row) <= ROW_BITS'(REFILL_NEAR);
  assign oldest_entered = row_starts_at_row && refill_caught_up
                       && $signed(guard - row_number) >= 0 && $signed(b - row_number) >= 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_oldest_n <= '1;
    end else if (entering && oldest_entered) begin
      ring_oldest_n <= ~row_number;
    end else begin
      ring_oldest_n <= ~ring_oldest_now;
    end
  end

  assign ring_oldest = ~ring_oldest_n;

  logic [K-1:0]        pop;
  logic [K-1:0]        in_front;
  logic [FRONT-1:0]    start_slots;
  logic [K-1:0]        have;
  logic [K-1:0]        front_at_least;
  logic [ROW_BITS-1:0] front_left;
  logic [ROW_BITS-1:0] floor_gap;

  // Start window entries sit in slot r mod FRONT (see the refill below). The
  // next K rows fall into different classes r mod K, so class c reads one of
  // FRONT / K slots and makes its compare before the classes are put back in
  // row order.
  logic [K-1:0]         class_valid;
  logic [31:0]          class_key [K];
  logic [K-1:0]         class_at_least;
  logic [$clog2(K)-1:0] place_class [K];

  // Any K slots in a row hold one slot of each class, so class c reads the
  // slot of start_slots that lies in it.
  always_comb begin
    for (int c = 0; c < K; c++) begin
      class_key[c] = '0;
      class_valid[c] = 1'b0;
      for (int q = c; q < FRONT; q += K) begin
        class_key[c] = class_key[c] | ({32{start_slots[q]}} & front_key[q]);
        class_valid[c] = class_valid[c] || (start_slots[q] && front_valid[q]);
      end
      class_at_least[c] = $signed({{2{class_key[c][31]}}, class_key[c]}) >= $signed(start_threshold);
    end
    for (int i = 0; i < K; i++) begin
      place_class[i] = $clog2(K)'(s) + $clog2(K)'(i);
    end
  end

  // front_left is b - s and floor_gap the floor - s, both kept in registers
  // so that the pop decision holds one compare
  always_comb begin
    for (int i = 0; i < K; i++) begin
      in_front[i] = $signed(front_left) > $signed(ROW_BITS'(i));
      have[i] = class_valid[place_class[i]];
      front_at_least[i] = class_at_least[place_class[i]];
      pop[i] = have[i] && in_front[i]
            && (!front_at_least[i] || $signed(floor_gap) > $signed(ROW_BITS'(i)));
    end
  end

  logic [4:0] pop_count;
  logic [K:0] pop_stop;

  always_comb begin
    pop_count = 5'(K);
    for (int i = K - 1; i >= 0; i--) begin
      if (!pop[i]) begin
        pop_count = 5'(i);
      end
    end
  end

  // leading pops, one-hot
  always_comb begin
    for (int i = 0; i <= K; i++) begin
      pop_stop[i] = i == K || !pop[i];
      for (int m = 0; m < i; m++) begin
        pop_stop[i] = pop_stop[i] && pop[m];
      end
    end
  end

  // The entry after a full pop is compared as well, so that a pop of K
  // entries settles in its own cycle. Its slot is the one just past the run
  // of start_slots.
  logic [FRONT-1:0]      close_slot;
  logic [31:0]           close_key;
  logic                  close_have;
  logic                  close_in_front;
  logic                  close_found;

  always_comb begin
    close_key = '0;
    close_have = 1'b0;
    for (int q = 0; q < FRONT; q++) begin
      close_slot[q] = start_slots[(q + FRONT - 1) % FRONT] && !start_slots[q];
      close_key = close_key | ({32{close_slot[q]}} & front_key[q]);
      close_have = close_have || (close_slot[q] && front_valid[q]);
    end
  end

  assign close_in_front = $signed(front_left) > $signed(ROW_BITS'(K));
  assign close_found = close_have && close_in_front && !($signed(floor_gap) > $signed(ROW_BITS'(K)))
                    && $signed({{2{close_key[31]}}, close_key}) >= $signed(start_threshold);

  // outcome of the front search this cycle
  logic       front_active;
  logic       front_found;
  logic       front_exhausted;

  assign front_active = busy && !start_done && !waiting_rebuild && !start_unbounded
                     && front_left != '0;
  assign front_found = front_active && (|(pop_stop[K-1:0] & have & in_front) || (pop_stop[K] && close_found));
  assign front_exhausted = front_active && (|(pop_stop[K-1:0] & ~in_front) || (pop_stop[K] && !close_in_front));
  assign front_take = front_active ? pop_count : 5'd0;

  // back region and the fast path
  logic                back_phase;
  logic                end_known_now;
  logic                back_short;
  logic [K:0]          gap_negative;
  logic                back_at_least;
  logic                back_first_out;
  logic                fast_ok;
  logic                back_holds_start;
  logic                empty_back;
  logic                need_rebuild;
  logic                start_settle;

  assign back_phase = busy && !start_done && !waiting_rebuild
                   && (start_unbounded || front_left == '0);
  assign end_known_now = end_done || end_settle;
  assign back_short = $signed(back_gap - ROW_BITS'(RECENT - 1)) <= 0;

  // A back region one row longer than the recent rows is summed from them as
  // well when its first row cannot hold the start, which frames of RECENT + 1
  // rows meet on every row.
  assign back_at_least = $signed({{2{back_key[31]}}, back_key}) >= $signed(start_threshold);
  assign back_first_out = !back_at_least || $signed(b - floor_row) < 0;
  assign fast_ok = back_short || (back_gap == ROW_BITS'(RECENT) && (back_first_out || back_kept));
  assign back_holds_start = back_ok && !back_first_out;

  // A start that moved onto a recent row by the fast search is marked
  // (first_kept). Once the row has left the recent rows, a back region of
  // RECENT + 1 rows that starts there is still summed by the fast path. Its
  // first row's value is read from its own value slot into the step group's
  // entry of row e + K, which no row takes while the end settles with fewer
  // than K steps.
  assign back_kept = first_kept && !back_ok && back_gap == ROW_BITS'(RECENT) && !back_first_out;

  // back region empty after this cycle's steps, one compare per step count
  always_comb begin
    for (int a = 0; a <= K; a++) begin
      gap_negative[a] = $signed(back_gap + ROW_BITS'(a)) < 0;
    end
  end

  assign empty_back = |(gap_negative & advance_by);

  // fast path over the recent rows and the rows stepped this cycle
  logic [FAST_ROWS-1:0] reach;
  logic [FAST_ROWS-1:0] passed;

  // passed[i]: window row i is at or before the frame end after this cycle's steps
  always_comb begin
    for (int i = 0; i < FAST_ROWS; i++) begin
      if (i < RECENT) begin
        passed[i] = 1'b1;
      end else if (i == RECENT) begin
        passed[i] = end_active && step[0];
      end else begin
        passed[i] = passed[i-1] && step[i - RECENT];
      end
    end
  end
  logic [FAST_ROWS-1:0] at_least;
  logic [FAST_ROWS-1:0] window_at_least;
  logic [ROW_BITS-1:0] fast_s;

  // Window row i is e - RECENT + 1 + i. Its distance past b is the kept gap
  // plus a constant, and its distance past the floor is ~floor_ahead plus a
  // constant, since floor_ahead holds the floor - e - 1.
  always_comb begin
    for (int i = 0; i < FAST_ROWS; i++) begin
      reach[i] = $signed(back_gap + ROW_BITS'(i - (RECENT - 1))) >= 0 && passed[i];
      window_at_least[i] = $signed(entry_key[i]) >= $signed(start_threshold);
      at_least[i] = reach[i] && window_at_least[i] && $signed(~floor_ahead + ROW_BITS'(i - (RECENT - 1))) >= 0;
    end
  end

  // The start registers take the key at the new start and the one before it,
  // through one-hot selects over FAST_ROWS + 1 entries rather than a mux over
  // the whole window. The one-hot is taken straight from the hits: the first
  // row that hits, or without a hit the row after this cycle's last step.
  // hit_below[i] is set when a row below row i hits, which also gives the
  // mask of the rows that the fast path sums.
  logic [FAST_ROWS:0]  fast_first;
  logic [31:0]         fast_first_key;
  logic [31:0]         fast_before_key;
  logic                fast_before_at_least;

  always_comb begin
    for (int i = 0; i <= FAST_ROWS; i++) begin
      hit_below[i] = 1'b0;
      for (int m = 0; m < i; m++) begin
        hit_below[i] = hit_below[i] || at_least[m];
      end
    end
    for (int i = 0; i < FAST_ROWS; i++) begin
      fast_first[i] = at_least[i] && !hit_below[i];
    end
    fast_first[FAST_ROWS] = 1'b0;
    for (int a = 0; a <= K; a++) begin
      fast_first[RECENT + a] = fast_first[RECENT + a] || (!hit_below[FAST_ROWS] && advance_by[a]);
    end
  end

  always_comb begin
    fast_first_key = '0;
    fast_before_key = '0;
    fast_before_at_least = 1'b0;
    for (int i = 0; i <= FAST_ROWS; i++) begin
      fast_first_key = fast_first_key | ({32{fast_first[i]}} & window_key[i]);
    end
    for (int i = 0; i < FAST_ROWS; i++) begin
      fast_before_key = fast_before_key | ({32{fast_first[i + 1]}} & window_key[i]);
      fast_before_at_least = fast_before_at_least || (fast_first[i + 1] && window_at_least[i]);
    end
  end

  assign fast_s = plus_place(e - ROW_BITS'(RECENT - 1), fast_first);

  // Without a hit the search ends one row past the frame end (fast_s is
  // e + advance + 1). The place of b in the window is decoded from the kept
  // gap, so the search's one-hot tells whether the start stays at b. A jump
  // leaves an empty front stack, where s is b, so the start moves exactly
  // when it leaves b.
  logic                fast_hit;
  logic [FAST_ROWS:0]  place_at_b;
  logic                fast_at_b;
  logic                fast_moves;

  always_comb begin
    for (int i = 0; i <= FAST_ROWS; i++) begin
      place_at_b[i] = back_gap == ROW_BITS'(RECENT - 1 - i);
    end
  end

  assign fast_hit = |at_least;
  assign fast_at_b = |(fast_first & place_at_b);
  assign jump = (fast && !back_kept) || follow;
  assign fast_moves = jump && !fast_at_b;

  // a settle in the back region finishes the row in the same cycle, so it
  // waits for room in the result pipeline
  logic middle_holds_start;
  logic middle_done;

  assign middle_holds_start = $signed({{2{mid_key[31]}}, mid_key}) >= $signed(start_threshold)
                           && $signed(b - floor_row) >= 0;

  // The middle segment can be swapped in as its rebuild writes the last word,
  // because that word goes into the start window in the same cycle.
  assign middle_done = mid_ready || (rebuild_done && !second_valid && !waiting_rebuild);

  // A start found among the recent rows before the end settles moves there at
  // once (follow), and b with it. Otherwise a row whose end steps K rows in
  // its first cycle would find a back region of RECENT + K rows in the next
  // and rebuild, although the whole frame lies among the recent rows.
  always_comb begin
    fast = 1'b0;
    follow = 1'b0;
    need_rebuild = 1'b0;
    start_settle = 1'b0;
    swap = 1'b0;
    if (back_phase) begin
      if (start_unbounded) begin
        start_settle = 1'b1;
      end else if (mid_valid) begin
        if (middle_holds_start) begin
          start_settle = 1'b1;
        end else if (middle_done) begin
          swap = 1'b1;
        end
      end else if (rebuild_busy) begin
        start_settle = 1'b0;
      end else if (!back_gap[ROW_BITS-1] && back_holds_start) begin
        start_settle = 1'b1;
      end else if (end_known_now) begin
        if (!fast_ok) begin
          need_rebuild = 1'b1;
        end else if (done_ready) begin
          start_settle = 1'b1;
          fast = !empty_back;
        end
      end else if (!fast_ok) begin
        need_rebuild = 1'b1;
      end else begin
        follow = fast_hit && !back_kept;
      end
    end
    if (front_found) begin
      start_settle = 1'b1;
    end

    // a start that pops the whole front stack may stop at the middle's first row
    if (front_exhausted && mid_valid && middle_holds_start) begin
      start_settle = 1'b1;
    end
  end

  // The next back region is rebuilt behind the front stack once the rows left
  // in the front are about as many as the rebuild takes cycles, so the swap
  // finds it ready and the segments stay balanced. A front stack whose last
  // pop came four or more cycles after the one before counts four times its
  // rows, so that the middle segment takes in more of a back region that grows
  // faster than the front drains. One whose last pop took two or more entries
  // counts half its rows, since the start then passes about two of them a
  // cycle. The pace is measured again for every new front stack.
  logic [3:0]          pop_gap;
  logic                slow;
  logic                wide_pops;
  logic                paced;
  logic [3:0]          pace;
  logic [ROW_BITS+1:0] front_time;
  logic [ROW_BITS-1:0] back_rows;

  always_ff @(posedge clk) begin
    if (rst || partition_reset || need_rebuild || fast || follow || swap) begin
      pop_gap <= '0;
      slow <= 1'b0;
      wide_pops <= 1'b0;
      paced <= 1'b0;
      pace <= '0;
    end else if (front_take != 5'd0) begin
      pop_gap <= '0;
      slow <= pop_gap >= 4'd3;
      wide_pops <= front_take >= 5'd2;
      paced <= 1'b1;
      if (paced) begin
        pace <= (&pop_gap) ? pop_gap : pop_gap + 1'b1;
      end
    end else if (!(&pop_gap)) begin
      pop_gap <= pop_gap + 1'b1;
    end
  end

  assign front_time = slow ? {front_left, 2'b00}
                    : wide_pops ? {3'b000, front_left[ROW_BITS-1:1]}
                    : {2'b00, front_left};
  assign back_rows = back_gap + 1'b1;

  // cycles until the front stack runs out at its pace
  // A front stack's first pop follows the window's refill, so its pace is
  // known only from the second pop on, and until then this is zero.
  logic [ROW_BITS+3:0] drain_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_time <= '0;
    end else begin
      drain_time <= front_left * pace;
    end
  end

  // Until a partition's start first moves there is no front stack, and the
  // start waits on the partition's first row until the start threshold passes
  // that row's key. Once the threshold has at most half the PRECEDING offset
  // left to go, the back region is rebuilt in the background, so the first
  // move finds about half of the frame in the front stack.
  logic        untouched;
  logic [35:0] start_gap;
  logic        start_near;

  assign untouched = s == b && b == first;
  assign start_gap = 36'($signed({{2{back_key[31]}}, back_key}) - $signed(start_threshold));
  assign start_near = $signed(start_gap) > 0 && $signed({start_gap[34:0], 1'b0} - {4'd0, cfg.start_offset}) <= 0;

  // A frame wider than the ring first moves its start at the floor, 511 rows
  // after the partition's first row whatever the offset. So the first rebuild
  // also starts once the floor lies less than half the ring below that row
  // (floor_gap is the floor - s, and s is the first row while untouched).
  logic floor_near;

  assign floor_near = $signed(floor_gap) > -$signed(ROW_BITS'(RING_ROWS / 2));

  // A fast move of a back region one row past the recent rows changes b in
  // the same cycle, so the rebuild then waits a cycle for the new b. In a
  // frame of 10 to 14 rows the back holds 9 rows only once the front has run
  // out, so there the middle segment starts from 5 back rows instead.
  assign background_start = busy && !mid_valid && !rebuild_busy && !waiting_rebuild && !need_rebuild && !fast && !follow
                         && !start_unbounded && !partition_reset
                         && ($signed(back_rows - ROW_BITS'(RECENT)) > 0
                          || ($signed(back_rows - ROW_BITS'(4)) > 0 && $signed(e - s - ROW_BITS'(RECENT)) > 0
                              && $signed(e - s - ROW_BITS'(2 * RECENT - 2)) < 0))
                         && (($signed(s - b) < 0 && front_time <= {2'b00, back_rows} + (ROW_BITS+2)'(8))
                          || (untouched && back_ok && (start_near || floor_near)));

  // Behind a ready middle segment and a front stack that drains slowly, or a
  // start that has not moved yet, the back region is rebuilt as a second
  // middle segment. The rows that arrive while the front lasts then need no
  // rebuild after the swap, which makes the second segment the middle one.
  // Behind a slow front stack the rebuild starts as late as it can and still
  // finish before the front runs out, taking two rows a cycle, its rate while
  // the input's writes wait for it. Rows that arrive after it are rebuilt as
  // soon as the swap frees the second place. Before the start's first move
  // the second segment waits until the back region holds as many rows as the
  // first.
  logic [ROW_BITS-1:0] middle_rows;

  assign middle_rows = mid_end - b + 1'b1;
  assign second_start = busy && (slow || untouched) && mid_valid && mid_ready && !second_valid && !rebuild_busy
                     && !waiting_rebuild && !swap && !start_unbounded && !partition_reset
                     && $signed(e - mid_end - ROW_BITS'(RECENT)) > 0
                     && (untouched ? $signed(e - mid_end - middle_rows) >= 0
                         : (ROW_BITS+5)'(e - mid_end) + (ROW_BITS+5)'(16) >= {drain_time, 1'b0});

  assign rebuild_start = need_rebuild || background_start || second_start;
  assign rebuild_first = second_start ? mid_end + 1'b1 : b;
  assign rebuild_last = e;
  assign rebuild_aggregate = cfg.aggregate;

  always_ff @(posedge clk) begin
    if (rst || partition_reset) begin
      mid_valid <= 1'b0;
      mid_ready <= 1'b0;
      second_valid <= 1'b0;
      second_ready <= 1'b0;
    end else if (background_start) begin
      mid_valid <= 1'b1;
      mid_ready <= 1'b0;
    end else if (second_start) begin
      second_valid <= 1'b1;
      second_ready <= 1'b0;
    end else if (swap) begin
      mid_valid <= second_valid;
      mid_ready <= second_valid && (second_ready || (rebuild_done && !waiting_rebuild));
      second_valid <= 1'b0;
    end else if (rebuild_done && !waiting_rebuild) begin
      if (second_valid) begin
        second_ready <= 1'b1;
      end else begin
        mid_ready <= mid_valid;
      end
    end
  end

  // An empty segment place copies the back region's end and key in every
  // cycle, so the start that fills it needs no enable of its own. Its gate
  // then waits only for the valid bit and the swap, never for the rebuild
  // decision. Nothing reads a place while it is empty, and a second segment
  // exists only behind a middle one.
  always_ff @(posedge clk) begin
    if (!mid_valid) begin
      mid_end <= e;
      mid_key <= back_key;
    end else if (swap) begin
      mid_end <= second_end;
      mid_key <= second_key;
    end
    if (!second_valid) begin
      second_end <= e;
      second_key <= back_key;
    end
  end

  // The rebuild's reads of the start copy go ahead of the input's writes
  // while the start waits for the rebuild, or while the ring already holds
  // more than 16 rows past the frame end. Either way the held write delays
  // no result, and the rebuild runs at two rows a cycle instead of one.
  logic rebuild_priority_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild_priority_n <= 1'b1;
    end else begin
      rebuild_priority_n <= !(need_rebuild || (waiting_rebuild && !rebuild_done)
                           || (back_phase && mid_valid && !mid_ready && !middle_holds_start)
                           || $signed(written_end - e) > $signed(ROW_BITS'(16)));
    end
  end

  assign rebuild_priority = !rebuild_priority_n;

  // the frame cannot grow past the lane's reach once the start is known
  // While the start waits among the recent rows it lies within RECENT rows of the
  // frame end, so a blocked end pointer is held by the current row alone.
  assign waiting_end_only = back_phase && back_short && !back_holds_start;

  // A peer of the row before has the same start threshold, so its start stays
  // where that row's settled unless the floor has passed it. lo is then final
  // from the row's first cycle, and the end need not wait for start_done.
  logic start_repeats;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_repeats <= 1'b0;
    end else if (entering) begin
      start_repeats <= !row_new_partition && row_start_threshold == start_threshold;
    end
  end

  // lo has reached the rule's value, tested with parallel compares so that the
  // end decision gains no logic level; a guard that held lo back fails it
  logic lo_reached;

  assign lo_reached = start_unbounded || start_from_row ? lo == c
                    : (lo == c && !s_below_c)
                   || (lo == s && !s_below_floor && s_below_c)
                   || (lo == floor_row && s_below_floor);
  // A settled start between the floor and c is the rule's lo itself, so the
  // end can stop at its reach while lo still holds the start's old value.
  assign start_final = start_reach_valid && !s_below_floor && (start_done || start_repeats || !s_below_c);
  assign lo_final = lo_reached
                 && (start_unbounded || start_from_row || start_done || waiting_end_only || $signed(c - s) <= 0
                  || (start_repeats && !s_below_floor));

  // finishing the row
  logic end_ready;
  logic start_ready;

  assign end_ready = end_done || end_settle;
  assign start_ready = start_done || start_settle;
  assign finishing = busy && end_ready && start_ready && done_ready;

  // start state
  // The last row the start passes is picked by the pops or the fast search,
  // and its compare with the start threshold is picked along with it from the
  // compares the search has already made.
  logic                start_moves;
  logic [31:0]         popped_key;
  logic                popped_at_least;
  logic                prev_at_least;

  assign prev_at_least = $signed({{2{prev_key[31]}}, prev_key}) >= $signed(start_threshold);
  assign start_moves = (front_active && pop[0]) || fast_moves;

  // the last popped entry's class, one-hot
  logic [K-1:0] popped_class;
  logic [31:0]  popped_front_key;

  always_comb begin
    popped_front_key = '0;
    for (int c = 0; c < K; c++) begin
      popped_class[c] = 1'b0;
      for (int i = 0; i < K; i++) begin
        popped_class[c] = popped_class[c] || (pop_stop[i + 1] && place_class[i] == $clog2(K)'(c));
      end
      popped_front_key = popped_front_key | ({32{popped_class[c]}} & class_key[c]);
    end
  end

  always_comb begin
    popped_key = prev_key;
    popped_at_least = prev_at_least;
    if (front_active && pop[0]) begin
      popped_key = popped_front_key;
      popped_at_least = 1'b0;
      for (int i = 0; i < K; i++) begin
        popped_at_least = popped_at_least || (pop_stop[i + 1] && front_at_least[i]);
      end
    end
    if (fast_moves && fast_first[0]) begin
      popped_key = back_key;
      popped_at_least = back_at_least;
    end else if (fast_moves) begin
      popped_key = fast_before_key;
      popped_at_least = fast_before_at_least;
    end
  end

  always_comb begin
    s_next = s + ROW_BITS'(front_take);
    if (jump) begin
      s_next = fast_s;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_done <= 1'b0;
      waiting_rebuild <= 1'b0;
    end else begin
      if (entering) begin
        start_done <= 1'b0;
      end else if (start_settle && !finishing) begin
        start_done <= 1'b1;
      end
      if (need_rebuild) begin
        waiting_rebuild <= 1'b1;
      end else if (rebuild_done) begin
        waiting_rebuild <= 1'b0;
      end
    end
  end

  // The back aggregate restarts before the rows of a partition's first step
  // cycle and at a rebuild. Behind an empty frame it is cleared after this
  // cycle's rows, which all lie before the new back region.
  logic partition_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      partition_started <= 1'b0;
    end else begin
      partition_started <= partition_reset;
    end
  end

  assign back_reset = need_rebuild || partition_started;
  assign back_clear = start_settle && back_phase && !start_unbounded && end_known_now
                   && (empty_back || (fast && !fast_hit));

  logic [ROW_BITS-1:0] s_update;
  logic [ROW_BITS-1:0] b_update;
  logic                back_ok_update;
  logic                empty_settle;

  assign empty_settle = start_settle && back_phase && !start_unbounded && empty_back && end_known_now;

  always_comb begin
    s_update = s_next;
    b_update = b;
    back_ok_update = back_ok;
    if (need_rebuild) begin
      b_update = e + 1'b1;
      back_ok_update = 1'b1;
    end else if (swap) begin
      b_update = mid_end + 1'b1;
    end else if (jump) begin
      b_update = fast_s;
      if (!fast_hit) begin
        back_ok_update = 1'b1;
      end else if (!fast_at_b) begin
        back_ok_update = 1'b0;
      end
    end else if (empty_settle) begin
      b_update = plus_place(e + 1'b1, advance_place);
      back_ok_update = 1'b1;
    end
    if (partition_reset) begin
      s_update = row_first;
      b_update = row_first;
      back_ok_update = 1'b1;
    end
  end

  // front_left and floor_gap are formed for every outcome and then selected,
  // so that no subtraction waits for the late selects (fast, need_rebuild,
  // swap, entering). A fast settle leaves b at the new start. While b and the
  // floor stay, the pops come off the registers themselves, which hold b - s
  // and the floor - s.
  logic [ROW_BITS-1:0] left_update;
  logic [ROW_BITS-1:0] gap_kept;
  logic [ROW_BITS-1:0] gap_entered;
  logic [ROW_BITS-1:0] back_gap_update;

  always_comb begin
    left_update = front_left - ROW_BITS'(front_take);
    if (need_rebuild) begin
      left_update = e - s + 1'b1;
    end else if (swap) begin
      left_update = mid_end - s + 1'b1;
    end else if (fast) begin
      left_update = '0;
    end else if (empty_settle) begin
      left_update = plus_place(e - s + 1'b1, advance_place);
    end
    if (partition_reset) begin
      left_update = '0;
    end
  end

  always_comb begin
    gap_kept = floor_gap - ROW_BITS'(front_take);
    gap_entered = row_floor - s - ROW_BITS'(front_take);
    if (jump) begin
      gap_kept = minus_place(floor_ahead + ROW_BITS'(RECENT), fast_first);
      gap_entered = minus_place(row_floor - e + ROW_BITS'(RECENT - 1), fast_first);
    end
  end

  // e - b, kept so that the start decision compares a register with
  // constants. Each outcome adds this cycle's steps to an early difference.
  // A jump moves b to fast_s, which lies RECENT - 1 - i rows past the old e
  // for the search's one-hot i.
  always_comb begin
    back_gap_update = plus_place(back_gap, advance_place);
    if (need_rebuild) begin
      back_gap_update = ROW_BITS'(advance) - 1'b1;
    end else if (swap) begin
      back_gap_update = plus_place(e - mid_end - 1'b1, advance_place);
    end else if (jump) begin
      back_gap_update = minus_place(ROW_BITS'(advance) + ROW_BITS'(RECENT - 1), fast_first);
    end else if (empty_settle) begin
      back_gap_update = '1;
    end
    if (partition_reset) begin
      back_gap_update = plus_place(e - row_first, advance_place);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s <= '0;
      b <= '0;
      back_gap <= '1;
      back_ok <= 1'b1;
      prev_ok <= 1'b0;
      front_left <= '0;
      floor_gap <= '0;
    end else begin
      s <= s_update;
      b <= b_update;
      back_gap <= back_gap_update;
      back_ok <= back_ok_update;
      front_left <= left_update;
      if (partition_reset) begin
        floor_gap <= row_floor - row_first;
      end else if (entering) begin
        floor_gap <= gap_entered;
      end else begin
        floor_gap <= gap_kept;
      end
      if (partition_reset) begin
        prev_ok <= 1'b0;
      end else if (start_moves) begin
        prev_ok <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_moves) begin
      prev_key <= popped_key;
    end
  end

  // slots of the K rows from s
  // Bit q is set when (q - s) mod FRONT < K, so the start window's selects
  // come from a register instead of an adder and a decode of s. It follows
  // s_update, and a pop turns the ring by the one-hot pop count.
  function automatic logic [FRONT-1:0] slots_from(input logic [ROW_BITS-1:0] row);
    for (int q = 0; q < FRONT; q++) begin
      slots_from[q] = FRONT_BITS'(FRONT_BITS'(q) - FRONT_BITS'(row)) < FRONT_BITS'(K);
    end
  endfunction

  logic [K:0]       take_by;
  logic [FRONT-1:0] slots_update;
  logic [FRONT-1:0] window_slots;

  // slots of window row 0, turned by the search's one-hot after a jump
  assign window_slots = slots_from(e - ROW_BITS'(RECENT - 1));

  always_comb begin
    for (int i = 0; i <= K; i++) begin
      take_by[i] = front_active ? pop_stop[i] : i == 0;
    end
    for (int q = 0; q < FRONT; q++) begin
      slots_update[q] = 1'b0;
      for (int i = 0; i <= K; i++) begin
        slots_update[q] = slots_update[q] || (take_by[i] && start_slots[(q + FRONT - i) % FRONT]);
      end
    end
    if (jump) begin
      for (int q = 0; q < FRONT; q++) begin
        slots_update[q] = 1'b0;
        for (int i = 0; i <= FAST_ROWS; i++) begin
          slots_update[q] = slots_update[q] || (fast_first[i] && window_slots[(q + 2 * FRONT - i) % FRONT]);
        end
      end
    end
    if (partition_reset) begin
      slots_update = slots_from(row_first);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_slots <= slots_from('0);
    end else begin
      start_slots <= slots_update;
    end
  end

  // Row b keeps its value slot until row b + WINDOW is loaded there, which
  // can happen while b is still RECENT rows behind e, for example while the
  // output holds back its peers. The mark is dropped then, so that such a
  // frame is rebuilt rather than summed from a reloaded slot. The other moves
  // of b set back_ok, which is cleared again only by a fast move that renews
  // the mark, or are swaps, which need mid_valid, so the mark is gone by the
  // edge that moves b. The registered mid_valid is used rather than the
  // start's late outcomes.
  assign first_reloaded = load_valid && (b[0] ? (load_slot | SLOT_BITS'(1)) == SLOT_BITS'(b) && (load_odd || load_rows == 2'd2)
                                                : load_slot == SLOT_BITS'(b));

  always_ff @(posedge clk) begin
    if (rst || partition_reset) begin
      first_kept <= 1'b0;
    end else if (start_moves) begin
      first_kept <= fast_moves && |fast_first[RECENT-1:0];
    end else if (first_reloaded || mid_valid) begin
      first_kept <= 1'b0;
    end
  end

  // the key of the back region's first row
  logic back_empty_now;
  assign back_empty_now = (second_valid ? $signed(e - second_end - 1'b1) < 0
                          : mid_valid ? $signed(e - mid_end - 1'b1) < 0
                          : back_gap[ROW_BITS-1])
                       || need_rebuild || background_start || second_start;

  // The new first row of the back region is the fast search's first row or
  // the first row kept in this cycle's steps. Both keys are selected early,
  // and the late fast decision picks between them at the register.
  logic        back_from_fast;
  logic [31:0] kept_key;

  assign back_from_fast = jump && fast_hit;

  always_comb begin
    kept_key = '0;
    for (int i = 0; i <= K; i++) begin
      kept_key = kept_key | ({32{kept_first == 5'(i)}} & window_key[RECENT + i]);
    end
  end

  always_ff @(posedge clk) begin
    if (back_from_fast) begin
      back_key <= fast_first_key;
    end else if (back_empty_now && stepping) begin
      back_key <= kept_key;
    end
  end

  // front window: refill from the front-stack macros, or loaded by a rebuild
  // Each entry sits in its row's slot and has its own valid bit, so a
  // rebuild's entries, which come last row first, go straight into the window
  // wherever they fall in it. A middle segment rebuilt behind the front stack
  // is then mostly in the window at the swap, which keeps the window.
  logic [ROW_BITS-1:0] front_end;
  logic                front_issue;
  logic                front_request;
  logic [ROW_BITS-1:0] front_request_row;
  logic                front_read_valid;
  logic                front_load_valid;
  logic [ROW_BITS-1:0] front_read_row;
  logic [ROW_BITS-1:0] front_load_row;
  logic                front_request_both;
  logic                front_read_both;
  logic                front_load_both;
  logic [127:0]        front_load_even;
  logic [127:0]        front_load_odd;
  logic                front_flush;

  // the window restarts whenever the start leaves the front stack other than
  // by popping or by a swap
  assign front_flush = partition_reset || need_rebuild || fast || follow;

  // the fetch address restarts from the registered start a cycle later
  logic front_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_restart <= 1'b0;
    end else begin
      front_restart <= need_rebuild || fast || follow;
    end
  end

  // A rebuild entry that meets a word read from the macros is dropped. When
  // that happens to the first rows of the middle segment, the refill reads on
  // into it once its rebuild is done, so the swap finds those entries back in
  // the window instead of waiting for the macros.
  logic mid_dropped;

  always_ff @(posedge clk) begin
    if (rst || partition_reset || need_rebuild || fast || follow || background_start || swap) begin
      mid_dropped <= 1'b0;
    end else if (entry_valid && front_load_valid && mid_valid && !second_valid
                 && entry_row - b < ROW_BITS'(RECENT)) begin
      mid_dropped <= 1'b1;
    end
  end

  assign front_end = mid_ready && mid_dropped ? mid_end + 1'b1 : b;

  // A word whose rows the window already holds, or which the start has
  // passed, is skipped without a read.
  logic [ROW_BITS-1:0] fetch_slot;
  logic                fetch_behind;
  logic                fetch_room;
  logic                fetch_both;
  logic                fetch_skip;

  assign fetch_slot = front_fetch - s;
  assign fetch_behind = $signed(fetch_slot) < 0;
  assign fetch_room = $signed(fetch_slot) <= $signed(ROW_BITS'(FRONT_REACH - 2));
  assign fetch_both = !front_fetch[0] && $signed(front_fetch + 1'b1 - front_end) < 0;
  assign fetch_skip = fetch_room && front_valid[FRONT_BITS'(front_fetch)]
                   && (!fetch_both || front_valid[FRONT_BITS'(front_fetch + 1'b1)]);

  // A read is decided a cycle before it goes to the macros, so the enable
  // that the rebuild's write port yields to comes from a register. A request
  // or read in flight at a flush is dropped.
  logic fetch_active;

  assign fetch_active = !waiting_rebuild && !front_restart && !fetch_behind
                     && $signed(front_fetch - front_end) < 0;
  assign front_issue = fetch_active && fetch_room && !fetch_skip;
  assign front_ce = front_request;
  assign front_addr = front_request_row[8:1];

  always_ff @(posedge clk) begin
    if (rst || front_flush) begin
      front_request <= 1'b0;
      front_read_valid <= 1'b0;
      front_load_valid <= 1'b0;
    end else begin
      front_request <= front_issue;
      front_read_valid <= front_request;
      front_load_valid <= front_read_valid;
    end
  end

  // A read carries the rows that it was issued for to its load. The refill's
  // end moves up when a middle segment becomes ready, which may happen while
  // a read is in flight; an odd row that lay past the end at the issue may
  // have been written by the rebuild after the read reached the macros.
  always_ff @(posedge clk) begin
    if (front_issue) begin
      front_request_row <= front_fetch;
      front_request_both <= fetch_both;
    end
    if (front_request) begin
      front_read_row <= front_request_row;
      front_read_both <= front_request_both;
    end
    if (front_read_valid) begin
      front_load_row <= front_read_row;
      front_load_both <= front_read_both;
      front_load_even <= front_even_rdata;
      front_load_odd <= front_odd_rdata;
    end
  end

  // Rows that arrive for the window this cycle, an even and an odd row of one
  // word. A rebuild's entries give way to a read from the macros, and the
  // refill reads them later instead. The macros keep each suffix
  // sign-extended to 48 bits, and the window keeps the SUFFIX_BITS that the
  // result reads.
  logic                   add_even;
  logic                   add_odd;
  logic [ROW_BITS-1:0]    add_row;
  logic [31:0]            add_even_key;
  logic [SUFFIX_BITS-1:0] add_even_suffix;
  logic [31:0]            add_odd_key;
  logic [SUFFIX_BITS-1:0] add_odd_suffix;

  always_comb begin
    add_even = 1'b0;
    add_odd = 1'b0;
    add_row = {front_load_row[ROW_BITS-1:1], 1'b0};
    add_even_key = front_load_even[79:48];
    add_even_suffix = front_load_even[SUFFIX_BITS-1:0];
    add_odd_key = front_load_odd[79:48];
    add_odd_suffix = front_load_odd[SUFFIX_BITS-1:0];
    if (front_load_valid) begin
      add_even = !front_load_row[0];
      add_odd = front_load_row[0] || front_load_both;
    end else if (entry_valid) begin
      add_even = entry_even_ok;
      add_odd = entry_odd_ok;
      add_row = entry_row;
      add_even_key = entry_even_key;
      add_even_suffix = entry_even_suffix[SUFFIX_BITS-1:0];
      add_odd_key = entry_odd_key;
      add_odd_suffix = entry_odd_suffix[SUFFIX_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || partition_reset) begin
      front_fetch <= row_first;
    end else if (front_restart || fetch_behind) begin
      front_fetch <= s;
    end else if (front_issue || (fetch_active && fetch_skip)) begin
      front_fetch <= front_fetch + (fetch_both ? ROW_BITS'(2) : ROW_BITS'(1));
    end
  end

  // Row r goes into slot r mod FRONT while it lies less than FRONT rows past
  // s, and its slot is freed when the start pops it. Entries never move, so an
  // even row's entry always comes from the even macro or the rebuild's even
  // half.
  logic                  even_inside;
  logic                  odd_inside;
  logic [FRONT-1:0]      front_write;
  logic [FRONT-1:0]      front_popped;
  logic [FRONT_BITS-1:0] popped_place [FRONT];

  assign even_inside = add_row - s < ROW_BITS'(FRONT);
  assign odd_inside = add_row + 1'b1 - s < ROW_BITS'(FRONT);

  always_comb begin
    for (int q = 0; q < FRONT; q++) begin
      if (q % 2 == 0) begin
        front_write[q] = add_even && even_inside && FRONT_BITS'(add_row) == FRONT_BITS'(q);
      end else begin
        front_write[q] = add_odd && odd_inside && FRONT_BITS'(add_row) == FRONT_BITS'(q - 1);
      end
      popped_place[q] = FRONT_BITS'(q) - FRONT_BITS'(s);
      front_popped[q] = 5'(popped_place[q]) < front_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || front_flush) begin
      front_valid <= '0;
    end else begin
      front_valid <= (front_valid | front_write) & ~front_popped;
    end
  end

  // An empty slot copies the entry offered for its parity in every cycle, so
  // its gate waits only for the slot's valid bit and not for the rebuild
  // queue and the slot decode. A held slot is offered only the entry that it
  // already holds, since a slot has one row within FRONT rows of s and a
  // row's entry changes only after a flush or a pop has freed its slot.
  always_ff @(posedge clk) begin
    for (int q = 0; q < FRONT; q += 2) begin
      if (!front_valid[q]) begin
        front_key_n[q] <= ~add_even_key;
        front_suffix[q] <= add_even_suffix;
      end
      if (!front_valid[q + 1]) begin
        front_key_n[q + 1] <= ~add_odd_key;
        front_suffix[q + 1] <= add_odd_suffix;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < FRONT; q++) begin
      front_key[q] = ~front_key_n[q];
    end
  end

  // ---------------------------------------------------------------------------
  // finished row

  // An UNBOUNDED start may lie more than half the row-number range behind the
  // end, so its frame is empty only while no row of the partition was passed.
  logic                stepped;
  logic                frame_empty;
  logic                start_wide;
  logic [ROW_BITS-1:0] start_ahead;
  logic [2*K:0]        ahead_by;
  logic                ahead_matches;
  logic [1:0]          source;
  logic [SUFFIX_BITS-1:0] pop_suffix;

  always_ff @(posedge clk) begin
    if (rst || partition_reset) begin
      stepped <= 1'b0;
    end else if (stepping) begin
      stepped <= 1'b1;
    end
  end

  // The frame is empty once the start lies just past the end. A settled
  // start takes no pops, and a fast search without a hit ends there. The
  // test start_ahead + front_take == advance is made from early compares of
  // start_ahead, one for each difference of the two late counts.
  assign start_ahead = s - e - 1'b1;

  always_comb begin
    for (int d = 0; d <= 2 * K; d++) begin
      ahead_by[d] = start_ahead == ROW_BITS'(d - K);
    end
    ahead_matches = 1'b0;
    for (int a = 0; a <= K; a++) begin
      for (int t = 0; t <= K; t++) begin
        ahead_matches = ahead_matches || (advance_by[a] && take_by[t] && ahead_by[a - t + K]);
      end
    end
  end

  assign frame_empty = start_unbounded ? !(stepped || stepping)
                     : fast ? !fast_hit
                     : ahead_matches;

  // suffix of the first entry not popped
  // The one-hot stop is turned into a one-hot slot through the places of the
  // slots, which come from s alone, so the late stop passes one AND-OR.
  logic [FRONT-1:0] suffix_slot;

  always_comb begin
    for (int q = 0; q < FRONT; q++) begin
      suffix_slot[q] = 1'b0;
      for (int i = 0; i <= K; i++) begin
        suffix_slot[q] = suffix_slot[q] || (pop_stop[i] && popped_place[q] == FRONT_BITS'(i));
      end
    end
    pop_suffix = '0;
    for (int q = 0; q < FRONT; q++) begin
      pop_suffix = pop_suffix | ({SUFFIX_BITS{suffix_slot[q]}} & front_suffix[q]);
    end
  end

  always_comb begin
    source = SOURCE_BACK;
    if (fast) begin
      source = SOURCE_FAST;
    end else if (front_found || start_front_hold) begin
      source = SOURCE_FRONT;
    end
    if (frame_empty) begin
      source = SOURCE_EMPTY;
    end
  end

  // a settled start waits here while the end pointer finishes

  always_ff @(posedge clk) begin
    if (rst || entering) begin
      start_front_hold <= 1'b0;
    end else if (front_found && !finishing) begin
      start_front_hold <= 1'b1;
    end
  end

  // A row of the partition at the end with a key above Te was passed below
  // the floor, so the frame's true end lies behind it.
  assign end_cut = start_unbounded && !end_unbounded && (stepped || stepping) && last_above;

  // a dropped row of the frame's key range at the start makes the result wide
  assign start_wide = !start_unbounded && (start_moves || prev_ok) && popped_at_least;

  // A recent row outside the fast frame goes to the result as the
  // aggregate's identity, so the result's tree takes these values without a
  // select by the aggregate. The extreme 32-bit values are identities for
  // 32-bit rows.
  logic [31:0] identity;

  always_comb begin
    case (cfg.aggregate)
      AGG_MIN: identity = 32'h7fff_ffff;
      AGG_MAX: identity = 32'h8000_0000;
      default: identity = '0;
    endcase
  end

  // The result's tree does not depend on the order of the recent rows
  // either, so entry q takes the recent row whose number is q mod RECENT,
  // recent_place[q] places into the recent rows. It lies in slot q or
  // q + RECENT.
  logic [$clog2(RECENT)-1:0] recent_place [RECENT];
  logic [SLOT_BITS-1:0]      recent_slot [RECENT];
  logic [31:0]               recent_value [RECENT];
  logic [RECENT-1:0]         recent_in;

  always_comb begin
    for (int q = 0; q < RECENT; q++) begin
      recent_place[q] = $clog2(RECENT)'(q) - $clog2(RECENT)'(e + 1'b1);
      recent_slot[q] = SLOT_BITS'(e - ROW_BITS'(RECENT - 1)) + SLOT_BITS'(recent_place[q]);
      recent_value[q] = recent_slot[q] == SLOT_BITS'(q) ? window_value[q] : window_value[q + RECENT];
      recent_in[q] = 1'b0;
      for (int m = 0; m < RECENT; m++) begin
        recent_in[q] = recent_in[q] || (m <= recent_place[q] && at_least[m]);
      end
    end
  end

  // finished-row port registers, inverted
  logic                   done_valid_n;
  logic [ROW_BITS-1:0]    done_row_n;
  logic [31:0]            done_value_true;
  logic [PART_BITS-1:0]   done_part_n;
  logic                   done_lead_n;
  logic [OFFSET_BITS-1:0] done_offset_n;
  logic [1:0]             done_source_n;
  logic                   done_middle_n;
  logic [SUFFIX_BITS-1:0] done_suffix_n;
  logic                   done_empty_n;
  logic [POSITION_BITS-1:0] done_position_n;
  logic                   done_error_n;
  logic                   done_wide_n;
  logic [31:0]            done_fast_value_n [RECENT];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid_n <= 1'b1;
    end else begin
      done_valid_n <= !finishing;
    end
  end

  // The suffix is taken when the start settles in the front stack, which can
  // be cycles before the row finishes. The result reads it only for such rows
  // and only in the cycle after the previous row finished, so the early write
  // never meets a read.
  always_ff @(posedge clk) begin
    if (front_found) begin
      done_suffix_n <= ~pop_suffix;
    end
  end

  // Written in every busy cycle, because finishing settles at the end of
  // both pointer loops, too late for a clock gate's enable. The result reads
  // these only while done_valid is set, and a write in that cycle lands at
  // the edge where the result takes the old value.
  always_ff @(posedge clk) begin
    if (busy) begin
      done_row_n <= ~c;
      done_value_true <= ~value_n;
      done_part_n <= ~part;
      done_lead_n <= !cfg.lead;
      done_offset_n <= ~cfg.offset;
      done_source_n <= ~source;
      done_middle_n <= !(mid_valid || background_start);
      done_empty_n <= !frame_empty;
      done_position_n <= ~position;
      done_error_n <= !index_error;
      done_wide_n <= !((end_done ? end_wide : (end_settle && (!stop_found || end_cut))) || start_wide);
      for (int q = 0; q < RECENT; q++) begin
        done_fast_value_n[q] <= ~(!recent_in[q] ? identity
                               : cfg.aggregate == AGG_COUNT ? 32'd1 : recent_value[q]);
      end
    end
  end

  assign done_valid = !done_valid_n;
  assign done_row = ~done_row_n;
  assign done_value = done_value_true;
  assign done_part = ~done_part_n;
  assign done_lead = !done_lead_n;
  assign done_offset = ~done_offset_n;
  assign done_source = ~done_source_n;
  assign done_middle = !done_middle_n;
  assign done_suffix = ~done_suffix_n;
  assign done_empty = !done_empty_n;
  assign done_position = ~done_position_n;
  assign done_error = !done_error_n;
  assign done_wide = !done_wide_n;

  // The step group registers of the finishing cycle hold through the cycle in
  // which the result reads the finished row, so the aggregate select comes
  // from there. The group's rows are the ones stepped in that cycle, the last
  // K of the fast path.
  assign done_aggregate = group_aggregate;

  always_comb begin
    for (int i = 0; i < RECENT; i++) begin
      done_fast_value[i] = ~done_fast_value_n[i];
    end
  end

  // A background rebuild can run on after the last row has left, so the
  // rows and the clock have their own idle.
  assign rows_idle = !busy && !done_valid;
  assign idle = rows_idle && !waiting_rebuild && !rebuild_busy;

endmodule
