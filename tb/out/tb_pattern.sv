`timescale 1ns / 1ps

// test pattern and frame signature of one panel in hold, without an input
module tb_pattern;

    parameter CLUSTER = 1;
    parameter FULL    = 0;

    localparam DUAL   = CLUSTER ? 1 : 0;
    localparam PPC    = CLUSTER ? 2 : 1;
    localparam WIDTH  = 24 * PPC;
    localparam HA     = FULL ? (CLUSTER ? 1920 : 1280) : (CLUSTER ? 128 : 64);
    localparam HT     = FULL ? (CLUSTER ? 2080 : 1400) : (CLUSTER ? 192 : 128);
    localparam VA     = 6;
    localparam VT     = 22;

    localparam real OUT_PERIOD  = CLUSTER ? 21.421 : 23.902;
    localparam real CTRL_PERIOD = 40.0;

    `include "pattern_model.svh"

    string scenario = "pattern";
    string fault    = "";
    int    passes;
    int    failures;
    int    fail_prints;

    // the first failure of every check is printed, so that a run of pixel
    // failures cannot hide another check
    bit failed_once[string];

    task automatic check(input bit condition, input string what);
        if (condition)
            passes++;
        else begin
            failures++;
            if (fail_prints < 20 || !failed_once.exists(what)) begin
                $display("FAIL %0t %s", $time, what);
                fail_prints++;
            end
            failed_once[what] = 1'b1;
        end
    endtask

    // clocks and resets

    bit clk_out  = 1'b0;
    bit clk_ctrl = 1'b0;
    bit rst_out  = 1'b1;
    bit rst_ctrl = 1'b1;

    always #(OUT_PERIOD / 2.0)  clk_out  = ~clk_out;
    always #(CTRL_PERIOD / 2.0) clk_ctrl = ~clk_ctrl;

    // control registers, and the selection that the output is expected to take

    bit [2:0]  pattern_select = 3'd0;
    bit [23:0] pattern_colour = 24'd0;
    int        expect_select  = 0;
    bit [23:0] expect_colour  = 24'd0;

    // decoded lines and frame store levels

    bit              dl_valid = 1'b0;
    bit              dl_limp  = 1'b0;
    wire             dl_rd_slot;
    wire [10:0]      dl_rd_x;
    bit  [WIDTH-1:0] dl_rd_data = '0;

    function automatic bit [23:0] decoded_pixel(input bit slot, input int x);
        return {1'b1, 10'd0, slot, 12'(x)};
    endfunction

    always @(posedge clk_out)
        for (int k = 0; k < PPC; k++)
            dl_rd_data[24*k +: 24] <= decoded_pixel(dl_rd_slot, dl_rd_x * PPC + k);

    // devices under test

    wire [9:0]       ls_rd_line;
    wire [10:0]      ls_rd_x;
    wire             ot_line_start;
    wire [9:0]       ot_line;
    wire             ot_boundary;
    wire             ot_locked;
    wire             vid_de, vid_hs, vid_vs;
    wire [10:0]      vid_x;
    wire [9:0]       vid_y;
    wire [WIDTH-1:0] vid_data;
    wire [2:0]       frame_source;
    wire             frame_live_complete;
    wire             sig_valid;
    wire [52:0]      sig_data;
    bit              draw_frame = 1'b0;
    wire             drawn = vid_de && draw_frame && vid_y == 2 && vid_x == 11'(2 * PPC);

    out_panel #(
        .DUAL     (DUAL),
        .H_ACTIVE (HA),
        .H_TOTAL  (HT),
        .V_ACTIVE (VA),
        .V_TOTAL  (VT)
    ) u_panel (
        .clk_out             (clk_out),
        .rst_out             (rst_out),
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .pattern_select      (pattern_select),
        .pattern_colour      (pattern_colour),
        .ls_rd_line          (ls_rd_line),
        .ls_rd_x             (ls_rd_x),
        .ls_rd_data          ({WIDTH{1'b1}}),
        .ls_line_ok          (1'b0),
        .in_frame_start_out  (1'b0),
        .dl_rd_slot          (dl_rd_slot),
        .dl_rd_x             (dl_rd_x),
        .dl_rd_data          (dl_rd_data),
        .dl_valid            (dl_valid),
        .dl_limp             (dl_limp),
        .ot_line_start       (ot_line_start),
        .ot_line             (ot_line),
        .ot_boundary         (ot_boundary),
        .ot_locked           (ot_locked),
        .sv_hold             (1'b1),
        .in_aligned          (1'b0),
        .vid_de              (vid_de),
        .vid_hs              (vid_hs),
        .vid_vs              (vid_vs),
        .vid_x               (vid_x),
        .vid_y               (vid_y),
        .vid_data            (vid_data),
        .frame_source        (frame_source),
        .frame_live_complete (frame_live_complete)
    );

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

    // frame store: the latched buffer changes a few clocks after each boundary

    int boundaries = 0;

    always @(posedge clk_out)
        if (ot_boundary && !rst_out) begin
            boundaries++;
            repeat (12) @(posedge clk_out);
            dl_valid <= boundaries % 3 != 0;
            dl_limp  <= boundaries % 3 == 2;
        end

    // expected selection, taken at each boundary

    int        applied_select = 0;
    bit [23:0] applied_colour = 24'd0;
    bit        skip_boundary  = 1'b0;

    always @(posedge clk_out)
        if (rst_out) begin
            applied_select = 0;
            applied_colour = 24'd0;
        end else if (ot_boundary) begin
            if (skip_boundary)
                skip_boundary = 1'b0;
            else begin
                applied_select = expect_select;
                applied_colour = expect_colour;
            end
        end

    // pixels

    int pattern_beats[0:7];
    int other_beats = 0;

    initial
        for (int s = 0; s < 8; s++)
            pattern_beats[s] = 0;

    always @(posedge clk_out)
        if (!rst_out && vid_de) begin
            bit bad;
            bad = 1'b0;
            for (int k = 0; k < PPC; k++) begin
                int x, want;
                x = vid_x + k;
                want = pattern_pixel(applied_select, applied_colour, HA, CLUSTER, x);
                if (want >= 0 && fault == "pixel" && applied_select == 3 && x == HA / 2)
                    want = want ^ 1;
                if (want < 0)
                    want = dl_valid ? int'(decoded_pixel(vid_y[0], x)) : 0;
                if (vid_data[24*k +: 24] != 24'(want)) begin
                    bad = 1'b1;
                    if (fail_prints < 20)
                        $display("  line %0d column %0d: pixel %06x, expected %06x, selection %0d",
                                 vid_y, x, vid_data[24*k +: 24], want, applied_select);
                end
            end
            check(!bad, $sformatf("pixels, selection %0d", applied_select));
            if (applied_select >= 1 && applied_select <= 4)
                pattern_beats[applied_select]++;
            else
                other_beats++;
        end

    // signature sets expected from the pixels seen

    typedef struct {
        bit [31:0] crc;
        bit [15:0] frame;
        bit [2:0]  source;
        bit        drawn;
        bit        complete;
    } set_t;

    set_t      expected[$];
    bit [31:0] frame_crc    = 32'hFFFFFFFF;
    bit        frame_drawn  = 1'b0;
    bit        frame_pixels = 1'b0;
    int        frame_number = 0;
    int        pushed       = 0;
    bit        vs_q         = 1'b0;
    int        source_frames[0:7];

    initial
        for (int s = 0; s < 8; s++)
            source_frames[s] = 0;

    always @(posedge clk_out)
        if (rst_out) begin
            frame_crc    = 32'hFFFFFFFF;
            frame_drawn  = 1'b0;
            frame_pixels = 1'b0;
            frame_number = 0;
            vs_q         = 1'b0;
            draw_frame  <= 1'b0;
            expected.delete();
        end else begin
            if (vid_de) begin
                frame_pixels = 1'b1;
                for (int k = 0; k < PPC; k++)
                    frame_crc = crc32_pixel_model(frame_crc, vid_data[24*k +: 24]);
                if (drawn)
                    frame_drawn = 1'b1;
            end
            if (vid_vs && !vs_q && frame_pixels) begin
                set_t s;
                s.crc      = ~frame_crc;
                s.frame    = 16'(frame_number);
                s.source   = applied_select >= 1 && applied_select <= 4 ? 3'd4 :
                             !dl_valid ? 3'd0 : dl_limp ? 3'd3 : 3'd2;
                s.drawn    = frame_drawn;
                s.complete = 1'b1;
                if (fault == "crc" && frame_number == 3) s.crc[0] = ~s.crc[0];
                if (fault == "drawn" && frame_number == 4) s.drawn = ~s.drawn;
                if (fault == "frame" && frame_number == 5) s.frame = s.frame + 1'b1;
                if (fault == "source" && frame_number == 6) s.source = s.source + 1'b1;
                source_frames[s.source]++;
                expected.push_back(s);
                pushed++;
                frame_number++;
                frame_crc    = 32'hFFFFFFFF;
                frame_drawn  = 1'b0;
                frame_pixels = 1'b0;
                draw_frame  <= frame_number % 3 == 1;
            end
            vs_q = vid_vs;
        end

    int sets = 0;
    int drawn_sets = 0;

    always @(posedge clk_ctrl)
        if (!rst_ctrl && sig_valid) begin
            sets++;
            if (expected.size() == 0)
                check(1'b0, "signature set without a frame");
            else begin
                set_t s;
                s = expected.pop_front();
                check(sig_data[31:0] == s.crc, $sformatf("signature crc %08x, expected %08x, frame %0d",
                                                         sig_data[31:0], s.crc, s.frame));
                check(sig_data[47:32] == s.frame, $sformatf("signature frame %0d, expected %0d",
                                                           sig_data[47:32], s.frame));
                check(sig_data[50:48] == s.source, $sformatf("signature source %0d, expected %0d, frame %0d",
                                                            sig_data[50:48], s.source, s.frame));
                check(sig_data[51] == s.drawn, $sformatf("signature drawn %0d, expected %0d, frame %0d",
                                                        sig_data[51], s.drawn, s.frame));
                check(sig_data[52] == s.complete, $sformatf("signature complete %0d, expected %0d, frame %0d",
                                                           sig_data[52], s.complete, s.frame));
                if (s.drawn)
                    drawn_sets++;
            end
        end

    // scenario steps

    task automatic wait_out_line(input int line);
        do @(posedge clk_out); while (!(ot_line_start && ot_line == line));
    endtask

    task automatic wait_frames(input int n);
        repeat (n) wait_out_line(0);
    endtask

    task automatic select(input int value, input bit [23:0] colour);
        @(posedge clk_ctrl);
        #1;
        pattern_select = 3'(value);
        pattern_colour = colour;
        expect_select  = value;
        expect_colour  = colour;
        if (fault == "boundary") begin
            applied_select = value;
            applied_colour = colour;
        end
    endtask

    // selection changes, each at a line of the frame shown
    int        step_select[0:9] = '{1, 1, 2, 3, 4, 5, 6, 7, 0, 3};
    bit [23:0] step_colour[0:9] = '{24'h123456, 24'hA5C3F0, 24'h0, 24'h0, 24'h0, 24'h0, 24'h0, 24'h0, 24'h0, 24'h0};
    int        step_line[0:9]   = '{VA / 2, VA + 8, 1, VA - 1, VA + 4, 2, VA + 2, VA / 2, 0, VA + 9};

    initial begin
        void'($value$plusargs("fault=%s", fault));
        #100;
        fork
            begin @(posedge clk_out); #(OUT_PERIOD / 4.0) rst_out = 1'b0; end
            begin @(posedge clk_ctrl); #(CTRL_PERIOD / 4.0) rst_ctrl = 1'b0; end
        join
        wait_frames(2);

        // every selection, changed in the middle of a frame and in blanking
        for (int i = 0; i < 10; i++) begin
            wait_out_line(step_line[i]);
            select(step_select[i], step_colour[i]);
            wait_frames(2);
        end

        // an output reset alone keeps the selection
        select(2, 24'd0);
        wait_frames(2);
        wait_out_line(VA / 2);
        repeat (5) @(posedge clk_out);
        #(OUT_PERIOD / 4.0) rst_out = 1'b1;
        repeat (30) @(posedge clk_out);
        #(OUT_PERIOD / 4.0) rst_out = 1'b0;
        if (fault == "reset_out")
            skip_boundary = 1'b1;
        wait_frames(1);
        begin
            int earlier;
            earlier = pattern_beats[2];
            wait_frames(1);
            check(pattern_beats[2] >= earlier + VA * HA / PPC, "selection shown in the first frame after an output reset");
        end
        wait_frames(1);

        // a control reset clears it at the next boundary
        select(4, 24'd0);
        wait_frames(2);
        wait_out_line(VA / 2);
        @(posedge clk_ctrl);
        #(CTRL_PERIOD / 4.0) rst_ctrl = 1'b1;
        pattern_select = 3'd0;
        pattern_colour = 24'd0;
        if (fault != "reset_ctrl") begin
            expect_select = 0;
            expect_colour = 24'd0;
        end
        repeat (20) @(posedge clk_ctrl);
        #(CTRL_PERIOD / 4.0) rst_ctrl = 1'b0;
        wait_frames(1);
        begin
            int earlier;
            earlier = other_beats;
            wait_frames(1);
            check(other_beats >= earlier + VA * HA / PPC, "selection off in the frame after a control reset");
        end
        select(1, 24'h00FF7E);
        wait_frames(3);

        for (int s = 1; s <= 4; s++)
            check(pattern_beats[s] >= 2 * VA * HA / PPC, $sformatf("selection %0d shown", s));
        check(other_beats > 0, "frames without a pattern shown");
        for (int s = 0; s <= 4; s++)
            check(s == 1 || source_frames[s] > 0, $sformatf("frames of source %0d", s));
        check(sets >= pushed - 1 && expected.size() <= 1, $sformatf("signature sets %0d of %0d frames",
                                                                    sets, pushed));
        check(drawn_sets > 0, "frames with drawn pixels");
        $display("panel %s, width %0d: pattern beats %0d %0d %0d %0d, other %0d, signature sets %0d, drawn %0d, sources %0d %0d %0d %0d",
                 CLUSTER ? "cluster" : "hud", HA, pattern_beats[1], pattern_beats[2], pattern_beats[3],
                 pattern_beats[4], other_beats, sets, drawn_sets, source_frames[0], source_frames[2],
                 source_frames[3], source_frames[4]);
        $display("RESULT %s %0d passed, %0d failed", scenario, passes, failures);
        $finish;
    end

    initial begin
        #(80.0 * VT * HT * OUT_PERIOD);
        $display("FAIL time-out");
        $display("RESULT %s %0d passed, %0d failed", scenario, passes, failures + 1);
        $finish;
    end

endmodule
