{
  "top": "tamarind_dpd",
  "files": [
    "rtl/tamarind_dpd.v",
    "rtl/tdpd_align.v",
    "rtl/tdpd_apb_bridge.v",
    "rtl/tdpd_band_filter.v",
    "rtl/tdpd_basis.v",
    "rtl/tdpd_clock_gate.v",
    "rtl/tdpd_clock_mux.v",
    "rtl/tdpd_clock_reset.v",
    "rtl/tdpd_coef_out.v",
    "rtl/tdpd_coef_store.v",
    "rtl/tdpd_control.v",
    "rtl/tdpd_core_regs.v",
    "rtl/tdpd_error.v",
    "rtl/tdpd_fe_cmac.v",
    "rtl/tdpd_fe_mul.v",
    "rtl/tdpd_fe_mul_wide.v",
    "rtl/tdpd_fe_ring.v",
    "rtl/tdpd_fp_add.v",
    "rtl/tdpd_fp_div.v",
    "rtl/tdpd_fp_from_int.v",
    "rtl/tdpd_fp_mul.v",
    "rtl/tdpd_fp_to_fix.v",
    "rtl/tdpd_front_end.v",
    "rtl/tdpd_lane.v",
    "rtl/tdpd_lane_cmul.v",
    "rtl/tdpd_lane_schedule.v",
    "rtl/tdpd_lanes.v",
    "rtl/tdpd_mem_rf128x64.v",
    "rtl/tdpd_mem_sp128x64.v",
    "rtl/tdpd_mem_sp256x34.v",
    "rtl/tdpd_mem_sp256x64.v",
    "rtl/tdpd_obs_capture.v",
    "rtl/tdpd_ref_capture.v",
    "rtl/tdpd_reset_sync.v",
    "rtl/tdpd_solver.v",
    "rtl/tdpd_solver_cmac.v",
    "rtl/tdpd_solver_rpath.v",
    "rtl/tdpd_sync_bit.v",
    "rtl/tdpd_term_file.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "tx_clk",
      "period_ns": 2.034504,
      "target_ns": 2.034504
    },
    {
      "port": "orx_clk",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "orx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tamarind_dpd_tb",
    "files": [
      "tests/bench/tamarind_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mask_delay",
      "+test=signals",
      "+test=valid_gaps",
      "+test=arm_window",
      "+test=memory_access",
      "+test=abort",
      "+test=source_written_armed",
      "+test=send_resets",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+4",
      "+test=tx_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tamarind.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_over_ideal",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
