# ------------------------------------------------------------------------------
# 03-bench.patch : testbench run for tx_clk restarts in a send
# ------------------------------------------------------------------------------
--- a/design.json
+++ b/design.json
@@ -113,7 +113,8 @@
       "+test=source_written_armed",
       "+test=send_resets",
       "+test=resets",
-      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+4"
+      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+4",
+      "+test=tx_restart"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tests/bench/README.rst
+++ b/tests/bench/README.rst
@@ -12,9 +12,11 @@
 ``tamarind_dpd_tb`` drives the block at its ports only. It generates every
 clock (core_clk at the period given by ``+period_ns``, tx_clk at exactly three
 times that period with edges on core_clk edges, orx_clk at 4069 ps from a
-random phase, pclk at 10 ns), runs an APB master, the reference and
-observation streams and a model of the forward path, which takes one
-coefficient per tx_clk cycle and applies a set when index 23 is written.
+random phase, pclk at 10 ns). A run can stop tx_clk low after any rising edge
+and restart it on a later core_clk rising edge, in any phase of its divider.
+The bench also runs an APB master, the reference and observation streams and
+a model of the forward path, which takes one coefficient per tx_clk cycle and
+applies a set when index 23 is written.
 Every adaptation is checked against the whole-chain model (``model/tamarind.py``)
 through case files in ``tests/cases/bench/``, which ``model/gen_cases.py``
 writes. A run prints its simulated time and ends with ``BENCH PASS``, or with
@@ -80,6 +82,11 @@
                            its minimum length, alone and together, from random
                            traffic and in each core cycle of a tx_clk cycle of a
                            transfer
+   tx_restart              tx_clk stopped after each rising edge from six before
+                           the write of index 0 to one after index 23, and back
+                           4 to 9 or 30 to 32 core cycles later, in each phase of
+                           its divider, every write and the registers checked,
+                           then a whole send with tx_clk running
    ======================  ==========================================================
 
 The reset_min run is given ``+verilator+rand+reset+2`` with a fixed seed, so
@@ -116,6 +123,33 @@
 bench check then took 55.6 s with three runs at a time, 34 s of it in
 building the testbench.
 
+On the ECO's RTL, with tx_restart, the bench check took 113 s on two CPUs
+(``signoff run signoff/tamarind_dpd.toml --only design,bench,coverage,mutants
+-j 2``), and its runs took the times of the table below.
+
+.. table:: Run times on the ECO's RTL
+
+   ======================  ==============  ========
+   Run                     Simulated (us)  Wall (s)
+   ======================  ==============  ========
+   workload                73              0.26
+   mask_delay              190             0.66
+   signals                 332             2.06
+   valid_gaps              105             0.48
+   arm_window              476             1.89
+   memory_access           428             1.78
+   abort                   921             3.49
+   source_written_armed    69              0.26
+   send_resets             338             0.97
+   resets                  643             2.33
+   reset_min               233             0.76
+   tx_restart              296             0.78
+   total                   4,102           15.7
+   ======================  ==============  ========
+
+The four-state simulator (``tools/bench_sim.sh``) ran tx_restart on the
+ECO's RTL in 2.4 s, and it passed at 296 us of simulation.
+
 The same check took 25.9 s over 5,351 us of simulation in its runs before
 the abort run tried every eighth cycle of Write instead of every cycle,
 arm_window stopped its window trials at 13 tx cycles instead of 16,
@@ -185,6 +219,67 @@
 fault ``bench_full_mask_upper`` of sign-off repeats this with memory_access
 alone, in 4 s on the clean copy and 1 s on the damaged one.
 
