# ------------------------------------------------------------------------------
# 02-formal.patch : hand-over proofs and unit testbench for the guarded load
# ------------------------------------------------------------------------------
diff --git a/tests/cases/handoff/coef_out_early.patch b/tests/cases/handoff/coef_out_early.patch
index 9542ac3..0702398 100644
--- a/tests/cases/handoff/coef_out_early.patch
+++ b/tests/cases/handoff/coef_out_early.patch
@@ -9,7 +9,16 @@
        if (edge_seen)
          since_edge <= 3'd0;
        else if (since_edge != 3'd7)
-@@ -120,7 +120,7 @@
+@@ -101,7 +101,7 @@
+   // away, whatever the phase in which a stopped tx_clk comes back. tx_toggle
+   // reaches the load in one core cycle, like toggle_s1.
+   wire tx_edge_now = tx_toggle ^ toggle_s1;
+-  wire load_now    = load_slot & tx_edge_now;
++  wire load_now    = load_slot;
+ 
+   // ------------------------------------------------------------------------
+   // Send sequence
+@@ -129,7 +129,7 @@
      end else begin
        send_done  <= 1'b0;
        send_fail  <= 1'b0;
diff --git a/tests/cases/handoff/coef_out_late.patch b/tests/cases/handoff/coef_out_late.patch
index 947a5a5..74646b9 100644
--- a/tests/cases/handoff/coef_out_late.patch
+++ b/tests/cases/handoff/coef_out_late.patch
@@ -1,14 +1,14 @@
 --- rtl/tdpd_coef_out.v
 +++ rtl/tdpd_coef_out.v
-@@ -165,8 +165,11 @@
+@@ -174,8 +174,11 @@
      end
    end
  
 +  reg late_slot;
 +
    always @(posedge clk) begin
--    if (load_slot && send_rd_valid) begin
-+    late_slot <= load_slot & send_rd_valid;
+-    if (load_now && send_rd_valid) begin
++    late_slot <= load_now & send_rd_valid;
 +    if (late_slot) begin
        hand_data  <= send_rd_data;
        hand_index <= load_count;
diff --git a/tests/cases/handoff/coef_out_unguarded.patch b/tests/cases/handoff/coef_out_unguarded.patch
new file mode 100644
index 0000000..3dcc3f5
--- /dev/null
+++ b/tests/cases/handoff/coef_out_unguarded.patch
@@ -0,0 +1,11 @@
+--- rtl/tdpd_coef_out.v
++++ rtl/tdpd_coef_out.v
+@@ -101,7 +101,7 @@
+   // away, whatever the phase in which a stopped tx_clk comes back. tx_toggle
+   // reaches the load in one core cycle, like toggle_s1.
+   wire tx_edge_now = tx_toggle ^ toggle_s1;
+-  wire load_now    = load_slot & tx_edge_now;
++  wire load_now    = load_slot;
+ 
+   // ------------------------------------------------------------------------
+   // Send sequence
diff --git a/tests/formal/handoff/coef_out.sby b/tests/formal/handoff/coef_out.sby
index f6950ab..1077a34 100644
--- a/tests/formal/handoff/coef_out.sby
+++ b/tests/formal/handoff/coef_out.sby
@@ -7,14 +7,15 @@
 proof     divider rtl
 induction divider rtl
 stops     rtl
+restart   rtl
 
 # Must fail
-stopphase rtl
-restart   rtl
 early
 late
+unguarded
 wrong     rtl
 reach     rtl
+latewrite rtl
 
 [options]
 mode prove
@@ -27,13 +28,14 @@ induction: smtbmc z3
 
 [script]
 divider: read_slang --top coef_out_handoff handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
-stops: read_slang --top coef_out_handoff -G TX_MODEL=1 -G PHASE_RULE=0 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
-stopphase: read_slang --top coef_out_handoff -G TX_MODEL=1 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
-restart: read_slang --top coef_out_handoff -G TX_MODEL=2 -G PHASE_RULE=0 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
+stops: read_slang --top coef_out_handoff -G TX_MODEL=1 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
+restart: read_slang --top coef_out_handoff -G TX_MODEL=2 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
 early: read_slang --top coef_out_handoff handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
 late: read_slang --top coef_out_handoff -G PHASE_RULE=0 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
+unguarded: read_slang --top coef_out_handoff -G TX_MODEL=2 -G PHASE_RULE=0 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
 wrong: read_slang --top coef_out_handoff -G WRONG_PHASE=1 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
 reach: read_slang --top coef_out_handoff -G REACH=1 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
+latewrite: read_slang --top coef_out_handoff -G TX_MODEL=2 -G REACH=2 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
 prep -top coef_out_handoff
 # read_slang keeps gclk as a plain wire, so the registers on it are made
 # global-clock flops here: one step each.
@@ -50,3 +52,4 @@ memory_stubs.sv
 rtl: ../../../rtl/tdpd_coef_out.v
 early: tdpd_coef_out.v ../../../build/formal/handoff/mutants/tdpd_coef_out_early.v
 late: tdpd_coef_out.v ../../../build/formal/handoff/mutants/tdpd_coef_out_late.v
+unguarded: tdpd_coef_out.v ../../../build/formal/handoff/mutants/tdpd_coef_out_unguarded.v
diff --git a/tests/formal/handoff/coef_out_handoff.sv b/tests/formal/handoff/coef_out_handoff.sv
index bbf9e5a..32e3168 100644
--- a/tests/formal/handoff/coef_out_handoff.sv
+++ b/tests/formal/handoff/coef_out_handoff.sv
@@ -190,17 +190,28 @@ module coef_out_handoff #(
     // ========================================================================
 
     // Fails when a hand-over register has changed and a tx edge has then
-    // taken it, so the rules above are not vacuous
-    reg loaded = 1'b0;
+    // taken it, so the rules above are not vacuous. With REACH = 2 the tx
+    // edge must come more than two core edges after the one before it, as
+    // after a stop that ends out of the divider's phase.
+    reg       loaded = 1'b0;
+    reg [2:0] core_edges_since_tx;
 
     always @(posedge gclk) begin
         if (started && changed)
             loaded <= 1'b1;
+        if (clk) begin
+            if (tx_clk)
+                core_edges_since_tx <= 3'd0;
+            else if (core_edges_since_tx != 3'd7)
+                core_edges_since_tx <= core_edges_since_tx + 3'd1;
+        end
     end
 
     always @* begin
-        if (started && REACH != 0)
+        if (started && REACH == 1)
             no_coefficient_taken: assert (!(loaded && tx_load));
+        if (started && REACH == 2)
+            no_late_write: assert (!(loaded && tx_load && core_edges_since_tx > 3'd2));
     end
 
 endmodule
diff --git a/tests/formal/handoff/run.sh b/tests/formal/handoff/run.sh
index 9a2745b..8200cd3 100755
--- a/tests/formal/handoff/run.sh
+++ b/tests/formal/handoff/run.sh
@@ -15,12 +15,14 @@ failed=0
 # ------------------------------------------------------------------------------
 # RTL mutants
 # ------------------------------------------------------------------------------
-# Each patch moves one hand-over load or reads a hand-over register outside
-# it, and a patch that no longer applies fails the run.
+# Each patch moves one hand-over load, loads without its tx edge or reads a
+# hand-over register outside the load, and a patch that no longer applies
+# fails the run.
 
 for mutant in tdpd_ref_capture:ref_capture_early tdpd_ref_capture:ref_capture_late \
               tdpd_ref_capture:ref_capture_ungated tdpd_ref_capture:ref_capture_wdata \
-              tdpd_coef_out:coef_out_early tdpd_coef_out:coef_out_late; do
+              tdpd_coef_out:coef_out_early tdpd_coef_out:coef_out_late \
+              tdpd_coef_out:coef_out_unguarded; do
     module=${mutant%%:*}
     patch_name=${mutant#*:}
     variant=${patch_name##*_}
@@ -56,12 +58,13 @@ ref_capture_loads wdata     FAIL same_memory_port
 coef_out          proof     PASS
 coef_out          induction PASS
 coef_out          stops     PASS
-coef_out          stopphase FAIL change_after_tx_edge
-coef_out          restart   FAIL load_of_settled_value
+coef_out          restart   PASS
 coef_out          early     FAIL change_after_tx_edge
 coef_out          late      FAIL load_of_settled_value
+coef_out          unguarded FAIL load_of_settled_value
 coef_out          wrong     FAIL change_at_tx_edge
 coef_out          reach     FAIL no_coefficient_taken
+coef_out          latewrite FAIL no_late_write
 "
 
 printf '%-18s %-10s %-9s %-11s %6s\n' unit task expected result time
diff --git a/tests/unit/control/tb_coef_out.sv b/tests/unit/control/tb_coef_out.sv
index 3df36e6..5ba9fe1 100644
--- a/tests/unit/control/tb_coef_out.sv
+++ b/tests/unit/control/tb_coef_out.sv
@@ -10,16 +10,31 @@ module tb_coef_out;
   // Clocks and resets
   // --------------------------------------------------------------------------
   // tx_clk is core_clk / 3 with rising edges on every third core edge,
-  // at 1017 + 2034 k ps.
+  // at 1017 + 2034 k ps until it is stopped. tx_delay holds its next rising
+  // edge back by that many core periods, so tx_clk comes back in phase
+  // tx_delay % 3 of its divider.
   localparam integer CORE_HALF = 339;
   localparam integer TX_HALF   = 1017;
   localparam integer TX_FIRST  = 1017;
 
-  reg core_clk = 1'b0;
-  reg tx_clk   = 1'b0;
+  reg     core_clk = 1'b0;
+  reg     tx_clk   = 1'b0;
+  integer tx_delay = 0;
 
   always #CORE_HALF core_clk = ~core_clk;
-  always #TX_HALF tx_clk = ~tx_clk;
+
+  initial begin
+    #TX_FIRST;
+    forever begin
+      tx_clk = 1'b1;
+      #TX_HALF tx_clk = 1'b0;
+      #TX_HALF;
+      if (tx_delay > 0) begin
+        #(tx_delay * 2 * CORE_HALF);
+        tx_delay = 0;
+      end
+    end
+  end
 
   reg  core_rst_port = 1'b0;
   reg  tx_rst_port   = 1'b0;
@@ -148,56 +163,99 @@ module tb_coef_out;
   // Phase rule of the hand-over registers
   // --------------------------------------------------------------------------
   // The registers that the tx_clk output registers load from change only at
-  // the core edge one core period after a tx edge. hand_valid may also fall
-  // in a core reset or when tx stops.
+  // the core edge one core period after a tx edge, so a tx edge never takes
+  // a value that changed at that edge or at the core edge before it.
+  // hand_valid may also fall in a core reset or when tx stops.
   reg [33:0] seen_data;
   reg [4:0]  seen_index;
   reg [3:0]  seen_set;
-  reg        seen_valid = 1'b0;
-  integer    phase_changes = 0;
+  reg        seen_valid     = 1'b0;
+  reg        seen_rst_n     = 1'b0;
+  reg        seen_live      = 1'b0;
+  reg        changed        = 1'b0;
+  reg        changed_before = 1'b0;
+  integer    phase_changes  = 0;
   integer    offset;
+  integer    last_tx_rise   = 0;
+  integer    reset_rise     = -1;
+
+  always @(posedge tx_clk) begin
+    last_tx_rise = $time;
+    if (!tx_rst_n && reset_rise < 0)
+      reset_rise = $time;
+    else if (tx_rst_n)
+      reset_rise = -1;
+  end
+
+  // Reset and load coverage of the restart cases
+  integer core_reset_loads = 0;
+  integer tx_reset_loads   = 0;
+  reg     core_in_reset    = 1'b0;
 
   always @(posedge core_clk) begin
     #1;
-    offset = (($time - 1) - TX_FIRST) % (2 * TX_HALF);
+    offset  = ($time - 1) - last_tx_rise;
+    changed = u_out.hand_data !== seen_data || u_out.hand_index !== seen_index || u_out.hand_set !== seen_set;
     if ($time > 20000) begin
-      if (u_out.hand_data !== seen_data || u_out.hand_index !== seen_index || u_out.hand_set !== seen_set) begin
+      if (changed) begin
         if (seen_data !== 34'bx)
           check(offset == 2 * CORE_HALF, $sformatf("hand-over data changed %0d ps after a tx edge", offset));
         phase_changes = phase_changes + 1;
+        if (!seen_rst_n && !core_in_reset)
+          core_reset_loads = core_reset_loads + 1;
+        if (reset_rise == last_tx_rise)
+          tx_reset_loads = tx_reset_loads + 1;
       end
+      if (offset == 0)
+        check(!changed && !changed_before, "hand-over data changed in the core cycle before a tx edge");
       if (u_out.hand_valid !== seen_valid)
-        check(offset == 2 * CORE_HALF || !u_out.hand_valid && (!rst_n || !tx_live),
+        check(offset == 2 * CORE_HALF || !u_out.hand_valid && (!seen_rst_n || !seen_live),
               $sformatf("hand_valid changed %0d ps after a tx edge", offset));
     end
-    seen_data  = u_out.hand_data;
-    seen_index = u_out.hand_index;
-    seen_set   = u_out.hand_set;
-    seen_valid = u_out.hand_valid;
+    changed_before = changed && seen_data !== 34'bx;
+    core_in_reset  = !seen_rst_n;
+    seen_data      = u_out.hand_data;
+    seen_index     = u_out.hand_index;
+    seen_set       = u_out.hand_set;
+    seen_valid     = u_out.hand_valid;
+    seen_rst_n     = rst_n;
+    seen_live      = tx_live;
   end
 
   // --------------------------------------------------------------------------
   // Forward-path model
   // --------------------------------------------------------------------------
-  // Every written word must be the stored word of its index, the indexes of
-  // a send follow 0 to 23 in consecutive tx cycles, and a set is applied at
-  // index 23.
-  reg  [7:0] version [0:15];
-  integer    next_index   = 0;
-  integer    applied      = 0;
-  integer    words        = 0;
-  integer    core_low     = 0;
-  reg        wr_d         = 1'b0;
-  reg  [3:0] applied_set  = 4'd0;
+  // Every written word must be the stored word of its index in the set of
+  // the running send, the indexes of a send follow 0 to 23 in consecutive tx
+  // cycles, each written once, and a set is applied at index 23. A send cut
+  // by send_fail or a core reset writes nothing at a later tx edge.
+  reg  [7:0]  version [0:15];
+  integer     next_index   = 0;
+  integer     applied      = 0;
+  integer     words        = 0;
+  integer     core_low     = 0;
+  reg         wr_d         = 1'b0;
+  reg  [3:0]  applied_set  = 4'd0;
+  reg  [3:0]  expected_set = 4'd0;
+  reg  [31:0] written      = 32'd0;
+  integer     cut_time     = -1;
+  integer     tx_gap       = 3;
+  integer     late_writes [0:2];
 
   always @(posedge core_clk) begin
     core_low = rst_n ? 0 : core_low + 1;
+    #1;
+    if (cut_time < 0 && (send_fail === 1'b1 || core_low == 1))
+      cut_time = $time - 1;
   end
 
-  reg tx_in_reset;
+  reg     tx_in_reset;
+  integer tx_rise = 0;
 
   always @(posedge tx_clk) begin
     tx_in_reset = !tx_rst_n;
+    tx_gap      = ($time - tx_rise) / (2 * CORE_HALF);
+    tx_rise     = $time;
     #1;
     if (core_low >= 6)
       check(!coef_wr, "coef_wr high during a core reset");
@@ -209,11 +267,19 @@ module tb_coef_out;
             $sformatf("set %0d index %0d carries 0x%09h", coef_set, coef_index, coef_data));
       if (coef_index != 5'd0)
         check(wr_d && coef_index == next_index, $sformatf("index %0d out of order", coef_index));
+      else
+        check(written == 32'd0, "index 0 written after other indexes of the send");
+      check(coef_set == expected_set, $sformatf("set %0d written in a send of set %0d", coef_set, expected_set));
+      check(!written[coef_index], $sformatf("index %0d written twice", coef_index));
+      check(cut_time < 0 || tx_rise <= cut_time, $sformatf("index %0d written after the send was cut", coef_index));
+      written[coef_index] = 1'b1;
       next_index = coef_index + 1;
       if (coef_index == 5'd23) begin
         applied     = applied + 1;
         applied_set = coef_set;
       end
+      if (tx_gap > 3)
+        late_writes[tx_gap % 3] = late_writes[tx_gap % 3] + 1;
     end
     wr_d = coef_wr;
   end
@@ -265,6 +331,9 @@ module tb_coef_out;
   task automatic start_send(input [3:0] set);
     @(posedge core_clk);
     #1;
+    expected_set   = set;
+    written        = 32'd0;
+    cut_time       = -1;
     send_start     = 1'b1;
     send_start_set = set;
     @(posedge core_clk);
@@ -283,6 +352,99 @@ module tb_coef_out;
     cycles(2);
   endtask
 
+  task automatic wait_cycle(input integer target);
+    while (core_cycle < target) begin
+      @(posedge core_clk);
+      #1;
+    end
+  endtask
+
+  // The synchronizer puts the core domain in reset at the third core edge
+  // after the pin falls, so the pin falls just after edge target - 3.
+  task automatic core_reset_at(input integer target);
+    wait_cycle(target - 3);
+    core_rst_port = 1'b0;
+    #50000;
+    core_rst_port = 1'b1;
+  endtask
+
+  // Likewise the tx domain is in reset from the third tx edge after the pin
+  // falls. The pin stays low for four tx edges, however long tx_clk stops.
+  task automatic tx_reset_after(input integer tx_edge_cycle);
+    wait_cycle(tx_edge_cycle);
+    tx_rst_port = 1'b0;
+    repeat (4) @(posedge tx_clk);
+    #1;
+    tx_rst_port = 1'b1;
+  endtask
+
+  localparam integer NO_RESET      = 0;
+  localparam integer CORE_AT_LOAD  = 1;
+  localparam integer CORE_AT_SLOT  = 2;
+  localparam integer TX_AT_LOAD    = 3;
+  localparam integer TX_AT_RESTART = 4;
+  localparam integer BOTH_AT_LOAD  = 5;
+
+  // One send in which tx_clk stops after its tx edge at core edge
+  // stop_cycle. That edge begins the last hand-over load before the stop,
+  // at core edge stop_cycle + 1, and the next load slot is predicted at
+  // stop_cycle + 4. The send starts three tx periods after the edge base,
+  // so that a tx reset can reach the first loads of the send.
+  task automatic restart_case(input [3:0] set, input integer stop, input integer delay, input integer mode);
+    integer base;
+    integer stop_cycle;
+    integer applied_start;
+    integer done_start;
+    integer fail_start;
+
+    // Set made stale by a write outside the send
+    store_write(set, 5'd31, word_of(set, 5'd31, version[set]));
+    check(stale[set], "set not stale after a write");
+    applied_start = applied;
+    done_start    = done_count;
+    fail_start    = fail_count;
+    @(posedge tx_clk);
+    #1;
+    base       = core_cycle;
+    stop_cycle = base + 9 + 3 * stop;
+    fork
+      begin
+        wait_cycle(base + 9);
+        start_send(set);
+      end
+      begin
+        wait_cycle(stop_cycle);
+        tx_delay = delay;
+      end
+      begin
+        if (mode == CORE_AT_LOAD || mode == BOTH_AT_LOAD)
+          core_reset_at(stop_cycle + 1);
+        else if (mode == CORE_AT_SLOT)
+          core_reset_at(stop_cycle + 4);
+      end
+      begin
+        if (mode == TX_AT_LOAD || mode == BOTH_AT_LOAD)
+          tx_reset_after(stop_cycle - 9);
+        else if (mode == TX_AT_RESTART)
+          tx_reset_after(stop_cycle - 6);
+      end
+    join
+    wait_send_end(200);
+    cycles(20);
+
+    if (mode == CORE_AT_LOAD || mode == CORE_AT_SLOT || mode == BOTH_AT_LOAD) begin
+      check(stale == 16'hFFFF, "sets not stale after a core reset");
+    end else if (done_count > done_start) begin
+      check(done_count == done_start + 1 && fail_count == fail_start, "send both done and failed");
+      check(written[23:0] == 24'hFFFFFF && applied == applied_start + 1 && !stale[set],
+            "send done without its 24 coefficients");
+    end else begin
+      check(fail_count == fail_start + 1, $sformatf("stop %0d delay %0d: send neither done nor failed", stop, delay));
+      check(stale[set], "cut send cleared stale");
+      check(applied == applied_start + written[23], "cut send applied without index 23");
+    end
+  endtask
+
   integer applied_before;
   integer done_before;
   integer fail_before;
@@ -291,9 +453,10 @@ module tb_coef_out;
   integer cut;
   integer cuts_applied;
   integer cuts_failed;
+  integer restart_delays [0:8] = '{1, 2, 3, 4, 5, 6, 31, 32, 33};
 
   initial begin
-    #200000000;
+    #1000000000;
     $display("ERROR watchdog");
     $fatal(1, "FAIL");
   end
@@ -414,6 +577,31 @@ module tb_coef_out;
     wait_send_end(200);
     check(applied_set == 4'd1 && !stale[1], "send after both resets");
 
+    // ------------------------------------------------------------------------
+    // tx_clk stop and restart in each phase of its divider
+    // ------------------------------------------------------------------------
+    // Each send is stopped after each of its tx edges, and tx_clk comes back
+    // 1 to 6 or 31 to 33 core periods late, alone or with a reset in the
+    // cycle of a hand-over load, in the predicted slot after the stop or at
+    // the restart edge. Sets 6 and 10 alternate, so that a coefficient left
+    // over from the previous send shows as the wrong set.
+    for (int i = 0; i < 3; i = i + 1)
+      late_writes[i] = 0;
+    load_set(4'd6, 8'hA6);
+    load_set(4'd10, 8'h5C);
+    for (int mode = NO_RESET; mode <= BOTH_AT_LOAD; mode = mode + 1)
+      for (int d = 0; d < 9; d = d + 1)
+        for (int stop = 1; stop < 31; stop = stop + 1)
+          restart_case(stop[0] ? 4'd6 : 4'd10, stop, restart_delays[d], mode);
+    $display("writes after a late tx edge, by phase: %0d %0d %0d", late_writes[0], late_writes[1], late_writes[2]);
+    $display("resets at a hand-over load: core %0d, tx %0d", core_reset_loads, tx_reset_loads);
+    check(late_writes[0] > 0 && late_writes[1] > 0 && late_writes[2] > 0,
+          "no coefficient written after a restart in some phase");
+    check(core_reset_loads > 0 && tx_reset_loads > 0, "no reset fell on a hand-over load");
+    start_send(4'd6);
+    wait_send_end(200);
+    check(applied_set == 4'd6 && !stale[6], "send after the restarts");
+
     if (errors == 0) begin
       $display("PASS tb_coef_out");
       $finish;
