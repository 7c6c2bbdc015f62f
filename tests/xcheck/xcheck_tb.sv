// ===========================================================================
// xcheck_tb.sv : unknown control outputs after reset, four-state
// ===========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real         CLK_PERIOD = 7.1428;
  localparam real         REG_PERIOD = 40.0;
  localparam real         REG_OFFSET = 3.1;
  localparam int          ACK_LIMIT  = 200;
  localparam int          ACCESSES   = 13;
  localparam int          LANE_START = 40;
  localparam logic [31:0] ID_VALUE   = 32'h4843_4246;

  // lane l delivers at cycle 16k + PHASES[4l+3:4l], lane 0 at phase 0
  localparam logic [31:0] PHASES = 32'h52F_C963;

  // ===========================================================================
  // Device
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [191:0] ddc_data;
  logic [7:0]   ddc_valid;
  logic [25:0]  out_data;
  logic [2:0]   out_port;
  logic [4:0]   out_slot;
  logic         out_frame;
  logic         out_valid;
  logic [209:0] dl_in;
  logic [209:0] dl_out;
  logic         hop_strobe;
  logic         reg_req;
  logic         reg_wr;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hymettus_cbf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ddc_data   (ddc_data),
    .ddc_valid  (ddc_valid),
    .out_data   (out_data),
    .out_port   (out_port),
    .out_slot   (out_slot),
    .out_frame  (out_frame),
    .out_valid  (out_valid),
    .dl_in      (dl_in),
    .dl_out     (dl_out),
    .hop_strobe (hop_strobe),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Clocks and reset
  // ===========================================================================

  int cycles;
  int cycle;
  logic checking;
  logic released;
  logic lanes_on;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Every input is known from time zero. Both resets are asserted together
  // and each is held for its minimum length only. Outputs are checked from
  // the assertion on, since a reset that clears them asynchronously must
  // leave them known in reset too.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end
    rst_n      = 1'b1;
    reg_rst_n  = 1'b1;
    ddc_data   = '0;
    ddc_valid  = '0;
    dl_in      = '0;
    hop_strobe = 1'b0;
    reg_req    = 1'b0;
    reg_wr     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    checking   = 1'b0;
    released   = 1'b0;
    lanes_on   = 1'b0;
    #2.0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    checking  = 1'b1;
    fork
      #(4 * CLK_PERIOD) rst_n = 1'b1;
      #(4 * REG_PERIOD) reg_rst_n = 1'b1;
    join
    released = 1'b1;
  end

  // ===========================================================================
  // Lane, downlink and hop traffic
  // ===========================================================================

  logic [31:0] random_state;
  logic        hop_request;
  int          phase;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    random_state = 32'h1234_5678;
    hop_request  = 1'b0;
    cycle        = 0;
  end

  // Inputs change on the falling edge, clear of the sampling edge, so that
  // the netlist run has no race between the bench and the port flops.
  always @(negedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
    end
    if (cycle == LANE_START) begin
      lanes_on = 1'b1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      phase = PHASES[4*lane +: 4];
      random_state = next_random(random_state);
      ddc_data[24*lane +: 24] = random_state[23:0];
      ddc_valid[lane] = lanes_on && cycle - LANE_START >= phase && (cycle - LANE_START - phase) % 16 == 0;
    end
    for (int word = 0; word < 7; word++) begin
      random_state = next_random(random_state);
      dl_in[30*word +: 30] = random_state[29:0];
    end
    hop_strobe  = hop_request;
    hop_request = 1'b0;
  end

  // ===========================================================================
  // Unknown control outputs
  // ===========================================================================

  int unknown_count;
  int valid_count;
  int frame_count;
  int unknown_cycles [4];
  int first_unknown [4];
  int last_unknown [4];
  string output_name [4];

  initial begin
    unknown_count  = 0;
    valid_count    = 0;
    frame_count    = 0;
    output_name[0] = "out_valid";
    output_name[1] = "out_frame";
    output_name[2] = "reg_ack";
    output_name[3] = "scan_out";
    for (int index = 0; index < 4; index++) begin
      unknown_cycles[index] = 0;
    end
  end

  task automatic note_unknown(input int index, input logic [15:0] value);
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = cycle;
      $display("XCHECK FAIL %s is %b at %0.3f ns, clk cycle %0d of the run", output_name[index], value,
               $realtime, cycle);
    end
    unknown_cycles[index] = unknown_cycles[index] + 1;
    last_unknown[index]   = cycle;
    unknown_count         = unknown_count + 1;
  endtask

  // The falling edge of clk comes between every pair of rising edges of
  // either clock, so every output value is seen settled at least once.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) note_unknown(0, {15'd0, out_valid});
      if ($isunknown(out_frame)) note_unknown(1, {15'd0, out_frame});
      if ($isunknown(reg_ack))   note_unknown(2, {15'd0, reg_ack});
      if ($isunknown(scan_out))  note_unknown(3, scan_out);
      if (out_valid === 1'b1) valid_count = valid_count + 1;
      if (out_valid === 1'b1 && out_frame === 1'b1) frame_count = frame_count + 1;
    end
  end

  // ===========================================================================
  // Register accesses
  // ===========================================================================

  int access_count;
  int error_count;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK FAIL no reg_ack for address %h within %0d reg_clk cycles", address, ACK_LIMIT);
      error_count = error_count + 1;
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;
    waited    = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited = waited + 1;
    end
    access_count = access_count + 1;
  endtask

  // Map 1 routes eight sources at unity gain, and a hop makes it active, so
  // that routed data as well as zeros leave the block.
  initial begin
    logic [31:0] read_data;
    access_count = 0;
    error_count  = 0;
    wait (released === 1'b1);
    repeat (4) @(negedge reg_clk);

    access(1'b0, 16'h0000, 32'd0, read_data);
    if (read_data !== ID_VALUE) begin
      $display("XCHECK FAIL ID reads %h, expected %h", read_data, ID_VALUE);
      error_count = error_count + 1;
    end
    access(1'b0, 16'h000C, 32'd0, read_data);
    access(1'b1, 16'h0008, 32'd1, read_data);
    for (int slot = 0; slot < 8; slot++) begin
      access(1'b1, 16'h1400 + 16'(4 * slot), {11'd0, 1'b1, 12'h800, 8'(9 * slot)}, read_data);
    end
    access(1'b0, 16'h1404, 32'd0, read_data);
    if (read_data !== 32'h0018_0009) begin
      $display("XCHECK FAIL map 1 slot 1 reads %h, expected 00180009", read_data);
      error_count = error_count + 1;
    end
    @(negedge clk);
    hop_request = 1'b1;
    repeat (40) @(negedge reg_clk);
    access(1'b0, 16'h000C, 32'd0, read_data);
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  initial begin
    wait (checking === 1'b1);
    wait (cycle >= cycles);
    $display("xcheck: %0d clk cycles from reset, %0d valid outputs, %0d frames, %0d register accesses",
             cycle, valid_count, frame_count, access_count);
    for (int index = 0; index < 4; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("XCHECK FAIL %s unknown in %0d cycles, first %0d, last %0d", output_name[index],
                 unknown_cycles[index], first_unknown[index], last_unknown[index]);
      end
    end
    if (valid_count == 0 || frame_count == 0) begin
      $display("XCHECK FAIL no routed output was seen, so the run checked no traffic");
      error_count = error_count + 1;
    end
    if (access_count < ACCESSES) begin
      $display("XCHECK FAIL only %0d of %0d register accesses were made", access_count, ACCESSES);
      error_count = error_count + 1;
    end
    if (unknown_count == 0 && error_count == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $fatal(1, "XCHECK FAIL %0d unknown samples, %0d other errors", unknown_count, error_count);
  end

endmodule
