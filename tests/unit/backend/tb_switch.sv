// ===========================================================================
// tb_switch.sv : switch, map store, hop and register unit bench
// ===========================================================================

`timescale 1ns / 1ps

module tb_switch;

  localparam int HOP_LEAD        = 10;
  localparam int BOUNDARY_DELAY  = 512;
  localparam int OUTPUT_DELAY    = 7;
  localparam int FRAME_RING      = 4;

  // ===========================================================================
  // Clock, reset and units
  // ===========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5714 clk = ~clk;

  logic             fft_valid = 1'b0;
  logic             fft_first = 1'b0;
  logic [2:0]       fft_port = '0;
  logic [4:0]       fft_bin = '0;
  logic [15:0]      fft_i = '0;
  logic [15:0]      fft_q = '0;
  logic             hop_strobe = 1'b0;
  logic [7:0]       underflow_set = '0;
  logic [7:0]       overflow_set = '0;
  logic             access_start = 1'b0;
  logic             access_write = 1'b0;
  logic [15:0]      access_address = '0;
  logic [31:0]      access_wdata = '0;

  logic             access_done;
  logic [31:0]      access_rdata;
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
  logic             write_drop;
  logic             clear_busy;
  logic [25:0]      out_data;
  logic [2:0]       out_port;
  logic [4:0]       out_slot;
  logic             out_frame;
  logic             out_valid;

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
    .hop_strobe  (hop_strobe),
    .hop_enable  (hop_enable),
    .next_map    (next_map),
    .boundary    (boundary),
    .active_map  (active_map),
    .hop_pending (hop_pending)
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
    .underflow_set  (underflow_set),
    .overflow_set   (overflow_set),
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

  logic [209:0] dl_in = '0;
  logic [209:0] dl_out;

  downlink_pipe u_downlink_pipe (
    .clk    (clk),
    .dl_in  (dl_in),
    .dl_out (dl_out)
  );

  // ===========================================================================
  // Cycle count and error log
  // ===========================================================================

  // Inputs are driven and outputs sampled at the falling edge. Cycle n is the
  // interval that ends with rising edge n.
  int edges = 0;
  int cycle;
  int errors = 0;
  int checked_slots = 0;

  always @(posedge clk) edges <= edges + 1;
  assign cycle = edges + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 2000) begin
      $display("RESULT FAIL tb_switch errors %0d, stopped", errors);
      $finish;
    end
  endtask

  // ===========================================================================
  // Reference arithmetic
  // ===========================================================================

  function automatic logic [12:0] scaled(input logic [15:0] x, input logic [11:0] gain);
    int product;
    product = $signed(x) * $signed({1'b0, gain});
    product = product >>> 14;
    if (product > 4095) product = 4095;
    if (product < -4096) product = -4096;
    return product[12:0];
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ===========================================================================
  // Sample stream
  // ===========================================================================

  logic [31:0] frame_data [FRAME_RING][256];
  bit          stream_on = 0;
  int          stream_start = 0;

  always @(negedge clk) begin
    int phase;
    int j;
    int frame;
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_i     = $urandom;
    fft_q     = $urandom;
    fft_port  = $urandom;
    fft_bin   = $urandom;
    phase = cycle - stream_start;
    if (stream_on && phase >= 0 && phase % 2 == 0) begin
      j     = (phase / 2) % 256;
      frame = phase / 512;
      if (j == 0) begin
        for (int a = 0; a < 256; a++) begin
          frame_data[frame % FRAME_RING][a] = random_sample();
        end
      end
      fft_valid = 1'b1;
      fft_first = (j == 0);
      fft_port  = j % 8;
      fft_bin   = bitrev5(5'(j / 8));
      {fft_i, fft_q} = frame_data[frame % FRAME_RING][{fft_port, fft_bin}];
    end
  end

  function automatic logic [31:0] random_sample();
    int pick;
    pick = $urandom % 16;
    if (pick == 0) return {16'h8000, 16'h7FFF};
    if (pick == 1) return {16'h7FFF, 16'h8000};
    return $urandom;
  endfunction

  // ===========================================================================
  // Downlink bus, checked in every cycle and through resets
  // ===========================================================================

  logic [209:0] dl_history [3];
  int           dl_checked = 0;

  always @(negedge clk) begin
    if (edges >= 3) begin
      if (dl_out !== dl_history[1]) fail($sformatf("dl_out differs from dl_in of two cycles before"));
      dl_checked++;
    end
    dl_history[1] = dl_history[0];
    for (int w = 0; w < 7; w++) dl_in[w * 30 +: 30] = $urandom;
    dl_history[0] = dl_in;
  end

  // ===========================================================================
  // Map and hop model
  // ===========================================================================

  logic [20:0] map_model [4][256];
  logic [20:0] frame_map [FRAME_RING][256];
  int          model_active = 0;
  int          model_next_map = 0;
  bit          model_hop_enable = 1;
  int          strobe_cycle [64];
  bit          strobe_live [64];
  int          strobe_count = 0;

  // posted by the access task, taken by the model one cycle later
  bit          post_valid = 0;
  int          post_cycle = 0;
  bit          post_write = 0;
  logic [15:0] post_address = '0;
  logic [31:0] post_wdata = '0;
  bit          map_post_valid = 0;
  int          map_post_cycle = 0;
  int          map_post_map = 0;
  int          map_post_slot = 0;
  logic [20:0] map_post_data = '0;
  int          drop_expected_cycle = -1;
  int          drops_expected = 0;
  int          drops_seen = 0;

  function automatic bit is_boundary(input int n);
    int offset;
    offset = n - (stream_start + BOUNDARY_DELAY);
    return stream_on && offset >= 0 && offset % 512 == 0;
  endfunction

  function automatic bit model_pending(input int n);
    for (int k = 0; k < strobe_count; k++) begin
      if (strobe_live[k] && strobe_cycle[k] <= n - 2) return 1;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    int n;
    n = cycle;

    // boundary
    if (is_boundary(n)) begin
      bit take;
      take = 0;
      for (int k = 0; k < strobe_count; k++) begin
        if (strobe_live[k] && strobe_cycle[k] <= n - 3) begin
          take = 1;
          strobe_live[k] = 0;
        end
      end
      if (take) begin
        model_active      = model_next_map;
      end
      for (int s = 0; s < 256; s++) begin
        frame_map[((n - stream_start - BOUNDARY_DELAY) / 512) % FRAME_RING][s] = map_model[model_active][s];
      end
    end

    // register writes performed at the edge that ends the previous cycle
    if (post_valid && post_cycle == n - 1) begin
      post_valid = 0;
      if (post_write && post_address == 16'h0004) model_hop_enable = post_wdata[0];
      if (post_write && post_address == 16'h0008) model_next_map = post_wdata[1:0];
    end

    // map writes performed at the edge that ends this cycle
    if (map_post_valid && map_post_cycle == n) begin
      map_post_valid = 0;
      if (map_post_map == model_active) begin
        drop_expected_cycle = n + 1;
        drops_expected++;
      end else begin
        map_model[map_post_map][map_post_slot] = map_post_data;
      end
    end

    if (!rst_n) begin
    end else begin
      check_model(n);
    end
  end

  task automatic check_model(input int n);
    // write drop pulse
    if (write_drop !== (n == drop_expected_cycle)) begin
      fail($sformatf("write_drop %b, expected %b", write_drop, n == drop_expected_cycle));
    end
    if (write_drop === 1'b1) drops_seen++;

    // active map and pending flag
    if (active_map !== 2'(model_active)) begin
      fail($sformatf("active_map %0d, model %0d", active_map, model_active));
    end
    if (hop_pending !== model_pending(n)) begin
      fail($sformatf("hop_pending %b, model %b", hop_pending, model_pending(n)));
    end
  endtask

  // ===========================================================================
  // Output check
  // ===========================================================================

  logic [25:0] last_data;
  logic [7:0]  last_index;
  logic        last_frame;

  always @(negedge clk) begin
    int first_output;
    int k;
    int slot;
    int frame;
    logic [20:0] entry;
    logic [31:0] sample;
    logic [25:0] expected;
    first_output = stream_start + BOUNDARY_DELAY + OUTPUT_DELAY;
    if (!rst_n) begin
    end else if (!stream_on || cycle < first_output) begin
      if (out_valid !== 1'b0) fail("out_valid before the first frame");
      if ((^{out_frame, out_port, out_slot}) === 1'bx) fail($sformatf("output tags unknown after reset %b %b %b", out_frame, out_port, out_slot));
    end else begin
      k = cycle - first_output;
      if (out_valid !== (k % 2 == 0)) begin
        fail($sformatf("out_valid %b at output phase %0d", out_valid, k));
      end
      if (k % 2 == 0) begin
        slot     = (k / 2) % 256;
        frame    = k / 512;
        entry    = frame_map[frame % FRAME_RING][slot];
        sample   = frame_data[frame % FRAME_RING][entry[7:0]];
        expected = entry[20] ? {scaled(sample[31:16], entry[19:8]), scaled(sample[15:0], entry[19:8])} : 26'd0;
        if (out_data !== expected) begin
          fail($sformatf("frame %0d slot %0d data %h, expected %h (entry %h)", frame, slot, out_data, expected, entry));
        end
        if (out_frame !== (slot == 0)) fail($sformatf("out_frame %b at slot %0d", out_frame, slot));
        if ({out_port, out_slot} !== 8'(slot)) fail($sformatf("port/slot %0d/%0d at slot %0d", out_port, out_slot, slot));
        checked_slots++;
      end else begin
        if (out_data !== last_data || {out_port, out_slot} !== last_index || out_frame !== last_frame) begin
          fail("outputs changed while out_valid low");
        end
      end
    end
    last_data  = out_data;
    last_index = {out_port, out_slot};
    last_frame = out_frame;
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  task automatic wait_cycle(input int n);
    while (cycle < n) @(negedge clk);
    if (cycle != n) fail($sformatf("wait_cycle %0d missed", n));
  endtask

  // Drives access_start in the current cycle, as the register port does.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    while (clear_busy !== 1'b0) @(negedge clk);
    access_start   = 1'b1;
    access_write   = write;
    access_address = address;
    access_wdata   = data;
    post_valid     = 1;
    post_cycle     = cycle;
    post_write     = write;
    post_address   = address;
    post_wdata     = data;
    if (write && address[15:12] == 4'h1) begin
      map_post_valid = 1;
      map_post_cycle = cycle + 1;
      map_post_map   = address[11:10];
      map_post_slot  = address[9:2];
      map_post_data  = data[20:0];
    end
    @(negedge clk);
    access_start = 1'b0;
    while (access_done !== 1'b1) @(negedge clk);
    rdata = access_rdata;
    @(negedge clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(0, address, 32'hDEAD_BEEF, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s read %h, expected %h", name, data, value));
  endtask

  function automatic logic [15:0] map_address(input int map, input int slot);
    return 16'h1000 + 16'(map * 'h400 + slot * 4);
  endfunction

  task automatic strobe_now();
    hop_strobe = 1'b1;
    if (model_hop_enable) begin
      strobe_cycle[strobe_count] = cycle;
      strobe_live[strobe_count]  = 1;
      strobe_count = (strobe_count + 1) % 64;
    end
    @(negedge clk);
    hop_strobe = 1'b0;
  endtask

  function automatic logic [20:0] random_entry(input int map);
    logic [11:0] gain;
    int pick;
    pick = $urandom % 8;
    gain = (pick == 0) ? 12'hFFF : (pick == 1) ? 12'h800 : 12'($urandom);
    return {($urandom % 10) != 0, gain, 8'($urandom)};
  endfunction

  function automatic int boundary_of(input int frame);
    return stream_start + BOUNDARY_DELAY + 512 * frame;
  endfunction

  // next boundary at least `lead` cycles ahead
  function automatic int next_boundary(input int lead);
    int frame;
    frame = 0;
    while (boundary_of(frame) < cycle + lead) frame++;
    return boundary_of(frame);
  endfunction

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  int clear_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && clear_busy === 1'b1) clear_cycles <= clear_cycles + 1;
  end

  task automatic check_clear();
    logic [31:0] data;
    while (clear_busy === 1'b1) @(negedge clk);
    if (clear_cycles != 256) fail($sformatf("clear lasted %0d cycles", clear_cycles));
    for (int m = 0; m < 4; m++) begin
      for (int s = 0; s < 256; s++) begin
        read_register(map_address(m, s), data);
        if (data !== 32'd0) fail($sformatf("map %0d slot %0d reads %h after clear", m, s, data));
        map_model[m][s] = '0;
      end
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    clear_cycles = 0;
    stream_on = 0;
    model_active = 0;
    model_next_map = 0;
    model_hop_enable = 1;
    strobe_count = 0;
    for (int k = 0; k < 64; k++) strobe_live[k] = 0;
    drop_expected_cycle = -1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_stream(input int delay);
    stream_start = cycle + delay;
    stream_on    = 1;
  endtask

  int hop_observed [16];
  int dut_hop_cycle = -1;
  logic [1:0] last_active_map = 0;

  always @(negedge clk) begin
    if (rst_n && active_map !== last_active_map) dut_hop_cycle = cycle;
    last_active_map = active_map;
  end

  initial begin
    logic [31:0] data;
    int target;
    int bound;
    int strobe_at;
    int previous;

    if ($test$plusargs("dump")) begin
      $dumpfile("tb_switch.vcd");
      $dumpvars(0, tb_switch);
    end

    // reset and clear sweep
    apply_reset();
    @(negedge clk);
    check_clear();
    $display("INFO clear sweep %0d cycles, all 1024 entries read zero", clear_cycles);

    // fixed registers
    expect_register(16'h0000, 32'h4843_4246, "ID");
    expect_register(16'h0004, 32'h1, "CONTROL");
    expect_register(16'h0008, 32'h0, "NEXT_MAP");
    expect_register(16'h000C, 32'h0, "STATUS");
    expect_register(16'h0010, 32'h0, "unlisted 0x0010");
    expect_register(16'h1002, 32'h0, "unaligned map address");
    expect_register(16'h2000, 32'h0, "unlisted 0x2000");
    write_register(16'h0004, 32'hFFFF_FFFF);
    expect_register(16'h0004, 32'h1, "CONTROL reserved bit");
    write_register(16'h0008, 32'hFFFF_FFFE);
    expect_register(16'h0008, 32'h2, "NEXT_MAP");
    write_register(16'h0000, 32'h0);
    expect_register(16'h0000, 32'h4843_4246, "ID after write");

    // write to the active map is dropped
    write_register(map_address(0, 5), 32'h1F_FFFF);
    expect_register(16'h000C, 32'h1_0000, "STATUS after drop");
    expect_register(map_address(0, 5), 32'h0, "dropped entry");
    write_register(16'h000C, 32'h1_0000);
    expect_register(16'h000C, 32'h0, "STATUS after W1C");

    // flag set in the cycle of its clear stays set
    underflow_set = 8'h01;
    write_register(16'h000C, 32'h0);
    underflow_set = 8'h00;
    expect_register(16'h000C, 32'h1, "UNDERFLOW set");
    overflow_set  = 8'h80;
    underflow_set = 8'h01;
    fork
      write_register(16'h000C, 32'hFF);
      begin
        @(negedge clk);
        overflow_set  = 8'h00;
        underflow_set = 8'h00;
      end
    join
    expect_register(16'h000C, 32'h8001, "UNDERFLOW set and cleared in one cycle");
    write_register(16'h000C, 32'hFFFF);
    expect_register(16'h000C, 32'h0, "STATUS clear");

    // idle maps, with the page window entries in map 1
    for (int m = 1; m < 4; m++) begin
      for (int s = 0; s < 256; s++) begin
        logic [20:0] entry;
        entry = random_entry(m);
        if (m == 1 && s == 0) entry = {1'b1, 12'h800, 8'hFF};
        if (m == 1 && s == 255) entry = {1'b1, 12'h800, 8'h00};
        write_register(map_address(m, s), {11'h7FF, entry});
      end
    end
    expect_register(16'h000C, 32'h0, "STATUS after idle writes");
    for (int s = 0; s < 256; s += 17) begin
      expect_register(map_address(1, s), {11'd0, map_model[1][s]}, "map 1 entry");
    end

    // hop to map 1 before the first boundary
    write_register(16'h0008, 32'h1);
    strobe_now();
    @(negedge clk);
    expect_register(16'h000C, 32'h10_0000, "STATUS hop pending");
    start_stream(40);
    wait_cycle(boundary_of(0) + 20);
    if (model_active != 1) fail("map 1 not active after the first boundary");
    expect_register(16'h000C, 32'h4_0000, "STATUS active map 1");

    // map 0 is idle now
    for (int s = 0; s < 256; s++) begin
      write_register(map_address(0, s), {11'd0, random_entry(0)});
    end
    wait_cycle(boundary_of(3));
    $display("INFO page window map active for frames 0 to 2");

    // hop strobe in each cycle around the boundary
    target = 2;
    for (int d = -6; d <= 4; d++) begin
      write_register(16'h0008, target);
      bound = next_boundary(60);
      strobe_at = bound + OUTPUT_DELAY - HOP_LEAD + d;
      wait_cycle(strobe_at);
      strobe_now();
      wait_cycle(bound + 512 + 20);
      hop_observed[d + 6] = (dut_hop_cycle == bound) ? 0 : (dut_hop_cycle == bound + 512) ? 1 : -1;
      if (hop_observed[d + 6] == 0) $display("INFO strobe at E-%0d: hop applied to the frame at E", HOP_LEAD - d);
      if (hop_observed[d + 6] == 1) $display("INFO strobe at E-%0d: hop applied one frame later", HOP_LEAD - d);
      if (hop_observed[d + 6] < 0) $display("INFO strobe at E-%0d: hop not applied", HOP_LEAD - d);
      if ((d <= 0 && hop_observed[d + 6] != 0) || (d > 0 && hop_observed[d + 6] != 1)) begin
        fail($sformatf("strobe at E-%0d applied %0d frames late", HOP_LEAD - d, hop_observed[d + 6]));
      end
      target = (target + 1) % 4;
    end

    // two strobes before one boundary act as one
    bound = next_boundary(100);
    write_register(16'h0008, (model_active + 1) % 4);
    previous = model_active;
    wait_cycle(bound - 40);
    strobe_now();
    wait_cycle(bound - 20);
    strobe_now();
    wait_cycle(bound + 1);
    if (model_active != (previous + 1) % 4 || model_pending(cycle)) fail("two strobes did not make one hop");
    wait_cycle(bound + 512 + 1);
    if (model_active != (previous + 1) % 4) fail("second strobe made a second hop");

    // strobe while HOP_ENABLE is clear
    write_register(16'h0004, 32'h0);
    write_register(16'h0008, (model_active + 1) % 4);
    previous = model_active;
    bound = next_boundary(60);
    wait_cycle(bound - 30);
    strobe_now();
    wait_cycle(bound + 512 + 1);
    if (active_map !== 2'(previous)) fail("strobe with HOP_ENABLE clear made a hop");
    write_register(16'h0004, 32'h1);

    // NEXT_MAP written near the boundary
    for (int d = -3; d <= 2; d++) begin
      int first_map;
      int second_map;
      first_map  = (model_active + 1) % 4;
      second_map = (model_active + 2) % 4;
      write_register(16'h0008, first_map);
      bound = next_boundary(80);
      wait_cycle(bound - 40);
      strobe_now();
      wait_cycle(bound - 2 + d);
      write_register(16'h0008, second_map);
      wait_cycle(bound + 2);
      if (active_map === 2'(second_map)) $display("INFO NEXT_MAP written at E-%0d: boundary took the new value", OUTPUT_DELAY + 2 - d);
      else $display("INFO NEXT_MAP written at E-%0d: boundary took the old value", OUTPUT_DELAY + 2 - d);
      if (active_map !== 2'((d <= 0) ? second_map : first_map)) fail("NEXT_MAP timing at the boundary");
    end

    // map write around the boundary that makes its map active
    for (int d = -3; d <= 2; d++) begin
      int new_map;
      new_map = (model_active + 1) % 4;
      write_register(16'h0008, new_map);
      bound = next_boundary(80);
      wait_cycle(bound - 40);
      strobe_now();
      wait_cycle(bound + d - 1);
      previous = drops_expected;
      write_register(map_address(new_map, 77), {11'd0, random_entry(new_map)});
      if (drops_expected != previous) $display("INFO map write performed at edge B%+0d: dropped", d);
      else $display("INFO map write performed at edge B%+0d: performed", d);
      if ((drops_expected != previous) != (d >= 0)) fail("map write at the boundary");
      write_register(16'h000C, 32'h1_0000);
    end

    // map reads while the switch runs
    for (int k = 0; k < 200; k++) begin
      int m;
      int s;
      m = $urandom % 4;
      s = $urandom % 256;
      expect_register(map_address(m, s), {11'd0, map_model[m][s]}, "map entry while running");
    end

    // STATUS fields against the model
    expect_register(16'h000C, {11'd0, 1'b0, 2'(model_active), 1'b0, 1'b0, 16'd0}, "STATUS while running");

    // reset in mid-stream, then a new stream with another phase
    wait_cycle(cycle + 123);
    apply_reset();
    @(negedge clk);
    check_clear();
    for (int s = 0; s < 256; s++) begin
      write_register(map_address(3, s), {11'd0, random_entry(3)});
    end
    write_register(16'h0008, 32'h3);
    strobe_now();
    start_stream(17);
    wait_cycle(boundary_of(4));

    $display("INFO write drops expected %0d, seen %0d", drops_expected, drops_seen);
    $display("INFO slots checked %0d, downlink cycles checked %0d", checked_slots, dl_checked);
    if (drops_expected != drops_seen) fail("write drop count");
    if (checked_slots < 5000) fail("too few slots checked");
    if (errors == 0) $display("RESULT PASS tb_switch");
    else $display("RESULT FAIL tb_switch errors %0d", errors);
    $finish;
  end

endmodule
