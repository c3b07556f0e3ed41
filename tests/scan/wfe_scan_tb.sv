`timescale 1ns/1ps
// Scan shift through all nine chains of the block's netlist at the 10 ns shift period
module wfe_scan_tb;

  localparam int CHAINS = 9;

  // Every chain sees six phases of one window each: zeros, a walking 1,
  // ones, a walking 0, a pseudo-random pattern, and zeros that shift the
  // pattern out. The window must be longer than the longest chain.
  localparam int PHASES = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Resets are held inactive in shift, since test_mode takes them straight to
  // the registers. The functional inputs are held at 0.
  wfe dut (
    .clk (clk), .rst_n (1'b1), .pclk (pclk), .presetn (1'b1),
    .psel (1'b0), .penable (1'b0), .pwrite (1'b0), .paddr (12'd0), .pwdata (32'd0),
    .prdata (), .pready (), .pslverr (), .irq (),
    .in0_valid (1'b0), .in0_ready (), .in0_key (32'd0), .in0_value (32'd0), .in0_index (24'd0), .in0_flags (2'd0),
    .in1_valid (1'b0), .in1_ready (), .in1_key (32'd0), .in1_value (32'd0), .in1_index (24'd0), .in1_flags (2'd0),
    .in2_valid (1'b0), .in2_ready (), .in2_key (32'd0), .in2_value (32'd0), .in2_index (24'd0), .in2_flags (2'd0),
    .in3_valid (1'b0), .in3_ready (), .in3_key (32'd0), .in3_value (32'd0), .in3_index (24'd0), .in3_flags (2'd0),
    .out0_valid (), .out0_ready (1'b0), .out0_index (), .out0_agg (), .out0_offset_value (), .out0_flags (),
    .out1_valid (), .out1_ready (1'b0), .out1_index (), .out1_agg (), .out1_offset_value (), .out1_flags (),
    .out2_valid (), .out2_ready (1'b0), .out2_index (), .out2_agg (), .out2_offset_value (), .out2_flags (),
    .out3_valid (), .out3_ready (1'b0), .out3_index (), .out3_agg (), .out3_offset_value (), .out3_flags (),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  int window;
  int cycles;
  int expected_length [CHAINS];
  int netlist_inversions [CHAINS];
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] sampled [$];
  int unknown [CHAINS];
  int failures = 0;

  function automatic logic out_bit(int cycle, int chain);
    logic [CHAINS-1:0] word;
    word = sampled[cycle];
    out_bit = word[chain];
  endfunction

  function automatic logic in_bit(int cycle, int chain);
    logic [CHAINS-1:0] word;
    word = driven[cycle];
    in_bit = word[chain];
  endfunction

  // stimulus bit of a chain in a cycle
  function automatic logic stimulus(int cycle, int chain, logic [31:0] random);
    int offset;
    offset = cycle % window;
    case (cycle / window)
      1: stimulus = offset == 0;
      2: stimulus = 1'b1;
      3: stimulus = offset != 0;
      4: stimulus = random[chain];
      default: stimulus = 1'b0;
    endcase
  endfunction

  // Does scan_out[chain] equal scan_in[source], delayed and possibly
  // inverted, in every cycle from the delay on?
  function automatic bit follows(int chain, int source, int delay, logic inverted);
    follows = 1'b1;
    for (int cycle = delay; cycle < cycles && follows; cycle++) begin
      if (out_bit(cycle, chain) !== (in_bit(cycle - delay, source) ^ inverted)) begin
        follows = 1'b0;
      end
    end
  endfunction

  // The single cycle of a window in which scan_out leaves its flushed level,
  // or -1 for none or more than one
  function automatic int pulse(int chain, int start, logic level);
    int changes;
    changes = 0;
    pulse = -1;
    for (int cycle = start + 1; cycle < start + window; cycle++) begin
      if (out_bit(cycle, chain) !== level) begin
        changes++;
        pulse = cycle - start;
      end
    end
    if (changes != 1) begin
      pulse = -1;
    end
  endfunction

  task automatic fail(string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // what a chain that fails does carry
  task automatic diagnose(int chain);
    bit found;
    int changes;
    found = 1'b0;
    changes = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= cycles - 4 * window - 64; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (follows(chain, source, delay, inverted[0])) begin
            if (inverted[0]) begin
              $display("  scan_out[%0d] carries scan_in[%0d] after %0d cycles, inverted", chain, source, delay);
            end else begin
              $display("  scan_out[%0d] carries scan_in[%0d] after %0d cycles", chain, source, delay);
            end
            found = 1'b1;
          end
        end
      end
    end
    if (!found) begin
      for (int cycle = window; cycle < cycles; cycle++) begin
        changes += int'(out_bit(cycle, chain) !== out_bit(cycle - 1, chain));
      end
      $display("  scan_out[%0d] follows no scan input; %0d changes after the first flush, level %b at the end",
               chain, changes, out_bit(cycles - 1, chain));
    end
  endtask

  initial begin
    logic [31:0] random = 32'h1d2c3b4a;

    if (!$value$plusargs("window=%d", window)) begin
      $display("FAIL no +window given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inversions;
      if (!$value$plusargs($sformatf("expected_%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions)) begin
        $display("FAIL no expected length or inversion count for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = length;
      netlist_inversions[chain] = inversions;
      unknown[chain] = 0;
    end
    cycles = PHASES * window;

    // shift: sample just before the new bit goes in, half a cycle before the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled.push_back(scan_out);
      if (cycle >= window) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          unknown[chain] += int'($isunknown(scan_out[chain]));
        end
      end
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(cycle, chain, random);
      end
      driven.push_back(scan_in);
    end

    // A bit shifted in before cycle k leaves at cycle k + length. The level
    // after the zero flush gives the chain's parity.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic level;
      int length;
      int walking_zero;
      string parity;
      bit good;

      level = out_bit(window - 1, chain);
      length = pulse(chain, window, level);
      walking_zero = pulse(chain, 3 * window, ~level);
      parity = level ? "inverting" : "non-inverting";
      good = 1'b1;
      $display("chain %0d: measured %0d, expected %0d", chain, length, expected_length[chain]);

      if (unknown[chain] > 0) begin
        fail($sformatf("chain %0d: scan_out unknown in %0d cycles after the flush", chain, unknown[chain]));
        good = 1'b0;
      end
      if (out_bit(3 * window - 1, chain) !== ~level) begin
        fail($sformatf("chain %0d: scan_out does not follow a flush of ones", chain));
        good = 1'b0;
      end
      if (length < 0 || walking_zero != length) begin
        fail($sformatf("chain %0d: walking 1 after %0d cycles, walking 0 after %0d (-1: none or several)",
                       chain, length, walking_zero));
        good = 1'b0;
      end else if (!follows(chain, chain, length, level)) begin
        fail($sformatf("chain %0d: pseudo-random pattern not returned after %0d cycles", chain, length));
        good = 1'b0;
      end
      if (!good) begin
        diagnose(chain);
        continue;
      end

      $display("chain %0d: %s by flush, %0d inversions in the netlist", chain, parity, netlist_inversions[chain]);
      if (length != expected_length[chain]) begin
        fail($sformatf("chain %0d: length %0d, expected %0d", chain, length, expected_length[chain]));
      end
      if (netlist_inversions[chain] < 0 || level != netlist_inversions[chain][0]) begin
        fail($sformatf("chain %0d: %s by flush against %0d inversions in the netlist",
                       chain, parity, netlist_inversions[chain]));
      end
    end

    // The script compares these between runs from different initial states.
    // In two-state simulation that is how an unknown shows.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] signature;
      signature = 32'h811c9dc5;
      for (int cycle = window; cycle < cycles; cycle++) begin
        signature = (signature ^ 32'(out_bit(cycle, chain))) * 32'h01000193;
      end
      $display("signature %0d %08x", chain, signature);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
