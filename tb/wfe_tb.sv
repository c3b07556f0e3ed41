`timescale 1ns/1ps
// Compass-WFE top-level testbench
module wfe_tb;
  import wfe_model::*;

  localparam int LANES = 4;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real NEVER_NS = 1.0e18;
  localparam real EPSILON_NS = 0.001;
  localparam real GOAL_ROWS_PER_CYCLE = 2.6;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int APB_TIMEOUT_CYCLES = 400;

  // lane states as the testbench judges them
  localparam int CORE_BOOT = 0;
  localparam int CORE_RUN = 1;
  localparam int CORE_RESET = 2;
  localparam int CORE_ENTRY = 3;

  // APB read checks
  localparam logic [2:0] CHECK_NONE = 3'd0;
  localparam logic [2:0] CHECK_MODEL = 3'd1;
  localparam logic [2:0] CHECK_VALUE = 3'd2;
  localparam logic [2:0] CHECK_EVENT = 3'd3;

  // value kinds of generated rows
  localparam int VALUES_RANDOM = 0;
  localparam int VALUES_SMALL = 1;
  localparam int VALUES_MAXIMUM = 2;
  localparam int VALUES_MINIMUM = 3;
  localparam int VALUES_LARGE = 4;

  // key patterns of generated partitions
  localparam int KEYS_CONSECUTIVE = 0;
  localparam int KEYS_448_56 = 1;
  localparam int KEYS_REPEATS = 2;
  // peer groups of 2, 3 and 4 equal keys
  localparam int KEYS_PAIRS = 3;
  localparam int KEYS_THREES = 4;
  localparam int KEYS_FOURS = 5;
  // steps of one, with a step of three after every eleventh row
  localparam int KEYS_SPARSE_THREES = 6;
  // 300 steps of one, then a step of five after every fourth step of one
  localparam int KEYS_FIVES_AFTER_300 = 7;

  typedef struct packed {
    logic [31:0] key;
    logic [31:0] value;
    logic [23:0] index;
    logic [1:0] flags;
    logic [15:0] gap;
  } row_item_t;

  // a result that a test also checks against fixed values
  typedef struct packed {
    logic [31:0] row;
    logic [47:0] agg;
    logic [7:0] flags;
  } watch_t;

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] check;
    logic [31:0] value;
    logic [31:0] mask;
  } apb_request_t;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // APB
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  // lanes
  logic in_valid [LANES];
  logic in_ready [LANES];
  logic [31:0] in_key [LANES];
  logic [31:0] in_value [LANES];
  logic [23:0] in_index [LANES];
  logic [1:0] in_flags [LANES];
  logic out_valid [LANES];
  logic out_ready [LANES];
  logic [23:0] out_index [LANES];
  logic [47:0] out_agg [LANES];
  logic [31:0] out_offset_value [LANES];
  logic [7:0] out_flags [LANES];

  // scan
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  wfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .in0_valid(in_valid[0]),
    .in0_ready(in_ready[0]),
    .in0_key(in_key[0]),
    .in0_value(in_value[0]),
    .in0_index(in_index[0]),
    .in0_flags(in_flags[0]),
    .in1_valid(in_valid[1]),
    .in1_ready(in_ready[1]),
    .in1_key(in_key[1]),
    .in1_value(in_value[1]),
    .in1_index(in_index[1]),
    .in1_flags(in_flags[1]),
    .in2_valid(in_valid[2]),
    .in2_ready(in_ready[2]),
    .in2_key(in_key[2]),
    .in2_value(in_value[2]),
    .in2_index(in_index[2]),
    .in2_flags(in_flags[2]),
    .in3_valid(in_valid[3]),
    .in3_ready(in_ready[3]),
    .in3_key(in_key[3]),
    .in3_value(in_value[3]),
    .in3_index(in_index[3]),
    .in3_flags(in_flags[3]),
    .out0_valid(out_valid[0]),
    .out0_ready(out_ready[0]),
    .out0_index(out_index[0]),
    .out0_agg(out_agg[0]),
    .out0_offset_value(out_offset_value[0]),
    .out0_flags(out_flags[0]),
    .out1_valid(out_valid[1]),
    .out1_ready(out_ready[1]),
    .out1_index(out_index[1]),
    .out1_agg(out_agg[1]),
    .out1_offset_value(out_offset_value[1]),
    .out1_flags(out_flags[1]),
    .out2_valid(out_valid[2]),
    .out2_ready(out_ready[2]),
    .out2_index(out_index[2]),
    .out2_agg(out_agg[2]),
    .out2_offset_value(out_offset_value[2]),
    .out2_flags(out_flags[2]),
    .out3_valid(out_valid[3]),
    .out3_ready(out_ready[3]),
    .out3_index(out_index[3]),
    .out3_agg(out_agg[3]),
    .out3_offset_value(out_offset_value[3]),
    .out3_flags(out_flags[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real clk_period_ns;
  real pclk_phase_ns;
  real deadline_ns;
  real commit_bound_ns;
  real apb_reset_bound_ns;
  real status_delay_ns;
  bit failed;
  bit verbose;
  int rate_misses;
  string rate_report;
  real lane_rates [LANES];
  real lane_floor [string];
  bit floor_used [string];
  int floor_misses;
  string floor_report;

  // models
  lane_model lanes [LANES];
  register_model registers;

  // random numbers, own generator so that runs repeat under any simulator seed
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'(random32() % span));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    $display("%0.3f ns: error: %s", $realtime, message);
    $display("BENCH FAIL: %s: %s", test_name, message);
    failed = 1;
    $finish;
  endfunction

  // clocks: clk from +period_ns, pclk at 10 ns with a phase of its own
  initial begin
    int high_ps;
    int low_ps;
    clk = 0;
    clk_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ps = int'(clk_period_ns * 500.0);
    low_ps = int'(clk_period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #0.1;
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Configuration sets that the lanes may hold

  // A commit may reach a lane from the start of its APB transfer, and surely
  // has once its bound has passed after the transfer completed.
  frame_set_t commit_set [$];
  real commit_time [$];
  real commit_done [$];
  real commit_bound [$];
  bit commit_doubt [$];
  int floor_commit;

  function automatic void add_commit(frame_set_t set, real earliest, real bound);
    if (verbose)
      $display("%0.3f ns: commit %0d [%s], transfer from %0.3f ns%s", $realtime, commit_set.size(), describe(set), earliest,
               presetn ? "" : ", in APB reset");
    commit_set.push_back(set);
    commit_time.push_back(earliest);
    commit_done.push_back($realtime);
    commit_bound.push_back(bound);
    commit_doubt.push_back(!presetn);
  endfunction

  // -------------------------------------------------------------------------
  // Lane state

  int core_state;
  int core_low_edges;
  int core_high_edges;
  longint unsigned cycle;
  longint unsigned last_progress;
  int total_results;
  int total_accepted;
  int discarded_rows;

  // transfers on edges 1 to 3 after rst_n falls, by lane
  bit edge_pattern_on;
  bit [3:0] edge_ready_pattern [LANES];
  int edge_rows [LANES][4];
  int edge_results [LANES][4];
  int edge_refused [LANES][4];
  int first_edge_checks;

  int out_count [LANES];
  real accept_time [LANES][$];
  real partition_start [LANES][$];
  real partition_drain [LANES][$];
  int current_partition [LANES];
  int candidates [LANES][$];
  int lane_min_commit [LANES];
  int lane_due_commit [LANES];
  bit out_pending [LANES];
  result_t out_pending_value [LANES];

  // stimulus
  row_item_t row_queue [LANES][$];
  watch_t watch_queue [LANES][$];
  // a result that must leave at least two cycles after the one before it
  int gap_row [LANES];
  longint unsigned taken_cycle [LANES];
  int ready_percent [LANES];
  bit out_hold [LANES];
  bit feed_on [LANES];
  bit stall_allowed;

  // generator settings
  int gen_min_length [LANES];
  int gen_max_length [LANES];
  int gen_long_percent [LANES];
  int gen_long_length [LANES];
  int gen_step_max [LANES];
  int gen_repeat_percent [LANES];
  int gen_value_kind [LANES];
  int gen_gap_percent [LANES];
  int gen_gap_max [LANES];
  int gen_error_permille [LANES];
  int gen_unmarked_percent [LANES];
  int gen_key_low [LANES];
  int gen_key_high [LANES];
  bit [23:0] next_index [LANES];
  bit lane_closed [LANES];

  // EVENT bits: newest possible event, newest certain event, and the last clear
  real event_first [12];
  real event_out [12];

  // Events of results taken in the last 12 pclk cycles before rst_n falls may
  // be lost with the core side of the status crossing, so they stay here
  // until they are older than that.
  real event_recent_taken [12][$];
  real event_recent_first [12][$];
  real event_settled [12];
  real core_fall_ns;
  real event_clear_start [12];
  real event_clear_end [12];

  // rows still to be offered or results still to come
  function automatic bit rows_pending(int lane);
    return row_queue[lane].size() > 0 || in_valid[lane] || out_count[lane] < lanes[lane].rows();
  endfunction

  // partitions that started before a time, newest first; their drain time
  function automatic real drain_before(int lane, real time_ns);
    int low;
    int high;
    int middle;
    low = 0;
    high = partition_start[lane].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (partition_start[lane][middle] < time_ns)
        low = middle + 1;
      else
        high = middle;
    end
    if (low == 0)
      return -NEVER_NS;
    return partition_drain[lane][low - 1];
  endfunction

  // A lane has surely loaded set j once its crossing bound has passed and,
  // where both slots were busy, once the partitions that held the older slot
  // have drained.
  function automatic void choose_candidates(int lane, int part);
    real start;
    int top;
    int low;
    real bounds [$];
    real drain;
    real from;
    start = partition_start[lane][part];
    top = -1;
    for (int j = commit_time.size() - 1; j >= 0; j--) begin
      if (commit_time[j] <= start + EPSILON_NS) begin
        top = j;
        break;
      end
    end
    if (top < floor_commit) begin
      fail($sformatf("lane %0d accepted the first row of partition %0d at %0.3f ns before it could hold a configuration",
                     lane, part, start));
      return;
    end

    bounds.delete();
    for (int j = floor_commit; j <= top; j++) begin
      drain = -NEVER_NS;
      if (j - 1 > floor_commit)
        drain = drain_before(lane, bounds[j - 1 - floor_commit]);
      from = commit_done[j] > drain ? commit_done[j] : drain;
      bounds.push_back(from + commit_bound[j]);
    end

    low = floor_commit;
    for (int j = top; j > floor_commit; j--) begin
      if (!commit_doubt[j] && bounds[j - floor_commit] <= start - EPSILON_NS) begin
        low = j;
        break;
      end
    end
    if (low < lane_min_commit[lane])
      low = lane_min_commit[lane];
    if (lane_due_commit[lane] > top) begin
      fail($sformatf("lane %0d accepted the first row of partition %0d at %0.3f ns before commit %0d, which it must hold by then",
                     lane, part, start, lane_due_commit[lane]));
      return;
    end
    if (low < lane_due_commit[lane])
      low = lane_due_commit[lane];
    candidates[lane].delete();
    for (int j = low; j <= top; j++)
      candidates[lane].push_back(j);
  endfunction

  function automatic void note_event(int bit_number, real first_ns);
    while (event_recent_taken[bit_number].size() > 0 &&
           event_recent_taken[bit_number][0] < $realtime - status_delay_ns) begin
      if (event_recent_first[bit_number][0] > event_settled[bit_number])
        event_settled[bit_number] = event_recent_first[bit_number][0];
      void'(event_recent_taken[bit_number].pop_front());
      void'(event_recent_first[bit_number].pop_front());
    end
    event_recent_taken[bit_number].push_back($realtime);
    event_recent_first[bit_number].push_back(first_ns);
    if (first_ns > event_first[bit_number])
      event_first[bit_number] = first_ns;
    event_out[bit_number] = $realtime;
  endfunction

  function automatic void check_result(int lane, result_t got);
    int c;
    int part;
    result_t expected;
    bit settled;
    int kept [$];
    string report;
    c = out_count[lane];
    if (watch_queue[lane].size() > 0 && watch_queue[lane][0].row == c) begin
      if (got.agg != watch_queue[lane][0].agg || got.flags != watch_queue[lane][0].flags) begin
        fail($sformatf("lane %0d row %0d: got agg 0x%0h flags 0x%02h, expected agg 0x%0h flags 0x%02h", lane, c, got.agg,
                       got.flags, watch_queue[lane][0].agg, watch_queue[lane][0].flags));
        return;
      end
      void'(watch_queue[lane].pop_front());
    end
    if (c >= lanes[lane].rows()) begin
      fail($sformatf("lane %0d gave result %0d (%s) with only %0d rows accepted since the core reset", lane, c,
                     show_result(got), lanes[lane].rows()));
      return;
    end
    part = lanes[lane].partition_of(c);
    if (part != current_partition[lane]) begin
      current_partition[lane] = part;
      choose_candidates(lane, part);
      if (verbose)
        $display("%0.3f ns: lane %0d partition %0d from %0.3f ns may use commits %0d to %0d", $realtime, lane, part,
                 partition_start[lane][part], candidates[lane][0], candidates[lane][candidates[lane].size() - 1]);
    end

    kept.delete();
    foreach (candidates[lane][i]) begin
      settled = lanes[lane].predict(c, commit_set[candidates[lane][i]], expected);
      if (settled && expected == got)
        kept.push_back(candidates[lane][i]);
    end
    if (kept.size() == 0) begin
      report = $sformatf("lane %0d row %0d (partition %0d, rows %0d..%0d, key %0d): got %s", lane, c, part,
                         lanes[lane].partition_first[part], lanes[lane].partition_last[part], lanes[lane].key_q[c],
                         show_result(got));
      foreach (candidates[lane][i]) begin
        settled = lanes[lane].predict(c, commit_set[candidates[lane][i]], expected);
        if (settled)
          report = {report, $sformatf("; under [%s] expected %s", describe(commit_set[candidates[lane][i]]),
                                      show_result(expected))};
        else
          report = {report, $sformatf("; under [%s] the rows accepted so far do not settle it",
                                      describe(commit_set[candidates[lane][i]]))};
      end
      fail(report);
      return;
    end
    candidates[lane] = kept;

    if (lanes[lane].partition_last[part] == c) begin
      partition_drain[lane][part] = $realtime;
      lane_min_commit[lane] = candidates[lane][0];
    end
    if (got.flags[FLAG_WIDE])
      note_event(lane, accept_time[lane][c]);
    if (got.flags[FLAG_INDEX_ERROR])
      note_event(4 + lane, accept_time[lane][c]);
    if (got.flags[FLAG_OVERFLOW])
      note_event(8 + lane, accept_time[lane][c]);
    out_count[lane]++;
    total_results++;
  endfunction

  function automatic void accept_row(int lane);
    bit starts;
    starts = lanes[lane].add_row(in_key[lane], in_value[lane], in_index[lane], in_flags[lane]);
    accept_time[lane].push_back($realtime);
    if (starts) begin
      partition_start[lane].push_back($realtime);
      partition_drain[lane].push_back(NEVER_NS);
    end
    total_accepted++;
  endfunction

  // the core reset discards every row and result in flight
  function automatic void clear_lanes();
    for (int b = 0; b < 12; b++) begin
      foreach (event_recent_taken[b][i])
        if (event_recent_taken[b][i] < core_fall_ns - status_delay_ns && event_recent_first[b][i] > event_settled[b])
          event_settled[b] = event_recent_first[b][i];
      if (verbose && event_first[b] > event_settled[b])
        $display("%0.3f ns: EVENT bit %0d of results taken since %0.3f ns may be lost, the newest at %0.3f ns", $realtime,
                 b, core_fall_ns - status_delay_ns, event_recent_taken[b][event_recent_taken[b].size() - 1]);
      event_first[b] = event_settled[b];
      event_recent_taken[b].delete();
      event_recent_first[b].delete();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_count[lane] < lanes[lane].rows()) begin
        discarded_rows += lanes[lane].rows() - out_count[lane];
        event_out[lane] = $realtime;
        event_out[4 + lane] = $realtime;
        event_out[8 + lane] = $realtime;
      end
      lanes[lane].clear();
      out_count[lane] = 0;
      accept_time[lane].delete();
      partition_start[lane].delete();
      partition_drain[lane].delete();
      candidates[lane].delete();
      current_partition[lane] = -1;
      lane_min_commit[lane] = 0;
      lane_due_commit[lane] = 0;
      out_pending[lane] = 0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Row generator

  function automatic void push_row(int lane, longint key, int value, bit [23:0] index, bit [1:0] flags, int gap);
    row_item_t item;
    item.key = key[31:0];
    item.value = value;
    item.index = index;
    item.flags = flags;
    item.gap = gap[15:0];
    row_queue[lane].push_back(item);
  endfunction

  function automatic int generate_value(int kind);
    case (kind)
      VALUES_SMALL: return random_range(-100, 100);
      VALUES_MAXIMUM: return 32'sh7FFF_FFFF;
      VALUES_MINIMUM: return 32'sh8000_0000;
      VALUES_LARGE: return chance(50) ? random_range(32'sh7000_0000, 32'sh7FFF_FFFF) : random_range(32'sh8000_0000,
                                                                                                 32'sh8FFF_FFFF);
      default: return int'(random32());
    endcase
  endfunction

  // one partition with the lane's generator settings
  function automatic void push_partition(int lane, int length);
    bit first_flag;
    bit last_flag;
    longint key;
    bit [23:0] index;
    bit [1:0] flags;
    int gap;
    first_flag = !lane_closed[lane] || chance(50);
    last_flag = !chance(gen_unmarked_percent[lane]);
    key = random_range(gen_key_low[lane], gen_key_high[lane]);
    if (chance(30))
      next_index[lane] = random32();
    for (int j = 0; j < length; j++) begin
      flags = {last_flag && j == length - 1, first_flag && j == 0};
      index = next_index[lane] + 24'(j);
      if (j > 0 && random_range(0, 999) < gen_error_permille[lane])
        index = index ^ 24'(random_range(1, 24'hFFFFFF));
      gap = chance(gen_gap_percent[lane]) ? random_range(1, gen_gap_max[lane]) : 0;
      push_row(lane, key, generate_value(gen_value_kind[lane]), index, flags, gap);
      if (!chance(gen_repeat_percent[lane]))
        key = key + random_range(1, gen_step_max[lane]);
      if (key > 64'sh7FFF_FFFF)
        key = 64'sh7FFF_FFFF;
    end
    next_index[lane] = next_index[lane] + 24'(length);
    lane_closed[lane] = last_flag;
  endfunction

  function automatic int random_length(int lane);
    if (chance(gen_long_percent[lane]))
      return random_range(gen_long_length[lane] / 2, gen_long_length[lane]);
    return random_range(gen_min_length[lane], gen_max_length[lane]);
  endfunction

  function automatic void push_random_rows(int lane, int rows);
    int length;
    while (rows > 0) begin
      length = random_length(lane);
      push_partition(lane, length);
      rows -= length;
    end
  endfunction

  // partitions that end with a last flag, so that every result can leave
  function automatic void close_stream(int lane);
    if (!lane_closed[lane]) begin
      push_row(lane, 0, generate_value(VALUES_SMALL), random32(), 2'b11, 0);
      lane_closed[lane] = 1;
    end
  endfunction

  // one partition with a fixed key pattern and no idle cycles
  function automatic void push_pattern(int lane, int length, int pattern, int value_kind, longint key_start);
    longint key;
    bit [23:0] index;
    int step;
    key = key_start;
    index = next_index[lane];
    for (int j = 0; j < length; j++) begin
      push_row(lane, key, generate_value(value_kind), index + 24'(j), {j == length - 1, j == 0}, 0);
      step = 1;
      if (pattern == KEYS_448_56 && (j % 504) >= 448)
        step = 8;
      if (pattern == KEYS_REPEATS && chance(15))
        step = 0;
      if (pattern >= KEYS_PAIRS && pattern <= KEYS_FOURS && (j + 1) % (pattern - KEYS_PAIRS + 2) != 0)
        step = 0;
      if (pattern == KEYS_SPARSE_THREES && (j + 1) % 11 == 0)
        step = 3;
      if (pattern == KEYS_FIVES_AFTER_300 && j >= 300 && j % 5 == 3)
        step = 5;
      key = key + step;
      if (key > 64'sh7FFF_FFFF)
        key = 64'sh7FFF_FFFF;
    end
    next_index[lane] = index + 24'(length);
    lane_closed[lane] = 1;
  endfunction

  function automatic int rows_ahead(int lane);
    return lanes[lane].rows() + row_queue[lane].size() + (in_valid[lane] && !in_ready[lane] ? 1 : 0);
  endfunction

  // a one-row partition puts the next partition on the row parity asked for
  function automatic void pad_to_parity(int lane, int parity);
    if ((rows_ahead(lane) & 1) != parity) begin
      push_row(lane, 0, generate_value(VALUES_SMALL), random32(), 2'b11, 0);
      lane_closed[lane] = 1;
    end
  endfunction

  function automatic void set_generator(int lane, int min_length, int max_length, int step_max, int repeat_percent,
                                        int value_kind);
    gen_min_length[lane] = min_length;
    gen_max_length[lane] = max_length;
    gen_long_percent[lane] = 0;
    gen_long_length[lane] = max_length;
    gen_step_max[lane] = step_max;
    gen_repeat_percent[lane] = repeat_percent;
    gen_value_kind[lane] = value_kind;
    gen_gap_percent[lane] = 0;
    gen_gap_max[lane] = 1;
    gen_error_permille[lane] = 0;
    gen_unmarked_percent[lane] = 0;
    gen_key_low[lane] = -1000;
    gen_key_high[lane] = 1000;
  endfunction

  function automatic void set_pressure(int lane, int gap_percent, int gap_max, int out_percent);
    gen_gap_percent[lane] = gap_percent;
    gen_gap_max[lane] = gap_max;
    ready_percent[lane] = out_percent;
  endfunction

  function automatic void show_lane(int lane);
    int part;
    $display("lane %0d: in_valid %0b in_ready %0b out_valid %0b out_ready %0b, %0d rows accepted, %0d results, %0d rows queued",
             lane, in_valid[lane], in_ready[lane], out_valid[lane], out_ready[lane], lanes[lane].rows(), out_count[lane],
             row_queue[lane].size());
    if (out_count[lane] < lanes[lane].rows()) begin
      part = lanes[lane].partition_of(out_count[lane]);
      $display("lane %0d: next result is row %0d of partition %0d, rows %0d to %0d (-1: end not yet known)", lane,
               out_count[lane], part, lanes[lane].partition_first[part], lanes[lane].partition_last[part]);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Lane ports: results are checked before the rows of the same edge are
  // taken in, so that a result can only rest on rows accepted earlier.

  always @(posedge clk) begin
    bit in_taken;
    bit out_taken;
    bit offered;
    bit activity;
    result_t got;
    row_item_t item;

    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    activity = 0;
    for (int lane = 0; lane < LANES && !failed; lane++) begin
      in_taken = in_valid[lane] && in_ready[lane];
      out_taken = out_valid[lane] && out_ready[lane];
      got.index = out_index[lane];
      got.agg = out_agg[lane];
      got.offset_value = out_offset_value[lane];
      got.flags = out_flags[lane];
      if (core_state == CORE_RUN) begin
        if (core_high_edges == 4 && (in_ready[lane] || out_valid[lane]))
          fail($sformatf("lane %0d shows in_ready %0b out_valid %0b on the first edge after its reset, before it can hold the resent set",
                         lane, in_ready[lane], out_valid[lane]));
        if (!rst_n && core_low_edges >= 1 && core_low_edges <= 3) begin
          edge_rows[lane][core_low_edges] += int'(in_taken);
          edge_results[lane][core_low_edges] += int'(out_taken);
          edge_refused[lane][core_low_edges] += int'(out_valid[lane] && !out_ready[lane]);
        end
        if (out_pending[lane] && (!out_valid[lane] || got != out_pending_value[lane]))
          fail($sformatf("lane %0d withdrew or changed an offered result before it was taken (was %s, now valid %0b %s)",
                         lane, show_result(out_pending_value[lane]), out_valid[lane], show_result(got)));
        if (out_taken && out_count[lane] == gap_row[lane] && cycle - taken_cycle[lane] < 2)
          fail($sformatf("lane %0d row %0d: result taken %0d cycle after the one before, expected 2 or more", lane,
                         gap_row[lane], cycle - taken_cycle[lane]));
        if (out_taken)
          taken_cycle[lane] = cycle;
        if (out_taken)
          check_result(lane, got);
        if (in_taken)
          accept_row(lane);
        out_pending[lane] = out_valid[lane] && !out_ready[lane];
        out_pending_value[lane] = got;
        activity = activity || in_taken || out_taken;
      end else if (core_state == CORE_RESET) begin
        if (in_ready[lane] || out_valid[lane])
          fail($sformatf("lane %0d shows in_ready %0b out_valid %0b while the core is in reset", lane, in_ready[lane],
                         out_valid[lane]));
      end
    end

    // The west level rises on the second edge and each lane's own level on
    // the third, so transfers on the first three edges belong to the old run.
    // Release is one edge later than the west end as well. Stimulus starts on
    // the second edge of the first reset and the lane checks on the third.
    if (!rst_n && core_low_edges == 2 && core_state == CORE_BOOT)
      core_state = CORE_ENTRY;
    if (!rst_n && core_low_edges == 3) begin
      if (core_state == CORE_RUN)
        clear_lanes();
      core_state = CORE_RESET;
    end
    if (core_state == CORE_RESET && rst_n && core_high_edges >= 3)
      core_state = CORE_RUN;

    // stimulus of the first edge after release
    if (edge_pattern_on && core_high_edges == 4) begin
      first_edge_checks++;
      for (int lane = 0; lane < LANES && !failed; lane++)
        if (!in_valid[lane] || !out_ready[lane])
          fail($sformatf("lane %0d has in_valid %0b out_ready %0b on the first edge after release; both must be 1",
                         lane, in_valid[lane], out_ready[lane]));
    end

    // row drivers
    for (int lane = 0; lane < LANES; lane++) begin
      if (feed_on[lane] && row_queue[lane].size() < 48)
        push_partition(lane, random_length(lane));
      offered = in_valid[lane] && !in_ready[lane];
      if (!offered && core_state != CORE_BOOT && row_queue[lane].size() > 0) begin
        if (row_queue[lane][0].gap > 0) begin
          row_queue[lane][0].gap = row_queue[lane][0].gap - 1;
        end else begin
          item = row_queue[lane].pop_front();
          in_key[lane] <= item.key;
          in_value[lane] <= item.value;
          in_index[lane] <= item.index;
          in_flags[lane] <= item.flags;
          offered = 1;
        end
      end
      in_valid[lane] <= offered;
      out_ready[lane] <= !out_hold[lane] && core_state != CORE_BOOT && random_range(0, 99) < ready_percent[lane];
      if (edge_pattern_on && !rst_n && core_low_edges >= 1 && core_low_edges <= 3)
        out_ready[lane] <= edge_ready_pattern[lane][core_low_edges];
      if (edge_pattern_on && rst_n && core_high_edges >= 1 && core_high_edges <= 3)
        out_ready[lane] <= 1;
    end

    // watchdog
    if (activity || core_state != CORE_RUN) begin
      last_progress = cycle;
    end else begin
      for (int lane = 0; lane < LANES && !failed; lane++)
        if (rows_pending(lane) && !stall_allowed && cycle - last_progress > WATCHDOG_CYCLES) begin
          for (int other = 0; other < LANES; other++)
            show_lane(other);
          fail($sformatf("no row accepted and no result given for %0d cycles; lane %0d holds %0d rows and has given %0d results",
                         WATCHDOG_CYCLES, lane, lanes[lane].rows(), out_count[lane]));
        end
    end
    if ($realtime > deadline_ns)
      fail($sformatf("the run passed its time limit of %0.0f ns", deadline_ns));
  end

  // -------------------------------------------------------------------------
  // APB master with a request queue, so that transfers can run back to back.
  // Every check is made at the edge where the transfer completes.

  apb_request_t apb_queue [$];
  apb_request_t apb_current;
  real apb_start;
  int apb_state;
  int apb_wait;
  int apb_issued;
  int apb_completed;
  int apb_low_edges;
  logic [31:0] apb_last_data;

  function automatic void check_event_read(logic [31:0] data);
    bit must;
    bit may;
    logic [31:0] value;
    value = data;
    for (int b = 0; b < 12 && !failed; b++) begin
      must = event_first[b] > event_clear_end[b] + status_delay_ns;
      may = event_out[b] >= event_clear_start[b] - status_delay_ns;
      if (must && !value[b])
        fail($sformatf("EVENT reads 0x%03h; bit %0d must be set by a result at %0.3f ns", value, b, event_first[b]));
      if (!may && value[b])
        fail($sformatf("EVENT reads 0x%03h; bit %0d has no result behind it since its clear at %0.3f ns", value, b,
                       event_clear_start[b]));
    end
    if (value[31:12] != 0)
      fail($sformatf("EVENT reads 0x%08h; bits 31:12 must read 0", value));
    if (irq !== |(value[11:0] & registers.irq_enable))
      fail($sformatf("irq is %0b with EVENT 0x%03h and IRQ_ENABLE 0x%03h", irq, value[11:0], registers.irq_enable));
  endfunction

  function automatic void apb_complete(apb_request_t request, logic [31:0] data, logic error);
    bit expected_error;
    bit commit;
    bit [31:0] expected;
    bit [31:0] known;
    if (request.write) begin
      expected_error = registers.write(request.address, request.data, commit);
      if (error !== expected_error)
        fail($sformatf("APB write of 0x%08h to 0x%03h gave pslverr %0b, expected %0b", request.data, request.address,
                       error, expected_error));
      if (request.address == ADDR_EVENT)
        for (int b = 0; b < 12; b++)
          if (request.data[b]) begin
            event_clear_start[b] = $realtime;
            event_clear_end[b] = $realtime;
          end
      if (commit)
        add_commit(registers.staged(), apb_start, commit_bound_ns);
    end else begin
      expected_error = registers.read(request.address, expected, known);
      if (error !== expected_error)
        fail($sformatf("APB read of 0x%03h gave pslverr %0b, expected %0b", request.address, error, expected_error));
      if (request.check != CHECK_NONE && (data & known) !== (expected & known))
        fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h in the bits 0x%08h", request.address, data,
                       expected, known));
      if (request.check == CHECK_VALUE && (data & request.mask) !== (request.value & request.mask))
        fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h in the bits 0x%08h", request.address, data,
                       request.value, request.mask));
      if (request.check == CHECK_EVENT)
        check_event_read(data);
      apb_last_data = data;
    end
    apb_completed++;
  endfunction

  always @(posedge pclk) begin
    apb_request_t next;
    if (!presetn)
      apb_low_edges++;
    else
      apb_low_edges = 0;

    if (apb_state == 2) begin
      if (pready) begin
        if (apb_low_edges >= 3)
          fail($sformatf("APB transfer to 0x%03h completed while presetn held the register file in reset",
                         apb_current.address));
        apb_complete(apb_current, prdata, pslverr);
        apb_state = 0;
      end else begin
        apb_wait++;
        if (apb_wait > APB_TIMEOUT_CYCLES)
          fail($sformatf("APB transfer to 0x%03h waited %0d pclk cycles for pready", apb_current.address, apb_wait));
      end
    end else if (apb_state == 1) begin
      penable <= 1;
      apb_state = 2;
      apb_wait = 0;
    end

    if (apb_state == 0) begin
      if (apb_queue.size() > 0) begin
        next = apb_queue.pop_front();
        apb_current = next;
        apb_start = $realtime;
        psel <= 1;
        penable <= 0;
        pwrite <= next.write;
        paddr <= next.address;
        pwdata <= next.write ? next.data : 32'h0;
        apb_state = 1;
      end else begin
        psel <= 0;
        penable <= 0;
      end
    end

    // the APB reset clears the register file on the second edge
    if (!presetn && apb_low_edges == 2)
      registers.reset();
  end

  task automatic apb_push(bit write, bit [11:0] address, bit [31:0] data, logic [2:0] check, bit [31:0] value,
                          bit [31:0] mask);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.check = check;
    request.value = value;
    request.mask = mask;
    apb_queue.push_back(request);
    apb_issued++;
  endtask

  task automatic apb_finish();
    wait (apb_completed == apb_issued);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    apb_push(1, address, data, CHECK_NONE, 0, 0);
    apb_finish();
  endtask

  task automatic read_register(bit [11:0] address);
    apb_push(0, address, 0, CHECK_MODEL, 0, 0);
    apb_finish();
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask);
    apb_push(0, address, 0, CHECK_VALUE, value, mask);
    apb_finish();
  endtask

  task automatic stage_set(frame_set_t set);
    apb_push(1, ADDR_START_MODE, {30'b0, set.start_mode}, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_START_OFFSET, set.start_offset, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_END_MODE, {30'b0, set.end_mode}, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_END_OFFSET, set.end_offset, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_FUNCTION, {9'b0, set.offset, 7'b0, set.lead, 6'b0, set.aggregate}, CHECK_NONE, 0, 0);
  endtask

  task automatic commit(frame_set_t set);
    stage_set(set);
    apb_push(1, ADDR_CONTROL, 1, CHECK_NONE, 0, 0);
    apb_finish();
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle();
    #(commit_bound_ns + 4 * clk_period_ns);
  endtask

  task automatic commit_and_settle(frame_set_t set);
    commit(set);
    settle();
  endtask

  // -------------------------------------------------------------------------
  // Resets. The sets that a lane may use afterwards follow from the times
  // recorded here.

  task automatic assert_core_reset();
    if (verbose)
      $display("%0.3f ns: rst_n low", $realtime);
    rst_n = 0;
    core_fall_ns = $realtime;
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    floor_commit = commit_set.size() > 0 ? commit_set.size() - 1 : 0;
    if (verbose)
      $display("%0.3f ns: rst_n high, lanes use commit %0d or later", $realtime, floor_commit);
  endtask

  task automatic assert_apb_reset();
    if (verbose)
      $display("%0.3f ns: presetn low", $realtime);
    presetn = 0;
    for (int j = 0; j < commit_set.size(); j++)
      if (commit_done[j] + commit_bound[j] > $realtime)
        commit_doubt[j] = 1;

    // The register file holds its reset values from here on, and a crossing
    // under way may carry them, so the reset set is possible but not certain.
    add_commit(reset_set(), $realtime, apb_reset_bound_ns);
    for (int b = 0; b < 12; b++) begin
      event_clear_start[b] = $realtime;
      event_clear_end[b] = NEVER_NS;
    end
  endtask

  task automatic release_apb_reset();
    presetn = 1;
    add_commit(reset_set(), $realtime, apb_reset_bound_ns);
    for (int b = 0; b < 12; b++)
      event_clear_end[b] = $realtime + 2 * PCLK_PERIOD_NS;
  endtask

  // rst_n low for a number of clk cycles, starting at a fraction of the cycle
  task automatic core_reset_pulse(int cycles, real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    assert_core_reset();
    repeat (cycles) @(posedge clk);
    #(phase * clk_period_ns);
    release_core_reset();
  endtask

  task automatic apb_reset_pulse(int cycles, real phase);
    @(posedge pclk);
    #(phase * PCLK_PERIOD_NS);
    assert_apb_reset();
    repeat (cycles) @(posedge pclk);
    #(phase * PCLK_PERIOD_NS);
    release_apb_reset();
  endtask

  // both resets of minimum length, in either order and with any overlap
  task automatic both_resets(int skew_cycles, bit core_first);
    fork
      begin
        if (!core_first)
          run_cycles(skew_cycles);
        core_reset_pulse(4, 0.05 * random_range(1, 19));
      end
      begin
        if (core_first)
          run_cycles(skew_cycles);
        apb_reset_pulse(4, 0.05 * random_range(1, 19));
      end
    join
  endtask

  // an access in the first pclk cycle after presetn rises
  task automatic first_access_after_apb_reset();
    apb_push(0, ADDR_ID, 0, CHECK_MODEL, 0, 0);
    apb_push(1, ADDR_START_OFFSET, random32(), CHECK_NONE, 0, 0);
    apb_push(0, ADDR_START_OFFSET, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_END_MODE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_FUNCTION, 0, CHECK_MODEL, 0, 0);
    apb_finish();
  endtask

  task automatic power_up(bit random_start);
    if (random_start) begin
      // registers hold what the simulator filled in; both resets then run at their minimum length
      rst_n = 1;
      presetn = 1;
      run_cycles(12);
      both_resets(random_range(0, 3), chance(50));
    end else begin
      rst_n = 0;
      presetn = 0;
      repeat (6) @(posedge pclk);
      #(3.0);
      release_apb_reset();
      run_cycles(random_range(1, 9));
      #(0.3 * clk_period_ns);
      release_core_reset();
    end
    settle();
    wait (core_state == CORE_RUN);
  endtask

  // -------------------------------------------------------------------------
  // Waiting and register checks

  task automatic drain(int timeout_cycles);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      busy = core_state != CORE_RUN;
      for (int lane = 0; lane < LANES; lane++)
        busy = busy || rows_pending(lane);
      waited++;
      if (waited > timeout_cycles) begin
        for (int lane = 0; lane < LANES; lane++)
          show_lane(lane);
        fail($sformatf("results still missing %0d cycles after the last row was offered", timeout_cycles));
      end
    end while (busy);
  endtask

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      feed_on[lane] = 0;
      close_stream(lane);
    end
  endtask

  task automatic start_traffic();
    for (int lane = 0; lane < LANES; lane++)
      feed_on[lane] = 1;
  endtask

  // every lane idle and holding a set, no commit under way
  task automatic check_quiet();
    drain(40000);
    #(status_delay_ns + commit_bound_ns);
    read_expect(ADDR_STATUS, 32'h0000_00F0, 32'hFFFF_FFFF);
    read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
    apb_push(0, ADDR_EVENT, 0, CHECK_EVENT, 0, 0);
    apb_push(0, ADDR_START_MODE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_START_OFFSET, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_END_MODE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_END_OFFSET, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_FUNCTION, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_IRQ_ENABLE, 0, CHECK_MODEL, 0, 0);
    apb_finish();
  endtask

  task automatic clear_events();
    write_register(ADDR_EVENT, EVENT_MASK);
    apb_push(0, ADDR_EVENT, 0, CHECK_EVENT, 0, 0);
    apb_finish();
  endtask

  // ID, reset values, decode errors and the read-only registers
  task automatic check_register_map();
    bit [11:0] unlisted [6] = '{12'h01C, 12'h02C, 12'h030, 12'h100, 12'hFFC, 12'h00A};
    apb_push(0, ADDR_ID, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_CONTROL, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_START_MODE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_START_OFFSET, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_END_MODE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_END_OFFSET, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_FUNCTION, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_IRQ_ENABLE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_EVENT, 0, CHECK_EVENT, 0, 0);
    apb_push(0, ADDR_STATUS, 0, CHECK_MODEL, 0, 0);
    apb_push(1, ADDR_ID, 32'h1234_5678, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_STATUS, 32'hFFFF_FFFF, CHECK_NONE, 0, 0);
    apb_push(0, ADDR_ID, 0, CHECK_MODEL, 0, 0);
    foreach (unlisted[i]) begin
      apb_push(1, unlisted[i], 32'hFFFF_FFFF, CHECK_NONE, 0, 0);
      apb_push(0, unlisted[i], 0, CHECK_MODEL, 0, 0);
    end

    // staging registers keep only their fields
    apb_push(1, ADDR_START_MODE, 32'hFFFF_FFFE, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_START_OFFSET, 32'hDEAD_BEEF, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_END_MODE, 32'hFFFF_FFFD, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_END_OFFSET, 32'h8000_0001, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_FUNCTION, 32'hFFFF_FFFF, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, CHECK_NONE, 0, 0);
    apb_push(1, ADDR_CONTROL, 32'hFFFF_FFFE, CHECK_NONE, 0, 0);
    apb_push(0, ADDR_START_MODE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_START_OFFSET, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_END_MODE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_END_OFFSET, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_FUNCTION, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_IRQ_ENABLE, 0, CHECK_MODEL, 0, 0);
    apb_push(0, ADDR_CONTROL, 0, CHECK_MODEL, 0, 0);
    apb_push(1, ADDR_IRQ_ENABLE, 0, CHECK_NONE, 0, 0);
    apb_finish();
  endtask

  // -------------------------------------------------------------------------
  // Sets used by the tests

  function automatic bit [6:0] pick_offset(int choice);
    case (choice % 4)
      0: return 0;
      1: return 1;
      2: return 127;
      default: return 7'(random_range(2, 126));
    endcase
  endfunction

  function automatic frame_set_t random_set(int max_offset);
    return make_set(2'(random_range(0, 3)), random_range(0, max_offset), 2'(random_range(0, 3)),
                    random_range(0, max_offset), 2'(random_range(0, 3)), chance(50), pick_offset(random_range(0, 5)));
  endfunction

  // -------------------------------------------------------------------------
  // Throughput: results of all four lanes per core cycle, between 15% and
  // 85% of the rows of a segment, with inputs always valid and outputs
  // always ready. Each lane is also timed over 15% to 85% of its own rows and
  // held to a quarter of the block's figure, because a slow lane hides behind
  // the other three in the block's count.

  task automatic measure_rate(int rows, output real rate);
    int start_total;
    int first_mark;
    int last_mark;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    int lane_first [LANES];
    int lane_last [LANES];
    longint unsigned lane_first_cycle [LANES];
    longint unsigned lane_last_cycle [LANES];
    bit lane_started [LANES];
    bit lane_finished [LANES];
    int finished;
    real lane_rate;

    start_total = total_results;
    first_mark = start_total + rows * 15 / 100;
    last_mark = start_total + rows * 85 / 100;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first[lane] = out_count[lane] + rows / LANES * 15 / 100;
      lane_last[lane] = out_count[lane] + rows / LANES * 85 / 100;
      lane_started[lane] = 0;
      lane_finished[lane] = 0;
    end

    fork
      begin
        wait (total_results >= first_mark);
        first_cycle = cycle;
        wait (total_results >= last_mark);
        last_cycle = cycle;
        rate = real'(total_results - first_mark) / real'(last_cycle - first_cycle);
      end
      begin
        finished = 0;
        while (finished < LANES) begin
          @(posedge clk);
          for (int lane = 0; lane < LANES; lane++) begin
            if (!lane_started[lane] && out_count[lane] >= lane_first[lane]) begin
              lane_started[lane] = 1;
              lane_first_cycle[lane] = cycle;
              lane_first[lane] = out_count[lane];
            end
            if (!lane_finished[lane] && out_count[lane] >= lane_last[lane]) begin
              lane_finished[lane] = 1;
              lane_last_cycle[lane] = cycle;
              lane_last[lane] = out_count[lane];
              finished++;
            end
          end
        end
      end
    join

    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate = real'(lane_last[lane] - lane_first[lane]) / real'(lane_last_cycle[lane] - lane_first_cycle[lane]);
      $display("LANE %0d rate %0.3f rows per cycle", lane, lane_rate);
      lane_rates[lane] = lane_rate;
      if (lane_rate < GOAL_ROWS_PER_CYCLE / LANES) begin
        rate_misses++;
        rate_report = {rate_report, $sformatf(" lane %0d %0.3f;", lane, lane_rate)};
      end
    end
  endtask

  // rows of the segment are pushed by the caller after this
  task automatic prepare_segment(frame_set_t set, int parity);
    drain(40000);
    commit_and_settle(set);
    for (int lane = 0; lane < LANES; lane++) begin
      set_pressure(lane, 0, 1, 100);
      pad_to_parity(lane, parity);
    end
    drain(1000);
  endtask

  task automatic judge_rate(string name, real rate);
    $display("RATE %-44s %0.3f rows per cycle", name, rate);
    if (rate < GOAL_ROWS_PER_CYCLE) begin
      rate_misses++;
      rate_report = {rate_report, $sformatf(" %s %0.3f;", name, rate)};
    end
    if (lane_floor.num() > 0)
      judge_floor(name);
  endtask

  // A fault that only slows one lane, such as a late background rebuild, can
  // leave the lane above 0.65 and the block above 2.6. So the rates run also
  // holds every lane to its own floor in each segment.
  function automatic void judge_floor(string name);
    if (!lane_floor.exists(name)) begin
      fail($sformatf("segment %s has no lane floor", name));
      return;
    end
    floor_used[name] = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_rates[lane] < lane_floor[name]) begin
        floor_misses++;
        floor_report = {floor_report, $sformatf(" %s, lane %0d at %0.3f (floor %0.3f);", name, lane,
                                                lane_rates[lane], lane_floor[name])};
      end
    end
  endfunction

  // lane floors of the rates run, rows per cycle
  function automatic void set_lane_floors();
    string parities [2] = '{"even", "odd"};
    int short_widths [5] = '{1, 3, 7, 8, 9};
    foreach (parities[p]) begin
      foreach (short_widths[i])
        lane_floor[$sformatf("frames of %0d rows from %0s rows", short_widths[i], parities[p])] = 0.980;
      lane_floor[$sformatf("frames of 10 rows from %0s rows", parities[p])] = 0.654;
      lane_floor[$sformatf("frames of 14 rows from %0s rows", parities[p])] = 0.684;
      lane_floor[$sformatf("frames of 16 rows from %0s rows", parities[p])] = 0.706;
      lane_floor[$sformatf("frames of 64 rows from %0s rows", parities[p])] = 0.872;
    end
    lane_floor["frames of 12 rows from even rows"] = 0.670;
    lane_floor["frames of 12 rows from odd rows"] = 0.672;
    lane_floor["frames of 24 rows from even rows"] = 0.783;
    lane_floor["frames of 24 rows from odd rows"] = 0.785;
    lane_floor["frames of 512 rows from even rows"] = 0.946;
    lane_floor["frames of 512 rows from odd rows"] = 0.944;
    lane_floor["one-row partitions"] = 0.753;
    lane_floor["two-row partitions"] = 0.980;
    lane_floor["one-row partitions, 3 PRECEDING"] = 0.753;
    lane_floor["448 PRECEDING, keys 448 by 1 then 56 by 8"] = 0.652;
    lane_floor["448 FOLLOWING, keys 448 by 1 then 56 by 8"] = 0.675;
    lane_floor["1 PRECEDING AND CURRENT ROW, keys in fours"] = 0.980;
    lane_floor["2 PRECEDING AND CURRENT ROW, keys in threes"] = 0.980;
    lane_floor["400 PRECEDING AND CURRENT ROW, key pairs"] = 0.836;
    lane_floor["3 PRECEDING AND 3 FOLLOWING, key pairs"] = 0.711;
    lane_floor["20 PRECEDING AND 20 FOLLOWING, keys in fours"] = 0.695;
    lane_floor["CURRENT ROW AND 112 FOLLOWING, keys in fours"] = 0.721;
    lane_floor["CURRENT ROW AND 8 FOLLOWING, key pairs from odd rows"] = 0.754;
    lane_floor["127 PRECEDING AND CURRENT ROW, keys in fours"] = 0.778;
    lane_floor["254 PRECEDING AND CURRENT ROW, key pairs from even rows"] = 0.641;
    lane_floor["254 PRECEDING AND CURRENT ROW, key pairs from odd rows"] = 0.952;
    lane_floor["169 PRECEDING AND CURRENT ROW, keys in threes from even rows"] = 0.730;
    lane_floor["169 PRECEDING AND CURRENT ROW, keys in threes from odd rows"] = 0.728;
    lane_floor["CURRENT ROW AND 125 FOLLOWING, keys in fours from even rows"] = 0.652;
    lane_floor["CURRENT ROW AND 125 FOLLOWING, keys in fours from odd rows"] = 0.652;
    lane_floor["599 PRECEDING AND CURRENT ROW, key pairs from even rows"] = 0.656;
    lane_floor["599 PRECEDING AND CURRENT ROW, key pairs from odd rows"] = 0.956;
    lane_floor["255 PRECEDING AND CURRENT ROW, keys in fours from even rows"] = 0.655;
    lane_floor["255 PRECEDING AND CURRENT ROW, keys in fours from odd rows"] = 0.782;
    lane_floor["599 PRECEDING AND CURRENT ROW, key pairs from even rows, 6,000 rows"] = 0.651;
    lane_floor["255 PRECEDING AND CURRENT ROW, keys in fours from even rows, 6,000 rows"] = 0.651;
    lane_floor["CURRENT ROW AND 506 FOLLOWING"] = 0.649;
    lane_floor["600 PRECEDING AND 450 PRECEDING"] = 0.663;
    floor_misses = 0;
    floor_report = "";
  endfunction

  task automatic frame_rate(string name, frame_set_t set, int parity, int partition_rows, int partitions, int pattern);
    real rate;
    prepare_segment(set, parity);
    for (int lane = 0; lane < LANES; lane++)
      for (int p = 0; p < partitions; p++)
        push_pattern(lane, partition_rows, pattern, VALUES_RANDOM, random_range(-100000, 100000));
    measure_rate(LANES * partition_rows * partitions, rate);
    judge_rate(name, rate);
    drain(40000);
  endtask

  task automatic short_partition_rate(string name, frame_set_t set, int length, int rows);
    real rate;
    prepare_segment(set, 0);
    for (int lane = 0; lane < LANES; lane++)
      for (int p = 0; p < rows / length; p++)
        push_pattern(lane, length, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-100, 100));
    measure_rate(LANES * (rows / length) * length, rate);
    judge_rate(name, rate);
    drain(40000);
  endtask

  // -------------------------------------------------------------------------
  // Tests

  // A refill read that is still in flight when a middle segment becomes ready
  // must not load a row that the segment's rebuild wrote after the read: on
  // keys in threes, the rebuild's entries meet the refill's reads, and the
  // refill's end moves up while a read is on its way. First CURRENT ROW AND 9
  // FOLLOWING from lane row 1, right after the reset, then n PRECEDING AND
  // CURRENT ROW from even and odd rows.
  task automatic refill_in_flight();
    bit [31:0] offsets [15] = '{32'd26, 32'd33, 32'd38, 32'd42, 32'd44, 32'd45, 32'd47, 32'd48, 32'd49, 32'd50,
                                32'd51, 32'd52, 32'd57, 32'd61, 32'd75};
    commit_and_settle(make_set(START_CURRENT, 0, END_FOLLOWING, 9, AGG_SUM, 0, 1));
    for (int lane = 0; lane < LANES; lane++) begin
      if (rows_ahead(lane) != 0)
        fail($sformatf("lane %0d holds %0d rows before the first refill case", lane, rows_ahead(lane)));
      set_pressure(lane, 0, 1, 100);
      pad_to_parity(lane, 1);
      push_pattern(lane, 100, KEYS_THREES, VALUES_RANDOM, 0);
    end
    drain(40000);
    foreach (offsets[i])
      for (int parity = 0; parity < 2; parity++) begin
        commit_and_settle(make_set(START_PRECEDING, offsets[i], END_CURRENT, 0, AGG_SUM, 0, 1));
        for (int lane = 0; lane < LANES; lane++) begin
          pad_to_parity(lane, parity);
          push_pattern(lane, 600, KEYS_THREES, VALUES_RANDOM, random_range(-100000, 100000));
        end
        drain(40000);
      end
  endtask

  // A partition whose first row lies on row 16n and whose frame ends before
  // that row. The end steps from the last row of the partition before onto
  // row 16n - 1 as the start settles there, a step that carries into bit 4 of
  // the row number. The second row's end steps onto the first row while the
  // result queue is full, so its start settles there a cycle later and stays
  // until row 41. The back region must then be rebuilt in the background from
  // row 20 on, and the first move must not wait for a foreground rebuild,
  // which takes 21 cycles or more for those 41 rows. With out_ready high no
  // result may therefore leave more than 16 cycles after the one before.
  // Which row waits depends on the depth of the result pipeline, so the
  // number of rows finished under the held output is swept.
  task automatic first_rebuild_after_empty_row();
    int first [LANES];
    int seen [LANES];
    int longest [LANES];
    int longest_row [LANES];
    longint unsigned last_taken [LANES];
    bit waiting;
    commit_and_settle(make_set(START_PRECEDING, 40, END_PRECEDING, 1, AGG_SUM, 0, 1));
    for (int pass = 0; pass < 16; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_pressure(lane, 0, 1, 100);
        while (((rows_ahead(lane) + pass) & 15) != 0)
          push_row(lane, 0, generate_value(VALUES_SMALL), random32(), 2'b11, 0);
        lane_closed[lane] = 1;
      end
      drain(4000);

      // rows held behind the output
      for (int lane = 0; lane < LANES; lane++) begin
        out_hold[lane] = 1;
        for (int p = 0; p < pass; p++)
          push_row(lane, 0, generate_value(VALUES_SMALL), random32(), 2'b11, 0);
        first[lane] = rows_ahead(lane);
        push_pattern(lane, 64, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
      end
      run_cycles(200);

      // gaps after the release
      for (int lane = 0; lane < LANES; lane++) begin
        out_hold[lane] = 0;
        seen[lane] = out_count[lane];
        longest[lane] = 0;
        longest_row[lane] = 0;
        last_taken[lane] = cycle;
      end
      do begin
        @(posedge clk);
        #(EPSILON_NS);
        waiting = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (out_count[lane] != seen[lane]) begin
            if (seen[lane] > first[lane] && int'(cycle - last_taken[lane]) > longest[lane]) begin
              longest[lane] = int'(cycle - last_taken[lane]);
              longest_row[lane] = seen[lane];
            end
            seen[lane] = out_count[lane];
            last_taken[lane] = cycle;
          end
          waiting = waiting || out_count[lane] < first[lane] + 64;
        end
      end while (waiting && !failed);
      for (int lane = 0; lane < LANES && !failed; lane++)
        if (longest[lane] > 16)
          fail($sformatf("lane %0d row %0d: result taken %0d cycles after the one before with out_ready high, expected at most 16 (partition from row %0d, %0d one-row partitions held)",
                         lane, longest_row[lane], longest[lane], first[lane], pass));
    end
  endtask

  // every start and end mode with every aggregate, LEAD and LAG, short and
  // long partitions, peers, index errors and back-pressure
  task automatic test_frames();
    frame_set_t set;
    int start_mode;
    int end_mode;
    bit [31:0] preceding_offsets [4] = '{32'd40, 32'd64, 32'd100, 32'd160};
    int preceding_lengths [4] = '{100, 164, 244, 356};
    bit [31:0] following_offsets [3] = '{32'd4, 32'd9, 32'd17};
    power_up(0);
    check_register_map();
    refill_in_flight();
    for (int phase = 0; phase < 16; phase++) begin
      start_mode = phase / 4;
      end_mode = phase % 4;
      set = make_set(2'(start_mode), random_range(0, phase % 2 ? 40 : 6), 2'(end_mode),
                     random_range(0, phase % 3 == 0 ? 40 : 6), 2'((start_mode + end_mode) % 4), phase % 2,
                     pick_offset(phase / 2));
      commit_and_settle(set);
      for (int lane = 0; lane < LANES; lane++) begin
        set_generator(lane, 1, 40, 3, 25, lane == 3 ? VALUES_LARGE : VALUES_RANDOM);
        gen_long_percent[lane] = 12;
        gen_long_length[lane] = 300;
        gen_error_permille[lane] = 20;
        gen_unmarked_percent[lane] = 30;
        if (phase % 2)
          set_pressure(lane, 20, 6, 60 + 10 * lane);
        else
          set_pressure(lane, 0, 1, 100);
        push_random_rows(lane, 220);
        close_stream(lane);
      end
      drain(40000);
      if (phase % 4 == 3) begin
        check_quiet();
        clear_events();
      end
    end

    // extreme keys and offsets: thresholds must not wrap
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: set = make_set(START_PRECEDING, 32'hFFFF_FFFF, END_FOLLOWING, 32'hFFFF_FFFF, AGG_COUNT, 1, 1);
        1: set = make_set(START_FOLLOWING, 32'h8000_0000, END_UNBOUNDED, 0, AGG_MAX, 0, 1);
        2: set = make_set(START_PRECEDING, 32'h7FFF_FFFF, END_PRECEDING, 32'h0000_0010, AGG_SUM, 1, 2);
        default: set = make_set(START_FOLLOWING, 32'h0000_0003, END_FOLLOWING, 32'hFFFF_FFF0, AGG_MIN, 0, 3);
      endcase
      commit_and_settle(set);
      for (int lane = 0; lane < LANES; lane++) begin
        set_generator(lane, 1, 30, lane < 2 ? 1 << 28 : 5, 20, VALUES_RANDOM);
        gen_key_low[lane] = lane % 2 ? 32'sh7FFF_FF00 : 32'sh8000_0000;
        gen_key_high[lane] = lane % 2 ? 32'sh7FFF_FFFF : 32'sh8000_00FF;
        set_pressure(lane, 10, 3, 80);
        push_random_rows(lane, 120);
        close_stream(lane);
      end
      drain(40000);
    end

    // Peers of a 9-row frame whose first row has left the recent rows, with
    // the output held back, so that the end window reloads that row's value
    // slot while the start still keeps it.
    for (int phase = 0; phase < 3; phase++) begin
      commit_and_settle(make_set(START_PRECEDING, 2, END_CURRENT, 0, AGG_SUM, 0, 1));
      for (int lane = 0; lane < LANES; lane++) begin
        set_pressure(lane, 0, 1, 20 + 15 * phase + 5 * lane);
        push_pattern(lane, 600, KEYS_THREES, VALUES_RANDOM, random_range(-100000, 100000));
      end
      drain(40000);
    end

    // idle input after an odd-length partition and after a LEAD partition
    commit_and_settle(make_set(START_PRECEDING, 2, END_FOLLOWING, 1, AGG_MAX, 1, 3));
    for (int lane = 0; lane < LANES; lane++) begin
      set_generator(lane, 3, 3, 2, 0, VALUES_RANDOM);
      set_pressure(lane, 0, 1, 100);
      push_partition(lane, 2 * lane + 1);
    end
    drain(4000);
    for (int lane = 0; lane < LANES; lane++)
      push_partition(lane, 1);
    drain(4000);
    commit_and_settle(make_set(START_CURRENT, 0, END_UNBOUNDED, 0, AGG_SUM, 1, 127));
    for (int lane = 0; lane < LANES; lane++)
      push_partition(lane, 129 + 2 * lane);
    drain(4000);
    commit_and_settle(make_set(START_UNBOUNDED, 0, END_CURRENT, 0, AGG_COUNT, 1, 5));
    for (int lane = 0; lane < LANES; lane++) begin
      set_pressure(lane, 0, 1, 50);
      push_partition(lane, 7);
    end
    drain(4000);

    // PRECEDING frames from a partition's first row, where the start stays on
    // that row until the frame spans the offset. The rows behind it are then
    // rebuilt as two segments before the start first moves, and the start
    // crosses from one segment to the next a few rows later.
    // Each partition is 4 rows past a multiple of 16 long, so the segment
    // boundaries fall on four different row numbers modulo 16.
    foreach (preceding_offsets[variant]) begin
      commit_and_settle(make_set(START_PRECEDING, preceding_offsets[variant], END_CURRENT, 0,
                                 variant % 2 ? AGG_COUNT : AGG_SUM, variant % 2, 7'(variant * 3)));
      for (int lane = 0; lane < LANES; lane++) begin
        set_pressure(lane, 0, 1, 100);
        pad_to_parity(lane, lane % 2);
        for (int p = 0; p < 4; p++)
          push_pattern(lane, preceding_lengths[variant], KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
      end
      drain(40000);
    end

    // End steps of one and of three rows with a full end window. A step of
    // three in the current key moves the end three rows over consecutive
    // keys, and the end then stops on each of the next rows, whose keys must
    // have shifted in with the step. Output stalls let the window fill first.
    foreach (following_offsets[variant]) begin
      commit_and_settle(make_set(START_CURRENT, 0, END_FOLLOWING, following_offsets[variant], AGG_SUM, 0, 1));
      for (int lane = 0; lane < LANES; lane++) begin
        set_pressure(lane, 0, 1, 25 + 20 * lane);
        push_pattern(lane, 160, KEYS_SPARSE_THREES, VALUES_RANDOM, random_range(-5000, 5000));
      end
      drain(40000);
    end

    // Start moves of five rows among the front-stack entries. A pop of four
    // must settle on the key of the entry after them alone, whichever window
    // slot that entry holds, so a one-row partition before each pass moves
    // every row five slots on.
    commit_and_settle(make_set(START_PRECEDING, 290, END_CURRENT, 0, AGG_COUNT, 0, 1));
    for (int lane = 0; lane < LANES; lane++) begin
      set_pressure(lane, 0, 1, 100);
      for (int pass = 0; pass < 3; pass++) begin
        push_row(lane, 0, 1, random32(), 2'b11, 0);
        push_pattern(lane, 420, KEYS_FIVES_AFTER_300, VALUES_RANDOM, 0);
      end
    end
    drain(40000);
    first_rebuild_after_empty_row();
    check_quiet();
  endtask

  // commits under traffic on all four lanes, with the register file
  task automatic test_commit();
    frame_set_t set;
    frame_set_t other;
    power_up(0);
    check_register_map();

    // a lane that holds rows is busy
    for (int lane = 0; lane < LANES; lane++) begin
      set_generator(lane, 4, 12, 2, 20, VALUES_SMALL);
      set_pressure(lane, 0, 1, 100);
    end
    out_hold[2] = 1;
    stall_allowed = 1;
    push_partition(2, 9);
    #(status_delay_ns + 200.0);
    read_expect(ADDR_STATUS, 32'h0000_00F4, 32'hFFFF_FFFF);
    out_hold[2] = 0;
    stall_allowed = 0;
    drain(4000);
    #(status_delay_ns);
    read_expect(ADDR_STATUS, 32'h0000_00F0, 32'hFFFF_FFFF);

    // interrupt follows EVENT and IRQ_ENABLE
    commit_and_settle(make_set(START_CURRENT, 0, END_UNBOUNDED, 0, AGG_SUM, 0, 1));
    for (int lane = 0; lane < LANES; lane++) begin
      set_generator(lane, 600, 600, 1, 0, VALUES_SMALL);
      gen_error_permille[lane] = lane == 1 ? 10 : 0;
      push_partition(lane, lane == 0 || lane == 1 ? 600 : 100);
    end
    check_quiet();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0020);
    apb_push(0, ADDR_EVENT, 0, CHECK_EVENT, 0, 0);
    apb_finish();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0F0E);
    apb_push(0, ADDR_EVENT, 0, CHECK_EVENT, 0, 0);
    apb_finish();
    write_register(ADDR_EVENT, 32'h0000_0001);
    apb_push(0, ADDR_EVENT, 0, CHECK_EVENT, 0, 0);
    apb_finish();
    clear_events();

    // commits while every lane runs
    for (int lane = 0; lane < LANES; lane++) begin
      set_generator(lane, 1, 40, 3, 25, VALUES_RANDOM);
      gen_error_permille[lane] = 5;
      gen_unmarked_percent[lane] = 20;
      set_pressure(lane, lane % 2 ? 15 : 0, 4, lane % 2 ? 70 : 100);
    end
    start_traffic();
    for (int i = 0; i < 24; i++) begin
      run_cycles(random_range(100, 600));
      set = random_set(8);
      other = random_set(8);
      case (i % 4)
        0: commit(set);
        1: begin
          // the second commit waits for the first to reach the core
          stage_set(set);
          apb_push(1, ADDR_CONTROL, 1, CHECK_NONE, 0, 0);
          stage_set(other);
          apb_push(1, ADDR_CONTROL, 1, CHECK_NONE, 0, 0);
          apb_finish();
        end
        2: begin
          // staging written while the commit is in flight waits for the next commit
          stage_set(set);
          apb_push(1, ADDR_CONTROL, 1, CHECK_NONE, 0, 0);
          apb_push(0, ADDR_CONTROL, 0, CHECK_VALUE, 32'h1, 32'hFFFF_FFFF);
          stage_set(other);
          apb_finish();
        end
        default: begin
          // CONTROL without bit 0 commits nothing
          stage_set(other);
          apb_push(1, ADDR_CONTROL, 32'hFFFF_FFFE, CHECK_NONE, 0, 0);
          apb_finish();
        end
      endcase
    end
    stop_traffic();
    check_quiet();
    clear_events();
  endtask

  // A set waits in the hop register for a slot and is replaced there by a
  // later one. Outputs are released d cycles after the replacing commit, so
  // that for some d the older slot frees in the cycle in which the replacing
  // set arrives. Where an open partition has bound the replacing set, the
  // set after it goes into the other slot as soon as that slot drains, and
  // a partition that starts after CONTROL reads 0 must use it.
  int row_base [LANES];

  task automatic wait_accepted(int rows);
    bit short;
    do begin
      @(posedge clk);
      short = 0;
      for (int lane = 0; lane < LANES; lane++)
        short = short || lanes[lane].rows() < row_base[lane] + rows;
    end while (short);
  endtask

  task automatic test_slot_race();
    frame_set_t older;
    frame_set_t newer;
    frame_set_t waiting;
    frame_set_t replacing;
    frame_set_t last;
    int replaced;
    int bound_replaced [LANES];
    int rows;
    older = make_set(START_UNBOUNDED, 0, END_CURRENT, 0, AGG_COUNT, 0, 1);
    newer = make_set(START_CURRENT, 0, END_FOLLOWING, 2, AGG_MAX, 1, 1);
    waiting = make_set(START_PRECEDING, 1, END_FOLLOWING, 1, AGG_SUM, 0, 2);
    replacing = make_set(START_PRECEDING, 3, END_CURRENT, 0, AGG_MIN, 0, 1);
    last = make_set(START_UNBOUNDED, 0, END_CURRENT, 0, AGG_SUM, 1, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      set_generator(lane, 1, 1, 1, 0, VALUES_SMALL);
      set_pressure(lane, 0, 1, 100);
    end
    stall_allowed = 1;
    rows = 0;
    foreach (row_base[lane])
      row_base[lane] = lanes[lane].rows();
    bound_replaced = '{default: 0};
    for (int d = 0; d < 48 && !failed; d++) begin
      commit_and_settle(older);
      for (int lane = 0; lane < LANES; lane++) begin
        out_hold[lane] = 1;
        push_partition(lane, 6);
      end
      rows += 6;
      wait_accepted(rows);

      commit_and_settle(newer);
      for (int lane = 0; lane < LANES; lane++)
        push_partition(lane, 40);
      rows += 40;
      wait_accepted(rows);

      commit(waiting);
      commit(replacing);
      replaced = commit_set.size() - 1;
      run_cycles(d);
      for (int lane = 0; lane < LANES; lane++)
        out_hold[lane] = 0;
      run_cycles(12);

      // the replacing set binds a partition that stays open
      for (int lane = 0; lane < LANES; lane++) begin
        out_hold[lane] = 1;
        push_row(lane, 100, 1, next_index[lane], 2'b01, 0);
        push_row(lane, 101, 2, next_index[lane] + 24'd1, 2'b00, 0);
        push_row(lane, 102, 3, next_index[lane] + 24'd2, 2'b00, 0);
        next_index[lane] += 24'd3;
        lane_closed[lane] = 0;
      end
      rows += 3;
      wait_accepted(rows);
      for (int lane = 0; lane < LANES; lane++)
        out_hold[lane] = 0;
      for (int lane = 0; lane < LANES; lane++)
        wait (out_count[lane] >= row_base[lane] + rows - 2);

      commit(last);
      do begin
        read_register(ADDR_CONTROL);
      end while (apb_last_data[0]);
      repeat (4) @(posedge pclk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (candidates[lane].size() == 1 && candidates[lane][0] == replaced) begin
          lane_due_commit[lane] = commit_set.size() - 1;
          bound_replaced[lane]++;
        end
        push_row(lane, 200, -5, next_index[lane], 2'b01, 0);
        push_row(lane, 201, -4, next_index[lane] + 24'd1, 2'b10, 0);
        next_index[lane] += 24'd2;
        lane_closed[lane] = 1;
      end
      rows += 2;
      drain(4000);
      for (int lane = 0; lane < LANES; lane++)
        lane_due_commit[lane] = 0;
    end
    stall_allowed = 0;
    check_quiet();
    for (int lane = 0; lane < LANES; lane++)
      if (bound_replaced[lane] == 0)
        fail($sformatf("lane %0d never bound the replacing set to the open partition", lane));
  endtask

  // STATUS clears a lane's busy bit within the status delay of its last
  // result, also while the lane still rebuilds in the background. Read data
  // is taken at the edge that ends the setup phase, a pclk cycle before the
  // transfer completes.
  task automatic test_busy_status();
    int lengths [3] = '{506, 456, 306};
    int preceding [3] = '{1000, 900, 600};
    real last_result;
    real sampled;
    int rows;
    rows = lanes[0].rows();
    for (int i = 0; i < 3 && !failed; i++) begin
      commit_and_settle(make_set(START_PRECEDING, preceding[i], END_CURRENT, 0, AGG_SUM, 0, 1));
      push_pattern(0, lengths[i], KEYS_CONSECUTIVE, VALUES_SMALL, 0);
      rows += lengths[i];
      wait (out_count[0] == rows);
      last_result = $realtime;
      do begin
        apb_push(0, ADDR_STATUS, 0, CHECK_NONE, 0, 0);
        apb_finish();
        sampled = $realtime - PCLK_PERIOD_NS;
        if (apb_last_data[0] && sampled > last_result + status_delay_ns)
          fail($sformatf("STATUS reads 0x%02h %0.1f pclk cycles after lane 0 gave its last result of %0d PRECEDING on %0d rows",
                         apb_last_data[7:0], (sampled - last_result) / PCLK_PERIOD_NS, preceding[i], lengths[i]));
      end while (!failed && sampled < last_result + status_delay_ns + 40 * PCLK_PERIOD_NS);
    end
    check_quiet();
  endtask

  // each reset alone in mid-traffic, after one and after two commits
  task automatic test_resets();
    frame_set_t sets [6];
    power_up(0);
    for (int i = 0; i < 6; i++)
      sets[i] = random_set(6);
    for (int lane = 0; lane < LANES; lane++) begin
      set_generator(lane, 1, 30, 3, 25, VALUES_RANDOM);
      gen_error_permille[lane] = 5;
      gen_unmarked_percent[lane] = 20;
      set_pressure(lane, lane >= 2 ? 15 : 0, 4, lane >= 2 ? 70 : 100);
    end
    start_traffic();

    for (int commits = 1; commits <= 2; commits++) begin
      // rst_n alone, with an APB write in every pclk cycle of the core reset
      for (int i = 0; i < commits; i++) begin
        commit(sets[i + commits]);
        run_cycles(300);
      end
      @(posedge clk);
      #(0.4 * clk_period_ns);
      assert_core_reset();
      for (int i = 0; i < 8; i++)
        apb_push(1, 12'(ADDR_START_MODE + 4 * (i % 5)), random32(), CHECK_NONE, 0, 0);
      apb_finish();
      #(0.7 * clk_period_ns);
      release_core_reset();
      read_register(ADDR_START_MODE);
      read_register(ADDR_START_OFFSET);
      read_register(ADDR_END_MODE);
      read_register(ADDR_END_OFFSET);
      read_register(ADDR_FUNCTION);
      run_cycles(600);

      // presetn alone, with an access in the first pclk cycle after it
      for (int i = 0; i < commits; i++) begin
        commit(sets[i + 3]);
        run_cycles(300);
      end
      apb_reset_pulse(5 + commits, 0.3);
      first_access_after_apb_reset();
      run_cycles(600);
    end

    // both resets in mid-traffic
    commit(sets[5]);
    run_cycles(300);
    both_resets(3, 1);
    run_cycles(400);
    commit(sets[0]);
    run_cycles(300);
    both_resets(2, 0);
    run_cycles(400);

    // rst_n falling in each tenth of the clk cycle while rows are offered
    for (int step = 0; step < 10; step++) begin
      core_reset_pulse(4 + step % 3, (step + 0.5) / 10.0);
      run_cycles(random_range(60, 300));
    end

    reset_edge_pulses(48);
    stop_traffic();
    check_quiet();
    check_edge_coverage();
    $display("rows discarded by core resets: %0d", discarded_rows);
  endtask

  // resets of minimum length from a random start, and swept over a commit
  task automatic test_reset_sweep();
    frame_set_t sets [3];
    power_up(1);
    check_register_map();
    sets[0] = make_set(START_PRECEDING, 2, END_CURRENT, 0, AGG_MAX, 1, 1);
    sets[1] = make_set(START_CURRENT, 0, END_FOLLOWING, 3, AGG_SUM, 0, 2);
    sets[2] = make_set(START_UNBOUNDED, 0, END_FOLLOWING, 1, AGG_MIN, 1, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      set_generator(lane, 1, 12, 2, 20, VALUES_RANDOM);
      set_pressure(lane, lane == 3 ? 15 : 0, 3, lane == 3 ? 70 : 100);
    end
    start_traffic();

    // minimum length, alone and together
    commit(sets[0]);
    run_cycles(200);
    core_reset_pulse(4, 0.5);
    run_cycles(200);
    apb_reset_pulse(4, 0.5);
    first_access_after_apb_reset();
    run_cycles(200);
    both_resets(0, 1);
    run_cycles(200);

    // rst_n started in each clk cycle of a commit crossing
    for (int k = 0; k < 40; k++) begin
      commit(sets[k % 3]);
      run_cycles(k);
      core_reset_pulse(4, 0.05 * random_range(1, 19));
      run_cycles(120);
    end

    // presetn started every two clk cycles across the crossing
    for (int k = 0; k < 22; k++) begin
      commit(sets[k % 3]);
      run_cycles(2 * k);
      #(0.05 * random_range(1, 19) * clk_period_ns);
      assert_apb_reset();
      repeat (4) @(posedge pclk);
      #(0.05 * random_range(1, 19) * PCLK_PERIOD_NS);
      release_apb_reset();
      first_access_after_apb_reset();
      run_cycles(120);
    end

    // both together across the crossing
    for (int k = 0; k < 40; k++) begin
      commit(sets[k % 3]);
      run_cycles(k);
      both_resets(random_range(0, 2), chance(50));
      run_cycles(120);
    end
    stop_traffic();
    check_quiet();
    $display("rows discarded by core resets: %0d", discarded_rows);
  endtask

  // rst_n in each phase of both handshakes on every lane. Each lane sees every
  // pattern of outK_ready on edges 1 to 3, with rows offered throughout.
  // Every fifth pulse follows a settled commit, so the rows after release
  // must use exactly the resent set.
  task automatic reset_edge_pulses(int pulses);
    frame_set_t set;
    for (int lane = 0; lane < LANES; lane++)
      set_pressure(lane, 0, 1, lane >= 2 ? 80 : 100);
    run_cycles(200);
    edge_pattern_on = 1;
    for (int n = 0; n < pulses; n++) begin
      if (n % 5 == 0) begin
        set = random_set(6);
        commit_and_settle(set);
      end
      for (int lane = 0; lane < LANES; lane++)
        edge_ready_pattern[lane] = {1'b1, 3'((n + 3 * lane) % 8)};
      @(posedge clk);
      #((n % 10 + 0.5) / 10.0 * clk_period_ns);
      assert_core_reset();
      for (int lane = 0; lane < LANES; lane++)
        out_ready[lane] <= edge_ready_pattern[lane][0];
      repeat (4 + n % 3) @(posedge clk);
      #(0.05 * random_range(1, 19) * clk_period_ns);
      release_core_reset();
      run_cycles(random_range(60, 240));
    end
    edge_pattern_on = 0;
    if (first_edge_checks != pulses)
      fail($sformatf("%0d of %0d releases reached their first edge", first_edge_checks, pulses));
  endtask

  // every phase must have occurred on every lane
  task automatic check_edge_coverage();
    string report;
    for (int lane = 0; lane < LANES && !failed; lane++) begin
      report = $sformatf("lane %0d rows/results/refused on edges 1 to 3:", lane);
      for (int e = 1; e <= 3; e++)
        report = {report, $sformatf(" %0d/%0d/%0d", edge_rows[lane][e], edge_results[lane][e], edge_refused[lane][e])};
      $display("%s", report);
      for (int e = 1; e <= 3; e++)
        if (edge_rows[lane][e] == 0 || edge_results[lane][e] == 0 || edge_refused[lane][e] == 0)
          fail($sformatf("lane %0d: no row taken, result taken or result refused on edge %0d after rst_n fell in any core reset of the run (%0d/%0d/%0d)",
                         lane, e, edge_rows[lane][e], edge_results[lane][e], edge_refused[lane][e]));
    end
  endtask

  // frame spans of 380 to 513 rows, wide frames, LEAD and LAG at the ring's edge
  // Partitions of consecutive keys and value 1 with no flags[1], on which
  // rows first + watched and the one after have frames that reach R, the
  // partition's last row. Lanes 0 and 1 end the partition with a flags[0]
  // row, right after its last row and 2 us later, so both results are exact.
  // Lanes 2 and 3 go on with one more row of the partition, right after and
  // 2 us later, so both results are wide and must come out once it arrives.
  task automatic reach_at_partition_end(frame_set_t set, int parity, int length, int watched, bit check_events);
    int first;
    int late;
    bit [23:0] index;
    watch_t watch;
    late = int'(2000.0 / clk_period_ns);
    if (check_events)
      clear_events();
    commit_and_settle(set);
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, parity);
      first = rows_ahead(lane);
      index = next_index[lane];
      for (int j = 0; j < length; j++)
        push_row(lane, j, 1, index + 24'(j), {1'b0, j == 0}, 0);
      if (lane < 2) begin
        push_row(lane, 0, 1, random32(), 2'b01, lane == 1 ? late : 0);
        lane_closed[lane] = 0;
      end else begin
        push_row(lane, length, 1, index + 24'(length), 2'b10, lane == 3 ? late : 0);
        lane_closed[lane] = 1;
      end
      next_index[lane] = index + 24'(length + 1);
      close_stream(lane);
      for (int j = 0; j < 2; j++) begin
        watch.row = first + watched + j;
        watch.agg = 48'(512 - j);
        watch.flags = {5'd0, lane >= 2, 1'b0, watched + j == 0};
        watch_queue[lane].push_back(watch);
      end
    end
    drain(40000);
    for (int lane = 0; lane < LANES; lane++)
      if (watch_queue[lane].size() > 0)
        fail($sformatf("lane %0d gave no result for row %0d", lane, watch_queue[lane][0].row));
    if (check_events) begin
      #(status_delay_ns);
      read_expect(ADDR_EVENT, 32'h0000_000C, 32'h0000_000F);
    end
  endtask

  // An UNBOUNDED start right after a partition whose last frame spans 508
  // rows, on keys in fours with a last peer group of 8 rows, each partition
  // from an even row. While that group passes, the end window fills with the
  // next partition's rows, which the write limit let in past the reach of the
  // old start. In the new partition's first cycle lo still holds that start,
  // so the fifth look-ahead row (the first of the second group of four) lies
  // past its reach and the end settles a cycle later. With out_ready high the
  // new partition's first result therefore leaves two cycles after the last
  // result of the old one. The gap is checked because every result is the
  // same when the end settles a cycle early.
  task automatic unbounded_after_reach(int groups);
    int first;
    int length;
    bit [23:0] index;
    commit_and_settle(make_set(START_PRECEDING, 125, END_CURRENT, 0, AGG_COUNT, 0, 0));
    for (int lane = 0; lane < LANES; lane++) begin
      set_pressure(lane, 0, 1, 100);
      pad_to_parity(lane, 0);
      length = 4 * (groups + lane);
      first = rows_ahead(lane);
      index = next_index[lane];
      for (int j = 0; j < length; j++)
        push_row(lane, (j < length - 8 ? j : length - 8) / 4, random32(), index + 24'(j), {j == length - 1, j == 0},
                 0);
      next_index[lane] = index + 24'(length);
      lane_closed[lane] = 1;
      gap_row[lane] = first + length;
    end
    run_cycles(64);
    commit_and_settle(make_set(START_UNBOUNDED, 0, END_CURRENT, 0, AGG_SUM, 0, 1));
    for (int lane = 0; lane < LANES; lane++)
      push_pattern(lane, 40, KEYS_FOURS, VALUES_RANDOM, 1000);
    drain(40000);
    for (int lane = 0; lane < LANES; lane++)
      gap_row[lane] = -1;
  endtask

  task automatic test_wide();
    frame_set_t set;
    bit [6:0] offsets [4] = '{7'd0, 7'd1, 7'd127, 7'd127};
    bit leads [4] = '{1'b1, 1'b1, 1'b1, 1'b0};
    bit [31:0] spans [4] = '{32'd509, 32'd510, 32'd511, 32'd512};
    power_up(0);

    // frames that end on the partition's last row, which only the next row's
    // flags[0] marks; rows 0 and 1 first, then rows 189 and 190 of a partition
    // from an odd row
    reach_at_partition_end(make_set(START_CURRENT, 0, END_UNBOUNDED, 0, AGG_COUNT, 0, 0), 0, 512, 0, 1);
    reach_at_partition_end(make_set(START_PRECEDING, 100, END_UNBOUNDED, 0, AGG_COUNT, 0, 0), 1, 601, 189, 0);
    reach_at_partition_end(make_set(START_CURRENT, 0, END_FOLLOWING, 1000, AGG_COUNT, 1, 0), 0, 512, 0, 1);

    // Row 538 is the first whose start reach covers the last row. The end
    // steps there in the cycle the start moves, a cycle before lo follows, so
    // it must still wait for the late row and not settle from lo's old reach.
    reach_at_partition_end(make_set(START_PRECEDING, 400, END_UNBOUNDED, 0, AGG_COUNT, 0, 0), 0, 650, 538, 0);

    unbounded_after_reach(150);
    unbounded_after_reach(190);

    // 379 PRECEDING with key repeats: row spans from 380 to beyond 513
    for (int variant = 0; variant < 4; variant++) begin
      commit_and_settle(make_set(START_PRECEDING, 379, END_CURRENT, 0, 2'(variant), leads[variant], offsets[variant]));
      for (int lane = 0; lane < LANES; lane++) begin
        set_generator(lane, 900, 900, 1, 10 * lane, VALUES_RANDOM);
        set_pressure(lane, 0, 1, 100);
        pad_to_parity(lane, lane % 2);
        push_partition(lane, 900);
      end
      drain(40000);
    end

    // exact spans of 510 to 513 rows on consecutive keys
    for (int variant = 0; variant < 4; variant++) begin
      commit_and_settle(make_set(START_PRECEDING, spans[variant], END_CURRENT, 0, 2'(3 - variant), leads[3 - variant],
                                 offsets[3 - variant]));
      for (int lane = 0; lane < LANES; lane++) begin
        pad_to_parity(lane, lane % 2);
        push_pattern(lane, 800, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
      end
      drain(40000);
    end

    // the mirrored frames
    for (int variant = 0; variant < 2; variant++) begin
      commit_and_settle(make_set(START_CURRENT, 0, END_FOLLOWING, variant ? 511 : 509, variant ? AGG_SUM : AGG_MAX,
                                 !variant, 127));
      for (int lane = 0; lane < LANES; lane++) begin
        pad_to_parity(lane, lane % 2);
        push_pattern(lane, 800, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
      end
      drain(40000);
    end

    // UNBOUNDED FOLLOWING on long partitions, from even and odd rows
    commit_and_settle(make_set(START_CURRENT, 0, END_UNBOUNDED, 0, AGG_COUNT, 1, 127));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, lane % 2);
      push_pattern(lane, lane < 2 ? 2000 : 513 + lane, KEYS_CONSECUTIVE, VALUES_RANDOM, 0);
    end
    drain(40000);
    commit_and_settle(make_set(START_UNBOUNDED, 0, END_UNBOUNDED, 0, AGG_MIN, 0, 127));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, lane % 2);
      push_pattern(lane, 1500, KEYS_CONSECUTIVE, VALUES_RANDOM, 0);
    end
    drain(40000);
    commit_and_settle(make_set(START_PRECEDING, 300, END_FOLLOWING, 300, AGG_SUM, 1, 64));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, lane % 2);
      push_pattern(lane, 1000, KEYS_CONSECUTIVE, VALUES_LARGE, 0);
    end
    drain(40000);

    // LAG 0 and LEAD 0 on 300-row partitions
    for (int variant = 0; variant < 2; variant++) begin
      commit_and_settle(make_set(START_PRECEDING, 20, END_CURRENT, 0, variant ? AGG_MIN : AGG_SUM, variant, 0));
      for (int lane = 0; lane < LANES; lane++)
        for (int p = 0; p < 2; p++)
          push_pattern(lane, 300, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
      drain(40000);
    end

    // frames that end behind the floor, so the start follows the floor
    // among the recent rows
    for (int variant = 0; variant < 2; variant++) begin
      commit_and_settle(make_set(START_PRECEDING, 600, END_PRECEDING, variant ? 509 : 505, 2'(variant), variant,
                                 7'(variant * 40)));
      for (int lane = 0; lane < LANES; lane++) begin
        pad_to_parity(lane, (lane + variant) % 2);
        push_pattern(lane, 1500, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
      end
      drain(40000);
    end

    // long frames on slow input, where the start pops at most one entry every
    // few cycles and the back region is rebuilt as a second middle segment
    for (int variant = 0; variant < 2; variant++) begin
      commit_and_settle(make_set(START_PRECEDING, variant ? 400 : 200, END_CURRENT, 0, variant ? AGG_SUM : AGG_MIN,
                                 variant, 3));
      for (int lane = 0; lane < LANES; lane++) begin
        set_generator(lane, 1200, 1200, 1, 10, VALUES_RANDOM);
        set_pressure(lane, 90, 7, 100);
        push_partition(lane, 1200);
      end
      drain(40000);
      for (int lane = 0; lane < LANES; lane++)
        set_pressure(lane, 0, 1, 100);
    end

    // a LEAD partition of odd length, then idle input
    commit_and_settle(make_set(START_PRECEDING, 450, END_CURRENT, 0, AGG_MAX, 1, 127));
    for (int lane = 0; lane < LANES; lane++)
      push_pattern(lane, 601 + 2 * lane, KEYS_CONSECUTIVE, VALUES_RANDOM, 0);
    drain(40000);
    check_quiet();
  endtask

  // frames that end more than a ring behind the current row, so the end
  // pointer must pass rows below the floor
  task automatic test_floor_repeats();
    power_up(0);
    for (int variant = 0; variant < 2; variant++) begin
      commit_and_settle(make_set(START_PRECEDING, 520, END_PRECEDING, variant ? 509 : 505, 2'(variant + 2), variant,
                                 7'(variant * 40 + 80)));
      for (int lane = 0; lane < LANES; lane++) begin
        pad_to_parity(lane, (lane + variant) % 2);
        set_generator(lane, 1500, 1500, 1, 15, VALUES_RANDOM);
        push_partition(lane, 1500);
      end
      drain(40000);
    end

    // half the keys repeat, so many frames below the floor hold no row
    commit_and_settle(make_set(START_PRECEDING, 520, END_PRECEDING, 505, AGG_COUNT, 1, 5));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, lane % 2);
      set_generator(lane, 300, 900, 1, 50, VALUES_RANDOM);
      push_partition(lane, 1200);
      push_partition(lane, random_range(300, 900));
    end
    drain(40000);

    // a start above the end, which lies 600 rows behind
    commit_and_settle(make_set(START_CURRENT, 0, END_PRECEDING, 600, AGG_MIN, 0, 5));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, (lane + 1) % 2);
      push_pattern(lane, 1100, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
    end
    drain(40000);

    // running aggregates whose end lies more than a ring behind
    commit_and_settle(make_set(START_UNBOUNDED, 0, END_PRECEDING, 600, AGG_SUM, 0, 5));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, lane % 2);
      push_pattern(lane, 1100, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-5000, 5000));
    end
    drain(40000);

    commit_and_settle(make_set(START_UNBOUNDED, 0, END_PRECEDING, 505, AGG_COUNT, 1, 5));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, (lane + 1) % 2);
      set_generator(lane, 1500, 1500, 1, 15, VALUES_RANDOM);
      push_partition(lane, 1500);
    end
    drain(40000);

    commit_and_settle(make_set(START_UNBOUNDED, 0, END_PRECEDING, 700, AGG_MIN, 0, 100));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, lane % 2);
      set_generator(lane, 2000, 2000, 3, 30, VALUES_RANDOM);
      push_partition(lane, 2000);
    end
    drain(40000);

    // a running MAX whose end lies within the ring, on slow output, so that
    // the input runs far ahead of the current row
    commit_and_settle(make_set(START_UNBOUNDED, 0, END_PRECEDING, 400, AGG_MAX, 1, 3));
    for (int lane = 0; lane < LANES; lane++) begin
      pad_to_parity(lane, lane % 2);
      set_generator(lane, 1500, 1500, 2, 30, VALUES_RANDOM);
      set_pressure(lane, 0, 1, 20);
      push_partition(lane, 1500);
    end
    drain(40000);
    check_quiet();
  endtask

  // SUM over long UNBOUNDED PRECEDING partitions of large values
  task automatic test_overflow();
    power_up(0);
    for (int lane = 0; lane < LANES; lane++)
      set_pressure(lane, 0, 1, 100);
    push_pattern(0, 65540, KEYS_CONSECUTIVE, VALUES_MAXIMUM, -32768);
    push_pattern(1, 65540, KEYS_CONSECUTIVE, VALUES_MINIMUM, 32'sh8000_0000);
    for (int j = 0; j < 66540; j++)
      push_row(2, j, j < 65538 ? 32'sh7FFF_FFFF : 32'sh8000_0000, 24'(j), {j == 66539, j == 0}, 0);
    for (int p = 0; p < 3; p++)
      push_pattern(3, 22000, KEYS_CONSECUTIVE, VALUES_LARGE, 0);
    drain(200000);
    check_quiet();
    clear_events();
  endtask

  // Frames of 1 to 512 rows from even and odd rows, one-row and two-row
  // partitions, and pointers that move 8 rows for one row
  task automatic test_rates();
    bit [31:0] widths [6] = '{32'd0, 32'd2, 32'd6, 32'd7, 32'd63, 32'd511};
    bit [31:0] sliding [6] = '{32'd8, 32'd9, 32'd11, 32'd13, 32'd15, 32'd23};
    set_lane_floors();
    power_up(0);
    for (int i = 0; i < 6; i++)
      for (int parity = 0; parity < 2; parity++)
        frame_rate($sformatf("frames of %0d rows from %0s rows", widths[i] + 1, parity ? "odd" : "even"),
                   make_set(START_PRECEDING, widths[i], END_CURRENT, 0, 2'(i % 4), i % 2, 7'(i * 25)), parity,
                   widths[i] < 100 ? 1200 : 2000, 1, KEYS_CONSECUTIVE);

    // sliding frames just past the fast path
    for (int i = 0; i < 6; i++)
      for (int parity = 0; parity < 2; parity++)
        frame_rate($sformatf("frames of %0d rows from %0s rows", sliding[i] + 1, parity ? "odd" : "even"),
                   make_set(START_PRECEDING, sliding[i], END_CURRENT, 0, 2'(i + parity), parity, 7'(i * 20 + 3)),
                   parity, 1200, 1, KEYS_CONSECUTIVE);

    short_partition_rate("one-row partitions", make_set(START_UNBOUNDED, 0, END_CURRENT, 0, AGG_SUM, 1, 1), 1, 1500);
    short_partition_rate("two-row partitions", make_set(START_PRECEDING, 1, END_FOLLOWING, 1, AGG_MAX, 0, 1), 2, 1500);
    short_partition_rate("one-row partitions, 3 PRECEDING",
                         make_set(START_PRECEDING, 3, END_CURRENT, 0, AGG_MIN, 1, 0), 1, 1500);
    frame_rate("448 PRECEDING, keys 448 by 1 then 56 by 8", make_set(START_PRECEDING, 448, END_CURRENT, 0, AGG_MIN, 0,
               1), 0, 1512, 1, KEYS_448_56);
    frame_rate("448 FOLLOWING, keys 448 by 1 then 56 by 8", make_set(START_CURRENT, 0, END_FOLLOWING, 448, AGG_MAX, 1,
               1), 1, 1512, 1, KEYS_448_56);

    // peer groups that move no pointer more than KEYS_PER_CYCLE rows a row,
    // with frames behind, around and ahead of the current row, on partitions
    // long enough to give the sustained figures
    frame_rate("1 PRECEDING AND CURRENT ROW, keys in fours", make_set(START_PRECEDING, 1, END_CURRENT, 0, AGG_SUM, 0,
               2), 0, 6000, 1, KEYS_FOURS);
    frame_rate("2 PRECEDING AND CURRENT ROW, keys in threes", make_set(START_PRECEDING, 2, END_CURRENT, 0, AGG_MAX, 1,
               1), 1, 6000, 1, KEYS_THREES);
    frame_rate("400 PRECEDING AND CURRENT ROW, key pairs", make_set(START_PRECEDING, 400, END_CURRENT, 0, AGG_COUNT, 1,
               9), 1, 6000, 1, KEYS_PAIRS);
    frame_rate("3 PRECEDING AND 3 FOLLOWING, key pairs", make_set(START_PRECEDING, 3, END_FOLLOWING, 3, AGG_SUM, 1, 3),
               0, 6000, 1, KEYS_PAIRS);
    frame_rate("20 PRECEDING AND 20 FOLLOWING, keys in fours", make_set(START_PRECEDING, 20, END_FOLLOWING, 20, AGG_MAX,
               0, 0), 1, 6000, 1, KEYS_FOURS);
    frame_rate("CURRENT ROW AND 112 FOLLOWING, keys in fours", make_set(START_CURRENT, 0, END_FOLLOWING, 112, AGG_SUM, 0,
               1), 0, 6000, 1, KEYS_FOURS);
    frame_rate("CURRENT ROW AND 8 FOLLOWING, key pairs from odd rows", make_set(START_CURRENT, 0, END_FOLLOWING, 8,
               AGG_MIN, 1, 4), 1, 6000, 1, KEYS_PAIRS);

    // peer groups whose frames end at the ring's last rows
    frame_rate("127 PRECEDING AND CURRENT ROW, keys in fours", make_set(START_PRECEDING, 127, END_CURRENT, 0, AGG_MIN,
               0, 5), 0, 6000, 1, KEYS_FOURS);
    for (int parity = 0; parity < 2; parity++) begin
      frame_rate($sformatf("254 PRECEDING AND CURRENT ROW, key pairs from %0s rows", parity ? "odd" : "even"),
                 make_set(START_PRECEDING, 254, END_CURRENT, 0, AGG_SUM, parity, 7'(2 + parity)), parity, 6000, 1,
                 KEYS_PAIRS);
      frame_rate($sformatf("169 PRECEDING AND CURRENT ROW, keys in threes from %0s rows", parity ? "odd" : "even"),
                 make_set(START_PRECEDING, 169, END_CURRENT, 0, AGG_MAX, 1 - parity, 7'(6 + parity)), parity, 6000, 1,
                 KEYS_THREES);
      frame_rate($sformatf("CURRENT ROW AND 125 FOLLOWING, keys in fours from %0s rows", parity ? "odd" : "even"),
                 make_set(START_CURRENT, 0, END_FOLLOWING, 125, AGG_MIN, parity, 7'(1 + parity)), parity, 6000, 1,
                 KEYS_FOURS);
    end
    // peer groups in frames wider than the ring, which the floor cuts
    for (int parity = 0; parity < 2; parity++) begin
      frame_rate($sformatf("599 PRECEDING AND CURRENT ROW, key pairs from %0s rows", parity ? "odd" : "even"),
                 make_set(START_PRECEDING, 599, END_CURRENT, 0, parity ? AGG_MAX : AGG_SUM, parity, 7'(parity * 60 + 2)),
                 parity, 3000, 1, KEYS_PAIRS);
      frame_rate($sformatf("255 PRECEDING AND CURRENT ROW, keys in fours from %0s rows", parity ? "odd" : "even"),
                 make_set(START_PRECEDING, 255, END_CURRENT, 0, parity ? AGG_COUNT : AGG_MIN, !parity, 7'(parity * 30 + 7)),
                 parity, 3000, 1, KEYS_FOURS);
    end
    frame_rate("599 PRECEDING AND CURRENT ROW, key pairs from even rows, 6,000 rows", make_set(START_PRECEDING, 599,
               END_CURRENT, 0, AGG_SUM, 0, 1), 0, 6000, 1, KEYS_PAIRS);
    frame_rate("255 PRECEDING AND CURRENT ROW, keys in fours from even rows, 6,000 rows", make_set(START_PRECEDING, 255,
               END_CURRENT, 0, AGG_MAX, 1, 3), 0, 6000, 1, KEYS_FOURS);

    // ends just short of the reach ahead, and near the floor behind
    frame_rate("CURRENT ROW AND 506 FOLLOWING", make_set(START_CURRENT, 0, END_FOLLOWING, 506, AGG_SUM, 0, 1), 0, 6000,
               1, KEYS_CONSECUTIVE);
    frame_rate("600 PRECEDING AND 450 PRECEDING", make_set(START_PRECEDING, 600, END_PRECEDING, 450, AGG_MAX, 0, 9), 1,
               6000, 1, KEYS_CONSECUTIVE);
    check_quiet();

    foreach (lane_floor[name])
      if (!floor_used.exists(name))
        fail($sformatf("no segment named %s was run", name));
    if (floor_misses > 0)
      fail($sformatf("%0d lane rates below their floor:%s", floor_misses, floor_report));
  endtask

  // Frames that miss the rate: frames that end after the current row within 5
  // rows of the reach or past it, short frames that start after the current
  // row and end just before the reach, frames that start near or below the
  // floor and end behind the current row, frames that end below the floor,
  // and frames of 15 rows behind the current row. The 448/56 key pattern lies
  // outside the requirement, since its sparse rows move the start 8 rows for
  // one row, and is timed here on long partitions as well. Every result is
  // checked as usual.
  //
  // These rates fall as partitions grow to about 4,000 rows, so the
  // partitions here are long enough to give the sustained figures
  // (+miss_rows and +pattern_rows set other lengths). On the 448/56 pattern
  // the timed 70% of 14,400 rows is exactly 20 periods of 504 rows.
  task automatic test_rate_misses();
    bit [31:0] reach [5] = '{32'd506, 32'd507, 32'd511, 32'd600, 32'd1000};
    int miss_rows;
    int pattern_rows;
    miss_rows = 6000;
    pattern_rows = 14400;
    void'($value$plusargs("miss_rows=%d", miss_rows));
    void'($value$plusargs("pattern_rows=%d", pattern_rows));
    // the long partitions run past the usual time limit
    deadline_ns = 1000000.0;
    power_up(0);

    // reaching ahead; 506 FOLLOWING meets the rate and runs in rates
    for (int i = 1; i < 5; i++)
      frame_rate($sformatf("CURRENT ROW AND %0d FOLLOWING", reach[i]),
                 make_set(START_CURRENT, 0, END_FOLLOWING, reach[i], 2'(i % 4), i % 2, 7'(i * 25 + 1)), i % 2,
                 miss_rows, 1, KEYS_CONSECUTIVE);
    frame_rate("100 PRECEDING AND 411 FOLLOWING", make_set(START_PRECEDING, 100, END_FOLLOWING, 411, AGG_MAX, 0, 2), 1,
               miss_rows, 1, KEYS_CONSECUTIVE);
    frame_rate("300 PRECEDING AND 211 FOLLOWING", make_set(START_PRECEDING, 300, END_FOLLOWING, 211, AGG_MIN, 1, 0), 0,
               miss_rows, 1, KEYS_CONSECUTIVE);
    frame_rate("400 PRECEDING AND 299 FOLLOWING", make_set(START_PRECEDING, 400, END_FOLLOWING, 299, AGG_SUM, 0, 127),
               1, miss_rows, 1, KEYS_CONSECUTIVE);
    frame_rate("10 FOLLOWING AND 515 FOLLOWING", make_set(START_FOLLOWING, 10, END_FOLLOWING, 515, AGG_COUNT, 1, 3), 0,
               miss_rows, 1, KEYS_CONSECUTIVE);

    // short frames just before the reach
    frame_rate("490 FOLLOWING AND 505 FOLLOWING", make_set(START_FOLLOWING, 490, END_FOLLOWING, 505, AGG_MIN, 0, 6), 1,
               miss_rows, 1, KEYS_CONSECUTIVE);

    // starting near or below the floor
    frame_rate("510 PRECEDING AND 500 PRECEDING", make_set(START_PRECEDING, 510, END_PRECEDING, 500, AGG_SUM, 1, 4), 0,
               miss_rows, 1, KEYS_CONSECUTIVE);
    frame_rate("600 PRECEDING AND 505 PRECEDING", make_set(START_PRECEDING, 600, END_PRECEDING, 505, AGG_COUNT, 1, 2), 0,
               miss_rows, 1, KEYS_CONSECUTIVE);

    // 15 rows behind the current row
    frame_rate("64 PRECEDING AND 50 PRECEDING", make_set(START_PRECEDING, 64, END_PRECEDING, 50, AGG_SUM, 0, 7), 1,
               miss_rows, 1, KEYS_CONSECUTIVE);

    // below the floor
    frame_rate("520 PRECEDING AND 505 PRECEDING, keys repeating", make_set(START_PRECEDING, 520, END_PRECEDING, 505,
               AGG_COUNT, 0, 80), 1, miss_rows, 1, KEYS_REPEATS);

    // outside the requirement
    for (int parity = 0; parity < 2; parity++)
      frame_rate($sformatf("448 PRECEDING, keys 448/56, from %0s rows", parity ? "odd" : "even"),
                 make_set(START_PRECEDING, 448, END_CURRENT, 0, AGG_MIN, 0, 1), parity, pattern_rows, 1, KEYS_448_56);
    frame_rate("448 FOLLOWING, keys 448/56, from odd rows", make_set(START_CURRENT, 0, END_FOLLOWING, 448, AGG_MAX, 1,
               1), 1, pattern_rows, 1, KEYS_448_56);
    check_quiet();
  endtask

  // sustained load: every row of every lane passes through a rebuild
  task automatic test_workload();
    real rate;
    power_up(0);
    prepare_segment(make_set(START_PRECEDING, 64, END_CURRENT, 0, AGG_MIN, 0, 1), 0);
    for (int lane = 0; lane < LANES; lane++)
      for (int p = 0; p < 3; p++)
        push_pattern(lane, 1000, KEYS_CONSECUTIVE, VALUES_RANDOM, random_range(-100000, 100000));
    measure_rate(LANES * 3000, rate);
    $display("FIGURE rows_per_cycle %0.3f", rate);
    judge_rate("workload, 64 PRECEDING AND CURRENT ROW, MIN", rate);
    drain(40000);
    check_quiet();
  endtask

  // -------------------------------------------------------------------------

  initial begin
    // every variable starts defined, whatever the simulator filled in
    failed = 0;
    rate_misses = 0;
    rate_report = "";
    seed = 1;
    test_name = "frames";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(random32());
    clk_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    pclk_phase_ns = 0.1 * random_range(0, 99);
    commit_bound_ns = 3 * PCLK_PERIOD_NS + 8 * clk_period_ns;
    apb_reset_bound_ns = 5 * PCLK_PERIOD_NS + 8 * clk_period_ns;
    status_delay_ns = 12 * PCLK_PERIOD_NS;
    deadline_ns = 400000.0;

    rst_n = 0;
    presetn = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    registers = new();
    commit_set.delete();
    commit_time.delete();
    commit_done.delete();
    commit_bound.delete();
    commit_doubt.delete();
    floor_commit = 0;
    core_state = CORE_BOOT;
    core_low_edges = 0;
    core_high_edges = 0;
    cycle = 0;
    last_progress = 0;
    total_results = 0;
    total_accepted = 0;
    discarded_rows = 0;
    edge_pattern_on = 0;
    first_edge_checks = 0;
    stall_allowed = 0;
    core_fall_ns = 0.0;
    apb_queue.delete();
    apb_state = 0;
    apb_wait = 0;
    apb_issued = 0;
    apb_completed = 0;
    apb_low_edges = 0;
    apb_last_data = 0;
    apb_start = 0.0;
    for (int b = 0; b < 12; b++) begin
      event_first[b] = -NEVER_NS;
      event_out[b] = -NEVER_NS;
      event_settled[b] = -NEVER_NS;
      event_recent_taken[b].delete();
      event_recent_first[b].delete();
      event_clear_start[b] = 0.0;
      event_clear_end[b] = 0.0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = new();
      in_valid[lane] = 0;
      in_key[lane] = 0;
      in_value[lane] = 0;
      in_index[lane] = 0;
      in_flags[lane] = 0;
      out_ready[lane] = 0;
      out_count[lane] = 0;
      accept_time[lane].delete();
      partition_start[lane].delete();
      partition_drain[lane].delete();
      candidates[lane].delete();
      current_partition[lane] = -1;
      lane_min_commit[lane] = 0;
      lane_due_commit[lane] = 0;
      out_pending[lane] = 0;
      out_pending_value[lane] = '0;
      row_queue[lane].delete();
      ready_percent[lane] = 100;
      out_hold[lane] = 0;
      gap_row[lane] = -1;
      feed_on[lane] = 0;
      next_index[lane] = 0;
      lane_closed[lane] = 1;
      edge_ready_pattern[lane] = 0;
      for (int e = 0; e < 4; e++) begin
        edge_rows[lane][e] = 0;
        edge_results[lane][e] = 0;
        edge_refused[lane][e] = 0;
      end
      set_generator(lane, 1, 20, 2, 20, VALUES_RANDOM);
    end

    case (test_name)
      "frames": test_frames();
      "commit": begin
        test_commit();
        test_busy_status();
        test_slot_race();
      end
      "slot_race": begin
        power_up(0);
        test_slot_race();
      end
      "busy_status": begin
        power_up(0);
        test_busy_status();
      end
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "wide": test_wide();
      "overflow": test_overflow();
      "floor_repeats": test_floor_repeats();
      "rates": test_rates();
      "rate_misses": test_rate_misses();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d rows in, %0d results checked, %0d commits, %0d cycles", test_name, total_accepted, total_results,
             commit_set.size(), cycle);
    if (rate_misses > 0)
      fail($sformatf("%0d segments or lanes below %0.1f rows per cycle (%0.3f a lane):%s", rate_misses,
                     GOAL_ROWS_PER_CYCLE, GOAL_ROWS_PER_CYCLE / LANES, rate_report));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
