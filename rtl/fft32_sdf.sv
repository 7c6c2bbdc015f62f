// ===========================================================================
// fft32_sdf.sv : radix-2^2 delay-feedback FFT, eight ports
// ===========================================================================

module fft32_sdf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pfb_valid,
  input  logic        pfb_first,
  input  logic [15:0] pfb_i,
  input  logic [15:0] pfb_q,
  output logic        fft_valid,
  output logic        fft_first,
  output logic [2:0]  fft_port,
  output logic [4:0]  fft_bin,
  output logic [15:0] fft_i,
  output logic [15:0] fft_q
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // Samples before the first pfb_first after reset are dropped, so that every
  // stage counts its position from the first sample of frame 0.
  logic        started;
  logic        input_valid;
  logic [15:0] input_i;
  logic [15:0] input_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      if (pfb_valid && pfb_first) begin
        started <= 1'b1;
      end
      input_valid <= pfb_valid && (started || pfb_first);
    end
  end

  always_ff @(posedge clk) begin
    input_i <= pfb_i;
    input_q <= pfb_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 0, -j rotation
  // ---------------------------------------------------------------------------

  logic        stage0_valid;
  logic [7:0]  stage0_index;
  logic [15:0] stage0_i;
  logic [15:0] stage0_q;

  fft_butterfly_stage #(
    .STAGE          (0),
    .ROTATE_MINUS_J (1'b1)
  ) stage0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (input_valid),
    .in_i      (input_i),
    .in_q      (input_q),
    .out_valid (stage0_valid),
    .out_index (stage0_index),
    .out_i     (stage0_i),
    .out_q     (stage0_q)
  );

  // ---------------------------------------------------------------------------
  // Stage 1, twiddle rotation
  // ---------------------------------------------------------------------------

  logic        stage1_valid;
  logic [7:0]  stage1_index;
  logic [4:0]  stage1_position;
  logic [4:0]  stage1_exponent;
  logic [15:0] stage1_i;
  logic [15:0] stage1_q;
  logic        rotator1_valid;
  logic [15:0] rotator1_i;
  logic [15:0] rotator1_q;

  fft_butterfly_stage #(
    .STAGE          (1),
    .ROTATE_MINUS_J (1'b0)
  ) stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage0_valid),
    .in_i      (stage0_i),
    .in_q      (stage0_q),
    .out_valid (stage1_valid),
    .out_index (stage1_index),
    .out_i     (stage1_i),
    .out_q     (stage1_q)
  );

  // Exponent (q mod 8) * bitrev2(q / 8)
  assign stage1_position = stage1_index[7:3];
  assign stage1_exponent = 5'(stage1_position[2:0]) * 5'({stage1_position[3], stage1_position[4]});

  fft_rotator rotator1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (stage1_valid),
    .in_exponent (stage1_exponent),
    .in_i        (stage1_i),
    .in_q        (stage1_q),
    .out_valid   (rotator1_valid),
    .out_i       (rotator1_i),
    .out_q       (rotator1_q)
  );

  // ---------------------------------------------------------------------------
  // Stage 2, -j rotation
  // ---------------------------------------------------------------------------

  logic        stage2_valid;
  logic [7:0]  stage2_index;
  logic [15:0] stage2_i;
  logic [15:0] stage2_q;

  fft_butterfly_stage #(
    .STAGE          (2),
    .ROTATE_MINUS_J (1'b1)
  ) stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rotator1_valid),
    .in_i      (rotator1_i),
    .in_q      (rotator1_q),
    .out_valid (stage2_valid),
    .out_index (stage2_index),
    .out_i     (stage2_i),
    .out_q     (stage2_q)
  );

  // ---------------------------------------------------------------------------
  // Stage 3, twiddle rotation
  // ---------------------------------------------------------------------------

  logic        stage3_valid;
  logic [7:0]  stage3_index;
  logic [4:0]  stage3_position;
  logic [4:0]  stage3_exponent;
  logic [15:0] stage3_i;
  logic [15:0] stage3_q;
  logic        rotator3_valid;
  logic [15:0] rotator3_i;
  logic [15:0] rotator3_q;

  fft_butterfly_stage #(
    .STAGE          (3),
    .ROTATE_MINUS_J (1'b0)
  ) stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage2_valid),
    .in_i      (stage2_i),
    .in_q      (stage2_q),
    .out_valid (stage3_valid),
    .out_index (stage3_index),
    .out_i     (stage3_i),
    .out_q     (stage3_q)
  );

  // Exponent 4 * (q mod 2) * bitrev2((q mod 8) / 2)
  assign stage3_position = stage3_index[7:3];
  assign stage3_exponent = stage3_position[0] ? {1'b0, stage3_position[1], stage3_position[2], 2'b00} : 5'd0;

  fft_rotator rotator3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (stage3_valid),
    .in_exponent (stage3_exponent),
    .in_i        (stage3_i),
    .in_q        (stage3_q),
    .out_valid   (rotator3_valid),
    .out_i       (rotator3_i),
    .out_q       (rotator3_q)
  );

  // ---------------------------------------------------------------------------
  // Stage 4
  // ---------------------------------------------------------------------------

  logic        stage4_valid;
  logic [7:0]  stage4_index;
  logic [15:0] stage4_i;
  logic [15:0] stage4_q;

  fft_butterfly_stage #(
    .STAGE          (4),
    .ROTATE_MINUS_J (1'b0)
  ) stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rotator3_valid),
    .in_i      (rotator3_i),
    .in_q      (rotator3_q),
    .out_valid (stage4_valid),
    .out_index (stage4_index),
    .out_i     (stage4_i),
    .out_q     (stage4_q)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Outputs of the frames before frame 0 carry the unset delay lines, so the
  // stream opens with the first frame 0 sample at stage 4.
  logic frame_start;
  logic primed;

  assign frame_start = stage4_index == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed    <= 1'b0;
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_port  <= 3'd0;
      fft_bin   <= 5'd0;
    end else begin
      fft_valid <= stage4_valid && (primed || frame_start);
      fft_first <= stage4_valid && frame_start;
      if (stage4_valid) begin
        fft_port <= stage4_index[2:0];
        fft_bin  <= {stage4_index[3], stage4_index[4], stage4_index[5], stage4_index[6], stage4_index[7]};
        if (frame_start) begin
          primed <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fft_i <= stage4_i;
    fft_q <= stage4_q;
  end

endmodule
