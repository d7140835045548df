// ----------------------------------------------------------------------------
// tb_core_regs.sv : register map, refusals and memory access
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_core_regs;

`include "apb_harness.svh"

  localparam IDLE       = 3'd0;
  localparam ARMED      = 3'd1;
  localparam ACCUMULATE = 3'd2;
  localparam SOLVE      = 3'd3;
  localparam WRITE      = 3'd4;
  localparam SEND       = 3'd5;

  reg [31:0] rdata;
  bit        error;
  integer    i;
  integer    s;
  integer    enables_before;

  task automatic set_state(input [2:0] value);
    @(posedge core_clk);
    #1;
    state = value;
  endtask

  initial begin
    #40000000;
    $display("ERROR watchdog");
    $fatal(1, "FAIL");
  end

  initial begin
    start_up();

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------
    read_expect(12'h000, 32'h5444_5018);
    read_expect(12'h004, 32'h0000_0000);
    read_expect(12'h008, 32'h0000_3800);
    read_expect(12'h00C, 32'h0000_0000);
    read_expect(12'h010, 32'h0000_0000);
    read_expect(12'h014, 32'h2000_0000);
    read_expect(12'h018, 32'h0000_0000);
    read_expect(12'h020, 32'h0000_0000);
    read_expect(12'h024, 32'h0000_0000);
    read_expect(12'h028, 32'h0000_0000);
    read_expect(12'h02C, 32'h0000_0000);
    read_expect(12'h030, 32'h0000_0000);
    read_expect(12'h034, 32'h0000_FFFF);
    read_expect(12'h040, 32'h0000_0000);
    read_expect(12'h048, 32'h0000_0000);

    // ------------------------------------------------------------------------
    // Unmapped, unaligned and read-only
    // ------------------------------------------------------------------------
    read_refused(12'h01C);
    read_refused(12'h038);
    read_refused(12'h04C);
    read_refused(12'hFFC);
    read_refused(12'h00D);
    write_refused(12'h00E, 32'h0);
    write_refused(12'h000, 32'h0);
    write_refused(12'h02C, 32'h0);
    write_refused(12'h030, 32'h0);
    write_refused(12'h034, 32'h0);
    read_expect(12'h000, 32'h5444_5018);

    // ------------------------------------------------------------------------
    // Configuration in Idle and outside it
    // ------------------------------------------------------------------------
    write_ok(12'h008, 32'h0000_4853);
    write_ok(12'h00C, 32'h3C23_D70A);
    write_ok(12'h010, 32'h3A83_126F);
    write_ok(12'h014, 32'h4000_0000);
    write_ok(12'h018, 32'hFF65_4321);
    read_expect(12'h018, 32'h0065_4321);
    check(cfg_target_set == 4'd3 && cfg_source_set == 4'd5, "CONFIG sets not on the outputs");
    check(cfg_iterations == 4'd8 && cfg_retry_limit == 3'd4, "CONFIG counts not on the outputs");
    check(cfg_shift == 24'h654321 && cfg_gain == 32'h4000_0000, "SHIFT or GAIN not on the outputs");

    for (s = 1; s <= 5; s = s + 1) begin
      set_state(s[2:0]);
      write_refused(12'h008, 32'h0);
      write_refused(12'h00C, 32'h0);
      write_refused(12'h010, 32'h0);
      write_refused(12'h014, 32'h0);
      write_refused(12'h018, 32'h0);
      write_ok(12'h024, 32'h0);
      write_ok(12'h048, 32'h0);
    end
    set_state(IDLE);
    read_expect(12'h008, 32'h0000_4853);
    read_expect(12'h00C, 32'h3C23_D70A);
    read_expect(12'h010, 32'h3A83_126F);
    read_expect(12'h014, 32'h4000_0000);
    read_expect(12'h018, 32'h0065_4321);

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    // Source set 5 is stale after reset, so ARM is refused with ERROR[8].
    write_refused(12'h004, 32'h0000_0001);
    check(arm_count == 0, "refused ARM reached control");
    read_expect(12'h028, 32'h0000_0100);
    read_expect(12'h020, 32'h0000_0008);
    write_ok(12'h028, 32'h0000_0100);
    write_ok(12'h020, 32'h0000_0008);

    complete_send(4'd5);
    read_expect(12'h034, 32'h0000_FFDF);
    write_ok(12'h004, 32'h0000_0001);
    check(arm_count == 1, "ARM did not reach control");
    read_expect(12'h028, 32'h0000_0000);

    write_refused(12'h004, 32'h0000_0003);
    write_refused(12'h004, 32'h0000_0005);
    write_refused(12'h004, 32'h0000_0006);
    write_refused(12'h004, 32'h0000_0007);
    write_ok(12'h004, 32'h0000_0000);
    write_ok(12'h004, 32'h0000_0002);
    write_ok(12'h004, 32'h0000_0B04);
    check(cmd_send_set == 4'hB, "send set not taken from CTRL[11:8]");
    check(arm_count == 1 && abort_count == 1 && send_count == 1, "command counts after Idle commands");

    for (s = 1; s <= 5; s = s + 1) begin
      set_state(s[2:0]);
      write_refused(12'h004, 32'h0000_0001);
      write_refused(12'h004, 32'h0000_0004);
      write_ok(12'h004, 32'h0000_0002);
    end
    set_state(IDLE);
    check(arm_count == 1 && abort_count == 6 && send_count == 1, "commands outside Idle");
    read_expect(12'h028, 32'h0000_0000);

    // ------------------------------------------------------------------------
    // Status and error bits
    // ------------------------------------------------------------------------
    pulse_event(0);
    pulse_event(1);
    pulse_error(7'h55);
    read_expect(12'h020, 32'h0000_000B);
    read_expect(12'h028, 32'h0000_0055);
    write_ok(12'h028, 32'h0000_0014);
    read_expect(12'h028, 32'h0000_0041);
    write_ok(12'h020, 32'h0000_0001);
    read_expect(12'h020, 32'h0000_000A);
    write_ok(12'h020, 32'h0000_000F);
    write_ok(12'h028, 32'h0000_01FF);
    read_expect(12'h020, 32'h0000_0000);
    read_expect(12'h028, 32'h0000_0000);

    // STATE and solver results
    @(posedge core_clk);
    #1;
    state          = SOLVE;
    align_count    = 4'd6;
    sol_iterations = 4'd7;
    sol_sat_count  = 5'd19;
    sol_rho        = 32'h3DCC_CCCD;
    sol_done       = 1'b1;
    @(posedge core_clk);
    #1;
    sol_done       = 1'b0;
    sol_iterations = 4'd0;
    sol_sat_count  = 5'd0;
    sol_rho        = 32'h0;
    read_expect(12'h02C, 32'h0013_0763);
    read_expect(12'h030, 32'h3DCC_CCCD);
    set_state(IDLE);
    align_count = 4'd0;

    // ------------------------------------------------------------------------
    // Mask memory
    // ------------------------------------------------------------------------
    write_ok(12'h040, 32'h0000_0030);
    for (i = 0; i < 4; i = i + 1) begin
      write_ok(12'h048, 32'hA000_0000 + i);
      write_ok(12'h044, 32'h5000_0000 + i);
    end
    read_expect(12'h040, 32'h0000_0034);
    check(mask_words[8'h31] == 64'hA000_0001_5000_0001, "mask word 0x31 not written");
    write_ok(12'h040, 32'h0000_0030);
    for (i = 0; i < 4; i = i + 1) begin
      read_expect(12'h044, 32'h5000_0000 + i);
      read_expect(12'h048, 32'hA000_0000 + i);
    end

    // Refused in Accumulate and allowed in every other state.
    enables_before = mask_enables;
    set_state(ACCUMULATE);
    write_ok(12'h040, 32'h0000_0031);
    write_ok(12'h048, 32'h0);
    write_refused(12'h044, 32'h0);
    read_refused(12'h044);
    read_expect(12'h040, 32'h0000_0031);
    check(mask_enables == enables_before, "refused mask access reached the memory");
    check(mask_words[8'h31] == 64'hA000_0001_5000_0001, "refused mask write changed the memory");
    for (s = 0; s <= 5; s = s + 1) begin
      if (s != 2) begin
        set_state(s[2:0]);
        write_ok(12'h040, 32'h0000_0032);
        read_expect(12'h044, 32'h5000_0002);
      end
    end
    set_state(IDLE);

    // ------------------------------------------------------------------------
    // Coefficient memories
    // ------------------------------------------------------------------------
    read_expect(12'h034, 32'h0000_FFDF);
    complete_send(4'd2);
    complete_send(4'd9);
    read_expect(12'h034, 32'h0000_FDDB);
    write_ok(12'h040, 32'h0000_8000 | (2 << 5) | 22);
    write_ok(12'h048, 32'h0000_0002);
    write_ok(12'h044, 32'h1234_5678);
    write_ok(12'h048, 32'h0000_0001);
    write_ok(12'h044, 32'h0BAD_F00D);
    read_expect(12'h034, 32'h0000_FDDF);
    write_ok(12'h040, 32'h0000_8000 | (9 << 5) | 0);
    write_ok(12'h048, 32'h0000_0003);
    write_ok(12'h044, 32'hCAFE_0009);
    read_expect(12'h034, 32'h0000_FFDF);
    read_expect(12'h040, 32'h0000_8121);

    write_ok(12'h040, 32'h0000_8000 | (2 << 5) | 22);
    read_expect(12'h044, 32'h1234_5678);
    read_expect(12'h048, 32'h0000_0002);
    read_expect(12'h044, 32'h0BAD_F00D);
    read_expect(12'h048, 32'h0000_0001);
    write_ok(12'h040, 32'h0000_8000 | (9 << 5) | 0);
    read_expect(12'h044, 32'hCAFE_0009);
    read_expect(12'h048, 32'h0000_0003);

    // Refused in Solve, Write and Send and allowed in Armed and Accumulate.
    for (s = 3; s <= 5; s = s + 1) begin
      set_state(s[2:0]);
      write_ok(12'h040, 32'h0000_8000 | (2 << 5) | 22);
      write_ok(12'h048, 32'h0);
      write_refused(12'h044, 32'h0);
      read_refused(12'h044);
      read_expect(12'h040, 32'h0000_8000 | (2 << 5) | 22);
      read_expect(12'h048, 32'h0);
    end
    for (s = 1; s <= 2; s = s + 1) begin
      set_state(s[2:0]);
      write_ok(12'h040, 32'h0000_8000 | (2 << 5) | 22);
      read_expect(12'h044, 32'h1234_5678);
    end
    set_state(IDLE);

    // A solver write marks its set, a send of another set leaves it marked,
    // and a write during the send of a set keeps that set marked.
    complete_send(4'd2);
    complete_send(4'd9);
    read_expect(12'h034, 32'h0000_FDDB);
    @(posedge core_clk);
    #1;
    cs_wr_en    = 1'b1;
    cs_wr_set   = 4'd9;
    cs_wr_index = 5'd4;
    cs_wr_data  = 34'h2_0000_0444;
    @(posedge core_clk);
    #1;
    cs_wr_en = 1'b0;
    read_expect(12'h034, 32'h0000_FFDB);
    complete_send(4'd2);
    read_expect(12'h034, 32'h0000_FFDB);
    fork
      complete_send(4'd9);
      begin
        core_cycles(2);
        #1;
        cs_wr_en = 1'b1;
        @(posedge core_clk);
        #1;
        cs_wr_en = 1'b0;
      end
    join
    read_expect(12'h034, 32'h0000_FFDB);
    write_ok(12'h040, 32'h0000_8000 | (9 << 5) | 4);
    read_expect(12'h044, 32'h0000_0444);
    read_expect(12'h048, 32'h0000_0002);

    // An APB access waits while the solver holds its memory.
    write_ok(12'h040, 32'h0000_8000 | (9 << 5) | 4);
    @(posedge core_clk);
    #1;
    cs_rd_en    = 1'b1;
    cs_rd_set   = 4'd9;
    cs_rd_index = 5'd4;
    fork
      read_expect(12'h044, 32'h0000_0444);
      begin
        #200000;
        check(!pready, "coefficient access ended while the solver held the memory");
        #1;
        cs_rd_en = 1'b0;
      end
    join
    check(cs_rd_data == 34'h2_0000_0444, "solver read data");

    // Solver requests outside its window are ignored.
    complete_send(4'd9);
    @(posedge core_clk);
    #1;
    solver_window = 1'b0;
    cs_wr_en      = 1'b1;
    cs_wr_set     = 4'd9;
    cs_wr_index   = 5'd4;
    cs_wr_data    = 34'h1_1111_1111;
    @(posedge core_clk);
    #1;
    cs_wr_en = 1'b0;
    read_expect(12'h034, 32'h0000_FDDB);
    write_ok(12'h040, 32'h0000_8000 | (9 << 5) | 4);
    read_expect(12'h044, 32'h0000_0444);
    solver_window = 1'b1;

    // A core reset marks every set again.
    core_rst_port = 1'b0;
    #100000;
    core_rst_port = 1'b1;
    #60000;
    read_expect(12'h034, 32'h0000_FFFF);

    if (errors == 0) begin
      $display("PASS tb_core_regs");
      $finish;
    end else begin
      $display("FAIL tb_core_regs: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
