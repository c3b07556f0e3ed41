// Compass-WFE shared types and sizes
package wfe_pkg;

  // keys compared per pointer per cycle (4 to 12)
  localparam int KEYS_PER_CYCLE = 4;

  // recent rows kept behind the frame end; a frame that starts among them
  // is summed directly
  localparam int RECENT_ROWS = 8;

  // a step group of KEYS_PER_CYCLE rows sums within this width
  localparam int STEP_BITS = 32 + $clog2(KEYS_PER_CYCLE);

  // Row numbers wrap at 4096. Every two rows that the lane compares lie within
  // the ring's reach of each other, far inside half that range.
  localparam int ROW_BITS = 12;

  // a row's place in its partition, saturating; enough for LEAD and LAG
  localparam int POSITION_BITS = 8;

  // ring of 512 rows, two rows per word
  localparam int RING_ROWS = 512;
  localparam int RING_WORDS = 256;

  // A front-stack suffix covers at most the ring's rows, so its sum of
  // signed 32-bit values stays within 41 bits. Ports that carry it keep 48.
  localparam int SUFFIX_BITS = 32 + $clog2(RING_ROWS);

  // boundary queue: partitions in flight per lane
  localparam int PARTITIONS = 10;
  localparam int PART_BITS = $clog2(PARTITIONS);
  localparam logic [PART_BITS-1:0] LAST_PART = PART_BITS'(PARTITIONS - 1);

  // LEAD and LAG distance
  localparam int OFFSET_BITS = 7;

  // frame start modes
  localparam logic [1:0] START_UNBOUNDED = 2'd0;
  localparam logic [1:0] START_PRECEDING = 2'd1;
  localparam logic [1:0] START_CURRENT = 2'd2;
  localparam logic [1:0] START_FOLLOWING = 2'd3;

  // frame end modes
  localparam logic [1:0] END_PRECEDING = 2'd0;
  localparam logic [1:0] END_CURRENT = 2'd1;
  localparam logic [1:0] END_FOLLOWING = 2'd2;
  localparam logic [1:0] END_UNBOUNDED = 2'd3;

  // aggregate select
  localparam logic [1:0] AGG_SUM = 2'd0;
  localparam logic [1:0] AGG_COUNT = 2'd1;
  localparam logic [1:0] AGG_MIN = 2'd2;
  localparam logic [1:0] AGG_MAX = 2'd3;

  // result flag bits
  localparam int FLAG_FIRST = 0;
  localparam int FLAG_LAST = 1;
  localparam int FLAG_WIDE = 2;
  localparam int FLAG_OUTSIDE = 3;
  localparam int FLAG_OVERFLOW = 4;
  localparam int FLAG_INDEX_ERROR = 5;
  localparam int FLAG_EMPTY = 6;

  typedef struct packed {
    logic [1:0] start_mode;
    logic [31:0] start_offset;
    logic [1:0] end_mode;
    logic [31:0] end_offset;
    logic [1:0] aggregate;
    logic lead;
    logic [OFFSET_BITS-1:0] offset;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

endpackage
