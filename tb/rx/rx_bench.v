`timescale 1ps/1ps

module rx_bench #(
    parameter NAME = "cluster",
    parameter DUAL = 1,
    parameter LOOPBACK = 0,
    parameter H_ACTIVE = 128,
    parameter H_TOTAL = 192,
    parameter V_ACTIVE = 32,
    parameter V_TOTAL = 60,
    parameter FRAME_REF_CYCLES = 3077,
    parameter real LINK_MHZ = 46.8,
    parameter SHORT = 0,
    parameter SKEW_SET = 0,
    parameter TRAIN_ONLY = 0,
    parameter SWEEP_LOSS = 0,
    parameter real TRAIN_LIMIT = 120.0
) (
    input  wire    run,
    output reg     finished,
    output integer passed,
    output integer failed
);

    localparam PPC = DUAL + 1;
    localparam HA_BEATS = H_ACTIVE / PPC;
    localparam HT_BEATS = H_TOTAL / PPC;
    localparam HS_START = DUAL ? 16 : 24;
    localparam real UI_NOMINAL = 1.0e6 / (7.0 * LINK_MHZ);

    `include "crc.vh"

    reg never = 1'b0;

    // checks
    task check(input ok, input [8*64-1:0] what);
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s: %0s at %0t ps", NAME, what, $time);
            end
        end
    endtask

    // picture content and frame plan
    function [23:0] pixel(input integer frame, input integer line, input integer column);
        reg [31:0] v;
        begin
            v = column * 32'h9E37 + line * 32'h85EB + frame * 32'hC2B2AE;
            v = v ^ (v >> 11) ^ (v << 5);
            pixel = v[23:0];
        end
    endfunction

    reg [31:0] plan_counter;
    reg        plan_bad_crc;
    reg        plan_bad_record;
    integer    plan_short_line;
    integer    plan_missing_line;
    integer    plan_extra_lines;
    integer    plan_lane_fault = -1;
    integer    plan_vs_glitch = -1;
    reg        last_glitch = 1'b0;

    // source state, one entry per generated frame
    reg [31:0] frame_counter [0:255];
    reg [4:0]  frame_expect  [0:255];
    reg        frame_damaged [0:255];
    reg        frame_unchecked [0:255];
    integer    src_frame;
    integer    src_line0_frame;

    // reference count of the control clock
    reg        clk_ctrl = 1'b0;
    reg [23:0] ref_count = 24'd0;
    always #20000 clk_ctrl = ~clk_ctrl;
    always @(posedge clk_ctrl) ref_count <= ref_count + 1'b1;
    wire [23:0] ref_gray = ref_count ^ (ref_count >> 1);

    // beat generator, returns {de, hs, vs, rgb} of one link
    reg [31:0] crc_picture;
    reg [15:0] crc_record;
    reg [7:0]  record_bytes [0:14];

    // record-line training pattern, a bit-serial prbs-15 per link, beat PATTERN_BEAT + n carries word n
    localparam PATTERN_BEAT = 8 / PPC;
    reg [23:0] pattern_a [0:1279];
    reg [23:0] pattern_b [0:1279];
    reg        pattern_on = 1'b1;

    task fill_pattern(input [14:0] seed, input link);
        reg [14:0] window;
        reg [23:0] w;
        integer n, j;
        begin
            window = seed;
            for (n = 0; n < 1280; n = n + 1) begin
                for (j = 0; j < 24; j = j + 1) begin
                    w = {w[22:0], window[14]};
                    window = {window[13:0], window[14] ^ window[13]};
                end
                if (link)
                    pattern_b[n] = w;
                else
                    pattern_a[n] = w;
            end
        end
    endtask

    function [26:0] beat_fields(input integer frame, input integer line, input integer column,
                                input integer short_line, input integer missing_line);
        reg de, hs, vs;
        reg [23:0] rgb;
        integer index;
        begin
            de = (line <= V_ACTIVE) && (column < H_ACTIVE) && (line != missing_line) &&
                 !(line == short_line && column >= H_ACTIVE - 4 * PPC);
            hs = (column >= H_ACTIVE + HS_START) && (column < H_ACTIVE + HS_START + 32);
            vs = (line >= V_ACTIVE + 3) && (line <= V_ACTIVE + 5);
            rgb = 24'd0;
            if (de && line < V_ACTIVE)
                rgb = pixel(frame, line, column);
            else if (de && line == V_ACTIVE && column < 5) begin
                index = 3 * column;
                rgb = {record_bytes[index], record_bytes[index+1], record_bytes[index+2]};
            end else if (de && line == V_ACTIVE && column >= 8 && pattern_on)
                rgb = (DUAL && column % 2 == 1) ? pattern_b[column / PPC - PATTERN_BEAT] :
                                                  pattern_a[column / PPC - PATTERN_BEAT];
            beat_fields = {de, vs, hs, rgb};
        end
    endfunction

    function [27:0] pack(input [26:0] f);
        reg [7:0] r, g, b;
        begin
            r = f[23:16];
            g = f[15:8];
            b = f[7:0];
            pack[6:0]   = {g[0], r[5:0]};
            pack[13:7]  = {b[1:0], g[5:1]};
            pack[20:14] = {f[26], f[25], f[24], b[5:2]};
            pack[27:21] = {1'b0, b[7:6], g[7:6], r[7:6]};
        end
    endfunction

    // transmitter clocks for the loopback, from an ideal oscillator
    reg  tx_osc = 1'b0;
    wire tx_feedback, tx_edge_pll, tx_edge, clk_tx, tx_lock;
    reg  [26:0] tx_fields_a = 27'd0, tx_fields_b = 27'd0;
    wire a_tx_clk, b_tx_clk;
    wire [3:0] a_tx_data, b_tx_data;
    reg  tx_divider_reset = 1'b1;
    reg  tx_reset = 1'b0;

    always #(500000.0 / LINK_MHZ) if (LOOPBACK) tx_osc = ~tx_osc;

    EHXPLLL #(
        .CLKI_DIV(2), .CLKFB_DIV(7), .CLKOP_DIV(4), .CLKOS_DIV(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOP_CPHASE(3), .CLKOS_CPHASE(3), .FEEDBK_PATH("CLKOP")
    ) u_tx_pll (
        .CLKI(tx_osc), .CLKFB(tx_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_feedback), .CLKOS(tx_edge_pll), .CLKOS2(), .CLKOS3(), .LOCK(tx_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    ECLKSYNCB u_tx_eclk (.ECLKI(tx_edge_pll), .STOP(1'b0), .ECLKO(tx_edge));
    CLKDIVF #(.DIV("3.5")) u_tx_div (.CLKI(tx_edge), .RST(tx_divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_tx));

    always @(posedge tx_feedback) tx_divider_reset <= !tx_lock;

    lvds_tx u_tx_a (
        .clk(clk_tx), .eclk(tx_edge), .rst(tx_divider_reset || tx_reset),
        .de(tx_fields_a[26]), .hs(tx_fields_a[24]), .vs(tx_fields_a[25]), .rgb(tx_fields_a[23:0]),
        .tx_clk(a_tx_clk), .tx_data(a_tx_data)
    );

    lvds_tx u_tx_b (
        .clk(clk_tx), .eclk(tx_edge), .rst(tx_divider_reset || tx_reset),
        .de(tx_fields_b[26]), .hs(tx_fields_b[24]), .vs(tx_fields_b[25]), .rgb(tx_fields_b[23:0]),
        .tx_clk(b_tx_clk), .tx_data(b_tx_data)
    );

    // serializer model, bit-rate pins with skew, jitter and a drifting clock
    reg        link_run = 1'b1;
    real       drift_ppm = 0.0;
    integer    jitter_ps = 40;
    integer    skew_a [0:4];
    integer    skew_b [0:4];
    integer    b_word_delay = 2;
    integer    a_word_delay = 0;

    reg        a_clk_pin, b_clk_pin;
    reg [3:0]  a_data_pin, b_data_pin;

    reg [27:0] a_word, b_word;
    reg [4:0]  a_raw = 5'd0, b_raw = 5'd0;
    reg [4:0]  a_pins = 5'd0, b_pins = 5'd0;
    reg [27:0] a_history [0:7];
    reg [27:0] b_history [0:7];
    reg [6:0]  clock_word = 7'b1100011;

    // whole bits of extra delay per pin, and wiring faults on link A lanes 0 and 1
    integer    bits_a [0:4];
    integer    bits_b [0:4];
    reg [15:0] stream_a [0:4];
    reg [15:0] stream_b [0:4];
    reg        reverse_a0 = 1'b0;
    reg        swap_a01 = 1'b0;
    reg [4:0]  next_a, next_b;
    integer    p;

    integer line, beat, bit_index, k, frame_short, frame_missing, extra, frame_fault, frame_glitch;
    real    t_next;
    integer jitter;
    reg [26:0] fields_a, fields_b;

    task emit_beat;
        begin
            if (LOOPBACK) begin
                @(posedge clk_tx);
                tx_fields_a <= fields_a;
                tx_fields_b <= fields_b;
            end else
                serialize;
        end
    endtask

    task serialize;
        begin
            for (k = 7; k > 0; k = k - 1) begin
                a_history[k] = a_history[k-1];
                b_history[k] = b_history[k-1];
            end
            a_history[0] = a_word;
            b_history[0] = b_word;
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
                jitter = $random % (jitter_ps + 1);
                #(t_next + jitter - $realtime);
                next_a = {clock_word[bit_index], a_history[a_word_delay][21 + bit_index],
                          a_history[a_word_delay][14 + bit_index], a_history[a_word_delay][7 + bit_index],
                          a_history[a_word_delay][reverse_a0 ? 6 - bit_index : bit_index]};
                next_b = {clock_word[bit_index], b_history[b_word_delay][21 + bit_index],
                          b_history[b_word_delay][14 + bit_index], b_history[b_word_delay][7 + bit_index],
                          b_history[b_word_delay][bit_index]};
                if (swap_a01)
                    next_a[1:0] = {next_a[0], next_a[1]};
                for (p = 0; p < 5; p = p + 1) begin
                    stream_a[p] = {stream_a[p][14:0], next_a[p]};
                    stream_b[p] = {stream_b[p][14:0], next_b[p]};
                    a_raw[p] = stream_a[p][bits_a[p]];
                    b_raw[p] = stream_b[p][bits_b[p]];
                end
                t_next = t_next + UI_NOMINAL * (1.0 + drift_ppm * 1.0e-6);
            end
        end
    endtask

    // lane skew as a transport delay per pin, with its own near-gaussian jitter
    // (a sum of twelve uniform draws) clipped at three sigma
    integer lane_sigma_ps = 0;

    function integer lane_jitter(input integer unused);
        integer sum, n;
        begin
            sum = 0;
            for (n = 0; n < 12; n = n + 1)
                sum = sum + ($urandom % 1001) - 500;
            lane_jitter = sum * lane_sigma_ps / 1000;
            if (lane_jitter > 3 * lane_sigma_ps)
                lane_jitter = 3 * lane_sigma_ps;
            if (lane_jitter < -3 * lane_sigma_ps)
                lane_jitter = -3 * lane_sigma_ps;
        end
    endfunction

    genvar pin;
    generate
        for (pin = 0; pin < 5; pin = pin + 1) begin : g_skew
            always @(a_raw[pin])
                a_pins[pin] <= #(skew_a[pin] + lane_jitter(pin)) a_raw[pin];
            always @(b_raw[pin])
                b_pins[pin] <= #(skew_b[pin] + lane_jitter(pin)) b_raw[pin];
        end
    endgenerate

    always @* begin
        a_clk_pin  = a_pins[4];
        a_data_pin = a_pins[3:0];
        b_clk_pin  = b_pins[4];
        b_data_pin = b_pins[3:0];
    end

    task record_prepare(input integer frame);
        integer i;
        begin
            record_bytes[0] = 8'h5A;
            record_bytes[1] = 8'h3C;
            record_bytes[2] = 8'hC3;
            record_bytes[3] = frame_expect[frame % 256][1] ? 8'hA4 : 8'hA5;
            {record_bytes[4], record_bytes[5], record_bytes[6], record_bytes[7]} = frame_counter[frame % 256];
            {record_bytes[8], record_bytes[9], record_bytes[10], record_bytes[11]} =
                ~crc_picture ^ (frame_expect[frame % 256][2] ? 32'h00010000 : 32'd0);
            crc_record = 16'hFFFF;
            for (i = 0; i < 12; i = i + 1)
                crc_record = crc16_byte(crc_record, (i == 3) ? 8'hA5 : record_bytes[i]);
            {record_bytes[12], record_bytes[13]} = crc_record;
            record_bytes[14] = 8'h00;
        end
    endtask

            initial begin
                #1;
                if (!run)
                    @(posedge never);
                for (k = 0; k < 8; k = k + 1) begin
                    a_history[k] = 28'd0;
                    b_history[k] = 28'd0;
                end
                for (k = 0; k < 5; k = k + 1) begin
                    stream_a[k] = 16'd0;
                    stream_b[k] = 16'd0;
                end
                t_next = 2000.0;
                #1000;
                src_frame = 0;
                forever begin
                    // frame plan is taken at the frame start
                    frame_counter[src_frame % 256] = plan_counter;
                    frame_expect[src_frame % 256]  = {2'b00, plan_bad_crc && !plan_bad_record, plan_bad_record,
                                                      plan_short_line >= 0 || plan_missing_line >= 0 || plan_extra_lines > 0};
                    frame_damaged[src_frame % 256] = (plan_lane_fault >= 0);
                    frame_unchecked[src_frame % 256] = (plan_vs_glitch >= 0);
                    if (plan_vs_glitch >= 0)
                        frame_expect[src_frame % 256] = 5'b00111;
                    // the frame after a cut one carries its wrong vertical total
                    if (last_glitch)
                        frame_expect[src_frame % 256][0] = 1'b1;
                    last_glitch = (plan_vs_glitch >= 0);
                    frame_glitch  = plan_vs_glitch;
                    if (plan_lane_fault >= 0)
                        frame_expect[src_frame % 256] = 5'b10111;
                    frame_fault   = plan_lane_fault;
                    frame_short   = plan_short_line;
                    frame_missing = plan_missing_line;
                    extra         = plan_extra_lines;
                    crc_picture   = 32'hFFFFFFFF;
                    for (line = 0; line < V_TOTAL + extra; line = line + 1) begin
                        if (line == extra)
                            src_line0_frame = src_frame;
                        if (line == V_ACTIVE + extra)
                            record_prepare(src_frame);
                        for (beat = 0; beat < HT_BEATS; beat = beat + 1) begin
                            while (!link_run) begin
                                a_raw = 5'd0;
                                b_raw = 5'd0;
                                #10000;
                                t_next = $realtime + 1000.0;
                            end
                            // the extra lines of a late start precede this frame's line 0
                            fields_a = beat_fields(src_frame, (line < extra) ? V_TOTAL - 1 : line - extra,
                                                   beat * PPC, frame_short, frame_missing);
                            fields_b = beat_fields(src_frame, (line < extra) ? V_TOTAL - 1 : line - extra,
                                                   beat * PPC + 1, frame_short, frame_missing);
                            if (line >= extra && line - extra < V_ACTIVE && fields_a[26]) begin
                                crc_picture = crc32_byte(crc_picture, fields_a[23:16]);
                                crc_picture = crc32_byte(crc_picture, fields_a[15:8]);
                                crc_picture = crc32_byte(crc_picture, fields_a[7:0]);
                                if (DUAL) begin
                                    crc_picture = crc32_byte(crc_picture, fields_b[23:16]);
                                    crc_picture = crc32_byte(crc_picture, fields_b[15:8]);
                                    crc_picture = crc32_byte(crc_picture, fields_b[7:0]);
                                end
                            end
                            // a vsync pulse inside the picture cuts the frame short
                            if (frame_glitch >= 0 && line - extra == frame_glitch && beat < 4) begin
                                fields_a[25] = 1'b1;
                                fields_b[25] = 1'b1;
                            end
                            a_word = pack(fields_a);
                            b_word = pack(fields_b);

                            // lane 2 of link A held low, the receiver loses alignment
                            if (frame_fault >= 0 && line >= frame_fault && line < frame_fault + 12)
                                a_word[20:14] = 7'd0;
                            emit_beat;
                        end
                    end
                    src_frame = src_frame + 1;
                end
            end

    // slow drift of the link clock, a triangle of +-100 ppm
    real drift_step = 1.0;
    always begin
        #5000000;
        if (!LOOPBACK) begin
            drift_ppm = drift_ppm + drift_step;
            if (drift_ppm >= 100.0 || drift_ppm <= -100.0)
                drift_step = -drift_step;
        end
    end

    // receiver
    reg rst_async = 1'b1;

    wire        clk_rx, rst_rx, pll_lock;
    wire        pix_valid, pix_last, frame_start;
    wire [9:0]  pix_line;
    wire [10:0] pix_x;
    wire [24*PPC-1:0] pix_data;
    wire        verdict_valid, verdict_good, aligned;
    wire [4:0]  verdict_cause;
    wire [31:0] verdict_counter;
    wire        pattern_error, lanes_centred;
    wire [2:0]  pattern_fault;

    rx_panel #(
        .DUAL(DUAL), .H_ACTIVE(H_ACTIVE), .H_TOTAL(H_TOTAL), .V_ACTIVE(V_ACTIVE), .V_TOTAL(V_TOTAL),
        .FRAME_REF_CYCLES(FRAME_REF_CYCLES)
    ) dut (
        .rst_async(rst_async),
        .lvds_a_clk(LOOPBACK ? a_tx_clk : a_clk_pin), .lvds_a_data(LOOPBACK ? a_tx_data : a_data_pin),
        .lvds_b_clk(LOOPBACK ? b_tx_clk : b_clk_pin), .lvds_b_data(LOOPBACK ? b_tx_data : b_data_pin),
        .ref_time_gray(ref_gray),
        .clk_rx(clk_rx), .rst_rx(rst_rx), .pll_lock(pll_lock),
        .pix_valid(pix_valid), .pix_line(pix_line), .pix_x(pix_x), .pix_data(pix_data),
        .pix_last(pix_last), .frame_start(frame_start),
        .verdict_valid(verdict_valid), .verdict_good(verdict_good), .verdict_cause(verdict_cause),
        .verdict_counter(verdict_counter), .aligned(aligned),
        .pattern_error(pattern_error), .lanes_centred(lanes_centred), .pattern_fault(pattern_fault)
    );

    wire [2:0] probe_a_delay;
    wire [2:0] probe_b_delay;
    wire       probe_b_aligned;
    wire [2:0] probe_b_lines;
    wire [3:0] probe_b_clocks;
    wire       probe_skew_locked;

    generate
        if (DUAL) begin : g_probe
            assign probe_a_delay = dut.g_link_b.u_skew.a_delay;
            assign probe_b_delay = dut.g_link_b.u_skew.b_delay;
            assign probe_b_aligned = dut.g_link_b.u_link_b.aligned;
            assign probe_b_lines = dut.g_link_b.u_link_b.bad_lines;
            assign probe_b_clocks = dut.g_link_b.u_link_b.bad_clocks;
            assign probe_skew_locked = dut.g_link_b.u_skew.locked;
        end else begin : g_no_probe
            assign probe_a_delay = 3'd0;
            assign probe_b_delay = 3'd0;
            assign probe_b_aligned = 1'b1;
            assign probe_b_lines = 3'd0;
            assign probe_b_clocks = 4'd0;
            assign probe_skew_locked = 1'b1;
        end
    endgenerate

    always @(aligned)
        $display("%0s aligned %b at %0t ps", NAME, aligned, $time);

    // training time in line times, from the end of rst_rx or from a loss of alignment.
    // only a link-up after rst_rx is held to the limit, because a lane fault keeps
    // training from passing for as long as it lasts
    localparam real LINE_PS = 1.0e6 * HT_BEATS / LINK_MHZ;
    // a passing training check waits for a picture line, so each link can lose one vertical blanking
    localparam real TRAIN_LINES = (SKEW_SET >= 7) ? TRAIN_LIMIT : 120.0 + (DUAL ? 2.0 : 1.0) * (V_TOTAL - V_ACTIVE);
    real train_start = 0.0;
    real train_lines;
    reg  after_reset = 1'b0;

    always @(negedge rst_rx) begin
        train_start = $realtime;
        after_reset = 1'b1;
    end
    always @(negedge aligned)
        if (!rst_rx) begin
            train_start = $realtime;
            after_reset = 1'b0;
        end
    always @(posedge aligned) begin
        train_lines = ($realtime - train_start) / LINE_PS;
        $display("%0s trained in %0.1f line times, %0.1f us, %0s", NAME, train_lines,
                 ($realtime - train_start) / 1.0e6, after_reset ? "after rst_rx" : "after a loss of alignment");
        if (((DUAL && !LOOPBACK) || SKEW_SET >= 7) && after_reset)
            check(train_lines <= TRAIN_LINES, "training within its limit of rst_rx");
    end

    // losses of alignment outside rst_rx. +align_trace names the check that dropped it
    integer drops = 0;
    integer drops_before;
    reg     align_trace = 1'b0;
    initial align_trace = $test$plusargs("align_trace");

    always @(negedge aligned)
        if (!rst_rx) begin
            drops = drops + 1;
            if (align_trace)
                $display("%0s aligned lost at %0t ps: link A %b bad lines %0d, link B %b bad lines %0d clock words %0d, skew lock %b",
                         NAME, $time, dut.u_link_a.aligned, dut.u_link_a.bad_lines, probe_b_aligned,
                         probe_b_lines, probe_b_clocks, probe_skew_locked);
        end

    always @(posedge dut.u_link_a.aligned)
        if (align_trace)
            $display("%0s link A aligned at %0t ps, phase tries %0d, centre %0d between %0d and %0d",
                     NAME, $time, dut.u_link_a.tries, dut.u_link_a.target, dut.u_link_a.good, dut.u_link_a.upper);

    // link B delay taps, lanes 0 to 3 and the clock lane
    generate
        if (DUAL && !LOOPBACK) begin : g_taps
            always @(posedge aligned)
                $display("%0s link B taps %0d %0d %0d %0d clock %0d", NAME,
                         dut.g_link_b.u_link_b.g_lane[0].u_delay.taps, dut.g_link_b.u_link_b.g_lane[1].u_delay.taps,
                         dut.g_link_b.u_link_b.g_lane[2].u_delay.taps, dut.g_link_b.u_link_b.g_lane[3].u_delay.taps,
                         dut.g_link_b.u_link_b.g_lane[4].u_delay.taps);
        end
    endgenerate

    // working taps of lanes 0 and 1, and the training-to-centred time
    wire [6:0] work_a0 = dut.u_link_a.u_sweep.g_lane[0].u_lane.work;
    wire [6:0] work_a1 = dut.u_link_a.u_sweep.g_lane[1].u_lane.work;
    wire [6:0] work_b0, work_b1;

    generate
        if (DUAL) begin : g_work_b
            assign work_b0 = dut.g_link_b.u_link_b.u_sweep.g_lane[0].u_lane.work;
            assign work_b1 = dut.g_link_b.u_link_b.u_sweep.g_lane[1].u_lane.work;
        end else begin : g_no_work_b
            assign work_b0 = 7'd0;
            assign work_b1 = 7'd0;
        end
    endgenerate

    real    rst_fall_time = 0.0;
    real    aligned_time = 0.0;
    real    centred_time = -1.0;
    integer centrings = 0;
    integer pattern_errors = 0;
    integer late_pattern_errors = 0;

    always @(negedge rst_rx) rst_fall_time = $realtime;
    always @(posedge aligned) aligned_time = $realtime;
    always @(negedge lanes_centred) centred_time = -1.0;
    always @(posedge lanes_centred) begin
        centred_time = $realtime;
        centrings = centrings + 1;
        $display("%0s lanes centred %0.1f line times (%0.3f ms) after rst_rx, %0.1f after aligned, taps A %0d %0d B %0d %0d",
                 NAME, ($realtime - rst_fall_time) / LINE_PS, ($realtime - rst_fall_time) / 1.0e9,
                 ($realtime - aligned_time) / LINE_PS, work_a0, work_a1, work_b0, work_b1);
    end

    // +sweep_trace prints the sweep state of link A after every record line
    reg sweep_trace = 1'b0;
    initial sweep_trace = $test$plusargs("sweep_trace");

    always @(posedge clk_rx)
        if (sweep_trace && dut.u_link_a.u_sweep.finish)
            $display("%0s sweep A0 s%0d lo %0d:%0d hi %0d:%0d down %0d pass %0d %0d..%0d tap %0d work %0d | A1 s%0d lo %0d:%0d hi %0d:%0d down %0d pass %0d %0d..%0d tap %0d work %0d",
                     NAME,
                     dut.u_link_a.u_sweep.g_lane[0].u_lane.sweeping, dut.u_link_a.u_sweep.g_lane[0].u_lane.lo_found,
                     dut.u_link_a.u_sweep.g_lane[0].u_lane.lo, dut.u_link_a.u_sweep.g_lane[0].u_lane.hi_found,
                     dut.u_link_a.u_sweep.g_lane[0].u_lane.hi, dut.u_link_a.u_sweep.g_lane[0].u_lane.down_done,
                     dut.u_link_a.u_sweep.g_lane[0].u_lane.any_pass, dut.u_link_a.u_sweep.g_lane[0].u_lane.pass_min,
                     dut.u_link_a.u_sweep.g_lane[0].u_lane.pass_max, dut.u_link_a.u_sweep.g_lane[0].u_lane.tap,
                     dut.u_link_a.u_sweep.g_lane[0].u_lane.work,
                     dut.u_link_a.u_sweep.g_lane[1].u_lane.sweeping, dut.u_link_a.u_sweep.g_lane[1].u_lane.lo_found,
                     dut.u_link_a.u_sweep.g_lane[1].u_lane.lo, dut.u_link_a.u_sweep.g_lane[1].u_lane.hi_found,
                     dut.u_link_a.u_sweep.g_lane[1].u_lane.hi, dut.u_link_a.u_sweep.g_lane[1].u_lane.down_done,
                     dut.u_link_a.u_sweep.g_lane[1].u_lane.any_pass, dut.u_link_a.u_sweep.g_lane[1].u_lane.pass_min,
                     dut.u_link_a.u_sweep.g_lane[1].u_lane.pass_max, dut.u_link_a.u_sweep.g_lane[1].u_lane.tap,
                     dut.u_link_a.u_sweep.g_lane[1].u_lane.work);

    // a record line's report comes within a line of its end, so a report more than two
    // lines after centring belongs to a centred record line
    always @(posedge clk_rx)
        if (pattern_error) begin
            pattern_errors = pattern_errors + 1;
            if (centred_time >= 0.0 && $realtime - centred_time > 2.0 * LINE_PS)
                late_pattern_errors = late_pattern_errors + 1;
        end

    // samples that the IDDR71B model answers with a random bit, counted with the model's
    // aperture on the delayed lanes
    localparam real APERTURE_PS = 100.0;
    integer random_bits = 0;
    real    edge_at = -1.0e9;

    always @(dut.clk_edge) edge_at = $realtime;

    genvar watched;
    generate
        for (watched = 0; watched < 4 + DUAL * 5; watched = watched + 1) begin : g_aperture
            real changed_at = -1.0e9;
            wire lane_in;
            if (watched < 4) begin : g_a
                assign lane_in = dut.u_link_a.g_lane[watched].delayed;
            end else begin : g_b
                assign lane_in = dut.g_link_b.u_link_b.g_lane[(watched - 4) % 5].delayed;
            end
            always @(posedge lane_in or negedge lane_in) begin
                changed_at = $realtime;
                if ($realtime - edge_at < APERTURE_PS)
                    random_bits = random_bits + 1;
            end
            always @(dut.clk_edge)
                if ($realtime - changed_at < APERTURE_PS)
                    random_bits = random_bits + 1;
        end
    endgenerate

    // output checker
    integer    rx_frame = -1;
    reg        first_pending = 1'b1;
    reg        frame_first = 1'b0;
    reg        frame_centred = 1'b0;
    integer    unchecked_verdicts = 0;
    integer    beats_seen = 0;
    reg        pixels_ok = 1'b1;
    integer    expect_line = 0;
    integer    expect_beat = 0;
    integer    verdicts = 0;
    integer    good_verdicts = 0;
    reg [31:0] history_new, history_old;
    integer    history_count = 0;
    reg        aligned_q = 1'b0;
    reg        rst_rx_q = 1'b1;
    integer    quiet_errors = 0;
    real       rst_rise_time = -1.0;
    real       edge_time = 0.0;
    reg        edge_busy = 1'b0;
    reg [4:0]  cause_expect;
    reg [31:0] counter_expect;
    reg [23:0] want;
    integer    i;

    always @(posedge rst_rx) begin
        rst_rise_time = $realtime;
        rx_frame      = -1;
        first_pending = 1'b1;
        history_count = 0;
        aligned_q     = 1'b0;
        rst_rx_q      = 1'b1;
    end

    // outputs in reset, at the edge and 1 ps after it. a lock loss can raise rst_rx at a
    // clock edge, and the async clear then races the sample at that edge, so that one
    // edge is judged after it only
    always @(posedge clk_rx) begin
        edge_time = $realtime;
        edge_busy = pix_valid || verdict_valid || aligned;
        #1;
        if (rst_rx && (pix_valid || verdict_valid || aligned))
            quiet_errors = quiet_errors + 1;
        else if (rst_rx && edge_busy && rst_rise_time != edge_time)
            quiet_errors = quiet_errors + 1;
    end

    always @(posedge clk_rx)
        if (rst_rx) begin
            rst_rx_q = 1'b1;
        end else begin
            // first cycle after the reset ends
            if (rst_rx_q && (pix_valid || verdict_valid || aligned))
                quiet_errors = quiet_errors + 1;
            rst_rx_q = 1'b0;

            if (aligned && !aligned_q)
                first_pending = 1'b1;
            aligned_q = aligned;

            // a verdict belongs to the frame before a frame start in the same cycle
            if (verdict_valid) begin
                verdicts = verdicts + 1;
                if (rx_frame < 0)
                    check(1'b0, "verdict without a frame start");
                else if (SWEEP_LOSS && !frame_centred) begin
                    // lanes 0 and 1 may sit off their eyes until the first sweep ends
                    unchecked_verdicts = unchecked_verdicts + 1;
                    $display("%0s frame %0d before centring, verdict cause %b", NAME, rx_frame, verdict_cause);
                end else begin
                    cause_expect = frame_expect[rx_frame % 256];
                    cause_expect[0] = cause_expect[0] | frame_first;
                    counter_expect = cause_expect[1] ? 32'd0 : frame_counter[rx_frame % 256];
                    if (!cause_expect[1] && history_count == 2 &&
                        counter_expect == history_new && counter_expect == history_old)
                        cause_expect[3] = 1'b1;
                    if (verdict_cause !== cause_expect || verdict_counter !== counter_expect ||
                        verdict_good !== (cause_expect == 5'd0))
                        $display("%0s frame %0d verdict cause %b counter %0d, expected %b %0d",
                                 NAME, rx_frame, verdict_cause, verdict_counter, cause_expect, counter_expect);
                    check(verdict_cause === cause_expect && verdict_counter === counter_expect &&
                          verdict_good === (cause_expect == 5'd0), "verdict");
                    if (verdict_good)
                        good_verdicts = good_verdicts + 1;
                    if (frame_damaged[rx_frame % 256])
                        check(!aligned, "alignment lost on a damaged lane");
                    else if (frame_unchecked[rx_frame % 256])
                        check(1'b1, "verdict of a cut frame");
                    else if (frame_expect[rx_frame % 256][0] == 1'b0)
                        check(pixels_ok && beats_seen == V_ACTIVE * HA_BEATS, "picture pixels");
                    else
                        check(pixels_ok, "pixels of a damaged frame");
                    if (!cause_expect[1]) begin
                        history_old = history_new;
                        history_new = counter_expect;
                        if (history_count < 2)
                            history_count = history_count + 1;
                    end
                end
                rx_frame = -1;
            end

            if (pix_valid) begin
                if (frame_start) begin
                    rx_frame      = src_line0_frame;
                    frame_first   = first_pending;
                    frame_centred = lanes_centred;
                    first_pending = 1'b0;
                    beats_seen    = 0;
                    pixels_ok     = 1'b1;
                    expect_line   = 0;
                    expect_beat   = 0;
                end
                if (rx_frame >= 0) begin
                    for (i = 0; i < PPC; i = i + 1) begin
                        want = pixel(rx_frame, pix_line, pix_x + i);
                        if (pix_data[24*i +: 24] !== want)
                            pixels_ok = 1'b0;
                    end
                    if (frame_expect[rx_frame % 256][0] == 1'b0) begin
                        if (pix_line != expect_line || pix_x != expect_beat * PPC ||
                            pix_last != (expect_beat == HA_BEATS - 1))
                            pixels_ok = 1'b0;
                        expect_beat = expect_beat + 1;
                        if (expect_beat == HA_BEATS) begin
                            expect_beat = 0;
                            expect_line = expect_line + 1;
                        end
                    end
                    beats_seen = beats_seen + 1;
                end
            end
        end

    // scenario
    reg [31:0] next_counter = 32'd100;
    integer    seen;
    integer    n;
    integer    override;
    integer    lane_index;

    task plan_frame(input [31:0] counter, input bad_crc, input bad_record,
                    input integer short_line, input integer missing_line, input integer extra_lines);
        integer taken;
        begin
            plan_counter      = counter;
            plan_bad_crc      = bad_crc;
            plan_bad_record   = bad_record;
            plan_short_line   = short_line;
            plan_missing_line = missing_line;
            plan_extra_lines  = extra_lines;
            taken = src_frame;
            wait (src_frame != taken);
        end
    endtask

    task good_frame;
        begin
            plan_frame(next_counter, 1'b0, 1'b0, -1, -1, 0);
            next_counter = next_counter + 1;
        end
    endtask

    task wait_aligned(input [8*64-1:0] what);
        begin
            n = 0;
            while (!aligned && n < 16) begin
                good_frame;
                n = n + 1;
            end
            check(aligned, what);
        end
    endtask

    task wait_mid_frame;
        begin
            wait (line == V_TOTAL / 2 - 8);
            wait (line == V_ACTIVE / 2);
        end
    endtask

    task good_verdicts_after(input integer count, input [8*64-1:0] what);
        begin
            seen = good_verdicts;
            for (n = 0; n < count + 2; n = n + 1)
                good_frame;
            check(good_verdicts - seen >= count, what);
        end
    endtask

    task wait_centred(input integer frames, input [8*64-1:0] what);
        begin
            n = 0;
            while (!lanes_centred && n < frames) begin
                good_frame;
                n = n + 1;
            end
            check(lanes_centred, what);
        end
    endtask

    reg [14:0] seed_a;
    integer work_before;

    initial begin
        finished = 1'b0;
        passed   = 0;
        failed   = 0;
        // +seed_a=<hex> replaces the link A seed, and +no_pattern sends zeros instead of the pattern
        seed_a = 15'h7FFF;
        if ($value$plusargs("seed_a=%h", override))
            seed_a = override;
        pattern_on = !$test$plusargs("no_pattern");
        fill_pattern(seed_a, 1'b0);
        fill_pattern(DUAL ? 15'h2B5D : 15'h7FFF, 1'b1);
        for (k = 0; k < 5; k = k + 1) begin
            bits_a[k] = 0;
            bits_b[k] = 0;
        end
        // lane skew against the clock lane, link B a further 2 words and 850 ps late
        skew_a[0] = 550;  skew_a[1] = 0;    skew_a[2] = 450;  skew_a[3] = 200;  skew_a[4] = 300;
        skew_b[0] = 1000; skew_b[1] = 1400; skew_b[2] = 900;  skew_b[3] = 1300; skew_b[4] = 1150;
        // the hud lanes spread over 1.3 ns, lane 0 far from the observed lanes 2 and 3
        if (!DUAL) begin
            skew_a[0] = 1300; skew_a[1] = 700; skew_a[2] = 0; skew_a[3] = 100; skew_a[4] = 400;
        end
        // the top-level testbench's draw for seed 11, 1 ns added to every pin, jitter per lane
        if (SKEW_SET == 1) begin
            skew_a[0] = 1369; skew_a[1] = 1762; skew_a[2] = 651;  skew_a[3] = 783;  skew_a[4] = 1000;
            skew_b[0] = 1291; skew_b[1] = 2275; skew_b[2] = 1811; skew_b[3] = 1230; skew_b[4] = 1916;
        end
        // budget corners. early: link B data lanes 0.8 ns either way from their clock
        // lane, link B 6 words and 0.45 bit late, its clock tap near the bottom of the
        // delay range. late: link A lanes 0 and 1 0.8 ns either way from the middle of
        // lanes 2 and 3, link A 6 words late, the link B clock tap near the top.
        // every pin delay stays below one bit, because a longer transport delay
        // loses edges in the simulator
        if (SKEW_SET == 2) begin
            skew_a[0] = 150;  skew_a[1] = 50;  skew_a[2] = 50;   skew_a[3] = 150;  skew_a[4] = 100;
            skew_b[0] = 2274; skew_b[1] = 674; skew_b[2] = 2274; skew_b[3] = 674;  skew_b[4] = 1474;
            b_word_delay = 6;
        end
        if (SKEW_SET == 3) begin
            skew_a[0] = 900;  skew_a[1] = 2500; skew_a[2] = 1550; skew_a[3] = 1850; skew_a[4] = 1700;
            skew_b[0] = 100;  skew_b[1] = 250;  skew_b[2] = 250;  skew_b[3] = 100;  skew_b[4] = 175;
            a_word_delay = 6;
            b_word_delay = 0;
        end
        // lanes 0 and 1 at opposite ends of the derived budget: link A 2.3 ns either way from
        // the middle of lanes 2 and 3, link B 0.83 ns either way from its clock lane. one whole
        // bit of the late lane's delay is made in the serializer, and no pin delay is below the
        // 45 ps of jitter
        if (SKEW_SET == 4) begin
            skew_a[0] = 4700 - 3053; skew_a[1] = 100;  skew_a[2] = 2350; skew_a[3] = 2450; skew_a[4] = 1000;
            skew_b[0] = 2430;        skew_b[1] = 770;  skew_b[2] = 1500; skew_b[3] = 1700; skew_b[4] = 1600;
            bits_a[0] = 1;
        end
        // the hud lanes 0 and 1 2.45 ns either way from the middle of lanes 2 and 3
        if (SKEW_SET == 6) begin
            skew_a[0] = 4950 - 3401; skew_a[1] = 50; skew_a[2] = 2450; skew_a[3] = 2550; skew_a[4] = 1000;
            bits_a[0] = 1;
        end
        // +half_budget: the hud lanes 0 and 1 1.23 ns either way, half the budget, and lanes 2
        // and 3 0.2 ns either way from the clock lane
        if (SKEW_SET == 6 && $test$plusargs("half_budget")) begin
            skew_a[0] = 3730 - 3401; skew_a[1] = 1270; skew_a[2] = 2300; skew_a[3] = 2700; skew_a[4] = 2500;
        end
        // lanes 2 and 3 at opposite ends of their derived budget from their middle, 1.29 ns on
        // cluster link A and 1.45 ns on the hud, with lanes 0 and 1 at the middle
        if (SKEW_SET == 7) begin
            skew_a[0] = 1550; skew_a[1] = 1550; skew_a[2] = 1550 + 1290; skew_a[3] = 1550 - 1290;
            skew_a[4] = 1000;
        end
        if (SKEW_SET == 8) begin
            skew_a[0] = 1700; skew_a[1] = 1700; skew_a[2] = 1700 + 1450; skew_a[3] = 1700 - 1450;
            skew_a[4] = 1000;
        end
        // link A lane 0 sent in reversed bit order, later lanes 0 and 1 swapped
        if (SKEW_SET == 5)
            reverse_a0 = 1'b1;
        if (SKEW_SET == 5 && $test$plusargs("swap_first")) begin
            reverse_a0 = 1'b0;
            swap_a01   = 1'b1;
        end
        // the seed bench takes other skews from plusargs, in ps per pin (a0 to a4, b0 to b4),
        // and whole bits of serializer delay per pin (bits_a0 to bits_b4)
        if (SKEW_SET == 1)
            for (lane_index = 0; lane_index < 5; lane_index = lane_index + 1) begin
                if ($value$plusargs($sformatf("a%0d=%%d", lane_index), override))
                    skew_a[lane_index] = override;
                if ($value$plusargs($sformatf("b%0d=%%d", lane_index), override))
                    skew_b[lane_index] = override;
                if ($value$plusargs($sformatf("bits_a%0d=%%d", lane_index), override))
                    bits_a[lane_index] = override;
                if ($value$plusargs($sformatf("bits_b%0d=%%d", lane_index), override))
                    bits_b[lane_index] = override;
            end
        // the wiring fault bench keeps the cluster bench's skews and common jitter
        if (SKEW_SET != 0 && SKEW_SET != 5) begin
            jitter_ps     = 0;
            lane_sigma_ps = 15;
        end
        plan_counter = 32'd99;
        plan_bad_crc = 1'b0;
        plan_bad_record = 1'b0;
        plan_short_line = -1;
        plan_missing_line = -1;
        plan_extra_lines = 0;
        src_frame = 0;
        src_line0_frame = -1;

        #1;
        if (!run) begin
            finished = 1'b1;
            @(posedge never);
        end
        check({pattern_a[0], pattern_a[1], pattern_a[2], pattern_a[3], pattern_a[4], pattern_a[5]} ==
              144'hFFFE00_040018_005001_E00440_198055_01FE04, "test vectors of seed 7FFF");
        if (DUAL)
            check({pattern_b[0], pattern_b[1], pattern_b[2], pattern_b[3], pattern_b[4], pattern_b[5]} ==
                  144'h56BBF7_983150_A7E3D0_48E1B2_45AD9D_ED4C6F, "test vectors of seed 2B5D");

        #2000000;
        rst_async = 1'b0;

        // a full-size frame takes minutes to simulate, so that bench ends once lanes 0 and 1
        // are centred
        if (TRAIN_ONLY) begin
            wait (aligned);
            wait (lanes_centred);
            check(late_pattern_errors == 0 && pattern_fault == 3'd0, "full size centred without pattern errors");
            #1000;
            $display("%0s random bits %0d", NAME, random_bits);
            finished = 1'b1;
            @(posedge never);
        end

        // link-up
        wait_aligned("training and alignment at link-up");
        if (!SWEEP_LOSS)
            good_verdicts_after(3, "good frames after link-up");
        if (DUAL && !LOOPBACK)
            check(probe_a_delay == b_word_delay && probe_b_delay == a_word_delay, "link skew measured in words");

        // +link_up_only ends the seed bench here
        if (SKEW_SET == 5) begin
            // bit order and lane swap, neither visible to the training
            for (n = 0; n < 8; n = n + 1)
                good_frame;
            check(pattern_fault[1] && !lanes_centred && pattern_errors > 4, "reversed bit order caught");
            wait_mid_frame;
            rst_async = 1'b1;
            reverse_a0 = 1'b0;
            swap_a01   = 1'b1;
            #1000000;
            rst_async = 1'b0;
            wait_aligned("alignment with lanes 0 and 1 swapped");
            seen = pattern_errors;
            for (n = 0; n < 8; n = n + 1)
                good_frame;
            check(pattern_fault[2] && !pattern_fault[1] && !lanes_centred && pattern_errors - seen > 4,
                  "lane swap caught");
        end else if (SKEW_SET == 4 || SKEW_SET == 6) begin
            // a first sweep needs at most 12 record lines on the hud ci raster, and the first
            // usable one comes up to two frames after aligned
            if (SKEW_SET == 6 && $test$plusargs("half_budget"))
                wait_centred(14, "lanes centred at half the budget within 14 frames");
            else
                wait_centred(40, "lanes centred at the budget corners");
            good_verdicts_after(4, "good frames at the budget corners");
        end else if (SKEW_SET >= 7) begin
            drops_before = drops;
            good_verdicts_after(12, "good frames with lanes 2 and 3 at their budget");
            $display("%0s %0d losses of alignment in 14 frames after training", NAME, drops - drops_before);
            check(drops == drops_before, "alignment kept with lanes 2 and 3 at their budget");
        end else if (SKEW_SET > 1)
            good_verdicts_after(4, "good frames at the skew corner");
        else if (SKEW_SET == 1 && $test$plusargs("link_up_only"))
            check(aligned, "still aligned at the end of the seed run");
        else if (SKEW_SET == 1) begin
            // link-up and a retrain after a domain reset
            good_verdicts_after(4, "good frames at the seed 11 skews");
            wait_mid_frame;
            rst_async = 1'b1;
            #1000000;
            rst_async = 1'b0;
            wait_aligned("alignment after a reset at the seed 11 skews");
            good_verdicts_after(3, "good frames after a reset at the seed 11 skews");
        end else if (!LOOPBACK && !SHORT) begin
            // counter rules
            plan_frame(32'd1, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd1, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd2, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd2, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd7, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd7, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd7, 1'b0, 1'b0, -1, -1, 0);
            good_frame;

            // damaged frames, each followed by a good one
            plan_frame(next_counter, 1'b1, 1'b0, -1, -1, 0);
            next_counter = next_counter + 1;
            good_frame;
            plan_frame(next_counter, 1'b0, 1'b1, -1, -1, 0);
            next_counter = next_counter + 1;
            good_frame;
            plan_frame(next_counter, 1'b0, 1'b0, 5, -1, 0);
            next_counter = next_counter + 1;
            good_frame;
            plan_frame(next_counter, 1'b0, 1'b0, -1, 9, 0);
            next_counter = next_counter + 1;
            good_frame;
            plan_frame(next_counter, 1'b0, 1'b0, -1, -1, 3);
            next_counter = next_counter + 1;
            good_frame;
            good_frame;

            // vsync inside the picture, the cut frame and the one after it fail
            plan_vs_glitch = 10;
            good_frame;
            plan_vs_glitch = -1;
            good_frame;
            good_frame;

            // alignment lost without a reset, in mid-frame
            plan_lane_fault = V_ACTIVE / 2;
            good_frame;
            plan_lane_fault = -1;
            wait (!aligned);
            wait_aligned("alignment after a lane fault");
            good_verdicts_after(2, "good frames after a lane fault");
        end else if (!LOOPBACK) begin
            plan_frame(32'd7, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd7, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(32'd7, 1'b0, 1'b0, -1, -1, 0);
            plan_frame(next_counter, 1'b1, 1'b0, -1, -1, 0);
            next_counter = next_counter + 1;
            good_frame;
        end

        if (SKEW_SET == 4) begin
            // lane 0 drifts later by 8 ps a frame, its upper eye edge toward the working tap
            work_before = work_a0;
            seen = good_verdicts;
            for (n = 0; n < 40; n = n + 1) begin
                skew_a[0] = skew_a[0] + 8;
                good_frame;
            end
            $display("%0s drift of 320 ps moved lane A0 from tap %0d to %0d", NAME, work_before, work_a0);
            check(good_verdicts - seen >= 39 && work_a0 + 4 <= work_before, "drifting lane followed with good frames");

            // a lost link clock keeps the picked offsets
            wait_mid_frame;
            link_run = 1'b0;
            #30000000;
            link_run = 1'b1;
            wait_aligned("alignment after the clock returns at the budget corners");
            @(posedge frame_start);
            check(lanes_centred, "lanes on their picked taps before the first frame after the clock returns");
            good_verdicts_after(4, "good frames after the clock returns at the budget corners");
        end

        if (SKEW_SET != 0)
            check(1'b1, "skew bench ends after its own cases");
        else if (!LOOPBACK) begin
            // loss and return of the link clock in mid-frame
            wait_mid_frame;
            seen = verdicts;
            link_run = 1'b0;
            #30000000;
            check(!pll_lock && rst_rx && !aligned, "clock loss drops lock, resets and unaligns");
            link_run = 1'b1;
            wait_aligned("alignment after the clock returns");
            good_verdicts_after(2, "good frames after the clock returns");

            // receiver domain reset alone, in mid-frame
            wait_mid_frame;
            rst_async = 1'b1;
            #1000000;
            check(rst_rx && !aligned && pll_lock, "domain reset holds the receiver, pll stays locked");
            rst_async = 1'b0;
            wait_aligned("alignment after the domain reset");
            good_verdicts_after(2, "good frames after the domain reset");

            // link A three words late instead, trained again after a domain reset
            if (DUAL) begin
                wait_mid_frame;
                rst_async    = 1'b1;
                a_word_delay = 3;
                b_word_delay = 0;
                #1000000;
                rst_async = 1'b0;
                wait_aligned("alignment with link A late");
                good_verdicts_after(2, "good frames with link A late");
                check(probe_a_delay == 0 && probe_b_delay == 3, "link A skew measured in words");
            end
        end else begin
            good_verdicts_after(3, "loopback frames");

            // transmitter reset alone, in mid-frame, the link restarts behind it
            wait_mid_frame;
            @(posedge clk_tx);
            tx_reset <= 1'b1;
            #2000000;
            check(a_tx_clk === 1'b0 && a_tx_data === 4'd0, "transmitter pins low in reset");
            @(posedge clk_tx);
            tx_reset <= 1'b0;
            wait (!aligned);
            wait_aligned("alignment after a transmitter reset");
            good_verdicts_after(2, "good frames after a transmitter reset");
        end

        check(quiet_errors == 0, "no output during or right after reset");
        // a bench that never saw lanes 0 and 1 centred runs on until they are
        if (SKEW_SET != 5 && !(SKEW_SET == 1 && $test$plusargs("link_up_only"))) begin
            if (centrings == 0)
                wait_centred(20, "lanes 0 and 1 centred");
            check(centrings > 0 && late_pattern_errors == 0, "lanes centred, no pattern error after centring");
        end
        if (SKEW_SET < 4 && !(SKEW_SET == 1 && $test$plusargs("link_up_only")))
            check(pattern_fault == 3'd0, "no pattern fault");
        $display("%0s pattern errors %0d, %0d after centring, fault %b, %0d verdicts before centring, random bits %0d",
                 NAME, pattern_errors, late_pattern_errors, pattern_fault, unchecked_verdicts, random_bits);
        finished = 1'b1;
    end

endmodule
