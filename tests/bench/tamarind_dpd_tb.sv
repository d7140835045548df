// ----------------------------------------------------------------------------
// tamarind_dpd_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tamarind_dpd_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CONFIG      = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h00C;
  localparam logic [11:0] ADDR_DIAG_LOAD   = 12'h010;
  localparam logic [11:0] ADDR_GAIN        = 12'h014;
  localparam logic [11:0] ADDR_SHIFT       = 12'h018;
  localparam logic [11:0] ADDR_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h024;
  localparam logic [11:0] ADDR_ERROR       = 12'h028;
  localparam logic [11:0] ADDR_STATE       = 12'h02C;
  localparam logic [11:0] ADDR_RHO         = 12'h030;
  localparam logic [11:0] ADDR_STALE       = 12'h034;
  localparam logic [11:0] ADDR_MEM_ADDR    = 12'h040;
  localparam logic [11:0] ADDR_MEM_DATA_LO = 12'h044;
  localparam logic [11:0] ADDR_MEM_DATA_HI = 12'h048;

  localparam logic [31:0] CTRL_ARM   = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] CTRL_SEND  = 32'h4;

  localparam int S_IDLE       = 0;
  localparam int S_ARMED      = 1;
  localparam int S_ACCUMULATE = 2;
  localparam int S_SOLVE      = 3;
  localparam int S_WRITE      = 4;
  localparam int S_SEND       = 5;

  localparam int ST_CAPTURE = 0;
  localparam int ST_SOLVE   = 1;
  localparam int ST_SEND    = 2;
  localparam int ST_ERROR   = 3;

  localparam int ERR_ALIGN     = 0;
  localparam int ERR_REF_GAP   = 1;
  localparam int ERR_OBS_GAP   = 2;
  localparam int ERR_TX_RESET  = 3;
  localparam int ERR_ORX_RESET = 4;
  localparam int ERR_BREAKDOWN = 5;
  localparam int ERR_SATURATED = 6;
  localparam int ERR_CORE_CUT  = 7;
  localparam int ERR_STALE     = 8;

  // ==========================================================================
  // Case files
  // ==========================================================================
  // Word layout of a case file written by the reference model's generator.
  localparam int CASE_WORDS    = 3152;
  localparam int CW_CONFIG     = 1;
  localparam int CW_THRESHOLD  = 2;
  localparam int CW_DIAG_LOAD  = 3;
  localparam int CW_GAIN       = 4;
  localparam int CW_SHIFT      = 5;
  localparam int CW_ERROR      = 6;
  localparam int CW_STATUS     = 7;
  localparam int CW_STATE      = 8;
  localparam int CW_RHO        = 9;
  localparam int CW_SENT       = 10;
  localparam int CW_MAX_MOVE   = 11;
  localparam int CW_MIN_MOVE   = 12;
  localparam int CW_SOURCE     = 16;
  localparam int CW_RESULT     = 40;
  localparam int CW_MASK       = 64;
  localparam int CW_REF        = 80;
  localparam int CW_OBS        = 2128;
  localparam int CASE_MAGIC    = 32'h7464_7064;

  logic [63:0] case0 [0:CASE_WORDS-1];
  logic [63:0] case1 [0:CASE_WORDS-1];
  logic [63:0] case2 [0:CASE_WORDS-1];
  string       case_name [0:2];

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk   = 1'b0;
  logic        tx_clk     = 1'b0;
  logic        orx_clk    = 1'b0;
  logic        pclk       = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n   = 1'b0;
  logic        orx_rst_n  = 1'b0;
  logic        presetn    = 1'b0;

  logic [31:0] ref_data   = 32'd0;
  logic        ref_valid  = 1'b0;
  logic [31:0] orx_data   = 32'd0;
  logic        orx_valid  = 1'b0;

  wire  [33:0] coef_data;
  wire  [4:0]  coef_index;
  wire  [3:0]  coef_set;
  wire         coef_wr;

  logic [11:0] paddr      = 12'd0;
  logic        psel       = 1'b0;
  logic        penable    = 1'b0;
  logic        pwrite     = 1'b0;
  logic [31:0] pwdata     = 32'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [23:0] scan_in    = 24'd0;
  wire  [23:0] scan_out;

  tamarind_dpd dut (
    .core_clk   (core_clk),
    .tx_clk     (tx_clk),
    .orx_clk    (orx_clk),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .tx_rst_n   (tx_rst_n),
    .orx_rst_n  (orx_rst_n),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .coef_data  (coef_data),
    .coef_index (coef_index),
    .coef_set   (coef_set),
    .coef_wr    (coef_wr),
    .orx_data   (orx_data),
    .orx_valid  (orx_valid),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  // Inputs change SKEW after a clock edge, so that no simulator can order
  // them against the edge. Outputs are taken at the edge itself.
  localparam realtime SKEW = 0.020;

  string   test_name    = "workload";
  real     period_ns    = 0.678168;
  int      seed         = 1;
  integer  core_half_ps = 339;
  integer  orx_phase_ps = 0;
  realtime core_period  = 0.678;
  realtime tx_period    = 2.034;
  realtime orx_period   = 4.069;
  realtime deadline_ns  = 1.0e6;
  int      fail_count   = 0;
  int      check_count  = 0;
  int      lanes        = 8;
  int      slots        = 41;
  logic [31:0] rng_state = 32'h2545_F491;

  // Loop bounds held in variables, so that the compiler keeps these loops
  // rolled instead of copying their bodies
  int set_words             = 24;
  int mask_taps             = 16;
  int mask_words            = 256;
  int set_count             = 16;
  int slot_count            = 3;
  int stream_count          = 2;
  int phase_count           = 3;
  int timed_steps           = 4;
  int reset_rounds          = 3;
  int reset_domains         = 4;
  int reset_domains_in_send = 2;

  // ==========================================================================
  // Checks and ending
  // ==========================================================================
  task automatic finish_run();
    $display("simulated time %0.0f ns", $realtime);
    if (fail_count == 0) begin
      $display("checks passed: %0d", check_count);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d of %0d checks failed", fail_count, check_count);
      $fatal(1, "testbench failed");
    end
  endtask

  task automatic fail(input string what);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, what);
    if (fail_count >= 25) begin
      finish_run();
    end
  endtask

  task automatic check(input bit ok, input string what);
    check_count++;
    if (!ok) begin
      fail(what);
    end
  endtask

  task automatic note(input string what);
    $display("[%0.3f ns] %s", $realtime, what);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // An own generator keeps the stimulus identical in every simulator and
  // independent of the reseeding that gate-level runs apply to $urandom.
  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // One process makes every clock edge. core_clk and tx_clk rise together on
  // the same time step, tx_clk toggling on every third core edge. orx_clk
  // runs at 4069 ps (2035 high, 2034 low) from a random phase, pclk at 10 ns.
  // pclk_stretch_ps lengthens one low phase of pclk, so that a test can place
  // an APB access on any picosecond.
  integer pclk_stretch_ps = 0;

  // tx_clk stops low after its rise number tx_stop_rise (counted from zero)
  // and rises again tx_stop_cycles core cycles after that rise, on a core
  // rising edge. Any length other than a multiple of three moves its phase
  // for the rest of the run.
  int     tx_rises       = 0;
  longint tx_rise_ps     = 0;
  int     tx_stop_rise   = -1;
  int     tx_stop_cycles = 3;

  task automatic run_clocks();
    longint now_ps;
    longint core_next;
    longint orx_next;
    longint pclk_next;
    longint next;
    int     tx_wait;
    int     tx_low;
    now_ps     = 0;
    core_next  = core_half_ps;
    orx_next   = orx_phase_ps;
    pclk_next  = 2500;
    tx_wait    = 0;
    tx_low     = 3;
    forever begin
      next = core_next;
      if (orx_next < next) begin
        next = orx_next;
      end
      if (pclk_next < next) begin
        next = pclk_next;
      end
      #((next - now_ps) / 1000.0);
      now_ps = next;
      if (core_next == now_ps) begin
        core_clk = ~core_clk;

        // tx_clk in core half periods
        if (tx_wait == 0) begin
          if (tx_clk) begin
            tx_wait = tx_low;
          end else begin
            tx_low     = (tx_rises == tx_stop_rise) ? 2 * tx_stop_cycles - 3 : 3;
            tx_wait    = 3;
            tx_rise_ps = now_ps;
            tx_rises++;
          end
          tx_clk = ~tx_clk;
        end
        tx_wait--;
        core_next += core_half_ps;
      end
      if (orx_next == now_ps) begin
        orx_clk = ~orx_clk;
        orx_next += orx_clk ? 2035 : 2034;
      end
      if (pclk_next == now_ps) begin
        if (!pclk && pclk_stretch_ps > 0) begin
          pclk_next += pclk_stretch_ps;
          pclk_stretch_ps = 0;
        end else begin
          pclk = ~pclk;
          pclk_next += 5000;
        end
      end
    end
  endtask

  // Make a rising edge of pclk fall at time t (at least 10 ns ahead) and
  // return just after it
  task automatic pclk_rise_at(input realtime t);
    realtime now;
    forever begin
      @(negedge pclk);
      now = $realtime;
      if (t - now < 5.0) begin
        fail("pclk_rise_at: target time already passed");
        return;
      end
      if (t - now < 15.0) begin
        pclk_stretch_ps = $rtoi((t - now - 5.0) * 1000.0 + 0.5);
        @(posedge pclk);
        #(SKEW);
        return;
      end
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  task automatic run_watchdog();
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: simulated time passed %0.0f ns", deadline_ns));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  localparam int APB_WAIT_LIMIT = 400;

  logic [31:0] apb_rdata   = 32'd0;
  logic        apb_error   = 1'b0;
  realtime     apb_started = 0.0;
  realtime     apb_ended   = 0.0;
  bit          apb_cut     = 1'b0;

  logic [31:0] s_prdata  = 32'd0;
  logic        s_pready  = 1'b0;
  logic        s_pslverr = 1'b0;

  always @(posedge pclk) begin
    s_prdata  <= prdata;
    s_pready  <= pready;
    s_pslverr <= pslverr;
  end

  task automatic pclk_tick();
    @(posedge pclk);
    #(SKEW);
  endtask

  // Long or often used tasks run in server processes of their own, each
  // started by server_kick with its pending flag set, and each answering on
  // server_done. Their code then exists once in the compiled bench, not at
  // every call, which keeps the compile short.
  event server_kick;
  event server_done;

  // One transfer. With now set the setup phase starts at once, which the
  // caller uses just after a pclk edge. The transfer itself runs in the
  // master process below, so that it exists once in the compiled bench.
  logic        request_write = 1'b0;
  logic [11:0] request_addr  = 12'd0;
  logic [31:0] request_wdata = 32'd0;
  bit          request_now   = 1'b0;
  bit          request_check   = 1'b0;
  bit          request_refused = 1'b0;
  bit          apb_pending   = 1'b0;

  task automatic apb_transfer(input logic write, input logic [11:0] addr,
                              input logic [31:0] wdata, input bit now = 1'b0,
                              input bit checked = 1'b0, input bit refused = 1'b0);
    while (apb_pending) begin
      @(server_done);
    end
    apb_pending     = 1'b1;
    request_check   = checked;
    request_refused = refused;
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_now   = now;
    -> server_kick;
    while (apb_pending) begin
      @(server_done);
    end
  endtask

  initial begin : apb_master
    int waits;
    forever begin
      @(server_kick);
      if (!apb_pending) begin
        continue;
      end
      if (!request_now) begin
        pclk_tick();
      end
      apb_started = $realtime;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = request_write;
      paddr   = request_addr;
      pwdata  = request_write ? request_wdata : rnd();
      pclk_tick();
      penable = 1'b1;
      waits = 0;
      apb_cut = 1'b0;
      do begin
        pclk_tick();
        if (presetn !== 1'b1) begin
          apb_cut = 1'b1;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of 0x%03h: pready low for %0d cycles",
                         request_write ? "write" : "read", request_addr, APB_WAIT_LIMIT));
          finish_run();
        end
        if ($isunknown(s_pready)) begin
          fail($sformatf("APB access to 0x%03h: pready unknown", request_addr));
        end
      end while (s_pready !== 1'b1);
      if (apb_cut) begin
        apb_error = 1'bx;
      end else begin
        apb_error = s_pslverr;
        apb_rdata = s_prdata;
        if ($isunknown(s_pslverr)) begin
          fail($sformatf("APB access to 0x%03h: pslverr unknown", request_addr));
        end
        if (!request_write && $isunknown(s_prdata)) begin
          fail($sformatf("APB read of 0x%03h: prdata unknown", request_addr));
        end
        if (!request_write && s_pslverr === 1'b1 && s_prdata !== 32'd0) begin
          fail($sformatf("APB read of 0x%03h refused but prdata 0x%08h", request_addr,
                         s_prdata));
        end
      end
      apb_ended = $realtime;
      psel    = 1'b0;
      penable = 1'b0;
      if (request_check) begin
        check(apb_error === request_refused,
              $sformatf("APB %s of 0x%03h (0x%08h): pslverr %b, expected %b",
                        request_write ? "write" : "read", request_addr,
                        request_write ? request_wdata : apb_rdata, apb_error,
                        request_refused));
      end
      request_check = 1'b0;
      apb_pending = 1'b0;
      -> server_done;
    end
  end

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data,
                           input bit refused = 1'b0);
    apb_transfer(1'b1, addr, data, 1'b0, 1'b1, refused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data,
                          input bit refused = 1'b0);
    apb_transfer(1'b0, addr, 32'd0, 1'b0, 1'b1, refused);
    data = apb_rdata;
  endtask

  logic [11:0] expect_reg_addr;
  logic [31:0] expect_reg_value;
  logic [31:0] expect_reg_mask;
  bit   expect_reg_pending = 1'b0;

  task automatic expect_reg_body(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(addr, data);
    check((data & mask) === (value & mask),
          $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                    addr, data, value, mask));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    while (expect_reg_pending) begin
      @(server_done);
    end
    expect_reg_pending = 1'b1;
    expect_reg_addr = addr;
    expect_reg_value = value;
    expect_reg_mask = mask;
    -> server_kick;
    while (expect_reg_pending) begin
      @(server_done);
    end
  endtask

  initial begin : expect_reg_server
    forever begin
      @(server_kick);
      if (!expect_reg_pending) begin
        continue;
      end
      expect_reg_body(expect_reg_addr, expect_reg_value, expect_reg_mask);
      expect_reg_pending = 1'b0;
      -> server_done;
    end
  end

  task automatic read_state(output int state, output logic [31:0] word);
    apb_read(ADDR_STATE, word);
    state = int'(word[2:0]);
  endtask

  // Poll STATE until it reads one of the states in the mask
  logic [7:0] wait_state_states;
  realtime wait_state_limit_ns;
  string wait_state_what;
  bit   wait_state_pending = 1'b0;

  task automatic wait_state_body(input logic [7:0] states, input realtime limit_ns,
                            input string what);
    int          state;
    logic [31:0] word;
    realtime     start;
    start = $realtime;
    forever begin
      read_state(state, word);
      if (states[state]) begin
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: state %0d after %0.0f ns", what, state, limit_ns));
        return;
      end
    end
  endtask

  task automatic wait_state(input logic [7:0] states, input realtime limit_ns, input string what);
    while (wait_state_pending) begin
      @(server_done);
    end
    wait_state_pending = 1'b1;
    wait_state_states = states;
    wait_state_limit_ns = limit_ns;
    wait_state_what = what;
    -> server_kick;
    while (wait_state_pending) begin
      @(server_done);
    end
  endtask

  initial begin : wait_state_server
    forever begin
      @(server_kick);
      if (!wait_state_pending) begin
        continue;
      end
      wait_state_body(wait_state_states, wait_state_limit_ns, wait_state_what);
      wait_state_pending = 1'b0;
      -> server_done;
    end
  end

  // ==========================================================================
  // Memory access through MEM_ADDR and MEM_DATA
  // ==========================================================================
  task automatic mem_write(input bit coefficient, input int address, input logic [63:0] word,
                           input bit refused = 1'b0);
    apb_write(ADDR_MEM_ADDR, {16'd0, coefficient, 6'd0, 9'(address)});
    apb_write(ADDR_MEM_DATA_HI, word[63:32]);
    apb_write(ADDR_MEM_DATA_LO, word[31:0], refused);
  endtask

  task automatic mem_read(input bit coefficient, input int address, output logic [63:0] word,
                          input bit refused = 1'b0);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(ADDR_MEM_ADDR, {16'd0, coefficient, 6'd0, 9'(address)});
    apb_read(ADDR_MEM_DATA_LO, low, refused);
    apb_read(ADDR_MEM_DATA_HI, high);
    word = {high, low};
  endtask

  // ==========================================================================
  // Case access
  // ==========================================================================
  function automatic logic [63:0] case_word(input int slot, input int index);
    case (slot)
      0:       return case0[index];
      1:       return case1[index];
      default: return case2[index];
    endcase
  endfunction

  task automatic load_case(input int slot, input string name);
    string path;
    path = {"tests/cases/bench/", name, ".hex"};
    case (slot)
      0:       $readmemh(path, case0);
      1:       $readmemh(path, case1);
      default: $readmemh(path, case2);
    endcase
    case_name[slot] = name;
    if (case_word(slot, 0) !== 64'(CASE_MAGIC)) begin
      fail($sformatf("case file %s missing or not a case", path));
      finish_run();
    end
  endtask

  function automatic logic [31:0] ref_sample(input int slot, input int n);
    return case_word(slot, CW_REF + n)[31:0];
  endfunction

  function automatic logic [31:0] obs_sample(input int slot, input int n);
    return case_word(slot, CW_OBS + n)[31:0];
  endfunction

  // ==========================================================================
  // Coefficient monitor and forward path
  // ==========================================================================
  // The forward path takes one coefficient per tx_clk cycle into a shadow
  // copy and applies the set when index 23 is written.
  logic [33:0] fwd_shadow [0:15][0:23];
  logic [33:0] fwd_active [0:15][0:23];
  int          fwd_applied [0:15];
  bit          mon_on        = 1'b0;
  bit          mon_in_send   = 1'b0;
  bit          mon_cut_ok    = 1'b0;
  int          mon_next      = 0;
  int          mon_set       = 0;
  int          mon_words     = 0;
  int          mon_sends     = 0;
  int          mon_cuts      = 0;
  realtime     mon_first_wr  = 0.0;
  int          mon_first_rise = 0;
  realtime     mon_last_wr   = 0.0;
  bit          coef_quiet    = 1'b0;

  // Words that every write of one set must carry, armed by a test around a
  // SEND whose set the bench knows
  logic [33:0] word_expect [0:23];
  bit          word_check    = 1'b0;
  int          word_set      = 0;

  always @(posedge tx_clk) begin
    if (mon_on) begin
      if ($isunknown(coef_wr)) begin
        fail("coef_wr unknown");
      end else if (coef_wr) begin
        mon_words++;
        mon_last_wr = $realtime;
        if (coef_quiet) begin
          fail("coef_wr high while its domain or the core is in reset");
        end
        if ($isunknown({coef_data, coef_index, coef_set})) begin
          fail("coefficient output unknown with coef_wr high");
        end else begin
          if (!mon_in_send) begin
            mon_first_wr   = $realtime;
            mon_first_rise = tx_rises - 1;
            if (coef_index !== 5'd0) begin
              fail($sformatf("send starts at index %0d", coef_index));
            end
            mon_in_send = 1'b1;
            mon_set     = int'(coef_set);
            mon_next    = int'(coef_index);
          end
          if (int'(coef_index) != mon_next || int'(coef_set) != mon_set) begin
            fail($sformatf("send of set %0d: index %0d set %0d, expected index %0d",
                           mon_set, coef_index, coef_set, mon_next));
          end
          if (word_check && int'(coef_set) == word_set && coef_index < 5'd24
              && coef_data !== word_expect[coef_index]) begin
            fail($sformatf("send of set %0d: index %0d carries 0x%09h, expected 0x%09h",
                           word_set, coef_index, coef_data, word_expect[coef_index]));
          end
          fwd_shadow[coef_set][coef_index] = coef_data;
          mon_next = int'(coef_index) + 1;
          if (coef_index == 5'd23) begin
            for (int i = 0; i < set_words; i++) begin
              fwd_active[coef_set][i] = fwd_shadow[coef_set][i];
            end
            fwd_applied[coef_set]++;
            mon_sends++;
            mon_in_send = 1'b0;
          end
        end
      end else if (mon_in_send) begin
        mon_in_send = 1'b0;
        mon_cuts++;
        if (!mon_cut_ok) begin
          fail($sformatf("send of set %0d stopped after index %0d", mon_set, mon_next - 1));
        end
      end
    end
  end

  // coef_data, coef_index and coef_set hold their last value while coef_wr
  // is low. A tx reset zeroes them, so the check waits eight tx_clk edges
  // after every fall of tx_rst_n.
  logic [42:0] coef_held     = 43'd0;
  int          tx_up_edges   = 0;

  always @(negedge tx_rst_n) begin
    tx_up_edges = 0;
  end

  always @(posedge tx_clk) begin
    if (tx_rst_n !== 1'b1) begin
      tx_up_edges = 0;
    end else if (tx_up_edges < 8) begin
      tx_up_edges++;
    end
    if (mon_on && tx_up_edges >= 8 && coef_wr === 1'b0
        && {coef_data, coef_index, coef_set} !== coef_held) begin
      fail($sformatf("coefficient outputs changed with coef_wr low: index %0d set %0d data 0x%09h, held index %0d set %0d data 0x%09h",
                     coef_index, coef_set, coef_data, coef_held[8:4], coef_held[3:0],
                     coef_held[42:9]));
    end
    coef_held = {coef_data, coef_index, coef_set};
  end

  // pready is high for exactly one pclk cycle, and prdata and pslverr change
  // only with it. The check waits eight pclk edges after every fall of
  // presetn, which clears them.
  logic [32:0] response_held  = 33'd0;
  bit          ready_before   = 1'b0;
  int          apb_up_edges   = 0;

  always @(negedge presetn) begin
    apb_up_edges = 0;
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_up_edges = 0;
    end else if (apb_up_edges < 8) begin
      apb_up_edges++;
    end
    if (mon_on && apb_up_edges >= 8) begin
      if (pready === 1'b1 && ready_before) begin
        fail("pready high in two consecutive pclk cycles");
      end
      if (pready !== 1'b1 && {pslverr, prdata} !== response_held) begin
        fail($sformatf("prdata 0x%08h and pslverr %b changed with pready low, held 0x%08h and %b",
                       prdata, pslverr, response_held[31:0], response_held[32]));
      end
    end
    ready_before  = (pready === 1'b1);
    response_held = {pslverr, prdata};
  end

  // Unknown values on the control outputs once the resets have acted
  bit x_watch = 1'b0;

  always @(posedge pclk) begin
    if (x_watch && presetn === 1'b1 && $isunknown({pready, irq})) begin
      fail("pready or irq unknown");
    end
  end

  // ==========================================================================
  // Reference and observation streams
  // ==========================================================================
  realtime ref_first_ns = 0.0;
  realtime obs_first_ns = 0.0;
  realtime obs_last_ns  = 0.0;
  realtime ref_last_ns  = 0.0;

  // Stream engines. Each drives its port with non-blocking assignments on
  // the edges of its clock, from the first edge at or after its start time,
  // so sample 0 is driven on that edge and taken by the design on the next.
  // A gap of one cycle goes in before sample gap_at (none when gap_at is 0
  // or less). The engines run as plain always blocks because clock-driven
  // loops in tasks cost more simulation time than the design itself.
  bit      ref_run      = 1'b0;
  int      ref_slot     = 0;
  int      ref_count    = 0;
  int      ref_gap_at   = 0;
  int      ref_next     = 0;
  bit      ref_gapped   = 1'b0;
  realtime ref_start_at = 0.0;
  event    ref_finished;

  bit      obs_run      = 1'b0;
  int      obs_slot     = 0;
  int      obs_count    = 0;
  int      obs_gap_at   = 0;
  int      obs_next     = 0;
  bit      obs_gapped   = 1'b0;
  realtime obs_start_at = 0.0;
  event    obs_finished;

  always @(posedge tx_clk) begin
    if (ref_run && $realtime >= ref_start_at - 0.001) begin
      if (ref_next == ref_count) begin
        ref_valid <= 1'b0;
        ref_data  <= 32'd0;
        ref_run = 1'b0;
        ref_last_ns = $realtime + SKEW;
        -> ref_finished;
      end else if (ref_next == ref_gap_at && ref_next > 0 && !ref_gapped) begin
        ref_valid <= 1'b0;
        ref_gapped = 1'b1;
      end else begin
        if (ref_next == 0) begin
          ref_first_ns = $realtime + SKEW;
        end
        ref_valid <= 1'b1;
        ref_data  <= ref_sample(ref_slot, ref_next);
        ref_next++;
      end
    end
  end

  always @(posedge orx_clk) begin
    if (obs_run && $realtime >= obs_start_at - 0.001) begin
      if (obs_next == obs_count) begin
        orx_valid <= 1'b0;
        orx_data  <= 32'd0;
        obs_run = 1'b0;
        obs_last_ns = $realtime + SKEW;
        -> obs_finished;
      end else if (obs_next == obs_gap_at && obs_next > 0 && !obs_gapped) begin
        orx_valid <= 1'b0;
        obs_gapped = 1'b1;
      end else begin
        if (obs_next == 0) begin
          obs_first_ns = $realtime + SKEW;
        end
        orx_valid <= 1'b1;
        orx_data  <= obs_sample(obs_slot, obs_next);
        obs_next++;
      end
    end
  end

  task automatic start_ref(input int slot, input int count, input int gap_at,
                           input realtime start_at);
    ref_slot     = slot;
    ref_count    = count;
    ref_gap_at   = gap_at;
    ref_next     = 0;
    ref_gapped   = 1'b0;
    ref_start_at = start_at;
    ref_run      = 1'b1;
  endtask

  task automatic start_obs(input int slot, input int count, input int gap_at,
                           input realtime start_at);
    obs_slot     = slot;
    obs_count    = count;
    obs_gap_at   = gap_at;
    obs_next     = 0;
    obs_gapped   = 1'b0;
    obs_start_at = start_at;
    obs_run      = 1'b1;
  endtask

  event burst_done;

  // Rising edges of the generated clocks
  function automatic realtime tx_edge_after(input realtime t);
    realtime first;
    int      n;
    first = core_half_ps / 1000.0;
    n = int'($ceil((t - first) / tx_period - 1.0e-6));
    if (n < 0) begin
      n = 0;
    end
    return first + n * tx_period;
  endfunction

  function automatic realtime orx_edge_nearest(input realtime t);
    realtime first;
    int      n;
    first = orx_phase_ps / 1000.0;
    n = int'($floor((t - first) / orx_period + 0.5));
    if (n < 0) begin
      n = 0;
    end
    return first + n * orx_period;
  endfunction

  // One burst on both streams with the first samples time-aligned. The
  // reference starts after the first tx_clk edge at or after t, and the
  // observation after the orx_clk edge that puts its first sampling edge
  // nearest the first sampling edge of the reference. t must lie at least
  // 5 ns ahead.
  realtime burst_at_t;
  int burst_at_ref_slot;
  int burst_at_obs_slot;
  bit burst_at_ref_on;
  bit burst_at_obs_on;
  int burst_at_ref_gap;
  int burst_at_obs_gap;
  bit   burst_at_pending = 1'b0;

  task automatic burst_at_body(input realtime t, input int ref_slot, input int obs_slot,
                          input bit ref_on = 1'b1, input bit obs_on = 1'b1,
                          input int ref_gap = 0, input int obs_gap = 0);
    realtime ref_edge;
    realtime obs_edge;
    realtime now;
    now      = $realtime;
    ref_edge = tx_edge_after(t);
    obs_edge = orx_edge_nearest(ref_edge + tx_period - orx_period);
    if (obs_edge < now + 0.01) begin
      obs_edge = obs_edge + orx_period;
    end
    if (obs_on) begin
      start_obs(obs_slot, 1024, obs_gap, obs_edge);
    end
    if (ref_on) begin
      start_ref(ref_slot, 2048, ref_gap, ref_edge);
    end
    while (ref_run || obs_run) begin
      @(ref_finished or obs_finished);
    end
    -> burst_done;
  endtask

  task automatic burst_at(input realtime t, input int ref_slot, input int obs_slot, input bit ref_on = 1'b1, input bit obs_on = 1'b1, input int ref_gap = 0, input int obs_gap = 0);
    while (burst_at_pending) begin
      @(server_done);
    end
    burst_at_pending = 1'b1;
    burst_at_t = t;
    burst_at_ref_slot = ref_slot;
    burst_at_obs_slot = obs_slot;
    burst_at_ref_on = ref_on;
    burst_at_obs_on = obs_on;
    burst_at_ref_gap = ref_gap;
    burst_at_obs_gap = obs_gap;
    -> server_kick;
    while (burst_at_pending) begin
      @(server_done);
    end
  endtask

  initial begin : burst_at_server
    forever begin
      @(server_kick);
      if (!burst_at_pending) begin
        continue;
      end
      burst_at_body(burst_at_t, burst_at_ref_slot, burst_at_obs_slot, burst_at_ref_on, burst_at_obs_on, burst_at_ref_gap, burst_at_obs_gap);
      burst_at_pending = 1'b0;
      -> server_done;
    end
  end

  task automatic burst(input int ref_slot, input int obs_slot,
                       input bit ref_on = 1'b1, input bit obs_on = 1'b1,
                       input int ref_gap = 0, input int obs_gap = 0);
    burst_at($realtime + 10.0, ref_slot, obs_slot, ref_on, obs_on, ref_gap, obs_gap);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  localparam int D_CORE = 0;
  localparam int D_TX   = 1;
  localparam int D_ORX  = 2;
  localparam int D_APB  = 3;

  // Minimum reset lengths in cycles of each domain's own clock
  int reset_min [0:3];

  function automatic string domain_name(input int domain);
    case (domain)
      D_CORE:  return "core_rst_n";
      D_TX:    return "tx_rst_n";
      D_ORX:   return "orx_rst_n";
      default: return "presetn";
    endcase
  endfunction

  task automatic set_reset(input int domain, input logic level);
    case (domain)
      D_CORE:  core_rst_n = level;
      D_TX:    tx_rst_n   = level;
      D_ORX:   orx_rst_n  = level;
      default: presetn    = level;
    endcase
  endtask

  task automatic domain_tick(input int domain);
    case (domain)
      D_CORE:  @(posedge core_clk);
      D_TX:    @(posedge tx_clk);
      D_ORX:   @(posedge orx_clk);
      default: @(posedge pclk);
    endcase
    #(SKEW);
  endtask

  // coef_wr must stay low from shortly after tx or core reset is asserted
  // until it is released. The synchronizer takes two tx_clk edges to apply
  // an assertion, so the check starts after four.
  int quiet_holders = 0;

  task automatic quiet_coefficients(input int domain);
    if (domain == D_CORE || domain == D_TX) begin
      fork
        begin
          repeat (4) begin
            @(posedge tx_clk);
          end
          if (core_rst_n === 1'b0 || tx_rst_n === 1'b0) begin
            quiet_holders++;
            coef_quiet = 1'b1;
            while (core_rst_n !== 1'b1 || tx_rst_n !== 1'b1) begin
              @(posedge tx_clk);
            end
            quiet_holders--;
            if (quiet_holders == 0) begin
              coef_quiet = 1'b0;
            end
          end
        end
      join_none
    end
  endtask

  // Assert one reset now and release it just after its length in own clock
  // edges. The caller decides when the pulse starts.
  task automatic pulse_reset(input int domain, input int cycles);
    set_reset(domain, 1'b0);
    quiet_coefficients(domain);
    repeat (cycles) begin
      domain_tick(domain);
    end
    set_reset(domain, 1'b1);
  endtask

  task automatic release_resets();
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    orx_rst_n  = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    orx_rst_n  = 1'b0;
    presetn    = 1'b0;
    #200.0;
    @(negedge core_clk);
    release_resets();
    #200.0;
    x_watch = 1'b1;
    mon_on  = 1'b1;
  endtask

  // Every reset from time zero at its minimum length only, so that the block
  // starts from whatever state the simulator gives it
  task automatic power_on_min();
    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    orx_rst_n  = 1'b0;
    presetn    = 1'b0;
    fork
      pulse_reset(D_CORE, reset_min[D_CORE]);
      pulse_reset(D_TX, reset_min[D_TX]);
      pulse_reset(D_ORX, reset_min[D_ORX]);
      pulse_reset(D_APB, reset_min[D_APB]);
    join
    #(50.0);
    x_watch = 1'b1;
    mon_on  = 1'b1;
  endtask

  // ==========================================================================
  // Bench copy of the coefficient store
  // ==========================================================================
  logic [33:0] stored [0:15][0:31];
  bit          stored_known [0:15];
  logic [15:0] stale_expect = 16'hFFFF;
  bit          stale_known  = 1'b1;

  // Arm the per-word check for a send of set from the bench copy
  task automatic expect_words(input int set);
    for (int i = 0; i < set_words; i++) begin
      word_expect[i] = stored[set][i];
    end
    word_set   = set;
    word_check = stored_known[set];
  endtask

  task automatic read_id();
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    check(id[31:4] === 28'h5444501, $sformatf("ID reads 0x%08h", id));
    lanes = int'(id[3:0]);
    check(lanes >= 3 && lanes <= 8, $sformatf("ID gives %0d lanes", lanes));
    if (lanes < 3) begin
      lanes = 8;
    end
    slots = (324 + lanes - 1) / lanes;
  endtask

  // ==========================================================================
  // Sets, masks and configuration
  // ==========================================================================
  int write_set_set;
  int write_set_slot;
  int write_set_base;
  bit write_set_refused;
  bit   write_set_pending = 1'b0;

  task automatic write_set_body(input int set, input int slot, input int base,
                           input bit refused = 1'b0);
    apb_write(ADDR_MEM_ADDR, 32'h8000 | (set * 32));
    for (int i = 0; i < set_words; i++) begin
      apb_write(ADDR_MEM_DATA_HI, {30'd0, case_word(slot, base + i)[33:32]});
      apb_write(ADDR_MEM_DATA_LO, case_word(slot, base + i)[31:0], refused);
      if (!refused) begin
        stored[set][i] = case_word(slot, base + i)[33:0];
      end
    end
    if (!refused) begin
      stale_expect[set] = 1'b1;
      stored_known[set] = 1'b1;
    end
  endtask

  task automatic write_set(input int set, input int slot, input int base, input bit refused = 1'b0);
    while (write_set_pending) begin
      @(server_done);
    end
    write_set_pending = 1'b1;
    write_set_set = set;
    write_set_slot = slot;
    write_set_base = base;
    write_set_refused = refused;
    -> server_kick;
    while (write_set_pending) begin
      @(server_done);
    end
  endtask

  initial begin : write_set_server
    forever begin
      @(server_kick);
      if (!write_set_pending) begin
        continue;
      end
      write_set_body(write_set_set, write_set_slot, write_set_base, write_set_refused);
      write_set_pending = 1'b0;
      -> server_done;
    end
  end

  // A pattern that no case produces, written to a target set beforehand so
  // that a set left unwritten can be told from a written one
  int write_sentinel_set;
  bit   write_sentinel_pending = 1'b0;

  task automatic write_sentinel_body(input int set);
    logic [33:0] word;
    apb_write(ADDR_MEM_ADDR, 32'h8000 | (set * 32));
    for (int i = 0; i < set_words; i++) begin
      word = {17'(16'h5A00 + i), 17'(17'h1A5A5 - i)};
      apb_write(ADDR_MEM_DATA_HI, {30'd0, word[33:32]});
      apb_write(ADDR_MEM_DATA_LO, word[31:0]);
      stored[set][i] = word;
    end
    stored_known[set] = 1'b1;
    stale_expect[set] = 1'b1;
  endtask

  task automatic write_sentinel(input int set);
    while (write_sentinel_pending) begin
      @(server_done);
    end
    write_sentinel_pending = 1'b1;
    write_sentinel_set = set;
    -> server_kick;
    while (write_sentinel_pending) begin
      @(server_done);
    end
  endtask

  initial begin : write_sentinel_server
    forever begin
      @(server_kick);
      if (!write_sentinel_pending) begin
        continue;
      end
      write_sentinel_body(write_sentinel_set);
      write_sentinel_pending = 1'b0;
      -> server_done;
    end
  end

  int check_set_set;
  string check_set_what;
  bit   check_set_pending = 1'b0;

  task automatic check_set_body(input int set, input string what);
    logic [31:0] low;
    logic [31:0] high;
    int          wrong;
    wrong = 0;
    if (!stored_known[set]) begin
      return;
    end
    apb_write(ADDR_MEM_ADDR, 32'h8000 | (set * 32));
    for (int i = 0; i < set_words; i++) begin
      apb_read(ADDR_MEM_DATA_LO, low);
      apb_read(ADDR_MEM_DATA_HI, high);
      if ({high[1:0], low} !== stored[set][i] || high[31:2] !== 30'd0) begin
        if (wrong < 3) begin
          fail($sformatf("%s: set %0d index %0d reads 0x%09h, expected 0x%09h",
                         what, set, i, {high, low}, stored[set][i]));
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d words of set %0d differ", what, wrong, set));
  endtask

  task automatic check_set(input int set, input string what);
    while (check_set_pending) begin
      @(server_done);
    end
    check_set_pending = 1'b1;
    check_set_set = set;
    check_set_what = what;
    -> server_kick;
    while (check_set_pending) begin
      @(server_done);
    end
  endtask

  initial begin : check_set_server
    forever begin
      @(server_kick);
      if (!check_set_pending) begin
        continue;
      end
      check_set_body(check_set_set, check_set_what);
      check_set_pending = 1'b0;
      -> server_done;
    end
  end

  int write_mask_set;
  int write_mask_slot;
  bit   write_mask_pending = 1'b0;

  task automatic write_mask_body(input int set, input int slot);
    apb_write(ADDR_MEM_ADDR, set * 16);
    for (int i = 0; i < mask_taps; i++) begin
      apb_write(ADDR_MEM_DATA_HI, case_word(slot, CW_MASK + i)[63:32]);
      apb_write(ADDR_MEM_DATA_LO, case_word(slot, CW_MASK + i)[31:0]);
    end
  endtask

  task automatic write_mask(input int set, input int slot);
    while (write_mask_pending) begin
      @(server_done);
    end
    write_mask_pending = 1'b1;
    write_mask_set = set;
    write_mask_slot = slot;
    -> server_kick;
    while (write_mask_pending) begin
      @(server_done);
    end
  endtask

  initial begin : write_mask_server
    forever begin
      @(server_kick);
      if (!write_mask_pending) begin
        continue;
      end
      write_mask_body(write_mask_set, write_mask_slot);
      write_mask_pending = 1'b0;
      -> server_done;
    end
  end

  int check_mask_set;
  int check_mask_slot;
  string check_mask_what;
  bit   check_mask_pending = 1'b0;

  task automatic check_mask_body(input int set, input int slot, input string what);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(ADDR_MEM_ADDR, set * 16);
    for (int i = 0; i < mask_taps; i++) begin
      apb_read(ADDR_MEM_DATA_LO, low);
      apb_read(ADDR_MEM_DATA_HI, high);
      check({high, low} === case_word(slot, CW_MASK + i),
            $sformatf("%s: mask set %0d tap %0d reads 0x%016h, expected 0x%016h",
                      what, set, i, {high, low}, case_word(slot, CW_MASK + i)));
    end
  endtask

  task automatic check_mask(input int set, input int slot, input string what);
    while (check_mask_pending) begin
      @(server_done);
    end
    check_mask_pending = 1'b1;
    check_mask_set = set;
    check_mask_slot = slot;
    check_mask_what = what;
    -> server_kick;
    while (check_mask_pending) begin
      @(server_done);
    end
  endtask

  initial begin : check_mask_server
    forever begin
      @(server_kick);
      if (!check_mask_pending) begin
        continue;
      end
      check_mask_body(check_mask_set, check_mask_slot, check_mask_what);
      check_mask_pending = 1'b0;
      -> server_done;
    end
  end

  function automatic int target_of(input int slot);
    return int'(case_word(slot, CW_CONFIG)[3:0]);
  endfunction

  function automatic int source_of(input int slot);
    return int'(case_word(slot, CW_CONFIG)[7:4]);
  endfunction

  int configure_slot;
  int configure_retries;
  bit   configure_pending = 1'b0;

  task automatic configure_body(input int slot, input int retries = -1);
    logic [31:0] config_word;
    config_word = case_word(slot, CW_CONFIG)[31:0];
    if (retries >= 0) begin
      config_word[14:12] = 3'(retries);
    end
    apb_write(ADDR_CONFIG, config_word);
    apb_write(ADDR_THRESHOLD, case_word(slot, CW_THRESHOLD)[31:0]);
    apb_write(ADDR_DIAG_LOAD, case_word(slot, CW_DIAG_LOAD)[31:0]);
    apb_write(ADDR_GAIN, case_word(slot, CW_GAIN)[31:0]);
    apb_write(ADDR_SHIFT, case_word(slot, CW_SHIFT)[31:0]);
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    expect_reg(ADDR_CONFIG, config_word, 32'h0000_7FFF);
  endtask

  task automatic configure(input int slot, input int retries = -1);
    while (configure_pending) begin
      @(server_done);
    end
    configure_pending = 1'b1;
    configure_slot = slot;
    configure_retries = retries;
    -> server_kick;
    while (configure_pending) begin
      @(server_done);
    end
  endtask

  initial begin : configure_server
    forever begin
      @(server_kick);
      if (!configure_pending) begin
        continue;
      end
      configure_body(configure_slot, configure_retries);
      configure_pending = 1'b0;
      -> server_done;
    end
  end

  // ==========================================================================
  // Sends
  // ==========================================================================
  // Wait on tx_clk until the forward path has applied count more sets
  task automatic wait_sends(input int count, input realtime limit_ns, input string what);
    int      goal;
    realtime start;
    goal  = mon_sends + count;
    start = $realtime;
    while (mon_sends < goal) begin
      @(posedge tx_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %0d of %0d sends seen", what, mon_sends - goal + count, count));
        return;
      end
    end
  endtask

  int check_forward_set;
  string check_forward_what;
  bit   check_forward_pending = 1'b0;

  task automatic check_forward_body(input int set, input string what);
    int wrong;
    wrong = 0;
    if (!stored_known[set]) begin
      return;
    end
    for (int i = 0; i < set_words; i++) begin
      if (fwd_active[set][i] !== stored[set][i]) begin
        if (wrong < 3) begin
          fail($sformatf("%s: forward path set %0d index %0d holds 0x%09h, expected 0x%09h",
                         what, set, i, fwd_active[set][i], stored[set][i]));
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d coefficients of set %0d differ in the forward path",
                                what, wrong, set));
  endtask

  task automatic check_forward(input int set, input string what);
    while (check_forward_pending) begin
      @(server_done);
    end
    check_forward_pending = 1'b1;
    check_forward_set = set;
    check_forward_what = what;
    -> server_kick;
    while (check_forward_pending) begin
      @(server_done);
    end
  endtask

  initial begin : check_forward_server
    forever begin
      @(server_kick);
      if (!check_forward_pending) begin
        continue;
      end
      check_forward_body(check_forward_set, check_forward_what);
      check_forward_pending = 1'b0;
      -> server_done;
    end
  end

  // SEND from Idle, with the port and the status checked
  realtime send_latency = 0.0;

  int send_set_set;
  string send_set_what;
  bit   send_set_pending = 1'b0;

  task automatic send_set_body(input int set, input string what);
    logic [31:0] status;
    realtime     started;
    expect_words(set);
    apb_write(ADDR_CTRL, CTRL_SEND | (set << 8));
    started = apb_started;
    wait_sends(1, 2000.0, what);
    word_check = 1'b0;
    send_latency = mon_first_wr - started;
    check(mon_set == set, $sformatf("%s: set %0d sent instead of %0d", what, mon_set, set));
    check_forward(set, what);
    wait_state(8'b0000_0001, 2000.0, what);
    apb_read(ADDR_STATUS, status);
    check(status[ST_SEND] === 1'b1, $sformatf("%s: STATUS 0x%08h without send done", what, status));
    apb_write(ADDR_STATUS, 32'h4);
    stale_expect[set] = 1'b0;
  endtask

  task automatic send_set(input int set, input string what);
    while (send_set_pending) begin
      @(server_done);
    end
    send_set_pending = 1'b1;
    send_set_set = set;
    send_set_what = what;
    -> server_kick;
    while (send_set_pending) begin
      @(server_done);
    end
  endtask

  initial begin : send_set_server
    forever begin
      @(server_kick);
      if (!send_set_pending) begin
        continue;
      end
      send_set_body(send_set_set, send_set_what);
      send_set_pending = 1'b0;
      -> server_done;
    end
  end

  string check_stale_what;
  bit   check_stale_pending = 1'b0;

  task automatic check_stale_body(input string what);
    logic [31:0] word;
    apb_read(ADDR_STALE, word);
    if (stale_known) begin
      check(word === {16'd0, stale_expect},
            $sformatf("%s: STALE 0x%08h, expected 0x%08h", what, word, stale_expect));
    end
    stale_expect = word[15:0];
    stale_known  = 1'b1;
  endtask

  task automatic check_stale(input string what);
    while (check_stale_pending) begin
      @(server_done);
    end
    check_stale_pending = 1'b1;
    check_stale_what = what;
    -> server_kick;
    while (check_stale_pending) begin
      @(server_done);
    end
  endtask

  initial begin : check_stale_server
    forever begin
      @(server_kick);
      if (!check_stale_pending) begin
        continue;
      end
      check_stale_body(check_stale_what);
      check_stale_pending = 1'b0;
      -> server_done;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  // irq follows a change of STATUS, ERROR or IRQ_ENABLE within three pclk
  // cycles after pready.
  bit check_irq_level;
  string check_irq_what;
  bit   check_irq_pending = 1'b0;

  task automatic check_irq_body(input bit level, input string what);
    repeat (4) begin
      pclk_tick();
    end
    check(irq === level, $sformatf("%s: irq %b, expected %b", what, irq, level));
  endtask

  task automatic check_irq(input bit level, input string what);
    while (check_irq_pending) begin
      @(server_done);
    end
    check_irq_pending = 1'b1;
    check_irq_level = level;
    check_irq_what = what;
    -> server_kick;
    while (check_irq_pending) begin
      @(server_done);
    end
  endtask

  initial begin : check_irq_server
    forever begin
      @(server_kick);
      if (!check_irq_pending) begin
        continue;
      end
      check_irq_body(check_irq_level, check_irq_what);
      check_irq_pending = 1'b0;
      -> server_done;
    end
  end

  bit   clear_status_pending = 1'b0;

  task automatic clear_status_body();
    apb_write(ADDR_STATUS, 32'hF);
    apb_write(ADDR_ERROR, 32'h1FF);
  endtask

  task automatic clear_status();
    while (clear_status_pending) begin
      @(server_done);
    end
    clear_status_pending = 1'b1;
    -> server_kick;
    while (clear_status_pending) begin
      @(server_done);
    end
  endtask

  initial begin : clear_status_server
    forever begin
      @(server_kick);
      if (!clear_status_pending) begin
        continue;
      end
      clear_status_body();
      clear_status_pending = 1'b0;
      -> server_done;
    end
  end

  // ==========================================================================
  // Adaptation
  // ==========================================================================
  // A case's preparation in Idle: configuration, mask of the target set, the
  // source set written and sent, status cleared.
  int prepare_slot;
  int prepare_retries;
  bit   prepare_pending = 1'b0;

  task automatic prepare_body(input int slot, input int retries = -1);
    int target;
    int source;
    target = target_of(slot);
    source = source_of(slot);
    configure(slot, retries);
    write_mask(target, slot);
    write_set(source, slot, CW_SOURCE);
    if (target != source) begin
      write_sentinel(target);
    end
    send_set(source, {case_name[slot], ": source set"});
    clear_status();
  endtask

  task automatic prepare(input int slot, input int retries = -1);
    while (prepare_pending) begin
      @(server_done);
    end
    prepare_pending = 1'b1;
    prepare_slot = slot;
    prepare_retries = retries;
    -> server_kick;
    while (prepare_pending) begin
      @(server_done);
    end
  endtask

  initial begin : prepare_server
    forever begin
      @(server_kick);
      if (!prepare_pending) begin
        continue;
      end
      prepare_body(prepare_slot, prepare_retries);
      prepare_pending = 1'b0;
      -> server_done;
    end
  end

  task automatic arm(input bit refused = 1'b0);
    apb_write(ADDR_CTRL, CTRL_ARM, refused);
  endtask

  // Wait for Idle, polling STATE with a pause between reads
  realtime wait_idle_limit_ns;
  realtime wait_idle_pause_ns;
  string wait_idle_what;
  bit   wait_idle_pending = 1'b0;

  task automatic wait_idle_body(input realtime limit_ns, input realtime pause_ns, input string what);
    int          state;
    logic [31:0] word;
    realtime     start;
    start = $realtime;
    forever begin
      read_state(state, word);
      if (state == S_IDLE) begin
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: still in state %0d after %0.0f ns", what, state, limit_ns));
        return;
      end
      #(pause_ns);
    end
  endtask

  task automatic wait_idle(input realtime limit_ns, input realtime pause_ns, input string what);
    while (wait_idle_pending) begin
      @(server_done);
    end
    wait_idle_pending = 1'b1;
    wait_idle_limit_ns = limit_ns;
    wait_idle_pause_ns = pause_ns;
    wait_idle_what = what;
    -> server_kick;
    while (wait_idle_pending) begin
      @(server_done);
    end
  endtask

  initial begin : wait_idle_server
    forever begin
      @(server_kick);
      if (!wait_idle_pending) begin
        continue;
      end
      wait_idle_body(wait_idle_limit_ns, wait_idle_pause_ns, wait_idle_what);
      wait_idle_pending = 1'b0;
      -> server_done;
    end
  end

  // Time an adaptation may take from the end of its burst
  function automatic realtime adaptation_ns();
    return (1025.0 * slots + 40000.0) * core_period;
  endfunction

  // The outcome of an adaptation of slot against its case file: status,
  // error, state fields, rho, the port and the stored target set.
  int check_outcome_slot;
  int check_outcome_sends_before;
  int check_outcome_align_errors;
  string check_outcome_what;
  bit   check_outcome_pending = 1'b0;

  task automatic check_outcome_body(input int slot, input int sends_before, input int align_errors,
                               input string what);
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] state;
    logic [31:0] rho;
    logic [31:0] expected_state;
    int          target;
    bit          sent;
    bit          written;
    target  = target_of(slot);
    sent    = case_word(slot, CW_SENT)[0];
    written = case_word(slot, CW_SENT)[1];
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_ERROR, error);
    apb_read(ADDR_STATE, state);
    apb_read(ADDR_RHO, rho);
    expected_state = case_word(slot, CW_STATE)[31:0];
    expected_state[7:4] = 4'(align_errors);
    check(status[3:0] === case_word(slot, CW_STATUS)[3:0],
          $sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status,
                    case_word(slot, CW_STATUS)[31:0]));
    check(error[8:0] === case_word(slot, CW_ERROR)[8:0],
          $sformatf("%s: ERROR 0x%08h, expected 0x%08h", what, error,
                    case_word(slot, CW_ERROR)[31:0]));
    check(state === expected_state,
          $sformatf("%s: STATE 0x%08h, expected 0x%08h", what, state, expected_state));
    check(rho === case_word(slot, CW_RHO)[31:0],
          $sformatf("%s: RHO 0x%08h, expected 0x%08h", what, rho, case_word(slot, CW_RHO)[31:0]));
    check(irq === 1'b1, $sformatf("%s: irq low with STATUS 0x%08h", what, status));
    if (written) begin
      for (int i = 0; i < set_words; i++) begin
        stored[target][i] = case_word(slot, CW_RESULT + i)[33:0];
      end
      stale_expect[target] = !sent;
    end
    check(mon_sends == sends_before + (sent ? 1 : 0),
          $sformatf("%s: %0d sends, expected %0d", what, mon_sends - sends_before, sent ? 1 : 0));
    if (sent) begin
      check(mon_set == target, $sformatf("%s: set %0d sent, expected %0d", what, mon_set, target));
      check_forward(target, what);
    end
    if (sent) begin
      check_moves(slot, what);
    end
    check_set(target, what);
    check_stale(what);
    clear_status();
    check_irq(1'b0, what);
  endtask

  task automatic check_outcome(input int slot, input int sends_before, input int align_errors, input string what);
    while (check_outcome_pending) begin
      @(server_done);
    end
    check_outcome_pending = 1'b1;
    check_outcome_slot = slot;
    check_outcome_sends_before = sends_before;
    check_outcome_align_errors = align_errors;
    check_outcome_what = what;
    -> server_kick;
    while (check_outcome_pending) begin
      @(server_done);
    end
  endtask

  initial begin : check_outcome_server
    forever begin
      @(server_kick);
      if (!check_outcome_pending) begin
        continue;
      end
      check_outcome_body(check_outcome_slot, check_outcome_sends_before, check_outcome_align_errors, check_outcome_what);
      check_outcome_pending = 1'b0;
      -> server_done;
    end
  end

  // Largest change of a coefficient part against the source set, held to
  // the bounds in the case file
  int check_moves_slot;
  string check_moves_what;
  bit   check_moves_pending = 1'b0;

  task automatic check_moves_body(input int slot, input string what);
    int largest;
    int difference;
    largest = 0;
    for (int i = 0; i < set_words; i++) begin
      for (int part = 0; part < stream_count; part++) begin
        difference = int'($signed(case_word(slot, CW_RESULT + i)[17 * part +: 17]))
                   - int'($signed(case_word(slot, CW_SOURCE + i)[17 * part +: 17]));
        if (difference < 0) begin
          difference = -difference;
        end
        if (difference > largest) begin
          largest = difference;
        end
      end
    end
    note($sformatf("%s: largest coefficient move %0d LSB", what, largest));
    check(largest <= int'(case_word(slot, CW_MAX_MOVE)[31:0] & 32'h7FFF_FFFF)
          && largest >= int'(case_word(slot, CW_MIN_MOVE)[31:0]),
          $sformatf("%s: coefficient move %0d LSB outside %0d to %0d", what, largest,
                    case_word(slot, CW_MIN_MOVE)[31:0], case_word(slot, CW_MAX_MOVE)[31:0]));
  endtask

  task automatic check_moves(input int slot, input string what);
    while (check_moves_pending) begin
      @(server_done);
    end
    check_moves_pending = 1'b1;
    check_moves_slot = slot;
    check_moves_what = what;
    -> server_kick;
    while (check_moves_pending) begin
      @(server_done);
    end
  endtask

  initial begin : check_moves_server
    forever begin
      @(server_kick);
      if (!check_moves_pending) begin
        continue;
      end
      check_moves_body(check_moves_slot, check_moves_what);
      check_moves_pending = 1'b0;
      -> server_done;
    end
  end

  // A whole adaptation of slot from Idle
  int adapt_slot;
  string adapt_what;
  realtime adapt_armed_ns;
  bit   adapt_pending = 1'b0;

  task automatic adapt_body(input int slot, input string what, input realtime armed_ns = 200.0);
    int sends;
    prepare(slot);
    sends = mon_sends;
    arm();
    #(armed_ns);
    burst(slot, slot);
    wait_idle(adaptation_ns(), 500.0, what);
    check_outcome(slot, sends, 0, what);
  endtask

  task automatic adapt(input int slot, input string what, input realtime armed_ns = 200.0);
    while (adapt_pending) begin
      @(server_done);
    end
    adapt_pending = 1'b1;
    adapt_slot = slot;
    adapt_what = what;
    adapt_armed_ns = armed_ns;
    -> server_kick;
    while (adapt_pending) begin
      @(server_done);
    end
  endtask

  initial begin : adapt_server
    forever begin
      @(server_kick);
      if (!adapt_pending) begin
        continue;
      end
      adapt_body(adapt_slot, adapt_what, adapt_armed_ns);
      adapt_pending = 1'b0;
      -> server_done;
    end
  end

  // ==========================================================================
  // Common steps of the tests
  // ==========================================================================
  // Read that takes any answer, for use while a domain may be in reset
  task automatic read_any(input logic [11:0] addr, output logic [31:0] data,
                          output logic refused);
    apb_transfer(1'b0, addr, 32'd0);
    data    = apb_rdata;
    refused = apb_error;
  endtask

  // Wait until the core answers again and the engine is Idle, then clear
  // every status and error bit
  string settle_what;
  bit   settle_pending = 1'b0;

  task automatic settle_body(input string what);
    logic [31:0] word;
    logic        refused;
    realtime     start;
    start = $realtime;
    forever begin
      read_any(ADDR_STATE, word, refused);
      if (!apb_cut && refused === 1'b0 && word[2:0] == 3'(S_IDLE)) begin
        break;
      end
      if ($realtime - start > adaptation_ns()) begin
        fail($sformatf("%s: engine not back in Idle (STATE 0x%08h, pslverr %b)",
                       what, word, refused));
        break;
      end
      #(100.0);
    end
    clear_status();
  endtask

  task automatic settle(input string what);
    while (settle_pending) begin
      @(server_done);
    end
    settle_pending = 1'b1;
    settle_what = what;
    -> server_kick;
    while (settle_pending) begin
      @(server_done);
    end
  endtask

  initial begin : settle_server
    forever begin
      @(server_kick);
      if (!settle_pending) begin
        continue;
      end
      settle_body(settle_what);
      settle_pending = 1'b0;
      -> server_done;
    end
  end

  // Time of the first coefficient write of an adaptation, after the end of
  // its observation burst, taken from an undisturbed run
  realtime send_after_obs = 0.0;

  // Arm and run the burst of slot; returns once the burst has ended
  int arm_and_burst_slot;
  realtime arm_and_burst_armed_ns;
  bit   arm_and_burst_pending = 1'b0;

  task automatic arm_and_burst_body(input int slot, input realtime armed_ns = 300.0);
    arm();
    #(armed_ns);
    burst(slot, slot);
  endtask

  task automatic arm_and_burst(input int slot, input realtime armed_ns = 300.0);
    while (arm_and_burst_pending) begin
      @(server_done);
    end
    arm_and_burst_pending = 1'b1;
    arm_and_burst_slot = slot;
    arm_and_burst_armed_ns = armed_ns;
    -> server_kick;
    while (arm_and_burst_pending) begin
      @(server_done);
    end
  endtask

  initial begin : arm_and_burst_server
    forever begin
      @(server_kick);
      if (!arm_and_burst_pending) begin
        continue;
      end
      arm_and_burst_body(arm_and_burst_slot, arm_and_burst_armed_ns);
      arm_and_burst_pending = 1'b0;
      -> server_done;
    end
  end

  // Start an APB write so that its setup phase begins at time t
  task automatic apb_write_at(input realtime t, input logic [11:0] addr,
                              input logic [31:0] data);
    pclk_rise_at(t);
    apb_transfer(1'b1, addr, data, 1'b1);
  endtask

  // Main coefficient (index 0, I part) applied by the forward path, held to
  // a range in LSB of 2^-15
  task automatic check_main_coefficient(input int set, input int low, input int high,
                                        input string what);
    int value;
    value = int'($signed(fwd_active[set][0][33:17]));
    note($sformatf("%s: main coefficient of set %0d is %0d / 32768", what, set, value));
    check(value >= low && value <= high,
          $sformatf("%s: main coefficient %0d outside %0d to %0d", what, value, low, high));
  endtask

  // ==========================================================================
  // R1: mask delay and observation weighting
  // ==========================================================================
  // With a mask of gain 0.5 in band and g y = x, the error is zero only if
  // the observation is filtered by taps matched to the mask. Unweighted
  // observation taps would drive the main coefficient towards zero.
  task automatic test_mask_delay();
    load_case(0, "mask_d4");
    load_case(1, "mask_off");
    load_case(2, "mask_half");
    adapt(0, "mask delay D = 4");
    adapt(1, "observation taps one sample off");
    adapt(2, "mask gain 0.5, observation taps matched");
    check_main_coefficient(target_of(2), 32768 - 64, 32768 + 64,
                           "mask gain 0.5, observation taps matched");
  endtask

  // ==========================================================================
  // R7: CW tone, all-zero capture, saturation and breakdown
  // ==========================================================================
  task automatic test_signals();
    load_case(0, "cw");
    adapt(0, "CW tone");
    load_case(0, "zero");
    adapt(0, "all-zero capture");
    load_case(0, "saturate");
    adapt(0, "saturating gain");
    load_case(0, "breakdown");
    adapt(0, "negative diagonal load");
    test_warm_start();
    test_peak_sum();
  endtask

  // ==========================================================================
  // Warm start from the source set
  // ==========================================================================
  // Source set 0 runs at 1.0 and target set 1 is zero. The solver must start
  // from the source set, so the set sent is 1.0 plus a small correction.
  task automatic test_warm_start();
    int sends;
    int target;
    int source;
    load_case(0, "warm_start");
    target = target_of(0);
    source = source_of(0);
    prepare(0);
    apb_write(ADDR_MEM_ADDR, 32'h8000 | (target * 32));
    for (int i = 0; i < set_words; i++) begin
      apb_write(ADDR_MEM_DATA_HI, 32'd0);
      apb_write(ADDR_MEM_DATA_LO, 32'd0);
      stored[target][i] = 34'd0;
    end
    check_set(source, "warm start: source set");
    check_set(target, "warm start: zero target set");
    sends = mon_sends;
    arm();
    #(200.0);
    burst(0, 0);
    wait_idle(adaptation_ns(), 500.0, "warm start");
    check_outcome(0, sends, 0, "warm start");
    check_main_coefficient(target, 32768 - 1024, 32768 + 1024, "warm start");
  endtask

  // ==========================================================================
  // Largest band filter sum
  // ==========================================================================
  // Every tap at -2 - 2j against reference samples of -1 - 1j drives each
  // order sum to exactly +2^35 in Q from observation sample 8 on, so u_o is
  // +32767 j. A sum that wraps gives -32768 j instead, which turns index 0
  // of the set from 0x10577FAAB into 0x10AAA0555.
  task automatic test_peak_sum();
    int target;
    load_case(0, "peak_sum");
    target = target_of(0);
    check(case_word(0, CW_RESULT)[33:0] === 34'h1_0577_FAAB,
          $sformatf("peak sum: case file gives index 0 as 0x%09h, expected 0x10577faab",
                    case_word(0, CW_RESULT)[33:0]));
    adapt(0, "peak sum");
    check(fwd_active[target][0] === 34'h1_0577_FAAB,
          $sformatf("peak sum: forward path set %0d index 0 holds 0x%09h, expected 0x10577faab",
                    target, fwd_active[target][0]));
  endtask

  // ==========================================================================
  // R3: valid gaps
  // ==========================================================================
  // A one-cycle gap in one stream at its first, a middle or its last sample
  // ends the adaptation in Idle with the gap error and the interrupt, and
  // nothing is written or sent.
  task automatic test_valid_gaps();
    int          positions [0:2];
    logic [31:0] status;
    logic [31:0] error;
    int          sends;
    int          target;
    string       what;
    load_case(0, "burst_a");
    prepare(0);
    target = target_of(0);
    for (int stream = 0; stream < stream_count; stream++) begin
      positions[0] = 1;
      positions[1] = stream == 0 ? 1024 : 512;
      positions[2] = stream == 0 ? 2047 : 1023;
      for (int p = 0; p < phase_count; p++) begin
        what = $sformatf("observation gap before sample %0d", positions[p]);
        if (stream == 0) begin
          what = $sformatf("reference gap before sample %0d", positions[p]);
        end
        sends = mon_sends;
        arm();
        #(300.0);
        if (stream == 0) begin
          burst(0, 0, 1'b1, 1'b1, positions[p], 0);
        end else begin
          burst(0, 0, 1'b1, 1'b1, 0, positions[p]);
        end
        #(200.0);
        expect_reg(ADDR_STATE, S_IDLE, 32'h7);
        apb_read(ADDR_STATUS, status);
        apb_read(ADDR_ERROR, error);
        check(status[3:0] === 4'b1000, $sformatf("%s: STATUS 0x%08h", what, status));
        check(error[8:0] === (stream == 0 ? 9'h002 : 9'h004),
              $sformatf("%s: ERROR 0x%08h", what, error));
        check(irq === 1'b1, $sformatf("%s: irq low", what));
        check(mon_sends == sends, $sformatf("%s: a set was sent", what));
        clear_status();
        check_irq(1'b0, what);
      end
    end
    check_set(target, "valid gaps");
    adapt(0, "adaptation after the gaps");
  endtask

  // ==========================================================================
  // R2: arm window and late burst
  // ==========================================================================
  // Three bursts of different captures follow the ARM. The first starts in
  // a different tx_clk cycle of the arm window in each trial. Whatever
  // burst each side takes, the set sent must be the model's set of one
  // capture taken whole by both sides, after no more alignment errors than
  // bursts passed over.
  task automatic three_bursts(input realtime first_start);
    realtime gap;
    gap = 600.0;
    burst_at(first_start, 0, 0);
    #(gap);
    burst(1, 1);
    #(gap);
    burst(2, 2);
  endtask

  int arm_window_trial_offset;
  string arm_window_trial_what;
  bit   arm_window_trial_pending = 1'b0;

  bit window_taken_first = 1'b0;
  bit window_taken_later = 1'b0;

  task automatic arm_window_trial_body(input int offset, input string what);
    realtime     arm_edge;
    logic [31:0] state;
    int          sends;
    int          taken;
    int          target;
    sends  = mon_sends;
    target = target_of(0);
    pclk_tick();
    arm_edge = $realtime + 10.0;
    fork
      apb_write(ADDR_CTRL, CTRL_ARM);
      three_bursts(arm_edge + offset * tx_period);
    join
    wait_idle(adaptation_ns(), 500.0, what);
    apb_read(ADDR_STATE, state);
    taken = -1;
    if (mon_sends == sends + 1) begin
      for (int slot = slot_count - 1; slot >= 0; slot--) begin
        bit same;
        same = 1'b1;
        for (int i = 0; i < set_words; i++) begin
          if (fwd_active[target][i] !== case_word(slot, CW_RESULT + i)[33:0]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          taken = slot;
        end
      end
    end
    note($sformatf("%s: capture %0d taken, %0d alignment errors", what, taken, state[7:4]));
    check(taken >= 0, $sformatf("%s: the set sent matches no aligned capture", what));
    check(int'(state[7:4]) <= taken,
          $sformatf("%s: capture %0d taken with %0d alignment errors", what, taken, state[7:4]));
    if (taken == 0) begin
      window_taken_first = 1'b1;
    end
    if (taken > 0) begin
      window_taken_later = 1'b1;
    end
    if (taken >= 0) begin
      check_outcome(taken, sends, int'(state[7:4]), what);
    end else begin
      clear_status();
    end
  endtask

  task automatic arm_window_trial(input int offset, input string what);
    while (arm_window_trial_pending) begin
      @(server_done);
    end
    arm_window_trial_pending = 1'b1;
    arm_window_trial_offset = offset;
    arm_window_trial_what = what;
    -> server_kick;
    while (arm_window_trial_pending) begin
      @(server_done);
    end
  endtask

  initial begin : arm_window_trial_server
    forever begin
      @(server_kick);
      if (!arm_window_trial_pending) begin
        continue;
      end
      arm_window_trial_body(arm_window_trial_offset, arm_window_trial_what);
      arm_window_trial_pending = 1'b0;
      -> server_done;
    end
  end

  // ==========================================================================
  // Reference burst restarted after its last sample
  // ==========================================================================
  // The reference restarts with a new burst four low cycles after its 2048th
  // sample, and the observation burst trails by up to 4.6 ns, so the
  // reference side finishes first. A mask read placed around the end of the
  // capture holds Armed a few cycles longer whenever the capture completes
  // under it. The restarted burst comes after the last sample and must be
  // ignored, so every trial gives the model's set of the first burst.
  realtime tail_ref_edge;
  realtime tail_obs_edge;
  int      tail_first = -4;
  int      tail_last  = 2;

  // Latest orx_clk rising edge at or before t
  function automatic realtime orx_edge_before(input realtime t);
    realtime first;
    int      n;
    first = orx_phase_ps / 1000.0;
    n = int'($floor((t - first) / orx_period + 1.0e-6));
    return first + n * orx_period;
  endfunction

  // Place both bursts after t, with the observation sample 0 registered at
  // most 4.6 ns after reference sample 0, as late as the two tx_clk phases
  // of the orx_clk grid allow
  task automatic tail_edges(input realtime t);
    realtime ref_edge;
    realtime obs_edge;
    realtime lateness;
    realtime latest;
    latest = -1.0;
    for (int k = 0; k < 2; k++) begin
      ref_edge = tx_edge_after(t) + k * tx_period;
      obs_edge = orx_edge_before(ref_edge + tx_period + 4.6 - orx_period);
      lateness = obs_edge + orx_period - ref_edge - tx_period;
      if (lateness > latest) begin
        latest        = lateness;
        tail_ref_edge = ref_edge;
        tail_obs_edge = obs_edge;
      end
    end
  endtask

  task automatic tail_trial(input realtime read_offset, input string what);
    int          sends;
    int          target;
    realtime     ref_end;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] address;
    bit          served;
    string       outcome;
    sends  = mon_sends;
    target = target_of(0);
    apb_write(ADDR_MEM_ADDR, target * 16 + 5);
    arm();
    #(300.0);
    tail_edges($realtime + 20.0);
    ref_end = tail_ref_edge + 2048 * tx_period;
    fork
      begin
        start_obs(0, 1024, 0, tail_obs_edge);
        start_ref(0, 2048, 0, tail_ref_edge);
        @(ref_finished);
        start_ref(1, 16, 0, $realtime + 4 * tx_period);
        while (ref_run || obs_run) begin
          @(ref_finished or obs_finished);
        end
      end
      begin
        pclk_rise_at(ref_end + read_offset);
        apb_transfer(1'b0, ADDR_MEM_DATA_LO, 32'd0, 1'b1);
        served = (apb_error === 1'b0);
        low    = apb_rdata;
      end
    join
    apb_read(ADDR_MEM_DATA_HI, high);
    apb_read(ADDR_MEM_ADDR, address);
    outcome = "refused in Accumulate";
    if (served) begin
      outcome = "served";
      check({high, low} === case_word(0, CW_MASK + 5),
            $sformatf("%s: mask read gives 0x%08h_%08h", what, high, low));
    end
    check(address[8:0] === 9'(target * 16 + 5 + (served ? 1 : 0)),
          $sformatf("%s: MEM_ADDR 0x%08h after a mask read %s", what, address, outcome));
    note($sformatf("%s: mask read %s", what, outcome));
    wait_idle(adaptation_ns(), 500.0, what);
    check_outcome(0, sends, 0, what);
  endtask

  task automatic test_arm_window();
    int          first;
    int          last;
    int          sends;
    logic [31:0] error;
    load_case(0, "burst_a");
    load_case(1, "burst_b");
    load_case(2, "burst_c");
    prepare(0, 3);
    if (!$value$plusargs("first=%d", first)) begin
      first = 11;
    end
    if (!$value$plusargs("last=%d", last)) begin
      last = $test$plusargs("full") ? 16 : 13;
    end
    void'($value$plusargs("tail_first=%d", tail_first));
    void'($value$plusargs("tail_last=%d", tail_last));
    window_taken_first = 1'b0;
    window_taken_later = 1'b0;
    for (int offset = first; offset <= last; offset++) begin
      arm_window_trial(offset, $sformatf("burst %0d tx cycles after the ARM setup", offset));
    end
    check(window_taken_first && window_taken_later,
          "the trials do not cross the arm window: no burst start both before and after it");

    // Observation one burst late, no retry: alignment error, nothing written
    write_sentinel(target_of(0));
    configure(0, 0);
    clear_status();
    sends = mon_sends;
    arm();
    #(300.0);
    burst(0, 0, 1'b1, 1'b0);
    #(600.0);
    burst(1, 1);
    #(300.0);
    expect_reg(ADDR_STATE, 32'h10, 32'hF7);
    apb_read(ADDR_ERROR, error);
    check(error[8:0] === 9'h001, $sformatf("late burst without retry: ERROR 0x%08h", error));
    expect_reg(ADDR_STATUS, 32'h8, 32'hF);
    check(irq === 1'b1, "late burst without retry: irq low");
    check(mon_sends == sends, "late burst without retry: a set was sent");
    check_set(target_of(0), "late burst without retry");
    clear_status();

    // The same with one retry: the lone reference start times out, so the
    // second burst is taken
    configure(0, 1);
    clear_status();
    sends = mon_sends;
    arm();
    #(300.0);
    burst(0, 0, 1'b1, 1'b0);
    #(600.0);
    burst(1, 1);
    wait_idle(adaptation_ns(), 500.0, "late burst with one retry");
    check_outcome(1, sends, 1, "late burst with one retry");

    for (int offset = tail_first; offset <= tail_last; offset += 2) begin
      tail_trial(offset * core_period,
                 $sformatf("reference restarted, mask read %0d core cycles from its last sample",
                           offset));
    end
  endtask

  // ==========================================================================
  // R4: memory access in each state
  // ==========================================================================
  function automatic logic [63:0] mask_pattern(input int address, input int pass);
    logic [31:0] a;
    a = 32'(address) * 32'h9E37_79B1 + 32'(pass) * 32'h7F4A_7C15;
    return {a ^ 32'hA5A5_0F0F, ~a};
  endfunction

  int mask_sweep_pass;
  string mask_sweep_what;
  bit   mask_sweep_pending = 1'b0;

  task automatic mask_sweep_body(input int pass, input int words, input string what);
    logic [31:0] low;
    logic [31:0] high;
    int          wrong;
    apb_write(ADDR_MEM_ADDR, 32'h0);
    for (int address = 0; address < words; address++) begin
      apb_write(ADDR_MEM_DATA_HI, mask_pattern(address, pass)[63:32]);
      apb_write(ADDR_MEM_DATA_LO, mask_pattern(address, pass)[31:0]);
    end
    expect_reg(ADDR_MEM_ADDR, 32'(words), 32'h1FF);
    apb_write(ADDR_MEM_ADDR, 32'h0);
    wrong = 0;
    for (int address = 0; address < words; address++) begin
      apb_read(ADDR_MEM_DATA_LO, low);
      apb_read(ADDR_MEM_DATA_HI, high);
      if ({high, low} !== mask_pattern(address, pass)) begin
        if (wrong < 3) begin
          fail($sformatf("%s: mask word %0d reads 0x%016h, expected 0x%016h", what, address,
                         {high, low}, mask_pattern(address, pass)));
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d mask words wrong", what, wrong, words));
  endtask

  int mask_sweep_words;

  task automatic mask_sweep(input int pass, input int words, input string what);
    while (mask_sweep_pending) begin
      @(server_done);
    end
    mask_sweep_pending = 1'b1;
    mask_sweep_pass = pass;
    mask_sweep_words = words;
    mask_sweep_what = what;
    -> server_kick;
    while (mask_sweep_pending) begin
      @(server_done);
    end
  endtask

  initial begin : mask_sweep_server
    forever begin
      @(server_kick);
      if (!mask_sweep_pending) begin
        continue;
      end
      mask_sweep_body(mask_sweep_pass, mask_sweep_words, mask_sweep_what);
      mask_sweep_pending = 1'b0;
      -> server_done;
    end
  end

  // A MEM_DATA_LO access that must be refused: pslverr, read data zero, and
  // neither MEM_ADDR nor MEM_DATA_HI changed
  bit refused_access_coefficient;
  bit refused_access_write;
  string refused_access_what;
  bit refused_access_now;
  bit   refused_access_pending = 1'b0;

  task automatic refused_access_body(input bit coefficient, input bit write, input string what,
                                input bit now = 1'b0);
    logic [31:0] address;
    address = coefficient ? 32'h8000 | (12 * 32 + 30) : 32'h0;
    if (!now) begin
      apb_write(ADDR_MEM_ADDR, address);
      apb_write(ADDR_MEM_DATA_HI, 32'h3);
    end
    apb_transfer(write, ADDR_MEM_DATA_LO, 32'h1234_5678, now);
    check(apb_error === 1'b1, $sformatf("%s: %s %s access not refused", what,
                                        coefficient ? "coefficient" : "mask",
                                        write ? "write" : "read"));
    expect_reg(ADDR_MEM_ADDR, address, 32'h81FF);
    expect_reg(ADDR_MEM_DATA_HI, 32'h3);
  endtask

  task automatic refused_access(input bit coefficient, input bit write, input string what, input bit now = 1'b0);
    while (refused_access_pending) begin
      @(server_done);
    end
    refused_access_pending = 1'b1;
    refused_access_coefficient = coefficient;
    refused_access_write = write;
    refused_access_what = what;
    refused_access_now = now;
    -> server_kick;
    while (refused_access_pending) begin
      @(server_done);
    end
  endtask

  initial begin : refused_access_server
    forever begin
      @(server_kick);
      if (!refused_access_pending) begin
        continue;
      end
      refused_access_body(refused_access_coefficient, refused_access_write, refused_access_what, refused_access_now);
      refused_access_pending = 1'b0;
      -> server_done;
    end
  end

  // Point MEM_ADDR at the spare coefficient word 30 of set 12
  task automatic spare_word_setup();
    apb_write(ADDR_MEM_ADDR, 32'h8000 | (12 * 32 + 30));
    apb_write(ADDR_MEM_DATA_HI, 32'h3);
  endtask

  task automatic test_memory_access();
    logic [63:0] word;
    realtime     write_time;
    realtime     send_time;
    int          sends;
    logic [31:0] data;

    load_case(0, "burst_a");
    prepare(0);

    // Every mask word in Idle, the first 32 in Armed (all with +full),
    // coefficients in Armed
    mask_sweep(0, mask_words, "Idle");
    arm();
    expect_reg(ADDR_STATE, S_ARMED, 32'h7);
    mask_sweep(1, $test$plusargs("full") ? mask_words : 32, "Armed");
    mem_write(1'b1, 12 * 32 + 30, 64'h2_0F0F_1234);
    mem_read(1'b1, 12 * 32 + 30, word);
    check(word === 64'h2_0F0F_1234, $sformatf("Armed: coefficient word reads 0x%016h", word));
    expect_reg(ADDR_STATE, S_ARMED, 32'h7);
    apb_write(ADDR_CTRL, CTRL_ABORT);
    expect_reg(ADDR_STATE, S_IDLE, 32'h7);
    write_mask(target_of(0), 0);
    clear_status();

    // Accumulate and Solve
    sends = mon_sends;
    arm_and_burst(0);
    #(2000.0);
    expect_reg(ADDR_STATE, S_ACCUMULATE, 32'h7);
    refused_access(1'b0, 1'b0, "Accumulate");
    refused_access(1'b0, 1'b1, "Accumulate");
    mem_read(1'b1, 12 * 32 + 30, word);
    check(word === 64'h2_0F0F_1234, $sformatf("Accumulate: coefficient word reads 0x%016h", word));
    expect_reg(ADDR_STATE, S_ACCUMULATE, 32'h7);
    wait_state(8'b0000_1000, adaptation_ns(), "waiting for Solve");
    refused_access(1'b1, 1'b0, "Solve");
    refused_access(1'b1, 1'b1, "Solve");
    mem_read(1'b0, target_of(0) * 16 + 3, word);
    check(word === case_word(0, CW_MASK + 3), $sformatf("Solve: mask word reads 0x%016h", word));
    wait_idle(adaptation_ns(), 500.0, "first adaptation");
    send_after_obs = mon_first_wr - obs_last_ns;
    check_outcome(0, sends, 0, "adaptation with refused accesses");
    check_mask(target_of(0), 0, "mask after Accumulate");
    mem_read(1'b1, 12 * 32 + 30, word);
    check(word === 64'h2_0F0F_1234, $sformatf("coefficient word after Solve reads 0x%016h", word));

    // Write and Send, placed from the timing of the first adaptation
    for (int step = 0; step < timed_steps; step++) begin
      sends = mon_sends;
      spare_word_setup();
      arm_and_burst(0);
      write_time = obs_last_ns + send_after_obs - send_latency - 12 * core_period;
      send_time  = obs_last_ns + send_after_obs - send_latency + 30 * core_period;
      case (step)
        0: begin
          pclk_rise_at(write_time);
          apb_transfer(1'b0, ADDR_STATE, 32'd0, 1'b1);
          check(apb_rdata[2:0] === 3'(S_WRITE),
                $sformatf("timed read of STATE gives state %0d, not Write", apb_rdata[2:0]));
        end
        1: begin
          pclk_rise_at(write_time);
          refused_access(1'b1, 1'b0, "Write", 1'b1);
        end
        2: begin
          pclk_rise_at(send_time);
          apb_transfer(1'b0, ADDR_STATE, 32'd0, 1'b1);
          check(apb_rdata[2:0] === 3'(S_SEND),
                $sformatf("timed read of STATE gives state %0d, not Send", apb_rdata[2:0]));
        end
        default: begin
          pclk_rise_at(send_time);
          refused_access(1'b1, 1'b1, "Send", 1'b1);
        end
      endcase
      wait_idle(adaptation_ns(), 500.0, "timed adaptation");
      check_outcome(0, sends, 0, "adaptation with a timed access");
    end
    mem_read(1'b1, 12 * 32 + 30, word);
    check(word === 64'h2_0F0F_1234, $sformatf("coefficient word at the end reads 0x%016h", word));
    test_refused_registers();
    test_abort_in_accumulate();
  endtask

  // ==========================================================================
  // Refused register transfers and a set of coefficient memory 1
  // ==========================================================================
  task automatic test_refused_registers();
    logic [31:0] word;
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATE, 32'h7, 1'b1);
    apb_write(ADDR_RHO, 32'h1, 1'b1);
    apb_write(ADDR_STALE, 32'h0, 1'b1);
    read_id();
    apb_read(12'h038, word, 1'b1);
    apb_read(12'h002, word, 1'b1);
    apb_write(ADDR_CTRL, CTRL_ARM | CTRL_SEND, 1'b1);
    apb_write(ADDR_CTRL, CTRL_ABORT | CTRL_SEND | (12 << 8), 1'b1);
    expect_reg(ADDR_STATE, S_IDLE, 32'h7);
    check_stale("refused register writes");
    write_sentinel(12);
    send_set(12, "send of set 12 from coefficient memory 1");
    check_stale("send of set 12");
  endtask

  // ==========================================================================
  // ABORT in Accumulate
  // ==========================================================================
  // The capture is accepted, so STATUS[0] is set, and nothing is written or
  // sent. The CONFIG iteration field is 0 here, which the solver takes as 1,
  // so the adaptation that follows gives the case's one-iteration result.
  task automatic test_abort_in_accumulate();
    logic [31:0] config_word;
    int          sends;
    int          target;
    target = target_of(0);
    write_sentinel(target);
    clear_status();
    config_word = case_word(0, CW_CONFIG)[31:0];
    config_word[11:8] = 4'd0;
    apb_write(ADDR_CONFIG, config_word);
    sends = mon_sends;
    arm_and_burst(0);
    #(2000.0);
    expect_reg(ADDR_STATE, S_ACCUMULATE, 32'h7);
    apb_write(ADDR_CTRL, CTRL_ABORT);
    wait_idle(adaptation_ns(), 200.0, "ABORT in Accumulate");
    expect_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_ERROR, 32'h0);
    check(mon_sends == sends, "ABORT in Accumulate: a set was sent");
    check_set(target, "ABORT in Accumulate");
    check_stale("ABORT in Accumulate");
    clear_status();
    sends = mon_sends;
    arm_and_burst(0);
    wait_idle(adaptation_ns(), 500.0, "iteration field 0");
    check_outcome(0, sends, 0, "iteration field 0");
  endtask

  // ==========================================================================
  // R5: ABORT in Write and Send
  // ==========================================================================
  // Each trial is one adaptation with an ABORT placed k core cycles from the
  // point where a SEND would have to start to give the same first
  // coefficient write. Early trials abort in Solve (nothing written), then
  // in Write (written, not sent), then in Send (sent whole), and the outcome
  // class may only grow with k. One adaptation takes about 0.3 s here, so
  // the default run walks to both boundaries, trying the cycle on each side
  // of them, then every eighth cycle of Write (+stride), the first three and
  // two later cycles of Send. +full tries every cycle from +first to +last
  // instead.
  // Keys are offset to stay positive, so that they iterate in cycle order
  localparam int ABORT_KEY = 4096;
  int abort_class [int];

  int abort_outcome = 0;

  task automatic abort_trial_body(input int k);
    int          class_now;
    int          sends;
    int          target;
    logic [31:0] status;
    logic [31:0] error;
    realtime     abort_time;
    string       what;
    if (abort_class.exists(k + ABORT_KEY)) begin
      abort_outcome = abort_class[k + ABORT_KEY];
      return;
    end
    what   = $sformatf("ABORT at %0d", k);
    target = target_of(0);
    write_sentinel(target);
    clear_status();
    sends = mon_sends;
    arm_and_burst(0);
    abort_time = obs_last_ns + send_after_obs - send_latency + k * core_period;
    apb_write_at(abort_time, ADDR_CTRL, CTRL_ABORT);
    check(apb_error === 1'b0, {what, ": ABORT refused"});
    wait_idle(adaptation_ns(), 500.0, what);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_ERROR, error);
    check(error[8:0] === 9'd0, $sformatf("%s: ERROR 0x%08h", what, error));
    if (mon_sends == sends + 1) begin
      class_now = 2;
      check(status[3:0] === 4'h7, $sformatf("%s: sent, STATUS 0x%08h", what, status));
      for (int i = 0; i < set_words; i++) begin
        stored[target][i] = case_word(0, CW_RESULT + i)[33:0];
      end
      stale_expect[target] = 1'b0;
      check_forward(target, what);
    end else if (status[ST_SOLVE] === 1'b1) begin
      class_now = 1;
      check(status[3:0] === 4'h3, $sformatf("%s: written, STATUS 0x%08h", what, status));
      for (int i = 0; i < set_words; i++) begin
        stored[target][i] = case_word(0, CW_RESULT + i)[33:0];
      end
    end else begin
      class_now = 0;
      check(status[3:0] === 4'h1, $sformatf("%s: aborted, STATUS 0x%08h", what, status));
    end
    check(mon_sends <= sends + 1, $sformatf("%s: more than one send", what));
    check_set(target, what);
    check_stale(what);
    clear_status();
    note($sformatf("%s: outcome %0d", what, class_now));
    abort_class[k + ABORT_KEY] = class_now;
    abort_outcome = class_now;
  endtask

  int abort_trial_k;
  bit abort_trial_pending = 1'b0;

  task automatic abort_trial(input int k, output int outcome);
    while (abort_trial_pending) begin
      @(server_done);
    end
    abort_trial_pending = 1'b1;
    abort_trial_k = k;
    -> server_kick;
    while (abort_trial_pending) begin
      @(server_done);
    end
    outcome = abort_outcome;
  endtask

  initial begin : abort_trial_server
    forever begin
      @(server_kick);
      if (!abort_trial_pending) begin
        continue;
      end
      abort_trial_body(abort_trial_k);
      abort_trial_pending = 1'b0;
      -> server_done;
    end
  end

  // Walk from k to the first cycle whose outcome reaches goal, so that the
  // cycle before it is tried as well
  task automatic abort_edge(input int k, input int goal, output int edge_at);
    int outcome;
    int steps;
    steps = 0;
    abort_trial(k, outcome);
    if (outcome >= goal) begin
      while (outcome >= goal && steps < 60) begin
        k--;
        steps++;
        abort_trial(k, outcome);
      end
      edge_at = k + 1;
    end else begin
      while (outcome < goal && steps < 60) begin
        k++;
        steps++;
        abort_trial(k, outcome);
      end
      edge_at = k;
    end
    check(steps < 60, $sformatf("no ABORT outcome change to %0d found near %0d", goal, k));
  endtask

  task automatic test_abort();
    int first;
    int last;
    int stride;
    int outcome;
    int write_start;
    int send_start;
    int previous;
    int count [0:2];
    int k;
    int sends;

    load_case(0, "burst_a");
    prepare(0);
    sends = mon_sends;
    arm_and_burst(0);
    wait_idle(adaptation_ns(), 500.0, "calibration");
    send_after_obs = mon_first_wr - obs_last_ns;
    check_outcome(0, sends, 0, "calibration");

    if (!$value$plusargs("first=%d", first)) begin
      first = -48;
    end
    if (!$value$plusargs("last=%d", last)) begin
      last = 84;
    end
    if (!$value$plusargs("stride=%d", stride) || stride < 1) begin
      stride = 8;
    end
    if ($test$plusargs("full")) begin
      for (int j = first; j <= last; j++) begin
        abort_trial(j, outcome);
      end
    end else begin
      abort_edge(-2, 2, send_start);
      abort_edge(send_start - 33, 1, write_start);
      for (int j = write_start + 1; j < send_start; j += stride) begin
        abort_trial(j, outcome);
      end
      abort_trial(send_start + 1, outcome);
      abort_trial(send_start + 2, outcome);
      abort_trial(send_start + 36, outcome);
      abort_trial(last, outcome);
    end

    count[0] = 0;
    count[1] = 0;
    count[2] = 0;
    previous = 0;
    if (abort_class.first(k)) begin
      do begin
        check(abort_class[k] >= previous,
              $sformatf("ABORT at %0d: outcome %0d after outcome %0d at an earlier cycle",
                        k - ABORT_KEY, abort_class[k], previous));
        previous = abort_class[k];
        count[abort_class[k]]++;
      end while (abort_class.next(k));
    end
    note($sformatf("ABORT outcomes of %0d trials: %0d before Write, %0d in Write, %0d in Send or later",
                   abort_class.num(), count[0], count[1], count[2]));
    check(count[0] > 0 && count[1] > 0 && count[2] > 0,
          "ABORT trials do not cover Solve, Write and Send");
    test_abort_check();
  endtask

  // ==========================================================================
  // ABORT against a breakdown in CHECK
  // ==========================================================================
  // Case breakdown (negative diagonal load) ends its solve in CHECK with a
  // breakdown. An ABORT whose sol_abort rises in CHECK must end
  // the adaptation without error, and one a cycle later gives ERROR[5].
  // No port shows the CHECK cycle, so the trials are placed in core cycles
  // from the first core edge after the orx edge that ends the observation
  // burst, with the APB setup in the middle of a core cycle, which makes
  // both synchronizers decide alike in every trial. check_last_abort is the
  // last such cycle that aborts in the design. +check_search finds it again
  // by bisection after a change to the solve or the capture latency.
  int check_last_abort = 67516;

  function automatic realtime check_anchor_ns();
    longint orx_edge_ps;
    longint rise;
    // Rounded in 64 bits, because the edge passes 2^31 ps after 2.1 ms of a
    // run, which the full abort sweep reaches.
    orx_edge_ps = longint'($floor((obs_last_ns - SKEW) * 1000.0 + 0.5));
    rise = (orx_edge_ps - core_half_ps) / (2 * core_half_ps) + 1;
    return (2 * rise + 1) * core_half_ps / 1000.0;
  endfunction

  int abort_check_k;
  int abort_check_outcome;
  bit abort_check_pending = 1'b0;

  task automatic abort_check_trial_body(input int k);
    int          sends;
    int          target;
    logic [31:0] status;
    logic [31:0] error;
    realtime     abort_time;
    string       what;
    what   = $sformatf("ABORT %0d cycles after the breakdown capture", k);
    target = target_of(1);
    clear_status();
    sends = mon_sends;
    arm_and_burst(1);
    abort_time = check_anchor_ns() + (k + 0.5) * core_period;
    apb_write_at(abort_time, ADDR_CTRL, CTRL_ABORT);
    wait_idle(adaptation_ns(), 500.0, what);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_ERROR, error);
    if (error[8:0] === 9'h020) begin
      abort_check_outcome = 1;
    end else begin
      abort_check_outcome = 0;
      check(error[8:0] === 9'd0, $sformatf("%s: ERROR 0x%08h", what, error));
    end
    check(status[2:1] === 2'd0, $sformatf("%s: STATUS 0x%08h", what, status));
    check(mon_sends == sends, {what, ": a set was sent"});
    check_set(target, what);
    clear_status();
    note($sformatf("%s: %s", what, abort_check_outcome ? "breakdown" : "aborted"));
  endtask

  task automatic abort_check_trial(input int k, output int outcome);
    while (abort_check_pending) begin
      @(server_done);
    end
    abort_check_pending = 1'b1;
    abort_check_k = k;
    -> server_kick;
    while (abort_check_pending) begin
      @(server_done);
    end
    outcome = abort_check_outcome;
  endtask

  initial begin : abort_check_server
    forever begin
      @(server_kick);
      if (!abort_check_pending) begin
        continue;
      end
      abort_check_trial_body(abort_check_k);
      abort_check_pending = 1'b0;
      -> server_done;
    end
  end

  task automatic test_abort_check();
    int outcome;
    int low;
    int high;
    int middle;
    load_case(1, "breakdown");
    prepare(1);
    write_sentinel(target_of(1));

    // Bisection between an ABORT in Accumulate and one after the adaptation
    if ($test$plusargs("check_search")) begin
      low  = 0;
      high = 100000;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        abort_check_trial(middle, outcome);
        if (outcome == 0) begin
          low = middle;
        end else begin
          high = middle;
        end
      end
      note($sformatf("last ABORT cycle before the breakdown: %0d", low));
      return;
    end

    for (int k = check_last_abort - 1; k <= check_last_abort + 1; k++) begin
      abort_check_trial(k, outcome);
      check(outcome == (k > check_last_abort ? 1 : 0),
            $sformatf("ABORT %0d cycles after the breakdown capture: %s, expected %s", k,
                      outcome ? "breakdown" : "aborted",
                      k > check_last_abort ? "breakdown" : "aborted"));
    end
  endtask

  // ==========================================================================
  // Resets in a send
  // ==========================================================================
  // SEND of the source set with one reset asserted k core cycles from the
  // expected first coefficient write (plus extra core cycles before its
  // release). The forward path must apply the set whole or not at all,
  // coef_wr stays low in reset, and the registers must say what happened.
  int send_reset_trial_domain;
  int send_reset_trial_k;
  int send_reset_trial_extra;
  int send_reset_trial_set;
  string send_reset_trial_what;
  bit   send_reset_trial_pending = 1'b0;

  task automatic send_reset_trial_body(input int domain, input int k, input int extra,
                                  input int set, input string what);
    realtime     setup;
    realtime     hit;
    int          sends;
    logic [31:0] error;
    logic [31:0] stale;
    bit          refused;
    mem_write(1'b1, set * 32, {30'd0, stored[set][0]});
    stale_expect[set] = 1'b1;
    sends = mon_sends;
    mon_cut_ok = 1'b1;
    expect_words(set);
    setup = $realtime + 20.0;
    hit   = setup + SKEW + send_latency + k * core_period;
    fork
      begin
        pclk_rise_at(setup);
        apb_transfer(1'b1, ADDR_CTRL, CTRL_SEND | (set << 8), 1'b1);
        refused = apb_error;
      end
      begin
        #(hit - $realtime);
        set_reset(domain, 1'b0);
        quiet_coefficients(domain);
        repeat (reset_min[domain]) begin
          domain_tick(domain);
        end
        repeat (extra) begin
          @(posedge core_clk);
        end
        #(SKEW);
        set_reset(domain, 1'b1);
      end
    join
    if (domain == D_TX) begin
      check(refused === 1'b0, {what, ": SEND refused"});
    end
    #(300.0);
    settle_or_finish(what);
    mon_cut_ok = 1'b0;
    word_check = 1'b0;
    check(mon_sends <= sends + 1, {what, ": more than one send"});
    if (mon_sends == sends + 1) begin
      check_forward(set, what);
    end
    apb_read(ADDR_STALE, stale);
    apb_read(ADDR_ERROR, error);
    note($sformatf("%s: %0d sent, SEND pslverr %b, reset %0.1f ns after the SEND setup, ERROR 0x%03h, STALE 0x%04h",
                   what, mon_sends - sends, refused, hit - setup, error[8:0], stale[15:0]));
    if (domain == D_CORE) begin
      check(stale[15:0] === 16'hFFFF, $sformatf("%s: STALE 0x%08h after a core reset", what, stale));
      if (mon_sends == sends) begin
        check(error[ERR_CORE_CUT] === 1'b1 || refused === 1'b1,
              $sformatf("%s: send cut, ERROR 0x%08h", what, error));
      end
      stale_expect = 16'hFFFF;
    end else begin
      if (mon_sends == sends) begin
        check(error[ERR_TX_RESET] === 1'b1 && stale[set] === 1'b1,
              $sformatf("%s: send cut, ERROR 0x%08h STALE 0x%08h", what, error, stale));
      end else begin
        check(stale[set] === error[ERR_TX_RESET],
              $sformatf("%s: sent, ERROR 0x%08h STALE 0x%08h", what, error, stale));
      end
      stale_expect = stale[15:0];
    end
    clear_status();
    check_irq(1'b0, what);
  endtask

  task automatic send_reset_trial(input int domain, input int k, input int extra, input int set, input string what);
    while (send_reset_trial_pending) begin
      @(server_done);
    end
    send_reset_trial_pending = 1'b1;
    send_reset_trial_domain = domain;
    send_reset_trial_k = k;
    send_reset_trial_extra = extra;
    send_reset_trial_set = set;
    send_reset_trial_what = what;
    -> server_kick;
    while (send_reset_trial_pending) begin
      @(server_done);
    end
  endtask

  initial begin : send_reset_trial_server
    forever begin
      @(server_kick);
      if (!send_reset_trial_pending) begin
        continue;
      end
      send_reset_trial_body(send_reset_trial_domain, send_reset_trial_k, send_reset_trial_extra, send_reset_trial_set, send_reset_trial_what);
      send_reset_trial_pending = 1'b0;
      -> server_done;
    end
  end

  task automatic test_send_resets();
    int first;
    int last;
    int set;
    load_case(0, "burst_a");
    prepare(0);
    set = source_of(0);
    if (!$value$plusargs("first=%d", first)) begin
      first = -12;
    end
    if (!$value$plusargs("last=%d", last)) begin
      last = 80;
    end
    for (int domain = D_CORE; domain < reset_domains_in_send; domain++) begin
      for (int k = first; k <= last; k++) begin
        send_reset_trial(domain, k, 0, set,
                         $sformatf("%s at %0d in a send", domain_name(domain), k));
      end
    end
    test_stale_source();
    test_short_commands();
  endtask

  // ==========================================================================
  // tx_clk restarts in a send
  // ==========================================================================
  // A SEND set up in core cycle `cycle` of a tx period, with tx_clk stopped
  // after the rise that writes index `position` (negative: that many rises
  // before index 0) and back stop_cycles core cycles later. Every write must
  // be the next coefficient of the set, whole and once. The send either
  // completes or is cut with ERROR[3] and the set left stale, and a SEND
  // with tx_clk running must then deliver the whole set.
  localparam int RESTART_SETS = 2;

  int restart_set [0:1];
  int restart_first [0:2];
  int restart_cuts  = 0;
  int restart_whole = 0;
  int restart_late  = 0;

  task automatic restart_setup_rise(input int cycle, output int rise, output realtime setup);
    longint rise_ps;
    rise    = tx_rises - 1;
    rise_ps = tx_rise_ps;
    while (rise_ps < longint'($realtime * 1000.0) + 20000) begin
      rise_ps += 6 * core_half_ps;
      rise++;
    end
    setup = rise_ps / 1000.0 + (cycle + 0.5) * core_period;
  endtask

  task automatic restart_random_set(input int set);
    logic [33:0] word;
    apb_write(ADDR_MEM_ADDR, 32'h8000 | (set * 32));
    for (int i = 0; i < set_words; i++) begin
      word = {rnd(), rnd()};
      apb_write(ADDR_MEM_DATA_HI, {30'd0, word[33:32]});
      apb_write(ADDR_MEM_DATA_LO, word[31:0]);
      stored[set][i] = word;
    end
    stored_known[set] = 1'b1;
    stale_expect[set] = 1'b1;
  endtask

  // Rises from the SEND setup to the write of index 0, with tx_clk running
  task automatic restart_calibrate(input int cycle, input int set);
    int      rise;
    realtime setup;
    expect_words(set);
    restart_setup_rise(cycle, rise, setup);
    pclk_rise_at(setup);
    apb_transfer(1'b1, ADDR_CTRL, CTRL_SEND | (set << 8), 1'b1, 1'b1);
    wait_sends(1, 2000.0, "undisturbed send");
    word_check = 1'b0;
    restart_first[cycle] = mon_first_rise - 1 - rise;
    settle_or_finish("undisturbed send");
    expect_reg(ADDR_STATUS, 32'h4);
    expect_reg(ADDR_ERROR, 32'h0);
    stale_expect[set] = 1'b0;
    check_stale("undisturbed send");
    clear_status();
    note($sformatf("SEND in core cycle %0d of a tx period: index 0 written at rise %0d after the setup",
                   cycle, restart_first[cycle]));
  endtask

  task automatic tx_restart_trial(input int cycle, input int position, input int stop_cycles,
                                  input int set, input string what);
    int          rise;
    realtime     setup;
    int          sends;
    int          words;
    bit          whole;
    int          prior;
    logic [31:0] error;
    logic [31:0] status;
    logic [31:0] stale;

    // New first word, so that the set is stale and no word of an earlier
    // send of it can pass for this one
    stored[set][0] = {rnd(), rnd()};
    mem_write(1'b1, set * 32, {30'd0, stored[set][0]});
    stale_expect[set] = 1'b1;

    sends = mon_sends;
    words = mon_words;
    mon_cut_ok = 1'b1;
    expect_words(set);
    restart_setup_rise(cycle, rise, setup);
    tx_stop_cycles = stop_cycles;
    tx_stop_rise   = rise + restart_first[cycle] + position;
    pclk_rise_at(setup);
    apb_transfer(1'b1, ADDR_CTRL, CTRL_SEND | (set << 8), 1'b1, 1'b1);

    // Restart, then four tx periods for the last write
    while (tx_rises <= tx_stop_rise + 4) begin
      @(posedge tx_clk);
    end
    settle_or_finish(what);
    mon_cut_ok = 1'b0;
    word_check = 1'b0;
    whole = (mon_sends == sends + 1);
    check(mon_sends <= sends + 1, {what, ": more than one send"});
    if (position >= 0) begin
      check(mon_words > words && mon_first_rise - 1 - rise == restart_first[cycle],
            $sformatf("%s: index 0 written at rise %0d after the setup, expected %0d", what,
                      mon_first_rise - 1 - rise, restart_first[cycle]));
    end

    // Registers after the send
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_ERROR, error);
    apb_read(ADDR_STALE, stale);
    if (whole) begin
      check_forward(set, what);

      // The write of index 23 may follow the stop, which the block has
      // already taken as a cut, so a whole set can also come with ERROR[3]
      if (status[ST_SEND] === 1'b1) begin
        restart_whole++;
        check(status[3:0] === 4'h4 && error[8:0] === 9'h000 && stale[set] === 1'b0,
              $sformatf("%s: set sent whole, STATUS 0x%08h ERROR 0x%08h STALE 0x%08h", what,
                        status, error, stale));
      end else begin
        restart_late++;
        check(status[3:0] === 4'h8 && error[8:0] === 9'h008 && stale[set] === 1'b1,
              $sformatf("%s: index 23 written after the cut, STATUS 0x%08h ERROR 0x%08h STALE 0x%08h",
                        what, status, error, stale));
      end
    end else begin
      restart_cuts++;
      check(status[3:0] === 4'h8 && error[8:0] === 9'h008 && stale[set] === 1'b1,
            $sformatf("%s: send cut after %0d words, STATUS 0x%08h ERROR 0x%08h STALE 0x%08h",
                      what, mon_words - words, status, error, stale));

      // Every write before the stop, and at most the one handed over
      prior = (position < 0) ? 0 : position + 1;
      check(mon_words - words >= prior && mon_words - words <= prior + 1,
            $sformatf("%s: send cut after %0d words, expected %0d or %0d", what,
                      mon_words - words, prior, prior + 1));
    end
    stale_expect[set] = stale[set];
    clear_status();
    check_irq(1'b0, what);

    // Whole send with tx_clk running
    send_set(set, {what, ": next send"});
    expect_reg(ADDR_ERROR, 32'h0);
    check_stale({what, ": next send"});
  endtask

  task automatic test_tx_restart();
    int stop_cycles [0:8];
    int shapes;
    int only_stop;
    int first;
    int last;
    int trial;
    int set;
    stop_cycles = '{6, 4, 5, 9, 7, 8, 30, 31, 32};
    shapes      = 9;
    if (!$value$plusargs("first=%d", first)) begin
      first = -6;
    end
    if (!$value$plusargs("last=%d", last)) begin
      last = 24;
    end
    if ($value$plusargs("stop=%d", only_stop)) begin
      stop_cycles[0] = only_stop;
      shapes         = 1;
    end
    restart_set[0] = 6;
    restart_set[1] = 11;
    for (int s = 0; s < RESTART_SETS; s++) begin
      restart_random_set(restart_set[s]);
    end
    for (int cycle = 0; cycle < phase_count; cycle++) begin
      restart_calibrate(cycle, restart_set[cycle % RESTART_SETS]);
    end

    trial = 0;
    for (int n = 0; n < shapes; n++) begin
      for (int position = first; position <= last; position++) begin
        set = restart_set[trial % RESTART_SETS];
        tx_restart_trial(trial % phase_count, position, stop_cycles[n], set,
                         $sformatf("tx_clk back after %0d core cycles, stopped after index %0d, SEND in cycle %0d",
                                   stop_cycles[n], position, trial % phase_count));
        trial++;
      end
    end
    note($sformatf("%0d trials: %0d sends whole, %0d cut, %0d cut before a late write of index 23",
                   trial, restart_whole, restart_cuts, restart_late));
  endtask

  // ==========================================================================
  // ARM from a stale source set
  // ==========================================================================
  // ARM is refused with ERROR[8] while the source set is stale: after a
  // send cut by a tx reset and after a write to the set, until a SEND of it
  // completes. The adaptation that follows starts from that set.
  task automatic stale_arm(input string what);
    logic [31:0] error;
    logic [31:0] status;
    clear_status();
    arm(1'b1);
    apb_read(ADDR_ERROR, error);
    apb_read(ADDR_STATUS, status);
    check(error[8:0] === 9'h100, $sformatf("%s: ERROR 0x%08h after the refused ARM", what, error));
    check(status[3:0] === 4'h8, $sformatf("%s: STATUS 0x%08h after the refused ARM", what, status));
    expect_reg(ADDR_STATE, 32'h0, 32'h7);
    check(irq === 1'b1, {what, ": irq low after the refused ARM"});
    clear_status();
    check_irq(1'b0, what);
  endtask

  task automatic test_stale_source();
    int          set;
    int          sends;
    logic [31:0] stale;
    set = source_of(0);
    configure(0);
    send_reset_trial(D_TX, 30, 0, set, "tx reset cutting a send of the source set");
    apb_read(ADDR_STALE, stale);
    check(stale[set] === 1'b1, $sformatf("send cut by a tx reset: STALE 0x%08h", stale));
    stale_arm("source set after a cut send");
    send_set(set, "source set sent again");
    mem_write(1'b1, set * 32 + 5, {30'd0, stored[set][5]});
    stale_expect[set] = 1'b1;
    check_stale("source set written after its send");
    stale_arm("source set written but not sent");
    send_set(set, "source set sent after the write");
    check_stale("source set sent after the write");
    sends = mon_sends;
    arm();
    #(200.0);
    burst(0, 0);
    wait_idle(adaptation_ns(), 500.0, "adaptation after the stale ARMs");
    check_outcome(0, sends, 0, "adaptation after the stale ARMs");
  endtask

  // ==========================================================================
  // Commands that end at once
  // ==========================================================================
  // ARM with tx or orx in reset and SEND with tx in reset are taken and end
  // within a few core cycles, which the bridge may never see as busy. A core
  // reset in Idle long after must not count as a cut adaptation.
  task automatic short_command_trial(input logic [31:0] command, input int domain,
                                     input int phase, input string what);
    logic [31:0] error;
    bit          refused;
    configure(0);
    clear_status();
    set_reset(domain, 1'b0);
    quiet_coefficients(domain);
    #(100.0);
    pclk_rise_at($realtime + 20.0 + phase * 2.6);
    apb_transfer(1'b1, ADDR_CTRL, command, 1'b1);
    refused = apb_error;
    check(refused === 1'b0, {what, ": command refused"});
    #(100.0);
    set_reset(domain, 1'b1);
    settle_or_finish(what);
    apb_read(ADDR_ERROR, error);
    check(error[domain == D_ORX ? ERR_ORX_RESET : ERR_TX_RESET] === 1'b1,
          $sformatf("%s: ERROR 0x%08h after the command", what, error));
    clear_status();
    #(300.0);

    @(negedge core_clk);
    pulse_reset(D_CORE, reset_min[D_CORE]);
    #(300.0);
    apb_read(ADDR_ERROR, error);
    check(error[ERR_CORE_CUT] === 1'b0,
          $sformatf("%s: core reset in Idle taken as a cut, ERROR 0x%08h", what, error));
    check_irq(1'b0, what);
    stale_expect = 16'hFFFF;
    clear_status();
  endtask

  // A gap in the reference ends an Armed state just before a second ARM
  // reaches the core, so that the bridge takes the second ARM while the busy
  // level of the first is still seen, and sees it fall only at the ABORT
  task automatic rearm_trial(input int k, input int set, input string what);
    realtime     burst_start;
    realtime     arm_at;
    logic [31:0] error;
    bit          refused;
    configure(0);
    send_set(set, {what, ": source set"});
    clear_status();
    arm();
    burst_start = tx_edge_after($realtime + 300.0);
    arm_at      = burst_start + REARM_GAP * tx_period + k;
    fork
      burst_at(burst_start, 0, 0, 1'b1, 1'b1, REARM_GAP, 0);
      begin
        pclk_rise_at(arm_at);
        apb_transfer(1'b1, ADDR_CTRL, CTRL_ARM, 1'b1);
        refused = apb_error;
        if (refused === 1'b0) begin
          apb_transfer(1'b1, ADDR_CTRL, CTRL_ABORT, 1'b1);
        end
      end
    join
    settle_or_finish(what);
    clear_status();
    #(300.0);

    @(negedge core_clk);
    pulse_reset(D_CORE, reset_min[D_CORE]);
    #(300.0);
    apb_read(ADDR_ERROR, error);
    note($sformatf("%s: second ARM pslverr %b, ERROR 0x%03h after the core reset", what, refused, error[8:0]));
    check(error[ERR_CORE_CUT] === 1'b0,
          $sformatf("%s: core reset in Idle taken as a cut, ERROR 0x%08h", what, error));
    check_irq(1'b0, what);
    stale_expect = 16'hFFFF;
    clear_status();
  endtask

  localparam int REARM_GAP = 20;

  task automatic test_short_commands();
    int set;
    int rearm_first;
    int rearm_last;
    set = source_of(0);
    if (!$value$plusargs("rearm_first=%d", rearm_first)) begin
      rearm_first = -10;
    end
    if (!$value$plusargs("rearm_last=%d", rearm_last)) begin
      rearm_last = 2;
    end
    for (int phase = 0; phase < 3; phase++) begin
      send_set(set, "source set before an ARM with tx in reset");
      short_command_trial(CTRL_ARM, D_TX, phase, $sformatf("ARM with tx in reset, phase %0d", phase));
      send_set(set, "source set before an ARM with orx in reset");
      short_command_trial(CTRL_ARM, D_ORX, phase, $sformatf("ARM with orx in reset, phase %0d", phase));
      short_command_trial(CTRL_SEND | (set << 8), D_TX, phase,
                          $sformatf("SEND with tx in reset, phase %0d", phase));
    end
    for (int k = rearm_first; k <= rearm_last; k++) begin
      rearm_trial(k, set, $sformatf("second ARM %0d ns after the reference gap", k));
    end
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================
  // Reads of STATE go on until stop_polls is set, so that a reset finds an
  // APB transfer under way
  bit stop_polls = 1'b0;
  int polled_state = -1;

  task automatic background_polls();
    logic [31:0] word;
    logic        refused;
    while (!stop_polls) begin
      if (presetn === 1'b1) begin
        read_any(ADDR_STATE, word, refused);
        if (!apb_cut && refused === 1'b0) begin
          polled_state = int'(word[2:0]);
        end
      end else begin
        pclk_tick();
      end
    end
  endtask

  // The access in the first cycle after a reset ends. APB reads start on the
  // first pclk edge after the release, the streams send a burst from the
  // first cycle of their clock.
  int first_cycle_access_domain;
  string first_cycle_access_what;
  bit   first_cycle_access_pending = 1'b0;
  bit   first_cycle_whole = 1'b0;

  task automatic first_cycle_access_body(input int domain, input string what);
    logic [31:0] word;
    logic        refused;
    case (domain)
      D_CORE: begin
        pclk_tick();
        read_any(ADDR_STATE, word, refused);
        note($sformatf("%s: first read of STATE gives 0x%08h, pslverr %b", what, word, refused));
        check(!apb_cut && (refused === 1'b1 && word === 32'd0
                           || refused === 1'b0 && word[2:0] === 3'(S_IDLE)),
              $sformatf("%s: first read gives 0x%08h, pslverr %b", what, word, refused));
      end
      D_APB: begin
        pclk_tick();
        apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b1);
        note($sformatf("%s: first read of ID gives 0x%08h, pslverr %b in %0.0f ns", what,
                       apb_rdata, apb_error, apb_ended - apb_started));
        check(!apb_cut && (apb_error === 1'b1 && apb_rdata === 32'd0
                           || apb_error === 1'b0 && apb_rdata[31:4] === 28'h5444501),
              $sformatf("%s: first read gives 0x%08h, pslverr %b", what, apb_rdata, apb_error));
        // The pclk domain leaves reset on the fourth edge after the release
        // and only then takes the transfer, which with its three wait states
        // and the sampled pready makes 11 pclk cycles from the setup phase.
        check(apb_ended - apb_started > 10.5 * 10.0,
              $sformatf("%s: first read ends %0.0f ns after its setup, before the pclk domain can leave reset",
                        what, apb_ended - apb_started));
      end
      D_TX: begin
        if (first_cycle_whole) begin
          start_ref(1, 2048, 0, $realtime + 6 * tx_period);
        end else begin
          start_ref(0, 64, 0, $realtime);
        end
      end
      default: begin
        if (first_cycle_whole) begin
          start_obs(1, 1024, 0, $realtime + 6 * orx_period);
        end else begin
          start_obs(0, 64, 0, $realtime);
        end
      end
    endcase
  endtask

  task automatic first_cycle_access(input int domain, input string what);
    while (first_cycle_access_pending) begin
      @(server_done);
    end
    first_cycle_access_pending = 1'b1;
    first_cycle_access_domain = domain;
    first_cycle_access_what = what;
    -> server_kick;
    while (first_cycle_access_pending) begin
      @(server_done);
    end
  endtask

  initial begin : first_cycle_access_server
    forever begin
      @(server_kick);
      if (!first_cycle_access_pending) begin
        continue;
      end
      first_cycle_access_body(first_cycle_access_domain, first_cycle_access_what);
      first_cycle_access_pending = 1'b0;
      -> server_done;
    end
  end

  localparam int P_CAPTURE    = 0;
  localparam int P_ACCUMULATE = 1;
  localparam int P_SEND       = 2;

  int reset_in_phase_domain;
  int reset_in_phase_phase;
  bit   reset_in_phase_pending = 1'b0;

  task automatic reset_in_phase_body(input int domain, input int phase);
    string       what;
    int          sends;
    int          target;
    bit          normal;
    realtime     hit;
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] expected_error;
    logic [31:0] expected_status;

    if (phase == P_CAPTURE) begin
      what = {domain_name(domain), " in a capture"};
    end else if (phase == P_ACCUMULATE) begin
      what = {domain_name(domain), " in Accumulate"};
    end else begin
      what = {domain_name(domain), " in a send"};
    end
    target = target_of(0);
    prepare(0);
    sends = mon_sends;
    arm();
    #(300.0);
    stop_polls = 1'b0;
    fork
      background_polls();
      begin
        fork
          burst(0, 0);
          begin
            if (phase == P_CAPTURE) begin
              #(1500.0);
            end else begin
              @(burst_done);
              if (phase == P_ACCUMULATE && (domain == D_TX || domain == D_ORX)) begin
                #(1000.0);
              end else if (phase == P_ACCUMULATE) begin
                #(10000.0);
              end else begin
                hit = obs_last_ns + send_after_obs + 20 * core_period;
                #(hit - $realtime);
              end
            end
            note({what, ": reset"});
            if (phase == P_ACCUMULATE) begin
              check(polled_state == S_ACCUMULATE,
                    $sformatf("%s: state %0d at the reset, not Accumulate", what, polled_state));
            end
            set_reset(domain, 1'b0);
            quiet_coefficients(domain);
            mon_cut_ok = 1'b1;
            repeat (2 * reset_min[domain]) begin
              domain_tick(domain);
            end
            stop_polls = 1'b1;
            if (domain == D_CORE) begin
              repeat (60) begin
                domain_tick(domain);
              end
            end
            set_reset(domain, 1'b1);
            first_cycle_whole = phase == P_ACCUMULATE;
            first_cycle_access(domain, what);
          end
        join
      end
    join
    settle_or_finish(what);
    mon_cut_ok = 1'b0;

    normal = domain == D_APB
          || (domain == D_TX && phase == P_ACCUMULATE)
          || (domain == D_ORX && phase != P_CAPTURE);
    if (normal) begin
      check_outcome(0, sends, 0, what);
      return;
    end
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_ERROR, error);
    check(mon_sends == sends, {what, ": a set was sent"});
    if (domain == D_CORE) begin
      check(error[ERR_CORE_CUT] === 1'b1, $sformatf("%s: ERROR 0x%08h", what, error));
      check(irq === 1'b1, {what, ": irq low with the core reset bit"});
    end else begin
      expected_error  = domain == D_TX ? 32'h8 : 32'h10;
      expected_status = phase == P_SEND ? 32'hB : 32'h8;
      check(error[8:0] === expected_error[8:0], $sformatf("%s: ERROR 0x%08h", what, error));
      check(status[3:0] === expected_status[3:0], $sformatf("%s: STATUS 0x%08h", what, status));
    end
    if (phase == P_SEND) begin
      for (int i = 0; i < set_words; i++) begin
        stored[target][i] = case_word(0, CW_RESULT + i)[33:0];
      end
    end
    if (domain == D_CORE) begin
      stale_expect = 16'hFFFF;
    end
    check_set(target, what);
    check_stale(what);
    clear_status();
    check_irq(1'b0, what);
  endtask

  task automatic reset_in_phase(input int domain, input int phase);
    while (reset_in_phase_pending) begin
      @(server_done);
    end
    reset_in_phase_pending = 1'b1;
    reset_in_phase_domain = domain;
    reset_in_phase_phase = phase;
    -> server_kick;
    while (reset_in_phase_pending) begin
      @(server_done);
    end
  endtask

  initial begin : reset_in_phase_server
    forever begin
      @(server_kick);
      if (!reset_in_phase_pending) begin
        continue;
      end
      reset_in_phase_body(reset_in_phase_domain, reset_in_phase_phase);
      reset_in_phase_pending = 1'b0;
      -> server_done;
    end
  end

  // settle, with ERROR[7] left for the caller to read
  string settle_or_finish_what;
  bit   settle_or_finish_pending = 1'b0;

  task automatic settle_or_finish_body(input string what);
    logic [31:0] word;
    logic        refused;
    realtime     start;
    start = $realtime;
    forever begin
      read_any(ADDR_STATE, word, refused);
      if (refused === 1'b0 && word[2:0] == 3'(S_IDLE)) begin
        break;
      end
      if ($realtime - start > adaptation_ns()) begin
        fail($sformatf("%s: engine not back in Idle", what));
        break;
      end
      #(100.0);
    end
  endtask

  task automatic settle_or_finish(input string what);
    while (settle_or_finish_pending) begin
      @(server_done);
    end
    settle_or_finish_pending = 1'b1;
    settle_or_finish_what = what;
    -> server_kick;
    while (settle_or_finish_pending) begin
      @(server_done);
    end
  endtask

  initial begin : settle_or_finish_server
    forever begin
      @(server_kick);
      if (!settle_or_finish_pending) begin
        continue;
      end
      settle_or_finish_body(settle_or_finish_what);
      settle_or_finish_pending = 1'b0;
      -> server_done;
    end
  end

  // A tx or orx reset in Accumulate is followed by a whole burst of another
  // capture, which starts after six low cycles and so is a burst start. Were
  // the reset to arm its side again, that burst would overwrite the samples
  // that the front end has not read yet.
  task automatic test_resets();
    int sends;
    load_case(0, "burst_a");
    load_case(1, "burst_b");
    prepare(0);
    sends = mon_sends;
    arm_and_burst(0);
    wait_idle(adaptation_ns(), 500.0, "calibration");
    send_after_obs = mon_first_wr - obs_last_ns;
    check_outcome(0, sends, 0, "calibration");
    for (int domain = D_CORE; domain < reset_domains; domain++) begin
      for (int phase = P_CAPTURE; phase < phase_count; phase++) begin
        reset_in_phase(domain, phase);
      end
    end
    if ($test$plusargs("full")) begin
      adapt(0, "adaptation after the resets");
    end
  endtask

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================
  // Random traffic on every port until stop_traffic is set
  bit stop_traffic = 1'b0;

  // The traffic reaches only sets 0 and 3 and the mask of set 3, which the
  // test writes first, so that no unwritten memory word comes back unknown
  // in a four-state simulation.
  task automatic traffic_apb();
    logic [31:0] word;
    logic        refused;
    int          pick;
    while (!stop_traffic) begin
      if (presetn !== 1'b1) begin
        pclk_tick();
        continue;
      end
      pick = rnd_range(0, 11);
      word = rnd();
      case (pick)
        0: apb_transfer(1'b1, ADDR_CONFIG,
                        {17'd0, 3'(word[14:12]), 4'(rnd_range(1, 2)), 4'd0, 4'd3});
        1: apb_transfer(1'b1, ADDR_THRESHOLD, word);
        2: apb_transfer(1'b1, ADDR_GAIN, word);
        3: apb_transfer(1'b1, ADDR_SHIFT, word);
        4: apb_transfer(1'b1, ADDR_IRQ_ENABLE, word);
        5: apb_transfer(1'b1, ADDR_STATUS, word);
        6: apb_transfer(1'b1, ADDR_ERROR, word);
        7: apb_transfer(1'b1, ADDR_CTRL,
                        (32'h1 << rnd_range(0, 2)) | (word[0] ? 32'h300 : 32'h000));
        8: begin
          if (word[1]) begin
            apb_transfer(1'b1, ADDR_MEM_ADDR, 32'h8000 | 32'(rnd_range(0, 23)));
          end else begin
            apb_transfer(1'b1, ADDR_MEM_ADDR, 32'(rnd_range(48, 63)));
          end
          apb_transfer(word[0], ADDR_MEM_DATA_LO, rnd());
        end
        9: read_any(ADDR_STATUS, word, refused);
        default: read_any(ADDR_STATE, word, refused);
      endcase
    end
  endtask

  task automatic traffic_stream(input int stream);
    int length;
    while (!stop_traffic) begin
      length = rnd_range(1, 2200);
      if (stream == 0) begin
        start_ref(0, length, 0, $realtime);
        @(ref_finished);
        repeat (rnd_range(1, 12)) begin
          @(posedge tx_clk);
        end
      end else begin
        start_obs(0, length / 2, 0, $realtime);
        @(obs_finished);
        repeat (rnd_range(1, 12)) begin
          @(posedge orx_clk);
        end
      end
    end
  endtask

  // Random traffic for a random time, then the given resets at their
  // minimum length from a random moment, then the traffic stops
  logic [3:0] reset_from_random_state_domains;
  string reset_from_random_state_what;
  bit   reset_from_random_state_pending = 1'b0;

  task automatic reset_from_random_state_body(input logic [3:0] domains, input string what);
    realtime lead;
    lead = 200.0 + rnd_range(0, 6000);
    stop_traffic = 1'b0;
    mon_cut_ok = 1'b1;
    fork
      traffic_apb();
      traffic_stream(0);
      traffic_stream(1);
      begin
        #(lead);
        repeat (rnd_range(0, 3)) begin
          @(posedge core_clk);
        end
        #(rnd_range(1, 600) / 1000.0);
        note($sformatf("%s: resets 0x%0h", what, domains));
        fork
          if (domains[D_CORE]) pulse_reset(D_CORE, reset_min[D_CORE]);
          if (domains[D_TX])   pulse_reset(D_TX, reset_min[D_TX]);
          if (domains[D_ORX])  pulse_reset(D_ORX, reset_min[D_ORX]);
          if (domains[D_APB])  pulse_reset(D_APB, reset_min[D_APB]);
        join
        #(rnd_range(0, 400) * 1.0);
        stop_traffic = 1'b1;
      end
    join
    for (int set = 0; set < set_count; set++) begin
      stored_known[set] = 1'b0;
    end
    stale_known = 1'b0;
    apb_write(ADDR_CTRL, CTRL_ABORT);
    settle(what);
    mon_cut_ok = 1'b0;
    read_id();
    check_stale(what);
    clear_status();
    check_irq(1'b0, what);
  endtask

  task automatic reset_from_random_state(input logic [3:0] domains, input string what);
    while (reset_from_random_state_pending) begin
      @(server_done);
    end
    reset_from_random_state_pending = 1'b1;
    reset_from_random_state_domains = domains;
    reset_from_random_state_what = what;
    -> server_kick;
    while (reset_from_random_state_pending) begin
      @(server_done);
    end
  endtask

  initial begin : reset_from_random_state_server
    forever begin
      @(server_kick);
      if (!reset_from_random_state_pending) begin
        continue;
      end
      reset_from_random_state_body(reset_from_random_state_domains, reset_from_random_state_what);
      reset_from_random_state_pending = 1'b0;
      -> server_done;
    end
  end

  // A reset at its minimum length in each core cycle of one tx_clk period,
  // in the reference handoff of a capture and in the coefficient output of
  // a send; release in each core cycle of the period as well
  int reset_in_transfer_domain;
  int reset_in_transfer_phase;
  bit reset_in_transfer_in_send;
  bit   reset_in_transfer_pending = 1'b0;

  task automatic reset_in_transfer_body(input int domain, input int phase, input bit in_send);
    string       what;
    logic [31:0] error;
    int          sends;
    what = $sformatf("%s at core cycle %0d of a tx_clk cycle in a capture",
                     domain_name(domain), phase);
    if (in_send) begin
      what = $sformatf("%s at core cycle %0d of a tx_clk cycle in a send",
                       domain_name(domain), phase);
    end
    if (in_send) begin
      send_reset_trial(domain, 30 + phase, phase, source_of(0), what);
      send_set(source_of(0), {what, ": send again"});
      return;
    end
    sends = mon_sends;
    arm();
    #(300.0);
    mon_cut_ok = 1'b1;
    fork
      burst(0, 0);
      begin
        #(2000.0);
        @(posedge tx_clk);
        repeat (phase) begin
          @(posedge core_clk);
        end
        #(SKEW);
        set_reset(domain, 1'b0);
        quiet_coefficients(domain);
        repeat (reset_min[domain]) begin
          domain_tick(domain);
        end
        repeat (phase) begin
          @(posedge core_clk);
        end
        #(SKEW);
        set_reset(domain, 1'b1);
      end
    join
    settle_or_finish(what);
    mon_cut_ok = 1'b0;
    apb_read(ADDR_ERROR, error);
    check(mon_sends == sends, {what, ": a set was sent"});
    check(error[8:0] === (domain == D_CORE ? 9'h080 : 9'h008),
          $sformatf("%s: ERROR 0x%08h", what, error));
    if (domain == D_CORE) begin
      stale_expect = 16'hFFFF;
    end
    check_stale(what);
    clear_status();
    check_irq(1'b0, what);
    if (stale_expect[source_of(0)]) begin
      send_set(source_of(0), {what, ": send again"});
    end
  endtask

  task automatic reset_in_transfer(input int domain, input int phase, input bit in_send);
    while (reset_in_transfer_pending) begin
      @(server_done);
    end
    reset_in_transfer_pending = 1'b1;
    reset_in_transfer_domain = domain;
    reset_in_transfer_phase = phase;
    reset_in_transfer_in_send = in_send;
    -> server_kick;
    while (reset_in_transfer_pending) begin
      @(server_done);
    end
  endtask

  initial begin : reset_in_transfer_server
    forever begin
      @(server_kick);
      if (!reset_in_transfer_pending) begin
        continue;
      end
      reset_in_transfer_body(reset_in_transfer_domain, reset_in_transfer_phase, reset_in_transfer_in_send);
      reset_in_transfer_pending = 1'b0;
      -> server_done;
    end
  end

  // The first adaptation after the power-on resets at their minimum length.
  // A unit left in a stale state by a reset that missed its clock branch
  // would write a set early or wrongly, so a spare set is checked as well.
  task automatic first_adaptation();
    int sends;
    expect_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_ERROR, 32'h0);
    expect_reg(ADDR_STATE, 32'h0);
    check_stale("after the power-on resets");
    check(irq === 1'b0, "irq high after the power-on resets");
    check(mon_words == 0, "coef_wr high after the power-on resets");
    prepare(0);
    write_sentinel(9);
    sends = mon_sends;
    arm();
    #(200.0);
    burst(0, 0);
    wait_idle(adaptation_ns(), 500.0, "first adaptation after the power-on resets");
    check_outcome(0, sends, 0, "first adaptation after the power-on resets");
    check_set(9, "spare set after the first adaptation");
  endtask

  // Every memory word that the random traffic can reach is written first,
  // also those that a refused MEM_ADDR write or an increment lead to, so that
  // no read returns a word that was never written.
  task automatic fill_traffic_words();
    apb_write(ADDR_MEM_ADDR, 32'h0);
    for (int address = 0; address < 5 * mask_taps; address++) begin
      apb_write(ADDR_MEM_DATA_HI, mask_pattern(address, 2)[63:32]);
      apb_write(ADDR_MEM_DATA_LO, mask_pattern(address, 2)[31:0]);
    end
    apb_write(ADDR_MEM_ADDR, 32'h8000 | 32'(set_words));
    for (int i = set_words; i < 33; i++) begin
      apb_write(ADDR_MEM_DATA_HI, 32'd0);
      apb_write(ADDR_MEM_DATA_LO, 32'd0);
    end
  endtask

  task automatic test_reset_min();
    load_case(0, "burst_a");
    first_adaptation();
    fill_traffic_words();
    write_mask(target_of(0), 0);
    for (int domain = D_CORE; domain < reset_domains; domain++) begin
      reset_from_random_state(4'(1 << domain), {domain_name(domain), " alone at minimum length"});
    end
    for (int round = 0; round < reset_rounds; round++) begin
      reset_from_random_state(4'hF, $sformatf("all resets at minimum length, round %0d", round));
    end
    prepare(0);
    for (int domain = D_CORE; domain < reset_domains_in_send; domain++) begin
      for (int phase = 0; phase < phase_count; phase++) begin
        reset_in_transfer(domain, phase, 1'b0);
        reset_in_transfer(domain, phase, 1'b1);
      end
    end
    adapt(0, "adaptation after the minimum-length resets");
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  // Throughput is measured from the ports. The window opens on the sampling
  // edge of the last observation sample, which completes the capture, and
  // closes when a STATE read first returns a state past Accumulate. Reads
  // run back to back from shortly before the expected end, so the window is
  // long by the capture-complete synchronizer, the drain and at most one read,
  // together far below the 1,024 cycles that would raise the floored figure.
  // Accumulate itself takes 1,025 sample periods plus the drain.
  task automatic test_workload();
    int          state;
    logic [31:0] word;
    realtime     armed_start;
    realtime     armed_end;
    realtime     accumulate_start;
    realtime     accumulate_end;
    realtime     solve_seen;
    realtime     poll_from;
    int          sends;
    int          cycles;

    load_case(0, "workload");
    prepare(0);
    sends = mon_sends;
    arm();
    expect_reg(ADDR_STATE, S_ARMED, 32'h7);
    armed_start = $realtime + 100.0;
    #(5100.0);
    armed_end = $realtime;
    burst(0, 0);

    accumulate_start = $realtime + 200.0;
    #(200.0);
    expect_reg(ADDR_STATE, S_ACCUMULATE, 32'h7);
    poll_from = obs_last_ns + 1024.0 * (slots - 1) * core_period;
    if (poll_from > $realtime) begin
      #(poll_from - $realtime);
    end
    accumulate_end = 0.0;
    solve_seen     = 0.0;
    while (solve_seen == 0.0) begin
      read_state(state, word);
      if (state == S_ACCUMULATE) begin
        accumulate_end = apb_started;
      end else begin
        solve_seen = apb_ended;
      end
    end
    check(accumulate_end > 0.0, "workload: Accumulate ended before the polls began");
    cycles = $rtoi((solve_seen - obs_last_ns) / core_period);
    check(cycles >= 1025 * slots && cycles <= 1025 * slots + 300,
          $sformatf("workload: %0d core cycles from capture to Solve, expected %0d plus drain",
                    cycles, 1025 * slots));
    $display("FIGURE cycles_per_sample %0d", cycles / 1024);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE armed_start_ns %0d", $rtoi($ceil(armed_start)));
    $display("FIGURE armed_end_ns %0d", $rtoi(armed_end));
    $display("FIGURE accumulate_start_ns %0d", $rtoi($ceil(accumulate_start)));
    $display("FIGURE accumulate_end_ns %0d", $rtoi(accumulate_end));

    wait_idle(adaptation_ns(), 200.0, "workload");
    check_outcome(0, sends, 0, "workload");
  endtask

  // ==========================================================================
  // Source set written after ARM
  // ==========================================================================
  // The warm start must be the set that the forward path runs, so a write to
  // the source set after ARM must be refused and leave the set fresh. One
  // word of the source set is written in Armed, and the adaptation must then
  // end as the model's case says.
  task automatic test_source_written_armed();
    int          source;
    int          sends;
    logic [31:0] stale;
    load_case(0, "workload");
    prepare(0);
    source = source_of(0);
    sends  = mon_sends;
    arm();
    expect_reg(ADDR_STATE, S_ARMED, 32'h7);
    mem_write(1'b1, source * 32, {30'd0, 34'h0_8000_0000}, 1'b1);
    apb_read(ADDR_STALE, stale);
    check(stale[source] === 1'b0, "source written in Armed: the refused write set STALE");
    #(200.0);
    burst(0, 0);
    wait_idle(adaptation_ns(), 500.0, "source written in Armed");
    check_outcome(0, sends, 0, "source written in Armed");
  endtask

  // ==========================================================================
  // Run dispatcher
  // ==========================================================================
  initial begin
    string text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state    = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    core_half_ps = $rtoi(period_ns * 500.0 + 0.5);
    core_period  = 2.0 * core_half_ps / 1000.0;
    tx_period    = 6.0 * core_half_ps / 1000.0;
    orx_period   = 4.069;
    orx_phase_ps = rnd_range(0, 4068);
    for (int s = 0; s < set_count; s++) begin
      fwd_applied[s] = 0;
      for (int i = 0; i < set_words; i++) begin
        fwd_shadow[s][i] = 34'd0;
        fwd_active[s][i] = 34'd0;
      end
    end
    $display("test %s, seed %0d, core period %0.3f ns, orx phase %0d ps",
             test_name, seed, core_period, orx_phase_ps);
    fork
      run_clocks();
      run_watchdog();
    join_none

    for (int set = 0; set < set_count; set++) begin
      stored_known[set] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        stored[set][i] = 34'd0;
      end
    end
    reset_min[D_CORE] = $rtoi($ceil(50.0 / core_period));
    reset_min[D_TX]   = 4;
    reset_min[D_ORX]  = 4;
    reset_min[D_APB]  = 4;
    if (test_name == "reset_min") begin
      power_on_min();
    end else begin
      power_on();
    end
    read_id();

    case (test_name)
      "workload": begin
        deadline_ns = 200000.0;
        test_workload();
      end
      "mask_delay": begin
        deadline_ns = 300000.0;
        test_mask_delay();
      end
      "signals": begin
        deadline_ns = 500000.0;
        test_signals();
      end
      "valid_gaps": begin
        deadline_ns = 300000.0;
        test_valid_gaps();
      end
      "memory_access": begin
        deadline_ns = 1000000.0;
        test_memory_access();
      end
      "abort": begin
        deadline_ns = 12000000.0;
        test_abort();
      end
      "send_resets": begin
        deadline_ns = 1000000.0;
        test_send_resets();
      end
      "resets": begin
        deadline_ns = 2000000.0;
        test_resets();
      end
      "reset_min": begin
        deadline_ns = 2000000.0;
        test_reset_min();
      end
      "source_written_armed": begin
        deadline_ns = 500000.0;
        test_source_written_armed();
      end
      "arm_window": begin
        deadline_ns = 4000000.0;
        test_arm_window();
      end
      "tx_restart": begin
        deadline_ns = 1000000.0;
        test_tx_restart();
      end
      "peak_sum": begin
        deadline_ns = 300000.0;
        test_peak_sum();
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
