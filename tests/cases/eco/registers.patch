# ------------------------------------------------------------------------------
# registers.patch : alignment unit gains one register and loses another
# ------------------------------------------------------------------------------
--- a/rtl/tdpd_align.v
+++ b/rtl/tdpd_align.v
@@ -43,8 +43,8 @@
     reg  [3:0] lead_count;
     reg        aligned;
     reg        ref_complete;
-    reg        obs_complete;
     reg        finished;
+    reg        gap_seen;
 
     // Capture arm
     always @(posedge clk) begin
@@ -73,7 +73,7 @@
     wire accept = active & (both_start | (waiting_obs & obs_start) | (waiting_ref & ref_start));
     wire reject = active & ((waiting_obs & ~obs_start & (lead_count == REF_LEAD_MAX))
                           | (waiting_ref & ~ref_start & (lead_count == OBS_LEAD_MAX)));
-    wire complete = active & aligned & (ref_complete | ref_done) & (obs_complete | obs_done);
+    wire complete = active & aligned & (ref_complete | ref_done) & obs_done;
     wire gap = active & (ref_gap | obs_gap);
 
     always @(posedge clk) begin
@@ -83,7 +83,6 @@
             lead_count   <= 4'd0;
             aligned      <= 1'b0;
             ref_complete <= 1'b0;
-            obs_complete <= 1'b0;
             finished     <= 1'b0;
         end
         else if (active) begin
@@ -101,14 +100,20 @@
                 aligned <= 1'b1;
             if (ref_done)
                 ref_complete <= 1'b1;
-            if (obs_done)
-                obs_complete <= 1'b1;
 
             if (reject || complete || gap)
                 finished <= 1'b1;
         end
     end
 
+    // Gap seen in this arm period
+    always @(posedge clk) begin
+        if (!rst_n || !capture_arm)
+            gap_seen <= 1'b0;
+        else
+            gap_seen <= gap_seen | gap;
+    end
+
     // Status toward control
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -118,7 +123,7 @@
             cap_obs_gap     <= 1'b0;
         end
         else begin
-            cap_done        <= complete & ~gap;
+            cap_done        <= complete & ~gap & ~gap_seen;
             cap_align_error <= reject;
             cap_ref_gap     <= active & ref_gap;
             cap_obs_gap     <= active & obs_gap;
