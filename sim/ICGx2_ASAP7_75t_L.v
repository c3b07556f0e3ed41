// Behavioural model of the ASAP7 clock gate ICGx2_ASAP7_75t_L for our own simulations
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enabled;

  // latch, open while the clock is low
  always @(*)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
