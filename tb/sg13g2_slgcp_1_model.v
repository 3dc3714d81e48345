// Simulation model of the kit cell sg13g2_slgcp_1

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  logic enable_latched;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
