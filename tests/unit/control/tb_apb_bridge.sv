// ----------------------------------------------------------------------------
// tb_apb_bridge.sv : APB handshake, resets and interrupt
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_apb_bridge;

`include "apb_harness.svh"

  // --------------------------------------------------------------------------
  // Handshake monitor
  // --------------------------------------------------------------------------
  // Every request raised on pclk is executed once on core_clk, unless a
  // reset cut it.
  integer launches  = 0;
  integer decodes   = 0;
  reg     req_d     = 1'b0;

  always @(posedge pclk) begin
    req_d <= req;
    if (prst_n === 1'b1 && req && !req_d)
      launches = launches + 1;
  end

  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && u_regs.hs_state == 3'd1)
      decodes = decodes + 1;
    if (rst_n === 1'b1 && u_regs.ack && !u_regs.req_sync && u_regs.hs_state != 3'd4)
      check(1'b0, "ack high without request outside the acknowledge phase");
  end

  reg [31:0] rdata;
  bit        error;
  integer    refused_first;
  integer    good_after;
  integer    i;
  time       started;

  initial begin
    #20000000;
    $display("ERROR watchdog");
    $fatal(1, "FAIL");
  end

  initial begin
    start_up();

    // ------------------------------------------------------------------------
    // Plain accesses
    // ------------------------------------------------------------------------
    read_expect(12'h000, 32'h5444_5018);
    for (i = 0; i < 8; i = i + 1) begin
      started = $time;
      apb(12'h000, 1'b0, 32'h0, rdata, error);
      check(wait_count <= 4, $sformatf("register read took %0d wait states", wait_count));
      $display("register read: %0d wait states, %0d ps from setup to setup", wait_count, $time + 1 - started);
    end
    write_ok(12'h040, 32'h0000_0000);
    apb(12'h044, 1'b0, 32'h0, rdata, error);
    $display("mask read: %0d wait states", wait_count);
    write_ok(12'h040, 32'h0000_8000);
    apb(12'h044, 1'b0, 32'h0, rdata, error);
    $display("coefficient read: %0d wait states", wait_count);
    write_ok(12'h00C, 32'h3F80_0000);
    read_expect(12'h00C, 32'h3F80_0000);
    write_ok(12'h008, 32'hFFFF_7A5C);
    read_expect(12'h008, 32'h0000_7A5C);
    write_ok(12'h014, 32'h1234_8765);
    read_expect(12'h014, 32'h1234_8765);
    check(launches == decodes, $sformatf("%0d requests, %0d executions", launches, decodes));

    // ------------------------------------------------------------------------
    // Access during a core reset
    // ------------------------------------------------------------------------
    core_rst_port = 1'b0;
    #100000;
    apb(12'h000, 1'b0, 32'h0, rdata, error);
    check(error, "read during core reset not refused");
    check(wait_count == 0, $sformatf("refusal took %0d wait cycles", wait_count));
    apb(12'h00C, 1'b1, 32'h4000_0000, rdata, error);
    check(error, "write during core reset not refused");
    check(wait_count == 0, "refused write waited");
    check(!irq, "irq high during core reset without a cut adaptation");

    // ------------------------------------------------------------------------
    // Accesses from the first cycle after the core reset ends
    // ------------------------------------------------------------------------
    // Accesses are refused until the pclk side sees the core up, and from
    // then on they all complete.
    @(posedge core_clk);
    core_rst_port = 1'b1;
    refused_first = 0;
    good_after    = 0;
    for (i = 0; i < 12; i = i + 1) begin
      apb(12'h00C, 1'b0, 32'h0, rdata, error);
      if (error) begin
        check(good_after == 0, "refusal after a completed access");
        refused_first = refused_first + 1;
      end else begin
        good_after = good_after + 1;
        check(rdata == 32'h0, $sformatf("THRESHOLD after core reset 0x%08h", rdata));
      end
    end
    check(refused_first <= 2, $sformatf("%0d accesses refused after the reset ended", refused_first));
    check(good_after >= 10, "accesses did not resume after the core reset");

    // ------------------------------------------------------------------------
    // Pending access cut by a core reset
    // ------------------------------------------------------------------------
    // The solver stand-in holds memory 1, so the coefficient read waits.
    write_ok(12'h040, 32'h0000_8100);
    @(posedge core_clk);
    #1;
    cs_rd_en  = 1'b1;
    cs_rd_set = 4'd8;
    started = $time;
    fork
      begin
        apb(12'h044, 1'b0, 32'h0, rdata, error);
      end
      begin
        #300000;
        core_rst_port = 1'b0;
      end
    join
    check(error, "pending access not ended with pslverr by the core reset");
    check(($time - started) < 400000, "pending access ended late");
    #1;
    cs_rd_en = 1'b0;
    #100000;
    core_rst_port = 1'b1;
    #60000;
    read_expect(12'h040, 32'h0000_0000);
    refused_first = 0;

    // ------------------------------------------------------------------------
    // Core reset of the minimum length across a write
    // ------------------------------------------------------------------------
    // Whatever the phase, the write must not land after the reset, so the
    // register holds its reset value afterwards.
    for (i = 0; i < 40; i = i + 1) begin
      fork
        apb(12'h00C, 1'b1, 32'h1000_0000 + i, rdata, error);
        begin
          @(posedge pclk);
          #(1 + i * 1733);
          core_rst_port = 1'b0;
          #50000;
          core_rst_port = 1'b1;
        end
      join
      if (error)
        refused_first = refused_first + 1;
      #60000;
      read_expect(12'h00C, 32'h0000_0000);
    end
    $display("core reset sweep: %0d of 40 writes refused", refused_first);

    // ------------------------------------------------------------------------
    // Core reset during an adaptation
    // ------------------------------------------------------------------------
    core_busy_model = 1'b1;
    #200000;
    core_rst_port = 1'b0;
    #100000;
    core_busy_model = 1'b0;
    check(irq, "irq not raised by a core reset cutting an adaptation");
    core_rst_port = 1'b1;
    #60000;
    read_expect(12'h028, 32'h0000_0080);
    read_expect(12'h020, 32'h0000_0000);
    write_ok(12'h028, 32'h0000_0080);
    #40000;
    check(!irq, "irq still high after clearing ERROR[7]");
    read_expect(12'h028, 32'h0000_0000);

    // A core reset while nothing runs leaves ERROR[7] clear.
    core_rst_port = 1'b0;
    #100000;
    core_rst_port = 1'b1;
    #60000;
    read_expect(12'h028, 32'h0000_0000);

    // ------------------------------------------------------------------------
    // Interrupt from the core status
    // ------------------------------------------------------------------------
    write_ok(12'h024, 32'h0000_0004);
    pulse_event(2);
    #40000;
    check(irq, "irq not raised by an enabled STATUS bit");
    read_expect(12'h020, 32'h0000_0004);
    write_ok(12'h020, 32'h0000_0004);
    #40000;
    check(!irq, "irq still high after clearing STATUS");
    pulse_event(1);
    #40000;
    check(!irq, "irq raised by a disabled STATUS bit");
    write_ok(12'h020, 32'h0000_0002);

    // ------------------------------------------------------------------------
    // pclk reset in the middle of an access
    // ------------------------------------------------------------------------
    write_ok(12'h010, 32'h0000_0055);
    fork
      begin
        @(posedge pclk);
        #1;
        psel    = 1'b1;
        paddr   = 12'h010;
        pwrite  = 1'b1;
        pwdata  = 32'h0000_00AA;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        @(posedge pclk);
        #1;
        preset_port = 1'b0;
        psel        = 1'b0;
        penable     = 1'b0;
      end
    join
    #100000;
    preset_port = 1'b1;
    #60000;
    // The core completes the write it had received; the response is lost.
    read_expect(12'h010, 32'h0000_00AA);
    read_expect(12'h000, 32'h5444_5018);

    // Access in the first pclk cycle after the pclk reset ends: the bridge
    // waits for the core to report itself up, then completes it.
    preset_port = 1'b0;
    #100000;
    @(posedge pclk);
    preset_port = 1'b1;
    read_expect(12'h010, 32'h0000_00AA);

    if (errors == 0) begin
      $display("PASS tb_apb_bridge");
      $finish;
    end else begin
      $display("FAIL tb_apb_bridge: %0d errors", errors);
      $fatal(1, "FAIL");
    end
  end

endmodule
