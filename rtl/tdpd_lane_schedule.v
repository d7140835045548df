// ----------------------------------------------------------------------------
// tdpd_lane_schedule.v : operand selects of one lane by slot
// ----------------------------------------------------------------------------

module tdpd_lane_schedule #(
  parameter LANES = 8,
  parameter LANE  = 0
) (
  input      [6:0]  slot,
  output            valid,
  output            swap,
  output     [24:0] x_select,
  output     [24:0] y_select
);

  localparam       PERIOD      = (324 + LANES - 1) / LANES;
  localparam [6:0] LAST_SLOT   = PERIOD - 1;

  // --------------------------------------------------------------------------
  // Entry order
  // --------------------------------------------------------------------------

  function integer row_start;
    input integer row;
    begin
      row_start = 24 * row - row * (row - 1) / 2;
    end
  endfunction

  function integer entry_a;
    input integer n;
    integer row;
    begin
      if (n >= 300) begin
        entry_a = n - 300;
      end
      else begin
        entry_a = 0;
        for (row = 1; row < 24; row = row + 1)
          if (n >= row_start(row))
            entry_a = row;
      end
    end
  endfunction

  function integer entry_b;
    input integer n;
    integer row;
    begin
      if (n >= 300) begin
        entry_b = 24;
      end
      else begin
        row = entry_a(n);
        entry_b = row + n - row_start(row);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Operand orientation
  // --------------------------------------------------------------------------
  // The slots are visited from the last to the first. An entry keeps the
  // orientation that the selectors built so far already cover, else the one
  // that adds fewer inputs to them. A swapped entry forms conj(phi_b) phi_a.

  function integer entry_swap;
    input integer slot_index;
    reg     [24:0] x_terms;
    reg     [24:0] y_terms;
    integer        s;
    integer        n;
    integer        a;
    integer        b;
    integer        keep_cost;
    integer        swap_cost;
    integer        swapped;
    begin
      x_terms    = 25'd0;
      y_terms    = 25'd0;
      entry_swap = 0;
      for (s = PERIOD - 1; s >= slot_index; s = s - 1) begin
        n = s * LANES + LANE;
        if (n < 324) begin
          a = entry_a(n);
          b = entry_b(n);
          keep_cost = 0;
          swap_cost = 0;
          if (!x_terms[a])
            keep_cost = keep_cost + 1;
          if (!y_terms[b])
            keep_cost = keep_cost + 1;
          if (!x_terms[b])
            swap_cost = swap_cost + 1;
          if (!y_terms[a])
            swap_cost = swap_cost + 1;
          if (keep_cost == 0)
            swapped = 0;
          else if (swap_cost == 0)
            swapped = 1;
          else if (swap_cost < keep_cost)
            swapped = 1;
          else
            swapped = 0;
          if (swapped != 0) begin
            x_terms[b] = 1'b1;
            y_terms[a] = 1'b1;
          end
          else begin
            x_terms[a] = 1'b1;
            y_terms[b] = 1'b1;
          end
          if (s == slot_index)
            entry_swap = swapped;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Table
  // --------------------------------------------------------------------------

  wire [51:0] word [0:PERIOD-1];

  genvar t;

  generate
    for (t = 0; t < PERIOD; t = t + 1) begin : gen_slot
      localparam integer N       = t * LANES + LANE;
      localparam         USED    = N < 324;
      localparam integer A       = USED ? entry_a(N) : 0;
      localparam integer B       = USED ? entry_b(N) : 0;
      localparam integer SWAPPED = USED ? entry_swap(t) : 0;
      localparam integer X       = (SWAPPED != 0) ? B : A;
      localparam integer Y       = (SWAPPED != 0) ? A : B;

      assign word[t][51]    = USED;
      assign word[t][50]    = SWAPPED != 0;
      assign word[t][49:25] = USED ? (25'd1 << X) : 25'd0;
      assign word[t][24:0]  = USED ? (25'd1 << Y) : 25'd0;
    end
  endgenerate

  wire        in_range = slot <= LAST_SLOT;
  wire [51:0] selected = in_range ? word[slot] : 52'd0;

  assign valid    = selected[51];
  assign swap     = selected[50];
  assign x_select = selected[49:25];
  assign y_select = selected[24:0];

endmodule
