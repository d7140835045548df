// ----------------------------------------------------------------------------
// tb_coef_out.sv : coefficient send on tx_clk, phase rule and resets
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_coef_out;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // tx_clk is core_clk / 3 with rising edges on every third core edge,
  // at 1017 + 2034 k ps until it is stopped. tx_delay holds its next rising
  // edge back by that many core periods, so tx_clk comes back in phase
  // tx_delay % 3 of its divider.
  localparam integer CORE_HALF = 339;
  localparam integer TX_HALF   = 1017;
  localparam integer TX_FIRST  = 1017;

  reg     core_clk = 1'b0;
  reg     tx_clk   = 1'b0;
  integer tx_delay = 0;

  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #TX_FIRST;
    forever begin
      tx_clk = 1'b1;
      #TX_HALF tx_clk = 1'b0;
      #TX_HALF;
      if (tx_delay > 0) begin
        #(tx_delay * 2 * CORE_HALF);
        tx_delay = 0;
      end
    end
  end

  reg  core_rst_port = 1'b0;
  reg  tx_rst_port   = 1'b0;
  wire rst_n;
  wire tx_rst_n;

  tdpd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_port),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  tdpd_reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_port),
    .test_mode (1'b0),
    .rst_n_out (tx_rst_n)
  );

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  task automatic cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  reg         send_start     = 1'b0;
  reg  [3:0]  send_start_set = 4'd0;
  wire        send_active;
  wire [3:0]  send_set;
  wire        send_done;
  wire        send_fail;
  wire        tx_live = u_out.tx_live;
  wire        send_rd_en;
  wire [3:0]  send_rd_set;
  wire [4:0]  send_rd_index;
  wire        send_rd_grant;
  wire        send_rd_valid;
  wire [33:0] send_rd_data;
  wire [33:0] coef_data;
  wire [4:0]  coef_index;
  wire [3:0]  coef_set;
  wire        coef_wr;

  reg         apb_req   = 1'b0;
  reg         apb_we    = 1'b0;
  reg  [3:0]  apb_set   = 4'd0;
  reg  [4:0]  apb_index = 5'd0;
  reg  [33:0] apb_wdata = 34'h0;
  wire        apb_grant;
  wire        apb_done;
  wire [33:0] apb_rdata;
  wire [33:0] cs_rd_data;
  wire [15:0] stale;

  tdpd_coef_out u_out (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .send_start     (send_start),
    .send_start_set (send_start_set),
    .send_active    (send_active),
    .send_set       (send_set),
    .send_done      (send_done),
    .send_fail      (send_fail),
    .send_rd_en     (send_rd_en),
    .send_rd_set    (send_rd_set),
    .send_rd_index  (send_rd_index),
    .send_rd_grant  (send_rd_grant),
    .send_rd_valid  (send_rd_valid),
    .send_rd_data   (send_rd_data),
    .coef_data      (coef_data),
    .coef_index     (coef_index),
    .coef_set       (coef_set),
    .coef_wr        (coef_wr)
  );

  tdpd_coef_store u_store (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .solver_window (1'b0),
    .cs_rd_en      (1'b0),
    .cs_rd_set     (4'd0),
    .cs_rd_index   (5'd0),
    .cs_rd_data    (cs_rd_data),
    .cs_wr_en      (1'b0),
    .cs_wr_set     (4'd0),
    .cs_wr_index   (5'd0),
    .cs_wr_data    (34'h0),
    .send_rd_en    (send_rd_en),
    .send_rd_set   (send_rd_set),
    .send_rd_index (send_rd_index),
    .send_rd_grant (send_rd_grant),
    .send_rd_valid (send_rd_valid),
    .send_rd_data  (send_rd_data),
    .send_active   (send_active),
    .send_set      (send_set),
    .send_complete (send_done),
    .apb_req       (apb_req),
    .apb_we        (apb_we),
    .apb_set       (apb_set),
    .apb_index     (apb_index),
    .apb_wdata     (apb_wdata),
    .apb_grant     (apb_grant),
    .apb_done      (apb_done),
    .apb_rdata     (apb_rdata),
    .stale         (stale)
  );

  function automatic [33:0] word_of(input [3:0] set, input [4:0] index, input [7:0] version);
    word_of = {version[1:0], set, index, version, 15'h0} ^ {17'h1ACE5 + index, 17'h0B0B0 - set};
  endfunction

  // --------------------------------------------------------------------------
  // Phase rule of the hand-over registers
  // --------------------------------------------------------------------------
  // The registers that the tx_clk output registers load from change only at
  // the core edge one core period after a tx edge, so a tx edge never takes
  // a value that changed at that edge or at the core edge before it.
  // hand_valid may also fall in a core reset or when tx stops.
  reg [33:0] seen_data;
  reg [4:0]  seen_index;
  reg [3:0]  seen_set;
  reg        seen_valid     = 1'b0;
  reg        seen_rst_n     = 1'b0;
  reg        seen_live      = 1'b0;
  reg        changed        = 1'b0;
  reg        changed_before = 1'b0;
  integer    phase_changes  = 0;
  integer    offset;
  integer    last_tx_rise   = 0;
  integer    reset_rise     = -1;

  always @(posedge tx_clk) begin
    last_tx_rise = $time;
    if (!tx_rst_n && reset_rise < 0)
      reset_rise = $time;
    else if (tx_rst_n)
      reset_rise = -1;
  end

  // Reset and load coverage of the restart cases
  integer core_reset_loads = 0;
  integer tx_reset_loads   = 0;
  reg     core_in_reset    = 1'b0;

  always @(posedge core_clk) begin
    #1;
    offset  = ($time - 1) - last_tx_rise;
    changed = u_out.hand_data !== seen_data || u_out.hand_index !== seen_index || u_out.hand_set !== seen_set;
    if ($time > 20000) begin
      if (changed) begin
        if (seen_data !== 34'bx)
          check(offset == 2 * CORE_HALF, $sformatf("hand-over data changed %0d ps after a tx edge", offset));
        phase_changes = phase_changes + 1;
        if (!seen_rst_n && !core_in_reset)
          core_reset_loads = core_reset_loads + 1;
        if (reset_rise == last_tx_rise)
          tx_reset_loads = tx_reset_loads + 1;
      end
      if (offset == 0)
        check(!changed && !changed_before, "hand-over data changed in the core cycle before a tx edge");
      if (u_out.hand_valid !== seen_valid)
        check(offset == 2 * CORE_HALF || !u_out.hand_valid && (!seen_rst_n || !seen_live),
              $sformatf("hand_valid changed %0d ps after a tx edge", offset));
    end
    changed_before = changed && seen_data !== 34'bx;
    core_in_reset  = !seen_rst_n;
    seen_data      = u_out.hand_data;
    seen_index     = u_out.hand_index;
    seen_set       = u_out.hand_set;
    seen_valid     = u_out.hand_valid;
    seen_rst_n     = rst_n;
    seen_live      = tx_live;
  end

  // --------------------------------------------------------------------------
  // Forward-path model
  // --------------------------------------------------------------------------
  // Every written word must be the stored word of its index in the set of
  // the running send, the indexes of a send follow 0 to 23 in consecutive tx
  // cycles, each written once, and a set is applied at index 23. A send cut
  // by send_fail or a core reset writes nothing at a later tx edge.
  reg  [7:0]  version [0:15];
  integer     next_index   = 0;
  integer     applied      = 0;
  integer     words        = 0;
  integer     core_low     = 0;
  reg         wr_d         = 1'b0;
  reg  [3:0]  applied_set  = 4'd0;
  reg  [3:0]  expected_set = 4'd0;
  reg  [31:0] written      = 32'd0;
  integer     cut_time     = -1;
  integer     tx_gap       = 3;
  integer     late_writes [0:2];

  always @(posedge core_clk) begin
    core_low = rst_n ? 0 : core_low + 1;
    #1;
    if (cut_time < 0 && (send_fail === 1'b1 || core_low == 1))
      cut_time = $time - 1;
  end

  reg     tx_in_reset;
  integer tx_rise = 0;

  always @(posedge tx_clk) begin
    tx_in_reset = !tx_rst_n;
    tx_gap      = ($time - tx_rise) / (2 * CORE_HALF);
    tx_rise     = $time;
    #1;
    if (core_low >= 6)
      check(!coef_wr, "coef_wr high during a core reset");
    if (tx_in_reset)
      check(!coef_wr, "coef_wr high during a tx reset");
    if (coef_wr) begin
      words = words + 1;
      check(coef_data == word_of(coef_set, coef_index, version[coef_set]),
            $sformatf("set %0d index %0d carries 0x%09h", coef_set, coef_index, coef_data));
      if (coef_index != 5'd0)
        check(wr_d && coef_index == next_index, $sformatf("index %0d out of order", coef_index));
      else
        check(written == 32'd0, "index 0 written after other indexes of the send");
      check(coef_set == expected_set, $sformatf("set %0d written in a send of set %0d", coef_set, expected_set));
      check(!written[coef_index], $sformatf("index %0d written twice", coef_index));
      check(cut_time < 0 || tx_rise <= cut_time, $sformatf("index %0d written after the send was cut", coef_index));
      written[coef_index] = 1'b1;
      next_index = coef_index + 1;
      if (coef_index == 5'd23) begin
        applied     = applied + 1;
        applied_set = coef_set;
      end
      if (tx_gap > 3)
        late_writes[tx_gap % 3] = late_writes[tx_gap % 3] + 1;
    end
    wr_d = coef_wr;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  integer done_count = 0;
  integer fail_count = 0;

  integer start_cycle = 0;
  integer core_cycle  = 0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (send_start)
      start_cycle = core_cycle;
    if (send_done && rst_n === 1'b1 && done_count == 0)
      $display("send_done %0d core cycles after send_start", core_cycle - start_cycle);
    if (send_done && rst_n === 1'b1)
      done_count = done_count + 1;
    if (send_fail && rst_n === 1'b1)
      fail_count = fail_count + 1;
  end

  task automatic store_write(input [3:0] set, input [4:0] index, input [33:0] data);
    @(posedge core_clk);
    #1;
    apb_req   = 1'b1;
    apb_we    = 1'b1;
    apb_set   = set;
    apb_index = index;
    apb_wdata = data;
    while (!apb_grant)
      @(posedge core_clk);
    @(posedge core_clk);
    #1;
    apb_req = 1'b0;
    while (!apb_done)
      @(posedge core_clk);
  endtask

  task automatic load_set(input [3:0] set, input [7:0] new_version);
    version[set] = new_version;
    for (int i = 0; i < 32; i = i + 1)
      store_write(set, i[4:0], word_of(set, i[4:0], new_version));
  endtask

  task automatic start_send(input [3:0] set);
    @(posedge core_clk);
    #1;
    expected_set   = set;
    written        = 32'd0;
    cut_time       = -1;
    send_start     = 1'b1;
    send_start_set = set;
    @(posedge core_clk);
    #1;
    send_start = 1'b0;
  endtask

  task automatic wait_send_end(input integer limit);
    integer n;
    n = 0;
    while (send_active && n < limit) begin
      @(posedge core_clk);
      n = n + 1;
    end
    check(!send_active, "send did not end");
    cycles(2);
  endtask

  task automatic wait_cycle(input integer target);
    while (core_cycle < target) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  // The synchronizer puts the core domain in reset at the third core edge
  // after the pin falls, so the pin falls just after edge target - 3.
  task automatic core_reset_at(input integer target);
    wait_cycle(target - 3);
    core_rst_port = 1'b0;
    #50000;
    core_rst_port = 1'b1;
  endtask

  // Likewise the tx domain is in reset from the third tx edge after the pin
  // falls. The pin stays low for four tx edges, however long tx_clk stops.
  task automatic tx_reset_after(input integer tx_edge_cycle);
    wait_cycle(tx_edge_cycle);
    tx_rst_port = 1'b0;
    repeat (4) @(posedge tx_clk);
    #1;
    tx_rst_port = 1'b1;
  endtask

  localparam integer NO_RESET      = 0;
  localparam integer CORE_AT_LOAD  = 1;
  localparam integer CORE_AT_SLOT  = 2;
  localparam integer TX_AT_LOAD    = 3;
  localparam integer TX_AT_RESTART = 4;
  localparam integer BOTH_AT_LOAD  = 5;

  // One send in which tx_clk stops after its tx edge at core edge
  // stop_cycle. That edge begins the last hand-over load before the stop,
  // at core edge stop_cycle + 1, and the next load slot is predicted at
  // stop_cycle + 4. The send starts three tx periods after the edge base,
  // so that a tx reset can reach the first loads of the send.
  task automatic restart_case(input [3:0] set, input integer stop, input integer delay, input integer mode);
    integer base;
    integer stop_cycle;
    integer applied_start;
    integer done_start;
    integer fail_start;

    // Set made stale by a write outside the send
    store_write(set, 5'd31, word_of(set, 5'd31, version[set]));
    check(stale[set], "set not stale after a write");
    applied_start = applied;
    done_start    = done_count;
    fail_start    = fail_count;
    @(posedge tx_clk);
    #1;
    base       = core_cycle;
    stop_cycle = base + 9 + 3 * stop;
    fork
      begin
        wait_cycle(base + 9);
        start_send(set);
      end
      begin
        wait_cycle(stop_cycle);
        tx_delay = delay;
      end
      begin
        if (mode == CORE_AT_LOAD || mode == BOTH_AT_LOAD)
          core_reset_at(stop_cycle + 1);
        else if (mode == CORE_AT_SLOT)
          core_reset_at(stop_cycle + 4);
      end
      begin
        if (mode == TX_AT_LOAD || mode == BOTH_AT_LOAD)
          tx_reset_after(stop_cycle - 9);
        else if (mode == TX_AT_RESTART)
          tx_reset_after(stop_cycle - 6);
      end
    join
    wait_send_end(200);
    cycles(20);

    if (mode == CORE_AT_LOAD || mode == CORE_AT_SLOT || mode == BOTH_AT_LOAD) begin
      check(stale == 16'hFFFF, "sets not stale after a core reset");
    end else if (done_count > done_start) begin
      check(done_count == done_start + 1 && fail_count == fail_start, "send both done and failed");
      check(written[23:0] == 24'hFFFFFF && applied == applied_start + 1 && !stale[set],
            "send done without its 24 coefficients");
    end else begin
      check(fail_count == fail_start + 1, $sformatf("stop %0d delay %0d: send neither done nor failed", stop, delay));
      check(stale[set], "cut send cleared stale");
      check(applied == applied_start + written[23], "cut send applied without index 23");
    end
  endtask

  integer applied_before;
  integer done_before;
  integer fail_before;
  integer send_cycles;
  integer started;
  integer cut;
  integer cuts_applied;
  integer cuts_failed;
  integer restart_delays [0:8] = '{1, 2, 3, 4, 5, 6, 31, 32, 33};

  initial begin
    #1000000000;
    $display("ERROR watchdog");
    $fatal(1, "FAIL");
  end

  initial begin
    for (int s = 0; s < 16; s = s + 1)
      version[s] = 8'h00;
    #50000;
    core_rst_port = 1'b1;
    tx_rst_port   = 1'b1;
    #20000;
    check(stale == 16'hFFFF, "sets not stale after reset");
    check(!coef_wr && coef_data == 34'h0, "coefficient port not quiet after reset");

    // ------------------------------------------------------------------------
    // One send
    // ------------------------------------------------------------------------
    load_set(4'd5, 8'h11);
    applied_before = applied;
    start_send(4'd5);
    started = $time;
    wait_send_end(200);
    send_cycles = ($time - started) / (2 * CORE_HALF);
    check(applied == applied_before + 1 && applied_set == 4'd5, "set 5 not applied");
    check(done_count == 1 && fail_count == 0, "send_done after one send");
    check(stale == 16'hFFDF, $sformatf("stale 0x%04h after sending set 5", stale));
    check(words == 24, $sformatf("%0d words written", words));
    check(phase_changes >= 24, "hand-over registers never loaded");
    $display("one send takes %0d core cycles", send_cycles);

    // A set in memory 1 and an immediate second send.
    load_set(4'd12, 8'h5A);
    start_send(4'd12);
    wait_send_end(200);
    start_send(4'd5);
    wait_send_end(200);
    check(applied == applied_before + 3 && done_count == 3, "back-to-back sends");
    check(stale == 16'hEFDF, $sformatf("stale 0x%04h after sending set 12", stale));

    // ------------------------------------------------------------------------
    // tx reset in each cycle of a send
    // ------------------------------------------------------------------------
    // The set is applied only if index 23 was written before the reset; in
    // every other case the send fails and the set stays stale.
    cuts_applied = 0;
    cuts_failed  = 0;
    for (cut = 0; cut < 84; cut = cut + 1) begin
      load_set(4'd3, cut[7:0]);
      applied_before = applied;
      done_before    = done_count;
      fail_before    = fail_count;
      start_send(4'd3);
      cycles(cut);
      #1;
      tx_rst_port = 1'b0;
      #(4 * 2 * TX_HALF);
      tx_rst_port = 1'b1;
      cycles(40);
      wait_send_end(200);
      check(done_count + fail_count == done_before + fail_before + 1, "send neither done nor failed");
      if (done_count > done_before) begin
        check(applied == applied_before + 1 && !stale[3], "send done without the set applied");
        cuts_applied = cuts_applied + 1;
      end else begin
        check(applied == applied_before && stale[3], "failed send applied the set or cleared stale");
        cuts_failed = cuts_failed + 1;
      end
    end
    check(cuts_applied > 0 && cuts_failed > 40, "tx reset sweep did not cover both outcomes");
    start_send(4'd3);
    wait_send_end(200);
    check(!stale[3] && applied_set == 4'd3, "send after the tx resets");

    // Send while tx is in reset fails at once and writes nothing.
    tx_rst_port = 1'b0;
    #20000;
    fail_before = fail_count;
    applied_before = applied;
    start_send(4'd5);
    wait_send_end(20);
    check(fail_count == fail_before + 1 && applied == applied_before, "send during a tx reset");
    tx_rst_port = 1'b1;
    #20000;

    // ------------------------------------------------------------------------
    // Core reset in each cycle of a send
    // ------------------------------------------------------------------------
    for (cut = 0; cut < 84; cut = cut + 1) begin
      load_set(4'd9, cut[7:0]);
      applied_before = applied;
      start_send(4'd9);
      cycles(cut);
      #1;
      core_rst_port = 1'b0;
      #50000;
      core_rst_port = 1'b1;
      cycles(10);
      check(stale == 16'hFFFF, "sets not stale after a core reset");
      check(!send_active, "send active after a core reset");
      start_send(4'd9);
      wait_send_end(200);
      check(applied_set == 4'd9 && !stale[9], "send after a core reset");
    end

    // Both resets together in the middle of a send.
    load_set(4'd1, 8'h77);
    start_send(4'd1);
    cycles(30);
    #1;
    core_rst_port = 1'b0;
    tx_rst_port   = 1'b0;
    #10000;
    tx_rst_port   = 1'b1;
    #5000;
    core_rst_port = 1'b1;
    cycles(20);
    start_send(4'd1);
    wait_send_end(200);
    check(applied_set == 4'd1 && !stale[1], "send after both resets");

    // ------------------------------------------------------------------------
    // tx_clk stop and restart in each phase of its divider
    // ------------------------------------------------------------------------
    // Each send is stopped after each of its tx edges, and tx_clk comes back
    // 1 to 6 or 31 to 33 core periods late, alone or with a reset in the
    // cycle of a hand-over load, in the predicted slot after the stop or at
    // the restart edge. Sets 6 and 10 alternate, so that a coefficient left
    // over from the previous send shows as the wrong set.
    for (int i = 0; i < 3; i = i + 1)
      late_writes[i] = 0;
    load_set(4'd6, 8'hA6);
    load_set(4'd10, 8'h5C);
    for (int mode = NO_RESET; mode <= BOTH_AT_LOAD; mode = mode + 1)
      for (int d = 0; d < 9; d = d + 1)
        for (int stop = 1; stop < 31; stop = stop + 1)
          restart_case(stop[0] ? 4'd6 : 4'd10, stop, restart_delays[d], mode);
    $display("writes after a late tx edge, by phase: %0d %0d %0d", late_writes[0], late_writes[1], late_writes[2]);
    $display("resets at a hand-over load: core %0d, tx %0d", core_reset_loads, tx_reset_loads);
    check(late_writes[0] > 0 && late_writes[1] > 0 && late_writes[2] > 0,
          "no coefficient written after a restart in some phase");
    check(core_reset_loads > 0 && tx_reset_loads > 0, "no reset fell on a hand-over load");
    start_send(4'd6);
    wait_send_end(200);
    check(applied_set == 4'd6 && !stale[6], "send after the restarts");

    if (errors == 0) begin
      $display("PASS tb_coef_out");
      $finish;
    end else begin
      $display("FAIL tb_coef_out: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
