// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Simulation model of the kit clock gate
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
