// ===========================================================================
// sg13g2_slgcp_1.v : clock gate cell model for the scan shift bench
// ===========================================================================

// Yosys leaves the kit's integrated clock gates out when it builds models
// from Liberty, so this one stands in: a latch open while CLK is low,
// enabled by GATE or SCE, and an AND with the clock.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