+2.2 tx_clk restarts
+-------------------
+
+Each trial of tx_restart first writes a new random word 0 into one of two
+sets of random words (sets 6 and 11 in turn), so that the set is stale. A
+SEND is then set up in one of the three core cycles of a tx_clk period, the
+next one in each trial. tx_clk stops low after a chosen rising edge and rises
+again 4, 5, 6, 7, 8, 9, 30, 31 or 32 core cycles after it. Lengths that are a
+multiple of three keep the phase of the divider, and the others move it for
+the rest of the run. Each length is tried at 31 edges, from six edges before
+the one that writes index 0 to the one after index 23, so the run has 279
+trials. The edge that writes index 0 is counted from the SEND setup in an
+undisturbed send of each core cycle at the start of the run.
+
+Every write at the port must carry the next index of the send, its set and
+the word of the bench copy, so a coefficient that is repeated, skipped, out
+of order or made of two words fails the run. A cut send must have written
+every coefficient due before the stop and at most one more, the one already
+handed over. The registers must then show one of the outcomes of the table
+below.
+
+.. table:: Outcomes of a trial
+
+   =======================================  ======  =====  =====
+   Port                                     STATUS  ERROR  STALE
+   =======================================  ======  =====  =====
+   24 written                               0x4     0x000  clear
+   24 written, index 23 after the stop      0x8     0x008  set
+   fewer written                            0x8     0x008  set
+   =======================================  ======  =====  =====
+
+The second outcome occurs when the coefficient handed over before the stop
+is index 23. The forward path then applies the set, but the block has
+already ended the send as cut. On the ECO's RTL the run gives 24 whole
+sends, 252 cut sends and 3 of the second outcome, after index 22 with stops
+of 4, 5 and 6 core cycles.
+
+After the status is cleared irq must be low, and a SEND of the same set with
+tx_clk running must write all 24 coefficients and leave STATUS[2] set, ERROR
+clear and the set fresh. Where index 0 is written before the stop, it must
+come on the same edge after the setup as in the undisturbed send, which
+shows that the stop falls where the trial places it.
+
+``+stop=K`` runs the trials of one stop length, and ``+first=K`` and
+``+last=K`` set the range of edges (-6 to 24 by default, 0 for the edge that
+writes index 0).
+
+On the RTL of release 1.2 the run fails. With a stop of 5 or 6 core cycles
+after any edge from the one before the write of index 0 to the one that
+writes index 21, the tx edge after the stop writes the coefficient after
+the one handed over before the stop, because the hand-over registers load
+again in the slot that the missing edge would have begun. A stop of 6 core
+cycles keeps the phase of the divider. After the write of index 21, index
+23 is written in place of index 22, so the forward path applies a set whose
+index 22 is left from an earlier send. The runs with ``+stop=5`` and
+``+stop=6`` fail in those 23 trials each, and the other seven lengths pass.
+The first failure of the whole run is ``BENCH FAIL at 13028.109 ns
+(tx_restart): send starts at index 1``, a stop of 6 core cycles after the
+edge before the write of index 0. The other eleven runs pass on that RTL
+with this testbench.
+
 3 Cases from the specification
 ==============================
 
@@ -224,6 +319,12 @@
        first write of a send. Every word written with coef_wr high must equal
        the stored word of its index, and the forward path applies a set only
        at index 23.
+   * - tx_clk back in any phase of its divider
+     - tx_restart
+     - A stop of 5 core cycles after the edge that writes each index (tx
+       edges at core edges n and n + 5). A write at n + 5 must carry the
+       coefficient handed over before the stop, whole, and the send then
+       ends with ERROR[3] and the set stale.
    * - Samples after the last are ignored
      - arm_window
      - Case burst_a, with the reference restarted (case burst_b) four low
@@ -479,12 +580,21 @@
 was. The default draw, repeated on the present testbench, gave 26 of 30 and
 16 of 20 again in 711 s (-j 4).
 
+On the ECO's RTL with tx_restart the default draw gave 26 of 30 and 16 of
+20 (974 s, -j 2, in the run of section 2), with the survivors of the table
+above. Its two mutants in the coefficient output (tdpd_coef_out.v:74 and
+:132) are caught by workload. None falls in the new load condition. Holding
+its tx edge term at 1 gives back the load of release 1.2, which only
+tx_restart tells apart (section 2.2).
+
 6 Coverage
 ==========
 
 The sign-off coverage check over all runs reaches 98.9 % of the RTL's lines
