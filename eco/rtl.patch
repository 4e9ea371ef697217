diff -ru a/rtl/gacrux_me.sv b/rtl/gacrux_me.sv
--- a/rtl/gacrux_me.sv	2026-12-25 18:27:44.617748363 +0000
+++ b/rtl/gacrux_me.sv	2026-12-25 18:27:44.749070513 +0000
@@ -101,6 +101,7 @@
   logic [4:0]   done_dx;
   logic [2:0]   done_dy;
   logic [15:0]  done_sad;
+  logic [8:0]   done_count;
   logic         done_rd;
 
   // Refine queue
@@ -119,6 +120,7 @@
   logic [4:0]   rq_dx;
   logic [2:0]   rq_dy;
   logic         rq_none;
+  logic [8:0]   rq_count;
   logic [3:0]   rd_busy;
   logic         cp_done;
   logic         fin_valid;
@@ -343,6 +345,7 @@
     .done_none    (done_none),
     .done_dx      (done_dx),
     .done_dy      (done_dy),
+    .done_count   (done_count),
     .rq_valid     (rq_valid),
     .rq_ready     (rq_ready),
     .rq_ref       (rq_ref),
@@ -358,6 +361,7 @@
     .rq_dx        (rq_dx),
     .rq_dy        (rq_dy),
     .rq_none      (rq_none),
+    .rq_count     (rq_count),
     .rd_busy      (rd_busy),
     .cp_done      (cp_done),
     .fin_valid    (fin_valid),
@@ -387,6 +391,7 @@
     .done_dx      (done_dx),
     .done_dy      (done_dy),
     .done_sad     (done_sad),
+    .done_count   (done_count),
     .done_rd      (done_rd),
     .sad_rd_valid (sad_rd_valid),
     .sad_rd_ref   (sad_rd_ref),
@@ -418,6 +423,7 @@
     .rq_dx        (rq_dx),
     .rq_dy        (rq_dy),
     .rq_none      (rq_none),
+    .rq_count     (rq_count),
     .rd_busy      (rd_busy),
     .cp_done      (cp_done),
     .fin_valid    (fin_valid),
diff -ru a/rtl/me_best.sv b/rtl/me_best.sv
--- a/rtl/me_best.sv	2026-12-25 18:27:44.617864440 +0000
+++ b/rtl/me_best.sv	2026-12-25 18:28:15.166038008 +0000
@@ -18,7 +18,8 @@
   output logic                  done_none,
   output logic [4:0]            done_dx,
   output logic [2:0]            done_dy,
-  output logic [15:0]           done_sad
+  output logic [15:0]           done_sad,
+  output logic [8:0]            done_count
 );
 
   localparam int LEVELS = N_COL == 16 ? 4 : 3;
@@ -40,6 +41,9 @@
   logic [16:0]     new_key;
   logic [4:0]      new_dx;
   logic [2:0]      new_dy;
+  logic [4:0]      pass_count;
+  logic [8:0]      count;
+  logic [8:0]      new_count;
 
   // Clock the tree only while a pass moves through it
   always_comb begin
@@ -124,6 +128,24 @@
     end
   end
 
+  // Count the candidates that passed the window check
+  // The pass details stay in place until the pass leaves the tree, so the
+  // count is taken from them as the pass merges into the search.
+  always_comb begin
+    pass_count = 5'd0;
+    for (int c = 0; c < N_COL; c++) begin
+      pass_count = pass_count + 5'(cand_ok[c]);
+    end
+  end
+
+  assign new_count = (pass_first ? 9'd0 : count) + 9'(pass_count);
+
+  always_ff @(posedge clk) begin
+    if (pass_pipe[LEVELS]) begin
+      count <= new_count;
+    end
+  end
+
   // Report the search
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -139,11 +161,13 @@
       done_dx <= 5'd0;
       done_dy <= 3'd0;
       done_sad <= 16'hFFFF;
+      done_count <= 9'd0;
     end else if (pass_pipe[LEVELS] && pass_last) begin
       done_none <= 1'b0;
       done_dx <= new_dx;
       done_dy <= new_dy;
       done_sad <= new_key[15:0];
+      done_count <= new_count;
     end
   end
 
diff -ru a/rtl/me_gather.sv b/rtl/me_gather.sv
--- a/rtl/me_gather.sv	2026-12-25 18:27:44.617934952 +0000
+++ b/rtl/me_gather.sv	2026-12-25 18:27:44.747881948 +0000
@@ -24,6 +24,7 @@
   output logic [4:0]    done_dx,
   output logic [2:0]    done_dy,
   output logic [15:0]   done_sad,
+  output logic [8:0]    done_count,
   output logic          done_rd,
 
   output logic          sad_rd_valid,
@@ -435,7 +436,8 @@
     .done_none  (done_none),
     .done_dx    (done_dx),
     .done_dy    (done_dy),
-    .done_sad   (done_sad)
+    .done_sad   (done_sad),
+    .done_count (done_count)
   );
 
 endmodule
