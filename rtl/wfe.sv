// Compass-WFE top: four window-function lanes, APB registers, clock and reset entry
module wfe
  import wfe_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // lane 0 rows
  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [31:0] in0_key,
  input  logic [31:0] in0_value,
  input  logic [23:0] in0_index,
  input  logic [1:0]  in0_flags,

  // lane 1 rows
  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [31:0] in1_key,
  input  logic [31:0] in1_value,
  input  logic [23:0] in1_index,
  input  logic [1:0]  in1_flags,

  // lane 2 rows
  input  logic        in2_valid,
  output logic        in2_ready,
  input  logic [31:0] in2_key,
  input  logic [31:0] in2_value,
  input  logic [23:0] in2_index,
  input  logic [1:0]  in2_flags,

  // lane 3 rows
  input  logic        in3_valid,
  output logic        in3_ready,
  input  logic [31:0] in3_key,
  input  logic [31:0] in3_value,
  input  logic [23:0] in3_index,
  input  logic [1:0]  in3_flags,

  // lane 0 results
  output logic        out0_valid,
  input  logic        out0_ready,
  output logic [23:0] out0_index,
  output logic [47:0] out0_agg,
  output logic [31:0] out0_offset_value,
  output logic [7:0]  out0_flags,

  // lane 1 results
  output logic        out1_valid,
  input  logic        out1_ready,
  output logic [23:0] out1_index,
  output logic [47:0] out1_agg,
  output logic [31:0] out1_offset_value,
  output logic [7:0]  out1_flags,

  // lane 2 results
  output logic        out2_valid,
  input  logic        out2_ready,
  output logic [23:0] out2_index,
  output logic [47:0] out2_agg,
  output logic [31:0] out2_offset_value,
  output logic [7:0]  out2_flags,

  // lane 3 results
  output logic        out3_valid,
  input  logic        out3_ready,
  output logic [23:0] out3_index,
  output logic [47:0] out3_agg,
  output logic [31:0] out3_offset_value,
  output logic [7:0]  out3_flags,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic core_rst;
  logic apb_rst;

  // reset entry
  wfe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  wfe_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // register file
  config_t    committed;
  logic       commit_req;
  logic       commit_busy;
  logic [3:0] lane_busy_sync;
  logic [3:0] lane_loaded_sync;
  logic [3:0] set_wide;
  logic [3:0] set_index_error;
  logic [3:0] set_overflow;

  wfe_apb_regs u_regs (
    .pclk            (pclk),
    .rst             (apb_rst),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .committed       (committed),
    .commit_req      (commit_req),
    .commit_busy     (commit_busy),
    .lane_busy       (lane_busy_sync),
    .lane_loaded     (lane_loaded_sync),
    .set_wide        (set_wide),
    .set_index_error (set_index_error),
    .set_overflow    (set_overflow)
  );

  // configuration crossing and west-end copy
  logic    cfg_valid [5];
  config_t cfg_data [5];

  wfe_config_cdc u_cfg_cdc (
    .pclk        (pclk),
    .apb_rst     (apb_rst),
    .committed   (committed),
    .commit_req  (commit_req),
    .commit_busy (commit_busy),
    .clk         (clk),
    .core_rst    (core_rst),
    .cfg_valid   (cfg_valid[0]),
    .cfg_data    (cfg_data[0])
  );

  // lanes, west to east
  logic        lane_in_valid [4];
  logic        lane_in_ready [4];
  logic [31:0] lane_in_key [4];
  logic [31:0] lane_in_value [4];
  logic [23:0] lane_in_index [4];
  logic [1:0]  lane_in_flags [4];
  logic        lane_out_valid [4];
  logic        lane_out_ready [4];
  logic [23:0] lane_out_index [4];
  logic [47:0] lane_out_agg [4];
  logic [31:0] lane_out_offset_value [4];
  logic [7:0]  lane_out_flags [4];
  logic        lane_busy [4];
  logic        lane_loaded [4];
  logic        lane_wide [4];
  logic        lane_index_error [4];
  logic        lane_overflow [4];

  assign lane_in_valid[0] = in0_valid;
  assign in0_ready = lane_in_ready[0];
  assign lane_in_key[0] = in0_key;
  assign lane_in_value[0] = in0_value;
  assign lane_in_index[0] = in0_index;
  assign lane_in_flags[0] = in0_flags;
  assign out0_valid = lane_out_valid[0];
  assign lane_out_ready[0] = out0_ready;
  assign out0_index = lane_out_index[0];
  assign out0_agg = lane_out_agg[0];
  assign out0_offset_value = lane_out_offset_value[0];
  assign out0_flags = lane_out_flags[0];

  assign lane_in_valid[1] = in1_valid;
  assign in1_ready = lane_in_ready[1];
  assign lane_in_key[1] = in1_key;
  assign lane_in_value[1] = in1_value;
  assign lane_in_index[1] = in1_index;
  assign lane_in_flags[1] = in1_flags;
  assign out1_valid = lane_out_valid[1];
  assign lane_out_ready[1] = out1_ready;
  assign out1_index = lane_out_index[1];
  assign out1_agg = lane_out_agg[1];
  assign out1_offset_value = lane_out_offset_value[1];
  assign out1_flags = lane_out_flags[1];

  assign lane_in_valid[2] = in2_valid;
  assign in2_ready = lane_in_ready[2];
  assign lane_in_key[2] = in2_key;
  assign lane_in_value[2] = in2_value;
  assign lane_in_index[2] = in2_index;
  assign lane_in_flags[2] = in2_flags;
  assign out2_valid = lane_out_valid[2];
  assign lane_out_ready[2] = out2_ready;
  assign out2_index = lane_out_index[2];
  assign out2_agg = lane_out_agg[2];
  assign out2_offset_value = lane_out_offset_value[2];
  assign out2_flags = lane_out_flags[2];

  assign lane_in_valid[3] = in3_valid;
  assign in3_ready = lane_in_ready[3];
  assign lane_in_key[3] = in3_key;
  assign lane_in_value[3] = in3_value;
  assign lane_in_index[3] = in3_index;
  assign lane_in_flags[3] = in3_flags;
  assign out3_valid = lane_out_valid[3];
  assign lane_out_ready[3] = out3_ready;
  assign out3_index = lane_out_index[3];
  assign out3_agg = lane_out_agg[3];
  assign out3_offset_value = lane_out_offset_value[3];
  assign out3_flags = lane_out_flags[3];

  wfe_lane u_lane0 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .cfg_in_valid     (cfg_valid[0]),
    .cfg_in_data      (cfg_data[0]),
    .cfg_out_valid    (cfg_valid[1]),
    .cfg_out_data     (cfg_data[1]),
    .in_valid         (lane_in_valid[0]),
    .in_ready         (lane_in_ready[0]),
    .in_key           (lane_in_key[0]),
    .in_value         (lane_in_value[0]),
    .in_index         (lane_in_index[0]),
    .in_flags         (lane_in_flags[0]),
    .out_valid        (lane_out_valid[0]),
    .out_ready        (lane_out_ready[0]),
    .out_index        (lane_out_index[0]),
    .out_agg          (lane_out_agg[0]),
    .out_offset_value (lane_out_offset_value[0]),
    .out_flags        (lane_out_flags[0]),
    .busy             (lane_busy[0]),
    .loaded           (lane_loaded[0]),
    .ev_wide          (lane_wide[0]),
    .ev_index_error   (lane_index_error[0]),
    .ev_overflow      (lane_overflow[0])
  );

  wfe_lane u_lane1 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .cfg_in_valid     (cfg_valid[1]),
    .cfg_in_data      (cfg_data[1]),
    .cfg_out_valid    (cfg_valid[2]),
    .cfg_out_data     (cfg_data[2]),
    .in_valid         (lane_in_valid[1]),
    .in_ready         (lane_in_ready[1]),
    .in_key           (lane_in_key[1]),
    .in_value         (lane_in_value[1]),
    .in_index         (lane_in_index[1]),
    .in_flags         (lane_in_flags[1]),
    .out_valid        (lane_out_valid[1]),
    .out_ready        (lane_out_ready[1]),
    .out_index        (lane_out_index[1]),
    .out_agg          (lane_out_agg[1]),
    .out_offset_value (lane_out_offset_value[1]),
    .out_flags        (lane_out_flags[1]),
    .busy             (lane_busy[1]),
    .loaded           (lane_loaded[1]),
    .ev_wide          (lane_wide[1]),
    .ev_index_error   (lane_index_error[1]),
    .ev_overflow      (lane_overflow[1])
  );

  wfe_lane u_lane2 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .cfg_in_valid     (cfg_valid[2]),
    .cfg_in_data      (cfg_data[2]),
    .cfg_out_valid    (cfg_valid[3]),
    .cfg_out_data     (cfg_data[3]),
    .in_valid         (lane_in_valid[2]),
    .in_ready         (lane_in_ready[2]),
    .in_key           (lane_in_key[2]),
    .in_value         (lane_in_value[2]),
    .in_index         (lane_in_index[2]),
    .in_flags         (lane_in_flags[2]),
    .out_valid        (lane_out_valid[2]),
    .out_ready        (lane_out_ready[2]),
    .out_index        (lane_out_index[2]),
    .out_agg          (lane_out_agg[2]),
    .out_offset_value (lane_out_offset_value[2]),
    .out_flags        (lane_out_flags[2]),
    .busy             (lane_busy[2]),
    .loaded           (lane_loaded[2]),
    .ev_wide          (lane_wide[2]),
    .ev_index_error   (lane_index_error[2]),
    .ev_overflow      (lane_overflow[2])
  );

  wfe_lane u_lane3 (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .cfg_in_valid     (cfg_valid[3]),
    .cfg_in_data      (cfg_data[3]),
    .cfg_out_valid    (cfg_valid[4]),
    .cfg_out_data     (cfg_data[4]),
    .in_valid         (lane_in_valid[3]),
    .in_ready         (lane_in_ready[3]),
    .in_key           (lane_in_key[3]),
    .in_value         (lane_in_value[3]),
    .in_index         (lane_in_index[3]),
    .in_flags         (lane_in_flags[3]),
    .out_valid        (lane_out_valid[3]),
    .out_ready        (lane_out_ready[3]),
    .out_index        (lane_out_index[3]),
    .out_agg          (lane_out_agg[3]),
    .out_offset_value (lane_out_offset_value[3]),
    .out_flags        (lane_out_flags[3]),
    .busy             (lane_busy[3]),
    .loaded           (lane_loaded[3]),
    .ev_wide          (lane_wide[3]),
    .ev_index_error   (lane_index_error[3]),
    .ev_overflow      (lane_overflow[3])
  );

  wfe_status_cdc u_status0 (
    .clk             (clk),
    .core_rst        (core_rst),
    .busy            (lane_busy[0]),
    .loaded          (lane_loaded[0]),
    .ev_wide         (lane_wide[0]),
    .ev_index_error  (lane_index_error[0]),
    .ev_overflow     (lane_overflow[0]),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .busy_sync       (lane_busy_sync[0]),
    .loaded_sync     (lane_loaded_sync[0]),
    .set_wide        (set_wide[0]),
    .set_index_error (set_index_error[0]),
    .set_overflow    (set_overflow[0])
  );

  wfe_status_cdc u_status1 (
    .clk             (clk),
    .core_rst        (core_rst),
    .busy            (lane_busy[1]),
    .loaded          (lane_loaded[1]),
    .ev_wide         (lane_wide[1]),
    .ev_index_error  (lane_index_error[1]),
    .ev_overflow     (lane_overflow[1]),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .busy_sync       (lane_busy_sync[1]),
    .loaded_sync     (lane_loaded_sync[1]),
    .set_wide        (set_wide[1]),
    .set_index_error (set_index_error[1]),
    .set_overflow    (set_overflow[1])
  );

  wfe_status_cdc u_status2 (
    .clk             (clk),
    .core_rst        (core_rst),
    .busy            (lane_busy[2]),
    .loaded          (lane_loaded[2]),
    .ev_wide         (lane_wide[2]),
    .ev_index_error  (lane_index_error[2]),
    .ev_overflow     (lane_overflow[2]),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .busy_sync       (lane_busy_sync[2]),
    .loaded_sync     (lane_loaded_sync[2]),
    .set_wide        (set_wide[2]),
    .set_index_error (set_index_error[2]),
    .set_overflow    (set_overflow[2])
  );

  wfe_status_cdc u_status3 (
    .clk             (clk),
    .core_rst        (core_rst),
    .busy            (lane_busy[3]),
    .loaded          (lane_loaded[3]),
    .ev_wide         (lane_wide[3]),
    .ev_index_error  (lane_index_error[3]),
    .ev_overflow     (lane_overflow[3]),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .busy_sync       (lane_busy_sync[3]),
    .loaded_sync     (lane_loaded_sync[3]),
    .set_wide        (set_wide[3]),
    .set_index_error (set_index_error[3]),
    .set_overflow    (set_overflow[3])
  );

  // Chains 0 to 7 pass through the lanes, two a lane. The top's own clk
  // registers join chain 0 ahead of lane 0, and chain 8 holds the pclk
  // registers. Both are stitched in the layout.
  assign scan_out[8] = 1'b0;

endmodule
