diff -ru a/tb/gacrux_me_tb.sv b/tb/gacrux_me_tb.sv
--- a/tb/gacrux_me_tb.sv
+++ b/tb/gacrux_me_tb.sv
@@ -8,7 +8,7 @@
   localparam int EXPECT_DEPTH = 8192;
   localparam logic [143:0] STIM_UNREAD = {8'hEE, 136'd0};
   localparam logic [63:0] SEGMENT_MARK = 64'hFFFF_FFFF_FFFF_FFFF;
-  // A result never has bits 24:16 set, so this marks an entry that expect.hex did not fill.
+  // A count never exceeds 256, so this marks an entry that expect.hex did not fill.
   localparam logic [63:0] EXPECT_UNREAD = 64'h0000_0000_01FF_0000;
   localparam int CORE = 1;
   localparam int FABRIC = 2;
@@ -73,6 +73,9 @@
 
   // Run settings
   string case_name = "workload";
+  // Read the cases that the patched generator writes into the copy that the ECO is built from, because the checkout's
+  // own cases expect a count of zero.
+  string case_folder = "build/eco1/src/tests/cases";
   string test_name = "normal";
   int unsigned seed = 1;
   real period_ns = 0.943;
@@ -238,6 +241,18 @@
   logic [15:0] last_tag = '0;
   longint block_start [$];
 
+  // Result queue fills
+  localparam int FILL_CYCLES = 8000;
+  localparam int RESULT_QUEUE = 4;
+  localparam int FILL_OFF = 0;
+  localparam int FILL_ARMED = 1;
+  localparam int FILL_HOLD = 2;
+  localparam int FILL_DRAIN = 3;
+  int fill_state = FILL_OFF;
+  logic [15:0] fill_tag = '0;
+  int fills_left = 0;
+  int fill_drained = 0;
+
   // Port rules on the core side
   bit core_reset_seen = 1'b0;
   bit result_held = 1'b0;
@@ -359,8 +374,9 @@
   endfunction
 
   function automatic string describe(input logic [63:0] result);
-    return $sformatf("%016h (tag %04h ref %0d mv %0d,%0d none %0d cost %0d)", result, result[63:48], result[47:46],
-                     $signed(result[45:36]), $signed(result[35:26]), result[25], result[15:0]);
+    return $sformatf("%016h (tag %04h ref %0d mv %0d,%0d none %0d count %0d cost %0d)", result, result[63:48],
+                     result[47:46], $signed(result[45:36]), $signed(result[35:26]), result[25], result[24:16],
+                     result[15:0]);
   endfunction
 
   // Verdict
@@ -422,17 +438,24 @@
     end
     if ($value$plusargs("stall=%d", stall_setting)) stall_pct = '{stall_setting, stall_setting, stall_setting, stall_setting};
 
+    // Hold res_ready at the first result of every second block from a tag on, until the result queue is full
+    if ($value$plusargs("fill_tag=%h", fill_tag)) begin
+      fills_left = 1;
+      void'($value$plusargs("fills=%d", fills_left));
+      fill_state = FILL_ARMED;
+    end
+
     // Run in test mode with scan disabled, where the raw resets replace the synchronized ones
     if ($value$plusargs("test_mode=%d", mode)) test_mode = (mode != 0);
 
     // Load the case
     for (int i = 0; i < STIM_DEPTH; i++) stim[i] = STIM_UNREAD;
     for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = EXPECT_UNREAD;
-    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
-    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expected);
+    $readmemh({case_folder, "/", case_name, "/stim.hex"}, stim);
+    $readmemh({case_folder, "/", case_name, "/expect.hex"}, expected);
     while (stim_items < STIM_DEPTH && stim[stim_items] != STIM_UNREAD) stim_items++;
     while (expect_items < EXPECT_DEPTH && expected[expect_items] != EXPECT_UNREAD) expect_items++;
