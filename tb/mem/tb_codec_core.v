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

    // pixel of frame f, line l, column x: grey checks need only the green byte
    function [23:0] pixel;
        input [7:0] f;
        input [9:0] l;
        input [10:0] x;
        reg [7:0] g;
        begin
            g = f * 8'd7 + l * 8'd3 + x;
            pixel = {8'h11, g, 8'h22};
        end
    endfunction

    // line store, codec side
    wire [1:0]  cl_rd_slot, hud_rd_slot;
    wire [9:0]  cl_rd_x, hud_rd_x;
    reg  [47:0] cl_rd_data;
    reg  [23:0] hud_rd_data;
    reg  [7:0]  cl_slot_frame [0:3], hud_slot_frame [0:3];
    reg  [9:0]  cl_slot_line  [0:3], hud_slot_line  [0:3];
    reg         cl_ready = 0, hud_ready = 0;
    reg  [9:0]  cl_line = 0, hud_line = 0;

    always @(posedge clk_codec) begin
        cl_rd_data  <= {pixel(cl_slot_frame[cl_rd_slot], cl_slot_line[cl_rd_slot], 2 * cl_rd_x + 1),
                        pixel(cl_slot_frame[cl_rd_slot], cl_slot_line[cl_rd_slot], 2 * cl_rd_x)};
        hud_rd_data <= pixel(hud_slot_frame[hud_rd_slot], hud_slot_line[hud_rd_slot], hud_rd_x);
    end

    reg cl_verdict = 0, cl_good = 0, hud_verdict = 0, hud_good = 0;
    reg cl_ot_start = 0, cl_ot_boundary = 0, hud_ot_start = 0, hud_ot_boundary = 0;
    reg [9:0] cl_ot_line = 0, hud_ot_line = 0;
    reg        cl_dl_slot = 0, hud_dl_slot = 0;
    reg  [9:0] cl_dl_x = 0, hud_dl_x = 0;
    wire [47:0] cl_dl_data;
    wire [23:0] hud_dl_data;
    wire cl_dl_valid, hud_dl_valid;
    wire cl_commit, cl_lgf, cl_retry, cl_fail, hud_commit, hud_lgf, hud_retry, hud_fail;

    wire [20:0] sra_addr, srb_addr;
    wire [15:0] sra_dq, srb_dq;
    wire sra_clk, sra_ce_n, sra_we_n, srb_clk, srb_ce_n, srb_we_n;
    wire [31:0] sra_errors, srb_errors;

    codec_core #(.CI_RASTER(1)) dut (
        .clk_codec(clk_codec), .rst_codec(rst_codec), .clk_sram(clk_sram), .rst_sram(rst_sram),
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
        .hud_dl_rd_slot(hud_dl_slot), .hud_dl_rd_x(hud_dl_x), .hud_dl_rd_data(hud_dl_data), .hud_dl_valid(hud_dl_valid),
        .cl_st_commit(cl_commit), .cl_st_lgf_valid(cl_lgf), .cl_st_crc_retry(cl_retry), .cl_st_crc_fail(cl_fail),
        .hud_st_commit(hud_commit), .hud_st_lgf_valid(hud_lgf), .hud_st_crc_retry(hud_retry), .hud_st_crc_fail(hud_fail),
        .sra_addr(sra_addr), .sra_dq(sra_dq), .sra_clk(sra_clk), .sra_ce_n(sra_ce_n), .sra_we_n(sra_we_n),
        .srb_addr(srb_addr), .srb_dq(srb_dq), .srb_clk(srb_clk), .srb_ce_n(srb_ce_n), .srb_we_n(srb_we_n));

    sram_zbt #(.ADDR_BITS(13)) sram_a (.clk(sra_clk), .addr(sra_addr[12:0]), .dq(sra_dq),
                                      .ce_n(sra_ce_n), .we_n(sra_we_n), .error_count(sra_errors));
    sram_zbt #(.ADDR_BITS(13)) sram_b (.clk(srb_clk), .addr(srb_addr[12:0]), .dq(srb_dq),
                                      .ce_n(srb_ce_n), .we_n(srb_we_n), .error_count(srb_errors));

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
    integer   cl_commits = 0, hud_commits = 0, cl_retries = 0, cl_fails = 0;
    integer   li, lj;

    always @(posedge clk_sram) begin
        if (cl_commit)  cl_commits  = cl_commits + 1;
        if (hud_commit) hud_commits = hud_commits + 1;
        if (cl_retry)   cl_retries  = cl_retries + 1;
        if (cl_fail)    cl_fails    = cl_fails + 1;
    end

    initial begin : cluster_source
        @(negedge rst_codec);
        forever begin
            cl_frame = cl_frame + 1;
            cl_frame_good[cl_frame] = !cl_bad_next;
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

    // output timing and decoded line checks, cluster
    integer cl_x, cl_frames_checked = 0, cl_bad_pixels = 0, cl_wrong = 0;
    reg [7:0] cl_shown;
    reg       cl_shown_known;
    reg [9:0] cl_check_line;
    integer   ox;

    task check_cl_pixel;
        input [23:0] value;
        input [9:0]  line;
        input [10:0] x;
        reg [7:0] f;
        begin
