// ----------------------------------------------------------------------------
// tdpd_coef_store.v : coefficient memories, arbitration and stale flags
// ----------------------------------------------------------------------------

module tdpd_coef_store (
  input             clk,
  input             rst_n,

  input             solver_window,
  input             cs_rd_en,
  input      [3:0]  cs_rd_set,
  input      [4:0]  cs_rd_index,
  output     [33:0] cs_rd_data,
  input             cs_wr_en,
  input      [3:0]  cs_wr_set,
  input      [4:0]  cs_wr_index,
  input      [33:0] cs_wr_data,

  input             send_rd_en,
  input      [3:0]  send_rd_set,
  input      [4:0]  send_rd_index,
  output            send_rd_grant,
  output            send_rd_valid,
  output     [33:0] send_rd_data,
  input             send_active,
  input      [3:0]  send_set,
  input             send_complete,

  input             apb_req,
  input             apb_we,
  input      [3:0]  apb_set,
  input      [4:0]  apb_index,
  input      [33:0] apb_wdata,
  output            apb_grant,
  output reg        apb_done,
  output reg [33:0] apb_rdata,

  output reg [15:0] stale
);

  // ------------------------------------------------------------------------
  // Arbitration per memory
  // ------------------------------------------------------------------------
  // Solver write, solver read, send reader, APB, in that order. The solver
  // is never held, because its read data is expected exactly three cycles
  // after the request.
  wire       solver_rd = cs_rd_en & solver_window;
  wire       solver_wr = cs_wr_en & solver_window;
  wire [1:0] solver_wr_hit;
  wire [1:0] solver_rd_hit;
  wire [1:0] send_hit;
  wire [1:0] apb_hit;

  assign solver_wr_hit[0] = solver_wr & ~cs_wr_set[3];
  assign solver_wr_hit[1] = solver_wr &  cs_wr_set[3];
  assign solver_rd_hit[0] = solver_rd & ~cs_rd_set[3] & ~solver_wr_hit[0];
  assign solver_rd_hit[1] = solver_rd &  cs_rd_set[3] & ~solver_wr_hit[1];
  assign send_hit[0]      = send_rd_en & ~send_rd_set[3] & ~solver_wr & ~solver_rd;
  assign send_hit[1]      = send_rd_en &  send_rd_set[3] & ~solver_wr & ~solver_rd;
  assign apb_hit[0]       = apb_req & ~apb_set[3] & ~solver_wr_hit[0] & ~(solver_rd & ~cs_rd_set[3])
                            & ~send_hit[0];
  assign apb_hit[1]       = apb_req &  apb_set[3] & ~solver_wr_hit[1] & ~(solver_rd &  cs_rd_set[3])
                            & ~send_hit[1];

  assign send_rd_grant = |send_hit;
  assign apb_grant     = |apb_hit;

  // ------------------------------------------------------------------------
  // Memory input registers
  // ------------------------------------------------------------------------
  reg [1:0]  mem_en;
  reg [1:0]  mem_we;
  reg [7:0]  mem_addr [0:1];
  reg [33:0] mem_wdata [0:1];

  integer m;

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_en <= 2'b00;
      mem_we <= 2'b00;
    end else begin
      for (m = 0; m < 2; m = m + 1) begin
        mem_en[m] <= solver_wr_hit[m] | solver_rd_hit[m] | send_hit[m] | apb_hit[m];
        mem_we[m] <= solver_wr_hit[m] | (apb_hit[m] & apb_we);
      end
    end
  end

  always @(posedge clk) begin
    for (m = 0; m < 2; m = m + 1) begin
      if (solver_wr_hit[m]) begin
        mem_addr[m]  <= {cs_wr_set[2:0], cs_wr_index};
        mem_wdata[m] <= cs_wr_data;
      end else if (solver_rd_hit[m]) begin
        mem_addr[m] <= {cs_rd_set[2:0], cs_rd_index};
      end else if (send_hit[m]) begin
        mem_addr[m] <= {send_rd_set[2:0], send_rd_index};
      end else if (apb_hit[m]) begin
        mem_addr[m]  <= {apb_set[2:0], apb_index};
        mem_wdata[m] <= apb_wdata;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------
  wire [33:0] rdata0;
  wire [33:0] rdata1;

  tdpd_mem_sp256x34 u_coef_mem0 (
    .clk   (clk),
    .en    (mem_en[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (rdata0)
  );

  tdpd_mem_sp256x34 u_coef_mem1 (
    .clk   (clk),
    .en    (mem_en[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (rdata1)
  );

  // ------------------------------------------------------------------------
  // Read return
  // ------------------------------------------------------------------------
  // Each reader carries its own valid bit and memory select for the three
  // cycles up to the wrapper's registered data.
  reg [2:0] solver_select;
  reg [2:0] send_valid;
  reg [2:0] send_select;
  reg [2:0] apb_valid;
  reg [2:0] apb_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      solver_select <= 3'b000;
      send_valid    <= 3'b000;
      send_select   <= 3'b000;
      apb_valid     <= 3'b000;
      apb_select    <= 3'b000;
    end else begin
      solver_select <= {solver_select[1:0], cs_rd_set[3]};
      send_valid    <= {send_valid[1:0], send_rd_grant};
      send_select   <= {send_select[1:0], send_rd_set[3]};
      apb_valid     <= {apb_valid[1:0], apb_grant};
      apb_select    <= {apb_select[1:0], apb_set[3]};
    end
  end

  assign cs_rd_data    = solver_select[2] ? rdata1 : rdata0;
  assign send_rd_data  = send_select[2] ? rdata1 : rdata0;
  assign send_rd_valid = send_valid[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      apb_done <= 1'b0;
    end else begin
      apb_done <= apb_valid[2];
    end
  end

  always @(posedge clk) begin
    if (apb_valid[2])
      apb_rdata <= apb_select[2] ? rdata1 : rdata0;
  end

  // ------------------------------------------------------------------------
  // Stale flags
  // ------------------------------------------------------------------------
  // A core reset marks every set, because the sets running in the forward
  // path are then unknown.
  reg        send_dirty;
  reg [15:0] written;

  integer s;

  always @(*) begin
    for (s = 0; s < 16; s = s + 1)
      written[s] = (solver_wr & (cs_wr_set == s[3:0])) | (apb_grant & apb_we & (apb_set == s[3:0]));
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stale      <= 16'hFFFF;
      send_dirty <= 1'b0;
    end else begin
      if (!send_active)
        send_dirty <= 1'b0;
      else if (written[send_set])
        send_dirty <= 1'b1;

      for (s = 0; s < 16; s = s + 1) begin
        if (written[s])
          stale[s] <= 1'b1;
        else if (send_complete && !send_dirty && send_set == s[3:0])
          stale[s] <= 1'b0;
      end
    end
  end

endmodule
