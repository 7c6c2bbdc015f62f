// ===========================================================================
// fft_rotator.sv : twiddle multiplier over two cycles per sample
// ===========================================================================

module fft_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_exponent,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  `include "twiddle_table.svh"

  localparam logic signed [33:0] ROUNDING = 34'sd8192;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  // Bit n is high n + 1 cycles after in_valid.
  logic [4:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 5'd0;
    end else begin
      valid_delay <= {valid_delay[3:0], in_valid};
    end
  end

  assign out_valid = valid_delay[4];

  // ---------------------------------------------------------------------------
  // Input sample and twiddle
  // ---------------------------------------------------------------------------

  logic        input_clk;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [7:0]  cosine_high_byte;
  logic [7:0]  sine_high_byte;

  assign cosine = TWIDDLE_COS[16*in_exponent +: 16];
  assign sine   = TWIDDLE_SIN[16*in_exponent +: 16];

  clock_gate input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_i         <= in_i;
    sample_q         <= in_q;
    cosine_high_byte <= cosine[15:8];
    sine_high_byte   <= sine[15:8];
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each 16 x 16 product is taken one twiddle byte per cycle, the low byte
  // (unsigned) first and the high byte (signed) second, so that every
  // multiplier is 16 x 9 with its register before the sums.
  logic signed [8:0]  cosine_part;
  logic signed [8:0]  sine_part;
  logic signed [24:0] product_ic;
  logic signed [24:0] product_qs;
  logic signed [24:0] product_qc;
  logic signed [24:0] product_is;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      cosine_part <= {1'b0, cosine[7:0]};
      sine_part   <= {1'b0, sine[7:0]};
    end else begin
      cosine_part <= {cosine_high_byte[7], cosine_high_byte};
      sine_part   <= {sine_high_byte[7], sine_high_byte};
    end
  end

  always_ff @(posedge clk) begin
    product_ic <= $signed(sample_i) * cosine_part;
    product_qs <= $signed(sample_q) * sine_part;
    product_qc <= $signed(sample_q) * cosine_part;
    product_is <= $signed(sample_i) * sine_part;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  // The low byte sums are held two cycles after in_valid, and the full sums
  // are taken one cycle later from the high byte products.
  logic signed [25:0] byte_real;
  logic signed [25:0] byte_imaginary;
  logic signed [25:0] low_real;
  logic signed [25:0] low_imaginary;
  logic signed [33:0] full_real;
  logic signed [33:0] full_imaginary;

  assign byte_real      = 26'(product_ic) + 26'(product_qs);
  assign byte_imaginary = 26'(product_qc) - 26'(product_is);

  always_ff @(posedge clk) begin
    low_real       <= byte_real;
    low_imaginary  <= byte_imaginary;
    full_real      <= (34'(byte_real) <<< 8) + 34'(low_real) + ROUNDING;
    full_imaginary <= (34'(byte_imaginary) <<< 8) + 34'(low_imaginary) + ROUNDING;
  end

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------

  logic output_clk;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (valid_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= saturate(full_real[33:14]);
    out_q <= saturate(full_imaginary[33:14]);
  end

endmodule
