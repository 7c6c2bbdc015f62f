// ===========================================================================
// hop_control.sv : hop strobe, pending hop and active map
// ===========================================================================

module hop_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       hop_strobe,
  input  logic       hop_enable,
  input  logic [1:0] next_map,
  input  logic       boundary,

  output logic [1:0] active_map,
  output logic       hop_pending
);

  logic strobe_in;

  // A strobe seen in the boundary cycle itself stays pending for the next
  // boundary, because a new strobe wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_in   <= 1'b0;
      hop_pending <= 1'b0;
      active_map  <= 2'd0;
    end else begin
      strobe_in   <= hop_strobe;
      hop_pending <= (strobe_in & hop_enable) | (hop_pending & ~boundary);
      if (boundary & hop_pending) begin
        active_map <= next_map;
      end
    end
  end

endmodule
