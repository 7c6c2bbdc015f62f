# ===========================================================================
# hop_guard.patch : hop guard on CONTROL bit 1, RTL, testbench and run list
# ===========================================================================

--- a/design.json
+++ b/design.json
@@ -48,7 +48,7 @@
       "+test=saturation +seed=1",
       "+test=page_window +seed=1",
       "+test=hops +seed=1",
-      "+test=hops +seed=2",
+      "+test=hop_guard +seed=2",
       "+test=lanes +seed=1",
       "+test=resets +seed=1",
       "+test=reg_resets +seed=1",
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]  active_map,
   input  logic        hop_pending,
   output logic        hop_enable,
+  output logic        hop_guard,
   output logic [1:0]  next_map,
 
   output logic        map_start,
@@ -74,6 +75,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hop_enable    <= 1'b1;
+      hop_guard     <= 1'b0;
       next_map      <= 2'd0;
       underflow     <= '0;
       overflow      <= '0;
@@ -81,6 +83,7 @@
     end else begin
       if (register_write & is_control) begin
         hop_enable <= access_wdata[0];
+        hop_guard  <= access_wdata[1];
       end
       if (register_write & is_next_map) begin
         next_map <= access_wdata[1:0];
@@ -106,7 +109,7 @@
       register_value = ID_VALUE;
     end
     if (is_control) begin
