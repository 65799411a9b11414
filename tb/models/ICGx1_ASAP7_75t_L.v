// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v    Behavioural model of the integrated clock gate
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  // Latch open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
