module out_panel #(
    parameter DUAL     = 1,
    parameter H_ACTIVE = 1920,
    parameter H_TOTAL  = 2080,
    parameter V_ACTIVE = 720,
    parameter V_TOTAL  = 750
) (
    input  wire                        clk_out,
    input  wire                        rst_out,
    input  wire                        clk_ctrl,
    input  wire                        rst_ctrl,

    input  wire [2:0]                  pattern_select,
    input  wire [23:0]                 pattern_colour,

    output wire [9:0]                  ls_rd_line,
    output wire [10:0]                 ls_rd_x,
    input  wire [(DUAL ? 48 : 24)-1:0] ls_rd_data,
    input  wire                        ls_line_ok,
    input  wire                        in_frame_start_out,

    output wire                        dl_rd_slot,
    output wire [10:0]                 dl_rd_x,
    input  wire [(DUAL ? 48 : 24)-1:0] dl_rd_data,
    input  wire                        dl_valid,
    input  wire                        dl_limp,

    output reg                         ot_line_start,
    output wire [9:0]                  ot_line,
    output reg                         ot_boundary,
    output reg                         ot_locked,

    input  wire                        sv_hold,
    input  wire                        in_aligned,

    output reg                         vid_de,
    output reg                         vid_hs,
    output reg                         vid_vs,
    output reg  [10:0]                 vid_x,
    output reg  [9:0]                  vid_y,
    output reg  [(DUAL ? 48 : 24)-1:0] vid_data,

    output reg  [2:0]                  frame_source,
    output reg                         frame_live_complete
);

    localparam PPC      = DUAL ? 2 : 1;
    localparam WIDTH    = 24 * PPC;
    localparam HA_CLK   = H_ACTIVE / PPC;
    localparam HT_CLK   = H_TOTAL / PPC;
    localparam HS_FIRST = (H_ACTIVE + (DUAL ? 16 : 24)) / PPC;
    localparam HS_LAST  = HS_FIRST + 32 / PPC - 1;

    // vertical blanking limits in lines
    localparam B_NOMINAL = V_TOTAL - V_ACTIVE;
    localparam B_MIN     = 10;
    localparam B_MAX     = B_NOMINAL + V_TOTAL / 5;

    // lock window and loss limit in output clocks
    localparam T_LO       = (HT_CLK + 9) / 10;
    localparam T_HI       = (13 * HT_CLK) / 10 - 16;
    localparam NOMINAL    = V_TOTAL * HT_CLK;
    localparam LOSS_LIMIT = NOMINAL + NOMINAL / 16;
    localparam PERIOD_MIN = NOMINAL - NOMINAL / 8;
    localparam AGE_MAX    = LOSS_LIMIT + 1;
    localparam FRAME_MIN  = (V_ACTIVE + B_MIN) * HT_CLK;
    localparam FRAME_MAX  = (V_ACTIVE + B_MAX) * HT_CLK;
    localparam WAIT_MAX   = (B_MAX - B_MIN) * HT_CLK;

    // input status

    wire aligned;
    wire hold_request;

    sync_bit u_aligned (
        .clk (clk_out),
        .rst (rst_out),
        .d   (in_aligned),
        .q   (aligned)
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_hold (
        .clk (clk_out),
        .rst (rst_out),
        .d   (sv_hold),
        .q   (hold_request)
    );

    reg [23:0] age;
    reg [23:0] period;
    reg        period_known;
    reg        pending;

    wire present = aligned && age <= LOSS_LIMIT;

    // raster counters

    reg [10:0] h;
    reg [9:0]  v;

    wire       line_end  = h == HT_CLK - 1;
    wire       blanking  = v >= V_ACTIVE;
    wire [9:0] blank_done = v - V_ACTIVE + 1'b1;

    // lock decision at the end of each blanking line

    reg trim;

    wire window  = pending && age >= T_LO && age <= T_HI;
    wire waiting = pending && age < T_LO;

    reg start_frame;

    always @(*) begin
        start_frame = 1'b0;
        if (blanking && blank_done >= B_MIN) begin
            if (!present)
                start_frame = blank_done >= B_NOMINAL;
            else if (window)
                start_frame = 1'b1;
            else if (blank_done >= B_MAX)
                start_frame = 1'b1;
            else if (!waiting)
                start_frame = trim;
        end
    end

    wire       new_frame = line_end && start_frame;
    wire [9:0] v_next    = new_frame ? 10'd0 : v + 1'b1;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            h <= HT_CLK - 1;
            v <= V_ACTIVE - 1;
        end else if (line_end) begin
            h <= 11'd0;
            v <= v_next;
        end else
            h <= h + 1'b1;

    // input frame age, period and lock state

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            age          <= AGE_MAX;
            period       <= NOMINAL;
            period_known <= 1'b0;
            pending      <= 1'b0;
            ot_locked    <= 1'b0;
        end else begin
            if (in_frame_start_out && aligned) begin
                age <= 24'd0;
                if (age <= LOSS_LIMIT && age >= PERIOD_MIN) begin
                    period       <= age + 1'b1;
                    period_known <= 1'b1;
                end
            end else if (age != AGE_MAX)
                age <= age + 1'b1;

            if (in_frame_start_out && aligned)
                pending <= 1'b1;
            else if (new_frame || !present)
                pending <= 1'b0;

            if (!present)
                ot_locked <= 1'b0;
            else if (new_frame)
                ot_locked <= window;
        end

    // slew direction, found once a frame during blanking line VA+9 by
    // counting the frames that trimming and stretching each need (at most
    // eight clocks); until a period has been measured only stretching is
    // used, because its bound does not depend on the period
    reg signed [25:0] late;
    reg signed [25:0] early;
    reg signed [25:0] gain_trim;
    reg signed [25:0] gain_stretch;
    reg        [2:0]  frames_trim;
    reg        [2:0]  frames_stretch;
    reg               counting;

    wire [25:0] age_next = {2'b00, age} + HT_CLK;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            late           <= 26'sd0;
            early          <= 26'sd0;
            gain_trim      <= 26'sd0;
            gain_stretch   <= 26'sd0;
            frames_trim    <= 3'd1;
            frames_stretch <= 3'd1;
            counting       <= 1'b0;
            trim           <= 1'b0;
        end else if (line_end && v_next == V_ACTIVE + B_MIN - 1) begin
            late           <= $signed(age_next) - T_HI;
            early          <= $signed({2'b00, period}) - $signed(age_next) + T_LO - WAIT_MAX;
            gain_trim      <= $signed({2'b00, period}) - FRAME_MIN;
            gain_stretch   <= FRAME_MAX - $signed({2'b00, period});
            frames_trim    <= 3'd1;
            frames_stretch <= 3'd1;
            counting       <= 1'b1;
        end else if (counting) begin
            if (late > 0 && frames_trim != 3'd7) begin
                late        <= late - gain_trim;
                frames_trim <= frames_trim + 1'b1;
            end
            if (early > 0 && frames_stretch != 3'd7) begin
                early          <= early - gain_stretch;
                frames_stretch <= frames_stretch + 1'b1;
            end
            if ((late <= 0 || frames_trim == 3'd7) &&
                (early <= 0 || frames_stretch == 3'd7)) begin
                counting <= 1'b0;
                trim     <= period_known && frames_trim < frames_stretch;
            end
        end

    // timing outputs

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            ot_line_start <= 1'b0;
            ot_boundary   <= 1'b0;
        end else begin
            ot_line_start <= line_end;
            ot_boundary   <= line_end && v_next == V_ACTIVE + 7;
        end

    assign ot_line = v;

    // mode, sampled as each frame starts

    // a frame that did not start in the lock window is shown as in hold,
    // because only a locked start bounds the live latency
    reg hold;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out)
            hold <= 1'b1;
        else if (new_frame)
            hold <= hold_request || !(present && window);

    // read addresses

    assign ls_rd_line = v;
    assign ls_rd_x    = h;
    assign dl_rd_slot = v[0];
    assign dl_rd_x    = h;

    // data stage, one clock after the address

    reg        de_1;
    reg        hs_1;
    reg        vs_1;
    reg        first_1;
    reg [10:0] x_1;
    reg [9:0]  y_1;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            de_1    <= 1'b0;
            hs_1    <= 1'b0;
            vs_1    <= 1'b0;
            first_1 <= 1'b0;
            x_1     <= 11'd0;
            y_1     <= 10'd0;
        end else begin
            de_1    <= !blanking && h < HA_CLK;
            hs_1    <= h >= HS_FIRST && h <= HS_LAST;
            vs_1    <= v >= V_ACTIVE + 3 && v <= V_ACTIVE + 5;
            first_1 <= h == 11'd0;
            x_1     <= h * PPC;
            y_1     <= v;
        end

    // line source, chosen at the first beat; a live line falls back from
    // the first beat that the writer has not delivered, as when the input
    // stops in the middle of the line
    reg  use_live_q;
    reg  use_decoded_q;

    wire use_live    = (first_1 ? !hold : use_live_q) && ls_line_ok;
    wire use_decoded = first_1 ? dl_valid : use_decoded_q;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            use_live_q    <= 1'b0;
            use_decoded_q <= 1'b0;
        end else begin
            use_live_q    <= use_live;
            use_decoded_q <= use_decoded;
        end

    // test pattern
    wire             pattern_on;
    wire [WIDTH-1:0] pattern_data;

    out_pattern #(
        .PPC      (PPC),
        .H_ACTIVE (H_ACTIVE)
    ) u_pattern (
        .clk_ctrl       (clk_ctrl),
        .rst_ctrl       (rst_ctrl),
        .pattern_select (pattern_select),
        .pattern_colour (pattern_colour),
        .clk_out        (clk_out),
        .rst_out        (rst_out),
        .boundary       (ot_boundary),
        .active         (de_1),
        .enable         (pattern_on),
        .pixel          (pattern_data)
    );

    // frame source and completeness
    // the source is taken as line 0 starts, with the mode of the frame. it is
    // not taken at the boundary, because dl_valid and dl_limp follow the
    // latch made there only some clocks later
    localparam SOURCE_BLACK = 3'd0, SOURCE_LIVE = 3'd1, SOURCE_HOLD = 3'd2,
               SOURCE_LIMP = 3'd3, SOURCE_PATTERN = 3'd4;

    reg frame_begin;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            frame_begin         <= 1'b0;
            frame_source        <= SOURCE_BLACK;
            frame_live_complete <= 1'b1;
        end else begin
            frame_begin <= new_frame;
            if (frame_begin) begin
                frame_live_complete <= 1'b1;
                if (pattern_on)
                    frame_source <= SOURCE_PATTERN;
                else if (!hold)
                    frame_source <= SOURCE_LIVE;
                else if (!dl_valid)
                    frame_source <= SOURCE_BLACK;
                else if (dl_limp)
                    frame_source <= SOURCE_LIMP;
                else
                    frame_source <= SOURCE_HOLD;
            end else if (de_1 && !use_live && frame_source == SOURCE_LIVE)
                frame_live_complete <= 1'b0;
        end

    // overlay stream

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            vid_de   <= 1'b0;
            vid_hs   <= 1'b0;
            vid_vs   <= 1'b0;
            vid_x    <= 11'd0;
            vid_y    <= 10'd0;
            vid_data <= {WIDTH{1'b0}};
        end else begin
            vid_de <= de_1;
            vid_hs <= hs_1;
            vid_vs <= vs_1;
            vid_x  <= x_1;
            vid_y  <= y_1;
            if (!de_1)
                vid_data <= {WIDTH{1'b0}};
            else if (pattern_on)
                vid_data <= pattern_data;
            else if (use_live)
                vid_data <= ls_rd_data;
            else if (use_decoded)
                vid_data <= dl_rd_data;
            else
                vid_data <= {WIDTH{1'b0}};
        end

endmodule
