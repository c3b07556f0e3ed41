`timescale 1ns/1ps
// Four-state check: every control output is known once both resets have acted
module wfe_reset_x_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [3:0]  in_valid = '0;
  logic [3:0]  out_ready = '0;
  logic [3:0]  in_ready;
  logic [3:0]  out_valid;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [31:0] prdata;
  logic [8:0]  scan_out;
  int          unknown = 0;
  int          ungated = 0;

  always #0.5555 clk = ~clk;
  always #5.0 pclk = ~pclk;

  wfe dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .psel (1'b0), .penable (1'b0), .pwrite (1'b0), .paddr (12'd0), .pwdata (32'd0),
    .prdata (prdata), .pready (pready), .pslverr (pslverr), .irq (irq),
    .in0_valid (in_valid[0]), .in0_ready (in_ready[0]), .in0_key (32'd0), .in0_value (32'd0), .in0_index (24'd0), .in0_flags (2'd0),
    .in1_valid (in_valid[1]), .in1_ready (in_ready[1]), .in1_key (32'd0), .in1_value (32'd0), .in1_index (24'd0), .in1_flags (2'd0),
    .in2_valid (in_valid[2]), .in2_ready (in_ready[2]), .in2_key (32'd0), .in2_value (32'd0), .in2_index (24'd0), .in2_flags (2'd0),
    .in3_valid (in_valid[3]), .in3_ready (in_ready[3]), .in3_key (32'd0), .in3_value (32'd0), .in3_index (24'd0), .in3_flags (2'd0),
    .out0_valid (out_valid[0]), .out0_ready (out_ready[0]), .out0_index (), .out0_agg (), .out0_offset_value (), .out0_flags (),
    .out1_valid (out_valid[1]), .out1_ready (out_ready[1]), .out1_index (), .out1_agg (), .out1_offset_value (), .out1_flags (),
    .out2_valid (out_valid[2]), .out2_ready (out_ready[2]), .out2_index (), .out2_agg (), .out2_offset_value (), .out2_flags (),
    .out3_valid (out_valid[3]), .out3_ready (out_ready[3]), .out3_index (), .out3_agg (), .out3_offset_value (), .out3_flags (),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out (scan_out)
  );

  task automatic check(input string when);
    logic [19:0] control;
    control = {in_ready, out_valid, pready, pslverr, irq, scan_out};
    if ((^control) === 1'bx) begin
      $display("unknown control output %s: in_ready %b out_valid %b pready %b pslverr %b irq %b scan_out %b",
               when, in_ready, out_valid, pready, pslverr, irq, scan_out);
      unknown++;
    end
  endtask

  // both resets from power-up, presetn released first as the power-up rule asks
  initial begin
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    rst_n = 1'b1;
  end

  // The lane level rises on the third clk edge, one after the west level, and
  // gates inK_ready and outK_valid from then on, whatever the lane holds.
  initial begin
    repeat (3) @(posedge clk);
    for (int edge_number = 3; edge_number < 60; edge_number++) begin
      @(negedge clk);
      if (in_ready !== 4'b0000 || out_valid !== 4'b0000) begin
        $display("lane ports not low after clk edge %0d of the reset: in_ready %b out_valid %b", edge_number, in_ready,
                 out_valid);
        ungated++;
      end
      @(posedge clk);
    end
  end

  initial begin
    repeat (5) @(negedge pclk);
    check("in reset");
    repeat (10) @(posedge pclk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check($sformatf("%0d clk cycles after the resets", cycle));
    end
    if (unknown == 0 && ungated == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d cycles with an unknown control output, %0d in reset with a lane port not low",
               unknown, ungated);
    end
    $finish;
  end

endmodule
