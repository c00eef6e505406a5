`timescale 1ns / 1fs

module tb_out;

    parameter CLUSTER = 1;
    parameter FULL    = 0;

    localparam DUAL    = CLUSTER ? 1 : 0;
    localparam PPC     = CLUSTER ? 2 : 1;
    localparam WIDTH   = 24 * PPC;
    localparam HA      = FULL ? (CLUSTER ? 1920 : 1280) : (CLUSTER ? 128 : 64);
    localparam HT      = FULL ? (CLUSTER ? 2080 : 1400) : (CLUSTER ? 192 : 128);
    localparam VA      = FULL ? (CLUSTER ? 720 : 480) : 32;
    localparam VT      = FULL ? (CLUSTER ? 750 : 500) : (CLUSTER ? 60 : 56);
    localparam HA_CLK  = HA / PPC;
    localparam HT_CLK  = HT / PPC;
    localparam VT_MIN  = VA + 10;
    localparam VT_MAX  = VT + VT / 5;
    localparam HS_X    = HA + (CLUSTER ? 16 : 24);

    // nominal clocks in MHz
    localparam real F_RX    = CLUSTER ? 46.8 : 42.0;
    localparam real F_OUT   = CLUSTER ? (25.0 * 183.0 / 7.0 / 4.0 / 3.5) : (25.0 * 41.0 / 7.0 / 3.5);
    localparam real F_CODEC = 25.0 * 183.0 / 7.0 / 7.0;

    `include "pattern_model.svh"

    // scenario and results

    string scenario;
    string planted = "";
    int    passes;
    int    failures;
    int    fail_prints;

    task automatic check(input bit condition, input string what);
        if (condition)
            passes++;
        else begin
            failures++;
            if (fail_prints < 40) begin
                $display("FAIL %0t %s", $time, what);
                fail_prints++;
            end
        end
    endtask

    // clocks

    real rx_ppm    = 0.0;
    real osc_ppm   = 0.0;
    bit  rx_on     = 1'b1;
    bit  clk_rx    = 1'b0;
    bit  clk_out   = 1'b0;
    bit  clk_codec = 1'b0;

    real rx_period;
    real out_period;
    real codec_period;

    always @(*) rx_period    = 1000.0 / (F_RX * (1.0 + rx_ppm * 1.0e-6));
    always @(*) out_period   = 1000.0 / (F_OUT * (1.0 + osc_ppm * 1.0e-6));
    always @(*) codec_period = 1000.0 / (F_CODEC * (1.0 + osc_ppm * 1.0e-6));

    initial forever begin
        #(rx_period / 2.0);
        if (rx_on)
            clk_rx = ~clk_rx;
    end

    initial forever begin
        #(out_period / 2.0);
        clk_out = ~clk_out;
    end

    initial forever begin
        #(codec_period / 2.0);
        clk_codec = ~clk_codec;
    end

    bit clk_ctrl = 1'b0;

    always #20.0 clk_ctrl = ~clk_ctrl;

    // resets, asserted asynchronously and released on the domain clock

    bit rst_rx    = 1'b1;
    bit rst_out   = 1'b1;
    bit rst_codec = 1'b1;
    bit rst_ctrl  = 1'b1;

    task automatic release_rx();
        @(posedge clk_rx);
        #(rx_period / 4.0) rst_rx = 1'b0;
    endtask

    task automatic release_out();
        @(posedge clk_out);
        #(out_period / 4.0) rst_out = 1'b0;
    endtask

    task automatic release_codec();
        @(posedge clk_codec);
        #(codec_period / 4.0) rst_codec = 1'b0;
    endtask

    // patterns

    function automatic [23:0] live_pixel(input int frame, input int line, input int column);
        live_pixel = {1'b0, 7'((frame % 127) + 1), 5'(line), 11'(column)} ^ {13'd0, 5'(line >> 5), 6'd0};
    endfunction

    function automatic [23:0] decoded_pixel(input int line, input int column);
        decoded_pixel = {1'b1, 7'h2a, 5'(line), 11'(column)} ^ {13'd0, 5'(line >> 5), 6'd0};
    endfunction

    function automatic int frame_of_id(input int id, input int newest);
        int f;
        frame_of_id = -1;
        for (f = newest; f >= 0 && f > newest - 4; f--)
            if ((f % 127) + 1 == id)
                frame_of_id = f;
    endfunction

    // source, in the receiver clock

    bit               pix_valid = 1'b0;
    bit [9:0]         pix_line  = 10'd0;
    bit [10:0]        pix_x     = 11'd0;
    bit [WIDTH-1:0]   pix_data  = '0;
    bit               pix_last  = 1'b0;
    bit               frame_start = 1'b0;
    int               pix_frame = 0;
    bit               in_aligned = 1'b0;

    bit  src_run   = 1'b0;
    int  src_h     = 0;
    int  src_v     = 0;
    int  src_frame = 0;

    always @(posedge clk_rx) begin
        if (src_run) begin
            if (src_v == 0 && src_h == 0)
                src_frame <= src_frame + 1;
            pix_valid   <= src_v < VA && src_h < HA_CLK;
            pix_line    <= 10'(src_v < VA ? src_v : 0);
            pix_x       <= 11'(src_h < HA_CLK ? src_h * PPC : 0);
            pix_last    <= src_v < VA && src_h == HA_CLK - 1;
            frame_start <= src_v == 0 && src_h == 0;
            pix_frame   <= (src_v == 0 && src_h == 0) ? src_frame + 1 : src_frame;
            for (int k = 0; k < PPC; k++)
                pix_data[24*k +: 24] <= live_pixel((src_v == 0 && src_h == 0) ? src_frame + 1 : src_frame,
                                                   src_v, src_h * PPC + k);
            if (src_h == HT_CLK - 1) begin
                src_h <= 0;
                src_v <= src_v == VT - 1 ? 0 : src_v + 1;
            end else
                src_h <= src_h + 1;
        end else begin
            pix_valid   <= 1'b0;
            pix_last    <= 1'b0;
            frame_start <= 1'b0;
        end
    end

    // CRC of each whole input frame, over the pixels in the order that the
    // signature takes them: a live frame with no telltale must sign the same

    bit [31:0] in_crc_run   = 32'hFFFFFFFF;
    int        in_crc_beats = 0;
    bit [31:0] in_crc_of[int];

    always @(posedge clk_rx)
        if (pix_valid) begin
            bit [31:0] c;
            c = (pix_line == 0 && pix_x == 0) ? 32'hFFFFFFFF : in_crc_run;
            for (int k = 0; k < PPC; k++)
                c = crc32_pixel_model(c, pix_data[24*k +: 24]);
            in_crc_run   = c;
            in_crc_beats = (pix_line == 0 && pix_x == 0) ? 1 : in_crc_beats + 1;
            if (pix_last && pix_line == VA - 1 && in_crc_beats == VA * HA_CLK) begin
                in_crc_of[pix_frame] = ~c;
                if (in_crc_of.exists(pix_frame - 16))
                    in_crc_of.delete(pix_frame - 16);
            end
        end

    // what the line store accepted

    real line_time_in[0:7][0:VA-1];
    real frame_time_in[0:7];
    int  newest_frame     = -1;
    real newest_start     = 0.0;
    int  beats_seen[0:VA-1];
    int  beats_frame[0:VA-1];
    int  complete_frame[0:VA-1];
    real complete_time[0:VA-1];
    int  accepted_starts = 0;
    int  ls_parity       = 0;
    int  last_done_line  = -1;
    int  last_done_frame = -1;

    initial
        for (int l = 0; l < VA; l++) begin
            complete_frame[l] = -1;
            beats_seen[l]     = 0;
        end

    always @(posedge clk_rx) begin
        if (rst_rx)
            ls_parity = 0;
        else if (pix_valid) begin
            if (frame_start) begin
                accepted_starts++;
                ls_parity = 1 - ls_parity;
                newest_frame = pix_frame;
                newest_start = $realtime;
                frame_time_in[pix_frame % 8] = $realtime;
            end
            if (pix_x == 0) begin
                line_time_in[pix_frame % 8][pix_line] = $realtime;
                beats_seen[pix_line]  = 1;
                beats_frame[pix_line] = pix_frame;
            end else if (beats_frame[pix_line] == pix_frame)
                beats_seen[pix_line]++;
            if (pix_last && beats_seen[pix_line] == HA_CLK && beats_frame[pix_line] == pix_frame) begin
                complete_frame[pix_line] = pix_frame;
                complete_time[pix_line]  = $realtime;
                last_done_line  = pix_line;
                last_done_frame = pix_frame;
            end
        end
    end

    // devices under test

    wire             cs_line_ready;
    wire [9:0]       cs_line;
    wire             cs_frame_tag;
    bit  [1:0]       cs_rd_slot = 2'd0;
    bit  [10:0]      cs_rd_x    = 11'd0;
    wire [WIDTH-1:0] cs_rd_data;

    wire [9:0]       ls_rd_line;
    wire [10:0]      ls_rd_x;
    wire [WIDTH-1:0] ls_rd_data;
    wire             ls_line_ok;
    wire             in_frame_start_out;

    wire             dl_rd_slot;
    wire [10:0]      dl_rd_x;
    bit  [WIDTH-1:0] dl_rd_data = '0;
    bit              dl_valid   = 1'b1;
    bit              dl_limp    = 1'b0;
    bit  [2:0]       pattern_select = 3'd0;
    bit  [23:0]      pattern_colour = 24'd0;
    wire [2:0]       frame_source;
    wire             frame_live_complete;

    wire             ot_line_start;
    wire [9:0]       ot_line;
    wire             ot_boundary;
    wire             ot_locked;
    bit              sv_hold = 1'b1;

    wire             vid_de;
    wire             vid_hs;
    wire             vid_vs;
    wire [10:0]      vid_x;
    wire [9:0]       vid_y;
    wire [WIDTH-1:0] vid_data;

    line_store #(
        .DUAL     (DUAL),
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
        .cs_rd_slot         (cs_rd_slot),
        .cs_rd_x            (cs_rd_x),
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
        .DUAL     (DUAL),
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
        .pattern_colour     (pattern_colour),
        .ls_rd_line         (ls_rd_line),
        .ls_rd_x            (ls_rd_x),
        .ls_rd_data         (ls_rd_data),
        .ls_line_ok         (ls_line_ok),
        .in_frame_start_out (in_frame_start_out),
        .dl_rd_slot         (dl_rd_slot),
        .dl_rd_x            (dl_rd_x),
        .dl_rd_data         (dl_rd_data),
        .dl_valid           (dl_valid),
        .dl_limp            (dl_limp),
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
        .vid_data            (vid_data),
        .frame_source        (frame_source),
        .frame_live_complete (frame_live_complete)
    );

    wire        sig_valid;
    wire [52:0] sig_data;
    bit         draw_frame = 1'b0;
    wire        drawn = vid_de && draw_frame && vid_y == 3 && vid_x == 11'(2 * PPC);

    out_signature #(
        .PPC (PPC)
    ) u_signature (
        .clk_out             (clk_out),
        .rst_out             (rst_out),
        .de                  (vid_de),
        .vs                  (vid_vs),
        .data                (vid_data),
        .drawn               (drawn),
        .frame_source        (frame_source),
        .frame_live_complete (frame_live_complete),
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .sig_valid           (sig_valid),
        .sig_data            (sig_data)
    );

    // decoded line buffer, two slots, one clock read latency

    int decoded_line[0:1];

    always @(posedge clk_out) begin
        for (int k = 0; k < PPC; k++)
            dl_rd_data[24*k +: 24] <= decoded_pixel(decoded_line[dl_rd_slot], dl_rd_x * PPC + k);
        if (ot_boundary)
            decoded_line[0] <= 0;
        else if (ot_line_start && ot_line < VA - 1)
            decoded_line[(ot_line + 1) % 2] <= ot_line + 1;
    end

    // supervisor: hold after a fault, live after five input frames and lock

    bit  fault      = 1'b1;
    int  good       = 0;
    int  seen_start = 0;
    bit  hold_dl_toggle = 1'b0;
    bit  force_hold     = 1'b0;

    always @(posedge clk_out)
        if (ot_boundary) begin
            if (fault) begin
                good = 0;
                fault = 1'b0;
            end else
                good += accepted_starts - seen_start;
            seen_start = accepted_starts;
            sv_hold <= !(good >= 5 && ot_locked) || force_hold;
            if (hold_dl_toggle) begin
                dl_valid <= ~dl_valid;
                if (dl_valid)
                    dl_limp <= ~dl_limp;
            end
        end

    // disturbances mark the next frames as not steady
    real quiet_since = 0.0;

    task automatic disturb();
        quiet_since = $realtime;
        fault = 1'b1;
    endtask

    // output checks

    real in_line_time;
    always @(*) in_line_time = HT_CLK * rx_period;

    int  line_clocks   = -1;
    int  de_clocks     = 0;
    int  hs_clocks     = 0;
    int  hs_first      = -1;
    int  frames_done   = 0;
    int  prev_y        = 0;
    int  skip_starts   = 0;
    int  live_frame_decoded = 0;
    bit  line_cut      = 1'b0;
    int  tail_class    = 0;
    int  cut_lines     = 0;
    int  line_class    = 0;
    int  line_frame    = -1;
    bit  line_bad      = 1'b0;
    bit  frame_hold    = 1'b1;
    bit  frame_dl      = 1'b1;
    bit  frame_steady  = 1'b0;
    int  live_lines    = 0;
    int  decoded_lines = 0;
    int  black_lines   = 0;
    int  locked_frames = 0;
    real max_latency   = 0.0;
    real min_lag       = 9.0;
    real max_lag       = 0.0;
    int  vt_min_seen   = 9999;
    int  vt_max_seen   = 0;
    int  frame_lines   = -1;
    real frame_time_out = 0.0;

    // lock after return
    bit  watch_lock    = 1'b0;
    real return_time   = 0.0;
    int  frames_after  = 0;
    int  lock_frames_worst = 0;

    always @(posedge clk_out) begin
        if (rst_out) begin
            line_clocks = -1;
            frame_lines = -1;
            prev_y      = 0;
            skip_starts = 2;
            check(!vid_de && !ot_line_start && !ot_boundary && !ot_locked && !ls_line_ok &&
                  !in_frame_start_out, "output ports quiet in reset");
        end else begin
            // line timing
            // vid_x wraps in the horizontal blanking of the full cluster
            // raster, so a line starts where vid_y changes
            if (vid_y != prev_y && skip_starts > 0)
                skip_starts--;
            else if (vid_y != prev_y) begin
                check(vid_x == 0 && vid_de == (vid_y < VA), "line start position");
                if (line_clocks > 0) begin
                    check(line_clocks == HT_CLK, $sformatf("line length %0d clocks", line_clocks));
                    if (prev_y < VA) begin
                        check(de_clocks == HA_CLK, $sformatf("line %0d DE %0d clocks", prev_y, de_clocks));
                        if (line_class == 1) live_lines++;
                        else if (line_class == 2) begin
                            decoded_lines++;
                            if (!frame_hold) live_frame_decoded++;
                        end
                        else black_lines++;
                    end else
                        check(de_clocks == 0, "DE in blanking");
                    check(hs_clocks == 32 / PPC && hs_first == HS_X, "HSYNC position");
                    check(!line_bad, $sformatf("pixels of line %0d", prev_y));
                end
                line_clocks = 0;
                de_clocks   = 0;
                hs_clocks   = 0;
                hs_first    = -1;
                line_bad    = 1'b0;
                line_class  = -1;
                line_cut    = 1'b0;

                if (vid_y == 0) begin
                    if (frame_lines > 0) begin
                        check(frame_lines >= VT_MIN && frame_lines <= VT_MAX,
                              $sformatf("vertical total %0d", frame_lines));
                        if (frame_lines < vt_min_seen) vt_min_seen = frame_lines;
                        if (frame_lines > vt_max_seen) vt_max_seen = frame_lines;
                        frames_done++;
                    end
                    frame_lines  = 0;
                    frame_time_out = $realtime;
                    frame_hold   = sv_hold || !ot_locked;
                    frame_dl     = dl_valid;
                    frame_steady = !sv_hold && src_run && rx_on && in_aligned &&
                                   $realtime - quiet_since > 2.5 * VT * in_line_time;
                    if (frame_steady)
                        check(ot_locked, "locked in steady live operation");
                    if (ot_locked) begin
                        real lag;
                        lag = ($realtime - newest_start) / in_line_time;
                        locked_frames++;
                        check(lag >= 0.1 && lag <= 1.3, $sformatf("line 0 lag %f lines", lag));
                        if (lag < min_lag) min_lag = lag;
                        if (lag > max_lag) max_lag = lag;
                    end
                    if (watch_lock && $realtime > return_time) begin
                        frames_after++;
                        if (ot_locked) begin
                            check(frames_after <= 5, $sformatf("lock after %0d frames", frames_after));
                            if (frames_after > lock_frames_worst) lock_frames_worst = frames_after;
                            watch_lock = 1'b0;
                        end else if (frames_after > 5) begin
                            check(1'b0, "no lock within five frames");
                            watch_lock = 1'b0;
                        end
                    end
                end
                if (frame_lines >= 0)
                    frame_lines++;
            end
            if (line_clocks >= 0)
                line_clocks++;
            prev_y = vid_y;

            // sync and data
            if (vid_hs) begin
                if (hs_first < 0) hs_first = vid_x;
                hs_clocks++;
            end
            if (vid_y < VA) begin
                bit vs_ok;
                vs_ok = !vid_vs;
                if (!vs_ok) check(1'b0, "VSYNC in picture");
            end else
                if (vid_vs != (vid_y >= VA + 3 && vid_y <= VA + 5))
                    check(1'b0, "VSYNC position");

            if (vid_de && frame_pattern != 0) begin
                de_clocks++;
                line_class = 4;
                for (int k = 0; k < PPC; k++)
                    if (vid_data[24*k +: 24] != 24'(pattern_pixel(frame_pattern, pattern_colour, HA, CLUSTER, vid_x + k))) begin
                        line_bad = 1'b1;
                        if (fail_prints < 40)
                            $display("  line %0d column %0d: pixel %06x, pattern %0d", vid_y, vid_x + k,
                                     vid_data[24*k +: 24], frame_pattern);
                    end
                pattern_beats++;
            end else if (vid_de) begin
                de_clocks++;
                for (int k = 0; k < PPC; k++) begin
                    bit [23:0] p;
                    int cls;
                    p = vid_data[24*k +: 24];
                    if (p == 0) cls = 3;
                    else if (p[23]) cls = 2;
                    else cls = 1;
                    if (line_class < 0) begin
                        line_class = cls;
                        if (cls == 1) begin
                            line_frame = frame_of_id(p[22:16], newest_frame);
                            if (line_frame < 0 || line_time_in[line_frame % 8][vid_y] == 0.0)
                                line_bad = 1'b1;
                            else begin
                                real latency;
                                latency = ($realtime - line_time_in[line_frame % 8][vid_y]) / in_line_time;
                                check(latency > 0.0 && latency <= 4.0,
                                      $sformatf("latency %f lines at line %0d", latency, vid_y));
                                if (latency > max_latency) max_latency = latency;
                            end
                            check(!frame_hold, "live line in hold");
                        end else if (cls == 2)
                            check(frame_dl, "decoded line without a decoded frame");
                        else
                            check(!frame_dl, "black line with a decoded frame");
                        if (frame_steady && quiet_since < frame_time_out)
                            check(cls == 1, $sformatf("steady line %0d not live", vid_y));
                    end
                    if (line_class == 1 && !line_cut && cls != 1 && cls == (frame_dl ? 2 : 3)) begin
                        line_cut = 1'b1;
                        tail_class = cls;
                        cut_lines++;
                    end
                    if (!line_bad && ((line_cut ? cls != tail_class : cls != line_class) ||
                        (cls == 1 && !line_cut && p != live_pixel(line_frame, vid_y, vid_x + k)) ||
                        (cls == 2 && p != decoded_pixel(vid_y, vid_x + k)))) begin
                        line_bad = 1'b1;
                        if (fail_prints < 40)
                            $display("  line %0d column %0d: pixel %06x, class %0d of %0d, frame %0d",
                                     vid_y, vid_x + k, p, cls, line_class, line_frame);
                    end
                end
            end
        end
    end

    // pattern expected in the frame, taken at the boundary
    int frame_pattern = 0;
    int pattern_beats = 0;

    always @(posedge clk_out)
        if (rst_out)
            frame_pattern = 0;
        else if (ot_boundary)
            frame_pattern = pattern_select >= 1 && pattern_select <= 4 ? pattern_select : 0;

    // signature sets expected from the frames seen

    typedef struct {
        bit [31:0] crc;
        bit [15:0] frame;
        bit [2:0]  source;
        bit        drawn;
        bit        complete;
        int        in_frame;
    } set_t;

    set_t      sig_expected[$];
    bit [31:0] sig_crc      = 32'hFFFFFFFF;
    bit        sig_drawn    = 1'b0;
    bit        sig_pixels   = 1'b0;
    bit        sig_fallback = 1'b0;
    bit        sig_hold     = 1'b1;
    bit        sig_dl       = 1'b0;
    bit        sig_limp     = 1'b0;
    int        sig_frame    = 0;
    int        sig_pushed   = 0;
    bit        sig_vs_q     = 1'b0;
    int        sig_sources[0:7];
    int        sig_incomplete = 0;
    int        sig_in_frame   = -1;
    int        sig_identities = 0;

    initial
        for (int i = 0; i < 8; i++)
            sig_sources[i] = 0;

    always @(posedge clk_out)
        if (rst_out) begin
            sig_crc      = 32'hFFFFFFFF;
            sig_drawn    = 1'b0;
            sig_pixels   = 1'b0;
            sig_fallback = 1'b0;
            sig_frame    = 0;
            sig_vs_q     = 1'b0;
            draw_frame  <= 1'b0;
            sig_expected.delete();
        end else begin
            if (vid_de) begin
                if (vid_x == 0 && vid_y == 0) begin
                    sig_hold = sv_hold || !ot_locked;
                    sig_dl   = dl_valid;
                    sig_limp = dl_limp;
                end
                // the input frame that a live frame shows, or -2 when its
                // lines come from more than one
                if (vid_x == 0 && !vid_data[23] && vid_data[23:0] != 24'd0) begin
                    int f;
                    f = frame_of_id(vid_data[22:16], newest_frame);
                    if (vid_y == 0)
                        sig_in_frame = f;
                    else if (f != sig_in_frame)
                        sig_in_frame = -2;
                end else if (vid_x == 0)
                    sig_in_frame = -2;
                sig_pixels = 1'b1;
                for (int k = 0; k < PPC; k++) begin
                    sig_crc = crc32_pixel_model(sig_crc, vid_data[24*k +: 24]);
                    if (vid_data[24*k +: 24] == 24'd0 || vid_data[24*k + 23])
                        sig_fallback = 1'b1;
                end
                if (drawn)
                    sig_drawn = 1'b1;
            end
            if (vid_vs && !sig_vs_q && sig_pixels) begin
                set_t e;
                e.crc      = ~sig_crc;
                e.frame    = 16'(sig_frame);
                e.source   = frame_pattern != 0 ? 3'd4 : !sig_hold ? 3'd1 : !sig_dl ? 3'd0 : sig_limp ? 3'd3 : 3'd2;
                e.drawn    = sig_drawn;
                e.complete = e.source != 3'd1 || !sig_fallback;
                e.in_frame = sig_in_frame;
                if (planted == "complete" && e.source == 3'd1)
                    e.complete = ~e.complete;
                if (planted == "source" && e.source == 3'd1 && sig_frame == 12)
                    e.source = 3'd2;
                sig_sources[e.source]++;
                if (!e.complete)
                    sig_incomplete++;
                sig_expected.push_back(e);
                sig_pushed++;
                sig_frame++;
                sig_crc      = 32'hFFFFFFFF;
                sig_drawn    = 1'b0;
                sig_pixels   = 1'b0;
                sig_fallback = 1'b0;
                draw_frame  <= sig_frame % 4 == 1;
            end
            sig_vs_q = vid_vs;
        end

    int sig_sets = 0;

    always @(posedge clk_ctrl)
        if (!rst_ctrl && sig_valid) begin
            sig_sets++;
            if (sig_expected.size() == 0)
                check(1'b0, "signature set without a frame");
            else begin
                set_t e;
                e = sig_expected.pop_front();
                check(sig_data[31:0] == e.crc, $sformatf("signature crc %08x, expected %08x, frame %0d",
                                                         sig_data[31:0], e.crc, e.frame));
                check(sig_data[47:32] == e.frame, $sformatf("signature frame %0d, expected %0d",
                                                           sig_data[47:32], e.frame));
                check(sig_data[50:48] == e.source, $sformatf("signature source %0d, expected %0d, frame %0d",
                                                            sig_data[50:48], e.source, e.frame));
                check(sig_data[51] == e.drawn, $sformatf("signature drawn %0d, expected %0d, frame %0d",
                                                        sig_data[51], e.drawn, e.frame));
                check(sig_data[52] == e.complete, $sformatf("signature complete %0d, expected %0d, frame %0d",
                                                           sig_data[52], e.complete, e.frame));
                // the identity in live: an undrawn whole live frame signs the
                // CRC of the input frame it shows
                if (e.source == 3'd1 && !e.drawn && e.complete && e.in_frame >= 0 && in_crc_of.exists(e.in_frame)) begin
                    bit [31:0] want;
                    want = in_crc_of[e.in_frame] ^ (planted == "identity" ? 32'h1 : 32'h0);
                    check(sig_data[31:0] == want, $sformatf("live signature identity: crc %08x, input frame %0d crc %08x",
                                                            sig_data[31:0], e.in_frame, want));
                    sig_identities++;
                end
            end
        end

    int frame_pulses = 0;

    real start_delay_max = 0.0;

    always @(posedge clk_out)
        if (in_frame_start_out) begin
            frame_pulses++;
            if (($realtime - newest_start) / out_period > start_delay_max)
                start_delay_max = ($realtime - newest_start) / out_period;
        end

    // codec side: each line is read back two line times after its announcement

    typedef struct {
        int  line;
        int  frame;
        real due;
    } announce_t;

    announce_t queue[$];
    real announce_delay_max = 0.0;
    int  announced_frame[0:VA-1];
    int  announced       = 0;
    int  codec_reads     = 0;
    int  read_line       = -1;
    int  read_frame      = -1;
    int  read_beat       = -1;
    int  check_beat      = -1;
    int  check_line      = -1;
    int  check_frame     = -1;
    int  pipe_beat       = -1;
    int  pipe_line       = -1;
    int  pipe_frame      = -1;
    int  last_announced  = -1;
    int  missed_lines    = 0;

    always @(posedge clk_codec) begin
        if (rst_codec) begin
            check(!cs_line_ready, "no announcement in codec reset");
            queue.delete();
            read_beat  = -1;
            check_beat = -1;
            pipe_beat  = -1;
        end else begin
            // data check, two clocks after the address was driven
            if (check_beat >= 0) begin
                for (int k = 0; k < PPC; k++)
                    if (cs_rd_data[24*k +: 24] != live_pixel(check_frame, check_line, check_beat * PPC + k)) begin
                        check(1'b0, $sformatf("codec read line %0d beat %0d: %06x, frame %0d", check_line, check_beat,
                                              cs_rd_data[24*k +: 24], check_frame));
                        break;
                    end
                codec_reads++;
            end
            check_beat  = pipe_beat;
            check_line  = pipe_line;
            check_frame = pipe_frame;
            pipe_beat   = -1;

            if (cs_line_ready) begin
                announce_t a;
                announced++;
                check(cs_line < VA && complete_frame[cs_line] == last_done_frame, "announced line complete");
                check(cs_frame_tag == ls_parity[0], "frame tag");
                if ($test$plusargs("trace") && $realtime - complete_time[cs_line] >= 0.25 * in_line_time)
                    $display("late announcement of line %0d at %0t, completed at %0t, last done %0d",
                             cs_line, $time, complete_time[cs_line], last_done_line);
                announced_frame[cs_line] = complete_frame[cs_line];
                a.line  = cs_line;
                a.frame = complete_frame[cs_line];
                a.due   = $realtime + 2.0 * in_line_time - (HA_CLK + 2) * codec_period;
                check($realtime - complete_time[cs_line] < 0.25 * in_line_time, "announcement delay");
                if (($realtime - complete_time[cs_line]) / codec_period > announce_delay_max)
                    announce_delay_max = ($realtime - complete_time[cs_line]) / codec_period;
                if (last_announced >= 0 && cs_line != last_announced + 1 && cs_line != 0)
                    missed_lines++;
                last_announced = cs_line;
                queue.push_back(a);
            end

            if (read_beat >= 0) begin
                cs_rd_slot <= 2'(read_line % 4);
                cs_rd_x    <= 11'(read_beat);
                pipe_beat  = read_beat;
                pipe_line  = read_line;
                pipe_frame = read_frame;
                read_beat = read_beat == HA_CLK - 1 ? -1 : read_beat + 1;
            end else if (queue.size() > 0 && $realtime >= queue[0].due) begin
                read_line  = queue[0].line;
                read_frame = queue[0].frame;
                read_beat  = 0;
                void'(queue.pop_front());
            end
        end
    end

    // scenario steps

    task automatic wait_out_line(input int line);
        do @(posedge clk_out); while (!(ot_line_start && ot_line == line));
    endtask

    task automatic wait_frames(input int n);
        repeat (n) wait_out_line(0);
    endtask

    task automatic wait_live();
        int guard;
        guard = 0;
        while (sv_hold && guard < 40) begin
            wait_out_line(0);
            guard++;
        end
        check(!sv_hold, "live reached");
    endtask

    task automatic wait_source_line(input int line, input int beat);
        do @(posedge clk_rx); while (!(src_v == line && src_h == beat));
    endtask

    // input loss at an output line, return with the source at a given line;
    // the receiver clock stops unless keep_clock, as when only the video stops
    task automatic loss(input int out_line, input real gap_frames, input int restart_line,
                        input bit aligned_stuck, input bit keep_clock = 1'b0);
        wait_out_line(out_line);
        if ($test$plusargs("trace"))
            $display("loss at %0t, source line %0d", $time, src_v);
        disturb();
        if (!keep_clock)
            rx_on = 1'b0;
        if (!aligned_stuck) begin
            in_aligned = 1'b0;
            if (!keep_clock)
                rst_rx = 1'b1;
        end
        src_run = 1'b0;
        #(gap_frames * VT * in_line_time);
        if (!keep_clock) begin
            rx_on = 1'b1;
            rst_rx = 1'b1;
            repeat (8) @(posedge clk_rx);
            in_aligned = 1'b0;
            release_rx();
        end
        repeat (50) @(posedge clk_rx);
        in_aligned = 1'b1;
        @(posedge clk_rx);
        src_v = restart_line;
        src_h = 0;
        src_run = 1'b1;
        if ($test$plusargs("trace"))
            $display("return at %0t, source line %0d", $time, src_v);
        disturb();
        wait (newest_start > quiet_since);
        return_time = newest_start;
        watch_lock = 1'b1;
        frames_after = 0;
    endtask

    // main

    initial begin
        int n;
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "steady";
        void'($value$plusargs("fault=%s", planted));
        if ($test$plusargs("fast")) begin
            rx_ppm = 100.0;
            osc_ppm = -50.0;
        end
        if ($test$plusargs("slow")) begin
            rx_ppm = -100.0;
            osc_ppm = 50.0;
        end
        decoded_line[0] = 0;
        decoded_line[1] = 1;
        for (int f = 0; f < 8; f++)
            for (int l = 0; l < VA; l++)
                line_time_in[f][l] = 0.0;

        #100;
        fork
            release_rx();
            release_out();
            release_codec();
            begin @(posedge clk_ctrl); #10.0 rst_ctrl = 1'b0; end
        join
        repeat (20) @(posedge clk_rx);
        in_aligned = 1'b1;
        src_v = VT - 5;
        src_run = 1'b1;
        if ($test$plusargs("trace"))
            $display("return at %0t, source line %0d", $time, src_v);
        disturb();

        wait_live();
        wait_frames(3);

        case (scenario)
            "steady": begin
                wait_frames(12);
            end

            "pattern_live": begin
                // bars over live video, then off again; the lock and the mode run on
                wait_out_line(VA / 2);
                @(posedge clk_ctrl);
                pattern_select = 3'd2;
                wait_frames(4);
                check(!sv_hold && ot_locked, "live and locked under the pattern");
                wait_out_line(VA / 2);
                @(posedge clk_ctrl);
                pattern_select = 3'd4;
                wait_frames(3);
                wait_out_line(VA / 2);
                @(posedge clk_ctrl);
                pattern_select = 3'd0;
                wait_frames(4);
                check(pattern_beats >= 5 * VA * HA_CLK, $sformatf("pattern beats %0d", pattern_beats));
                check(sig_sources[4] >= 5, "pattern frames signed as source 4");
            end

            "hold": begin
                force_hold = 1'b1;
                hold_dl_toggle = 1'b1;
                wait_frames(8);
                check(live_lines > 0 && decoded_lines > 0 && black_lines > 0, "hold shows decoded and black");
            end

            "loss_start", "loss_middle", "loss_end", "loss_blank": begin
                int at;
                int restart[0:3];
                at = scenario == "loss_start" ? 1 :
                     scenario == "loss_middle" ? VA / 2 :
                     scenario == "loss_end" ? VA - 3 : VA + 8;
                if ($value$plusargs("restart=%d", n)) ;
                else n = 0;
                restart[0] = n;
                restart[1] = (n + VT / 3) % VT;
                restart[2] = (n + VT / 2) % VT;
                restart[3] = (n + 5 * VT / 6) % VT;
                for (int i = 0; i < 4; i++) begin
                    int dec_before;
                    dec_before = live_frame_decoded;
                    loss(at, 1.3 + 0.37 * i, restart[i], i[0]);
                    if (at < VA - 4)
                        check(live_frame_decoded >= dec_before + 3, "undelivered lines replaced in live mode");
                    wait_live();
                    wait_frames(3);
                end
            end

            "reset_rx": begin
                int target;
                int dec_before;
                wait_out_line(VA + 1);
                wait_source_line(10, 5);
                dec_before = decoded_lines;
                #(rx_period / 4.0) rst_rx = 1'b1;
                disturb();
                wait_source_line(13, HT_CLK - 1);
                @(posedge clk_rx);
                #(rx_period / 4.0) rst_rx = 1'b0;
                target = src_frame;
                // the first beat of line 14 is the first access after the reset
                wait_out_line(16);
                check(decoded_lines >= dec_before + 3, "lines cut by the receiver reset replaced");
                check(complete_frame[14] == target && announced_frame[14] == target,
                      "line 14 accepted in the first cycle after reset");
                wait_live();
                wait_frames(3);
            end

            "reset_codec": begin
                int announced_before;
                int line;
                int frame;
                wait_out_line(5);
                wait_source_line(6, 20);
                rst_codec = 1'b1;
                repeat (37) @(posedge clk_codec);
                announced_before = announced;
                repeat (200) @(posedge clk_codec);
                check(announced == announced_before, "no announcement during codec reset");
                line  = last_done_line;
                frame = last_done_frame;
                @(posedge clk_codec);
                #(codec_period / 4.0) rst_codec = 1'b0;
                // read in the first cycle after the reset
                cs_rd_slot = 2'(line % 4);
                cs_rd_x    = 11'd3;
                @(posedge clk_codec);
                #(codec_period / 4.0);
                check(cs_rd_data[23:0] == live_pixel(frame, line, 3 * PPC), "codec read in the first cycle after reset");
                wait_frames(4);
                check(!sv_hold, "codec reset leaves the output live");
            end

            "reset_out": begin
                wait_out_line(VA / 2);
                repeat (7) @(posedge clk_out);
                #(out_period / 4.0) rst_out = 1'b1;
                disturb();
                repeat (25) @(posedge clk_out);
                release_out();
                @(posedge clk_out);
                check(ot_line == VA - 1 || ot_line == VA, "raster restarts in blanking");
                wait_frames(1);
                watch_lock = 1'b1;
                return_time = $realtime;
                frames_after = 0;
                wait_frames(7);
                check(!watch_lock, "relock after output reset");
            end

            "stop": begin
                for (int i = 0; i < 4; i++) begin
                    int dec_before;
                    dec_before = live_frame_decoded;
                    loss(3 + i * VA / 4, 1.2 + 0.3 * i, (i * 17) % VT, i[0], 1'b1);
                    if (3 + i * VA / 4 < VA - 4)
                        check(live_frame_decoded >= dec_before + 3, "undelivered lines replaced in live mode");
                    wait_live();
                    wait_frames(3);
                end
            end

            "phases": begin
                int returns;
                if (!$value$plusargs("returns=%d", returns))
                    returns = 12;
                for (int i = 0; i < returns; i++) begin
                    loss((i * 11 * VT / 60) % VT, 1.1 + 0.05 * (i % 12), (i * VT) / returns + i % 3, i[0]);
                    wait_live();
                    wait_frames(1);
                end
            end

            default: begin
                check(1'b0, {"unknown scenario ", scenario});
            end
        endcase

        check(frames_done > 10, "frames checked");
        check(live_lines > 0, "live lines seen");
        check(missed_lines == 0 || scenario != "steady", "every line announced");
        check(codec_reads > 0, "codec reads");
        check(sig_sets >= sig_pushed - 1 && sig_expected.size() <= 1 && sig_sets > 5,
              $sformatf("signature sets %0d of %0d frames", sig_sets, sig_pushed));
        check(sig_sources[1] > 0, "live frames signed");
        if (scenario == "steady" || scenario == "pattern_live")
            check(sig_identities >= 3, $sformatf("live frames signed with the input frame's CRC: %0d", sig_identities));
        if (scenario == "hold")
            check(sig_sources[0] > 0 && sig_sources[2] > 0 && sig_sources[3] > 0, "black, hold and limp-home frames signed");
        if (scenario == "loss_middle" || scenario == "stop")
            check(sig_incomplete > 0, "live frames with lines from the decoder signed incomplete");
        if (scenario != "reset_out")
            check(frame_pulses == accepted_starts || frame_pulses + 1 == accepted_starts, "frame start pulses");
        $display("scenario %s, input %0.0f ppm, oscillator %0.0f ppm: frames %0d, lines live %0d, cut %0d, decoded %0d, black %0d, locked frames %0d",
                 scenario, rx_ppm, osc_ppm, frames_done, live_lines, cut_lines, decoded_lines, black_lines, locked_frames);
        $display("  vertical totals %0d to %0d, line 0 lag %.3f to %.3f lines, latency max %.3f lines, lock after %0d frames, announced %0d, codec beats %0d",
                 vt_min_seen, vt_max_seen, min_lag, max_lag, max_latency, lock_frames_worst, announced, codec_reads);
        $display("  frame start pulse at most %.1f output clocks after the first beat, announcement at most %.1f codec clocks after the last beat",
                 start_delay_max, announce_delay_max);
        $display("  signature sets %0d, sources black %0d, live %0d, hold %0d, limp-home %0d, pattern %0d, incomplete %0d",
                 sig_sets, sig_sources[0], sig_sources[1], sig_sources[2], sig_sources[3], sig_sources[4], sig_incomplete);
        $display("  live frames signed with their input frame's CRC %0d", sig_identities);
        $display("RESULT %s %0d passed, %0d failed", scenario, passes, failures);
        $finish;
    end

    initial begin
        #(200.0 * VT * HT_CLK * 25.0);
        $display("FAIL time-out");
        $display("RESULT %s %0d passed, %0d failed", scenario, passes, failures + 1);
        $finish;
    end

endmodule