-(1,742 of 1,761) and 98.0 % of its branches (844 of 861). The parts that no
-run reaches are listed in the table below.
+(1,742 of 1,761) and 98.0 % of its branches (844 of 861). On the ECO's RTL
+with tx_restart it reaches 98.9 % of the lines (1,754 of 1,773) and 98.2 %
+of the branches (856 of 872), in the run of section 2. The parts that no run
+reaches are listed in the table below.
 
 .. list-table:: Code not reached
    :header-rows: 1
--- a/tests/bench/tamarind_dpd_tb.sv
+++ b/tests/bench/tamarind_dpd_tb.sv
@@ -247,18 +247,29 @@
   // an APB access on any picosecond.
   integer pclk_stretch_ps = 0;
 
+  // tx_clk stops low after its rise number tx_stop_rise (counted from zero)
+  // and rises again tx_stop_cycles core cycles after that rise, on a core
+  // rising edge. Any length other than a multiple of three moves its phase
+  // for the rest of the run.
+  int     tx_rises       = 0;
+  longint tx_rise_ps     = 0;
+  int     tx_stop_rise   = -1;
+  int     tx_stop_cycles = 3;
+
   task automatic run_clocks();
     longint now_ps;
     longint core_next;
     longint orx_next;
     longint pclk_next;
     longint next;
-    int     core_edges;
+    int     tx_wait;
+    int     tx_low;
     now_ps     = 0;
     core_next  = core_half_ps;
     orx_next   = orx_phase_ps;
     pclk_next  = 2500;
-    core_edges = 0;
+    tx_wait    = 0;
+    tx_low     = 3;
     forever begin
       next = core_next;
       if (orx_next < next) begin
@@ -271,10 +282,20 @@
       now_ps = next;
       if (core_next == now_ps) begin
         core_clk = ~core_clk;
-        if (core_edges % 3 == 0) begin
+
+        // tx_clk in core half periods
+        if (tx_wait == 0) begin
+          if (tx_clk) begin
+            tx_wait = tx_low;
+          end else begin
+            tx_low     = (tx_rises == tx_stop_rise) ? 2 * tx_stop_cycles - 3 : 3;
+            tx_wait    = 3;
+            tx_rise_ps = now_ps;
+            tx_rises++;
+          end
           tx_clk = ~tx_clk;
         end
-        core_edges++;
+        tx_wait--;
         core_next += core_half_ps;
       end
       if (orx_next == now_ps) begin
@@ -634,6 +655,7 @@
   int          mon_sends     = 0;
   int          mon_cuts      = 0;
   realtime     mon_first_wr  = 0.0;
+  int          mon_first_rise = 0;
   realtime     mon_last_wr   = 0.0;
   bit          coef_quiet    = 1'b0;
 
@@ -657,7 +679,8 @@
           fail("coefficient output unknown with coef_wr high");
         end else begin
           if (!mon_in_send) begin
