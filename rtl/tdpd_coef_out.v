// ----------------------------------------------------------------------------
// tdpd_coef_out.v : send reader and tx_clk coefficient output
// ----------------------------------------------------------------------------

module tdpd_coef_out (
  input             clk,
  input             rst_n,
  input             tx_clk,
  input             tx_rst_n,

  input             send_start,
  input      [3:0]  send_start_set,
  output reg        send_active,
  output reg [3:0]  send_set,
  output reg        send_done,
  output reg        send_fail,

  output reg        send_rd_en,
  output     [3:0]  send_rd_set,
  output     [4:0]  send_rd_index,
  input             send_rd_grant,
  input             send_rd_valid,
  input      [33:0] send_rd_data,

  output reg [33:0] coef_data,
  output reg [4:0]  coef_index,
  output reg [3:0]  coef_set,
  output reg        coef_wr
);

  // ------------------------------------------------------------------------
  // tx_clk toggle and output registers
  // ------------------------------------------------------------------------
  reg        tx_toggle;
  reg        hand_valid;
  reg [33:0] hand_data;
  reg [4:0]  hand_index;
  reg [3:0]  hand_set;

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_toggle  <= 1'b0;
      coef_wr    <= 1'b0;
      coef_data  <= 34'h0_0000_0000;
      coef_index <= 5'h00;
      coef_set   <= 4'h0;
    end else begin
      tx_toggle <= ~tx_toggle;
      coef_wr   <= hand_valid;
      if (hand_valid) begin
        coef_data  <= hand_data;
        coef_index <= hand_index;
        coef_set   <= hand_set;
      end
    end
  end

  // ------------------------------------------------------------------------
  // tx phase on core_clk
  // ------------------------------------------------------------------------
  // The toggle and coef_wr are sampled one core cycle after the tx edge that
  // launched them, so edge_seen marks that cycle. load_slot is the core cycle
  // that begins with a tx edge, so the hand-over registers load one core
  // period after that edge.
  reg       toggle_s1;
  reg       toggle_s2;
  reg       wr_s1;
  reg       phase_c2;
  reg       load_slot;
  reg [2:0] since_edge;

  wire edge_seen = toggle_s1 ^ toggle_s2;

  always @(posedge clk) begin
    if (!rst_n) begin
      toggle_s1  <= 1'b0;
      toggle_s2  <= 1'b0;
      wr_s1      <= 1'b0;
      phase_c2   <= 1'b0;
      load_slot  <= 1'b0;
      since_edge <= 3'd7;
    end else begin
      toggle_s1 <= tx_toggle;
      toggle_s2 <= toggle_s1;
      wr_s1     <= coef_wr;
      phase_c2  <= edge_seen;
      load_slot <= phase_c2;
      if (edge_seen)
        since_edge <= 3'd0;
      else if (since_edge != 3'd7)
        since_edge <= since_edge + 3'd1;
    end
  end

  wire tx_live = (since_edge <= 3'd2);

  // A load slot is only predicted from the tx edge three core cycles before
  // it. The hand-over registers load in it only if the tx edge that begins
  // the slot has come, which tx_toggle shows directly against its sample of
  // the last core edge. Then the next tx edge is at least two core periods
  // away, whatever the phase in which a stopped tx_clk comes back. tx_toggle
  // reaches the load in one core cycle, like toggle_s1.
  wire tx_edge_now = tx_toggle ^ toggle_s1;
  wire load_now    = load_slot & tx_edge_now;

  // ------------------------------------------------------------------------
  // Send sequence
  // ------------------------------------------------------------------------
  // A read is issued in a load slot and returns exactly three cycles later,
  // in the next load slot, where it goes straight into the hand-over
  // registers.
  reg [4:0] issue_count;
  reg [4:0] load_count;
  reg [4:0] delivered;

  assign send_rd_set   = send_set;
  assign send_rd_index = issue_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_set    <= 4'h0;
      send_done   <= 1'b0;
      send_fail   <= 1'b0;
      send_rd_en  <= 1'b0;
      issue_count <= 5'd0;
      load_count  <= 5'd0;
      delivered   <= 5'd0;
    end else begin
      send_done  <= 1'b0;
      send_fail  <= 1'b0;
      send_rd_en <= send_active & tx_live & phase_c2 & (issue_count != 5'd24);

      if (send_start && !send_active) begin
        send_active <= 1'b1;
        send_set    <= send_start_set;
        issue_count <= 5'd0;
        load_count  <= 5'd0;
        delivered   <= 5'd0;
      end else if (send_active) begin
        if (!tx_live) begin
          send_active <= 1'b0;
          send_fail   <= 1'b1;
          send_rd_en  <= 1'b0;
        end else begin
          if (send_rd_en && send_rd_grant)
            issue_count <= issue_count + 5'd1;
          if (load_now && send_rd_valid)
            load_count <= load_count + 5'd1;
          if (edge_seen && wr_s1) begin
            delivered <= delivered + 5'd1;
            if (delivered == 5'd23) begin
              send_active <= 1'b0;
              send_done   <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Hand-over registers
  // ------------------------------------------------------------------------
  // These feed the tx_clk output registers across a two-core-cycle path, so
  // they load only in a load slot that began with a tx edge. Only hand_valid
  // resets, and a core reset may drop it in any cycle. The data holds, so the
  // next tx edge then takes either the whole coefficient or no write.
  always @(posedge clk) begin
    if (!rst_n || !tx_live) begin
      hand_valid <= 1'b0;
    end else if (load_now) begin
      hand_valid <= send_active & send_rd_valid;
    end
  end

  always @(posedge clk) begin
    if (load_now && send_rd_valid) begin
      hand_data  <= send_rd_data;
      hand_index <= load_count;
      hand_set   <= send_set;
    end
  end

endmodule
