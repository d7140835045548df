// ----------------------------------------------------------------------------
// tdpd_front_end.v : basis generator, band filter and error unit
// ----------------------------------------------------------------------------

module tdpd_front_end (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         acc_tick,
    input  wire [10:0]  acc_index,
    input  wire [3:0]   cfg_set,
    input  wire [23:0]  cfg_shift,
    input  wire [31:0]  cfg_gain,
    output reg          ref_rd_en,
    output reg  [9:0]   ref_rd_word,
    input  wire [63:0]  ref_rd_data,
    output reg          obs_rd_en,
    output reg  [8:0]   obs_rd_word,
    input  wire [63:0]  obs_rd_data,
    output wire [191:0] fe_u,
    output wire [31:0]  fe_e,
    input  wire         mask_acc_en,
    input  wire         mask_acc_we,
    input  wire [7:0]   mask_acc_addr,
    input  wire [63:0]  mask_acc_wdata,
    output wire [63:0]  mask_acc_rdata
);

    reg  [5:0]  step;
    reg  [9:0]  sample_index;

    reg         mem_en;
    reg         mem_we;
    reg  [7:0]  mem_addr;
    reg  [63:0] mem_wdata;
    wire [63:0] mem_rdata;

    reg  [3:0]  config_set;
    reg  [23:0] config_shift;
    reg  [31:0] config_gain;

    wire [191:0] current_words;
    wire [191:0] next_words;

    // Configuration copies
    // The settings are static through Accumulate, so local copies one cycle
    // late cut the wires from the register file out of every datapath.
    always @(posedge clk) begin
        config_set   <= cfg_set;
        config_shift <= cfg_shift;
        config_gain  <= cfg_gain;
    end

    // Sample sequencer
    // step is the cycle count from the tick (1 to 38) and 0 when idle.
    wire       start     = acc_tick && !acc_index[10];
    wire       running   = (step != 6'd0) && (step != 6'd38);
    wire [5:0] next_step = start ? 6'd1 : (running ? step + 6'd1 : 6'd0);

    always @(posedge clk)
        if (!rst_n)
            step <= 6'd0;
        else
            step <= next_step;

    always @(posedge clk)
        if (start)
            sample_index <= acc_index[9:0];

    // Capture memory reads
    always @(posedge clk)
        if (!rst_n) begin
            ref_rd_en <= 1'b0;
            obs_rd_en <= 1'b0;
        end
        else begin
            ref_rd_en <= start;
            obs_rd_en <= start;
        end

    always @(posedge clk)
        if (start) begin
            ref_rd_word <= acc_index[9:0];
            obs_rd_word <= acc_index[9:1];
        end

    // Mask reads
    // Odd cycles read h_15 down to h_0, even cycles 2 to 16 read the words
    // of hy_7 down to hy_0.
    wire       read_h   = next_step[0] && (next_step <= 6'd31);
    wire       read_hy  = !next_step[0] && (next_step >= 6'd2) && (next_step <= 6'd16);
    wire [3:0] read_tap = next_step[0] ? ~next_step[4:1] : 4'd8 - next_step[4:1];
    wire       read     = read_h || read_hy;

    // Mask memory port
    // The register file never accesses the memory in Accumulate, so its
    // request simply takes the port.
    always @(posedge clk)
        if (!rst_n) begin
            mem_en <= 1'b0;
            mem_we <= 1'b0;
        end
        else begin
            mem_en <= mask_acc_en || read;
            mem_we <= mask_acc_en && mask_acc_we;
        end

    always @(posedge clk) begin
        if (mask_acc_en)
            mem_addr <= mask_acc_addr;
        else if (read)
            mem_addr <= {config_set, read_tap};
        if (mask_acc_en && mask_acc_we)
            mem_wdata <= mask_acc_wdata;
    end

    tdpd_mem_sp256x64 u_mask_mem (
        .clk   (clk),
        .en    (mem_en),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata)
    );

    assign mask_acc_rdata = mem_rdata;

    // Datapath
    tdpd_basis u_basis (
        .clk           (clk),
        .step          (step),
        .ref_word      (ref_rd_data),
        .shift         (config_shift),
        .current_words (current_words),
        .next_words    (next_words)
    );

    tdpd_band_filter u_band_filter (
        .clk           (clk),
        .rst_n         (rst_n),
        .step          (step),
        .sample_index  (sample_index),
        .mask_tap      (mem_rdata[31:0]),
        .current_words (current_words),
        .next_words    (next_words),
        .band_out      (fe_u)
    );

    tdpd_error u_error (
        .clk          (clk),
        .rst_n        (rst_n),
        .step         (step),
        .sample_index (sample_index),
        .obs_word     (obs_rd_data),
        .mask_tap     (mem_rdata[63:32]),
        .gain         (config_gain),
        .band_zero    (fe_u[31:0]),
        .error        (fe_e)
    );

endmodule
