// ===========================================================================
// mac_tb.sv : filter multipliers and adder tree, file driven
// ===========================================================================

`timescale 1ns/1ps

module mac_tb;

  parameter int TAPS = 8;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic               clk = 1'b0;
  logic               rst_n;
  logic               tap_valid;
  logic               tap_first;
  logic [24*TAPS-1:0] tap_data;
  logic [16*TAPS-1:0] coefficients;
  logic [16*TAPS-1:0] next_coefficients;
  logic               pfb_valid;
  logic               pfb_first;
  logic [15:0]        pfb_i;
  logic [15:0]        pfb_q;

  always #5 clk = ~clk;

  polyphase_mac #(.TAPS(TAPS)) u_polyphase_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_valid    (tap_valid),
    .tap_first    (tap_first),
    .tap_data     (tap_data),
    .coefficients (coefficients),
    .pfb_valid    (pfb_valid),
    .pfb_first    (pfb_first),
    .pfb_i        (pfb_i),
    .pfb_q        (pfb_q)
  );

  // Coefficients follow the taps by one cycle, as from the coefficient ROM
  always @(posedge clk) begin
    if (tap_valid) begin
      coefficients <= next_coefficients;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One line per two-cycle slot: valid, first, taps and coefficients in hex
  reg [8*512-1:0]     stimulus_path;
  reg [8*512-1:0]     log_path;
  integer             stimulus;
  integer             log;
  integer             fields;
  integer             cycle;
  reg                 line_valid;
  reg                 line_first;
  reg [24*TAPS-1:0]   line_taps;
  reg [16*TAPS-1:0]   line_coefficients;
  reg                 running;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log file");
    end
    stimulus  = $fopen(stimulus_path, "r");
    log       = $fopen(log_path, "w");
    cycle     = 0;
    running   = 1'b1;
    rst_n     = 1'b0;
    tap_valid = 1'b0;
    tap_first = 1'b0;
    tap_data  = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (running) begin
      fields = $fscanf(stimulus, "%h %h %h %h\n", line_valid, line_first, line_taps, line_coefficients);
      if (fields != 4) begin
        running = 1'b0;
      end else begin
        tap_valid         = line_valid;
        tap_first         = line_first;
        tap_data          = line_taps;
        next_coefficients = line_coefficients;
        @(posedge clk);
        #1;
        tap_valid = 1'b0;
        tap_first = 1'b0;
        @(posedge clk);
        #1;
      end
    end
    repeat (8) @(posedge clk);
    $fclose(log);
    $finish;
  end

  // ==========================================================================
  // Output log
  // ==========================================================================

  always @(posedge clk) begin
    if (tap_valid === 1'b1) begin
      $fwrite(log, "T %0d\n", cycle);
    end
    if (pfb_valid === 1'b1) begin
      $fwrite(log, "P %0d %0d %0d %0d\n", cycle, pfb_first, $signed(pfb_i), $signed(pfb_q));
    end
    if (pfb_valid !== 1'b0 && pfb_valid !== 1'b1) begin
      $fwrite(log, "X %0d pfb_valid\n", cycle);
    end
    cycle = cycle + 1;
  end

endmodule
