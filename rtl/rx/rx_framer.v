module rx_framer #(
    parameter PPC = 2,
    parameter H_ACTIVE = 128,
    parameter H_TOTAL = 192,
    parameter V_ACTIVE = 32,
    parameter V_TOTAL = 60,
    parameter HS_START = 16,
    parameter HS_WIDTH = 32,
    parameter FRAME_REF_CYCLES = 3077
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 enable,
    input  wire                 de,
    input  wire                 hs,
    input  wire                 vs,
    input  wire [24*PPC-1:0]    pixels,
    input  wire [23:0]          ref_time,

    output reg                  pix_valid,
    output reg  [9:0]           pix_line,
    output reg  [10:0]          pix_x,
    output reg  [24*PPC-1:0]    pix_data,
    output reg                  pix_last,
    output reg                  frame_start,
    output reg                  verdict_valid,
    output reg                  verdict_good,
    output reg  [4:0]           verdict_cause,
    output reg  [31:0]          verdict_counter
);

    `include "crc.vh"

    localparam integer HA_BEATS  = H_ACTIVE / PPC;
    localparam integer HT_BEATS  = H_TOTAL / PPC;
    localparam integer HS_FIRST  = (H_ACTIVE + HS_START) / PPC;
    localparam integer HS_END    = (H_ACTIVE + HS_START + HS_WIDTH) / PPC;
    localparam integer BYTES     = 3 * PPC;
    localparam integer REC_BEATS = (14 + BYTES - 1) / BYTES;
    localparam integer CRC_BEATS = 12 / BYTES;
    localparam integer PERIOD_LO = FRAME_REF_CYCLES * 996 / 1000;
    localparam integer PERIOD_HI = FRAME_REF_CYCLES * 1004 / 1000;

    localparam [31:0] SYNC_WORD = 32'h5A3CC3A5;

    localparam CAUSE_RECORD = 1, CAUSE_CRC = 2, CAUSE_INCOMPLETE = 4;

    function [31:0] crc32_beat(input [31:0] crc, input [24*PPC-1:0] beat);
        integer k;
        reg [31:0] c;
        begin
            c = crc;
            for (k = 0; k < PPC; k = k + 1) begin
                c = crc32_byte(c, beat[24*k+16 +: 8]);
                c = crc32_byte(c, beat[24*k+8  +: 8]);
                c = crc32_byte(c, beat[24*k    +: 8]);
            end
            crc32_beat = c;
        end
    endfunction

    function [15:0] crc16_beat(input [15:0] crc, input [24*PPC-1:0] beat);
        integer k;
        reg [15:0] c;
        begin
            c = crc;
            for (k = 0; k < PPC; k = k + 1) begin
                c = crc16_byte(c, beat[24*k+16 +: 8]);
                c = crc16_byte(c, beat[24*k+8  +: 8]);
                c = crc16_byte(c, beat[24*k    +: 8]);
            end
            crc16_beat = c;
        end
    endfunction

    // raster position, the horizontal count restarts on every active rise
    reg        de_q;
    reg [10:0] h_q;
    reg [10:0] line;
    reg        counting;
    reg        in_frame;
    reg        vs_seen;

    wire        de_rise = de && !de_q;
    wire [10:0] h_count = (h_q == HT_BEATS - 1) ? 11'd0 : h_q + 1'b1;
    wire [10:0] h = de_rise ? 11'd0 : h_count;
    wire        new_line = (h == 11'd0);
    wire        start = de_rise && vs_seen && enable;
    wire [10:0] line_now = start ? 11'd0 :
                           (new_line && line != 11'h7FF) ? line + 1'b1 : line;

    // expected levels at this beat
    wire de_expect = (line_now <= V_ACTIVE) && (h < HA_BEATS);
    wire hs_expect = (h >= HS_FIRST) && (h < HS_END);
    wire vs_expect = (line_now >= V_ACTIVE + 3) && (line_now <= V_ACTIVE + 5);
    wire beat_bad  = counting && ((de != de_expect && !start) || hs != hs_expect ||
                                  vs != vs_expect || (de_rise && h_count != 11'd0));

    // frame period on the reference count
    reg        ref_valid;
    reg [23:0] ref_last;
    wire [23:0] period = ref_time - ref_last;
    wire        period_bad = !ref_valid || period < PERIOD_LO || period > PERIOD_HI;
    wire        total_bad = !counting || (line + 1'b1 != V_TOTAL);

    // frame check
    reg [31:0]      crc32;
    reg [15:0]      crc16;
    reg [8*14-1:0]  record;
    reg [31:0]      history_new;
    reg [31:0]      history_old;
    reg [1:0]       history_count;
    reg             timing_now;
    reg             timing_next;

    wire        picture_beat = in_frame && de && (line_now < V_ACTIVE) && (h < HA_BEATS);
    wire        record_beat  = in_frame && de && (line_now == V_ACTIVE) && (h < REC_BEATS);
    wire        verdict_beat = in_frame && (line_now == V_ACTIVE) && (h == HA_BEATS);

    wire [31:0] rec_sync    = record[8*14-1 -: 32];
    wire [31:0] rec_counter = record[8*10-1 -: 32];
    wire [31:0] rec_crc32   = record[8*6-1  -: 32];
    wire [15:0] rec_crc16   = record[8*2-1  -: 16];
    wire        rec_valid   = (rec_sync == SYNC_WORD) && (rec_crc16 == crc16);
    wire        crc_bad     = (rec_crc32 != ~crc32);
    wire        stuck       = rec_valid && history_count == 2'd2 &&
                              rec_counter == history_new && rec_counter == history_old;

    integer b, k;

    always @(posedge clk or posedge rst)
        if (rst) begin
            de_q            <= 1'b0;
            h_q             <= HT_BEATS - 1;
            line            <= 11'h7FF;
            counting        <= 1'b0;
            in_frame        <= 1'b0;
            vs_seen         <= 1'b0;
            ref_valid       <= 1'b0;
            ref_last        <= 24'd0;
            crc32           <= 32'hFFFFFFFF;
            crc16           <= 16'hFFFF;
            record          <= {8*14{1'b0}};
            history_new     <= 32'd0;
            history_old     <= 32'd0;
            history_count   <= 2'd0;
            timing_now      <= 1'b0;
            timing_next     <= 1'b1;
            pix_valid       <= 1'b0;
            pix_line        <= 10'd0;
            pix_x           <= 11'd0;
            pix_data        <= {24*PPC{1'b0}};
            pix_last        <= 1'b0;
            frame_start     <= 1'b0;
            verdict_valid   <= 1'b0;
            verdict_good    <= 1'b0;
            verdict_cause   <= 5'd0;
            verdict_counter <= 32'd0;
        end else begin
            pix_valid     <= 1'b0;
            pix_last      <= 1'b0;
            frame_start   <= 1'b0;
            verdict_valid <= 1'b0;

            if (!enable) begin
                // alignment lost, the frame in progress ends here
                if (in_frame) begin
                    verdict_valid   <= 1'b1;
                    verdict_good    <= 1'b0;
                    verdict_cause   <= (5'd1 << CAUSE_INCOMPLETE) | (5'd1 << CAUSE_RECORD) |
                                       (5'd1 << CAUSE_CRC) | {4'd0, timing_now};
                    verdict_counter <= 32'd0;
                end
                de_q        <= 1'b0;
                h_q         <= HT_BEATS - 1;
                line        <= 11'h7FF;
                counting    <= 1'b0;
                in_frame    <= 1'b0;
                vs_seen     <= 1'b0;
                ref_valid   <= 1'b0;
                timing_next <= 1'b1;
            end else begin
                de_q <= de;
                h_q  <= h;
                line <= line_now;
                if (vs)
                    vs_seen <= 1'b1;

                // errors before a frame starts count against that frame
                if (beat_bad && !in_frame)
                    timing_next <= 1'b1;
                if (beat_bad && in_frame)
                    timing_now <= 1'b1;

                // a frame cut short by the next frame start still gets its verdict
                if (start && in_frame) begin
                    verdict_valid   <= 1'b1;
                    verdict_good    <= 1'b0;
                    verdict_cause   <= (5'd1 << CAUSE_RECORD) | (5'd1 << CAUSE_CRC) | 5'd1;
                    verdict_counter <= 32'd0;
                end

                if (start) begin
                    counting    <= 1'b1;
                    in_frame    <= 1'b1;
                    vs_seen     <= 1'b0;
                    ref_valid   <= 1'b1;
                    ref_last    <= ref_time;
                    timing_now  <= timing_next || period_bad || total_bad || beat_bad;
                    timing_next <= 1'b0;
                    crc32       <= 32'hFFFFFFFF;
                    crc16       <= 16'hFFFF;
                end

                if (picture_beat || (start && V_ACTIVE > 0)) begin
                    pix_valid   <= 1'b1;
                    pix_line    <= line_now[9:0];
                    pix_x       <= h * PPC;
                    pix_data    <= pixels;
                    pix_last    <= (h == HA_BEATS - 1);
                    frame_start <= start;
                    crc32       <= crc32_beat(start ? 32'hFFFFFFFF : crc32, pixels);
                end

                if (record_beat) begin
                    for (b = 0; b < REC_BEATS; b = b + 1)
                        if (h == b)
                            for (k = 0; k < BYTES; k = k + 1)
                                if (b * BYTES + k < 14)
                                    record[8*(13 - b*BYTES - k) +: 8] <= pixels[24*(k/3) + 8*(2 - k%3) +: 8];
                    if (h < CRC_BEATS)
                        crc16 <= crc16_beat(crc16, pixels);
                end

                if (verdict_beat) begin
                    in_frame        <= 1'b0;
                    verdict_valid   <= 1'b1;
                    verdict_good    <= !(timing_now || beat_bad) && rec_valid && !crc_bad && !stuck;
                    verdict_cause   <= {1'b0, stuck, crc_bad, !rec_valid, timing_now || beat_bad};
                    verdict_counter <= rec_valid ? rec_counter : 32'd0;
                    record          <= {8*14{1'b0}};
                    if (rec_valid) begin
                        history_old   <= history_new;
                        history_new   <= rec_counter;
                        history_count <= (history_count == 2'd2) ? 2'd2 : history_count + 1'b1;
                    end
                end
            end
        end

endmodule
