// ----------------------------------------------------------------------------
// tamarind_dpd.v : predistortion adaptation engine, top level
// ----------------------------------------------------------------------------

module tamarind_dpd #(
  parameter LANES = 5
) (
  input         core_clk,
  input         tx_clk,
  input         orx_clk,
  input         pclk,
  input         scan_clk,
  input         core_rst_n,
  input         tx_rst_n,
  input         orx_rst_n,

  input  [31:0] ref_data,
  input         ref_valid,

  output [33:0] coef_data,
  output [4:0]  coef_index,
  output [3:0]  coef_set,
  output        coef_wr,

  input  [31:0] orx_data,
  input         orx_valid,

  input         presetn,
  input  [11:0] paddr,
  input         psel,
  input         penable,
  input         pwrite,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,
  output        irq,

  input         scan_en,
  input         test_mode,
  input  [23:0] scan_in,
  output [23:0] scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 24'h00_0000;

  // --------------------------------------------------------------------------
  // Clocks, gates and resets
  // --------------------------------------------------------------------------
  wire clk_core;
  wire clk_fe;
  wire clk_lanes;
  wire clk_solver;
  wire clk_tx;
  wire clk_orx;
  wire clk_apb;
  wire core_rst_sync_n;
  wire tx_rst_sync_n;
  wire orx_rst_sync_n;
  wire presetn_sync;
  wire gate_fe_en;
  wire gate_lanes_en;
  wire gate_solver_en;

  tdpd_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .orx_clk         (orx_clk),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .orx_rst_n       (orx_rst_n),
    .presetn         (presetn),
    .gate_fe_en      (gate_fe_en),
    .gate_lanes_en   (gate_lanes_en),
    .gate_solver_en  (gate_solver_en),
    .clk_core        (clk_core),
    .clk_fe          (clk_fe),
    .clk_lanes       (clk_lanes),
    .clk_solver      (clk_solver),
    .clk_tx          (clk_tx),
    .clk_orx         (clk_orx),
    .clk_apb         (clk_apb),
    .core_rst_sync_n (core_rst_sync_n),
    .tx_rst_sync_n   (tx_rst_sync_n),
    .orx_rst_sync_n  (orx_rst_sync_n),
    .presetn_sync    (presetn_sync)
  );

  // --------------------------------------------------------------------------
  // APB bridge and register file
  // --------------------------------------------------------------------------
  wire        req;
  wire [11:0] req_addr;
  wire        req_write;
  wire [31:0] req_wdata;
  wire        ack;
  wire [31:0] resp_rdata;
  wire        resp_error;
  wire        core_busy;
  wire        core_irq;

  tdpd_apb_bridge u_apb_bridge (
    .pclk       (clk_apb),
    .prst_n     (presetn_sync),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error),
    .core_rst_n (core_rst_sync_n),
    .core_busy  (core_busy),
    .core_irq   (core_irq)
  );

  wire [2:0]  state;
  wire [3:0]  align_count;
  wire        cmd_arm;
  wire        cmd_abort;
  wire        cmd_send;
  wire [3:0]  cmd_send_set;
  wire        access_busy;
  wire        ev_capture_done;
  wire        ev_solve_done;
  wire        ev_send_done;
  wire [6:0]  ev_error;
  wire [3:0]  cfg_target_set;
  wire [3:0]  cfg_source_set;
  wire [3:0]  cfg_iterations;
  wire [2:0]  cfg_retry_limit;
  wire [31:0] cfg_threshold;
  wire [31:0] cfg_diag_load;
  wire [31:0] cfg_gain;
  wire [23:0] cfg_shift;
  wire        sol_finished;
  wire [3:0]  sol_iterations_done;
  wire [4:0]  sol_sat_count;
  wire [31:0] sol_rho;
  wire [15:0] stale;
  wire        mask_acc_open;
  wire        mask_acc_en;
  wire        mask_acc_we;
  wire [7:0]  mask_acc_addr;
  wire [63:0] mask_acc_wdata;
  wire [63:0] mask_acc_rdata;
  wire        coef_acc_req;
  wire        coef_acc_we;
  wire [3:0]  coef_acc_set;
  wire [4:0]  coef_acc_index;
  wire [33:0] coef_acc_wdata;
  wire        coef_acc_grant;
  wire        coef_acc_done;
  wire [33:0] coef_acc_rdata;

  tdpd_core_regs #(.LANES(LANES)) u_core_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_sync_n),
    .req                 (req),
    .req_addr            (req_addr),
    .req_write           (req_write),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .resp_rdata          (resp_rdata),
    .resp_error          (resp_error),
    .state               (state),
    .align_count         (align_count),
    .cmd_arm             (cmd_arm),
    .cmd_abort           (cmd_abort),
    .cmd_send            (cmd_send),
    .cmd_send_set        (cmd_send_set),
    .access_busy         (access_busy),
    .ev_capture_done     (ev_capture_done),
    .ev_solve_done       (ev_solve_done),
    .ev_send_done        (ev_send_done),
    .ev_error            (ev_error),
    .irq_out             (core_irq),
    .cfg_target_set      (cfg_target_set),
    .cfg_source_set      (cfg_source_set),
    .cfg_iterations      (cfg_iterations),
    .cfg_retry_limit     (cfg_retry_limit),
    .cfg_threshold       (cfg_threshold),
    .cfg_diag_load       (cfg_diag_load),
    .cfg_gain            (cfg_gain),
    .cfg_shift           (cfg_shift),
    .sol_done            (sol_finished),
    .sol_iterations_done (sol_iterations_done),
    .sol_sat_count       (sol_sat_count),
    .sol_rho             (sol_rho),
    .stale               (stale),
    .mask_acc_open       (mask_acc_open),
    .mask_acc_en         (mask_acc_en),
    .mask_acc_we         (mask_acc_we),
    .mask_acc_addr       (mask_acc_addr),
    .mask_acc_wdata      (mask_acc_wdata),
    .mask_acc_rdata      (mask_acc_rdata),
    .coef_acc_req        (coef_acc_req),
    .coef_acc_we         (coef_acc_we),
    .coef_acc_set        (coef_acc_set),
    .coef_acc_index      (coef_acc_index),
    .coef_acc_wdata      (coef_acc_wdata),
    .coef_acc_grant      (coef_acc_grant),
    .coef_acc_done       (coef_acc_done),
    .coef_acc_rdata      (coef_acc_rdata)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  wire        arm;
  wire        cap_done;
  wire        cap_align_error;
  wire        cap_ref_gap;
  wire        cap_obs_gap;
  wire        tx_in_reset;
  wire        orx_in_reset;
  wire        acc_tick;
  wire [10:0] acc_index;
  wire        lanes_idle;
  wire        sol_start;
  wire        sol_abort;
  wire        solver_window;
  wire        sol_writing;
  wire        sol_done;
  wire        sol_ok;
  wire        sol_breakdown;
  wire        sol_saturated;
  wire        send_start;
  wire [3:0]  send_start_set;
  wire        send_done;
  wire        send_fail;

  tdpd_control #(.LANES(LANES)) u_control (
    .clk             (clk_core),
    .rst_n           (core_rst_sync_n),
    .cmd_arm         (cmd_arm),
    .cmd_abort       (cmd_abort),
    .cmd_send        (cmd_send),
    .cmd_send_set    (cmd_send_set),
    .cfg_target_set  (cfg_target_set),
    .cfg_retry_limit (cfg_retry_limit),
    .access_busy     (access_busy),
    .mask_acc_open   (mask_acc_open),
    .state           (state),
    .align_count     (align_count),
    .busy            (core_busy),
    .ev_capture_done (ev_capture_done),
    .ev_solve_done   (ev_solve_done),
    .ev_send_done    (ev_send_done),
    .ev_error        (ev_error),
    .arm             (arm),
    .cap_done        (cap_done),
    .cap_align_error (cap_align_error),
    .cap_ref_gap     (cap_ref_gap),
    .cap_obs_gap     (cap_obs_gap),
    .tx_in_reset     (tx_in_reset),
    .orx_in_reset    (orx_in_reset),
    .acc_tick        (acc_tick),
    .acc_index       (acc_index),
    .lanes_idle      (lanes_idle),
    .sol_start       (sol_start),
    .sol_abort       (sol_abort),
    .solver_window   (solver_window),
    .sol_finished    (sol_finished),
    .sol_writing     (sol_writing),
    .sol_done        (sol_done),
    .sol_ok          (sol_ok),
    .sol_breakdown   (sol_breakdown),
    .sol_saturated   (sol_saturated),
    .send_start      (send_start),
    .send_start_set  (send_start_set),
    .send_done       (send_done),
    .send_fail       (send_fail),
    .gate_fe_en      (gate_fe_en),
    .gate_lanes_en   (gate_lanes_en),
    .gate_solver_en  (gate_solver_en)
  );

  // --------------------------------------------------------------------------
  // Capture plane
  // --------------------------------------------------------------------------
  wire        capture_arm;
  wire        ref_start;
  wire        ref_done;
  wire        ref_gap;
  wire        tx_down;
  wire        obs_start;
  wire        obs_done;
  wire        obs_gap;
  wire        orx_down;
  wire        ref_rd_en;
  wire [9:0]  ref_rd_word;
  wire [63:0] ref_rd_data;
  wire        obs_rd_en;
  wire [8:0]  obs_rd_word;
  wire [63:0] obs_rd_data;

  tdpd_ref_capture u_ref_capture (
    .clk         (clk_core),
    .rst_n       (core_rst_sync_n),
    .tx_clk      (clk_tx),
    .tx_rst_n    (tx_rst_sync_n),
    .ref_data    (ref_data),
    .ref_valid   (ref_valid),
    .capture_arm (capture_arm),
    .ref_start   (ref_start),
    .ref_done    (ref_done),
    .ref_gap     (ref_gap),
    .tx_down     (tx_down),
    .ref_rd_en   (ref_rd_en),
    .ref_rd_word (ref_rd_word),
    .ref_rd_data (ref_rd_data)
  );

  tdpd_obs_capture u_obs_capture (
    .clk         (clk_core),
    .rst_n       (core_rst_sync_n),
    .orx_clk     (clk_orx),
    .orx_rst_n   (orx_rst_sync_n),
    .orx_data    (orx_data),
    .orx_valid   (orx_valid),
    .capture_arm (capture_arm),
    .obs_start   (obs_start),
    .obs_done    (obs_done),
    .obs_gap     (obs_gap),
    .orx_down    (orx_down),
    .obs_rd_en   (obs_rd_en),
    .obs_rd_word (obs_rd_word),
    .obs_rd_data (obs_rd_data)
  );

  tdpd_align u_align (
    .clk             (clk_core),
    .rst_n           (core_rst_sync_n),
    .arm             (arm),
    .capture_arm     (capture_arm),
    .ref_start       (ref_start),
    .ref_done        (ref_done),
    .ref_gap         (ref_gap),
    .tx_down         (tx_down),
    .obs_start       (obs_start),
    .obs_done        (obs_done),
    .obs_gap         (obs_gap),
    .orx_down        (orx_down),
    .cap_done        (cap_done),
    .cap_align_error (cap_align_error),
    .cap_ref_gap     (cap_ref_gap),
    .cap_obs_gap     (cap_obs_gap),
    .tx_in_reset     (tx_in_reset),
    .orx_in_reset    (orx_in_reset)
  );

  // --------------------------------------------------------------------------
  // Front end, lanes and solver
  // --------------------------------------------------------------------------
  wire [191:0] fe_u;
  wire [31:0]  fe_e;
  wire         sol_rd_en;
  wire [8:0]   sol_rd_entry;
  wire [63:0]  sol_rd_data;
  wire         cs_rd_en;
  wire [3:0]   cs_rd_set;
  wire [4:0]   cs_rd_index;
  wire [33:0]  cs_rd_data;
  wire         cs_wr_en;
  wire [3:0]   cs_wr_set;
  wire [4:0]   cs_wr_index;
  wire [33:0]  cs_wr_data;

  tdpd_front_end u_front_end (
    .clk            (clk_fe),
    .rst_n          (core_rst_sync_n),
    .acc_tick       (acc_tick),
    .acc_index      (acc_index),
    .cfg_set        (cfg_target_set),
    .cfg_shift      (cfg_shift),
    .cfg_gain       (cfg_gain),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_word    (ref_rd_word),
    .ref_rd_data    (ref_rd_data),
    .obs_rd_en      (obs_rd_en),
    .obs_rd_word    (obs_rd_word),
    .obs_rd_data    (obs_rd_data),
    .fe_u           (fe_u),
    .fe_e           (fe_e),
    .mask_acc_en    (mask_acc_en),
    .mask_acc_we    (mask_acc_we),
    .mask_acc_addr  (mask_acc_addr),
    .mask_acc_wdata (mask_acc_wdata),
    .mask_acc_rdata (mask_acc_rdata)
  );

  tdpd_lanes #(.LANES(LANES)) u_lanes (
    .clk          (clk_lanes),
    .rst_n        (core_rst_sync_n),
    .acc_tick     (acc_tick),
    .acc_index    (acc_index),
    .fe_u         (fe_u),
    .fe_e         (fe_e),
    .lanes_idle   (lanes_idle),
    .sol_rd_en    (sol_rd_en),
    .sol_rd_entry (sol_rd_entry),
    .sol_rd_data  (sol_rd_data)
  );

  tdpd_solver u_solver (
    .clk                 (clk_solver),
    .rst_n               (core_rst_sync_n),
    .sol_start           (sol_start),
    .sol_abort           (sol_abort),
    .cfg_iterations      (cfg_iterations),
    .cfg_threshold       (cfg_threshold),
    .cfg_diag_load       (cfg_diag_load),
    .cfg_source_set      (cfg_source_set),
    .cfg_target_set      (cfg_target_set),
    .sol_rd_en           (sol_rd_en),
    .sol_rd_entry        (sol_rd_entry),
    .sol_rd_data         (sol_rd_data),
    .cs_rd_en            (cs_rd_en),
    .cs_rd_set           (cs_rd_set),
    .cs_rd_index         (cs_rd_index),
    .cs_rd_data          (cs_rd_data),
    .cs_wr_en            (cs_wr_en),
    .cs_wr_set           (cs_wr_set),
    .cs_wr_index         (cs_wr_index),
    .cs_wr_data          (cs_wr_data),
    .sol_writing         (sol_writing),
    .sol_done            (sol_done),
    .sol_ok              (sol_ok),
    .sol_breakdown       (sol_breakdown),
    .sol_saturated       (sol_saturated),
    .sol_sat_count       (sol_sat_count),
    .sol_iterations_done (sol_iterations_done),
    .sol_rho             (sol_rho)
  );

  // --------------------------------------------------------------------------
  // Coefficient store and output
  // --------------------------------------------------------------------------
  wire        send_active;
  wire [3:0]  send_set;
  wire        send_rd_en;
  wire [3:0]  send_rd_set;
  wire [4:0]  send_rd_index;
  wire        send_rd_grant;
  wire        send_rd_valid;
  wire [33:0] send_rd_data;

  tdpd_coef_store u_coef_store (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .solver_window (solver_window),
    .cs_rd_en      (cs_rd_en),
    .cs_rd_set     (cs_rd_set),
    .cs_rd_index   (cs_rd_index),
    .cs_rd_data    (cs_rd_data),
    .cs_wr_en      (cs_wr_en),
    .cs_wr_set     (cs_wr_set),
    .cs_wr_index   (cs_wr_index),
    .cs_wr_data    (cs_wr_data),
    .send_rd_en    (send_rd_en),
    .send_rd_set   (send_rd_set),
    .send_rd_index (send_rd_index),
    .send_rd_grant (send_rd_grant),
    .send_rd_valid (send_rd_valid),
    .send_rd_data  (send_rd_data),
    .send_active   (send_active),
    .send_set      (send_set),
    .send_complete (send_done),
    .apb_req       (coef_acc_req),
    .apb_we        (coef_acc_we),
    .apb_set       (coef_acc_set),
    .apb_index     (coef_acc_index),
    .apb_wdata     (coef_acc_wdata),
    .apb_grant     (coef_acc_grant),
    .apb_done      (coef_acc_done),
    .apb_rdata     (coef_acc_rdata),
    .stale         (stale)
  );

  tdpd_coef_out u_coef_out (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .tx_clk         (clk_tx),
    .tx_rst_n       (tx_rst_sync_n),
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

endmodule
