// ===========================================================================
// tb_register_port.sv : register handshake under resets of each domain
// ===========================================================================

`timescale 1ns / 1ps

module tb_register_port;

  localparam real REG_CLK_HALF = 20.0;
  localparam real REG_RESET    = 4 * 2 * REG_CLK_HALF;
  localparam int  MAX_WAIT     = 4000;

  // +clk_half= slows clk below reg_clk to show that the handshake does not
  // depend on the ratio of the two clocks
  real CLK_HALF  = 3.5714;
  real CLK_RESET = 4 * 2 * 3.5714;

  initial begin
    if ($value$plusargs("clk_half=%f", CLK_HALF)) CLK_RESET = 4 * 2 * CLK_HALF;
  end

  // ===========================================================================
  // Clocks, resets and units
  // ===========================================================================

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n_pin = 1'b1;
  logic reg_rst_n_pin = 1'b1;
  logic rst_n;
  logic reg_rst_n;

  always #CLK_HALF clk = ~clk;

  initial begin
    #13.3;
    forever #REG_CLK_HALF reg_clk = ~reg_clk;
  end

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  logic             reg_req = 1'b0;
  logic             reg_wr = 1'b0;
  logic [15:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             fft_valid = 1'b0;
  logic             fft_first = 1'b0;
  logic [15:0]      fft_i = '0;
  logic [15:0]      fft_q = '0;
  logic [2:0]       fft_port = '0;
  logic [4:0]       fft_bin = '0;

  logic             access_start;
  logic             access_write;
  logic [15:0]      access_address;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             clear_busy;
  logic             write_drop;
  logic [1:0]       active_map;
  logic             hop_pending;
  logic             hop_enable;
  logic [1:0]       next_map;
  logic             boundary;
  logic             map_read;
  logic [7:0]       map_slot;
  logic [3:0][20:0] map_entry;
  logic             map_start;
  logic             map_write;
  logic [1:0]       map_index;
  logic [7:0]       map_slot_access;
  logic [20:0]      map_data;
  logic             map_done;
  logic [20:0]      map_rdata;
  logic [25:0]      out_data;
  logic [2:0]       out_port;
  logic [4:0]       out_slot;
  logic             out_frame;
  logic             out_valid;

  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_busy     (clear_busy),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  control_registers u_control_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .underflow_set  (8'd0),
    .overflow_set   (8'd0),
    .write_drop     (write_drop),
    .clear_busy     (clear_busy),
    .active_map     (active_map),
    .hop_pending    (hop_pending),
    .hop_enable     (hop_enable),
    .next_map       (next_map),
    .map_start      (map_start),
    .map_write      (map_write),
    .map_index      (map_index),
    .map_slot       (map_slot_access),
    .map_data       (map_data),
    .map_done       (map_done),
    .map_rdata      (map_rdata)
  );

  map_store u_map_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .switch_read  (map_read),
    .switch_slot  (map_slot),
    .active_map   (active_map),
    .access_start (map_start),
    .access_write (map_write),
    .access_map   (map_index),
    .access_slot  (map_slot_access),
    .access_data  (map_data),
    .access_done  (map_done),
    .access_rdata (map_rdata),
    .write_drop   (write_drop),
    .clear_busy   (clear_busy),
    .map_entry    (map_entry)
  );

  hop_control u_hop_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .hop_strobe  (1'b0),
    .hop_enable  (hop_enable),
    .next_map    (next_map),
    .boundary    (boundary),
    .active_map  (active_map),
    .hop_pending (hop_pending)
  );

  slot_switch u_slot_switch (
    .clk        (clk),
    .rst_n      (rst_n),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_port   (fft_port),
    .fft_bin    (fft_bin),
    .fft_i      (fft_i),
    .fft_q      (fft_q),
    .active_map (active_map),
    .map_entry  (map_entry),
    .map_read   (map_read),
    .map_slot   (map_slot),
    .boundary   (boundary),
    .out_data   (out_data),
    .out_port   (out_port),
    .out_slot   (out_slot),
    .out_frame  (out_frame),
    .out_valid  (out_valid)
  );

  // The stream runs on through every reset, so map reads by the register
  // port meet the switch's reads.
  int stream_phase = 0;

  always @(negedge clk) begin
    stream_phase = (stream_phase + 1) % 512;
    fft_valid    = (stream_phase % 2 == 0);
    fft_first    = (stream_phase == 0);
    fft_port     = stream_phase[3:1];
    fft_bin      = stream_phase[8:4];
    fft_i        = $urandom;
    fft_q        = $urandom;
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int  errors = 0;
  int  stale_acks = 0;
  int  stale_in_reset = 0;
  int  reg_clk_count = 0;
  real rst_n_fall_time = -1.0;
  bit  acknowledge_at_reset = 0;
  bit  stale_this_trial = 0;
  int  accesses_performed = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0t: %s", $time, text);
    if (errors >= 100) begin
      $display("RESULT FAIL tb_register_port errors %0d, stopped", errors);
      $finish;
    end
  endtask

  always @(posedge reg_clk) reg_clk_count++;

  always @(negedge rst_n_pin) begin
    rst_n_fall_time      = $realtime;
    acknowledge_at_reset = u_register_port.acknowledge_level;
  end

  always @(posedge clk) begin
    if (rst_n && access_start === 1'b1) accesses_performed++;
  end

  // reg_ack may only rise with both domains out of reset. The exception is
  // the acknowledge of an access performed before rst_n fell, which can still
  // be on its way through the acknowledge synchronizer.
  always @(posedge reg_ack) begin
    bit late;
    late = acknowledge_at_reset && rst_n_fall_time >= 0.0 && $realtime - rst_n_fall_time < 4 * 2 * REG_CLK_HALF;
    if (late) begin
      stale_acks++;
      stale_this_trial = 1;
      if (!rst_n_pin || !rst_n) stale_in_reset++;
    end
    if (!reg_rst_n_pin || !reg_rst_n) begin
      fail("reg_ack rose during the reg_clk reset");
    end
    if ((!rst_n_pin || !rst_n) && !late) begin
      fail("reg_ack rose during the clk reset");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n_pin === 1'b1 && $time > 1000 && reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
  end

  // ===========================================================================
  // Host
  // ===========================================================================

  int last_latency;

  // Four-phase transfer. The request is held through any reset until the
  // acknowledge comes.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit acknowledged);
    int start;
    int waited;
    acknowledged = 0;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0 && waited < MAX_WAIT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    start     = reg_clk_count;
    waited    = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b1 && waited < MAX_WAIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      acknowledged = 1;
      last_latency = reg_clk_count - start;
      rdata = reg_rdata;
      if (!write && (^rdata) === 1'bx) fail("reg_rdata unknown with reg_ack");
    end else begin
      fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
    end
    reg_req   = 1'b0;
    reg_wr    = $urandom;
    reg_addr  = $urandom;
    reg_wdata = $urandom;
    waited    = 0;
    while (reg_ack !== 1'b0 && waited < MAX_WAIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail("reg_ack stuck high");
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    bit acknowledged;
    transfer(0, address, 32'h0, data, acknowledged);
    if (acknowledged && data !== value) fail($sformatf("%s read %h, expected %h", name, data, value));
  endtask

  task automatic write_value(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit acknowledged;
    transfer(1, address, value, data, acknowledged);
  endtask

  function automatic logic [15:0] map_address(input int map, input int slot);
    return 16'h1000 + 16'(map * 'h400 + slot * 4);
  endfunction

  task automatic pulse_rst_n(input real length);
    rst_n_pin = 1'b0;
    #(length);
    rst_n_pin = 1'b1;
  endtask

  task automatic pulse_reg_rst_n(input real length);
    reg_rst_n_pin = 1'b0;
    #(length);
    reg_rst_n_pin = 1'b1;
  endtask

  task automatic settle();
    #(300 * CLK_HALF);
    while (clear_busy !== 1'b0) #(100.0);
  endtask

  // ===========================================================================
  // Reset sweep over the phases of a transfer
  // ===========================================================================

  localparam int KIND_CLK  = 0;
  localparam int KIND_REG  = 1;
  localparam int KIND_BOTH = 2;
  localparam int KIND_CLK_AFTER_ACK = 3;
  localparam int STEPS     = 90;

  int outcome_new [4];
  int outcome_reset [4];
  int double_access [4];
  int late_acks [4];

  task automatic reset_trial(input int kind, input int step, input int target);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] final_value;
    bit          acknowledged;
    bit          reset_before_ack;
    int          performed_before;

    // Start from a known value that differs from the new one.
    address = (target == 0) ? 16'h0008 : map_address(2 + step % 2, step);
    value   = (target == 0) ? 32'(1 + step % 3) : {11'd0, 21'($urandom) | 21'h1};
    write_value(address, 32'h0);

    stale_this_trial = 0;
    performed_before = accesses_performed;
    reset_before_ack = 0;
    fork
      transfer(1, address, value, data, acknowledged);
      begin
        wait (reg_req === 1'b1);
        if (kind == KIND_CLK_AFTER_ACK) begin
          wait (u_register_port.acknowledge_level === 1'b1);
          #(step * 1.0 + ($urandom % 1000) * 0.001);
        end else begin
          #(step * 2 * CLK_HALF + ($urandom % 1000) * 0.001 * 2 * CLK_HALF);
        end
        reset_before_ack = (reg_ack !== 1'b1) && reg_req;
        if (kind == KIND_CLK || kind == KIND_CLK_AFTER_ACK) pulse_rst_n(CLK_RESET);
        if (kind == KIND_REG) pulse_reg_rst_n(REG_RESET);
        if (kind == KIND_BOTH) begin
          fork
            pulse_rst_n(CLK_RESET);
            pulse_reg_rst_n(REG_RESET);
          join
        end
      end
    join
    settle();
    if (!acknowledged) fail($sformatf("kind %0d step %0d: held request never acknowledged", kind, step));

    transfer(0, address, 32'h0, final_value, acknowledged);
    if (accesses_performed - performed_before > 2) double_access[kind]++;
    if (stale_this_trial) late_acks[kind]++;
    if (final_value === value) begin
      outcome_new[kind]++;
    end else if (final_value === 32'h0) begin
      outcome_reset[kind]++;
    end

    // expected outcome
    if (kind == KIND_REG) begin
      if (final_value !== value) fail($sformatf("reg reset step %0d: value %h, expected %h", step, final_value, value));
    end else if (reset_before_ack && !stale_this_trial) begin
      if (final_value !== value) fail($sformatf("kind %0d step %0d: request held through reset lost, value %h", kind, step, final_value));
    end else if (final_value !== value && final_value !== 32'h0) begin
      fail($sformatf("kind %0d step %0d: value %h is neither new nor reset", kind, step, final_value));
    end
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    logic [31:0] data;
    bit acknowledged;
    int latency;

    if ($test$plusargs("dump")) begin
      $dumpfile("tb_register_port.vcd");
      $dumpvars(0, tb_register_port);
    end

    #(1.0);
    fork
      pulse_rst_n(CLK_RESET);
      pulse_reg_rst_n(REG_RESET);
    join

    // first access after both resets waits for the clear
    transfer(0, 16'h000C, 32'h0, data, acknowledged);
    $display("INFO first read after reset acknowledged after %0d reg_clk cycles, STATUS %h", last_latency, data);
    if (data !== 32'h0) fail("STATUS after reset");

    // plain accesses
    read_check(16'h0000, 32'h4843_4246, "ID");
    latency = last_latency;
    write_value(16'h0008, 32'h3);
    read_check(16'h0008, 32'h3, "NEXT_MAP");
    write_value(map_address(1, 9), 32'hFFFF_FFFF);
    read_check(map_address(1, 9), 32'h1F_FFFF, "map entry");
    $display("INFO register read %0d reg_clk cycles, map read %0d reg_clk cycles", latency, last_latency);
    write_value(map_address(0, 9), 32'h1234);
    read_check(16'h000C, 32'h1_0000, "WRITE_DROP after write to active map");
    write_value(16'h000C, 32'h1_0000);

    // idle resets
    pulse_reg_rst_n(REG_RESET);
    settle();
    read_check(16'h0008, 32'h3, "NEXT_MAP after reg_clk reset");
    read_check(map_address(1, 9), 32'h1F_FFFF, "map entry after reg_clk reset");
    pulse_rst_n(CLK_RESET);
    settle();
    read_check(16'h0008, 32'h0, "NEXT_MAP after clk reset");
    read_check(16'h0004, 32'h1, "CONTROL after clk reset");
    read_check(map_address(1, 9), 32'h0, "map entry after clk reset");

    // access in the first reg_clk cycle after each reset ends
    pulse_rst_n(CLK_RESET);
    @(negedge reg_clk);
    write_value(16'h0008, 32'h2);
    read_check(16'h0008, 32'h2, "write right after clk reset");
    pulse_reg_rst_n(REG_RESET);
    write_value(16'h0008, 32'h1);
    read_check(16'h0008, 32'h1, "write right after reg_clk reset");
    fork
      pulse_rst_n(CLK_RESET);
      pulse_reg_rst_n(REG_RESET);
    join
    write_value(map_address(3, 200), 32'h15_5555);
    read_check(map_address(3, 200), 32'h15_5555, "write right after both resets");

    // request held through long resets
    fork
      transfer(1, 16'h0008, 32'h3, data, acknowledged);
      begin
        #(30.0);
        pulse_rst_n(100 * 2 * CLK_HALF);
      end
    join
    if (!acknowledged) fail("request held through a long clk reset");
    read_check(16'h0008, 32'h3, "write held through a long clk reset");
    fork
      transfer(1, 16'h0008, 32'h2, data, acknowledged);
      begin
        #(45.0);
        pulse_reg_rst_n(20 * 2 * REG_CLK_HALF);
      end
    join
    if (!acknowledged) fail("request held through a long reg_clk reset");
    read_check(16'h0008, 32'h2, "write held through a long reg_clk reset");

    // each reset in each clk cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < STEPS; step++) begin
        reset_trial(kind, step, step % 2);
      end
    end
    // rst_n in each ns after the clk side raises its acknowledge
    for (int step = 0; step < 60; step++) begin
      reset_trial(KIND_CLK_AFTER_ACK, step, step % 2);
    end

    $display("INFO reset sweep, %0d steps of one clk cycle from the request, 60 steps of 1 ns from the clk-side acknowledge:", STEPS);
    $display("INFO   reset      new value  reset value  late acks  performed twice");
    $display("INFO   rst_n      %9d  %11d  %9d  %15d", outcome_new[0], outcome_reset[0], late_acks[0], double_access[0]);
    $display("INFO   reg_rst_n  %9d  %11d  %9d  %15d", outcome_new[1], outcome_reset[1], late_acks[1], double_access[1]);
    $display("INFO   both       %9d  %11d  %9d  %15d", outcome_new[2], outcome_reset[2], late_acks[2], double_access[2]);
    $display("INFO   rst_n/ack  %9d  %11d  %9d  %15d", outcome_new[3], outcome_reset[3], late_acks[3], double_access[3]);
    $display("INFO acknowledges of an access performed before rst_n fell: %0d, %0d of them rising while clk was in reset",
             stale_acks, stale_in_reset);

    if (errors == 0) $display("RESULT PASS tb_register_port");
    else $display("RESULT FAIL tb_register_port errors %0d", errors);
    $finish;
  end

endmodule
