# ===========================================================================
# rounding.patch : round-half-even output format with symmetric saturation, RTL and testbench
# ===========================================================================

--- a/rtl/slot_switch.sv
+++ b/rtl/slot_switch.sv
@@ -84,11 +84,22 @@
     return {level_5[0], level_5[1]};
   endfunction
 
-  function automatic logic [12:0] saturate(input logic [13:0] value);
-    if (value[13] != value[12]) begin
-      return {value[13], {12{~value[13]}}};
+  // Round half to even on the guard and sticky bits, then clamp to +/-4095,
+  // so the code -4096 is never sent.
+  function automatic logic [12:0] round_saturate(input logic [13:0] value,
+                                                 input logic        guard,
+                                                 input logic        sticky);
+    logic        round_up;
+    logic [14:0] rounded;
+    round_up = guard & (sticky | value[0]);
+    rounded  = {value[13], value} + {14'd0, round_up};
+    if ($signed(rounded) > 15'sd4095) begin
+      return 13'h0FFF;
     end
-    return value[12:0];
+    if ($signed(rounded) < -15'sd4095) begin
+      return 13'h1001;
+    end
+    return rounded[12:0];
   endfunction
 
   // ===========================================================================
@@ -336,8 +347,7 @@
   logic [13:0] kept_i;
   logic [13:0] kept_q;
 
-  // Guard and sticky bits feed nothing yet. They are kept so that rounding
-  // can be added at the format stage without new product logic.
+  // guard and sticky bits of the rounding stage
   (* keep *) logic guard_i;
   (* keep *) logic guard_q;
   (* keep *) logic sticky_i;
@@ -381,8 +391,6 @@
   // Output format
   // ===========================================================================
 
-  // Only truncation and saturation may sit between the product register and
-  // out_data, to leave room for the rounding change.
   logic [7:0] out_index;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -401,7 +409,7 @@
 
   always_ff @(posedge clk) begin
     if (valid_6) begin
-      out_data <= {saturate(kept_i), saturate(kept_q)};
+      out_data <= {round_saturate(kept_i, guard_i, sticky_i), round_saturate(kept_q, guard_q, sticky_q)};
     end
   end
 
--- a/tb/hymettus_cbf_tb.sv
+++ b/tb/hymettus_cbf_tb.sv
@@ -41,6 +41,25 @@
   localparam int MAP_SPARSE     = 8;
   localparam int MAP_PORTS      = 9;
 
+  // Rounding classes, counted in the rounding cases
+  localparam int TIE_EVEN_POSITIVE    = 0;
+  localparam int TIE_ODD_POSITIVE     = 1;
+  localparam int TIE_EVEN_NEGATIVE    = 2;
+  localparam int TIE_ODD_NEGATIVE     = 3;
+  localparam int ABOVE_TIE_POSITIVE   = 4;
+  localparam int ABOVE_TIE_NEGATIVE   = 5;
+  localparam int BELOW_TIE_POSITIVE   = 6;
+  localparam int BELOW_TIE_NEGATIVE   = 7;
+  localparam int CARRY_INTO_CLAMP     = 8;
+  localparam int NEGATIVE_CODE        = 9;
+  localparam int CLAMP_POSITIVE       = 10;
+  localparam int CLAMP_NEGATIVE       = 11;
+  localparam int UNITY_HIGH_POSITIVE  = 12;
+  localparam int UNITY_HIGH_NEGATIVE  = 13;
+  localparam int MAXIMUM_HIGH_POSITIVE = 14;
+  localparam int MAXIMUM_HIGH_NEGATIVE = 15;
+  localparam int ROUNDING_CLASSES     = 16;
+
   // Registers
   localparam logic [15:0] ADDR_ID       = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL  = 16'h0004;
@@ -133,6 +152,8 @@
   logic [24:0] input_words   [SAMPLE_WORDS];
   logic [31:0] channel_words [SAMPLE_WORDS];
   logic [25:0] route_words   [SAMPLE_WORDS];
+  logic [25:0] rounding_route_words [SAMPLE_WORDS];
+  logic [20:0] rounding_map_words   [256];
   logic [20:0] map_words     [MAP_WORDS];
   logic [31:0] manifest      [16];
   int          case_base     [CASES];
@@ -188,12 +209,19 @@
   // Switch stage of the expected output
   // =========================================================================
 
-  function automatic logic [12:0] saturate13(logic signed [28:0] value);
-    if (value > 29'sd4095)
+  // Round half to even, then clamp to +/-4095
+  function automatic logic [12:0] round13(logic signed [28:0] product);
+    logic signed [28:0] kept;
+    logic signed [28:0] rest;
+    kept = product >>> 14;
+    rest = product - (kept <<< 14);
+    if (rest > 29'sd8192 || (rest == 29'sd8192 && kept[0]))
+      kept = kept + 29'sd1;
+    if (kept > 29'sd4095)
       return 13'h0FFF;
-    if (value < -29'sd4096)
-      return 13'h1000;
-    return value[12:0];
+    if (kept < -29'sd4095)
+      return 13'h1001;
+    return kept[12:0];
   endfunction
 
   function automatic logic [25:0] switch_output(logic [20:0] entry, logic [31:0] sample);
@@ -209,7 +237,76 @@
     gain      = {2'b00, entry[19:8]};
     product_i = sample_i * gain;
     product_q = sample_q * gain;
-    return {saturate13(product_i >>> 14), saturate13(product_q >>> 14)};
+    return {round13(product_i), round13(product_q)};
+  endfunction
+
+  // =========================================================================
+  // Rounding classes
+  // =========================================================================
+
+  bit       count_rounding;
+  int       rounding_count [ROUNDING_CLASSES];
+
+  function automatic string class_name(int c);
+    case (c)
+      TIE_EVEN_POSITIVE:     return "tie to even, positive";
+      TIE_ODD_POSITIVE:      return "tie from odd, positive";
+      TIE_EVEN_NEGATIVE:     return "tie to even, negative";
+      TIE_ODD_NEGATIVE:      return "tie from odd, negative";
+      ABOVE_TIE_POSITIVE:    return "just above a tie, positive";
+      ABOVE_TIE_NEGATIVE:    return "just above a tie, negative";
+      BELOW_TIE_POSITIVE:    return "just below a tie, positive";
+      BELOW_TIE_NEGATIVE:    return "just below a tie, negative";
+      CARRY_INTO_CLAMP:      return "rounding carries 4095 into the clamp";
+      NEGATIVE_CODE:         return "rounds to -4096, sent as -4095";
+      CLAMP_POSITIVE:        return "positive clamp";
+      CLAMP_NEGATIVE:        return "negative clamp";
+      UNITY_HIGH_POSITIVE:   return "unity gain, sample 16384 or more";
+      UNITY_HIGH_NEGATIVE:   return "unity gain, sample -16384 or less";
+      MAXIMUM_HIGH_POSITIVE: return "maximum gain, sample 16384 or more";
+      default:               return "maximum gain, sample -16384 or less";
+    endcase
+  endfunction
+
+  // The fraction is the product's 14 low bits, 8192 being one half
+  function automatic void count_component(logic [11:0] gain, logic signed [15:0] sample);
+    logic signed [13:0] gain_signed;
+    logic signed [28:0] product;
+    logic signed [28:0] kept;
+    logic signed [28:0] fraction;
+    logic signed [28:0] rounded;
+    bit                 negative;
+    gain_signed = {2'b00, gain};
+    product     = sample * gain_signed;
+    kept        = product >>> 14;
+    fraction    = product - (kept <<< 14);
+    rounded     = kept;
+    if (fraction > 29'sd8192 || (fraction == 29'sd8192 && kept[0]))
+      rounded = kept + 29'sd1;
+    negative = product < 0;
+    if (product != 0 && fraction == 29'sd8192)
+      rounding_count[kept[0] ? (negative ? TIE_ODD_NEGATIVE : TIE_ODD_POSITIVE)
+                             : (negative ? TIE_EVEN_NEGATIVE : TIE_EVEN_POSITIVE)]++;
+    if (product != 0 && fraction == 29'sd8193)
+      rounding_count[negative ? ABOVE_TIE_NEGATIVE : ABOVE_TIE_POSITIVE]++;
+    if (product != 0 && fraction == 29'sd8191)
+      rounding_count[negative ? BELOW_TIE_NEGATIVE : BELOW_TIE_POSITIVE]++;
+    if (kept == 29'sd4095 && rounded == 29'sd4096)
+      rounding_count[CARRY_INTO_CLAMP]++;
+    if (rounded == -29'sd4096)
+      rounding_count[NEGATIVE_CODE]++;
+    if (rounded > 29'sd4096)
+      rounding_count[CLAMP_POSITIVE]++;
+    if (rounded < -29'sd4096)
+      rounding_count[CLAMP_NEGATIVE]++;
+    if (gain == 12'h800 && sample >= 16'sd16384)
+      rounding_count[UNITY_HIGH_POSITIVE]++;
+    if (gain == 12'h800 && sample <= -16'sd16384)
+      rounding_count[UNITY_HIGH_NEGATIVE]++;
+    if (gain == 12'hFFF && sample >= 16'sd16384)
+      rounding_count[MAXIMUM_HIGH_POSITIVE]++;
+    if (gain == 12'hFFF && sample <= -16'sd16384)
+      rounding_count[MAXIMUM_HIGH_NEGATIVE]++;
   endfunction
 
   // =========================================================================
@@ -643,6 +740,10 @@
       if (known[m][s] && !(xfer_busy && xfer_write && xfer_addr == map_address(m, s))) begin
         expected = switch_output(entry, channel_words[stim_base + 256 * f + entry[7:0]]);
         slots_checked = slots_checked + 1;
+        if (count_rounding && entry[20]) begin
+          count_component(entry[19:8], channel_words[stim_base + 256 * f + entry[7:0]][31:16]);
+          count_component(entry[19:8], channel_words[stim_base + 256 * f + entry[7:0]][15:0]);
+        end
         if (out_data !== expected) begin
           fail($sformatf("frame %0d slot %0d map %0d entry %06h: out_data I %0d Q %0d, expected I %0d Q %0d",
                          f, s, m, entry, $signed(out_data[25:13]), $signed(out_data[12:0]),
@@ -1105,7 +1206,9 @@
     end
     map_count = int'(manifest[2 + CASES]);
     $readmemh("tests/cases/maps.hex", map_words, 0, 256 * map_count - 1);
-    $readmemh("tests/cases/random_route.hex", route_words, 0, 256 * case_frames[CASE_RANDOM] - 1);
+    $readmemh("tests/cases/random_route_rounded.hex", route_words, 0, 256 * case_frames[CASE_RANDOM] - 1);
+    $readmemh("tests/cases/rounding_map.hex", rounding_map_words);
+    $readmemh("tests/cases/rounding_route.hex", rounding_route_words, 0, 256 * case_frames[CASE_SATURATION] - 1);
   endtask
 
   // The bench's own switch stage against the model's routed output
@@ -1123,6 +1226,18 @@
       end
     if (mismatches != 0)
       fail($sformatf("bench: switch stage differs from the model in %0d outputs", mismatches));
+
+    // Rounding map over the saturation case
+    mismatches = 0;
+    for (int f = 0; f < case_frames[CASE_SATURATION]; f++)
+      for (int s = 0; s < 256; s++) begin
+        entry = rounding_map_words[s];
+        expected = switch_output(entry, channel_words[case_base[CASE_SATURATION] + 256 * f + entry[7:0]]);
+        if (expected !== rounding_route_words[256 * f + s])
+          mismatches = mismatches + 1;
+      end
+    if (mismatches != 0)
+      fail($sformatf("bench: rounding of the saturation case differs from the model in %0d outputs", mismatches));
   endtask
 
   // =========================================================================
@@ -1176,6 +1291,33 @@
     wait_frame(case_frames[CASE_SATURATION] - 1);
     wait_cycles(FRAME_CYCLES);
     require(frames_checked == case_frames[CASE_SATURATION], $sformatf("%0d frames checked", frames_checked));
+    rounding_cases();
+  endtask
+
+  // Every rounding class on a dense map over the saturation case
+  task automatic rounding_cases();
+    int frames;
+    clk_reset(4, 1'b1);
+    for (int s = 0; s < 256; s++)
+      reg_write(map_address(1, s), {11'd0, rounding_map_words[s]});
+    map_expect(1, 0);
+    map_expect(1, 255);
+    hop_now(1);
+    random_phases();
+    frames = frames_checked;
+    for (int c = 0; c < ROUNDING_CLASSES; c++)
+      rounding_count[c] = 0;
+    count_rounding = 1'b1;
+    start_traffic(CASE_SATURATION, case_frames[CASE_SATURATION], 5);
+    wait_frame(case_frames[CASE_SATURATION] - 1);
+    wait_cycles(FRAME_CYCLES);
+    count_rounding = 1'b0;
+    require(frames_checked - frames == case_frames[CASE_SATURATION],
+            $sformatf("%0d frames checked in the rounding cases", frames_checked - frames));
+    for (int c = 0; c < ROUNDING_CLASSES; c++) begin
+      note($sformatf("rounding class %0d, %s: %0d components", c, class_name(c), rounding_count[c]));
+      require(rounding_count[c] > 0, $sformatf("rounding class %0d, %s, not reached", c, class_name(c)));
+    end
   endtask
 
   // Maps that read the page at both ends of its window, alternating every frame
@@ -1915,6 +2057,7 @@
     frames_checked = 0;
     slots_checked  = 0;
     accesses       = 0;
+    count_rounding = 1'b0;
     last_ack       = 1'b0;
     last_rdata     = '0;
     last_reset_reg = 0;
