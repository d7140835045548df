// ----------------------------------------------------------------------------
// tdpd_lanes.v : term file, correlation lanes and partial-sum banks
// ----------------------------------------------------------------------------

module tdpd_lanes #(
  parameter LANES = 8
) (
  input              clk,
  input              rst_n,

  input              acc_tick,
  input      [10:0]  acc_index,
  input      [191:0] fe_u,
  input      [31:0]  fe_e,
  output reg         lanes_idle,

  input              sol_rd_en,
  input      [8:0]   sol_rd_entry,
  output     [63:0]  sol_rd_data
);

  localparam       PERIOD    = (324 + LANES - 1) / LANES;
  localparam [6:0] LAST_SLOT = PERIOD - 1;

  // --------------------------------------------------------------------------
  // Term file
  // --------------------------------------------------------------------------

  wire [799:0] terms;

  tdpd_term_file u_term_file (
    .clk   (clk),
    .load  (acc_tick),
    .fe_u  (fe_u),
    .fe_e  (fe_e),
    .terms (terms)
  );

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  // The counter rests at slot 0, so the table lookup of slot 0 needs no tick
  // and the tick only sets the valid bits. The last slot then selects its
  // operands before the term file loads again.

  wire tick_run   = (acc_index >= 11'd12) & (acc_index <= 11'd1024);
  wire tick_first = acc_index == 11'd12;

  reg       period_active;
  reg       period_first;
  reg [6:0] slot_count;

  wire sched_go    = acc_tick ? tick_run : period_active;
  wire sched_first = acc_tick ? tick_first : period_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      period_active <= 1'b0;
      period_first  <= 1'b0;
      slot_count    <= 7'd0;
    end
    else if (acc_tick) begin
      period_active <= tick_run;
      period_first  <= tick_first;
      slot_count    <= {6'd0, tick_run};
    end
    else if (period_active) begin
      period_active <= slot_count != LAST_SLOT;
      slot_count    <= (slot_count == LAST_SLOT) ? 7'd0 : slot_count + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Solver read request
  // --------------------------------------------------------------------------

  wire [8:0] request_lane = sol_rd_entry % LANES;
  wire [8:0] request_addr = sol_rd_entry / LANES;

  reg [LANES-1:0] select_1;
  reg [LANES-1:0] select_2;
  reg [LANES-1:0] select_3;
  reg             return_1;
  reg             return_2;
  reg             return_3;

  integer lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      select_1 <= {LANES{1'b0}};
      select_2 <= {LANES{1'b0}};
      select_3 <= {LANES{1'b0}};
      return_1 <= 1'b0;
      return_2 <= 1'b0;
      return_3 <= 1'b0;
    end
    else begin
      if (sol_rd_en) begin
        for (lane = 0; lane < LANES; lane = lane + 1)
          select_1[lane] <= request_lane == lane;
      end
      select_2 <= select_1;
      select_3 <= select_2;
      return_1 <= sol_rd_en;
      return_2 <= return_1;
      return_3 <= return_2;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  wire [64*LANES-1:0] bank_rdata;
  wire [LANES-1:0]    lane_busy;

  genvar g;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_lane
      tdpd_lane #(
        .LANES (LANES),
        .LANE  (g)
      ) u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .sched_go    (sched_go),
        .sched_slot  (slot_count),
        .sched_first (sched_first),
        .terms       (terms),
        .sol_rd_en   (sol_rd_en & (request_lane == g)),
        .sol_rd_addr (request_addr[6:0]),
        .bank_rdata  (bank_rdata[64 * g +: 64]),
        .busy        (lane_busy[g])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read data and idle
  // --------------------------------------------------------------------------

  reg [63:0] read_data;

  integer l;

  always @(*) begin
    read_data = 64'd0;
    for (l = 0; l < LANES; l = l + 1)
      read_data = read_data | (bank_rdata[64 * l +: 64] & {64{select_3[l]}});
  end

  reg [63:0] sol_data;

  always @(posedge clk) begin
    if (return_3)
      sol_data <= read_data;
  end

  assign sol_rd_data = sol_data;

  always @(posedge clk) begin
    if (!rst_n)
      lanes_idle <= 1'b1;
    else
      lanes_idle <= ~(sched_go | period_active | (|lane_busy));
  end

endmodule
