module limp_loader #(
    parameter CI_RASTER = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        wr_command,
    input  wire        wr_crc,
    input  wire [31:0] wr_word,
    input  wire        wr_window,
    input  wire [20:0] wr_offset,
    input  wire [7:0]  wr_data,

    input  wire        sram_rst,

    // board test start accepted, and a test entering or running
    input  wire        test_start,
    input  wire        test_busy,

    // latch reports and committed-since-power-up, sram clock levels
    input  wire        cl_committed,
    input  wire        hud_committed,
    input  wire        cl_latched,
    input  wire        cl_latched_index,
    input  wire        hud_latched,
    input  wire        hud_latched_index,

    // loader fifos, bank a in bit 0
    output wire [1:0]  fifo_wen,
    output wire [18:0] fifo_wdata,
    input  wire [1:0]  fifo_full,
    input  wire [1:0]  fifo_idle,

    output wire        cl_show,
    output wire        cl_show_index,
    output wire        hud_show,
    output wire        hud_show_index,
    output wire [25:0] status
);

    localparam CL_LINES  = CI_RASTER ? 32 : 720;
    localparam HUD_LINES = CI_RASTER ? 32 : 480;
    localparam CL_LEN    = CI_RASTER == 1 ? 17 : 241;
    localparam HUD_LEN   = CI_RASTER == 1 ? 17 : 321;

    // stream bytes, words alternating between the banks
    localparam [20:0] CL_TOTAL  = 8 * CL_LINES * CL_LEN;
    localparam [20:0] HUD_TOTAL = 4 * HUD_LINES * HUD_LEN;

    localparam [31:0] POLY = 32'h04C1_1DB7;

    localparam C_GAP = 0, C_REPEAT = 1, C_OVERRUN = 2, C_NOT_FREE = 3,
               C_SHORT = 4, C_CRC = 5, C_OVERFLOW = 6, C_SRAM = 7,
               C_TEST_STARTED = 8, C_TEST_RUNNING = 9;

    wire latched_s_cl, latched_index_s_cl, latched_s_hud, latched_index_s_hud;

    sync_bit u_cl_latched      (.clk(clk), .rst(rst), .d(cl_latched),        .q(latched_s_cl));
    sync_bit u_cl_latched_index (.clk(clk), .rst(rst), .d(cl_latched_index), .q(latched_index_s_cl));
    sync_bit u_hud_latched     (.clk(clk), .rst(rst), .d(hud_latched),       .q(latched_s_hud));
    sync_bit u_hud_latched_index (.clk(clk), .rst(rst), .d(hud_latched_index), .q(latched_index_s_hud));

    wire committed_s_cl, committed_s_hud;

    sync_bit u_cl_committed  (.clk(clk), .rst(rst), .d(cl_committed),  .q(committed_s_cl));
    sync_bit u_hud_committed (.clk(clk), .rst(rst), .d(hud_committed), .q(committed_s_hud));

    // limp-home state per panel; the frame store gates the levels with its
    // own committed-since-power-up bits
    reg cl_valid, cl_index;
    reg hud_valid, hud_index;

    assign cl_show        = cl_valid;
    assign cl_show_index  = cl_index;
    assign hud_show       = hud_valid;
    assign hud_show_index = hud_index;

    // shared loader
    reg        loading, committing, panel, target, free;
    reg [2:0]  settle;
    reg [20:0] count;
    reg [7:0]  high_byte;
    reg        first_a, first_b;
    reg [31:0] crc, expected;
    reg [7:0]  crc_data;
    reg [3:0]  crc_bits;
    reg [9:0]  cause;

    // a start during a board test is refused and changes nothing but the cause
    wire start   = wr_command && wr_word[1:0] == 2'd1 && !test_busy;
    wire refused = wr_command && wr_word[1:0] == 2'd1 && test_busy;
    wire commit  = wr_command && wr_word[1:0] == 2'd2 && loading && !committing;

    wire [20:0] total = panel ? HUD_TOTAL : CL_TOTAL;
    wire        full_count = count == total;

    // one subtraction gives the order of the offset
    wire [21:0] offset_diff = {1'b0, wr_offset} - {1'b0, count};
    wire        data_byte   = wr_window && loading && !committing;

    // a latch report can trail a start by a few clocks, so free is believed
    // only once settle has counted out the crossing both ways. free then
    // holds, because the target is not valid and cannot be latched again,
    // and the two report bits may disagree for a clock when both change
    wire target_latched = panel ? (latched_s_hud && latched_index_s_hud == target)
                                : (latched_s_cl && latched_index_s_cl == target);

    wire drained = fifo_idle == 2'b11 && crc_bits == 4'd0;

    reg [9:0] fail;

    always @(*) begin
        fail = 10'd0;
        if (loading && sram_rst)
            fail[C_SRAM] = 1'b1;
        else if (loading && test_start)
            fail[C_TEST_STARTED] = 1'b1;
        else if (data_byte) begin
            if (full_count)
                fail[C_OVERRUN] = 1'b1;
            else if (!free)
                fail[C_NOT_FREE] = 1'b1;
            else if (offset_diff[21])
                fail[C_REPEAT] = 1'b1;
            else if (offset_diff[20:0] != 21'd0)
                fail[C_GAP] = 1'b1;
            else if (count[0] && fifo_full[count[1]])
                fail[C_OVERFLOW] = 1'b1;
        end else if (committing && drained) begin
            if (!full_count)
                fail[C_SHORT] = 1'b1;
            else if (crc != expected)
                fail[C_CRC] = 1'b1;
        end
    end

    wire accept = data_byte && fail == 10'd0;

    // even words to bank a, odd words to bank b
    assign fifo_wen   = {2{accept && count[0]}} & {count[1], !count[1]};
    assign fifo_wdata = {count[1] ? first_b : first_a, panel, target, high_byte, wr_data};
    wire done   = committing && drained && fail == 10'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            cl_valid      <= 1'b0;
            cl_index      <= 1'b0;
            hud_valid     <= 1'b0;
            hud_index     <= 1'b0;
            loading       <= 1'b0;
            committing    <= 1'b0;
            panel         <= 1'b0;
            target        <= 1'b0;
            free          <= 1'b0;
            settle        <= 3'd0;
            first_a       <= 1'b0;
            first_b       <= 1'b0;
            cause         <= 10'd0;
            expected      <= 32'd0;
        end else begin
            if (wr_crc)
                expected <= wr_word;

            if (settle != 3'd7)
                settle <= settle + 3'd1;
            free <= loading && (free || (settle == 3'd7 && !target_latched));

            if (start) begin
                loading    <= 1'b1;
                committing <= 1'b0;
                panel      <= wr_word[4];
                target     <= wr_word[4] ? (hud_valid && !hud_index) : (cl_valid && !cl_index);
                free       <= 1'b0;
                settle     <= 3'd0;
                first_a    <= 1'b1;
                first_b    <= 1'b1;
                cause      <= 10'd0;
            end else if (refused) begin
                cause      <= 10'd1 << C_TEST_RUNNING;
            end else if (fail != 10'd0) begin
                loading    <= 1'b0;
                committing <= 1'b0;
                free       <= 1'b0;
                cause      <= fail;
            end else if (done) begin
                loading    <= 1'b0;
                committing <= 1'b0;
                free       <= 1'b0;
                if (panel) begin
                    hud_valid <= 1'b1;
                    hud_index <= target;
                end else begin
                    cl_valid <= 1'b1;
                    cl_index <= target;
                end
            end else begin
                if (commit)
                    committing <= 1'b1;

                if (accept && count[0]) begin
                    if (count[1])
                        first_b <= 1'b0;
                    else
                        first_a <= 1'b0;
                end
            end

            // the board test overwrites both panels' limp-home buffers
            if (test_start) begin
                cl_valid  <= 1'b0;
                hud_valid <= 1'b0;
            end
        end

    // stream count and crc-32, one bit a clock. these carry no reset: they
    // are set by every start and read only while a load runs, so a start
    // can use the flip-flops' own synchronous set and reset
    always @(posedge clk) begin
        if (start) begin
            count    <= 21'd0;
            crc      <= 32'hFFFF_FFFF;
            crc_bits <= 4'd0;
        end else begin
            if (accept) begin
                count    <= count + 21'd1;
                crc_data <= wr_data;
                crc_bits <= 4'd8;
            end else if (crc_bits != 4'd0) begin
                crc_data <= {crc_data[6:0], 1'b0};
                crc_bits <= crc_bits - 4'd1;
            end
            if (crc_bits != 4'd0)
                crc <= {crc[30:0], 1'b0} ^ ((crc[31] ^ crc_data[7]) ? POLY : 32'd0);
        end

        if (accept && !count[0])
            high_byte <= wr_data;
    end

    assign status = {cause[9:8], latched_s_hud, committed_s_hud, hud_index, hud_valid,
                     latched_s_cl, committed_s_cl, cl_index, cl_valid,
                     cause[7:0], 3'd0, committing, target, panel, free, loading};

endmodule
