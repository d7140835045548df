// ----------------------------------------------------------------------------
// tb_coef_out.sv : coefficient send on tx_clk, phase rule and resets
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_coef_out;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  // tx_clk is core_clk / 3 with rising edges on every third core edge,
  // at 1017 + 2034 k ps.
  localparam integer CORE_HALF = 339;
  localparam integer TX_HALF   = 1017;
  localparam integer TX_FIRST  = 1017;

  reg core_clk = 1'b0;
  reg tx_clk   = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  always #TX_HALF tx_clk = ~tx_clk;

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
  // the core edge one core period after a tx edge. hand_valid may also fall
  // in a core reset or when tx stops.
  reg [33:0] seen_data;
  reg [4:0]  seen_index;
  reg [3:0]  seen_set;
  reg        seen_valid = 1'b0;
  integer    phase_changes = 0;
  integer    offset;

  always @(posedge core_clk) begin
    #1;
    offset = (($time - 1) - TX_FIRST) % (2 * TX_HALF);
    if ($time > 20000) begin
      if (u_out.hand_data !== seen_data || u_out.hand_index !== seen_index || u_out.hand_set !== seen_set) begin
        if (seen_data !== 34'bx)
          check(offset == 2 * CORE_HALF, $sformatf("hand-over data changed %0d ps after a tx edge", offset));
        phase_changes = phase_changes + 1;
      end
      if (u_out.hand_valid !== seen_valid)
        check(offset == 2 * CORE_HALF || !u_out.hand_valid && (!rst_n || !tx_live),
              $sformatf("hand_valid changed %0d ps after a tx edge", offset));
    end
    seen_data  = u_out.hand_data;
    seen_index = u_out.hand_index;
    seen_set   = u_out.hand_set;
    seen_valid = u_out.hand_valid;
  end

  // --------------------------------------------------------------------------
  // Forward-path model
  // --------------------------------------------------------------------------
  // Every written word must be the stored word of its index, the indexes of
  // a send follow 0 to 23 in consecutive tx cycles, and a set is applied at
  // index 23.
  reg  [7:0] version [0:15];
  integer    next_index   = 0;
  integer    applied      = 0;
  integer    words        = 0;
  integer    core_low     = 0;
  reg        wr_d         = 1'b0;
  reg  [3:0] applied_set  = 4'd0;

  always @(posedge core_clk) begin
    core_low = rst_n ? 0 : core_low + 1;
  end

  reg tx_in_reset;

  always @(posedge tx_clk) begin
    tx_in_reset = !tx_rst_n;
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
      next_index = coef_index + 1;
      if (coef_index == 5'd23) begin
        applied     = applied + 1;
        applied_set = coef_set;
      end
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

  integer applied_before;
  integer done_before;
  integer fail_before;
  integer send_cycles;
  integer started;
  integer cut;
  integer cuts_applied;
  integer cuts_failed;

  initial begin
    #200000000;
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

    if (errors == 0) begin
      $display("PASS tb_coef_out");
      $finish;
    end else begin
      $display("FAIL tb_coef_out: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
