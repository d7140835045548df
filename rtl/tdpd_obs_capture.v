// ----------------------------------------------------------------------------
// tdpd_obs_capture.v : observation capture into the OBS memories
// ----------------------------------------------------------------------------

module tdpd_obs_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        orx_clk,
    input  wire        orx_rst_n,

    input  wire [31:0] orx_data,
    input  wire        orx_valid,

    input  wire        capture_arm,
    output reg         obs_start,
    output reg         obs_done,
    output reg         obs_gap,
    output wire        orx_down,

    input  wire        obs_rd_en,
    input  wire [8:0]  obs_rd_word,
    output reg  [63:0] obs_rd_data
);

    // ========================================================================
    // orx_clk side
    // ========================================================================

    localparam [1:0] ORX_IDLE     = 2'd0;
    localparam [1:0] ORX_CAPTURE  = 2'd1;
    localparam [1:0] ORX_FINISHED = 2'd2;

    reg  [31:0] port_data;
    reg         port_valid;
    reg  [2:0]  low_count;
    reg  [1:0]  orx_state;
    reg  [9:0]  sample_count;
    reg  [31:0] even_sample;
    reg  [3:0]  write_en;
    reg  [6:0]  write_addr;
    reg  [63:0] write_data;
    reg         last_write;
    reg         orx_started;
    reg         orx_done;
    reg         orx_gap;
    reg         orx_alive;
    wire        orx_arm;

    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_orx_arm_sync (
        .clk   (orx_clk),
        .rst_n (orx_rst_n),
        .d     (capture_arm),
        .q     (orx_arm)
    );

    // Port registers
    always @(posedge orx_clk) begin
        port_data <= orx_data;
        if (!orx_rst_n)
            port_valid <= 1'b0;
        else
            port_valid <= orx_valid;
    end

    // Burst start: valid rising after four or more low cycles
    always @(posedge orx_clk) begin
        if (!orx_rst_n)
            low_count <= 3'd0;
        else if (port_valid)
            low_count <= 3'd0;
        else if (low_count != 3'd4)
            low_count <= low_count + 3'd1;
    end

    wire burst_start = port_valid & (low_count == 3'd4);
    wire begin_capture = orx_arm & (orx_state == ORX_IDLE) & burst_start;
    wire in_capture = orx_arm & (orx_state == ORX_CAPTURE);
    wire take_sample = begin_capture | (in_capture & port_valid);
    wire last_sample = in_capture & port_valid & (sample_count == 10'd1023);
    wire [8:0] word_index = sample_count[9:1];

    // Capture state and flags
    always @(posedge orx_clk) begin
        if (!orx_rst_n) begin
            orx_state    <= ORX_IDLE;
            sample_count <= 10'd0;
            orx_started  <= 1'b0;
            orx_done     <= 1'b0;
            orx_gap      <= 1'b0;
            last_write   <= 1'b0;
            orx_alive    <= 1'b0;
        end
        else if (!orx_arm) begin
            orx_state    <= ORX_IDLE;
            sample_count <= 10'd0;
            orx_started  <= 1'b0;
            orx_done     <= 1'b0;
            orx_gap      <= 1'b0;
            last_write   <= 1'b0;
            orx_alive    <= 1'b1;
        end
        else begin
            if (begin_capture)
                orx_state <= ORX_CAPTURE;
            else if (last_sample || (in_capture && !port_valid))
                orx_state <= ORX_FINISHED;

            if (begin_capture)
                sample_count <= 10'd1;
            else if (take_sample)
                sample_count <= sample_count + 10'd1;

            // done follows the macro edge that takes the last word
            last_write  <= last_sample;
            orx_started <= orx_started | begin_capture;
            orx_done    <= orx_done | last_write;
            orx_gap     <= orx_gap | (in_capture & ~port_valid);
            orx_alive   <= 1'b1;
        end
    end

    // Sample pairing and write port registers
    always @(posedge orx_clk) begin
        if (!orx_rst_n)
            write_en <= 4'b0000;
        else if (take_sample && sample_count[0])
            write_en <= 4'b0001 << word_index[8:7];
        else
            write_en <= 4'b0000;
    end

    always @(posedge orx_clk) begin
        if (take_sample && !sample_count[0])
            even_sample <= port_data;
        if (take_sample && sample_count[0]) begin
            write_addr <= word_index[6:0];
            write_data <= {port_data, even_sample};
        end
    end

    // ========================================================================
    // core_clk side
    // ========================================================================

    wire        started_sync;
    wire        done_sync;
    wire        gap_sync;
    wire        alive_sync;
    reg         started_prev;
    reg         done_prev;
    reg         gap_prev;
    reg         obs_complete;
    reg  [3:0]  read_en;
    reg  [6:0]  read_addr;
    reg  [1:0]  read_select0;
    reg  [1:0]  read_select1;
    reg  [1:0]  read_select2;
    wire [63:0] mem_rdata0;
    wire [63:0] mem_rdata1;
    wire [63:0] mem_rdata2;
    wire [63:0] mem_rdata3;

    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_started_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (orx_started),
        .q     (started_sync)
    );

    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (orx_done),
        .q     (done_sync)
    );

    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_gap_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (orx_gap),
        .q     (gap_sync)
    );

    tdpd_sync_bit #(.RESET_VALUE(1'b0)) u_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (orx_alive),
        .q     (alive_sync)
    );

    assign orx_down = ~alive_sync;

    // Events on the rising edge of each synchronized flag
    always @(posedge clk) begin
        if (!rst_n) begin
            started_prev <= 1'b0;
            done_prev    <= 1'b0;
            gap_prev     <= 1'b0;
            obs_start    <= 1'b0;
            obs_done     <= 1'b0;
            obs_gap      <= 1'b0;
            obs_complete <= 1'b0;
        end
        else begin
            started_prev <= started_sync;
            done_prev    <= done_sync;
            gap_prev     <= gap_sync;
            obs_start    <= capture_arm & started_sync & ~started_prev;
            obs_done     <= capture_arm & done_sync & ~done_prev;
            obs_gap      <= capture_arm & gap_sync & ~gap_prev;

            if (capture_arm && started_sync && !started_prev)
                obs_complete <= 1'b0;
            else if (capture_arm && done_sync && !done_prev)
                obs_complete <= 1'b1;
        end
    end

    // Read port registers, open only after a complete capture
    always @(posedge clk) begin
        if (!rst_n)
            read_en <= 4'b0000;
        else if (obs_rd_en && obs_complete)
            read_en <= 4'b0001 << obs_rd_word[8:7];
        else
            read_en <= 4'b0000;
    end

    always @(posedge clk) begin
        if (obs_rd_en)
            read_addr <= obs_rd_word[6:0];
    end

    tdpd_mem_rf128x64 u_obs_mem0 (
        .wclk  (orx_clk),
        .wen   (write_en[0]),
        .waddr (write_addr),
        .wdata (write_data),
        .rclk  (clk),
        .ren   (read_en[0]),
        .raddr (read_addr),
        .rdata (mem_rdata0)
    );

    tdpd_mem_rf128x64 u_obs_mem1 (
        .wclk  (orx_clk),
        .wen   (write_en[1]),
        .waddr (write_addr),
        .wdata (write_data),
        .rclk  (clk),
        .ren   (read_en[1]),
        .raddr (read_addr),
        .rdata (mem_rdata1)
    );

    tdpd_mem_rf128x64 u_obs_mem2 (
        .wclk  (orx_clk),
        .wen   (write_en[2]),
        .waddr (write_addr),
        .wdata (write_data),
        .rclk  (clk),
        .ren   (read_en[2]),
        .raddr (read_addr),
        .rdata (mem_rdata2)
    );

    tdpd_mem_rf128x64 u_obs_mem3 (
        .wclk  (orx_clk),
        .wen   (write_en[3]),
        .waddr (write_addr),
        .wdata (write_data),
        .rclk  (clk),
        .ren   (read_en[3]),
        .raddr (read_addr),
        .rdata (mem_rdata3)
    );

    // Read data select, three cycles after the request
    always @(posedge clk) begin
        read_select0 <= obs_rd_word[8:7];
        read_select1 <= read_select0;
        read_select2 <= read_select1;
    end

    always @(*) begin
        case (read_select2)
            2'd0:    obs_rd_data = mem_rdata0;
            2'd1:    obs_rd_data = mem_rdata1;
            2'd2:    obs_rd_data = mem_rdata2;
            default: obs_rd_data = mem_rdata3;
        endcase
    end

endmodule
