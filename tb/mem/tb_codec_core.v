`timescale 1ns / 1ps
module tb_codec_core;

    localparam HA_CL = 128, HA_HUD = 64, VA = 32;
    localparam HT_CL = 192, HT_HUD = 128, VT_CL = 60, VT_HUD = 56;

    // clocks at the generated frequencies
    reg clk_codec = 0, clk_sram = 0, clk_rx_cl = 0, clk_rx_hud = 0, clk_out_cl = 0, clk_out_hud = 0;
    always #5.355 clk_codec   = !clk_codec;
    always #3.825 clk_sram    = !clk_sram;
    always #10.68 clk_rx_cl   = !clk_rx_cl;
    always #11.90 clk_rx_hud  = !clk_rx_hud;
    always #10.71 clk_out_cl  = !clk_out_cl;
    always #11.95 clk_out_hud = !clk_out_hud;

    reg rst_codec = 1, rst_sram = 1, rst_rx_cl = 1, rst_rx_hud = 1, rst_out_cl = 1, rst_out_hud = 1;

    // 25 mhz control clock of the board test and of the crc event case
    reg clk_ctrl = 0, rst_ctrl = 1;
    always #20.0 clk_ctrl = !clk_ctrl;

    // source pixel, the same function as codec_expect.cpp
    function [23:0] pixel;
        input [1:0]  panel;
        input [7:0]  f;
        input [9:0]  l;
        input [10:0] x;
        reg [31:0] u, hash, r, g, b, line, column;
        begin
            u      = f & 31;
            line   = l;
            column = x;
            hash   = (column * 32'd2654435761) ^ (line * 32'd40503 + u * 32'd9973 + panel * 32'd77);
            hash   = hash ^ (hash >> 13);
            hash   = hash * 32'd2246822519;
            hash   = hash ^ (hash >> 16);
            r = column * 3 + line * 5 + u * 9;
            g = column * 2 + line * 3 + u * 21 + panel * 40;
            b = ((column * column) >> 3) + line * 2 + u * 5;
            if (line[2:0] < 3 && column[4:0] >= 12 && column[4:0] < 28) begin
                r = hash;
                g = hash >> 8;
                b = hash >> 16;
            end
            pixel = {r[7:0], g[7:0], b[7:0]};
        end
    endfunction

    // decoded frames of the codec model
    localparam CL_PIXELS = 32 * VA * HA_CL, HUD_PIXELS = 32 * VA * HA_HUD, CONCEAL_PIXELS = 32 * 11 * 32;
    reg [24:0] expect_cl [0:CL_PIXELS - 1];
    reg [24:0] expect_hud [0:HUD_PIXELS - 1];
    reg [24:0] expect_conceal [0:CONCEAL_PIXELS - 1];
    integer    load_index;

    initial begin
        for (load_index = 0; load_index < CL_PIXELS; load_index = load_index + 1)
            expect_cl[load_index] = 25'h1000000;
        for (load_index = 0; load_index < HUD_PIXELS; load_index = load_index + 1)
            expect_hud[load_index] = 25'h1000000;
        for (load_index = 0; load_index < CONCEAL_PIXELS; load_index = load_index + 1)
            expect_conceal[load_index] = 25'h1000000;
        $readmemh({`EXPECT_DIR, "/expect_cl.hex"}, expect_cl);
        $readmemh({`EXPECT_DIR, "/expect_hud.hex"}, expect_hud);
        $readmemh({`EXPECT_DIR, "/expect_cl_conceal.hex"}, expect_conceal);
    end

    // line store, codec side
    wire [1:0]  cl_rd_slot, hud_rd_slot;
    wire [10:0] cl_rd_x, hud_rd_x;
    reg  [47:0] cl_rd_data;
    reg  [23:0] hud_rd_data;
    reg  [7:0]  cl_slot_frame [0:3], hud_slot_frame [0:3];
    reg  [9:0]  cl_slot_line  [0:3], hud_slot_line  [0:3];
    reg         cl_ready = 0, hud_ready = 0;
    reg  [9:0]  cl_line = 0, hud_line = 0;

    // computed only for the beats that the feeder asks for, to save run time
    always @(posedge clk_codec) begin
        if (dut.u_cl_codec.beat_valid)
            cl_rd_data  <= {pixel(0, cl_slot_frame[cl_rd_slot], cl_slot_line[cl_rd_slot], 2 * cl_rd_x + 1),
                            pixel(0, cl_slot_frame[cl_rd_slot], cl_slot_line[cl_rd_slot], 2 * cl_rd_x)};
        else
            cl_rd_data  <= 48'hx;
        if (dut.u_hud_codec.beat_valid)
            hud_rd_data <= pixel(1, hud_slot_frame[hud_rd_slot], hud_slot_line[hud_rd_slot], hud_rd_x);
        else
            hud_rd_data <= 24'hx;
    end

    reg cl_verdict = 0, cl_good = 0, hud_verdict = 0, hud_good = 0;
    reg cl_ot_start = 0, cl_ot_boundary = 0, hud_ot_start = 0, hud_ot_boundary = 0;
    reg [9:0] cl_ot_line = 0, hud_ot_line = 0;
    reg        cl_dl_slot = 0, hud_dl_slot = 0;
    reg  [10:0] cl_dl_x = 0, hud_dl_x = 0;
    wire [47:0] cl_dl_data;
    wire [23:0] hud_dl_data;
    wire cl_dl_valid, hud_dl_valid, cl_dl_limp, hud_dl_limp;
    reg  [1:0]   bt_run = 2'b00;
    wire [1:0]   bt_status_valid;
    wire [159:0] bt_status;
    reg          cl_show = 0, hud_show = 0;
    wire cl_commit, cl_lgf, cl_retry, cl_fail, hud_commit, hud_lgf, hud_retry, hud_fail;

    wire [20:0] sra_addr, srb_addr;
    wire [15:0] sra_dq, srb_dq;
    wire [1:0]  sra_dqp, sra_bw_n;
    wire sra_clk, sra_ce_n, sra_we_n, srb_clk, srb_ce_n, srb_we_n;
    wire sra_cen_n, sra_oe_n, sra_adv_ld_n, sra_zz, sra_mode, sra_ce2, sra_ce3_n, srb_cen_n;
    wire [31:0] sra_errors, srb_errors;

    // board straps of bank b; its oe# comes from the top level, a fixed low
    tri0 [1:0] srb_dqp;

    codec_core #(.CI_RASTER(1)) dut (
        .clk_codec(clk_codec), .rst_codec(rst_codec), .clk_sram(clk_sram), .rst_sram(rst_sram),
        .rst_sram_a(rst_sram), .rst_sram_a_upper(rst_sram), .rst_sram_b(rst_sram), .rst_sram_b_upper(rst_sram),
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl), .lh_fifo_wen(2'b00), .lh_fifo_wdata(19'd0), .lh_fifo_full(),
        .lh_fifo_idle(),
        .cl_limp_show(cl_show), .cl_limp_show_index(1'b0), .hud_limp_show(hud_show), .hud_limp_show_index(1'b0),
        .cl_limp_latched(), .cl_limp_latched_index(), .hud_limp_latched(), .hud_limp_latched_index(),
        .cl_limp_committed(), .hud_limp_committed(),
        .bt_run(bt_run), .bt_status_valid(bt_status_valid), .bt_status(bt_status),
        .cl_cs_line_ready(cl_ready), .cl_cs_line(cl_line), .cl_cs_frame_tag(1'b0),
        .cl_cs_rd_slot(cl_rd_slot), .cl_cs_rd_x(cl_rd_x), .cl_cs_rd_data(cl_rd_data),
        .hud_cs_line_ready(hud_ready), .hud_cs_line(hud_line), .hud_cs_frame_tag(1'b0),
        .hud_cs_rd_slot(hud_rd_slot), .hud_cs_rd_x(hud_rd_x), .hud_cs_rd_data(hud_rd_data),
        .clk_rx_cl(clk_rx_cl), .rst_rx_cl(rst_rx_cl), .cl_verdict_valid(cl_verdict), .cl_verdict_good(cl_good),
        .clk_rx_hud(clk_rx_hud), .rst_rx_hud(rst_rx_hud), .hud_verdict_valid(hud_verdict), .hud_verdict_good(hud_good),
        .clk_out_cl(clk_out_cl), .rst_out_cl(rst_out_cl), .cl_ot_line_start(cl_ot_start), .cl_ot_line(cl_ot_line),
        .cl_ot_boundary(cl_ot_boundary),
        .clk_out_hud(clk_out_hud), .rst_out_hud(rst_out_hud), .hud_ot_line_start(hud_ot_start), .hud_ot_line(hud_ot_line),
        .hud_ot_boundary(hud_ot_boundary),
        .cl_dl_rd_slot(cl_dl_slot), .cl_dl_rd_x(cl_dl_x), .cl_dl_rd_data(cl_dl_data), .cl_dl_valid(cl_dl_valid),
        .cl_dl_limp(cl_dl_limp),
        .hud_dl_rd_slot(hud_dl_slot), .hud_dl_rd_x(hud_dl_x), .hud_dl_rd_data(hud_dl_data), .hud_dl_valid(hud_dl_valid),
        .hud_dl_limp(hud_dl_limp),
        .cl_st_commit(cl_commit), .cl_st_lgf_valid(cl_lgf), .cl_st_crc_retry(cl_retry), .cl_st_crc_fail(cl_fail),
        .hud_st_commit(hud_commit), .hud_st_lgf_valid(hud_lgf), .hud_st_crc_retry(hud_retry), .hud_st_crc_fail(hud_fail),
        .sra_addr(sra_addr), .sra_dq(sra_dq), .sra_dqp(sra_dqp), .sra_clk(sra_clk),
        .sra_ce_n(sra_ce_n), .sra_we_n(sra_we_n), .sra_cen_n(sra_cen_n), .sra_oe_n(sra_oe_n),
        .sra_adv_ld_n(sra_adv_ld_n), .sra_bw_n(sra_bw_n), .sra_zz(sra_zz), .sra_mode(sra_mode),
        .sra_ce2(sra_ce2), .sra_ce3_n(sra_ce3_n),
        .srb_addr(srb_addr), .srb_dq(srb_dq), .srb_clk(srb_clk), .srb_ce_n(srb_ce_n), .srb_we_n(srb_we_n),
        .srb_cen_n(srb_cen_n));

    sram_zbt #(.ADDR_BITS(13), .BYTE_WRITES(1)) sram_a (
        .clk(sra_clk), .addr(sra_addr[12:0]), .dq(sra_dq), .dqp(sra_dqp),
        .ce_n(sra_ce_n), .ce2(sra_ce2), .ce3_n(sra_ce3_n), .we_n(sra_we_n), .bw_n(sra_bw_n),
        .adv_ld_n(sra_adv_ld_n), .cen_n(sra_cen_n), .oe_n(sra_oe_n), .zz(sra_zz), .mode(sra_mode),
        .check(!rst_sram), .error_count(sra_errors));
    sram_zbt #(.ADDR_BITS(13), .PARITY_WIRED(0)) sram_b (
        .clk(srb_clk), .addr(srb_addr[12:0]), .dq(srb_dq), .dqp(srb_dqp),
        .ce_n(srb_ce_n), .ce2(1'b1), .ce3_n(1'b0), .we_n(srb_we_n), .bw_n(2'b00),
        .adv_ld_n(1'b0), .cen_n(srb_cen_n), .oe_n(1'b0), .zz(1'b0), .mode(1'b0),
        .check(!rst_sram), .error_count(srb_errors));

    integer passed = 0, failed = 0;
    task check;
        input ok;
        input [8*64-1:0] what;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // input frames: each line announced once per line time, the verdict at
    // the end of the record line
    reg [7:0] cl_frame = 0, hud_frame = 0;
    reg       cl_frame_good [0:255];
    reg       hud_frame_good [0:255];
    reg       cl_bad_next = 0;
    reg       input_on = 1;
    time      cl_start_time [0:255];
    time      hud_start_time [0:255];
    integer   cl_commits = 0, hud_commits = 0, cl_retries = 0, cl_fails = 0;
    integer   li, lj;

    // the frame behind the last good buffer and behind the latch; a commit
    // pulse comes one clock after the frame store took it, so it is seen first
    reg [7:0] cl_lgf_frame = 0, hud_lgf_frame = 0, cl_latched_frame = 0, hud_latched_frame = 0;

    always @(posedge clk_sram) begin
        if (cl_commit)  cl_commits  = cl_commits + 1;
        if (hud_commit) hud_commits = hud_commits + 1;
        if (cl_retry)   cl_retries  = cl_retries + 1;
        if (cl_fail)    cl_fails    = cl_fails + 1;
        if (cl_commit)  cl_lgf_frame  = cl_frame;
        if (hud_commit) hud_lgf_frame = hud_frame;
        if (!rst_sram && dut.u_sram.cl_fetch_s && dut.u_sram.cl_fetch_s_data[11])
            cl_latched_frame = cl_lgf_frame;
        if (!rst_sram && dut.u_sram.hud_fetch_s && dut.u_sram.hud_fetch_s_data[11])
            hud_latched_frame = hud_lgf_frame;
    end

    initial begin : cluster_source
        @(negedge rst_codec);
        forever begin
            cl_frame = cl_frame + 1;
            cl_frame_good[cl_frame] = !cl_bad_next;
            cl_start_time[cl_frame] = $time;
            for (li = 0; li < VT_CL; li = li + 1) begin
                #(HT_CL / 93.6 * 1000.0);
                if (li < VA && input_on) begin
                    @(posedge clk_codec);
                    cl_slot_frame[li % 4] <= cl_frame;
                    cl_slot_line[li % 4]  <= li;
                    cl_line  <= li;
                    cl_ready <= 1;
                    @(posedge clk_codec);
                    cl_ready <= 0;
                end
                if (li == VA && input_on) begin
                    @(posedge clk_rx_cl);
                    cl_verdict <= 1;
                    cl_good    <= cl_frame_good[cl_frame];
                    @(posedge clk_rx_cl);
                    cl_verdict <= 0;
                end
            end
        end
    end

    initial begin : hud_source
        @(negedge rst_codec);
        forever begin
            hud_frame = hud_frame + 1;
            hud_frame_good[hud_frame] = 1;
            hud_start_time[hud_frame] = $time;
            for (lj = 0; lj < VT_HUD; lj = lj + 1) begin
                #(HT_HUD / 42.0 * 1000.0);
                if (lj < VA && input_on) begin
                    @(posedge clk_codec);
                    hud_slot_frame[lj % 4] <= hud_frame;
                    hud_slot_line[lj % 4]  <= lj;
                    hud_line  <= lj;
                    hud_ready <= 1;
                    @(posedge clk_codec);
                    hud_ready <= 0;
                end
                if (lj == VA && input_on) begin
                    @(posedge clk_rx_hud);
                    hud_verdict <= 1;
                    hud_good    <= 1;
                    @(posedge clk_rx_hud);
                    hud_verdict <= 0;
                end
            end
        end
    end

    // decoded pixels against the model
    integer cl_x, cl_frames_checked = 0, cl_pixels = 0, cl_wrong = 0;
    integer hx, hud_frames_checked = 0, hud_pixels = 0, hud_wrong = 0;
    integer ox, hox;
    reg     cl_conceal = 0;

    task check_pixel;
        input        panel;
        input [23:0] value;
        input [9:0]  line;
        input [10:0] x;
        reg   [24:0] want;
        reg   [7:0]  f;
        begin
            f = panel ? hud_latched_frame : cl_latched_frame;
            if (panel)
                want = expect_hud[(f % 32 * VA + line) * HA_HUD + x];
            else if (cl_conceal && x < 32 && line >= 5 && line <= 15)
                want = expect_conceal[(f % 32 * 11 + line - 5) * 32 + x];
            else
                want = expect_cl[(f % 32 * VA + line) * HA_CL + x];
            if (panel) hud_pixels = hud_pixels + 1;
            else       cl_pixels  = cl_pixels + 1;
            if (value !== want[23:0]) begin
                if (panel) hud_wrong = hud_wrong + 1;
                else       cl_wrong  = cl_wrong + 1;
                if ((panel ? hud_wrong : cl_wrong) <= 5)
                    $display("FAIL %0s frame %0d line %0d x %0d: %h, model %h at %0t",
                             panel ? "hud" : "cluster", f, line, x, value, want, $time);
            end
        end
    endtask

    // every slice must have finished line m when output line m starts
    reg  [9:0] cl_finished [0:3];
    reg  [9:0] hud_finished [0:1];
    integer    cl_late = 0, hud_late = 0, late_shown = 0;

    always @(posedge clk_codec) begin
        if (dut.u_cl_codec.g_decode[0].u_dec.line_done) cl_finished[0] <= dut.u_cl_codec.g_decode[0].line_q;
        if (dut.u_cl_codec.g_decode[1].u_dec.line_done) cl_finished[1] <= dut.u_cl_codec.g_decode[1].line_q;
        if (dut.u_cl_codec.g_decode[2].u_dec.line_done) cl_finished[2] <= dut.u_cl_codec.g_decode[2].line_q;
        if (dut.u_cl_codec.g_decode[3].u_dec.line_done) cl_finished[3] <= dut.u_cl_codec.g_decode[3].line_q;
        if (dut.u_hud_codec.g_decode[0].u_dec.line_done) hud_finished[0] <= dut.u_hud_codec.g_decode[0].line_q;
        if (dut.u_hud_codec.g_decode[1].u_dec.line_done) hud_finished[1] <= dut.u_hud_codec.g_decode[1].line_q;
    end

    task check_deadline;
        input       panel;
        input [9:0] line;
        begin
            if (panel ? (hud_finished[0] !== line || hud_finished[1] !== line)
                      : (cl_finished[0] !== line || cl_finished[1] !== line
                         || cl_finished[2] !== line || cl_finished[3] !== line)) begin
                if (panel) hud_late = hud_late + 1;
                else       cl_late  = cl_late + 1;
                late_shown = late_shown + 1;
                if (late_shown <= 5)
                    $display("FAIL %0s decoded line %0d not complete at its output line start, %0t",
                             panel ? "hud" : "cluster", line, $time);
            end
        end
    endtask

    // decoder starts never dropped, and the fixed decoder latency holds
    localparam DEC_LATENCY = 2 * 32 + 53;
    integer start_dropped = 0, latency_wrong = 0, latency_lines = 0;

    // and the words of a line are taken in consecutive clocks
    localparam DEC_WORDS = 16;
    integer word_gaps = 0, word_lines = 0;

    task decoder_watch;
        input       start, idle, done, take;
        inout integer since, words, first;
        begin
            if (start && !idle) start_dropped = start_dropped + 1;
            if (start) words = 0;
            if (take) begin
                if (words == 0) first = since;
                words = words + 1;
                if (words == DEC_WORDS) word_lines = word_lines + 1;
                if (words == DEC_WORDS && since - first != DEC_WORDS - 1) begin
                    word_gaps = word_gaps + 1;
                    if (word_gaps <= 5)
                        $display("FAIL decoder words took %0d clocks, not %0d, at %0t",
                                 since - first + 1, DEC_WORDS, $time);
                end
            end
            if (start && idle) since = 0;
            else if (since >= 0) since = since + 1;
            if (done && since >= 0) begin
                latency_lines = latency_lines + 1;
                if (since != DEC_LATENCY) begin
                    latency_wrong = latency_wrong + 1;
                    if (latency_wrong <= 5)
                        $display("FAIL decoder line took %0d clocks, not %0d, at %0t", since, DEC_LATENCY, $time);
                end
                since = -1;
            end
        end
    endtask

    integer since_cl0 = -1, since_cl1 = -1, since_cl2 = -1, since_cl3 = -1, since_hud0 = -1, since_hud1 = -1;
    integer words_cl0, words_cl1, words_cl2, words_cl3, words_hud0, words_hud1;
    integer first_cl0, first_cl1, first_cl2, first_cl3, first_hud0, first_hud1;
    always @(posedge clk_codec)
        if (rst_codec) begin
            since_cl0 = -1; since_cl1 = -1; since_cl2 = -1; since_cl3 = -1; since_hud0 = -1; since_hud1 = -1;
        end else begin
            decoder_watch(dut.u_cl_codec.g_decode[0].start, dut.u_cl_codec.g_decode[0].line_idle,
                          dut.u_cl_codec.g_decode[0].u_dec.line_done, dut.u_cl_codec.g_decode[0].word_take,
                          since_cl0, words_cl0, first_cl0);
            decoder_watch(dut.u_cl_codec.g_decode[1].start, dut.u_cl_codec.g_decode[1].line_idle,
                          dut.u_cl_codec.g_decode[1].u_dec.line_done, dut.u_cl_codec.g_decode[1].word_take,
                          since_cl1, words_cl1, first_cl1);
            decoder_watch(dut.u_cl_codec.g_decode[2].start, dut.u_cl_codec.g_decode[2].line_idle,
                          dut.u_cl_codec.g_decode[2].u_dec.line_done, dut.u_cl_codec.g_decode[2].word_take,
                          since_cl2, words_cl2, first_cl2);
            decoder_watch(dut.u_cl_codec.g_decode[3].start, dut.u_cl_codec.g_decode[3].line_idle,
                          dut.u_cl_codec.g_decode[3].u_dec.line_done, dut.u_cl_codec.g_decode[3].word_take,
                          since_cl3, words_cl3, first_cl3);
            decoder_watch(dut.u_hud_codec.g_decode[0].start, dut.u_hud_codec.g_decode[0].line_idle,
                          dut.u_hud_codec.g_decode[0].u_dec.line_done, dut.u_hud_codec.g_decode[0].word_take,
                          since_hud0, words_hud0, first_hud0);
            decoder_watch(dut.u_hud_codec.g_decode[1].start, dut.u_hud_codec.g_decode[1].line_idle,
                          dut.u_hud_codec.g_decode[1].u_dec.line_done, dut.u_hud_codec.g_decode[1].word_take,
                          since_hud1, words_hud1, first_hud1);
            if (dut.u_cl_codec.enc_start & ~dut.u_cl_codec.enc_idle)
                start_dropped = start_dropped + 1;
            if (dut.u_hud_codec.enc_start & ~dut.u_hud_codec.enc_idle)
                start_dropped = start_dropped + 1;
        end

    initial begin : cluster_output
        @(negedge rst_out_cl);
        forever
            for (ox = 0; ox < VT_CL; ox = ox + 1) begin
                @(posedge clk_out_cl);
                cl_ot_line     <= ox;
                cl_ot_start    <= 1;
                cl_ot_boundary <= (ox == VA + 7);
                if (ox < VA && cl_dl_valid && !rst_out_cl) check_deadline(0, ox);
                @(posedge clk_out_cl);
                cl_ot_start    <= 0;
                cl_ot_boundary <= 0;
                if (ox < VA && cl_dl_valid) begin
                    cl_dl_slot <= ox % 2;
                    for (cl_x = 0; cl_x <= HA_CL / 2; cl_x = cl_x + 1) begin
                        if (cl_x < HA_CL / 2) cl_dl_x <= cl_x;
                        @(posedge clk_out_cl);
                        // no promise once dl_valid falls inside the line
                        // a limp-home buffer has no model frame here
                        if (cl_x > 0 && cl_dl_valid && !cl_dl_limp && !rst_out_cl) begin
                            check_pixel(0, cl_dl_data[23:0],  ox, 2 * (cl_x - 1));
                            check_pixel(0, cl_dl_data[47:24], ox, 2 * (cl_x - 1) + 1);
                        end
                    end
                    if (ox == VA - 1) cl_frames_checked = cl_frames_checked + 1;
                    repeat (HT_CL / 2 - HA_CL / 2 - 3) @(posedge clk_out_cl);
                end else
                    repeat (HT_CL / 2 - 2) @(posedge clk_out_cl);
            end
    end

    initial begin : hud_output
        @(negedge rst_out_hud);
        forever
            for (hox = 0; hox < VT_HUD; hox = hox + 1) begin
                @(posedge clk_out_hud);
                hud_ot_line     <= hox;
                hud_ot_start    <= 1;
                hud_ot_boundary <= (hox == VA + 7);
                if (hox < VA && hud_dl_valid && !rst_out_hud) check_deadline(1, hox);
                @(posedge clk_out_hud);
                hud_ot_start    <= 0;
                hud_ot_boundary <= 0;
                if (hox < VA && hud_dl_valid) begin
                    hud_dl_slot <= hox % 2;
                    for (hx = 0; hx <= HA_HUD; hx = hx + 1) begin
                        if (hx < HA_HUD) hud_dl_x <= hx;
                        @(posedge clk_out_hud);
                        if (hx > 0 && hud_dl_valid && !hud_dl_limp && !rst_out_hud)
                            check_pixel(1, hud_dl_data, hox, hx - 1);
                    end
                    if (hox == VA - 1) hud_frames_checked = hud_frames_checked + 1;
                    repeat (HT_HUD - HA_HUD - 3) @(posedge clk_out_hud);
                end else
                    repeat (HT_HUD - 2) @(posedge clk_out_hud);
            end
    end

    // sram pins never unknown once out of reset
    integer pin_unknown = 0;
    always @(posedge clk_sram)
        if (!rst_sram && (^{sra_addr, sra_ce_n, sra_we_n, sra_cen_n, sra_oe_n, sra_adv_ld_n, sra_bw_n, sra_zz,
                            sra_mode, sra_ce2, sra_ce3_n, srb_addr, srb_ce_n, srb_we_n, srb_cen_n} === 1'bx))
            pin_unknown = pin_unknown + 1;

    // each bank has at most one take in flight at a frame store, and a store
    // answers one take at a time
    integer take_errors = 0;
    integer cl_a_open = 0, cl_b_open = 0, hud_a_open = 0, hud_b_open = 0;
    always @(posedge clk_sram)
        if (rst_sram) begin
            cl_a_open = 0; cl_b_open = 0; hud_a_open = 0; hud_b_open = 0;
        end else begin
            cl_a_open  = cl_a_open  + dut.u_sram.u_cl_store.a_take  - dut.u_sram.u_cl_store.a_answer;
            cl_b_open  = cl_b_open  + dut.u_sram.u_cl_store.b_take  - dut.u_sram.u_cl_store.b_answer;
            hud_a_open = hud_a_open + dut.u_sram.u_hud_store.a_take - dut.u_sram.u_hud_store.a_answer;
            hud_b_open = hud_b_open + dut.u_sram.u_hud_store.b_take - dut.u_sram.u_hud_store.b_answer;
            if (cl_a_open < 0 || cl_a_open > 1 || cl_b_open < 0 || cl_b_open > 1 ||
                hud_a_open < 0 || hud_a_open > 1 || hud_b_open < 0 || hud_b_open > 1 ||
                (dut.u_sram.u_cl_store.a_answer && dut.u_sram.u_cl_store.b_answer) ||
                (dut.u_sram.u_hud_store.a_answer && dut.u_sram.u_hud_store.b_answer)) begin
                take_errors = take_errors + 1;
                $display("ERROR take protocol at %0t: cluster %0d %0d, hud %0d %0d", $time,
                         cl_a_open, cl_b_open, hud_a_open, hud_b_open);
            end
        end

    // bank a: clocks from a take request to the first write command of its
    // burst, for the bank budget
    integer take_clocks = 0, take_min = 1000000, take_max = 0;
    reg     take_timing = 0;
    // a take in a board test writes nothing, so it is not timed
    always @(posedge clk_sram)
        if (rst_sram || dut.u_sram.bt_hold)
            take_timing = 0;
        else begin
            if (take_timing) take_clocks = take_clocks + 1;
            if (dut.u_sram.g_bank[0].u_bank.cl_take || dut.u_sram.g_bank[0].u_bank.hud_take) begin
                take_timing = 1;
                take_clocks = 0;
            end else if (take_timing && dut.u_sram.g_bank[0].u_bank.phy_write) begin
                take_timing = 0;
                if (take_clocks < take_min) take_min = take_clocks;
                if (take_clocks > take_max) take_max = take_clocks;
            end
        end

    // the registered empty flags of the writers and of each panel must never
    // show a fifo as empty while it holds a word that the bank has not popped
    integer empty_errors = 0, empty_clocks = 0;
    always @(posedge clk_codec)
        if (!rst_codec) begin
            if ((dut.u_cl_codec.g_slice[0].u_writer.fifo_idle || dut.u_cl_codec.fifos_empty)
                    && dut.u_sram.g_cl_fifo[0].u_fifo.wptr !== dut.u_sram.g_cl_fifo[0].u_fifo.rptr
                || (dut.u_cl_codec.g_slice[1].u_writer.fifo_idle || dut.u_cl_codec.fifos_empty)
                    && dut.u_sram.g_cl_fifo[1].u_fifo.wptr !== dut.u_sram.g_cl_fifo[1].u_fifo.rptr
                || (dut.u_cl_codec.g_slice[2].u_writer.fifo_idle || dut.u_cl_codec.fifos_empty)
                    && dut.u_sram.g_cl_fifo[2].u_fifo.wptr !== dut.u_sram.g_cl_fifo[2].u_fifo.rptr
                || (dut.u_cl_codec.g_slice[3].u_writer.fifo_idle || dut.u_cl_codec.fifos_empty)
                    && dut.u_sram.g_cl_fifo[3].u_fifo.wptr !== dut.u_sram.g_cl_fifo[3].u_fifo.rptr
                || (dut.u_hud_codec.g_slice[0].u_writer.fifo_idle || dut.u_hud_codec.fifos_empty)
                    && dut.u_sram.g_hud_fifo[0].u_fifo.wptr !== dut.u_sram.g_hud_fifo[0].u_fifo.rptr
                || (dut.u_hud_codec.g_slice[1].u_writer.fifo_idle || dut.u_hud_codec.fifos_empty)
                    && dut.u_sram.g_hud_fifo[1].u_fifo.wptr !== dut.u_sram.g_hud_fifo[1].u_fifo.rptr) begin
                if (empty_errors < 10)
                    $display("ERROR fifo empty flag at %0t while a fifo holds a word", $time);
                empty_errors = empty_errors + 1;
            end
            if (dut.u_cl_codec.fifos_empty && dut.u_hud_codec.fifos_empty)
                empty_clocks = empty_clocks + 1;
        end

    // other control outputs, each in its own clock
    integer control_unknown = 0;
    always @(posedge clk_codec)
        if (!rst_codec && (^{cl_rd_slot, cl_rd_x, hud_rd_slot, hud_rd_x} === 1'bx))
            control_unknown = control_unknown + 1;
    always @(posedge clk_sram)
        if (!rst_sram && (^{cl_commit, cl_lgf, cl_retry, cl_fail, hud_commit, hud_lgf, hud_retry, hud_fail} === 1'bx))
            control_unknown = control_unknown + 1;
    always @(posedge clk_out_cl)
        if (!rst_out_cl && cl_dl_valid === 1'bx)
            control_unknown = control_unknown + 1;
    always @(posedge clk_out_hud)
        if (!rst_out_hud && hud_dl_valid === 1'bx)
            control_unknown = control_unknown + 1;

    // dl_valid must stay low from a codec or output reset to the next boundary
    reg     watch_dl = 0;
    integer dl_early = 0;
    always @(posedge clk_out_cl)
        if (watch_dl) begin
            if (cl_ot_boundary) watch_dl <= 0;
            else if (cl_dl_valid) dl_early = dl_early + 1;
        end

    // a verdict offered in a codec reset must not be taken by its crossing
    // source, reach the codec clock or leave a marker, and the empty flags of
    // the panels must not fall before the first line announced after the reset
    reg     watch_verdict = 0, cl_announced = 0, hud_announced = 0;
    integer verdict_taken = 0, verdict_seen = 0, marker_written = 0, empty_dropped = 0, since_release = 0;
    integer marker_slice;
    always @(posedge clk_codec)
        if (watch_verdict) begin
            if (rst_codec && (dut.u_cl_verdict.req || dut.u_hud_verdict.req))
                verdict_taken = verdict_taken + 1;
            if (dut.cl_verdict_c || dut.hud_verdict_c)
                verdict_seen = verdict_seen + 1;
            for (marker_slice = 0; marker_slice < 4; marker_slice = marker_slice + 1)
                if (dut.cl_fifo_wen[marker_slice] && dut.cl_fifo_wdata[17 * marker_slice + 15 +: 2] == 2'b11)
                    marker_written = marker_written + 1;
            for (marker_slice = 0; marker_slice < 2; marker_slice = marker_slice + 1)
                if (dut.hud_fifo_wen[marker_slice] && dut.hud_fifo_wdata[17 * marker_slice + 15 +: 2] == 2'b11)
                    marker_written = marker_written + 1;
            if (!rst_codec) begin
                since_release = since_release + 1;
                if (cl_ready)  cl_announced  = 1;
                if (hud_ready) hud_announced = 1;
                if (since_release > 1 && since_release <= 8
                        && (!cl_announced && !dut.u_cl_codec.fifos_empty || !hud_announced && !dut.u_hud_codec.fifos_empty))
                    empty_dropped = empty_dropped + 1;
            end
        end

    integer t0, c0, h0, r0, f0, p0, w0, e0, e1, frame_wait;
    integer cut_errors_a = 0, cut_errors_b = 0;
    reg [15:0] saved;
    reg [12:0] corrupt_at;

    task wait_cl_frames;
        input integer n;
        integer k;
        begin
            for (k = 0; k < n; k = k + 1) begin
                frame_wait = cl_frame;
                wait (cl_frame != frame_wait);
            end
        end
    endtask

    initial begin
        #100;
        rst_rx_cl = 0; rst_rx_hud = 0; rst_out_cl = 0; rst_out_hud = 0; rst_ctrl = 0;
        #50;
        @(posedge clk_sram) rst_sram <= 0;
        @(posedge clk_codec) rst_codec <= 0;

        check(!expect_cl[0][24] && !expect_cl[CL_PIXELS - 1][24] && !expect_hud[0][24]
              && !expect_hud[HUD_PIXELS - 1][24] && !expect_conceal[0][24] && !expect_conceal[CONCEAL_PIXELS - 1][24],
              "model output files loaded in full");

        // steady good input
        wait_cl_frames(4);
        check(cl_commits >= 2, "cluster frames are committed");
        check(hud_commits >= 2, "hud frames are committed");
        check(cl_lgf && hud_lgf, "last good frame valid on both panels");
        check(cl_frames_checked >= 1 && hud_frames_checked >= 1, "decoded frames were shown");
        check(cl_pixels > 0 && hud_pixels > 0 && cl_wrong == 0 && hud_wrong == 0,
              "decoded pixels equal the model on both panels");
        check(cl_late == 0 && hud_late == 0, "every decoded line complete before its output line");
        check(start_dropped == 0, "no encoder or decoder start dropped");
        check(latency_lines > 0 && latency_wrong == 0, "decoder lines keep the fixed latency");
        check(word_lines > 0 && word_gaps == 0, "decoder words offered in every clock");

        // two groups of cases, each run from power-up in its own simulation
        if ($test$plusargs("resets"))
            reset_cases;
        else if ($test$plusargs("board"))
            board_cases;
        else
            data_cases;

        #(3 * HT_CL / 93.6 * 1000.0);
        check(sra_errors == cut_errors_a && srb_errors == cut_errors_b, "no sram timing error or bus contention");
        check(pin_unknown == 0, "sram pins known after reset");
        check(cl_wrong == 0 && hud_wrong == 0, "every shown pixel equals the model");
        check(cl_late == 0 && hud_late == 0, "no decoded line late over the whole run");
        check(start_dropped == 0, "no start dropped over the whole run");
        check(latency_wrong == 0, "fixed decoder latency over the whole run");
        check(word_gaps == 0, "decoder words in every clock over the whole run");
        check(control_unknown == 0, "no unknown control output after reset");
        check(take_errors == 0, "never two takes in flight at a frame store");
        check(empty_errors == 0 && empty_clocks > 0, "fifo empty flags never show a held word as absent");

        $display("cluster commits %0d, hud commits %0d, retries %0d, fails %0d, frames shown %0d/%0d",
                 cl_commits, hud_commits, cl_retries, cl_fails, cl_frames_checked, hud_frames_checked);
        $display("pixels checked %0d cluster, %0d hud, decoder lines timed %0d",
                 cl_pixels, hud_pixels, latency_lines);
        $display("bank a take request to first write command: %0d to %0d clocks", take_min, take_max);
        $display("codec core: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // board test: the control side of bringup_regs, reduced to its run
    // levels; a run is dropped when its bank reports done
    reg [79:0] bt_word [0:1];
    reg [7:0]  bt_seen [0:1];
    integer    bt_words = 0;
    always @(posedge clk_ctrl) begin
        if (bt_status_valid[0]) begin
            bt_word[0] <= bt_status[79:0];
            bt_seen[0] <= bt_seen[0] | (8'd1 << bt_status[2:0]);
            if (bt_status[2:0] == 3'd3) bt_run[0] <= 1'b0;
        end
        if (bt_status_valid[1]) begin
            bt_word[1] <= bt_status[159:80];
            bt_seen[1] <= bt_seen[1] | (8'd1 << bt_status[82:80]);
            if (bt_status[82:80] == 3'd3) bt_run[1] <= 1'b0;
        end
        if (|bt_status_valid) bt_words = bt_words + 1;
    end

    wire [1:0] bt_own = {dut.u_sram.g_bank[1].test_own, dut.u_sram.g_bank[0].test_own};

    // the test's ownership: nothing latched, black on both panels, no
    // fetch burst on the owned bank, every fetch answered failed, no
    // write record written, and the bank taken only after an output
    // boundary of each panel that followed the start
    integer own_latched = 0, own_shown = 0, own_staged = 0, own_fetches = 0, own_fetch_good = 0, own_records = 0;
    integer own_early = 0, own_rises = 0, hold_commits = 0, old_commits = 0;
    time    bt_start_time [0:1];
    reg [1:0] cl_boundary_after = 0, hud_boundary_after = 0, own_q = 0;
    time    hold_fall_time = 0;
    reg     hold_q = 0;

    always @(posedge clk_sram) begin
        own_q <= bt_own;
        hold_q <= dut.u_sram.bt_hold;
        if (hold_q && !dut.u_sram.bt_hold) hold_fall_time = $time;
        if (|bt_own) begin
            if (dut.u_sram.u_cl_store.latch_valid || dut.u_sram.u_hud_store.latch_valid)
                own_latched = own_latched + 1;
            if (dut.u_sram.cl_done_s) begin
                own_fetches = own_fetches + 1;
                if (dut.u_sram.cl_done_s_data[3:0] != 4'hf) own_fetch_good = own_fetch_good + 1;
            end
            if (dut.u_sram.hud_done_s) begin
                own_fetches = own_fetches + 1;
                if (dut.u_sram.hud_done_s_data[1:0] != 2'b11) own_fetch_good = own_fetch_good + 1;
            end
        end
        if (bt_own[0] && |dut.u_sram.g_bank[0].u_bank.stage_we) own_staged = own_staged + 1;
        if (bt_own[1] && |dut.u_sram.g_bank[1].u_bank.stage_we) own_staged = own_staged + 1;
        if (bt_own[0] && !own_q[0] || bt_own[1] && !own_q[1]) begin
            own_rises = own_rises + 1;
            if (bt_own[0] && !own_q[0] && !(cl_boundary_after[0] && hud_boundary_after[0])
                || bt_own[1] && !own_q[1] && !(cl_boundary_after[1] && hud_boundary_after[1])) begin
                own_early = own_early + 1;
                $display("FAIL bank taken before a boundary of each panel after the start, %0t", $time);
            end
        end
        if ((cl_commit || hud_commit) && dut.u_sram.bt_hold) hold_commits = hold_commits + 1;
        if (cl_commit && cl_start_time[cl_frame] < hold_fall_time
            || hud_commit && hud_start_time[hud_frame] < hold_fall_time) begin
            old_commits = old_commits + 1;
            $display("FAIL commit of a frame that started before the end of a test, %0t", $time);
        end
    end

    always @(posedge clk_out_cl) begin
        if (cl_ot_boundary) cl_boundary_after <= bt_run;
        if (|bt_own && cl_dl_valid) own_shown = own_shown + 1;
    end
    always @(posedge clk_out_hud) begin
        if (hud_ot_boundary) hud_boundary_after <= bt_run;
        if (|bt_own && hud_dl_valid) own_shown = own_shown + 1;
    end
    always @(posedge clk_codec)
        if (|bt_own && (|dut.cl_fifo_wen || |dut.hud_fifo_wen))
            own_records = own_records + 1;

    task bt_start;
        input bank;
        begin
            @(posedge clk_ctrl);
            bt_seen[bank] <= 8'd0;
            bt_run[bank]  <= 1'b1;
            cl_boundary_after[bank] = 1'b0;
            hud_boundary_after[bank] = 1'b0;
        end
    endtask

    task bt_stop;
        input bank;
        begin
            @(posedge clk_ctrl);
            bt_run[bank] <= 1'b0;
        end
    endtask

    integer bt_wait;
    task wait_own;
        input bank;
        begin
            bt_wait = 0;
            while (!bt_own[bank] && bt_wait < 400000) begin
                @(posedge clk_sram);
                bt_wait = bt_wait + 1;
            end
        end
    endtask

    task wait_idle;
        input bank;
        begin
            bt_wait = 0;
            while ((bt_run[bank] || dut.u_sram.bt_hold || bt_word[bank][2:0] != 3'd0) && bt_wait < 400000) begin
                @(posedge clk_sram);
                bt_wait = bt_wait + 1;
            end
            // the last status words of a short test can still be on their way
            // through the crossing (about 64 sram clocks for entering,
            // stopped and idle), while the old idle word already satisfies
            // the loop
            repeat (200) @(posedge clk_sram);
        end
    endtask

    // a control reset seen by the control side; it drops the runs
    task control_sees_sram_reset;
        begin
            @(posedge rst_sram);
            @(posedge clk_ctrl);
            bt_run <= 2'b00;
        end
    endtask

    integer rises, k0;
    task board_cases;
    begin
        bt_seen[0] = 0; bt_seen[1] = 0; bt_word[0] = 0; bt_word[1] = 0;

        // bank a started in mid-frame while both panels show a held frame,
        // with a codec reset alone while the test owns the bank
        wait (cl_ot_line == 10);
        check(dut.u_sram.u_cl_store.latch_valid && dut.u_sram.u_hud_store.latch_valid && cl_dl_valid,
              "both panels show a held frame before the test");
        c0 = cl_commits; h0 = hud_commits;
        bt_start(0);
        repeat (20) @(posedge clk_sram);
        check(!cl_lgf && !hud_lgf && dut.u_sram.u_cl_store.latch_valid, "the start drops the last good frames, the latch holds");
        wait_own(0);
        check(bt_own[0] && cl_boundary_after[0] && hud_boundary_after[0], "bank a taken after a boundary of each panel");
        check(!dut.u_sram.u_cl_store.latch_valid && !dut.u_sram.u_hud_store.latch_valid, "nothing latched once the test owns the bank");
        repeat (300) @(posedge clk_sram);
        wait (cl_ready);
        @(posedge clk_codec) rst_codec <= 1;
        repeat (5) @(posedge clk_codec);
        rst_codec <= 0;
        @(posedge clk_codec);
        cl_line  <= 0;
        cl_ready <= 1;
        @(posedge clk_codec);
        cl_ready <= 0;
        wait_idle(0);
        check(bt_seen[0][1] && bt_seen[0][2] && bt_seen[0][3], "bank a reports entering, running and done");
        check(bt_word[0][2:0] == 3'd0 && bt_word[0][18:3] == dut.u_sram.g_bank[0].test_errors
              && bt_word[0][39:19] == dut.u_sram.g_bank[0].test_fail_addr
              && bt_word[0][79:76] == dut.u_sram.g_bank[0].test_fail_element, "bank a status word carries the results");
        // the sram models keep 13 address bits, so the address line element
        // finds lines 13 to 20 aliased onto address 0, which holds 21
        check(bt_word[0][18:3] == 16'd8 && bt_word[0][79:76] == 4'd7 && bt_word[0][39:19] == 21'd0
              && bt_word[0][57:40] == 18'd0 && bt_word[0][75:58] == 18'd21,
              "bank a march fails only on the address lines the model lacks");
        check(cl_commits == c0 && hud_commits == h0, "no commit during the test");
        wait (cl_commits > c0 && hud_commits > h0);
        check(cl_lgf && hud_lgf, "commits resume after the test of bank a");

        // stop while entering: the bank is never taken
        rises = own_rises;
        bt_start(0);
        repeat (3) @(posedge clk_ctrl);
        bt_stop(0);
        wait_idle(0);
        check(own_rises == rises && bt_seen[0][1] && !bt_seen[0][2], "a stop while entering never gives the bank to the test");

        // bank b started between the last line and the verdict, a hud
        // output reset alone while it enters, stopped while it runs
        wait (cl_line == VA - 1 && cl_ready);
        #(0.5 * HT_CL / 93.6 * 1000.0);
        c0 = cl_commits; t0 = cl_frame;
        bt_start(1);
        #(0.2 * HT_CL / 93.6 * 1000.0);
        @(posedge clk_out_hud) rst_out_hud <= 1;
        repeat (20) @(posedge clk_out_hud);
        rst_out_hud <= 0;
        wait_own(1);
        check(bt_own[1], "bank b is taken after the hud output reset");
        check(cl_commits == c0, "the frame whose verdict followed the start is not committed");
        repeat (2000) @(posedge clk_sram);
        bt_stop(1);
        repeat (4) @(posedge clk_sram);
        check(!bt_own[1], "a stop ends the test at once");
        wait_idle(1);
        check(bt_seen[1][4] && !bt_seen[1][3], "bank b reports stopped");
        check(bt_word[1][57:56] == 2'b00 && bt_word[1][75:74] == 2'b00, "bank b status has 16-bit words");
        wait (cl_commits > c0 && hud_commits > h0);
        check(cl_frame > t0 + 1, "the next whole frame after the test commits");

        // sram reset alone while entering, then a start in the first control
        // cycle after the control side sees the reset end
        wait (cl_ot_line == 30);
        rises = own_rises;
        bt_start(0);
        repeat (40) @(posedge clk_sram);
        fork control_sees_sram_reset; join_none
        @(posedge clk_sram) rst_sram <= 1;
        repeat (5) @(posedge clk_sram);
        rst_sram <= 0;
        check(own_rises == rises && !dut.u_sram.bt_hold, "an sram reset while entering ends the test");
        repeat (3) @(posedge clk_ctrl);
        bt_start(0);
        wait_own(0);
        check(own_rises == rises + 1, "a start in the first control cycle after the sram reset takes the bank");
        repeat (200) @(posedge clk_sram);
        bt_stop(0);
        wait_idle(0);
        check(bt_seen[0][2] && bt_seen[0][4], "the test after the sram reset runs and stops");

        // sram reset alone while the test runs, the run level left high after it
        bt_start(1);
        wait_own(1);
        repeat (500) @(posedge clk_sram);
        rises = own_rises;
        @(posedge clk_sram) rst_sram <= 1;
        repeat (5) @(posedge clk_sram);
        rst_sram <= 0;
        repeat (60) @(posedge clk_sram);
        check(!bt_own[1] && !dut.u_sram.bt_hold && dut.u_sram.g_bank[1].test_state == 3'd0,
              "an sram reset ends a running test, and the run level left high starts nothing");
        bt_stop(1);
        repeat (200) @(posedge clk_sram);
        check(own_rises == rises && dut.u_sram.g_bank[1].test_state == 3'd0, "the late drop of the run starts nothing");

        // codec reset alone while entering, a line announced in the first cycle after
        bt_start(1);
        repeat (30) @(posedge clk_sram);
        @(posedge clk_codec) rst_codec <= 1;
        repeat (5) @(posedge clk_codec);
        rst_codec <= 0;
        @(posedge clk_codec);
        cl_line  <= 0;
        cl_ready <= 1;
        @(posedge clk_codec);
        cl_ready <= 0;
        wait_own(1);
        check(bt_own[1], "the test takes the bank after a codec reset while entering");
        repeat (200) @(posedge clk_sram);
        bt_stop(1);
        wait_idle(1);
        c0 = cl_commits; h0 = hud_commits;
        wait (cl_commits > c0 && hud_commits > h0);
        check(cl_commits > c0 && hud_commits > h0, "commits resume after the sram and codec resets in tests");

        // limp-home frame shown when the test starts, input off: the test
        // shows black, and the latch takes no limp-home buffer until the
        // level has been low
        input_on = 0;
        cl_show  = 1;
        @(posedge clk_ctrl) rst_ctrl <= 1;
        repeat (3) @(posedge clk_ctrl);
        rst_ctrl <= 0;
        @(posedge clk_sram) rst_sram <= 1;
        repeat (5) @(posedge clk_sram);
        rst_sram <= 0;
        wait (cl_ot_line == 5);
        wait (cl_ot_line == 3);
        check(cl_dl_limp && cl_dl_valid, "cl_dl_limp high while a limp-home buffer is latched");
        bt_start(0);
        wait_own(0);
        check(!cl_dl_limp && !cl_dl_valid, "the test shows black instead of the limp-home frame");
        repeat (200) @(posedge clk_sram);
        bt_stop(0);
        wait_idle(0);
        wait (cl_ot_line == 5);
        wait (cl_ot_line == 3);
        check(!cl_dl_limp && !cl_dl_valid, "no limp-home buffer latched after the test while the old level stays");
        cl_show = 0;
        repeat (10) @(posedge clk_ctrl);
        cl_show = 1;
        wait (cl_ot_line == 5);
        wait (cl_ot_line == 3);
        check(cl_dl_limp && cl_dl_valid, "a limp-home level that comes back is latched again");
        cl_show  = 0;
        input_on = 1;

        check(own_latched == 0, "nothing latched while a test owns a bank");
        check(own_shown == 0, "both panels black while a test owns a bank");
        check(own_staged == 0, "no fetch burst on a bank that a test owns");
        check(own_fetches > 0 && own_fetch_good == 0, "every fetch while a test owns a bank is answered failed");
        check(own_records == 0, "no write record while a test owns a bank");
        check(own_early == 0 && own_rises == 6, "each bank taken only after a boundary of each panel after its start");
        check(hold_commits == 0 && old_commits == 0, "no commit in a test or of a frame that started before its end");
        $display("board test: %0d status words, %0d fetches answered while a bank was owned", bt_words, own_fetches);
    end
    endtask

    task data_cases;
    begin
        // a bad verdict is not committed
        cl_bad_next = 1;
        wait_cl_frames(1);
        cl_bad_next = 0;
        c0 = cl_commits;
        wait_cl_frames(1);
        check(cl_commits == c0, "frame with a bad verdict is not committed");
        wait (cl_commits > c0);
        check(cl_commits > c0, "commits resume after the bad frame");
        check(cl_wrong == 0, "no pixel of the bad frame is shown");

        // crc: one word of line 5, slice 0 of the latched buffer, read twice bad
        wait (cl_ot_line == 2);
        corrupt_at = dut.u_sram.u_cl_store.latch_code[0] * 1088 + (5 * 2 + 0) * 17 + 5;
        saved = sram_a.mem[corrupt_at];
        sram_a.mem[corrupt_at] = saved ^ 16'h0100;
        r0 = cl_retries; f0 = cl_fails;
        cl_conceal = 1;
        p0 = cl_pixels; w0 = cl_wrong;
        wait (cl_ot_line == 8);
        check(cl_retries == r0 + 1 && cl_fails == f0 + 1, "a word bad on both reads gives retry and fail");
        sram_a.mem[corrupt_at] = saved;
        wait (cl_ot_line == 17);
        cl_conceal = 0;
        check(cl_pixels > p0 && cl_wrong == w0, "slice lines 5 to 15 are concealed as in the model");

        // crc: bad on the first read only
        wait (cl_ot_line == VA + 10);
        wait (cl_ot_line == 2);
        corrupt_at = dut.u_sram.u_cl_store.latch_code[0] * 1088 + (5 * 2 + 0) * 17 + 5;
        saved = sram_a.mem[corrupt_at];
        sram_a.mem[corrupt_at] = saved ^ 16'h0001;
        r0 = cl_retries; f0 = cl_fails;
        wait (cl_retry);
        sram_a.mem[corrupt_at] = saved;
        wait (cl_ot_line == 8);
        check(cl_retries == r0 + 1 && cl_fails == f0, "a word bad once is read again and passes");

        // a frame that starts while a write fifo still holds records is skipped
        wait (cl_line == 5);
        wait (cl_line == VA - 1);
        c0 = cl_commits;
        t0 = cl_frame;
        wait (cl_frame != t0);
        force dut.cl_fifo_wlevel[21:11] = 11'd3;
        wait (cl_line == 1);
        release dut.cl_fifo_wlevel[21:11];
        wait (cl_line == VA - 1);
        #(3 * HT_CL / 93.6 * 1000.0);
        check(cl_commits == c0 + 1, "frame started into a fifo that was not empty is skipped");

        // receiver reset alone over the verdict of one frame
        wait (cl_line == 5);
        wait (cl_line == VA - 1);
        c0 = cl_commits;
        t0 = cl_frame;
        @(posedge clk_rx_cl) rst_rx_cl <= 1;
        #(2.5 * HT_CL / 93.6 * 1000.0);
        @(posedge clk_rx_cl) rst_rx_cl <= 0;
        wait (cl_frame != t0);
        #(3 * HT_CL / 93.6 * 1000.0);
        check(cl_commits == c0, "frame whose verdict is lost to a receiver reset is not committed");
        wait (cl_commits > c0);
        check(cl_commits > c0, "commits resume after the receiver reset");

    end
    endtask

    task reset_cases;
    begin
        // codec reset alone in mid-frame
        wait (cl_line == 10);
        c0 = cl_commits;
        t0 = cl_frame;
        f0 = cl_frames_checked;
        @(posedge clk_codec) rst_codec <= 1;
        fork
            begin
                repeat (8) @(posedge clk_out_cl);
                watch_dl <= 1;
            end
        join_none
        repeat (5) @(posedge clk_codec);
        rst_codec <= 0;
        // a line announced in the first cycle after the reset ends
        @(posedge clk_codec);
        cl_line  <= 11;
        cl_ready <= 1;
        @(posedge clk_codec);
        cl_ready <= 0;
        wait (cl_frame != t0);
        #(3 * HT_CL / 93.6 * 1000.0);
        check(cl_commits == c0, "frame cut by a codec reset is not committed");
        check(cl_lgf, "a codec reset keeps the last good frame");
        wait (cl_commits > c0);
        check(cl_commits > c0, "commits resume after the codec reset");
        wait (cl_frames_checked > f0);
        check(dl_early == 0, "dl_valid low from the codec reset to the next boundary");

        // sram reset alone in mid-frame
        wait (cl_line == 12);
        c0 = cl_commits;
        wait (sram_a.we_n === 1'b0 || sram_b.we_n === 1'b0);
        @(posedge clk_sram) rst_sram <= 1;
        // the writes already issued get their data after the reset starts
        e0 = sra_errors; e1 = srb_errors;
        repeat (5) @(posedge clk_sram);
        check(sra_errors == e0 && srb_errors == e1, "an sram reset in a write burst cuts no issued write");
        rst_sram <= 0;
        @(posedge clk_sram);
        check(!cl_lgf && !hud_lgf, "an sram reset drops the last good frame");
        t0 = cl_frame;
        wait (cl_frame != t0);
        #(3 * HT_CL / 93.6 * 1000.0);
        check(cl_commits == c0, "frame cut by an sram reset is not committed");
        wait (cl_commits > c0);
        check(cl_commits > c0 && cl_lgf, "commits resume after the sram reset");
        f0 = cl_frames_checked;
        wait (cl_frames_checked > f0);
        check(cl_frames_checked > f0, "decoded frames are shown again after the sram reset");

        // a verdict marker that finds its fifo full is dropped
        wait (cl_line == 5);
        wait (cl_line == VA - 1);
        c0 = cl_commits;
        #(0.7 * HT_CL / 93.6 * 1000.0);
        force dut.cl_fifo_wlevel[10:0] = 11'd1024;
        #(2.5 * HT_CL / 93.6 * 1000.0);
        release dut.cl_fifo_wlevel[10:0];
        #(1.0 * HT_CL / 93.6 * 1000.0);
        check(cl_commits == c0, "frame whose marker found a full fifo is not committed");
        wait (cl_commits > c0);
        check(cl_commits > c0, "commits resume after the dropped marker");

        // output reset alone in mid-frame
        wait (cl_ot_line == 10);
        @(posedge clk_out_cl) rst_out_cl <= 1;
        repeat (3) @(posedge clk_out_cl);
        check(!cl_dl_valid, "dl_valid is low in the output reset");
        repeat (20) @(posedge clk_out_cl);
        rst_out_cl <= 0;
        watch_dl <= 1;
        f0 = cl_frames_checked;
        wait (cl_frames_checked > f0);
        check(dl_early == 0, "dl_valid low from the output reset to the next boundary");
        check(cl_frames_checked > f0 && cl_dl_valid, "decoded frames are shown again after the output reset");

        // verdicts of both panels offered in a codec reset alone, mid-frame
        // and away from the sources' own verdicts
        wait (cl_line == 10 && lj < VA - 2);
        @(negedge cl_ready);
        c0 = cl_commits;
        h0 = hud_commits;
        @(posedge clk_codec) rst_codec <= 1;
        watch_verdict <= 1;
        fork
            begin
                @(posedge clk_rx_cl);
                cl_verdict <= 1;
                cl_good    <= 1;
                @(posedge clk_rx_cl);
                cl_verdict <= 0;
            end
            begin
                @(posedge clk_rx_hud);
                hud_verdict <= 1;
                hud_good    <= 1;
                @(posedge clk_rx_hud);
                hud_verdict <= 0;
            end
        join
        repeat (3) @(posedge clk_codec);
        rst_codec <= 0;
        repeat (100) @(posedge clk_codec);
        watch_verdict <= 0;
        check(verdict_taken == 0, "no verdict is taken in a codec reset");
        check(verdict_seen == 0, "no verdict reaches the codec clock after a codec reset");
        check(marker_written == 0 && cl_commits == c0 && hud_commits == h0,
              "a verdict in a codec reset writes no marker and commits nothing");
        check(empty_dropped == 0, "fifo empty flags held after a codec reset");
        wait (cl_commits > c0 && hud_commits > h0);
        check(cl_commits > c0 && hud_commits > h0, "commits resume after the verdicts in a codec reset");

    end
    endtask

    // crc events of both banks, 0 to 3 sram clocks apart, counted in the
    // 25 mhz control clock through the toggle crossing of pulse_cross

    reg     merge_rst = 1, merge_a = 0, merge_b = 0;
    wire    merge_pulse, merge_seen;
    integer merge_sent = 0, merge_counted = 0, merge_index, merge_base;

    mem_pulse_merge u_merge (.clk(clk_sram), .rst(merge_rst), .a(merge_a), .b(merge_b), .pulse(merge_pulse));

    sync_pulse u_merge_cross (.src_clk(clk_sram), .src_rst(merge_rst), .src_pulse(merge_pulse),
                              .dst_clk(clk_ctrl), .dst_rst(merge_rst), .dst_pulse(merge_seen));

    always @(posedge clk_ctrl)
        if (merge_seen)
            merge_counted = merge_counted + 1;

    // spacing of the merged pulses and the latency of an event into an idle
    // merge, in sram clocks
    integer merge_clock = 0, merge_last = -1000, merge_close = 0, merge_spacing = 1000;
    integer merge_pulses = 0, merge_event = -1, merge_latency = -1;
    always @(posedge clk_sram) begin
        merge_clock = merge_clock + 1;
        if (merge_rst)
            merge_last = -1000;
        if ((merge_a || merge_b) && merge_event < 0)
            merge_event = merge_clock;
        if (merge_pulse) begin
            if (merge_latency < 0)
                merge_latency = merge_clock - merge_event;
            if (merge_clock - merge_last < 16)
                merge_close = merge_close + 1;
            if (merge_clock - merge_last < merge_spacing)
                merge_spacing = merge_clock - merge_last;
            merge_last   = merge_clock;
            merge_pulses = merge_pulses + 1;
        end
    end

    task merge_burst;
        input integer clocks;
        begin
            merge_a <= 1'b1;
            merge_b <= 1'b1;
            repeat (clocks) @(posedge clk_sram);
            merge_a <= 1'b0;
            merge_b <= 1'b0;
            merge_sent = merge_sent + 2 * clocks;
            repeat (20 * 16) @(posedge clk_sram);
        end
    endtask

    initial begin : merge_case
        #200;
        @(posedge clk_sram) merge_rst <= 0;
        repeat (10) @(posedge clk_sram);
        for (merge_index = 0; merge_index < 200; merge_index = merge_index + 1) begin
            merge_a <= 1'b1;
            merge_b <= merge_index % 4 == 0;
            @(posedge clk_sram);
            merge_a <= 1'b0;
            merge_b <= 1'b0;
            if (merge_index % 4 != 0) begin
                repeat (merge_index % 4 - 1) @(posedge clk_sram);
                merge_b <= 1'b1;
                @(posedge clk_sram);
                merge_b <= 1'b0;
            end
            merge_sent = merge_sent + 2;
            repeat (36) @(posedge clk_sram);
        end
        repeat (200) @(posedge clk_sram);
        $display("crc events of both banks: %0d sent, %0d counted in the control clock", merge_sent, merge_counted);
        check(merge_counted == merge_sent, "crc events of both banks all reach the control clock");

        // both banks in four consecutive clocks, the most a boundary gives
        merge_base = merge_counted;
        merge_burst(4);
        $display("burst of 8 events: %0d counted", merge_counted - merge_base);
        check(merge_counted - merge_base == 8, "a burst of 8 simultaneous events is counted whole");

        // twenty events: one leaves at once and fifteen are owed
        merge_base = merge_counted;
        merge_burst(10);
        $display("burst of 20 events: %0d counted", merge_counted - merge_base);
        check(merge_counted - merge_base == 16, "the owed count saturates at 15");

        // a reset drops the owed events, and an event in the first clock
        // after it is sent
        merge_base = merge_pulses;
        merge_a <= 1'b1;
        merge_b <= 1'b1;
        repeat (4) @(posedge clk_sram);
        merge_a <= 1'b0;
        merge_b <= 1'b0;
        repeat (20) @(posedge clk_sram);
        merge_rst <= 1'b1;
        repeat (3) @(posedge clk_sram);
        merge_rst <= 1'b0;
        merge_a   <= 1'b1;
        @(posedge clk_sram);
        merge_a   <= 1'b0;
        repeat (10 * 16) @(posedge clk_sram);
        $display("8 events with a reset after the second pulse, then 1 event: %0d pulses", merge_pulses - merge_base);
        check(merge_pulses - merge_base == 3, "owed events are dropped at the reset, a new one is sent");

        $display("merged pulses at least %0d sram clocks apart, latency %0d clocks", merge_spacing, merge_latency);
        check(merge_close == 0, "merged pulses at least 16 sram clocks apart");
        check(merge_latency == 3, "an event into an idle merge leaves 3 clocks later");
    end

    initial begin
        #(3000000 + ($test$plusargs("board") ? 1500000 : 0));
        $display("FAIL time-out");
        $display("codec core: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
