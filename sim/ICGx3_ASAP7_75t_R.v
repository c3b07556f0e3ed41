// Behavioural model of the ASAP7 clock gate ICGx3_ASAP7_75t_R for our own simulations
module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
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
