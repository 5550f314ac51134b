// Clock gate cell, behavioural

module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