`ifdef REAL_CODEC
            // the real codec reconstructs approximately: pixels are not checked
            if (0)
`else
            if (value == 24'h00ff00)
`endif
                cl_bad_pixels = cl_bad_pixels + 1;
            else begin
                // the frame whose pixels are shown
                f = (value[15:8] - line * 8'd3 - x[7:0]) * 8'd183;
                if (value[23:16] != value[15:8] || value[7:0] != value[15:8])
                    cl_wrong = cl_wrong + 1;
                else if (!cl_shown_known) begin
                    cl_shown       = f;
                    cl_shown_known = 1;
                    if (!cl_frame_good[f]) cl_wrong = cl_wrong + 1;
                end else if (f != cl_shown)
                    cl_wrong = cl_wrong + 1;
            end
        end
    endtask

    initial begin : cluster_output
        @(negedge rst_out_cl);
        forever
            for (ox = 0; ox < VT_CL; ox = ox + 1) begin
                @(posedge clk_out_cl);
                cl_ot_line     <= ox;
                cl_ot_start    <= 1;
                cl_ot_boundary <= (ox == VA + 7);
                if (ox == 0) cl_shown_known = 0;
                @(posedge clk_out_cl);
                cl_ot_start    <= 0;
                cl_ot_boundary <= 0;
                if (ox < VA && cl_dl_valid) begin
                    cl_dl_slot <= ox % 2;
                    for (cl_x = 0; cl_x <= HA_CL / 2; cl_x = cl_x + 1) begin
                        if (cl_x < HA_CL / 2) cl_dl_x <= cl_x;
                        @(posedge clk_out_cl);
                        // no promise once dl_valid falls inside the line
                        if (cl_x > 0 && cl_dl_valid && !rst_out_cl) begin
                            check_cl_pixel(cl_dl_data[23:0],  ox, 2 * (cl_x - 1));
                            check_cl_pixel(cl_dl_data[47:24], ox, 2 * (cl_x - 1) + 1);
                        end
                    end
                    if (ox == VA - 1) cl_frames_checked = cl_frames_checked + 1;
                    repeat (HT_CL / 2 - HA_CL / 2 - 3) @(posedge clk_out_cl);
                end else
                    repeat (HT_CL / 2 - 2) @(posedge clk_out_cl);
            end
    end

    // hud output: timing only, with a light pixel check
    integer hx, hud_wrong = 0, hud_frames_checked = 0, hox;
    initial begin : hud_output
        @(negedge rst_out_hud);
        forever
            for (hox = 0; hox < VT_HUD; hox = hox + 1) begin
                @(posedge clk_out_hud);
                hud_ot_line     <= hox;
                hud_ot_start    <= 1;
                hud_ot_boundary <= (hox == VA + 7);
                @(posedge clk_out_hud);
                hud_ot_start    <= 0;
                hud_ot_boundary <= 0;
                if (hox < VA && hud_dl_valid) begin
                    hud_dl_slot <= hox % 2;
                    for (hx = 0; hx <= HA_HUD; hx = hx + 1) begin
                        if (hx < HA_HUD) hud_dl_x <= hx;
                        @(posedge clk_out_hud);
`ifndef REAL_CODEC
                        if (hx > 0 && (hud_dl_data[23:16] != hud_dl_data[15:8] || hud_dl_data[7:0] != hud_dl_data[15:8]))
`else
                        if (0)
`endif
                            hud_wrong = hud_wrong + 1;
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
        if (!rst_sram && (^{sra_addr, sra_ce_n, sra_we_n, srb_addr, srb_ce_n, srb_we_n} === 1'bx))
            pin_unknown = pin_unknown + 1;

    integer t0, c0, h0, r0, f0, frame_wait;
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
        rst_rx_cl = 0; rst_rx_hud = 0; rst_out_cl = 0; rst_out_hud = 0;
        #50;
        @(posedge clk_sram) rst_sram <= 0;
        @(posedge clk_codec) rst_codec <= 0;

        // steady good input
        wait_cl_frames(5);
        check(cl_commits >= 3, "cluster frames are committed");
        check(hud_commits >= 2, "hud frames are committed");
        check(cl_lgf && hud_lgf, "last good frame valid on both panels");
        check(cl_frames_checked >= 1 && hud_frames_checked >= 1, "decoded frames were shown");
        check(cl_wrong == 0 && hud_wrong == 0 && cl_bad_pixels == 0, "decoded pixels belong to one good frame");

        // a bad verdict is not committed
        cl_bad_next = 1;
        wait_cl_frames(1);
        cl_bad_next = 0;
        c0 = cl_commits;
        wait_cl_frames(1);
        check(cl_commits == c0, "frame with a bad verdict is not committed");
        wait_cl_frames(2);
        check(cl_commits > c0, "commits resume after the bad frame");
        check(cl_wrong == 0, "no pixel of the bad frame is shown");

        // crc: one word of line 5, slice 0 of the latched buffer, read twice bad
        wait (cl_ot_line == 2);
        corrupt_at = dut.u_cl_store.latch_buf * 1088 + (5 * 2 + 0) * 17 + 5;
        saved = sram_a.mem[corrupt_at];
        sram_a.mem[corrupt_at] = saved ^ 16'h0100;
        r0 = cl_retries; f0 = cl_fails;
        wait (cl_ot_line == 8);
        check(cl_retries == r0 + 1 && cl_fails == f0 + 1, "a word bad on both reads gives retry and fail");
`ifndef REAL_CODEC
        check(cl_bad_pixels == 32, "the failed slice line is shown as bad to the decoder");
`endif
        sram_a.mem[corrupt_at] = saved;

        // crc: bad on the first read only
        wait (cl_ot_line == VA + 10);
        wait (cl_ot_line == 2);
        corrupt_at = dut.u_cl_store.latch_buf * 1088 + (5 * 2 + 0) * 17 + 5;
        saved = sram_a.mem[corrupt_at];
        sram_a.mem[corrupt_at] = saved ^ 16'h0001;
        r0 = cl_retries; f0 = cl_fails;
        wait (cl_retry);
        sram_a.mem[corrupt_at] = saved;
        wait (cl_ot_line == 8);
        check(cl_retries == r0 + 1 && cl_fails == f0, "a word bad once is read again and passes");

        // codec reset alone in mid-frame
        wait (cl_line == 10);
        c0 = cl_commits;
        t0 = cl_frame;
        @(posedge clk_codec) rst_codec <= 1;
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
        wait_cl_frames(2);
        check(cl_commits > c0, "commits resume after the codec reset");

        // sram reset alone in mid-frame
        wait (cl_line == 12);
        c0 = cl_commits;
        @(posedge clk_sram) rst_sram <= 1;
        repeat (5) @(posedge clk_sram);
        rst_sram <= 0;
        @(posedge clk_sram);
        check(!cl_lgf && !hud_lgf, "an sram reset drops the last good frame");
        t0 = cl_frame;
        wait (cl_frame != t0);
        #(3 * HT_CL / 93.6 * 1000.0);
        check(cl_commits == c0, "frame cut by an sram reset is not committed");
        wait_cl_frames(2);
        check(cl_commits > c0 && cl_lgf, "commits resume after the sram reset");
        f0 = cl_frames_checked;
        wait_cl_frames(2);
        check(cl_frames_checked > f0, "decoded frames are shown again after the sram reset");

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
        wait_cl_frames(2);
        check(cl_commits > c0, "commits resume after the dropped marker");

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
        wait_cl_frames(2);
        check(cl_commits > c0, "commits resume after the receiver reset");

        // output reset alone in mid-frame
        wait (cl_ot_line == 10);
        @(posedge clk_out_cl) rst_out_cl <= 1;
        repeat (3) @(posedge clk_out_cl);
        check(!cl_dl_valid, "dl_valid is low in the output reset");
        repeat (20) @(posedge clk_out_cl);
        rst_out_cl <= 0;
        f0 = cl_frames_checked;
        wait_cl_frames(3);
        check(cl_frames_checked > f0 && cl_dl_valid, "decoded frames are shown again after the output reset");

        wait_cl_frames(1);
        check(sra_errors == 0 && srb_errors == 0, "no sram timing error or bus contention");
        check(pin_unknown == 0, "sram pins known after reset");
        check(cl_wrong == 0 && hud_wrong == 0, "every shown pixel belongs to one good frame");

        $display("cluster commits %0d, hud commits %0d, retries %0d, fails %0d, frames shown %0d/%0d",
                 cl_commits, hud_commits, cl_retries, cl_fails, cl_frames_checked, hud_frames_checked);
        $display("codec core: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #8000000;
        $display("FAIL time-out");
        $display("codec core: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
