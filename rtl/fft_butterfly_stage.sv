// ===========================================================================
// fft_butterfly_stage.sv : delay-feedback butterfly stage, eight ports
// ===========================================================================

module fft_butterfly_stage #(
  parameter int STAGE          = 0,
  parameter bit ROTATE_MINUS_J = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [7:0]  out_index,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int DEPTH    = 128 >> STAGE;
  localparam int MODE_BIT = 7 - STAGE;

  // ---------------------------------------------------------------------------
  // Output index
  // ---------------------------------------------------------------------------

  // The index is the stream position (8q + p) of the sample that leaves the
  // stage at the next input. It starts at minus the delay of all stages up to
  // this one, modulo 256, which equals DEPTH, so that frame 0 leaves at 0.
  logic [7:0] index;
  logic       second_half;
  logic       butterfly_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index           <= 8'(DEPTH);
      out_index       <= 8'd0;
      butterfly_valid <= 1'b0;
    end else begin
      butterfly_valid <= in_valid;
      if (in_valid) begin
        index     <= index + 8'd1;
        out_index <= index;
      end
    end
  end

  assign second_half = !index[MODE_BIT];

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------

  logic        [32*DEPTH-1:0] line;
  logic        [15:0]         delayed_i;
  logic        [15:0]         delayed_q;
  logic signed [16:0]         sum_i;
  logic signed [16:0]         sum_q;
  logic signed [16:0]         difference_i;
  logic signed [16:0]         difference_q;
  logic        [31:0]         line_input;
  logic        [31:0]         stage_result;

  assign delayed_i    = line[32*DEPTH-1 -: 16];
  assign delayed_q    = line[32*DEPTH-17 -: 16];
  assign sum_i        = $signed(delayed_i) + $signed(in_i);
  assign sum_q        = $signed(delayed_q) + $signed(in_q);
  assign difference_i = $signed(delayed_i) - $signed(in_i);
  assign difference_q = $signed(delayed_q) - $signed(in_q);

  always_comb begin
    if (second_half) begin
      line_input   = {difference_i[16:1], difference_q[16:1]};
      stage_result = {sum_i[16:1], sum_q[16:1]};
    end else begin
      line_input   = {in_i, in_q};
      stage_result = {delayed_i, delayed_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line and result register
  // ---------------------------------------------------------------------------

  logic        gated_clk;
  logic [15:0] butterfly_i;
  logic [15:0] butterfly_q;

  clock_gate line_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    line        <= {line[32*DEPTH-33:0], line_input};
    butterfly_i <= stage_result[31:16];
    butterfly_q <= stage_result[15:0];
  end

  // ---------------------------------------------------------------------------
  // Rotation by -j
  // ---------------------------------------------------------------------------

  generate
    if (ROTATE_MINUS_J) begin : minus_j
      logic        rotate;
      logic [15:0] negated_i;
      logic        rotated_valid;

      assign rotate    = out_index[MODE_BIT -: 2] == 2'b11;
      assign negated_i = (butterfly_i == 16'h8000) ? 16'h7fff : 16'(-butterfly_i);

      // Runs every cycle. The butterfly result changes only at an input,
      // so the rotated word is stable while out_valid is high.
      always_ff @(posedge clk) begin
        out_i <= rotate ? butterfly_q : butterfly_i;
        out_q <= rotate ? negated_i : butterfly_q;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rotated_valid <= 1'b0;
        end else begin
          rotated_valid <= butterfly_valid;
        end
      end

      assign out_valid = rotated_valid;
    end else begin : direct
      assign out_i     = butterfly_i;
      assign out_q     = butterfly_q;
      assign out_valid = butterfly_valid;
    end
  endgenerate

endmodule