-    if (stim_items == 0) stop_run($sformatf("tests/cases/%s/stim.hex holds no items", case_name));
+    if (stim_items == 0) stop_run($sformatf("%s/%s/stim.hex holds no items", case_folder, case_name));
     if (stim[stim_items - 1][143:136] != 8'hFF) stop_run("stim.hex does not end with an end item");
 
     // Find where a core reset restarts the stimulus
@@ -1275,6 +1298,11 @@
     end else if (expected[expect_index] == SEGMENT_MARK) begin
       flag_error($sformatf("case %s: result %s arrived beyond the end of the segment (entry %0d)", case_name,
                            describe(result), expect_index));
+    end else if (result[24:16] !== expected[expect_index][24:16]) begin
+      flag_error($sformatf("case %s: result entry %0d has count %0d, expected %0d, in %s, expected %s", case_name,
+                           expect_index, result[24:16], expected[expect_index][24:16], describe(result),
+                           describe(expected[expect_index])));
+      expect_index++;
     end else if (result !== expected[expect_index]) begin
       flag_error($sformatf("case %s: result entry %0d is %s, expected %s", case_name, expect_index, describe(result),
                            describe(expected[expect_index])));
@@ -1289,6 +1317,32 @@
     last_tag = result[63:48];
   endtask
 
+  // Drain the queue with res_ready high after each hold, and count the results that waited behind it
+  task automatic fill_result_queue();
+    if (fill_state == FILL_ARMED && res_valid && rst_n && res_data[63:48] == fill_tag) begin
+      hold_left[RESULT_PORT] = FILL_CYCLES;
+      fill_state = FILL_HOLD;
+      $display("%0.3f ns: res_ready held for %0d cycles at the first result of block %04h", $realtime, FILL_CYCLES,
+               fill_tag);
+    end else if (fill_state == FILL_HOLD && hold_left[RESULT_PORT] == 0) begin
+      fill_state = FILL_DRAIN;
+      fill_drained = 0;
+    end else if (fill_state == FILL_DRAIN) begin
+      if (res_valid && res_ready && rst_n) begin
+        fill_drained++;
+      end else if (!res_valid) begin
+        $display("%0.3f ns: %0d results left in consecutive cycles after the hold at block %04h", $realtime, fill_drained,
+                 fill_tag);
+        if (fill_drained < RESULT_QUEUE)
+          flag_error($sformatf("only %0d results waited behind the hold at block %04h, so the result queue never filled",
+                               fill_drained, fill_tag));
+        fills_left--;
+        fill_tag += 16'd2;
+        fill_state = (fills_left > 0) ? FILL_ARMED : FILL_OFF;
+      end
+    end
+  endtask
+
   always @(posedge clk) begin : check_results
     if (scramble && !last_core_edge_of_reset()) begin
       res_ready <= chance(RESULT_STREAM, 50);
@@ -1301,7 +1355,8 @@
       end else if (res_valid && res_ready && rst_n) begin
         check_result(res_data);
       end
-      res_ready <= reset_active || !next_stall(RESULT_PORT, RESULT_STREAM);
+      fill_result_queue();
+      res_ready <= reset_active || fill_state == FILL_DRAIN || !next_stall(RESULT_PORT, RESULT_STREAM);
     end
   end
 
@@ -1377,6 +1432,8 @@
     if (segment_received != results_owed)
       flag_error($sformatf("the stimulus asks for %0d results since the last restart, and %0d arrived", results_owed,
                            segment_received));
+    if (fill_state != FILL_OFF)
+      flag_error($sformatf("the result queue fill at block %04h did not finish, %0d fills left", fill_tag, fills_left));
     if (hold_item >= 0 && !(hold_state == HOLD_DONE && watch_done))
       flag_error($sformatf("the hold of reference %0d stopped at step %0d of %0d, and the block after it was %0s",
                            hold_reference, hold_state, HOLD_DONE, watch_done ? "checked" : "not checked"));
