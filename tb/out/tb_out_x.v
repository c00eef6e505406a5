`timescale 1ns / 1ps

// four-state run: no unknown control output once each reset has ended
module tb_out_x;

    localparam HA     = 128;
    localparam HT     = 192;
    localparam VA     = 32;
    localparam VT     = 60;
    localparam HA_CLK = HA / 2;
    localparam HT_CLK = HT / 2;

    reg clk_rx    = 1'b0;
    reg clk_out   = 1'b0;
    reg clk_codec = 1'b0;

    always #10.684 clk_rx    = ~clk_rx;
    always #10.711 clk_out   = ~clk_out;
    always #5.355  clk_codec = ~clk_codec;

    reg rst_rx    = 1'b1;
    reg rst_out   = 1'b1;
    reg rst_codec = 1'b1;
    reg clk_ctrl  = 1'b0;
    reg rst_ctrl  = 1'b1;

    always #20.0 clk_ctrl = ~clk_ctrl;

    reg [2:0] pattern_select = 3'd0;

    // source

    reg        pix_valid   = 1'b0;
    reg [9:0]  pix_line    = 10'd0;
    reg [10:0] pix_x       = 11'd0;
    reg [47:0] pix_data    = 48'd0;
    reg        pix_last    = 1'b0;
    reg        frame_start = 1'b0;
    reg        in_aligned  = 1'b0;
    integer    src_h       = 0;
    integer    src_v       = VT - 3;

    always @(posedge clk_rx)
        if (!rst_rx) begin
            pix_valid   <= src_v < VA && src_h < HA_CLK;
            pix_line    <= src_v < VA ? src_v : 0;
            pix_x       <= src_h < HA_CLK ? src_h * 2 : 0;
            pix_data    <= {src_v[7:0], src_h[15:0], src_v[7:0], src_h[15:0]};
            pix_last    <= src_v < VA && src_h == HA_CLK - 1;
            frame_start <= src_v == 0 && src_h == 0;
            if (src_h == HT_CLK - 1) begin
                src_h <= 0;
                src_v <= src_v == VT - 1 ? 0 : src_v + 1;
            end else
                src_h <= src_h + 1;
        end

    // decoded lines and supervisor

    wire        dl_rd_slot;
    wire [10:0] dl_rd_x;
    reg  [47:0] dl_rd_data = 48'd0;
    reg         sv_hold    = 1'b1;

    always @(posedge clk_out)
        dl_rd_data <= {13'd0, dl_rd_x, dl_rd_slot, 23'h5a5a5a};

    // devices under test

    wire        cs_line_ready;
    wire [9:0]  cs_line;
    wire        cs_frame_tag;
    wire [47:0] cs_rd_data;
    wire [9:0]  ls_rd_line;
    wire [10:0] ls_rd_x;
    wire [47:0] ls_rd_data;
    wire        ls_line_ok;
    wire        in_frame_start_out;
    wire        ot_line_start;
    wire [9:0]  ot_line;
    wire        ot_boundary;
    wire        ot_locked;
    wire        vid_de;
    wire        vid_hs;
    wire        vid_vs;
    wire [10:0] vid_x;
    wire [9:0]  vid_y;
    wire [47:0] vid_data;
    wire [2:0]  frame_source;
    wire        frame_live_complete;

    line_store #(
        .DUAL     (1),
        .H_ACTIVE (HA),
        .H_TOTAL  (HT),
        .V_ACTIVE (VA),
        .V_TOTAL  (VT)
    ) u_store (
        .clk_rx             (clk_rx),
        .rst_rx             (rst_rx),
        .pix_valid          (pix_valid),
        .pix_line           (pix_line),
        .pix_x              (pix_x),
        .pix_data           (pix_data),
        .pix_last           (pix_last),
        .frame_start        (frame_start),
        .clk_codec          (clk_codec),
        .rst_codec          (rst_codec),
        .cs_line_ready      (cs_line_ready),
        .cs_line            (cs_line),
        .cs_frame_tag       (cs_frame_tag),
        .cs_rd_slot         (2'd1),
        .cs_rd_x            (11'd5),
        .cs_rd_data         (cs_rd_data),
        .clk_out            (clk_out),
        .rst_out            (rst_out),
        .ls_rd_line         (ls_rd_line),
        .ls_rd_x            (ls_rd_x),
        .ls_rd_data         (ls_rd_data),
        .ls_line_ok         (ls_line_ok),
        .in_frame_start_out (in_frame_start_out)
    );

    out_panel #(
        .DUAL     (1),
        .H_ACTIVE (HA),
        .H_TOTAL  (HT),
        .V_ACTIVE (VA),
        .V_TOTAL  (VT)
    ) u_panel (
        .clk_out            (clk_out),
        .rst_out            (rst_out),
        .clk_ctrl           (clk_ctrl),
        .rst_ctrl           (rst_ctrl),
        .pattern_select     (pattern_select),
        .pattern_colour     (24'h5A00C3),
        .ls_rd_line         (ls_rd_line),
        .ls_rd_x            (ls_rd_x),
        .ls_rd_data         (ls_rd_data),
        .ls_line_ok         (ls_line_ok),
        .in_frame_start_out (in_frame_start_out),
        .dl_rd_slot         (dl_rd_slot),
        .dl_rd_x            (dl_rd_x),
        .dl_rd_data         (dl_rd_data),
        .dl_valid           (1'b1),
        .dl_limp            (1'b0),
        .ot_line_start      (ot_line_start),
        .ot_line            (ot_line),
        .ot_boundary        (ot_boundary),
        .ot_locked          (ot_locked),
        .sv_hold            (sv_hold),
        .in_aligned         (in_aligned),
        .vid_de             (vid_de),
        .vid_hs             (vid_hs),
        .vid_vs             (vid_vs),
        .vid_x              (vid_x),
        .vid_y              (vid_y),
        .vid_data           (vid_data),
        .frame_source        (frame_source),
        .frame_live_complete (frame_live_complete)
    );

    wire        sig_valid;
    wire [52:0] sig_data;
    integer     sets = 0;

    out_signature #(.PPC(2)) u_signature (
        .clk_out             (clk_out),
        .rst_out             (rst_out),
        .de                  (vid_de),
        .vs                  (vid_vs),
        .data                (vid_data),
        .drawn               (1'b0),
        .frame_source        (frame_source),
        .frame_live_complete (frame_live_complete),
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .sig_valid           (sig_valid),
        .sig_data            (sig_data)
    );

    // checks

    integer passes   = 0;
    integer failures = 0;
    integer live     = 0;

    always @(posedge clk_out)
        if (!rst_out) begin
            if (^{ls_line_ok, in_frame_start_out, ot_line_start, ot_line, ot_boundary, ot_locked,
                  vid_de, vid_hs, vid_vs, vid_x, vid_y} === 1'bx) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("FAIL %0t unknown output timing control", $time);
            end else
                passes = passes + 1;
            if (vid_de && ^vid_data === 1'bx) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("FAIL %0t unknown pixel", $time);
            end
            if (vid_de && vid_data[22:0] != 23'h5a5a5a)
                live = live + 1;
            if (^{frame_source, frame_live_complete} === 1'bx) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("FAIL %0t unknown frame source", $time);
            end
        end

    always @(posedge clk_ctrl)
        if (!rst_ctrl) begin
            if (sig_valid === 1'bx || (sig_valid && ^sig_data === 1'bx)) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("FAIL %0t unknown signature", $time);
            end else
                passes = passes + 1;
            if (sig_valid === 1'b1)
                sets = sets + 1;
        end

    always @(posedge clk_codec)
        if (!rst_codec) begin
            if (^{cs_line_ready} === 1'bx) begin
                failures = failures + 1;
                $display("FAIL %0t unknown announcement", $time);
            end else
                passes = passes + 1;
            if (cs_line_ready && ^{cs_line, cs_frame_tag} === 1'bx) begin
                failures = failures + 1;
                $display("FAIL %0t unknown announced line", $time);
            end
        end

    initial begin
        #100;
        @(posedge clk_rx)    #2 rst_rx    = 1'b0;
        @(posedge clk_out)   #2 rst_out   = 1'b0;
        @(posedge clk_codec) #2 rst_codec = 1'b0;
        @(posedge clk_ctrl)  #2 rst_ctrl  = 1'b0;
        #500 in_aligned = 1'b1;
        #(8 * VT * HT_CLK * 21.4) sv_hold = 1'b0;
        #(6 * VT * HT_CLK * 21.4);
        if (live == 0) begin
            failures = failures + 1;
            $display("FAIL no live beat seen");
        end
        pattern_select = 3'd4;
        #(3 * VT * HT_CLK * 21.4);
        pattern_select = 3'd1;
        #(3 * VT * HT_CLK * 21.4);
        if (sets < 12) begin
            failures = failures + 1;
            $display("FAIL %0d signature sets", sets);
        end
        $display("RESULT x %0d passed, %0d failed", passes, failures);
        $finish;
    end

endmodule
