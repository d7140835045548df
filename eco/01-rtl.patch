# ------------------------------------------------------------------------------
# 01-rtl.patch : hand-over loads only in a slot begun by a tx edge
# ------------------------------------------------------------------------------
--- a/rtl/tdpd_coef_out.v
+++ b/rtl/tdpd_coef_out.v
@@ -94,6 +94,15 @@
 
   wire tx_live = (since_edge <= 3'd2);
 
+  // A load slot is only predicted from the tx edge three core cycles before
+  // it. The hand-over registers load in it only if the tx edge that begins
+  // the slot has come, which tx_toggle shows directly against its sample of
+  // the last core edge. Then the next tx edge is at least two core periods
+  // away, whatever the phase in which a stopped tx_clk comes back. tx_toggle
+  // reaches the load in one core cycle, like toggle_s1.
+  wire tx_edge_now = tx_toggle ^ toggle_s1;
+  wire load_now    = load_slot & tx_edge_now;
+
   // ------------------------------------------------------------------------
   // Send sequence
   // ------------------------------------------------------------------------
@@ -136,7 +145,7 @@
         end else begin
           if (send_rd_en && send_rd_grant)
             issue_count <= issue_count + 5'd1;
-          if (load_slot && send_rd_valid)
+          if (load_now && send_rd_valid)
             load_count <= load_count + 5'd1;
           if (edge_seen && wr_s1) begin
             delivered <= delivered + 5'd1;
@@ -154,19 +163,19 @@
   // Hand-over registers
   // ------------------------------------------------------------------------
   // These feed the tx_clk output registers across a two-core-cycle path, so
-  // they load only in a load slot. Only hand_valid resets, and a core reset
-  // may drop it in any cycle. The data holds, so the next tx edge then takes
-  // either the whole coefficient or no write.
+  // they load only in a load slot that began with a tx edge. Only hand_valid
+  // resets, and a core reset may drop it in any cycle. The data holds, so the
+  // next tx edge then takes either the whole coefficient or no write.
   always @(posedge clk) begin
     if (!rst_n || !tx_live) begin
       hand_valid <= 1'b0;
-    end else if (load_slot) begin
+    end else if (load_now) begin
       hand_valid <= send_active & send_rd_valid;
     end
   end
 
   always @(posedge clk) begin
-    if (load_slot && send_rd_valid) begin
+    if (load_now && send_rd_valid) begin
       hand_data  <= send_rd_data;
       hand_index <= load_count;
       hand_set   <= send_set;
