// ===========================================================================
// coefficient_rom.sv : prototype filter coefficients and bank rotator
// ===========================================================================

module coefficient_rom #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [4:0]           branch,
  input  logic [TAPS-1:0]      write_select,
  output logic [16*TAPS-1:0]   coefficients
);

  `include "coefficient_table.svh"

  typedef logic [512*TAPS-1:0] table_t;

  localparam table_t PROTOTYPE = (TAPS == 6)  ? table_t'(PROTOTYPE_TAPS_6)
                               : (TAPS == 7)  ? table_t'(PROTOTYPE_TAPS_7)
                               : (TAPS == 8)  ? table_t'(PROTOTYPE_TAPS_8)
                               : (TAPS == 9)  ? table_t'(PROTOTYPE_TAPS_9)
                               :                table_t'(PROTOTYPE_TAPS_10);

  // ==========================================================================
  // Branch row
  // ==========================================================================

  // Branch b takes coefficient 32m + 31 - b for tap m
  logic [4:0]  position;
  logic [15:0] row [TAPS];

  assign position = 5'd31 - branch;

  for (genvar m = 0; m < TAPS; m++) begin : tap
    assign row[m] = PROTOTYPE[512*m + 16*position +: 16];
  end

  // ==========================================================================
  // Rotation to banks
  // ==========================================================================

  // Bank b holds tap (b - w) mod TAPS, where w is the written bank
  logic [16*TAPS-1:0] rotated;

  always_comb begin
    rotated = '0;
    for (int b = 0; b < TAPS; b++) begin
      for (int w = 0; w < TAPS; w++) begin
        if (write_select[w]) begin
          rotated[16*b +: 16] |= row[(b - w + TAPS) % TAPS];
        end
      end
    end
  end

  logic load_clk;

  clock_gate load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    coefficients <= rotated;
  end

endmodule
