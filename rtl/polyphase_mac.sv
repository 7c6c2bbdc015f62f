// ===========================================================================
// polyphase_mac.sv : tap multipliers and adder tree of the filter
// ===========================================================================

module polyphase_mac #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tap_valid,
  input  logic                 tap_first,
  input  logic [24*TAPS-1:0]   tap_data,
  input  logic [16*TAPS-1:0]   coefficients,
  output logic                 pfb_valid,
  output logic                 pfb_first,
  output logic [15:0]          pfb_i,
  output logic [15:0]          pfb_q
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Each tap gives eight Booth rows. The rows of all taps and one constant
  // row are reduced together by 3:2 compressors, with the product register
  // after SPLIT levels.
  localparam int WIDTH = 28 + $clog2(TAPS);
  localparam int ROWS  = 8 * TAPS + 1;
  localparam int SPLIT = 6;

  // Each row carries its sign as an inverted top bit, which adds 2^(12+2k)
  // per row. The constant row takes all of it back, so no row is sign
  // extended.
  localparam int               ROW_OFFSETS = 4096 * ((4 ** 8 - 1) / 3);
  localparam logic [WIDTH-1:0] BIAS        = WIDTH'(-(TAPS * ROW_OFFSETS));

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int HELD   = rows_after(SPLIT);

  // ==========================================================================
  // Control
  // ==========================================================================

  // I parts run one cycle ahead of the Q parts of the same sample
  logic operand_i;
  logic operand_first;
  logic product_i;
  logic product_first;
  logic sum_i;
  logic sum_first;
  logic sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i     <= 1'b0;
      operand_first <= 1'b0;
      product_i     <= 1'b0;
      product_first <= 1'b0;
      sum_i         <= 1'b0;
      sum_first     <= 1'b0;
      sum_q         <= 1'b0;
      pfb_valid     <= 1'b0;
      pfb_first     <= 1'b0;
    end else begin
      operand_i     <= tap_valid;
      operand_first <= tap_valid && tap_first;
      product_i     <= operand_i;
      product_first <= operand_first;
      sum_i         <= product_i;
      sum_first     <= product_first;
      sum_q         <= sum_i;
      pfb_valid     <= sum_q;
      if (sum_i) begin
        pfb_first <= sum_first;
      end
    end
  end

  // ==========================================================================
  // Booth rows
  // ==========================================================================

  logic [WIDTH-1:0] row [LEVELS+1][ROWS];

  for (genvar b = 0; b < TAPS; b++) begin : multiplier
    logic signed [11:0] operand;
    logic        [16:0] recode;
    logic        [7:0]  negative;

    always_ff @(posedge clk) begin
      operand <= tap_valid ? tap_data[24*b+12 +: 12] : tap_data[24*b +: 12];
    end

    assign recode = {coefficients[16*b +: 16], 1'b0};

    // Radix-4 digit k of the coefficient selects 0, 1 or 2 times the sample.
    // A negative digit inverts its row, and the missing one goes into a free
    // bit of the next row (row 0 for the last digit).
    for (genvar k = 0; k < 8; k++) begin : digit
      logic               one;
      logic               two;
      logic signed [12:0] magnitude;
      logic        [12:0] value;
      logic        [12:0] field;

      assign one         = recode[2*k+1] ^ recode[2*k];
      assign two         = (recode[2*k+2] && !recode[2*k+1] && !recode[2*k])
                        || (!recode[2*k+2] && recode[2*k+1] && recode[2*k]);
      assign negative[k] = recode[2*k+2];
      assign magnitude   = one ? 13'(operand) : two ? {operand, 1'b0} : '0;
      assign value       = negative[k] ? ~magnitude : magnitude;
      assign field       = {!value[12], value[11:0]};

      if (k == 0) begin : low
        assign row[0][8*b] = (WIDTH'(field)) | (WIDTH'(negative[7]) << 14);
      end else begin : high
        assign row[0][8*b+k] = (WIDTH'(field) << (2*k)) | (WIDTH'(negative[k-1]) << (2*k-2));
      end
    end
  end

  assign row[0][ROWS-1] = BIAS;

  // ==========================================================================
  // Compressor tree
  // ==========================================================================

  logic [WIDTH-1:0] held [HELD];

  always_ff @(posedge clk) begin
    for (int r = 0; r < HELD; r++) begin
      held[r] <= row[SPLIT][r];
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT   = rows_after(level);
    localparam int TRIPLES = COUNT / 3;

    logic [WIDTH-1:0] source [COUNT];

    for (genvar r = 0; r < COUNT; r++) begin : take
      if (level == SPLIT) begin : registered
        assign source[r] = held[r];
      end else begin : direct
        assign source[r] = row[level][r];
      end
    end

    for (genvar t = 0; t < TRIPLES; t++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = source[3*t];
      assign b = source[3*t+1];
      assign c = source[3*t+2];

      assign row[level+1][2*t]   = a ^ b ^ c;
      assign row[level+1][2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * TRIPLES; r < COUNT; r++) begin : pass
      assign row[level+1][r-TRIPLES] = source[r];
    end

    for (genvar r = COUNT - TRIPLES; r < ROWS; r++) begin : unused
      assign row[level+1][r] = '0;
    end
  end

  // ==========================================================================
  // Final addition
  // ==========================================================================

  // Bits 16:0 of the two rows are added in this stage and the rest in the
  // next, so neither stage holds a carry chain longer than 17 bits. Bits
  // 10:0 only give their carry, since the output keeps bits 11 and up.
  localparam int LOW = 17;

  logic [WIDTH-1:0]     first_row;
  logic [WIDTH-1:0]     second_row;
  logic [LOW:0]         low_sum;
  logic [LOW-12:0]      low_bits;
  logic                 low_carry;
  logic [WIDTH-LOW-1:0] high_first;
  logic [WIDTH-LOW-1:0] high_second;

  assign first_row  = row[LEVELS][0];
  assign second_row = row[LEVELS][1];
  assign low_sum    = {1'b0, first_row[LOW-1:0]} + {1'b0, second_row[LOW-1:0]};

  always_ff @(posedge clk) begin
    low_bits    <= low_sum[LOW-1:11];
    low_carry   <= low_sum[LOW];
    high_first  <= first_row[WIDTH-1:LOW];
    high_second <= second_row[WIDTH-1:LOW];
  end

  // ==========================================================================
  // Scaling and saturation
  // ==========================================================================

  logic [WIDTH-LOW-1:0] high_sum;
  logic [WIDTH-12:0]    scaled;
  logic                 out_of_range;
  logic [15:0]          result;

  assign high_sum     = high_first + high_second + (WIDTH-LOW)'(low_carry);
  assign scaled       = {high_sum, low_bits};
  assign out_of_range = !(&scaled[WIDTH-12:15]) && (|scaled[WIDTH-12:15]);

  always_comb begin
    if (!out_of_range) begin
      result = scaled[15:0];
    end else if (scaled[WIDTH-12]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_i) begin
      pfb_i <= result;
    end
    if (sum_q) begin
      pfb_q <= result;
    end
  end

endmodule
