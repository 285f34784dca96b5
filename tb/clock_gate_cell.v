// Clock gate cell model

// Yosys builds models of the kit's cells from Liberty but leaves out the
// integrated clock gates, so this stands in for sg13g2_slgcp_1.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  // Open the latch while the clock is low
  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
