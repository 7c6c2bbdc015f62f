// ===========================================================================
// frontend_tb.sv : lane ports to filter output, file driven
// ===========================================================================

`timescale 1ns/1ps

module frontend_tb;

  parameter int TAPS = 8;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic [191:0] ddc_data;
  logic [7:0]   ddc_valid;
  logic [7:0]   underflow_set;
  logic [7:0]   overflow_set;
  logic         pfb_valid;
  logic         pfb_first;
  logic [15:0]  pfb_i;
  logic [15:0]  pfb_q;

  logic               sample_valid;
  logic               sample_first;
  logic [2:0]         sample_port;
  logic [4:0]         sample_branch;
  logic [23:0]        sample_data;
  logic               tap_valid;
  logic               tap_first;
  logic [4:0]         tap_branch;
  logic [TAPS-1:0]    tap_write_select;
  logic [24*TAPS-1:0] tap_data;
  logic [16*TAPS-1:0] coefficients;

  always #5 clk = ~clk;

  input_sequencer u_input_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ddc_data      (ddc_data),
    .ddc_valid     (ddc_valid),
    .underflow_set (underflow_set),
    .overflow_set  (overflow_set),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_port   (sample_port),
    .sample_branch (sample_branch),
    .sample_data   (sample_data)
  );

  tap_delay_line #(.TAPS(TAPS)) u_tap_delay_line (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_port      (sample_port),
    .sample_branch    (sample_branch),
    .sample_data      (sample_data),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_branch       (tap_branch),
    .tap_write_select (tap_write_select),
    .tap_data         (tap_data)
  );

  coefficient_rom #(.TAPS(TAPS)) u_coefficient_rom (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .load         (tap_valid),
    .branch       (tap_branch),
    .write_select (tap_write_select),
    .coefficients (coefficients)
  );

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

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Line n of the stimulus file (rst_n, ddc_valid, ddc_data in hex) is
  // applied after edge n-1 and sampled at edge n.
  reg [8*512-1:0] stimulus_path;
  reg [8*512-1:0] log_path;
  integer         stimulus;
  integer         log;
  integer         fields;
  integer         cycle;
  reg             line_reset;
  reg   [7:0]     line_valid;
  reg   [191:0]   line_data;
  reg             running;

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
    ddc_valid = '0;
    ddc_data  = '0;
    while (running) begin
      fields = $fscanf(stimulus, "%h %h %h\n", line_reset, line_valid, line_data);
      if (fields != 3) begin
        running = 1'b0;
      end else begin
        rst_n     = line_reset;
        ddc_valid = line_valid;
        ddc_data  = line_data;
        @(posedge clk);
        #1;
      end
    end
    $fclose(log);
    $finish;
  end

  // ==========================================================================
  // Output log
  // ==========================================================================

  // Values sampled at edge n are logged as cycle n
  always @(posedge clk) begin
    if (running) begin
      if (pfb_valid === 1'b1) begin
        $fwrite(log, "P %0d %0d %0d %0d\n", cycle, pfb_first, $signed(pfb_i), $signed(pfb_q));
      end
      if (pfb_valid !== 1'b0 && pfb_valid !== 1'b1) begin
        $fwrite(log, "X %0d pfb_valid\n", cycle);
      end
      if (underflow_set !== 8'h00) begin
        $fwrite(log, "U %0d %h\n", cycle, underflow_set);
      end
      if (overflow_set !== 8'h00) begin
        $fwrite(log, "O %0d %h\n", cycle, overflow_set);
      end
      cycle = cycle + 1;
    end
  end

endmodule
