// ----------------------------------------------------------------------------
// idle_power_window.sv : workload with the block dumped over one window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module idle_power_window;

  tamarind_dpd_tb bench ();

  string vcd;
  real   start_ns;
  real   end_ns;

  // The run ends with the window, because the workload's own run has
  // already passed its checks and printed the window times.
  initial begin
    if (!$value$plusargs("window_vcd=%s", vcd) || !$value$plusargs("window_start_ns=%f", start_ns)
        || !$value$plusargs("window_end_ns=%f", end_ns) || end_ns <= start_ns) begin
      $fatal(1, "idle_power_window: needs +window_vcd, +window_start_ns and a later +window_end_ns");
    end
    #(start_ns);
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $dumpflush;
    $display("WINDOW %0.3f to %0.3f ns in %s", start_ns, end_ns, vcd);
    $finish;
  end

endmodule
