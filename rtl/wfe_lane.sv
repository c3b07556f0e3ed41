// One window-function lane: input, current row, frame pointers, front-stack
// rebuild, back aggregate and result, with its six memories. The lane runs on
// its own gated clock. The configuration hop and the input's skid buffer stay
// on the free clock.
module wfe_lane
  import wfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        cfg_in_valid,
  input  config_t     cfg_in_data,
  output logic        cfg_out_valid,
  output config_t     cfg_out_data,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_key,
  input  logic [31:0] in_value,
  input  logic [23:0] in_index,
  input  logic [1:0]  in_flags,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_index,
  output logic [47:0] out_agg,
  output logic [31:0] out_offset_value,
  output logic [7:0]  out_flags,

  output logic        busy,
  output logic        loaded,
  output logic        ev_wide,
  output logic        ev_index_error,
  output logic        ev_overflow
);

  localparam int K = KEYS_PER_CYCLE;

  // Reset stage at the pin. The reset level comes from the west end, so this
  // register keeps its long wire a plain register-to-register path. Every
  // register and the port gating below take this level, one cycle after the
  // west end.
  logic lane_rst;

  always_ff @(posedge clk) begin
    lane_rst <= rst;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // Lane clock. The gate leads the lane's registers by the whole lane tree,
  // so its enable is an OR of flip-flops. The busy state is registered, which
  // keeps the clock running for one more cycle after the lane goes idle. An
  // idle lane wakes only for a row in the skid buffer, which takes rows on
  // the free clock, so that row enables the gate without the register's
  // delay.
  logic lane_clk;
  logic lane_busy;
  logic input_ready;
  logic input_waiting;
  logic result_valid;

  logic rows_pending;
  logic work_pending;

  always_ff @(posedge clk) begin
    lane_busy <= lane_rst || work_pending;
  end

  // Status leaves the lane from registers, because its wire to the west end
  // takes most of the cycle. It follows the rows, while the clock also
  // waits for a background rebuild.
  always_ff @(posedge clk) begin
    busy <= rows_pending;
  end

  wfe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_rst || lane_busy || input_waiting || !input_ready),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // configuration slots
  config_t    slot_config [2];
  logic       newest;
  logic [1:0] slot_in_use;

  wfe_lane_config u_config (
    .clk           (clk),
    .rst           (lane_rst),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .slot_in_use   (slot_in_use),
    .slot_config   (slot_config),
    .newest        (newest),
    .loaded        (loaded)
  );

  // Both handshakes drop with the lane's reset level, three edges after the
  // reset port falls, so no transfer completes once the lane is in reset.
  assign in_ready = input_ready && !lane_rst;
  assign out_valid = result_valid && !lane_rst;

  // input
  logic [ROW_BITS-1:0] ring_oldest;
  logic                rebuild_priority;
  logic                rebuild_request;
  logic                ring_we;
  logic [7:0]          ring_addr;
  logic [127:0]        ring_wdata;
  logic [ROW_BITS-1:0] written_end;
  logic [ROW_BITS-1:0] accepted_end;
  logic [PARTITIONS-1:0] part_valid;
  logic [ROW_BITS-1:0] part_first_row [PARTITIONS];
  logic [23:0]         part_first_index [PARTITIONS];
  logic [PARTITIONS-1:0] part_slot;
  logic [PARTITIONS-1:0] part_end_known;
  logic [ROW_BITS-1:0] part_last_row [PARTITIONS];
  logic                part_release;
  logic [ROW_BITS-1:0] check_row;
  logic                check_error;
  logic                input_idle;

  wfe_lane_input u_input (
    .clk              (lane_clk),
    .free_clk         (clk),
    .rst              (lane_rst),
    .loaded           (loaded),
    .newest           (newest),
    .in_valid         (in_valid),
    .in_ready         (input_ready),
    .in_key           (in_key),
    .in_value         (in_value),
    .in_index         (in_index),
    .in_flags         (in_flags),
    .ring_oldest      (ring_oldest),
    .ring_hold        (rebuild_priority && rebuild_request),
    .ring_we          (ring_we),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .written_end      (written_end),
    .accepted_end     (accepted_end),
    .part_valid       (part_valid),
    .part_first_row   (part_first_row),
    .part_first_index (part_first_index),
    .part_slot        (part_slot),
    .part_end_known   (part_end_known),
    .part_last_row    (part_last_row),
    .part_release     (part_release),
    .slot_in_use      (slot_in_use),
    .check_row        (check_row),
    .check_error      (check_error),
    .waiting          (input_waiting),
    .idle             (input_idle)
  );

  // current row
  logic                cur_ce;
  logic [7:0]          cur_addr;
  logic [127:0]        cur_rdata;
  logic                row_valid;
  logic                row_ready;
  logic [ROW_BITS-1:0] row_number;
  logic [31:0]         row_value;
  logic [33:0]         row_start_threshold;
  logic [33:0]         row_end_threshold;
  logic [ROW_BITS-1:0] row_floor;
  logic [ROW_BITS-1:0] row_first;
  logic [POSITION_BITS-1:0] row_position;
  logic                row_error;
  logic [PART_BITS-1:0] row_part;
  logic                row_new_partition;
  config_t             row_config;
  logic                current_idle;

  wfe_lane_current u_current (
    .clk                 (lane_clk),
    .rst                 (lane_rst),
    .written_end         (written_end),
    .ring_busy           (ring_we),
    .mem_ce              (cur_ce),
    .mem_addr            (cur_addr),
    .mem_rdata           (cur_rdata),
    .part_valid          (part_valid),
    .part_first_row      (part_first_row),
    .part_slot           (part_slot),
    .slot_config         (slot_config),
    .row_valid           (row_valid),
    .row_ready           (row_ready),
    .row_number          (row_number),
    .row_value           (row_value),
    .row_start_threshold (row_start_threshold),
    .row_end_threshold   (row_end_threshold),
    .row_floor           (row_floor),
    .row_first           (row_first),
    .row_position        (row_position),
    .row_error           (row_error),
    .check_row           (check_row),
    .check_error         (check_error),
    .row_part            (row_part),
    .row_new_partition   (row_new_partition),
    .row_config          (row_config),
    .idle                (current_idle)
  );

  // frame pointers
  logic                end_ce;
  logic [7:0]          end_addr;
  logic [127:0]        end_rdata;
  logic                front_read_ce;
  logic [7:0]          front_read_addr;
  logic [127:0]        front_even_rdata;
  logic [127:0]        front_odd_rdata;
  logic                rebuild_start;
  logic [ROW_BITS-1:0] rebuild_first;
  logic [ROW_BITS-1:0] rebuild_last;
  logic [1:0]          rebuild_aggregate;
  logic                rebuild_busy;
  logic                rebuild_done;
  logic                entry_valid;
  logic [ROW_BITS-1:0] entry_row;
  logic                entry_even_ok;
  logic                entry_odd_ok;
  logic [31:0]         entry_even_key;
  logic [47:0]         entry_even_suffix;
  logic [31:0]         entry_odd_key;
  logic [47:0]         entry_odd_suffix;
  logic                group_valid;
  logic                group_reset;
  logic                group_clear;
  logic                group_move;
  logic                group_merge;
  logic                group_shift;
  logic [1:0]          group_aggregate;
  logic [K-1:0]        group_mask;
  logic [31:0]         group_value [K];
  logic                done_ready;
  logic                done_valid;
  logic [ROW_BITS-1:0] done_row;
  logic [31:0]         done_value;
  logic [PART_BITS-1:0] done_part;
  logic [1:0]          done_aggregate;
  logic                done_lead;
  logic [OFFSET_BITS-1:0] done_offset;
  logic [1:0]          done_source;
  logic                done_middle;
  logic [SUFFIX_BITS-1:0] done_suffix;
  logic                done_empty;
  logic [POSITION_BITS-1:0] done_position;
  logic                done_error;
  logic                done_wide;
  logic [31:0]         done_fast_value [RECENT_ROWS];
  logic                frame_idle;
  logic                frame_rows_idle;

  wfe_lane_frame u_frame (
    .clk                 (lane_clk),
    .rst                 (lane_rst),
    .row_valid           (row_valid),
    .row_ready           (row_ready),
    .row_number          (row_number),
    .row_value           (row_value),
    .row_start_threshold (row_start_threshold),
    .row_end_threshold   (row_end_threshold),
    .row_floor           (row_floor),
    .row_first           (row_first),
    .row_position        (row_position),
    .row_error           (row_error),
    .row_part            (row_part),
    .row_new_partition   (row_new_partition),
    .row_config          (row_config),
    .part_end_known      (part_end_known),
    .part_last_row       (part_last_row),
    .written_end         (written_end),
    .accepted_end        (accepted_end),
    .input_waiting       (input_waiting),
    .ring_oldest         (ring_oldest),
    .ring_busy           (ring_we),
    .end_ce              (end_ce),
    .end_addr            (end_addr),
    .end_rdata           (end_rdata),
    .front_ce            (front_read_ce),
    .front_addr          (front_read_addr),
    .front_even_rdata    (front_even_rdata),
    .front_odd_rdata     (front_odd_rdata),
    .rebuild_start       (rebuild_start),
    .rebuild_first       (rebuild_first),
    .rebuild_last        (rebuild_last),
    .rebuild_aggregate   (rebuild_aggregate),
    .rebuild_busy        (rebuild_busy),
    .rebuild_done        (rebuild_done),
    .rebuild_priority    (rebuild_priority),
    .entry_valid         (entry_valid),
    .entry_row           (entry_row),
    .entry_even_ok       (entry_even_ok),
    .entry_odd_ok        (entry_odd_ok),
    .entry_even_key      (entry_even_key),
    .entry_even_suffix   (entry_even_suffix),
    .entry_odd_key       (entry_odd_key),
    .entry_odd_suffix    (entry_odd_suffix),
    .group_valid         (group_valid),
    .group_reset         (group_reset),
    .group_clear         (group_clear),
    .group_move          (group_move),
    .group_merge         (group_merge),
    .group_shift         (group_shift),
    .group_aggregate     (group_aggregate),
    .group_mask          (group_mask),
    .group_value         (group_value),
    .done_ready          (done_ready),
    .done_valid          (done_valid),
    .done_row            (done_row),
    .done_value          (done_value),
    .done_part           (done_part),
    .done_aggregate      (done_aggregate),
    .done_lead           (done_lead),
    .done_offset         (done_offset),
    .done_source         (done_source),
    .done_middle         (done_middle),
    .done_suffix         (done_suffix),
    .done_empty          (done_empty),
    .done_position       (done_position),
    .done_error          (done_error),
    .done_wide           (done_wide),
    .done_fast_value     (done_fast_value),
    .rows_idle           (frame_rows_idle),
    .idle                (frame_idle)
  );

  // front-stack rebuild
  logic         start_ce;
  logic [7:0]   start_addr;
  logic [127:0] start_rdata;
  logic         front_even_we;
  logic         front_odd_we;
  logic [7:0]   front_write_addr;
  logic [127:0] front_even_wdata;
  logic [127:0] front_odd_wdata;

  wfe_front_stack u_front_stack (
    .clk               (lane_clk),
    .rst               (lane_rst),
    .start             (rebuild_start),
    .first_row         (rebuild_first),
    .last_row          (rebuild_last),
    .aggregate         (rebuild_aggregate),
    .port_taken        (front_read_ce),
    .busy              (rebuild_busy),
    .done              (rebuild_done),
    .ring_busy         (ring_we),
    .ring_request      (rebuild_request),
    .ring_ce           (start_ce),
    .ring_addr         (start_addr),
    .ring_rdata        (start_rdata),
    .front_even_we     (front_even_we),
    .front_odd_we      (front_odd_we),
    .front_addr        (front_write_addr),
    .front_even_wdata  (front_even_wdata),
    .front_odd_wdata   (front_odd_wdata),
    .entry_valid       (entry_valid),
    .entry_row         (entry_row),
    .entry_even_ok     (entry_even_ok),
    .entry_odd_ok      (entry_odd_ok),
    .entry_even_key    (entry_even_key),
    .entry_even_suffix (entry_even_suffix),
    .entry_odd_key     (entry_odd_key),
    .entry_odd_suffix  (entry_odd_suffix)
  );

  // back aggregate
  logic [55:0] back_value;
  logic [55:0] middle_value;
  logic [STEP_BITS-1:0] group_total;

  wfe_back_aggregate u_back (
    .clk             (lane_clk),
    .rst             (lane_rst),
    .group_valid     (group_valid),
    .group_reset     (group_reset),
    .group_clear     (group_clear),
    .group_move      (group_move),
    .group_merge     (group_merge),
    .group_shift     (group_shift),
    .group_aggregate (group_aggregate),
    .group_mask      (group_mask),
    .group_value     (group_value),
    .group_total     (group_total),
    .back_value      (back_value),
    .middle_value    (middle_value)
  );

  // result and delay buffer
  logic        delay_wen;
  logic [6:0]  delay_waddr;
  logic [63:0] delay_wdata;
  logic        delay_ren;
  logic [6:0]  delay_raddr;
  logic [63:0] delay_rdata;
  logic        result_idle;

  wfe_lane_result u_result (
    .clk              (lane_clk),
    .rst              (lane_rst),
    .done_ready       (done_ready),
    .done_valid       (done_valid),
    .done_row         (done_row),
    .done_value       (done_value),
    .done_part        (done_part),
    .done_aggregate   (done_aggregate),
    .done_lead        (done_lead),
    .done_offset      (done_offset),
    .done_source      (done_source),
    .done_middle      (done_middle),
    .done_suffix      (done_suffix),
    .done_empty       (done_empty),
    .done_position    (done_position),
    .done_wide        (done_wide),
    .done_fast_value  (done_fast_value),
    .group_total      (group_total),
    .back_value       (back_value),
    .middle_value     (middle_value),
    .part_end_known   (part_end_known),
    .part_last_row    (part_last_row),
    .part_first_index (part_first_index),
    .accepted_end     (accepted_end),
    .part_release     (part_release),
    .done_error       (done_error),
    .delay_wen        (delay_wen),
    .delay_waddr      (delay_waddr),
    .delay_wdata      (delay_wdata),
    .delay_ren        (delay_ren),
    .delay_raddr      (delay_raddr),
    .delay_rdata      (delay_rdata),
    .out_valid        (result_valid),
    .out_ready        (out_ready),
    .out_index        (out_index),
    .out_agg          (out_agg),
    .out_offset_value (out_offset_value),
    .out_flags        (out_flags),
    .ev_wide          (ev_wide),
    .ev_index_error   (ev_index_error),
    .ev_overflow      (ev_overflow),
    .idle             (result_idle)
  );

  assign work_pending = !(input_idle && current_idle && frame_idle && result_idle);
  assign rows_pending = !(input_idle && current_idle && frame_rows_idle && result_idle);

  // row buffer, three copies written together
  wfe_sram_256x128 u_rowbuf_cur (
    .clk   (lane_clk),
    .ce    (ring_we || cur_ce),
    .we    (ring_we),
    .addr  (ring_we ? ring_addr : cur_addr),
    .wdata (ring_wdata),
    .rdata (cur_rdata)
  );

  wfe_sram_256x128 u_rowbuf_end (
    .clk   (lane_clk),
    .ce    (ring_we || end_ce),
    .we    (ring_we),
    .addr  (ring_we ? ring_addr : end_addr),
    .wdata (ring_wdata),
    .rdata (end_rdata)
  );

  wfe_sram_256x128 u_rowbuf_start (
    .clk   (lane_clk),
    .ce    (ring_we || start_ce),
    .we    (ring_we),
    .addr  (ring_we ? ring_addr : start_addr),
    .wdata (ring_wdata),
    .rdata (start_rdata)
  );

  // front stack, even rows and odd rows
  wfe_sram_256x128 u_front_even (
    .clk   (lane_clk),
    .ce    (front_even_we || front_read_ce),
    .we    (front_even_we),
    .addr  (front_even_we ? front_write_addr : front_read_addr),
    .wdata (front_even_wdata),
    .rdata (front_even_rdata)
  );

  wfe_sram_256x128 u_front_odd (
    .clk   (lane_clk),
    .ce    (front_odd_we || front_read_ce),
    .we    (front_odd_we),
    .addr  (front_odd_we ? front_write_addr : front_read_addr),
    .wdata (front_odd_wdata),
    .rdata (front_odd_rdata)
  );

  // LAG values and waiting LEAD results
  wfe_regfile_128x64 u_delay (
    .clk   (lane_clk),
    .wen   (delay_wen),
    .waddr (delay_waddr),
    .wdata (delay_wdata),
    .ren   (delay_ren),
    .raddr (delay_raddr),
    .rdata (delay_rdata)
  );

endmodule
