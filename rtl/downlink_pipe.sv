// ===========================================================================
// downlink_pipe.sv : two register stages of the downlink bus
// ===========================================================================

module downlink_pipe (
  input  logic         clk,
  input  logic [209:0] dl_in,
  output logic [209:0] dl_out
);

  logic [209:0] stage_1;

  // No reset and no clock gate, so the bus passes while the block is in reset.
  always_ff @(posedge clk) begin
    stage_1 <= dl_in;
    dl_out  <= stage_1;
  end

endmodule
