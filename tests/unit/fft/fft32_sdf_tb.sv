// ===========================================================================
// fft32_sdf_tb.sv : stimulus playback and output log for fft32_sdf
// ===========================================================================

`timescale 1ns/10ps

module fft32_sdf_tb;

  logic        clk = 1'b1;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        pfb_valid;
  logic        pfb_first;
  logic [15:0] pfb_i;
  logic [15:0] pfb_q;
  logic        fft_valid;
  logic        fft_first;
  logic [2:0]  fft_port;
  logic [4:0]  fft_bin;
  logic [15:0] fft_i;
  logic [15:0] fft_q;

  fft32_sdf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pfb_valid (pfb_valid),
    .pfb_first (pfb_first),
    .pfb_i     (pfb_i),
    .pfb_q     (pfb_q),
    .fft_valid (fft_valid),
    .fft_first (fft_first),
    .fft_port  (fft_port),
    .fft_bin   (fft_bin),
    .fft_i     (fft_i),
    .fft_q     (fft_q)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Playback
  // ---------------------------------------------------------------------------

  // Each stimulus line holds one cycle: rst_n in bit 34, pfb_valid in 33,
  // pfb_first in 32, pfb_i in 31:16 and pfb_q in 15:0. Inputs change at the
  // falling edge, and the outputs seen there belong to the same cycle.
  string       stimulus_path;
  string       log_path;
  integer      stimulus;
  integer      log_file;
  integer      cycle;
  logic [34:0] word;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +stimulus=FILE +log=FILE");
    end
    stimulus = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    if (stimulus == 0 || log_file == 0) begin
      $fatal(1, "cannot open stimulus or log");
    end

    rst_n     = 1'b0;
    pfb_valid = 1'b0;
    pfb_first = 1'b0;
    pfb_i     = 16'd0;
    pfb_q     = 16'd0;
    cycle     = 1;

    while ($fscanf(stimulus, "%h\n", word) == 1) begin
      @(negedge clk);
      rst_n     = word[34];
      pfb_valid = word[33];
      pfb_first = word[32];
      pfb_i     = word[31:16];
      pfb_q     = word[15:0];
      $fwrite(log_file, "%0d %b %b %b %h %h %h %h\n",
              cycle, rst_n, fft_valid, fft_first, fft_port, fft_bin, fft_i, fft_q);
      cycle = cycle + 1;
    end

    $fclose(log_file);
    $finish;
  end

endmodule
