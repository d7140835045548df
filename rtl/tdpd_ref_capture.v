// ----------------------------------------------------------------------------
// tdpd_ref_capture.v : reference capture, tx handoff and REF memories
// ----------------------------------------------------------------------------

module tdpd_ref_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tx_clk,
    input  wire        tx_rst_n,

    input  wire [31:0] ref_data,
    input  wire        ref_valid,

    input  wire        capture_arm,
    output reg         ref_start,
    output reg         ref_done,
    output reg         ref_gap,
    output wire        tx_down,

    input  wire        ref_rd_en,
    input  wire [9:0]  ref_rd_word,
    output reg  [63:0] ref_rd_data
);

    // ========================================================================
    // tx_clk side
    // ========================================================================

    localparam [1:0] TX_IDLE     = 2'd0;
    localparam [1:0] TX_CAPTURE  = 2'd1;
    localparam [1:0] TX_FINISHED = 2'd2;

    reg  [31:0] port_data;
    reg         port_valid;
    reg  [2:0]  low_count;
    reg  [1:0]  tx_state;
    reg  [10:0] sample_count;
    reg  [31:0] even_sample;
    reg         tx_alive;
    wire        tx_arm;

    // Handoff register, read by the core side two core cycles after each edge
    reg  [63:0] hand_word;
    reg         hand_word_valid;
    reg         hand_start;
    reg         hand_done;
    reg         hand_gap;
    reg         hand_toggle;

    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_tx_arm_sync (
        .clk   (tx_clk),
        .rst_n (tx_rst_n),
        .d     (capture_arm),
        .q     (tx_arm)
    );

    // Port registers
    always @(posedge tx_clk) begin
        port_data <= ref_data;
        if (!tx_rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= ref_valid;
    end

    // Burst start: valid rising after four or more low cycles
    always @(posedge tx_clk) begin
        if (!tx_rst_n)
            low_count <= 3'd0;
        else if (port_valid)
            low_count <= 3'd0;
        else if (low_count != 3'd4)
            low_count <= low_count + 3'd1;
    end

    wire burst_start = port_valid & (low_count == 3'd4);
    wire begin_capture = tx_arm & (tx_state == TX_IDLE) & burst_start;
    wire in_capture = tx_arm & (tx_state == TX_CAPTURE);
    wire take_sample = begin_capture | (in_capture & port_valid);
    wire last_sample = in_capture & port_valid & (sample_count == 11'd2047);

    // Capture state
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            tx_state     <= TX_IDLE;
            sample_count <= 11'd0;
        end
        else if (!tx_arm) begin
            tx_state     <= TX_IDLE;
            sample_count <= 11'd0;
        end
        else begin
            if (begin_capture)
                tx_state <= TX_CAPTURE;
            else if (last_sample || (in_capture && !port_valid))
                tx_state <= TX_FINISHED;

            if (begin_capture)
                sample_count <= 11'd1;
            else if (take_sample)
                sample_count <= sample_count + 11'd1;
        end
    end

    // Sample pairing
    always @(posedge tx_clk) begin
        if (take_sample && !sample_count[0])
            even_sample <= port_data;
        if (take_sample && sample_count[0])
            hand_word <= {port_data, even_sample};
    end

    // Handoff flags, each high for one tx_clk cycle
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            hand_word_valid <= 1'b0;
            hand_start      <= 1'b0;
            hand_done       <= 1'b0;
            hand_gap        <= 1'b0;
            hand_toggle     <= 1'b0;
            tx_alive        <= 1'b0;
        end
        else begin
            hand_word_valid <= take_sample & sample_count[0];
            hand_start      <= begin_capture;
            hand_done       <= last_sample;
            hand_gap        <= in_capture & ~port_valid;
            hand_toggle     <= ~hand_toggle;
            tx_alive        <= 1'b1;
        end
    end

    // ========================================================================
    // core_clk side
    // ========================================================================

    reg         toggle_seen;
    reg         handoff_settle;
    reg         hand_load;
    reg         core_active;
    reg  [9:0]  word_count;
    reg  [3:0]  mem_en;
    reg         mem_we;
    reg  [7:0]  mem_addr;
    reg  [63:0] mem_wdata;
    reg  [1:0]  read_select0;
    reg  [1:0]  read_select1;
    reg  [1:0]  read_select2;
    wire [63:0] mem_rdata0;
    wire [63:0] mem_rdata1;
    wire [63:0] mem_rdata2;
    wire [63:0] mem_rdata3;
    wire        tx_alive_sync;

    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_tx_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tx_alive),
        .q     (tx_alive_sync)
    );

    assign tx_down = ~tx_alive_sync;

    // Handoff phase
    // hand_toggle differs from toggle_seen only in the first core cycle after
    // a tx_clk edge, so hand_load is high only in the second. The handoff
    // register is therefore read two core cycles after it changes, which is
    // the multicycle exception of the tx to core path. hand_load is held low
    // on the first edge after a core reset, while toggle_seen still has its
    // reset value rather than a sample of hand_toggle.
    always @(posedge clk) begin
        if (!rst_n) begin
            toggle_seen    <= 1'b0;
            handoff_settle <= 1'b0;
            hand_load      <= 1'b0;
        end
        else begin
            toggle_seen    <= hand_toggle;
            handoff_settle <= 1'b1;
            hand_load      <= handoff_settle & (hand_toggle ^ toggle_seen);
        end
    end

    wire take_start = hand_load & capture_arm & hand_start;
    wire take_word = hand_load & capture_arm & core_active & hand_word_valid;

    // Core capture progress
    always @(posedge clk) begin
        if (!rst_n) begin
            core_active <= 1'b0;
            word_count  <= 10'd0;
            ref_start   <= 1'b0;
            ref_done    <= 1'b0;
            ref_gap     <= 1'b0;
        end
        else begin
            ref_start <= take_start;
            ref_done  <= hand_load & capture_arm & core_active & hand_done;
            ref_gap   <= hand_load & capture_arm & core_active & hand_gap;

            if (!capture_arm)
                core_active <= 1'b0;
            else if (take_start)
                core_active <= 1'b1;
            else if (hand_load && (hand_done || hand_gap))
                core_active <= 1'b0;

            if (take_start)
                word_count <= 10'd0;
            else if (take_word)
                word_count <= word_count + 10'd1;
        end
    end

    // Memory port registers, capture writes ahead of front-end reads
    always @(posedge clk) begin
        if (!rst_n) begin
            mem_en <= 4'b0000;
            mem_we <= 1'b0;
        end
        else if (take_word) begin
            mem_en <= 4'b0001 << word_count[9:8];
            mem_we <= 1'b1;
        end
        else if (ref_rd_en) begin
            mem_en <= 4'b0001 << ref_rd_word[9:8];
            mem_we <= 1'b0;
        end
        else begin
            mem_en <= 4'b0000;
            mem_we <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_word) begin
            mem_addr  <= word_count[7:0];
            mem_wdata <= hand_word;
        end
        else if (ref_rd_en) begin
            mem_addr <= ref_rd_word[7:0];
        end
    end

    tdpd_mem_sp256x64 u_ref_mem0 (
        .clk   (clk),
        .en    (mem_en[0]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata0)
    );

    tdpd_mem_sp256x64 u_ref_mem1 (
        .clk   (clk),
        .en    (mem_en[1]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata1)
    );

    tdpd_mem_sp256x64 u_ref_mem2 (
        .clk   (clk),
        .en    (mem_en[2]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata2)
    );

    tdpd_mem_sp256x64 u_ref_mem3 (
        .clk   (clk),
        .en    (mem_en[3]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata3)
    );

    // Read data select, three cycles after the request
    always @(posedge clk) begin
        read_select0 <= ref_rd_word[9:8];
        read_select1 <= read_select0;
        read_select2 <= read_select1;
    end

    always @(*) begin
        case (read_select2)
            2'd0:    ref_rd_data = mem_rdata0;
            2'd1:    ref_rd_data = mem_rdata1;
            2'd2:    ref_rd_data = mem_rdata2;
            default: ref_rd_data = mem_rdata3;
        endcase
    end

endmodule
