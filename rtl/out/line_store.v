module line_store #(
    parameter DUAL     = 1,
    parameter H_ACTIVE = 1920,
    parameter H_TOTAL  = 2080,
    parameter V_ACTIVE = 720,
    parameter V_TOTAL  = 750
) (
    input  wire                        clk_rx,
    input  wire                        rst_rx,
    input  wire                        pix_valid,
    input  wire [9:0]                  pix_line,
    input  wire [10:0]                 pix_x,
    input  wire [(DUAL ? 48 : 24)-1:0] pix_data,
    input  wire                        pix_last,
    input  wire                        frame_start,

    input  wire                        clk_codec,
    input  wire                        rst_codec,
    output wire                        cs_line_ready,
    output wire [9:0]                  cs_line,
    output wire                        cs_frame_tag,
    input  wire [1:0]                  cs_rd_slot,
    input  wire [10:0]                 cs_rd_x,
    output reg  [(DUAL ? 48 : 24)-1:0] cs_rd_data,

    input  wire                        clk_out,
    input  wire                        rst_out,
    input  wire [9:0]                  ls_rd_line,
    input  wire [10:0]                 ls_rd_x,
    output reg  [(DUAL ? 48 : 24)-1:0] ls_rd_data,
    output reg                         ls_line_ok,
    output reg                         in_frame_start_out
);

    localparam PPC    = DUAL ? 2 : 1;
    localparam WIDTH  = 24 * PPC;
    localparam BEATS  = H_ACTIVE / PPC;
    localparam HT_CLK = H_TOTAL / PPC;

    function integer clog2(input integer value);
        integer n;
        begin
            n = 0;
            while ((1 << n) < value)
                n = n + 1;
            clog2 = n;
        end
    endfunction

    localparam XB    = clog2(BEATS);
    localparam DEPTH = 4 << XB;

    // frame age in output lines, saturating above the last fresh line
    localparam AGE_MAX = V_TOTAL + 8;
    localparam AGE_W   = 11;

    // line memories, one copy per read clock

    reg [WIDTH-1:0] live_mem  [0:DEPTH-1];
    reg [WIDTH-1:0] codec_mem [0:DEPTH-1];

    wire [10:0]   wr_beat = pix_x >> (PPC - 1);
    wire [XB+1:0] wr_addr = {pix_line[1:0], wr_beat[XB-1:0]};
    wire          wr_en   = pix_valid && !rst_rx;

    always @(posedge clk_rx)
        if (wr_en)
            live_mem[wr_addr] <= pix_data;

    always @(posedge clk_rx)
        if (wr_en)
            codec_mem[wr_addr] <= pix_data;

    always @(posedge clk_out)
        ls_rd_data <= live_mem[{ls_rd_line[1:0], ls_rd_x[XB-1:0]}];

    always @(posedge clk_codec)
        cs_rd_data <= codec_mem[{cs_rd_slot, cs_rd_x[XB-1:0]}];

    // slot tags

    // each slot counts the beats written into it and keeps the count at the
    // first beat of its line. the counts cross in gray code, so the reader
    // sees how far the writer has come in the line that it scans, and a line
    // that ends early stops its own count whatever the lines after it do
    localparam CW = XB + 2;

    reg            parity;
    reg [39:0]     tag_line;
    reg [3:0]      tag_parity;
    reg [3:0]      tag_started;
    reg [4*CW-1:0] tag_base;
    reg [10:0]     beat_count;
    reg [4*CW-1:0] slot_count;
    reg [4*CW-1:0] slot_count_gray;
    reg            snap_dirty;
    reg            announce;
    reg [10:0]     announce_data;

    wire          first_beat = wr_en && wr_beat == 0;
    wire          parity_now = parity ^ (frame_start && wr_en);
    wire [1:0]    wr_slot    = pix_line[1:0];
    wire [CW-1:0] count_here = wr_slot == 2'd0 ? slot_count[CW-1:0] :
                               wr_slot == 2'd1 ? slot_count[2*CW-1:CW] :
                               wr_slot == 2'd2 ? slot_count[3*CW-1:2*CW] : slot_count[4*CW-1:3*CW];
    wire [CW-1:0] count_next = count_here + 1'b1;
    wire [CW-1:0] count_gray_next = count_next ^ (count_next >> 1);

    wire [9:0] slot_line = wr_slot == 2'd0 ? tag_line[9:0] :
                           wr_slot == 2'd1 ? tag_line[19:10] :
                           wr_slot == 2'd2 ? tag_line[29:20] : tag_line[39:30];
    wire       line_done = wr_en && pix_last && tag_started[wr_slot] &&
                           slot_line == pix_line && wr_beat == BEATS - 1 &&
                           beat_count == BEATS - 1;

    wire snap_ready;
    wire announce_ready;

    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx) begin
            parity        <= 1'b0;
            tag_line      <= 40'd0;
            tag_parity    <= 4'd0;
            tag_started   <= 4'd0;
            tag_base      <= {4*CW{1'b0}};
            beat_count    <= 11'd0;
            slot_count      <= {4*CW{1'b0}};
            slot_count_gray <= {4*CW{1'b0}};
            snap_dirty    <= 1'b1;
            announce      <= 1'b0;
            announce_data <= 11'd0;
        end else begin
            parity <= parity_now;

            if (wr_en)
                case (wr_slot)
                    2'd0: begin slot_count[CW-1:0]      <= count_next; slot_count_gray[CW-1:0]      <= count_gray_next; end
                    2'd1: begin slot_count[2*CW-1:CW]   <= count_next; slot_count_gray[2*CW-1:CW]   <= count_gray_next; end
                    2'd2: begin slot_count[3*CW-1:2*CW] <= count_next; slot_count_gray[3*CW-1:2*CW] <= count_gray_next; end
                    2'd3: begin slot_count[4*CW-1:3*CW] <= count_next; slot_count_gray[4*CW-1:3*CW] <= count_gray_next; end
                endcase

            if (first_beat) begin
                case (wr_slot)
                    2'd0: begin tag_line[9:0]   <= pix_line; tag_base[CW-1:0]      <= count_here; end
                    2'd1: begin tag_line[19:10] <= pix_line; tag_base[2*CW-1:CW]   <= count_here; end
                    2'd2: begin tag_line[29:20] <= pix_line; tag_base[3*CW-1:2*CW] <= count_here; end
                    2'd3: begin tag_line[39:30] <= pix_line; tag_base[4*CW-1:3*CW] <= count_here; end
                endcase
                tag_parity[wr_slot]  <= parity_now;
                tag_started[wr_slot] <= 1'b1;
                beat_count           <= 11'd1;
            end else if (wr_en)
                beat_count <= beat_count + 1'b1;

            if (first_beat)
                snap_dirty <= 1'b1;
            else if (snap_ready)
                snap_dirty <= 1'b0;

            if (line_done) begin
                announce      <= 1'b1;
                announce_data <= {parity, pix_line};
            end else if (announce_ready)
                announce <= 1'b0;
        end

    // tags to the output clock

    // the snapshot is sent once per line, far less often than one handshake
    // takes, so the mirror is never more than one handshake behind
    localparam SW = 1 + 4 * (12 + CW);

    wire [SW-1:0] snap_src = {parity, tag_line, tag_parity, tag_started, tag_base};
    wire          snap_valid;
    wire [SW-1:0] snap_dst;

    sync_word #(.WIDTH(SW)) u_snap (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx),
        .src_valid (snap_dirty),
        .src_data  (snap_src),
        .src_ready (snap_ready),
        .dst_clk   (clk_out),
        .dst_rst   (rst_out),
        .dst_valid (snap_valid),
        .dst_data  (snap_dst)
    );

    // the receiver reset is caught by a reset_sync first, because one shorter
    // than an output clock would slip past a plain synchronizer while its
    // toggles and counts are cleared
    wire rx_reset_caught_out;
    wire rx_reset_out;

    reset_sync u_rx_reset_catch_out (.clk(clk_out), .rst_in(rst_rx), .rst_out(rx_reset_caught_out));

    sync_bit #(.RESET_VALUE(1'b1)) u_rx_reset_out (
        .clk (clk_out),
        .rst (rst_out),
        .d   (rx_reset_caught_out),
        .q   (rx_reset_out)
    );

    // a receiver reset in the middle of a handshake clears the held word
    // while it may be taken, so the update waits three clocks for the
    // synchronized reset level to mask it; the word stays in place meanwhile
    // because the next handshake takes at least six clocks
    reg [2:0]    snap_delay;
    reg [2:0]    rx_reset_out_hold;
    reg          mirror_valid;
    reg [SW-1:0] mirror;

    wire rx_reset_seen = rx_reset_out || (|rx_reset_out_hold);

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            snap_delay        <= 3'b000;
            rx_reset_out_hold <= 3'b111;
            mirror_valid      <= 1'b0;
            mirror            <= {SW{1'b0}};
        end else begin
            snap_delay        <= {snap_delay[1:0], snap_valid};
            rx_reset_out_hold <= {rx_reset_out_hold[1:0], rx_reset_out};
            if (rx_reset_seen)
                mirror_valid <= 1'b0;
            else if (snap_delay[2]) begin
                mirror_valid <= 1'b1;
                mirror       <= snap_dst;
            end
        end

    wire [4*CW-1:0] count_gray_out;

    genvar i;
    generate
        for (i = 0; i < 4 * CW; i = i + 1) begin : g_count
            sync_bit u_sync (
                .clk (clk_out),
                .rst (rst_out),
                .d   (slot_count_gray[i]),
                .q   (count_gray_out[i])
            );
        end
    endgenerate

    // frame start to the output clock

    reg start_toggle;

    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx)
            start_toggle <= 1'b0;
        else if (frame_start)
            start_toggle <= ~start_toggle;

    wire start_toggle_out;

    sync_bit u_start_toggle (
        .clk (clk_out),
        .rst (rst_out),
        .d   (start_toggle),
        .q   (start_toggle_out)
    );

    // a receiver reset clears the toggle, so the toggle runs two clocks
    // behind the reset level and edges are dropped while the mask is up;
    // otherwise the clearing edge would pass as a frame start
    reg [1:0] toggle_delay;
    reg       toggle_seen;
    reg [2:0] settle;

    wire toggle_quiet = rx_reset_seen || !settle[2];

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            toggle_delay       <= 2'b00;
            toggle_seen        <= 1'b0;
            settle             <= 3'b000;
            in_frame_start_out <= 1'b0;
        end else begin
            toggle_delay       <= {toggle_delay[0], start_toggle_out};
            settle             <= {settle[1:0], 1'b1};
            toggle_seen        <= toggle_delay[1];
            in_frame_start_out <= !toggle_quiet && (toggle_delay[1] != toggle_seen);
        end

    // frame age and beat check

    reg [10:0]      age_clocks;
    reg [AGE_W-1:0] age_lines;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            age_clocks <= 11'd0;
            age_lines  <= AGE_MAX;
        end else if (in_frame_start_out) begin
            age_clocks <= 11'd0;
            age_lines  <= 0;
        end else if (age_clocks == HT_CLK - 1) begin
            age_clocks <= 11'd0;
            if (age_lines != AGE_MAX)
                age_lines <= age_lines + 1'b1;
        end else
            age_clocks <= age_clocks + 1'b1;

    wire [1:0]      rd_slot       = ls_rd_line[1:0];
    wire            mirror_parity = mirror[SW-1];
    wire [39:0]     mirror_lines  = mirror[4*CW + 47:4*CW + 8];
    wire [4*CW-1:0] mirror_bases  = mirror[4*CW-1:0];
    wire            mirror_tagpar = mirror[4*CW + 4 + rd_slot];
    wire            mirror_start  = mirror[4*CW + rd_slot];

    wire [9:0]    mirror_line = rd_slot == 2'd0 ? mirror_lines[9:0] :
                                rd_slot == 2'd1 ? mirror_lines[19:10] :
                                rd_slot == 2'd2 ? mirror_lines[29:20] : mirror_lines[39:30];
    wire [CW-1:0] mirror_base = rd_slot == 2'd0 ? mirror_bases[CW-1:0] :
                                rd_slot == 2'd1 ? mirror_bases[2*CW-1:CW] :
                                rd_slot == 2'd2 ? mirror_bases[3*CW-1:2*CW] : mirror_bases[4*CW-1:3*CW];

    wire [CW-1:0] slot_gray = rd_slot == 2'd0 ? count_gray_out[CW-1:0] :
                              rd_slot == 2'd1 ? count_gray_out[2*CW-1:CW] :
                              rd_slot == 2'd2 ? count_gray_out[3*CW-1:2*CW] : count_gray_out[4*CW-1:3*CW];

    reg [CW-1:0] count_out;
    integer b;

    always @(*) begin
        count_out[CW-1] = slot_gray[CW-1];
        for (b = CW - 2; b >= 0; b = b - 1)
            count_out[b] = count_out[b+1] ^ slot_gray[b];
    end

    // beats of the slot's line written so far, negative until the count
    // catches up with the snapshot
    wire signed [CW-1:0] written = count_out - mirror_base;
    wire [10:0] rd_beat = ls_rd_x;

    // a slot older than four line times belongs to an earlier frame even
    // when its number and parity match, as after an input loss
    wire [10:0] fresh_limit = {1'b0, ls_rd_line} + 11'd4;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out)
            ls_line_ok <= 1'b0;
        else
            ls_line_ok <= mirror_valid && !rx_reset_seen && mirror_start &&
                          mirror_line == ls_rd_line &&
                          mirror_tagpar == mirror_parity &&
                          ls_rd_line < V_ACTIVE &&
                          age_lines < fresh_limit &&
                          $signed({{(14-CW){written[CW-1]}}, written}) > $signed({3'b000, rd_beat});

    // line announcements to the codec clock

    wire codec_reset_caught_rx;
    wire codec_reset_rx;

    reset_sync u_codec_reset_catch_rx (.clk(clk_rx), .rst_in(rst_codec), .rst_out(codec_reset_caught_rx));

    sync_bit #(.RESET_VALUE(1'b1)) u_codec_reset_rx (
        .clk (clk_rx),
        .rst (rst_rx),
        .d   (codec_reset_caught_rx),
        .q   (codec_reset_rx)
    );

    // the announcement handshake is held in reset while the codec domain is,
    // so a line completed before a long codec reset is never announced late
    reg announce_rst;

    always @(posedge clk_rx or posedge rst_rx)
        if (rst_rx)
            announce_rst <= 1'b1;
        else
            announce_rst <= codec_reset_rx;

    wire        cs_valid;
    wire [10:0] cs_data;

    sync_word #(.WIDTH(11)) u_announce (
        .src_clk   (clk_rx),
        .src_rst   (announce_rst),
        .src_valid (announce),
        .src_data  (announce_data),
        .src_ready (announce_ready),
        .dst_clk   (clk_codec),
        .dst_rst   (rst_codec),
        .dst_valid (cs_valid),
        .dst_data  (cs_data)
    );

    // masked against a receiver reset in the same way as the snapshot
    wire rx_reset_caught_codec;
    wire rx_reset_codec;

    reset_sync u_rx_reset_catch_codec (.clk(clk_codec), .rst_in(rst_rx), .rst_out(rx_reset_caught_codec));

    sync_bit #(.RESET_VALUE(1'b1)) u_rx_reset_codec (
        .clk (clk_codec),
        .rst (rst_codec),
        .d   (rx_reset_caught_codec),
        .q   (rx_reset_codec)
    );

    reg [1:0] cs_delay;
    reg [2:0] rx_reset_codec_hold;
    reg       cs_ready_q;

    always @(posedge clk_codec or posedge rst_codec)
        if (rst_codec) begin
            cs_delay            <= 2'b00;
            rx_reset_codec_hold <= 3'b111;
            cs_ready_q          <= 1'b0;
        end else begin
            cs_delay            <= {cs_delay[0], cs_valid};
            rx_reset_codec_hold <= {rx_reset_codec_hold[1:0], rx_reset_codec};
            cs_ready_q          <= cs_delay[1] && !rx_reset_codec && !(|rx_reset_codec_hold);
        end

    assign cs_line_ready = cs_ready_q;
    assign cs_line       = cs_data[9:0];
    assign cs_frame_tag  = cs_data[10];

endmodule
