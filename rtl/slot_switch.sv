// ===========================================================================
// slot_switch.sv : switch pages, map-order read, gain and format
// ===========================================================================

module slot_switch (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fft_valid,
  input  logic             fft_first,
  input  logic [2:0]       fft_port,
  input  logic [4:0]       fft_bin,
  input  logic [15:0]      fft_i,
  input  logic [15:0]      fft_q,

  input  logic [1:0]       active_map,
  input  logic [3:0][20:0] map_entry,
  output logic             map_read,
  output logic [7:0]       map_slot,
  output logic             boundary,

  output logic [25:0]      out_data,
  output logic [2:0]       out_port,
  output logic [4:0]       out_slot,
  output logic             out_frame,
  output logic             out_valid
);

  // The boundary register is high in the cycle before the map read of slot 0,
  // which falls 511 cycles after the frame's first page write.
  localparam logic [8:0]  BOUNDARY_POSITION = 9'd509;

  // Sign of each partial product row is inverted and this constant added,
  // so the rows need no sign extension.
  localparam logic [27:0] SIGN_CORRECTION   = 28'h800_8000;

  // ===========================================================================
  // Product arithmetic
  // ===========================================================================

  function automatic logic [55:0] carry_save(input logic [27:0] a,
                                             input logic [27:0] b,
                                             input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Signed sample times unsigned gain, reduced to a sum and a carry row.
  function automatic logic [55:0] product_rows(input logic [15:0] sample,
                                               input logic [11:0] gain);
    logic [12:0][27:0] rows;
    logic [8:0][27:0]  level_1;
    logic [5:0][27:0]  level_2;
    logic [3:0][27:0]  level_3;
    logic [2:0][27:0]  level_4;
    logic [1:0][27:0]  level_5;

    for (int k = 0; k < 12; k++) begin
      rows[k] = 28'({~(gain[k] & sample[15]), sample[14:0] & {15{gain[k]}}}) << k;
    end
    rows[12] = SIGN_CORRECTION;

    {level_1[0], level_1[1]} = carry_save(rows[0], rows[1], rows[2]);
    {level_1[2], level_1[3]} = carry_save(rows[3], rows[4], rows[5]);
    {level_1[4], level_1[5]} = carry_save(rows[6], rows[7], rows[8]);
    {level_1[6], level_1[7]} = carry_save(rows[9], rows[10], rows[11]);
    level_1[8] = rows[12];

    {level_2[0], level_2[1]} = carry_save(level_1[0], level_1[1], level_1[2]);
    {level_2[2], level_2[3]} = carry_save(level_1[3], level_1[4], level_1[5]);
    {level_2[4], level_2[5]} = carry_save(level_1[6], level_1[7], level_1[8]);

    {level_3[0], level_3[1]} = carry_save(level_2[0], level_2[1], level_2[2]);
    {level_3[2], level_3[3]} = carry_save(level_2[3], level_2[4], level_2[5]);

    {level_4[0], level_4[1]} = carry_save(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    {level_5[0], level_5[1]} = carry_save(level_4[0], level_4[1], level_4[2]);

    return {level_5[0], level_5[1]};
  endfunction

  function automatic logic [12:0] saturate(input logic [13:0] value);
    if (value[13] != value[12]) begin
      return {value[13], {12{~value[13]}}};
    end
    return value[12:0];
  endfunction

  // ===========================================================================
  // Page write
  // ===========================================================================

  logic        frame_start;
  logic        next_write_page;
  logic        write_page;
  logic [1:0]  write_select;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign frame_start     = fft_valid & fft_first;
  assign next_write_page = frame_start ? ~write_page : write_page;

  // write_page resets to 1 so that frame 0 goes to page 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_page   <= 1'b1;
      write_select <= 2'b00;
    end else begin
      write_page      <= next_write_page;
      write_select[0] <= fft_valid & ~next_write_page;
      write_select[1] <= fft_valid & next_write_page;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {fft_port, fft_bin};
    write_data    <= {fft_i, fft_q};
  end

  // ===========================================================================
  // Frame position and map boundary
  // ===========================================================================

  logic       started;
  logic [8:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started  <= 1'b0;
      position <= '0;
      boundary <= 1'b0;
    end else begin
      if (frame_start) begin
        started <= 1'b1;
      end
      position <= frame_start ? 9'd0 : position + 9'd1;
      boundary <= started & (position == BOUNDARY_POSITION);
    end
  end

  // ===========================================================================
  // Map read schedule
  // ===========================================================================

  logic       reading;
  logic [8:0] read_count;
  logic       read_page;
  logic       map_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_count <= '0;
      read_page  <= 1'b0;
      map_read   <= 1'b0;
      map_first  <= 1'b0;
    end else begin
      map_read  <= boundary | (reading & read_count[0]);
      map_first <= boundary;
      if (boundary) begin
        reading    <= 1'b1;
        read_count <= '0;
        read_page  <= write_page;
      end else if (reading) begin
        read_count <= read_count + 9'd1;
      end
    end
  end

  assign map_slot = read_count[8:1];

  // ===========================================================================
  // Map capture to page read
  // ===========================================================================

  logic            valid_1;
  logic            first_1;
  logic            read_page_1;
  logic [3:0]      map_select_1;
  logic            valid_2;
  logic            first_2;
  logic            read_page_2;
  logic [1:0]      page_read;
  logic [1:0][3:0] page_source;
  logic [3:0]      entry_select;

  // map read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1      <= 1'b0;
      first_1      <= 1'b0;
      read_page_1  <= 1'b0;
      map_select_1 <= '0;
    end else begin
      valid_1      <= map_read;
      first_1      <= map_first;
      read_page_1  <= read_page;
      map_select_1 <= 4'b0001 << active_map;
    end
  end

  // map capture stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2      <= 1'b0;
      first_2      <= 1'b0;
      read_page_2  <= 1'b0;
      page_read    <= '0;
      page_source  <= '0;
      entry_select <= '0;
    end else begin
      valid_2        <= valid_1;
      first_2        <= first_1;
      read_page_2    <= read_page_1;
      page_read[0]   <= valid_1 & ~read_page_1;
      page_read[1]   <= valid_1 & read_page_1;
      page_source[0] <= map_select_1 & {4{valid_1 & ~read_page_1}};
      page_source[1] <= map_select_1 & {4{valid_1 & read_page_1}};
      entry_select   <= map_select_1 & {4{valid_1}};
    end
  end

  // Page address select: the read address comes straight from the map
  // capture registers, so each page sees one AND-OR level here.
  logic [1:0][7:0] page_address;
  logic [20:0]     entry;

  assign page_address[0] = (write_address & {8{write_select[0]}})
                         | (map_entry[0][7:0] & {8{page_source[0][0]}})
                         | (map_entry[1][7:0] & {8{page_source[0][1]}})
                         | (map_entry[2][7:0] & {8{page_source[0][2]}})
                         | (map_entry[3][7:0] & {8{page_source[0][3]}});

  assign page_address[1] = (write_address & {8{write_select[1]}})
                         | (map_entry[0][7:0] & {8{page_source[1][0]}})
                         | (map_entry[1][7:0] & {8{page_source[1][1]}})
                         | (map_entry[2][7:0] & {8{page_source[1][2]}})
                         | (map_entry[3][7:0] & {8{page_source[1][3]}});

  always_comb begin
    entry = '0;
    for (int m = 0; m < 4; m++) begin
      entry = entry | (map_entry[m] & {21{entry_select[m]}});
    end
  end

  // ===========================================================================
  // Pages
  // ===========================================================================

  logic [1:0][31:0] page_read_data;

  sram_256x32 page_0 (
    .clk        (clk),
    .enable     (write_select[0] | page_read[0]),
    .write      (write_select[0]),
    .address    (page_address[0]),
    .write_data (write_data),
    .read_data  (page_read_data[0])
  );

  sram_256x32 page_1 (
    .clk        (clk),
    .enable     (write_select[1] | page_read[1]),
    .write      (write_select[1]),
    .address    (page_address[1]),
    .write_data (write_data),
    .read_data  (page_read_data[1])
  );

  // ===========================================================================
  // Gain pipeline
  // ===========================================================================

  logic             valid_3;
  logic             first_3;
  logic             read_page_3;
  logic             valid_4;
  logic             first_4;
  logic             read_page_4;
  logic             slot_enable;
  logic [11:0]      gain_3;
  logic [11:0]      gain_4;
  logic [1:0][31:0] page_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3     <= 1'b0;
      first_3     <= 1'b0;
      read_page_3 <= 1'b0;
      slot_enable <= 1'b0;
      valid_4     <= 1'b0;
      first_4     <= 1'b0;
      read_page_4 <= 1'b0;
    end else begin
      valid_3     <= valid_2;
      first_3     <= first_2;
      read_page_3 <= read_page_2;
      slot_enable <= entry[20];
      valid_4     <= valid_3;
      first_4     <= first_3;
      read_page_4 <= read_page_3;
    end
  end

  always_ff @(posedge clk) begin
    gain_3 <= entry[19:8];
    gain_4 <= gain_3 & {12{slot_enable}};
  end

  // page capture at the macro pins
  always_ff @(posedge clk) begin
    page_data <= page_read_data;
  end

  // ===========================================================================
  // Gain multiply
  // ===========================================================================

  logic        valid_5;
  logic        first_5;
  logic        valid_6;
  logic        first_6;
  logic [31:0] sample;
  logic [27:0] sum_i;
  logic [27:0] carry_i;
  logic [27:0] sum_q;
  logic [27:0] carry_q;
  logic [27:0] product_i;
  logic [27:0] product_q;
  logic [13:0] kept_i;
  logic [13:0] kept_q;

  // Guard and sticky bits feed nothing yet. They are kept so that rounding
  // can be added at the format stage without new product logic.
  (* keep *) logic guard_i;
  (* keep *) logic guard_q;
  (* keep *) logic sticky_i;
  (* keep *) logic sticky_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      first_5 <= 1'b0;
      valid_6 <= 1'b0;
      first_6 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      first_5 <= first_4;
      valid_6 <= valid_5;
      first_6 <= first_5;
    end
  end

  assign sample    = read_page_4 ? page_data[1] : page_data[0];
  assign product_i = sum_i + carry_i;
  assign product_q = sum_q + carry_q;

  // partial stage
  always_ff @(posedge clk) begin
    {sum_i, carry_i} <= product_rows(sample[31:16], gain_4);
    {sum_q, carry_q} <= product_rows(sample[15:0], gain_4);
  end

  // product stage
  always_ff @(posedge clk) begin
    kept_i   <= product_i[27:14];
    kept_q   <= product_q[27:14];
    guard_i  <= product_i[13];
    guard_q  <= product_q[13];
    sticky_i <= |product_i[12:0];
    sticky_q <= |product_q[12:0];
  end

  // ===========================================================================
  // Output format
  // ===========================================================================

  // Only truncation and saturation may sit between the product register and
  // out_data, to leave room for the rounding change.
  logic [7:0] out_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= valid_6;
      if (valid_6) begin
        out_frame <= first_6;
        out_index <= first_6 ? 8'd0 : out_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_6) begin
      out_data <= {saturate(kept_i), saturate(kept_q)};
    end
  end

  assign out_port = out_index[7:5];
  assign out_slot = out_index[4:0];

endmodule
