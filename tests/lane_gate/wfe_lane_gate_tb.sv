`timescale 1ns/1ps
// Lane clock gate: open on every edge of a lane's reset, closed once the lane is idle
module wfe_lane_gate_tb;

  logic             clk = 1'b0;
  logic             pclk = 1'b0;
  logic             rst_n = 1'b0;
  logic             presetn = 1'b0;
  logic [3:0]       in_valid = '0;
  logic [3:0][31:0] in_key = '0;
  logic [3:0][31:0] in_value = '0;
  logic [3:0][23:0] in_index = '0;
  logic [3:0][1:0]  in_flags = '0;
  logic [3:0]       in_ready;
  logic [3:0]       out_valid;
  logic [3:0]       out_ready = '0;
  logic             pready;
  logic             pslverr;
  logic             irq;
  logic [31:0]      prdata;
  logic [8:0]       scan_out;

  always #0.5555 clk = ~clk;
  always #5.0 pclk = ~pclk;

  wfe dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .psel (1'b0), .penable (1'b0), .pwrite (1'b0), .paddr (12'd0), .pwdata (32'd0),
    .prdata (prdata), .pready (pready), .pslverr (pslverr), .irq (irq),
    .in0_valid (in_valid[0]), .in0_ready (in_ready[0]), .in0_key (in_key[0]), .in0_value (in_value[0]),
    .in0_index (in_index[0]), .in0_flags (in_flags[0]),
    .in1_valid (in_valid[1]), .in1_ready (in_ready[1]), .in1_key (in_key[1]), .in1_value (in_value[1]),
    .in1_index (in_index[1]), .in1_flags (in_flags[1]),
    .in2_valid (in_valid[2]), .in2_ready (in_ready[2]), .in2_key (in_key[2]), .in2_value (in_value[2]),
    .in2_index (in_index[2]), .in2_flags (in_flags[2]),
    .in3_valid (in_valid[3]), .in3_ready (in_ready[3]), .in3_key (in_key[3]), .in3_value (in_value[3]),
    .in3_index (in_index[3]), .in3_flags (in_flags[3]),
    .out0_valid (out_valid[0]), .out0_ready (out_ready[0]), .out0_index (), .out0_agg (), .out0_offset_value (), .out0_flags (),
    .out1_valid (out_valid[1]), .out1_ready (out_ready[1]), .out1_index (), .out1_agg (), .out1_offset_value (), .out1_flags (),
    .out2_valid (out_valid[2]), .out2_ready (out_ready[2]), .out2_index (), .out2_agg (), .out2_offset_value (), .out2_flags (),
    .out3_valid (out_valid[3]), .out3_ready (out_ready[3]), .out3_index (), .out3_agg (), .out3_offset_value (), .out3_flags (),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out (scan_out)
  );

  // Lane probes. These names exist only in the RTL, and the sign-off bench
  // also runs on netlists and on sign-off's flattened mutant copies, where
  // they are gone. So the probes stay in this bench, which runs on the RTL.
  logic [3:0] lane_reset;
  logic [3:0] gate_enable;
  logic [3:0] work_pending;
  logic [3:0] row_waiting;
  logic [3:0] row_ready;

  assign lane_reset = {dut.u_lane3.lane_rst, dut.u_lane2.lane_rst, dut.u_lane1.lane_rst, dut.u_lane0.lane_rst};
  assign gate_enable = {dut.u_lane3.u_lane_gate.enable, dut.u_lane2.u_lane_gate.enable,
                        dut.u_lane1.u_lane_gate.enable, dut.u_lane0.u_lane_gate.enable};
  assign work_pending = {dut.u_lane3.work_pending, dut.u_lane2.work_pending,
                         dut.u_lane1.work_pending, dut.u_lane0.work_pending};
  assign row_waiting = {dut.u_lane3.input_waiting, dut.u_lane2.input_waiting,
                        dut.u_lane1.input_waiting, dut.u_lane0.input_waiting};
  assign row_ready = {dut.u_lane3.input_ready, dut.u_lane2.input_ready,
                      dut.u_lane1.input_ready, dut.u_lane0.input_ready};

  // contract on every edge
  logic [3:0] idle;
  logic [3:0] idle_before = '0;
  logic [3:0] enable_before = '1;
  logic [3:0] reset_before = '0;
  int         closed_in_reset [4] = '{0, 0, 0, 0};
  int         open_while_idle [4] = '{0, 0, 0, 0};
  int         reset_edges [4] = '{0, 0, 0, 0};
  int         resets_on_stopped_clock [4] = '{0, 0, 0, 0};
  int         idle_edges [4] = '{0, 0, 0, 0};
  int         busy_edges [4] = '{0, 0, 0, 0};
  int         reported = 0;
  int         failures = 0;
  bit         checking = 1'b0;

  assign idle = ~lane_reset & ~work_pending & ~row_waiting & row_ready;

  always @(posedge clk) begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_reset[lane]) begin
          reset_edges[lane]++;
          if (!reset_before[lane] && idle_before[lane] && !enable_before[lane]) begin
            resets_on_stopped_clock[lane]++;
          end
          if (gate_enable[lane] !== 1'b1) begin
            closed_in_reset[lane]++;
            if (reported < 20) begin
              $display("lane %0d: gate closed on a reset edge at %0t", lane, $time);
              reported++;
            end
          end
        end
        if (idle[lane] && idle_before[lane]) begin
          idle_edges[lane]++;
          if (gate_enable[lane] !== 1'b0) begin
            open_while_idle[lane]++;
            if (reported < 20) begin
              $display("lane %0d: gate open after a cycle of idle at %0t", lane, $time);
              reported++;
            end
          end
        end
        if (work_pending[lane]) begin
          busy_edges[lane]++;
        end
      end
    end
    idle_before <= idle;
    enable_before <= gate_enable;
    reset_before <= lane_reset;
  end

  // rows
  // A row is offered after a falling edge and taken on the next rising edge
  // at which inK_ready is high, sampled on the falling edge before it.
  task automatic send_rows(input int lane, input int count, input int seed);
    for (int row = 0; row < count; row++) begin
      @(negedge clk);
      in_valid[lane] = 1'b1;
      in_key[lane] = seed + row / 3;
      in_value[lane] = seed * 7 - row * 5;
      in_index[lane] = 24'(seed * 100 + row);
      in_flags[lane] = {row == count - 1, row == 0};
      while (!in_ready[lane]) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    in_valid[lane] = 1'b0;
  endtask

  task automatic traffic(input int round);
    fork
      send_rows(0, 7 + round, round * 4 + 1);
      send_rows(1, 12 + round, round * 4 + 2);
      send_rows(2, 4 + round, round * 4 + 3);
      send_rows(3, 19 + round, round * 4 + 4);
    join
  endtask

  // results are taken on a random pattern
  bit draining = 1'b1;

  always @(negedge clk) begin
    out_ready = draining ? 4'($urandom) | 4'b0001 : 4'b0000;
  end

  // The lanes are idle once no lane has work, a waiting row or a low ready,
  // and every result has left.
  task automatic wait_idle(input string when);
    int cycles = 0;
    while (idle !== 4'b1111 || out_valid !== 4'b0000) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $display("LANE GATE FAIL: lanes not idle within 5000 cycles %s: idle %b", when, idle);
        $finish;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // core reset of the given length, its fall at the given offset into the cycle
  task automatic core_reset(input int edges, input real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  // The sequence ends near 1.1 us.
  initial begin
    #20000;
    $display("LANE GATE FAIL: watchdog at %0t", $time);
    $finish;
  end

  // sequence
  initial begin
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    wait_idle("after power-up");

    // resets of idle lanes, at the minimum length and longer
    core_reset(4, 0.1);
    wait_idle("after a minimum reset of idle lanes");
    core_reset(5, 0.7);
    wait_idle("after a reset of idle lanes");

    // traffic, then a reset of the lanes that it left idle
    traffic(0);
    wait_idle("after the first rows");
    core_reset(4, 0.3);
    wait_idle("after a reset that follows traffic");

    // a reset in mid-traffic, then traffic again
    fork
      traffic(1);
      begin
        repeat (9) @(posedge clk);
        core_reset(4, 0.5);
      end
    join
    wait_idle("after a reset in mid-traffic");
    traffic(2);
    wait_idle("after rows that follow a reset");

    // results held back while rows keep arriving, then released
    draining = 1'b0;
    fork
      traffic(3);
      begin
        repeat (60) @(posedge clk);
        draining = 1'b1;
      end
    join
    wait_idle("after a stalled result port");

    // the APB reset alone resends the set to running lanes
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    wait_idle("after the APB reset");
    core_reset(7, 0.9);
    wait_idle("at the end");
    checking = 1'b0;

    begin
      for (int lane = 0; lane < 4; lane++) begin
        $display("lane %0d: %0d reset edges, %0d resets on a stopped clock, %0d idle edges, %0d busy edges, %0d closed in reset, %0d open while idle",
                 lane, reset_edges[lane], resets_on_stopped_clock[lane], idle_edges[lane], busy_edges[lane],
                 closed_in_reset[lane], open_while_idle[lane]);
        failures += closed_in_reset[lane] + open_while_idle[lane];
        // a lane that never met both cases has not been checked
        if (resets_on_stopped_clock[lane] < 3 || idle_edges[lane] < 100 || busy_edges[lane] < 50) begin
          $display("lane %0d: the sequence did not reach both cases", lane);
          failures++;
        end
      end
      if (failures == 0) begin
        $display("LANE GATE PASS");
      end else begin
        $display("LANE GATE FAIL: %0d edges or lanes against the contract", failures);
      end
    end
    $finish;
  end

endmodule
