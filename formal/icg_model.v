// ============================================================================
// icg_model.v  Ungated stand-in for the ASAP7 clock gate
// ============================================================================

// Only the held slot data runs on the gated clocks, and no proof reads it.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