diff -ru a/rtl/me_refine.sv b/rtl/me_refine.sv
--- a/rtl/me_refine.sv	2026-12-25 18:27:44.618002158 +0000
+++ b/rtl/me_refine.sv	2026-12-25 18:27:44.751235446 +0000
@@ -20,6 +20,7 @@
   input  logic [4:0]   rq_dx,
   input  logic [2:0]   rq_dy,
   input  logic         rq_none,
+  input  logic [8:0]   rq_count,
   output logic [3:0]   rd_busy,
   output logic         cp_done,
   output logic         fin_valid,
@@ -84,6 +85,7 @@
   logic [12:0] e_or;
   logic [4:0]  e_dx;
   logic [2:0]  e_dy;
+  logic [8:0]  e_count;
   logic signed [16:1] e_hy;
   logic        e_split;
   logic signed [16:0] hy;
@@ -127,6 +129,7 @@
     e_or <= rq_org_row;
     e_dx <= rq_dx;
     e_dy <= rq_dy;
+    e_count <= rq_count;
     e_hy <= hy[16:1];
     e_split <= (rq_sy < 16'd16384);
   end
@@ -1616,7 +1619,7 @@
     if (state == ST_NONE) begin
       res_word = {e_tag, e_ref, 10'd0, 10'd0, 1'b1, 9'd0, 16'hffff};
     end else begin
-      res_word = {e_tag, e_ref, mv_x, mv_y, 1'b0, 9'd0, best_sad, 2'b00};
+      res_word = {e_tag, e_ref, mv_x, mv_y, 1'b0, e_count, best_sad, 2'b00};
     end
   end
 
diff -ru a/rtl/me_sched.sv b/rtl/me_sched.sv
--- a/rtl/me_sched.sv	2026-12-25 18:27:44.618126491 +0000
+++ b/rtl/me_sched.sv	2026-12-25 18:27:44.750121571 +0000
@@ -43,6 +43,7 @@
   input  logic             done_none,
   input  logic [4:0]       done_dx,
   input  logic [2:0]       done_dy,
+  input  logic [8:0]       done_count,
 
   output logic             rq_valid,
   input  logic             rq_ready,
@@ -59,6 +60,7 @@
   output logic [4:0]       rq_dx,
   output logic [2:0]       rq_dy,
   output logic             rq_none,
+  output logic [8:0]       rq_count,
   input  logic [3:0]       rd_busy,
   input  logic             cp_done,
   input  logic             fin_valid,
@@ -103,6 +105,7 @@
   logic [1:0][1:0]  job_fset;
   logic [1:0][4:0]  job_dx;
   logic [1:0][2:0]  job_dy;
+  logic [1:0][8:0]  job_count;
   logic             job_alloc_ptr;
   logic             job_done_ptr;
   logic             job_head_ptr;
@@ -215,6 +218,7 @@
   assign rq_dx = job_dx[job_head_ptr];
   assign rq_dy = job_dy[job_head_ptr];
   assign rq_none = job_none[job_head_ptr];
+  assign rq_count = job_count[job_head_ptr];
   assign take = rq_valid & rq_ready;
 
   // Update job flags and pointers
@@ -268,6 +272,7 @@
       if (done_valid && job_done_ptr == 1'(j)) begin
         job_dx[j] <= done_dx;
         job_dy[j] <= done_dy;
+        job_count[j] <= done_count;
       end
     end
   end
