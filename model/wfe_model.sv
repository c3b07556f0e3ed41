// Compass-WFE reference model: lane results and APB register file
package wfe_model;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_START_MODE = 12'h008;
  localparam logic [11:0] ADDR_START_OFFSET = 12'h00C;
  localparam logic [11:0] ADDR_END_MODE = 12'h010;
  localparam logic [11:0] ADDR_END_OFFSET = 12'h014;
  localparam logic [11:0] ADDR_FUNCTION = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_EVENT = 12'h024;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5746_4501;
  localparam logic [31:0] FUNCTION_MASK = 32'h007F_0103;
  localparam logic [31:0] EVENT_MASK = 32'h0000_0FFF;

  // frame modes and aggregates
  localparam logic [1:0] START_UNBOUNDED = 2'd0;
  localparam logic [1:0] START_PRECEDING = 2'd1;
  localparam logic [1:0] START_CURRENT = 2'd2;
  localparam logic [1:0] START_FOLLOWING = 2'd3;

  localparam logic [1:0] END_PRECEDING = 2'd0;
  localparam logic [1:0] END_CURRENT = 2'd1;
  localparam logic [1:0] END_FOLLOWING = 2'd2;
  localparam logic [1:0] END_UNBOUNDED = 2'd3;

  localparam logic [1:0] AGG_SUM = 2'd0;
  localparam logic [1:0] AGG_COUNT = 2'd1;
  localparam logic [1:0] AGG_MIN = 2'd2;
  localparam logic [1:0] AGG_MAX = 2'd3;

  // result flags
  localparam int FLAG_FIRST = 0;
  localparam int FLAG_LAST = 1;
  localparam int FLAG_WIDE = 2;
  localparam int FLAG_OUTSIDE = 3;
  localparam int FLAG_OVERFLOW = 4;
  localparam int FLAG_INDEX_ERROR = 5;
  localparam int FLAG_EMPTY = 6;

  localparam int RING_ROWS = 512;

  typedef struct packed {
    logic [1:0] start_mode;
    logic [31:0] start_offset;
    logic [1:0] end_mode;
    logic [31:0] end_offset;
    logic [1:0] aggregate;
    logic lead;
    logic [6:0] offset;
  } frame_set_t;

  typedef struct packed {
    logic [23:0] index;
    logic [47:0] agg;
    logic [31:0] offset_value;
    logic [7:0] flags;
  } result_t;

  function automatic frame_set_t reset_set();
    frame_set_t set;
    set = '0;
    set.start_mode = START_UNBOUNDED;
    set.end_mode = END_CURRENT;
    set.aggregate = AGG_SUM;
    return set;
  endfunction

  function automatic frame_set_t make_set(logic [1:0] start_mode, logic [31:0] start_offset, logic [1:0] end_mode,
                                          logic [31:0] end_offset, logic [1:0] aggregate, logic lead, logic [6:0] offset);
    frame_set_t set;
    set.start_mode = start_mode;
    set.start_offset = start_offset;
    set.end_mode = end_mode;
    set.end_offset = end_offset;
    set.aggregate = aggregate;
    set.lead = lead;
    set.offset = offset;
    return set;
  endfunction

  function automatic string describe(frame_set_t set);
    string start_text;
    string end_text;
    string agg_text;
    case (set.start_mode)
      START_UNBOUNDED: start_text = "UNBOUNDED PRECEDING";
      START_PRECEDING: start_text = $sformatf("%0d PRECEDING", set.start_offset);
      START_CURRENT: start_text = "CURRENT ROW";
      default: start_text = $sformatf("%0d FOLLOWING", set.start_offset);
    endcase
    case (set.end_mode)
      END_PRECEDING: end_text = $sformatf("%0d PRECEDING", set.end_offset);
      END_CURRENT: end_text = "CURRENT ROW";
      END_FOLLOWING: end_text = $sformatf("%0d FOLLOWING", set.end_offset);
      default: end_text = "UNBOUNDED FOLLOWING";
    endcase
    case (set.aggregate)
      AGG_SUM: agg_text = "SUM";
      AGG_COUNT: agg_text = "COUNT";
      AGG_MIN: agg_text = "MIN";
      default: agg_text = "MAX";
    endcase
    return $sformatf("%s AND %s, %s, %s %0d", start_text, end_text, agg_text, set.lead ? "LEAD" : "LAG", set.offset);
  endfunction

  function automatic string show_result(result_t result);
    return $sformatf("index %0d agg 0x%012h offset_value 0x%08h flags 0x%02h", result.index, result.agg,
                     result.offset_value, result.flags);
  endfunction

  // Rows of one lane since its core reset, numbered from 0. Partitions are
  // tracked as they arrive, so a result can be predicted from the rows
  // accepted so far, or found to need rows that have not arrived yet.
  class lane_model;

    int key_q[$];
    int value_q[$];
    bit [23:0] index_q[$];
    bit [1:0] flags_q[$];
    int partition_q[$];

    // sums from row 0, and MIN and MAX from the partition's first row
    longint prefix_q[$];
    int running_min_q[$];
    int running_max_q[$];

    int partition_first[$];
    int partition_last[$];

    function new();
      clear();
    endfunction

    function void clear();
      key_q.delete();
      value_q.delete();
      index_q.delete();
      flags_q.delete();
      partition_q.delete();
      prefix_q.delete();
      running_min_q.delete();
      running_max_q.delete();
      partition_first.delete();
      partition_last.delete();
      prefix_q.push_back(0);
    endfunction

    function int rows();
      return key_q.size();
    endfunction

    function int partitions();
      return partition_first.size();
    endfunction

    function int partition_of(int row);
      return partition_q[row];
    endfunction

    // returns 1 when the row starts a partition
    function bit add_row(int key, int value, bit [23:0] index, bit [1:0] flags);
      int row;
      bit starts;
      int part;
      row = key_q.size();
      starts = 1;
      if (row > 0)
        starts = flags[0] || flags_q[row - 1][1];

      if (starts) begin
        if (partition_first.size() > 0 && partition_last[partition_last.size() - 1] < 0)
          partition_last[partition_last.size() - 1] = row - 1;
        partition_first.push_back(row);
        partition_last.push_back(-1);
      end
      part = partition_first.size() - 1;
      if (flags[1])
        partition_last[part] = row;

      key_q.push_back(key);
      value_q.push_back(value);
      index_q.push_back(index);
      flags_q.push_back(flags);
      partition_q.push_back(part);
      prefix_q.push_back(prefix_q[row] + longint'(value));
      if (starts) begin
        running_min_q.push_back(value);
        running_max_q.push_back(value);
      end else begin
        running_min_q.push_back(value < running_min_q[row - 1] ? value : running_min_q[row - 1]);
        running_max_q.push_back(value > running_max_q[row - 1] ? value : running_max_q[row - 1]);
      end
      return starts;
    endfunction

    // first row in [low, high] with key >= threshold, or high + 1
    protected function int first_at_least(int low, int high, longint threshold);
      int lower;
      int upper;
      int middle;
      lower = low;
      upper = high + 1;
      while (lower < upper) begin
        middle = lower + (upper - lower) / 2;
        if (longint'(key_q[middle]) >= threshold)
          upper = middle;
        else
          lower = middle + 1;
      end
      return lower;
    endfunction

    // last row in [low, high] with key <= threshold, or low - 1
    protected function int last_at_most(int low, int high, longint threshold);
      return first_at_least(low, high, threshold + 1) - 1;
    endfunction

    protected function int range_min(int first, int last, int partition_start);
      int value;
      if (first == partition_start)
        return running_min_q[last];
      value = value_q[first];
      for (int row = first + 1; row <= last; row++)
        if (value_q[row] < value)
          value = value_q[row];
      return value;
    endfunction

    protected function int range_max(int first, int last, int partition_start);
      int value;
      if (first == partition_start)
        return running_max_q[last];
      value = value_q[first];
      for (int row = first + 1; row <= last; row++)
        if (value_q[row] > value)
          value = value_q[row];
      return value;
    endfunction

    // Result of row c under a set. Returns 0 when the rows accepted so far
    // do not settle it, because the lane could not have known it either.
    function bit predict(int c, frame_set_t set, output result_t result);
      int count;
      int part;
      int p0;
      int p1;
      int limit;
      bit open;
      longint key;
      longint start_threshold;
      longint end_threshold;
      int start_row;
      bit start_unknown;
      int end_row;
      bit end_unknown;
      int floor_row;
      int covered_start;
      int covered_end;
      int oldest;
      int reach;
      bit wide;
      bit empty;
      bit outside;
      bit overflow;
      longint sum;
      longint agg;
      int target;
      int offset_value;
      bit [23:0] expected_index;

      result = '0;
      count = key_q.size();
      if (c < 0 || c >= count)
        return 0;
      part = partition_q[c];
      p0 = partition_first[part];
      p1 = partition_last[part];
      open = (p1 < 0);
      limit = open ? count - 1 : p1;

      // the last flag needs the next row or a marked last row
      if (open && c == count - 1)
        return 0;

      // thresholds in 34-bit signed arithmetic, here 64-bit
      key = longint'(key_q[c]);
      case (set.start_mode)
        START_PRECEDING: start_threshold = key - longint'(set.start_offset);
        START_FOLLOWING: start_threshold = key + longint'(set.start_offset);
        default: start_threshold = key;
      endcase
      case (set.end_mode)
        END_PRECEDING: end_threshold = key - longint'(set.end_offset);
        END_FOLLOWING: end_threshold = key + longint'(set.end_offset);
        default: end_threshold = key;
      endcase

      // true frame start
      start_unknown = 0;
      if (set.start_mode == START_UNBOUNDED) begin
        start_row = p0;
      end else begin
        start_row = first_at_least(p0, limit, start_threshold);
        start_unknown = open && (start_row > limit);
      end

      // true frame end, or a lower bound while the partition is still open
      if (set.end_mode == END_UNBOUNDED) begin
        end_row = limit;
        end_unknown = open;
      end else begin
        end_row = last_at_most(p0, limit, end_threshold);
        end_unknown = open && (end_row == limit);
      end

      // floor and covered start
      wide = 0;
      floor_row = ((c + 1) | 1) - (RING_ROWS - 1);
      if (set.start_mode == START_UNBOUNDED) begin
        covered_start = p0;
        oldest = c;
      end else begin
        if (start_unknown) begin
          covered_start = limit + 1;
        end else begin
          if (start_row < floor_row)
            wide = 1;
          covered_start = start_row > floor_row ? start_row : floor_row;
        end
        oldest = covered_start < c ? covered_start : c;
      end

      // reach and covered end
      reach = oldest + (((oldest & 1) == 0) ? RING_ROWS - 1 : RING_ROWS - 2);
      if (!end_unknown) begin
        covered_end = end_row < reach ? end_row : reach;
        if (end_row >= reach && reach != p1)
          wide = 1;
      end else if (reach < limit) begin
        covered_end = reach;
        wide = 1;
      end else begin
        return 0;
      end

      // an UNBOUNDED start covers every row below the floor
      if (set.start_mode == START_UNBOUNDED && covered_end < floor_row - 1) begin
        covered_end = floor_row - 1;
        wide = 1;
      end

      // aggregate over the covered rows
      empty = covered_end < covered_start;
      overflow = 0;
      agg = 0;
      if (!empty) begin
        case (set.aggregate)
          AGG_SUM: begin
            sum = prefix_q[covered_end + 1] - prefix_q[covered_start];
            overflow = (sum > 64'sh0000_7FFF_FFFF_FFFF) || (sum < -64'sh0000_8000_0000_0000);
            agg = sum;
          end
          AGG_COUNT: agg = covered_end - covered_start + 1;
          AGG_MIN: agg = longint'(range_min(covered_start, covered_end, p0));
          default: agg = longint'(range_max(covered_start, covered_end, p0));
        endcase
      end

      // LEAD and LAG
      target = set.lead ? c + int'(set.offset) : c - int'(set.offset);
      outside = 0;
      offset_value = 0;
      if (target < p0) begin
        outside = 1;
      end else if (target > limit) begin
        if (open)
          return 0;
        outside = 1;
      end else begin
        offset_value = value_q[target];
      end

      expected_index = index_q[p0] + 24'(c - p0);

      result.index = expected_index;
      result.agg = agg[47:0];
      result.offset_value = offset_value;
      result.flags[FLAG_FIRST] = (c == p0);
      result.flags[FLAG_LAST] = (c == p1);
      result.flags[FLAG_WIDE] = wide;
      result.flags[FLAG_OUTSIDE] = outside;
      result.flags[FLAG_OVERFLOW] = overflow;
      result.flags[FLAG_INDEX_ERROR] = (index_q[c] != expected_index);
      result.flags[FLAG_EMPTY] = empty;
      return 1;
    endfunction

  endclass

  // Staging registers and address decode. CONTROL, STATUS and EVENT depend on
  // the core and on timing, so the testbench judges those bits itself.
  class register_model;

    bit [1:0] start_mode;
    bit [31:0] start_offset;
    bit [1:0] end_mode;
    bit [31:0] end_offset;
    bit [31:0] function_value;
    bit [11:0] irq_enable;

    function new();
      reset();
    endfunction

    function void reset();
      start_mode = START_UNBOUNDED;
      start_offset = 0;
      end_mode = END_CURRENT;
      end_offset = 0;
      function_value = 0;
      irq_enable = 0;
    endfunction

    function frame_set_t staged();
      return make_set(start_mode, start_offset, end_mode, end_offset, function_value[1:0], function_value[8],
                      function_value[22:16]);
    endfunction

    static function bit listed(bit [11:0] address);
      case (address)
        ADDR_ID, ADDR_CONTROL, ADDR_START_MODE, ADDR_START_OFFSET, ADDR_END_MODE, ADDR_END_OFFSET, ADDR_FUNCTION,
        ADDR_STATUS, ADDR_EVENT, ADDR_IRQ_ENABLE: return 1;
        default: return 0;
      endcase
    endfunction

    // returns the expected pslverr; commit is set by a write of CONTROL bit 0
    function bit write(bit [11:0] address, bit [31:0] data, output bit commit);
      commit = 0;
      case (address)
        ADDR_CONTROL: commit = data[0];
        ADDR_START_MODE: start_mode = data[1:0];
        ADDR_START_OFFSET: start_offset = data;
        ADDR_END_MODE: end_mode = data[1:0];
        ADDR_END_OFFSET: end_offset = data;
        ADDR_FUNCTION: function_value = data & FUNCTION_MASK;
        ADDR_IRQ_ENABLE: irq_enable = data[11:0];
        ADDR_EVENT: ;
        default: return 1;
      endcase
      return 0;
    endfunction

    // returns the expected pslverr; known marks the bits that data predicts
    function bit read(bit [11:0] address, output bit [31:0] data, output bit [31:0] known);
      data = 0;
      known = '1;
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_CONTROL: known = 32'hFFFF_FFFE;
        ADDR_START_MODE: data = {30'b0, start_mode};
        ADDR_START_OFFSET: data = start_offset;
        ADDR_END_MODE: data = {30'b0, end_mode};
        ADDR_END_OFFSET: data = end_offset;
        ADDR_FUNCTION: data = function_value;
        ADDR_STATUS: known = 32'hFFFF_FF00;
        ADDR_EVENT: known = ~EVENT_MASK;
        ADDR_IRQ_ENABLE: data = {20'b0, irq_enable};
        default: return 1;
      endcase
      return 0;
    endfunction

  endclass

endpackage
