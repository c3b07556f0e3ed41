// Inferred clock gate whose enable is tied high, replaced by a connection
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  parameter _TECHMAP_CONSTMSK_ENA_ = 0;
  parameter _TECHMAP_CONSTVAL_ENA_ = 0;

  wire _TECHMAP_FAIL_ = !(_TECHMAP_CONSTMSK_ENA_ && _TECHMAP_CONSTVAL_ENA_);

  assign GCLK = CLK;

endmodule
