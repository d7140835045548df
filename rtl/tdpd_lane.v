// ----------------------------------------------------------------------------
// tdpd_lane.v : one correlation lane with its partial-sum bank
// ----------------------------------------------------------------------------

module tdpd_lane #(
  parameter LANES = 8,
  parameter LANE  = 0
) (
  input              clk,
  input              rst_n,

  input              sched_go,
  input      [6:0]   sched_slot,
  input              sched_first,
  input      [799:0] terms,

  input              sol_rd_en,
  input      [6:0]   sol_rd_addr,
  output     [63:0]  bank_rdata,

  output             busy
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  wire        rom_valid;
  wire        rom_swap;
  wire [24:0] rom_x_select;
  wire [24:0] rom_y_select;

  tdpd_lane_schedule #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_schedule (
    .slot     (sched_slot),
    .valid    (rom_valid),
    .swap     (rom_swap),
    .x_select (rom_x_select),
    .y_select (rom_y_select)
  );

  reg        select_valid;
  reg        select_swap;
  reg        select_first;
  reg [6:0]  select_slot;
  reg [24:0] x_select;
  reg [24:0] y_select;

  // The selects follow the table in every cycle and need no reset, because
  // select_valid gates every later stage.
  always @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= sched_go & rom_valid;
  end

  always @(posedge clk) begin
    select_swap  <= rom_swap;
    select_first <= sched_first;
    select_slot  <= sched_slot;
    x_select     <= rom_x_select;
    y_select     <= rom_y_select;
  end

  // --------------------------------------------------------------------------
  // Operand selectors
  // --------------------------------------------------------------------------
  // Inputs whose select bit is never set in this lane's table reduce to
  // constants, so each selector keeps only the terms its lane uses.

  reg [31:0] x_term;
  reg [31:0] y_term;

  integer i;

  always @(*) begin
    x_term = 32'd0;
    y_term = 32'd0;
    for (i = 0; i < 25; i = i + 1) begin
      x_term = x_term | (terms[32 * i +: 32] & {32{x_select[i]}});
      y_term = y_term | (terms[32 * i +: 32] & {32{y_select[i]}});
    end
  end

  reg [31:0] operand_x;
  reg [31:0] operand_y;
  reg        operand_valid;
  reg        operand_swap;
  reg        operand_first;
  reg [6:0]  operand_slot;

  always @(posedge clk) begin
    if (select_valid) begin
      operand_x <= x_term;
      operand_y <= y_term;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_swap  <= 1'b0;
      operand_first <= 1'b0;
      operand_slot  <= 7'd0;
    end
    else begin
      operand_valid <= select_valid;
      if (select_valid) begin
        operand_swap  <= select_swap;
        operand_first <= select_first;
        operand_slot  <= select_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product and rounding
  // --------------------------------------------------------------------------

  reg        product_valid;
  reg        product_swap;
  reg        product_first;
  reg [6:0]  product_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_swap  <= 1'b0;
      product_first <= 1'b0;
      product_slot  <= 7'd0;
    end
    else begin
      product_valid <= operand_valid;
      if (operand_valid) begin
        product_swap  <= operand_swap;
        product_first <= operand_first;
        product_slot  <= operand_slot;
      end
    end
  end

  wire signed [21:0] round_i;
  wire signed [21:0] round_q;

  tdpd_lane_cmul u_cmul (
    .clk        (clk),
    .product_en (operand_valid),
    .x          (operand_x),
    .y          (operand_y),
    .round_en   (product_valid),
    .swap       (product_swap),
    .round_i    (round_i),
    .round_q    (round_q)
  );

  reg        round_valid;
  reg        round_carry;
  reg        round_first;
  reg [6:0]  round_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_carry <= 1'b0;
      round_first <= 1'b0;
      round_slot  <= 7'd0;
    end
    else begin
      round_valid <= product_valid;
      if (product_valid) begin
        round_carry <= product_swap;
        round_first <= product_first;
        round_slot  <= product_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank read
  // --------------------------------------------------------------------------
  // The slot's word is requested while its operands are selected, so the
  // registered read data meets the rounded product two cycles later. The
  // first sample overwrites the bank and reads nothing.

  reg       read_en;
  reg [6:0] read_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_addr <= 7'd0;
    end
    else begin
      read_en <= (select_valid & ~select_first) | sol_rd_en;
      if (select_valid)
        read_addr <= select_slot;
      else if (sol_rd_en)
        read_addr <= sol_rd_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  wire [31:0] base_i = round_first ? 32'd0 : bank_rdata[63:32];
  wire [31:0] base_q = round_first ? 32'd0 : bank_rdata[31:0];

  wire [31:0] add_i = {{10{round_i[21]}}, round_i};
  wire [31:0] add_q = {{10{round_q[21]}}, round_q};

  reg [31:0] sum_i;
  reg [31:0] sum_q;
  reg        write_en;
  reg [6:0]  write_addr;

  always @(posedge clk) begin
    if (round_valid) begin
      sum_i <= base_i + add_i;
      sum_q <= base_q + add_q + {31'd0, round_carry};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_addr <= 7'd0;
    end
    else begin
      write_en <= round_valid;
      if (round_valid)
        write_addr <= round_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Partial-sum bank
  // --------------------------------------------------------------------------

  tdpd_mem_rf128x64 u_bank (
    .wclk  (clk),
    .wen   (write_en),
    .waddr (write_addr),
    .wdata ({sum_i, sum_q}),
    .rclk  (clk),
    .ren   (read_en),
    .raddr (read_addr),
    .rdata (bank_rdata)
  );

  // The write stage is left out because its next state is round_valid, so
  // lanes_idle rises in the first cycle after the last write.
  assign busy = select_valid | operand_valid | product_valid | round_valid;

endmodule