-            mon_first_wr = $realtime;
+            mon_first_wr   = $realtime;
+            mon_first_rise = tx_rises - 1;
             if (coef_index !== 5'd0) begin
               fail($sformatf("send starts at index %0d", coef_index));
             end
@@ -3088,6 +3111,196 @@
   endtask
 
   // ==========================================================================
+  // tx_clk restarts in a send
+  // ==========================================================================
+  // A SEND set up in core cycle `cycle` of a tx period, with tx_clk stopped
+  // after the rise that writes index `position` (negative: that many rises
+  // before index 0) and back stop_cycles core cycles later. Every write must
+  // be the next coefficient of the set, whole and once. The send either
+  // completes or is cut with ERROR[3] and the set left stale, and a SEND
+  // with tx_clk running must then deliver the whole set.
+  localparam int RESTART_SETS = 2;
+
+  int restart_set [0:1];
+  int restart_first [0:2];
+  int restart_cuts  = 0;
+  int restart_whole = 0;
+  int restart_late  = 0;
+
+  task automatic restart_setup_rise(input int cycle, output int rise, output realtime setup);
+    longint rise_ps;
+    rise    = tx_rises - 1;
+    rise_ps = tx_rise_ps;
+    while (rise_ps < longint'($realtime * 1000.0) + 20000) begin
+      rise_ps += 6 * core_half_ps;
+      rise++;
+    end
+    setup = rise_ps / 1000.0 + (cycle + 0.5) * core_period;
+  endtask
+
+  task automatic restart_random_set(input int set);
+    logic [33:0] word;
+    apb_write(ADDR_MEM_ADDR, 32'h8000 | (set * 32));
+    for (int i = 0; i < set_words; i++) begin
+      word = {rnd(), rnd()};
+      apb_write(ADDR_MEM_DATA_HI, {30'd0, word[33:32]});
+      apb_write(ADDR_MEM_DATA_LO, word[31:0]);
+      stored[set][i] = word;
+    end
+    stored_known[set] = 1'b1;
+    stale_expect[set] = 1'b1;
+  endtask
+
+  // Rises from the SEND setup to the write of index 0, with tx_clk running
+  task automatic restart_calibrate(input int cycle, input int set);
+    int      rise;
+    realtime setup;
+    expect_words(set);
+    restart_setup_rise(cycle, rise, setup);
+    pclk_rise_at(setup);
+    apb_transfer(1'b1, ADDR_CTRL, CTRL_SEND | (set << 8), 1'b1, 1'b1);
+    wait_sends(1, 2000.0, "undisturbed send");
+    word_check = 1'b0;
+    restart_first[cycle] = mon_first_rise - 1 - rise;
+    settle_or_finish("undisturbed send");
+    expect_reg(ADDR_STATUS, 32'h4);
+    expect_reg(ADDR_ERROR, 32'h0);
+    stale_expect[set] = 1'b0;
+    check_stale("undisturbed send");
+    clear_status();
+    note($sformatf("SEND in core cycle %0d of a tx period: index 0 written at rise %0d after the setup",
+                   cycle, restart_first[cycle]));
+  endtask
+
+  task automatic tx_restart_trial(input int cycle, input int position, input int stop_cycles,
+                                  input int set, input string what);
+    int          rise;
+    realtime     setup;
+    int          sends;
+    int          words;
+    bit          whole;
+    int          prior;
+    logic [31:0] error;
+    logic [31:0] status;
+    logic [31:0] stale;
+
+    // New first word, so that the set is stale and no word of an earlier
+    // send of it can pass for this one
+    stored[set][0] = {rnd(), rnd()};
+    mem_write(1'b1, set * 32, {30'd0, stored[set][0]});
+    stale_expect[set] = 1'b1;
+
+    sends = mon_sends;
+    words = mon_words;
+    mon_cut_ok = 1'b1;
+    expect_words(set);
+    restart_setup_rise(cycle, rise, setup);
+    tx_stop_cycles = stop_cycles;
+    tx_stop_rise   = rise + restart_first[cycle] + position;
+    pclk_rise_at(setup);
+    apb_transfer(1'b1, ADDR_CTRL, CTRL_SEND | (set << 8), 1'b1, 1'b1);
+
+    // Restart, then four tx periods for the last write
+    while (tx_rises <= tx_stop_rise + 4) begin
+      @(posedge tx_clk);
+    end
+    settle_or_finish(what);
+    mon_cut_ok = 1'b0;
+    word_check = 1'b0;
+    whole = (mon_sends == sends + 1);
+    check(mon_sends <= sends + 1, {what, ": more than one send"});
+    if (position >= 0) begin
+      check(mon_words > words && mon_first_rise - 1 - rise == restart_first[cycle],
+            $sformatf("%s: index 0 written at rise %0d after the setup, expected %0d", what,
+                      mon_first_rise - 1 - rise, restart_first[cycle]));
+    end
+
+    // Registers after the send
+    apb_read(ADDR_STATUS, status);
+    apb_read(ADDR_ERROR, error);
+    apb_read(ADDR_STALE, stale);
+    if (whole) begin
+      check_forward(set, what);
+
+      // The write of index 23 may follow the stop, which the block has
+      // already taken as a cut, so a whole set can also come with ERROR[3]
+      if (status[ST_SEND] === 1'b1) begin
+        restart_whole++;
+        check(status[3:0] === 4'h4 && error[8:0] === 9'h000 && stale[set] === 1'b0,
+              $sformatf("%s: set sent whole, STATUS 0x%08h ERROR 0x%08h STALE 0x%08h", what,
+                        status, error, stale));
+      end else begin
+        restart_late++;
+        check(status[3:0] === 4'h8 && error[8:0] === 9'h008 && stale[set] === 1'b1,
+              $sformatf("%s: index 23 written after the cut, STATUS 0x%08h ERROR 0x%08h STALE 0x%08h",
+                        what, status, error, stale));
+      end
+    end else begin
+      restart_cuts++;
+      check(status[3:0] === 4'h8 && error[8:0] === 9'h008 && stale[set] === 1'b1,
+            $sformatf("%s: send cut after %0d words, STATUS 0x%08h ERROR 0x%08h STALE 0x%08h",
+                      what, mon_words - words, status, error, stale));
+
+      // Every write before the stop, and at most the one handed over
+      prior = (position < 0) ? 0 : position + 1;
+      check(mon_words - words >= prior && mon_words - words <= prior + 1,
+            $sformatf("%s: send cut after %0d words, expected %0d or %0d", what,
+                      mon_words - words, prior, prior + 1));
+    end
+    stale_expect[set] = stale[set];
+    clear_status();
+    check_irq(1'b0, what);
+
+    // Whole send with tx_clk running
+    send_set(set, {what, ": next send"});
+    expect_reg(ADDR_ERROR, 32'h0);
+    check_stale({what, ": next send"});
+  endtask
+
+  task automatic test_tx_restart();
+    int stop_cycles [0:8];
+    int shapes;
+    int only_stop;
+    int first;
+    int last;
+    int trial;
+    int set;
+    stop_cycles = '{6, 4, 5, 9, 7, 8, 30, 31, 32};
+    shapes      = 9;
+    if (!$value$plusargs("first=%d", first)) begin
+      first = -6;
+    end
+    if (!$value$plusargs("last=%d", last)) begin
+      last = 24;
+    end
+    if ($value$plusargs("stop=%d", only_stop)) begin
+      stop_cycles[0] = only_stop;
+      shapes         = 1;
+    end
+    restart_set[0] = 6;
+    restart_set[1] = 11;
+    for (int s = 0; s < RESTART_SETS; s++) begin
+      restart_random_set(restart_set[s]);
+    end
+    for (int cycle = 0; cycle < phase_count; cycle++) begin
+      restart_calibrate(cycle, restart_set[cycle % RESTART_SETS]);
+    end
+
+    trial = 0;
+    for (int n = 0; n < shapes; n++) begin
+      for (int position = first; position <= last; position++) begin
+        set = restart_set[trial % RESTART_SETS];
+        tx_restart_trial(trial % phase_count, position, stop_cycles[n], set,
+                         $sformatf("tx_clk back after %0d core cycles, stopped after index %0d, SEND in cycle %0d",
+                                   stop_cycles[n], position, trial % phase_count));
+        trial++;
+      end
+    end
+    note($sformatf("%0d trials: %0d sends whole, %0d cut, %0d cut before a late write of index 23",
+                   trial, restart_whole, restart_cuts, restart_late));
+  endtask
+
+  // ==========================================================================
   // ARM from a stale source set
   // ==========================================================================
   // ARM is refused with ERROR[8] while the source set is stale: after a
@@ -4011,6 +4224,10 @@
         deadline_ns = 4000000.0;
         test_arm_window();
       end
+      "tx_restart": begin
+        deadline_ns = 1000000.0;
+        test_tx_restart();
+      end
       default: begin
         fail({"unknown test ", test_name});
       end