-      register_value = {31'd0, hop_enable};
+      register_value = {30'd0, hop_guard, hop_enable};
     end
     if (is_next_map) begin
       register_value = {30'd0, next_map};
--- a/rtl/hymettus_cbf.sv
+++ b/rtl/hymettus_cbf.sv
@@ -174,30 +174,34 @@
   // ---------------------------------------------------------------------------
 
   logic [1:0]          active_map;
+  logic                hop_pending;
+  logic                hop_guard;
   logic [3:0][20:0]    map_entry;
   logic                switch_map_read;
   logic [7:0]          switch_map_slot;
   logic                boundary;
 
   slot_switch u_slot_switch (
-    .clk        (clk),
-    .rst_n      (clk_rst_n),
-    .fft_valid  (fft_valid),
-    .fft_first  (fft_first),
-    .fft_port   (fft_port),
-    .fft_bin    (fft_bin),
-    .fft_i      (fft_i),
-    .fft_q      (fft_q),
-    .active_map (active_map),
-    .map_entry  (map_entry),
-    .map_read   (switch_map_read),
-    .map_slot   (switch_map_slot),
-    .boundary   (boundary),
-    .out_data   (out_data),
-    .out_port   (out_port),
-    .out_slot   (out_slot),
-    .out_frame  (out_frame),
-    .out_valid  (out_valid)
+    .clk         (clk),
+    .rst_n       (clk_rst_n),
+    .fft_valid   (fft_valid),
+    .fft_first   (fft_first),
+    .fft_port    (fft_port),
+    .fft_bin     (fft_bin),
+    .fft_i       (fft_i),
+    .fft_q       (fft_q),
+    .active_map  (active_map),
+    .hop_pending (hop_pending),
+    .hop_guard   (hop_guard),
+    .map_entry   (map_entry),
+    .map_read    (switch_map_read),
+    .map_slot    (switch_map_slot),
+    .boundary    (boundary),
+    .out_data    (out_data),
+    .out_port    (out_port),
+    .out_slot    (out_slot),
+    .out_frame   (out_frame),
+    .out_valid   (out_valid)
   );
 
   logic                map_start;
@@ -230,7 +234,6 @@
 
   logic                hop_enable;
   logic [1:0]          next_map;
-  logic                hop_pending;
 
   hop_control u_hop_control (
     .clk         (clk),
@@ -289,6 +292,7 @@
     .active_map     (active_map),
     .hop_pending    (hop_pending),
     .hop_enable     (hop_enable),
+    .hop_guard      (hop_guard),
     .next_map       (next_map),
     .map_start      (map_start),
     .map_write      (map_write),
--- a/rtl/slot_switch.sv
+++ b/rtl/slot_switch.sv
@@ -14,6 +14,8 @@
   input  logic [15:0]      fft_q,
 
   input  logic [1:0]       active_map,
+  input  logic             hop_pending,
+  input  logic             hop_guard,
   input  logic [3:0][20:0] map_entry,
   output logic             map_read,
   output logic [7:0]       map_slot,
@@ -186,6 +188,29 @@
   assign map_slot = read_count[8:1];
 
   // ===========================================================================
+  // Hop guard
+  // ===========================================================================
+
+  // The hop taken at the boundary is registered here first, so that the
+  // signals from the control corner have a cycle of their own to cross.
+  // mute_frame then clears the entry select of every slot of the frame, which
+  // is sent as if each slot were disabled.
+  logic hop_taken;
+  logic mute_frame;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hop_taken  <= 1'b0;
+      mute_frame <= 1'b0;
+    end else begin
+      hop_taken <= boundary & hop_pending & hop_guard;
+      if (map_first) begin
+        mute_frame <= hop_taken;
+      end
+    end
+  end
+
+  // ===========================================================================
   // Map capture to page read
   // ===========================================================================
 
@@ -232,7 +257,7 @@
       page_read[1]   <= valid_1 & read_page_1;
       page_source[0] <= map_select_1 & {4{valid_1 & ~read_page_1}};
       page_source[1] <= map_select_1 & {4{valid_1 & read_page_1}};
-      entry_select   <= map_select_1 & {4{valid_1}};
+      entry_select   <= map_select_1 & {4{valid_1 & ~mute_frame}};
     end
   end
 
--- a/tb/hymettus_cbf_tb.sv
+++ b/tb/hymettus_cbf_tb.sv
@@ -347,8 +347,13 @@
   int       run_latency;
   int       latency_count;
 
-  // Hop model
+  // Hop model; a frame's mute is 0, 1, or 2 where a CONTROL write meets its boundary
   int       frame_map [RING];
+  int       frame_mute [RING];
+  logic [31:0] guard_bits;
+  int       muted_frames;
+  longint   muted_slots;
+  longint   muted_data_slots;
   int       decided;
   longint   strobe_time [HISTORY];
   int       strobe_count;
@@ -432,6 +437,22 @@
     return value;
   endfunction
 
+  function automatic int hop_guard_at(longint c);
+    int value;
+    value = 0;
+    for (int i = 0; i < ctl_count; i++) begin
+      if (ctl_end[i] >= 0 && ctl_end[i] < c)
+        value = (ctl_value[i] >> 1) & 1;
+      else if (ctl_start[i] > c)
+        return value;
+      else
+        return -1;
+    end
+    if (xfer_busy && xfer_write && xfer_addr == ADDR_CONTROL && c >= xfer_start)
+      return -1;
+    return value;
+  endfunction
+
   function automatic int hop_enable_at(longint c);
     int value;
     value = 1;
@@ -462,11 +483,18 @@
     return frame_map[f % RING];
   endfunction
 
+  function automatic int mute_of_frame(int f);
+    if (f < 0)
+      return 0;
+    return frame_mute[f % RING];
+  endfunction
+
   function automatic void decide(int f);
     longint edge_cycle;
     bit     taken;
     int     kept;
     int     next_map;
+    int     guard;
     edge_cycle = frame_start(f);
     taken = 1'b0;
     kept = 0;
@@ -480,12 +508,19 @@
     end
     strobe_count = kept;
     frame_map[f % RING] = map_of_frame(f - 1);
+    frame_mute[f % RING] = 0;
     if (taken) begin
       next_map = next_map_at(edge_cycle - HOP_DELAY + 2);
       if (next_map >= 0)
         frame_map[f % RING] = next_map;
       else if (check_data)
         fail($sformatf("bench: NEXT_MAP write overlaps the boundary of frame %0d", f));
+
+      // HOP_GUARD is taken in the same cycle as NEXT_MAP
+      guard = hop_guard_at(edge_cycle - HOP_DELAY + 2);
+      frame_mute[f % RING] = (guard >= 0) ? guard : 2;
+      if (guard < 0 && check_data)
+        fail($sformatf("bench: CONTROL write overlaps the boundary of frame %0d", f));
     end
     decided = f + 1;
   endfunction
@@ -737,7 +772,20 @@
     if (compare) begin
       m = map_of_frame(f);
       entry = shadow[m][s];
-      if (known[m][s] && !(xfer_busy && xfer_write && xfer_addr == map_address(m, s))) begin
+
+      // A muted slot is zero whatever its entry
+      if (mute_of_frame(f) == 1) begin
+        slots_checked = slots_checked + 1;
+        muted_slots = muted_slots + 1;
+        if (s == 255)
+          muted_frames = muted_frames + 1;
+        if (known[m][s] && switch_output(entry, channel_words[stim_base + 256 * f + entry[7:0]]) != 26'd0)
+          muted_data_slots = muted_data_slots + 1;
+        if (out_data !== 26'd0)
+          fail($sformatf("frame %0d slot %0d muted: out_data I %0d Q %0d", f, s,
+                         $signed(out_data[25:13]), $signed(out_data[12:0])));
+      end else if (mute_of_frame(f) == 0 && known[m][s] &&
+                   !(xfer_busy && xfer_write && xfer_addr == map_address(m, s))) begin
         expected = switch_output(entry, channel_words[stim_base + 256 * f + entry[7:0]]);
         slots_checked = slots_checked + 1;
         if (count_rounding && entry[20]) begin
@@ -875,7 +923,7 @@
     if (address == ADDR_CONTROL && ctl_count < HISTORY) begin
       ctl_start[ctl_count] = start;
       ctl_end[ctl_count]   = now;
-      ctl_value[ctl_count] = int'(data[0]);
+      ctl_value[ctl_count] = int'(data[1:0]);
       ctl_count = ctl_count + 1;
     end
     if (address == ADDR_STATUS && data[WRITE_DROP])
@@ -1400,14 +1448,14 @@
     // HOP_ENABLE clear ignores a strobe
     f = upcoming();
     wait_cycle(frame_start(f - 1) + 20);
-    reg_write(ADDR_CONTROL, 32'h0);
-    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
+    reg_write(ADDR_CONTROL, guard_bits);
+    reg_expect(ADDR_CONTROL, guard_bits, 32'hFFFF_FFFF);
     reg_write(ADDR_NEXT_MAP, (current % 3) + 1);
     plan_strobe(now + 3);
     wait_cycles(10);
     status_expect(16'h0000, 16'hFFFF);
     wait_cycle(frame_start(f) + 20);
-    reg_write(ADDR_CONTROL, 32'h1);
+    reg_write(ADDR_CONTROL, guard_bits | 32'h1);
     wait_cycle(frame_start(f + 1) + 20);
     status_expect(16'h0000, 16'hFFFF);
     require(map_of_frame(f) == current && map_of_frame(f + 1) == current, "bench: strobe with HOP_ENABLE clear was taken");
@@ -1512,6 +1560,140 @@
     require(frames_checked >= f + 2, $sformatf("only %0d frames checked", frames_checked));
   endtask
 
+  // Hop to a map at the boundary of frame f, strobed in frame f - 1
+  task automatic guarded_hop(input int f, input int target);
+    wait_cycle(frame_start(f - 1) + 20);
+    reg_write(ADDR_NEXT_MAP, target);
+    plan_strobe(frame_start(f) - 150 - random_below(100));
+  endtask
+
+  task automatic expect_mutes(input int f, input int count, input string what);
+    for (int i = -1; i <= count; i++)
+      require(mute_of_frame(f + i) == ((i >= 0 && i < count) ? 1 : 0),
+              $sformatf("bench: %s, frame %0d mute %0d", what, f + i, mute_of_frame(f + i)));
+  endtask
+
+  // Hop guard: every hop of the hop test mutes its frame, then the mute rules
+  task automatic test_hop_guard();
+    int          f;
+    int          frames;
+    logic [31:0] data;
+
+    guard_bits = 32'h2;
+    reg_write(ADDR_CONTROL, 32'h3);
+    reg_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF);
+    test_hops();
+    note($sformatf("hop test with HOP_GUARD set: %0d frames muted", muted_frames));
+    require(muted_frames >= 14, $sformatf("only %0d frames muted in the hop test", muted_frames));
+
+    // rst_n clears HOP_GUARD
+    guard_bits = 32'h0;
+    clk_reset(4, 1'b1);
+    expect_reset_state();
+    program_map(1, MAP_WORKLOAD);
+    program_map(2, MAP_IDENTITY_A);
+    reg_write(ADDR_CONTROL, 32'h3);
+    reg_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF);
+    hop_now(1);
+    random_phases();
+    frames = frames_checked;
+    start_traffic(CASE_RANDOM, case_frames[CASE_RANDOM], 6);
+    wait_frame(1);
+    expect_mutes(0, 1, "hop before the traffic");
+
+    // One hop mutes one frame
+    f = upcoming();
+    guarded_hop(f, 2);
+    wait_cycle(frame_start(f + 1) + 20);
+    expect_mutes(f, 1, "single hop");
+    require(map_of_frame(f) == 2, "bench: single hop not taken");
+
+    // Back-to-back hops strobed inside muted frame f, the last two to the
+    // active map. The strobe at E - 9 misses its boundary and takes the next.
+    f = upcoming();
+    guarded_hop(f, 1);
+    plan_strobe(frame_start(f + 1) - HOP_DELAY);
+    plan_strobe(frame_start(f + 1) - HOP_DELAY + 1);
+    wait_cycle(frame_start(f + 3) + 20);
+    expect_mutes(f, 3, "back-to-back hops");
+    require(map_of_frame(f) == 1 && map_of_frame(f + 2) == 1, "bench: back-to-back hops changed the map");
+
+    // HOP_GUARD set in mid-frame: the frame of the hop before it is not muted
+    f = upcoming();
+    wait_cycle(frame_start(f - 1) + 20);
+    reg_write(ADDR_CONTROL, 32'h1);
+    guarded_hop(f, 2);
+    wait_cycle(frame_start(f) + 250);
+    reg_write(ADDR_CONTROL, 32'h3);
+    reg_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF);
+    wait_cycle(frame_start(f + 1) + 20);
+    expect_mutes(f, 0, "HOP_GUARD set in mid-frame");
+
+    // HOP_GUARD cleared in mid-frame: the muted frame stays muted to its end
+    f = upcoming();
+    guarded_hop(f, 1);
+    wait_cycle(frame_start(f) + 250);
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF);
+    plan_strobe(frame_start(f + 1) - 100);
+    wait_cycle(frame_start(f + 2) + 20);
+    expect_mutes(f, 1, "HOP_GUARD cleared in mid-frame");
+    require(map_of_frame(f + 1) == 1, "bench: hop after the clear changed the map");
+
+    // HOP_ENABLE clear with HOP_GUARD set: no hop, no mute
+    f = upcoming();
+    wait_cycle(frame_start(f - 1) + 20);
+    reg_write(ADDR_CONTROL, 32'h2);
+    reg_expect(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF);
+    guarded_hop(f, 2);
+    wait_cycle(frame_start(f + 1) + 20);
+    expect_mutes(f, 0, "strobe with HOP_ENABLE clear");
+    require(map_of_frame(f) == 1, "bench: strobe with HOP_ENABLE clear was taken");
+
+    // reg_rst_n inside a muted frame leaves the mute and HOP_GUARD alone
+    f = upcoming();
+    wait_cycle(frame_start(f - 1) + 20);
+    reg_write(ADDR_CONTROL, 32'h3);
+    guarded_hop(f, 2);
+    wait_cycle(frame_start(f) + 100);
+    reg_reset(4);
+    reg_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF);
+    wait_cycle(frame_start(f + 1) + 20);
+    expect_mutes(f, 1, "reg_rst_n inside a muted frame");
+    wait_frame(f + 2);
+    require(frames_checked - frames >= f + 2, $sformatf("only %0d frames checked", frames_checked - frames));
+
+    // rst_n inside a muted frame ends the mute and clears HOP_GUARD
+    f = upcoming();
+    guarded_hop(f, 1);
+    wait_cycle(frame_start(f) + 200);
+    require(mute_of_frame(f) == 1, "bench: frame before rst_n not muted");
+    clk_reset(4, 1'b1);
+    reg_read(ADDR_CONTROL, data);
+    require(data === 32'h1, $sformatf("CONTROL read %08h after rst_n in a muted frame", data));
+    checked_segment(2);
+    expect_mutes(0, 0, "first frames after rst_n");
+
+    // Both resets inside a muted frame, then HOP_GUARD set before the traffic
+    reg_write(ADDR_CONTROL, 32'h3);
+    f = upcoming();
+    guarded_hop(f, 2);
+    wait_cycle(frame_start(f) + 200);
+    require(mute_of_frame(f) == 1, "bench: frame before both resets not muted");
+    fork
+      clk_reset(4, 1'b1);
+      reg_reset(4);
+    join
+    expect_reset_state();
+    reg_write(ADDR_CONTROL, 32'h3);
+    checked_segment(2);
+    expect_mutes(0, 1, "HOP_GUARD set after both resets");
+
+    note($sformatf("%0d frames muted, %0d muted slots checked, %0d of them would carry data",
+                   muted_frames, muted_slots, muted_data_slots));
+    require(muted_data_slots >= 1024, $sformatf("only %0d muted slots would carry data", muted_data_slots));
+  endtask
+
   // Lane phases, underflow, arming, overflow and the W1C flags
   task automatic lane_segment(input int phase_set);
     case (phase_set)
@@ -1954,9 +2136,11 @@
     reg_write(ADDR_ID, 32'h0);
     reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
-    reg_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
-    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+    reg_expect(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFD);
     reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+    reg_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF);
     reg_write(ADDR_NEXT_MAP, 32'hFFFF_FFFF);
     reg_expect(ADDR_NEXT_MAP, 32'h3, 32'hFFFF_FFFF);
     reg_write(ADDR_NEXT_MAP, 32'hFFFF_FFF6);
@@ -2000,14 +2184,16 @@
     map_expect(1, 0);
     map_expect(1, 1);
     map_expect(1, 2);
-    reg_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF);
+    reg_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF);
     reg_expect(ADDR_NEXT_MAP, 32'h2, 32'hFFFF_FFFF);
     status_expect(16'h0000, 16'hFFFF);
 
-    // After a hop to map 1, map 0 takes writes and map 1 drops them
+    // After a hop to map 1, map 0 takes writes and map 1 drops them. HOP_GUARD
+    // is set, so the hop mutes frame 0.
     hop_now(1);
     start_traffic(CASE_RANDOM, case_frames[CASE_RANDOM], 4);
     wait_frame(1);
+    require(mute_of_frame(0) == 1 && mute_of_frame(1) == 0, "bench: HOP_GUARD did not mute frame 0 alone");
     reg_write(map_address(0, 9), 32'h0013_4567);
     map_expect(0, 9);
     reg_write(map_address(1, 0), 32'h0);
@@ -2066,8 +2252,14 @@
     dl_check_from  = 4;
     for (int i = 0; i < 4; i++)
       dl_history[i] = '0;
-    for (int i = 0; i < RING; i++)
-      frame_map[i] = 0;
+    for (int i = 0; i < RING; i++) begin
+      frame_map[i]  = 0;
+      frame_mute[i] = 0;
+    end
+    guard_bits       = 32'h0;
+    muted_frames     = 0;
+    muted_slots      = 0;
+    muted_data_slots = 0;
     for (int i = 0; i < 8; i++)
       phase[i] = 0;
 
@@ -2125,6 +2317,8 @@
       test_page_window();
     else if (test_name == "hops")
       test_hops();
+    else if (test_name == "hop_guard")
+      test_hop_guard();
     else if (test_name == "lanes")
       test_lanes();
     else if (test_name == "resets")
