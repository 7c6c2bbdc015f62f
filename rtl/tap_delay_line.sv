// ===========================================================================
// tap_delay_line.sv : tap banks, read capture and start-up mask
// ===========================================================================

module tap_delay_line #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sample_valid,
  input  logic                 sample_first,
  input  logic [2:0]           sample_port,
  input  logic [4:0]           sample_branch,
  input  logic [23:0]          sample_data,
  output logic                 tap_valid,
  output logic                 tap_first,
  output logic [4:0]           tap_branch,
  output logic [TAPS-1:0]      tap_write_select,
  output logic [24*TAPS-1:0]   tap_data
);

  // ==========================================================================
  // Write bank and start-up mask
  // ==========================================================================

  // The write bank steps down by one per frame, w = (-frame) mod TAPS, so
  // bank b always holds tap (b - w) mod TAPS. A bank is unmasked once a whole
  // frame has been written to it since reset.
  logic [TAPS-1:0] write_select;
  logic [TAPS-1:0] written;
  logic            access_done;
  logic            frame_end;

  assign frame_end = access_done && sample_port == 3'd7 && sample_branch == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= TAPS'(1);
      written      <= '0;
      access_done  <= 1'b0;
      tap_valid    <= 1'b0;
      tap_first    <= 1'b0;
    end else begin
      access_done <= sample_valid;
      tap_valid   <= access_done;
      tap_first   <= access_done && sample_first;
      if (frame_end) begin
        write_select <= {write_select[0], write_select[TAPS-1:1]};
        written      <= written | write_select;
      end
    end
  end

  // ==========================================================================
  // Tap banks
  // ==========================================================================

  logic [7:0]  address;
  logic [31:0] write_word;
  logic [31:0] read_word [TAPS];

  assign address    = {sample_port, sample_branch};
  assign write_word = {8'h00, sample_data};

  sram_256x32 tap_bank_0 (
    .clk        (clk),
    .enable     (sample_valid),
    .write      (write_select[0]),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_word[0])
  );

  sram_256x32 tap_bank_1 (
    .clk        (clk),
    .enable     (sample_valid),
    .write      (write_select[1]),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_word[1])
  );

  sram_256x32 tap_bank_2 (
    .clk        (clk),
    .enable     (sample_valid),
    .write      (write_select[2]),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_word[2])
  );

  sram_256x32 tap_bank_3 (
    .clk        (clk),
    .enable     (sample_valid),
    .write      (write_select[3]),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_word[3])
  );

  sram_256x32 tap_bank_4 (
    .clk        (clk),
    .enable     (sample_valid),
    .write      (write_select[4]),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_word[4])
  );

  sram_256x32 tap_bank_5 (
    .clk        (clk),
    .enable     (sample_valid),
    .write      (write_select[5]),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_word[5])
  );

  // Banks 6 to 9 exist only for larger TAPS. A generate block cannot be
  // avoided here, so each gets a fixed label and keeps its instance name.
  if (TAPS > 6) begin : optional_bank_6
    sram_256x32 tap_bank_6 (
      .clk        (clk),
      .enable     (sample_valid),
      .write      (write_select[6]),
      .address    (address),
      .write_data (write_word),
      .read_data  (read_word[6])
    );
  end

  if (TAPS > 7) begin : optional_bank_7
    sram_256x32 tap_bank_7 (
      .clk        (clk),
      .enable     (sample_valid),
      .write      (write_select[7]),
      .address    (address),
      .write_data (write_word),
      .read_data  (read_word[7])
    );
  end

  if (TAPS > 8) begin : optional_bank_8
    sram_256x32 tap_bank_8 (
      .clk        (clk),
      .enable     (sample_valid),
      .write      (write_select[8]),
      .address    (address),
      .write_data (write_word),
      .read_data  (read_word[8])
    );
  end

  if (TAPS > 9) begin : optional_bank_9
    sram_256x32 tap_bank_9 (
      .clk        (clk),
      .enable     (sample_valid),
      .write      (write_select[9]),
      .address    (address),
      .write_data (write_word),
      .read_data  (read_word[9])
    );
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // The sample register still holds the accessed sample at the capture edge,
  // so tap 0 and the bank state are taken from it together with the banks.
  logic            control_clk;
  logic [23:0]     new_sample;
  logic [TAPS-1:0] keep;

  clock_gate control_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    new_sample       <= sample_data;
    tap_branch       <= sample_branch;
    tap_write_select <= write_select;
    keep             <= written;
  end

  for (genvar b = 0; b < TAPS; b++) begin : bank
    logic        capture_clk;
    logic [23:0] capture;

    clock_gate capture_gate (
      .clk         (clk),
      .enable      (access_done),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    // Macro pins straight into the capture register
    always_ff @(posedge capture_clk) begin
      capture <= read_word[b][23:0];
    end

    // The written bank's read data is stale, so tap 0 replaces it
    always_comb begin
      if (tap_write_select[b]) begin
        tap_data[24*b +: 24] = new_sample;
      end else if (keep[b]) begin
        tap_data[24*b +: 24] = capture;
      end else begin
        tap_data[24*b +: 24] = '0;
      end
    end
  end

endmodule
