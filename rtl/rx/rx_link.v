module rx_link #(
    parameter CLOCK_LANE = 0,
    parameter HA_BEATS = 64,
    parameter HT_BEATS = 96,
    parameter HSW_BEATS = 16,
    parameter BIT_TAPS = 122
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire        eclk,
    input  wire        pin_clk,
    input  wire [3:0]  pin_data,
    input  wire        de_reference,
    output reg         phase_step,
    output wire        phase_dir,
    output reg  [27:0] lanes,
    output reg         aligned
);

    localparam LANES = CLOCK_LANE ? 5 : 4;
    localparam [6:0] CLOCK_WORD = 7'b1100011;

    localparam integer SETTLE = 8;
    localparam integer PHASE_GAP = 32;
    localparam integer ROTATION_WORDS = 16;
    localparam integer EXACT_WORDS = 32;
    localparam signed [6:0] BIT_STEPS = 7'sd16;
    localparam integer TAP_START = 64;
    localparam integer TAPS_PER_UNIT = 4;
    localparam integer DE_WINDOW = HA_BEATS / 2;

    // capture
    reg        delay_loadn;
    reg        delay_move;
    reg  [LANES-1:0] move_mask;
    reg        delay_dir;
    reg        align_word;
    wire [LANES-1:0] pins;
    wire [7*LANES-1:0] words;

    generate
        if (CLOCK_LANE) begin : g_pins_clock
            assign pins = {pin_clk, pin_data};
        end else begin : g_pins
            wire unused_clock = pin_clk ^ de_reference;
            assign pins = pin_data;
        end
    endgenerate

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire delayed;

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(TAP_START)
            ) u_delay (
                .A(pins[lane]), .LOADN(delay_loadn), .MOVE(delay_move && move_mask[lane]), .DIRECTION(delay_dir),
                .Z(delayed), .CFLAG()
            );

            // Q0 is the earliest bit, which is bit 6 of the lane word
            IDDR71B u_iddr (
                .D(delayed), .SCLK(clk), .ECLK(eclk), .RST(rst), .ALIGNWD(align_word),
                .Q0(words[7*lane+6]), .Q1(words[7*lane+5]), .Q2(words[7*lane+4]),
                .Q3(words[7*lane+3]), .Q4(words[7*lane+2]), .Q5(words[7*lane+1]),
                .Q6(words[7*lane])
            );
        end
    endgenerate

    reg [6:0] clock_word;
    reg [6:0] clock_word_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            lanes        <= 28'd0;
            clock_word   <= 7'd0;
            clock_word_q <= 7'd0;
        end else begin
            lanes        <= words[27:0];
            clock_word   <= CLOCK_LANE ? words[7*LANES-1 -: 7] : 7'd0;
            clock_word_q <= clock_word;
        end

    // line structure on the control lanes
    reg  check_clear;
    reg  use_lane3;
    wire line_done;
    wire line_ok;

    rx_line_check #(
        .HA_BEATS(HA_BEATS),
        .HT_BEATS(HT_BEATS),
        .HSW_BEATS(HSW_BEATS)
    ) u_check (
        .clk(clk), .rst(rst), .clear(check_clear),
        .de(lanes[20]), .hs(lanes[18]), .lane3_bit6(lanes[27] && use_lane3),
        .line_done(line_done), .line_ok(line_ok)
    );

    function is_rotation(input [6:0] w);
        integer k;
        reg [13:0] twice;
        begin
            twice = {CLOCK_WORD, CLOCK_WORD};
            is_rotation = 1'b0;
            for (k = 0; k < 7; k = k + 1)
                if (w == twice[k +: 7])
                    is_rotation = 1'b1;
        end
    endfunction

    // a legal lane 2 word is picture with quiet sync bits or blanking with empty colour bits
    function lane2_valid(input [6:0] w);
        lane2_valid = (w[6] && w[5:4] == 2'b00) || (!w[6] && w[3:0] == 4'b0000);
    endfunction

    // step sequencer: one knob move or slip, a settling time, then a check
    localparam ACT_NONE = 2'd0, ACT_UP = 2'd1, ACT_DOWN = 2'd2, ACT_SLIP = 2'd3;
    localparam CHK_NONE = 3'd0, CHK_LINES = 3'd1, CHK_ROTATION = 3'd2, CHK_EXACT = 3'd3, CHK_DATA = 3'd4,
               CHK_LINE = 3'd5;
    localparam SEQ_IDLE = 3'd0, SEQ_ACT = 3'd1, SEQ_SETTLE = 3'd2, SEQ_CHECK = 3'd3, SEQ_DONE = 3'd4;

    reg [2:0] seq;
    reg       request;
    reg [1:0] req_action;
    reg [2:0] req_check;
    reg [1:0] action;
    reg [2:0] check;
    reg [7:0] count;
    reg [15:0] watch;
    reg [10:0] de_beats;
    reg       taps_zero;
    reg [3:0] pulses;
    reg [3:0] step_taps;
    reg [1:0] lines_seen;
    reg       result;
    reg       result3;
    reg       done;
    reg [7:0] taps;
    reg       blocked;
    reg       zero_position;
    reg signed [6:0] position;

    assign phase_dir = (action == ACT_DOWN);

    // the pll wants its steps spaced, a delay move or slip only waits for the capture pipeline
    wire       phase_action = !CLOCK_LANE && (action == ACT_UP || action == ACT_DOWN);
    wire [7:0] settle_len   = phase_action ? PHASE_GAP : (check == CHK_NONE) ? 8'd0 : SETTLE;
    wire [7:0] clock_words  = (check == CHK_EXACT) ? EXACT_WORDS : ROTATION_WORDS;

    always @(posedge clk or posedge rst)
        if (rst) begin
            seq         <= SEQ_IDLE;
            action      <= ACT_NONE;
            check       <= CHK_NONE;
            count       <= 8'd0;
            watch       <= 16'd0;
            de_beats    <= 11'd0;
            pulses      <= 4'd0;
            lines_seen  <= 2'd0;
            result      <= 1'b0;
            result3     <= 1'b0;
            done        <= 1'b0;
            phase_step  <= 1'b0;
            delay_move  <= 1'b0;
            delay_dir   <= 1'b0;
            align_word  <= 1'b0;
            check_clear <= 1'b1;
            taps        <= TAP_START;
            blocked     <= 1'b0;
            position    <= 7'sd0;
        end else begin
            done        <= 1'b0;
            check_clear <= 1'b0;
            if (!delay_loadn)
                taps <= TAP_START;
            if (taps_zero)
                taps <= 8'd0;
            case (seq)
                SEQ_IDLE:
                    if (request) begin
                        if (zero_position)
                            position <= 7'sd0;
                        action  <= req_action;
                        check   <= req_check;
                        count   <= 8'd0;
                        pulses  <= 4'd0;
                        blocked <= 1'b0;
                        seq     <= SEQ_ACT;
                        // the delay line saturates, so a move past its end fails the check
                        if (CLOCK_LANE && req_action == ACT_UP && taps > 127 - step_taps)
                            blocked <= 1'b1;
                        if (CLOCK_LANE && req_action == ACT_DOWN && taps < step_taps)
                            blocked <= 1'b1;
                    end

                SEQ_ACT: begin
                    count <= count + 1'b1;
                    if (count == 8'd0 && (action == ACT_UP || action == ACT_DOWN) && !blocked)
                        position <= (action == ACT_UP) ? position + 1'b1 : position - 1'b1;

                    if (action == ACT_NONE || blocked) begin
                        count <= 8'd0;
                        seq   <= SEQ_SETTLE;
                    end else if (action == ACT_SLIP) begin
                        align_word <= (count == 8'd0);
                        if (count == 8'd3) begin
                            count <= 8'd0;
                            seq   <= SEQ_SETTLE;
                        end
                    end else if (CLOCK_LANE) begin
                        delay_dir  <= (action == ACT_DOWN);
                        delay_move <= (count[1:0] == 2'd1 || count[1:0] == 2'd2);
                        if (count[1:0] == 2'd3) begin
                            pulses <= pulses + 1'b1;
                            taps   <= (action == ACT_UP) ? taps + 1'b1 : taps - 1'b1;
                            if (pulses == step_taps - 1'b1) begin
                                count <= 8'd0;
                                seq   <= SEQ_SETTLE;
                            end
                        end
                    end else begin
                        phase_step <= (count >= 8'd2 && count < 8'd6);
                        if (count == 8'd9) begin
                            count <= 8'd0;
                            seq   <= SEQ_SETTLE;
                        end
                    end
                end

                SEQ_SETTLE: begin
                    count <= count + 1'b1;
                    if (count + 8'd1 >= settle_len) begin
                        count       <= 8'd0;
                        watch       <= 16'd0;
                        de_beats    <= 11'd0;
                        lines_seen  <= 2'd0;
                        result      <= !blocked;
                        result3     <= !blocked;
                        check_clear <= 1'b1;
                        seq         <= (check == CHK_NONE) ? SEQ_DONE : SEQ_CHECK;
                    end
                end

                SEQ_CHECK:
                    if (check == CHK_LINES || check == CHK_LINE) begin
                        if (line_done) begin
                            lines_seen <= lines_seen + 1'b1;
                            if (!line_ok)
                                result <= 1'b0;
                            if (!line_ok || check == CHK_LINE || lines_seen == 2'd1)
                                seq <= SEQ_DONE;
                        end
                    end else if (check == CHK_DATA) begin
                        // link A marks the picture, because lane 2 of this link is the one that moves.
                        // lane 3 bit 6 sits between two picture bits, so only picture beats can fail it
                        watch <= watch + 1'b1;
                        if (!lane2_valid(lanes[20:14]))
                            result <= 1'b0;
                        if (lanes[27])
                            result3 <= 1'b0;
                        if (de_reference)
                            de_beats <= de_beats + 1'b1;
                        if (de_reference && de_beats == DE_WINDOW - 1)
                            seq <= SEQ_DONE;
                        else if (&watch) begin
                            result  <= 1'b0;
                            result3 <= 1'b0;
                            seq     <= SEQ_DONE;
                        end
                    end else begin
                        count <= count + 1'b1;
                        if (check == CHK_ROTATION &&
                            (!is_rotation(clock_word) || (count != 0 && clock_word != clock_word_q)))
                            result <= 1'b0;
                        if (check == CHK_EXACT && clock_word != CLOCK_WORD)
                            result <= 1'b0;
                        if (count == clock_words - 1)
                            seq <= SEQ_DONE;
                    end

                default: begin
                    done <= 1'b1;
                    seq  <= SEQ_IDLE;
                end
            endcase
        end

    // training
    localparam ST_INIT   = 4'd0,
               ST_FIRST  = 4'd1,
               ST_JUMP   = 4'd2,
               ST_SEARCH = 4'd3,
               ST_MOVE   = 4'd4,
               ST_JUDGE  = 4'd5,
               ST_CENTER = 4'd6,
               ST_SLIP   = 4'd7,
               ST_VERIFY = 4'd8,
               ST_LOCKED = 4'd9,
               ST_LANE   = 4'd10,
               ST_ZERO   = 4'd11,
               ST_SWEEP  = 4'd12,
               ST_PICK   = 4'd13,
               ST_GOTO   = 4'd14;

    localparam [2:0] SEL_CLOCK = 3'd4, SEL_LANE2 = 3'd2, SEL_LANE3 = 3'd3;

    reg [3:0]        state;
    reg              waiting;
    reg [2:0]        slips;
    reg [1:0]        tries;
    reg [4:0]        moves;
    reg              jump_up;
    reg signed [6:0] target;
    reg [2:0]        bad_lines;
    reg [3:0]        bad_clocks;
    reg [2:0]        loadn_count;

    // eye edges of link A and the hud, searched up and then down from the starting point
    reg              search_up;
    reg signed [6:0] good;
    reg signed [6:0] bad;
    reg signed [6:0] goal;
    reg signed [6:0] upper;

    // per-lane sweeps of link B
    reg [2:0]        lane_sel;
    reg [31:0]       sweep_pass;
    reg [31:0]       sweep_pass3;
    reg [31:0]       sweep_seen;
    reg [6:0]        last_word;
    reg              last_pass;
    reg [7:0]        reference;
    reg [4:0]        pick_unit;
    reg [31:0]       pick_done;
    reg [7:0]        pick_min;
    reg              best_valid;
    reg [4:0]        best_unit;
    reg [4:0]        lane2_unit;
    reg [7:0]        best_dist;
    reg [7:0]        best_off;

    task start_step(input [1:0] act, input [2:0] chk);
        begin
            request    <= 1'b1;
            req_action <= act;
            req_check  <= chk;
            waiting    <= 1'b1;
        end
    endtask

    wire [2:0] eye_check  = CLOCK_LANE ? CHK_ROTATION : CHK_LINE;
    wire [2:0] lane_check = (lane_sel == SEL_CLOCK) ? CHK_ROTATION : CHK_DATA;

    // edge search by halving. the step one bit (16 steps) past a passing step samples
    // the neighbouring bit and must fail, which bounds each search from the start
    wire signed [6:0] span        = bad - good;
    wire signed [6:0] half_goal   = good + (span >>> 1);
    wire              search_done = (span <= 7'sd1) && (span >= -7'sd1);

    // an eye edge is a failing step next to a passing one, two units away at 8 taps a step.
    // a data lane a whole bit off fails as well, so only these edges mark the eye
    reg [31:0] edges;
    integer    e;

    always @* begin
        edges = 32'd0;
        for (e = 0; e < 32; e = e + 1)
            if (sweep_seen[e] && !sweep_pass[e])
                edges[e] = (e > 1 && sweep_pass[(e+30)%32]) || (e < 30 && sweep_pass[(e+2)%32]);
    end

    wire [31:0] pending = edges & ~pick_done;
    reg  [4:0]  pick_fail;
    integer     f;

    always @* begin
        pick_fail = 5'd0;
        for (f = 31; f >= 0; f = f - 1)
            if (pending[f])
                pick_fail = f;
    end

    // distance from a candidate tap to an edge, folded by one bit because edges repeat every bit
    wire [7:0] unit_taps = {1'b0, pick_unit, 2'b00};
    wire [7:0] fail_taps = {1'b0, pick_fail, 2'b00};
    wire [7:0] gap       = (unit_taps > fail_taps) ? unit_taps - fail_taps : fail_taps - unit_taps;
    wire [7:0] wrapped   = (gap > BIT_TAPS) ? gap - BIT_TAPS : BIT_TAPS - gap;
    wire [7:0] pair_dist = (wrapped < gap) ? wrapped : gap;
    wire [7:0] dist_now  = (pending != 32'd0 && pair_dist < pick_min) ? pair_dist : pick_min;
    wire [7:0] off_now   = (unit_taps > reference) ? unit_taps - reference : reference - unit_taps;
    wire       better    = sweep_seen[pick_unit] && (off_now <= BIT_TAPS / 2) &&
                           (!best_valid || dist_now > best_dist || (dist_now == best_dist && off_now < best_off));

    // a clock lane that turns to another rotation between two passing steps crossed a
    // bit edge without a failing sample, so that step counts as the edge
    wire rotation_moved = (lane_sel == SEL_CLOCK) && last_pass && result && (clock_word != last_word);

    always @(posedge clk or posedge rst)
        if (rst) begin
            state       <= ST_INIT;
            waiting     <= 1'b0;
            request     <= 1'b0;
            req_action  <= ACT_NONE;
            req_check   <= CHK_NONE;
            slips       <= 3'd0;
            tries       <= 2'd0;
            moves       <= 5'd0;
            jump_up     <= 1'b0;
            zero_position <= 1'b0;
            target      <= 7'sd0;
            bad_lines   <= 3'd0;
            bad_clocks  <= 4'd0;
            aligned     <= 1'b0;
            delay_loadn <= 1'b0;
            loadn_count <= 3'd0;
            move_mask   <= {LANES{1'b1}};
            taps_zero   <= 1'b0;
            use_lane3   <= 1'b1;
            search_up   <= 1'b1;
            good        <= 7'sd0;
            bad         <= 7'sd0;
            goal        <= 7'sd0;
            upper       <= 7'sd0;
            lane_sel    <= SEL_CLOCK;
            sweep_pass  <= 32'd0;
            sweep_pass3 <= 32'd0;
            sweep_seen  <= 32'd0;
            last_word   <= 7'd0;
            last_pass   <= 1'b0;
            step_taps   <= TAPS_PER_UNIT;
            reference   <= TAP_START;
            pick_unit   <= 5'd0;
            pick_done   <= 32'd0;
            pick_min    <= 8'hFF;
            best_valid  <= 1'b0;
            best_unit   <= 5'd0;
            lane2_unit  <= 5'd0;
            best_dist   <= 8'd0;
            best_off    <= 8'd0;
        end else begin
            request       <= 1'b0;
            zero_position <= 1'b0;
            taps_zero     <= 1'b0;
            if (waiting && done)
                waiting <= 1'b0;

            // link B trains only on a settled edge clock, after link A
            if (!enable && state != ST_INIT) begin
                aligned     <= 1'b0;
                loadn_count <= 3'd0;
                state       <= ST_INIT;
            end else if (!waiting && !request) begin
                case (state)
                    ST_INIT: begin
                        aligned   <= 1'b0;
                        move_mask <= {LANES{1'b1}};
                        use_lane3 <= 1'b1;
                        if (loadn_count != 3'd7) begin
                            delay_loadn <= 1'b0;
                            loadn_count <= loadn_count + 1'b1;
                        end else begin
                            delay_loadn <= 1'b1;
                            slips       <= 3'd0;
                            tries       <= 2'd0;
                            if (CLOCK_LANE) begin
                                // every delay goes to the bottom of its range while link A still trains
                                step_taps <= 2 * TAPS_PER_UNIT;
                                if (delay_loadn && taps != 8'd0)
                                    start_step(ACT_DOWN, CHK_NONE);
                                else if (delay_loadn && enable) begin
                                    lane_sel  <= SEL_CLOCK;
                                    reference <= TAP_START;
                                    state     <= ST_LANE;
                                end
                            end else if (enable) begin
                                start_step(ACT_NONE, eye_check);
                                state <= ST_FIRST;
                            end
                        end
                    end

                    // a starting point inside the eye
                    ST_FIRST:
                        if (result) begin
                            zero_position <= 1'b1;
                            start_step(ACT_NONE, CHK_NONE);
                            search_up <= 1'b1;
                            good      <= 7'sd0;
                            bad       <= BIT_STEPS;
                            state     <= ST_SEARCH;
                        end else if (slips != 3'd6) begin
                            slips <= slips + 1'b1;
                            start_step(ACT_SLIP, CHK_LINE);
                        end else begin
                            slips   <= 3'd0;
                            tries   <= tries + 1'b1;
                            jump_up <= 1'b1;
                            moves   <= 5'd8;
                            state   <= ST_JUMP;
                        end

                    ST_JUMP:
                        if (moves == 5'd1) begin
                            start_step(jump_up ? ACT_UP : ACT_DOWN, eye_check);
                            state <= ST_FIRST;
                        end else begin
                            moves <= moves - 1'b1;
                            start_step(jump_up ? ACT_UP : ACT_DOWN, CHK_NONE);
                        end

                    // eye edges on either side, each step checked on one line
                    ST_SEARCH:
                        if (search_done) begin
                            if (search_up) begin
                                upper     <= good;
                                search_up <= 1'b0;
                                bad       <= good - BIT_STEPS;
                                good      <= 7'sd0;
                            end else begin
                                target <= (upper + good) >>> 1;
                                state  <= ST_CENTER;
                            end
                        end else begin
                            goal  <= half_goal;
                            state <= ST_MOVE;
                        end

                    ST_MOVE:
                        if (position == goal) begin
                            start_step(ACT_NONE, CHK_LINE);
                            state <= ST_JUDGE;
                        end else
                            start_step((position < goal) ? ACT_UP : ACT_DOWN, CHK_NONE);

                    ST_JUDGE: begin
                        if (result)
                            good <= goal;
                        else
                            bad <= goal;
                        state <= ST_SEARCH;
                    end

                    // the final decision is taken on two lines
                    ST_CENTER:
                        if (position == target) begin
                            start_step(ACT_NONE, CHK_LINES);
                            state <= ST_VERIFY;
                        end else
                            start_step((position < target) ? ACT_UP : ACT_DOWN, CHK_NONE);

                    // link B: clock lane, word boundary, then lanes 2 and 3 together.
                    // lanes 0 and 1 carry no fixed bits and keep the clock lane's delay
                    ST_LANE: begin
                        sweep_pass  <= 32'd0;
                        sweep_pass3 <= 32'd0;
                        sweep_seen  <= 32'd0;
                        last_pass   <= 1'b0;
                        use_lane3   <= 1'b0;
                        step_taps   <= 2 * TAPS_PER_UNIT;
                        if (lane_sel == SEL_CLOCK)
                            move_mask <= 5'b10011;
                        else begin
                            // lanes 2 and 3 were left at the bottom when the clock lane moved on its own
                            taps_zero <= 1'b1;
                            move_mask <= 5'b01100;
                        end
                        state <= ST_ZERO;
                    end

                    ST_ZERO:
                        if (taps_zero)
                            state <= ST_ZERO;
                        else if (taps == 8'd0) begin
                            start_step(ACT_NONE, lane_check);
                            state <= ST_SWEEP;
                        end else
                            start_step(ACT_DOWN, CHK_NONE);

                    ST_SWEEP: begin
                        sweep_pass[taps[6:2]]  <= result && !rotation_moved;
                        sweep_pass3[taps[6:2]] <= result3;
                        sweep_seen[taps[6:2]]  <= 1'b1;
                        last_word <= clock_word;
                        last_pass <= result;
                        if (taps > 127 - step_taps) begin
                            pick_unit  <= 5'd0;
                            pick_done  <= 32'd0;
                            pick_min   <= 8'hFF;
                            best_valid <= 1'b0;
                            state      <= ST_PICK;
                        end else
                            start_step(ACT_UP, lane_check);
                    end

                    // the tap farthest from every edge, within half a bit of the
                    // reference, and nearest the reference on a tie. only the edges
                    // are visited for each candidate tap
                    ST_PICK:
                        if (sweep_seen[pick_unit] && pending != 32'd0) begin
                            pick_min  <= dist_now;
                            pick_done <= pick_done | (32'd1 << pick_fail);
                        end else begin
                            pick_min  <= 8'hFF;
                            pick_done <= 32'd0;
                            pick_unit <= pick_unit + 1'b1;
                            if (better) begin
                                best_valid <= 1'b1;
                                best_unit  <= pick_unit;
                                best_dist  <= dist_now;
                                best_off   <= off_now;
                            end
                            if (pick_unit == 5'd31)
                                state <= ST_GOTO;
                        end

                    ST_GOTO:
                        if (lane_sel == SEL_CLOCK) begin
                            if (taps[6:2] != best_unit)
                                start_step(ACT_DOWN, CHK_NONE);
                            else begin
                                reference <= taps;
                                lane_sel  <= SEL_LANE2;
                                slips     <= 3'd0;
                                start_step(ACT_NONE, CHK_EXACT);
                                state     <= ST_SLIP;
                            end
                        end else if (lane_sel == SEL_LANE2) begin
                            // lane 3 was swept alongside lane 2, its own pick follows
                            lane2_unit <= best_unit;
                            lane_sel   <= SEL_LANE3;
                            sweep_pass <= sweep_pass3;
                            pick_unit  <= 5'd0;
                            pick_done  <= 32'd0;
                            pick_min   <= 8'hFF;
                            best_valid <= 1'b0;
                            state      <= ST_PICK;
                        end else if (taps[6:2] > best_unit || taps[6:2] > lane2_unit) begin
                            // both lanes leave the top of the sweep together, each stops at its own tap
                            move_mask <= {1'b0, taps[6:2] > best_unit, taps[6:2] > lane2_unit, 2'b00};
                            start_step(ACT_DOWN, CHK_NONE);
                        end else begin
                            move_mask <= {LANES{1'b1}};
                            use_lane3 <= 1'b1;
                            start_step(ACT_NONE, CHK_LINES);
                            state     <= ST_VERIFY;
                        end

                    // word boundary from the clock lane, before the data lanes are
                    // swept, because their checks need whole words
                    ST_SLIP:
                        if (result)
                            state <= ST_LANE;
                        else if (slips == 3'd6)
                            state <= ST_INIT;
                        else begin
                            slips <= slips + 1'b1;
                            start_step(ACT_SLIP, CHK_EXACT);
                        end

                    ST_VERIFY:
                        if (result) begin
                            aligned    <= 1'b1;
                            bad_lines  <= 3'd0;
                            bad_clocks <= 4'd0;
                            state      <= ST_LOCKED;
                        end else
                            state <= ST_INIT;

                    // keep watching, retrain after repeated failures
                    default: begin
                        if (line_done)
                            bad_lines <= line_ok ? 3'd0 : bad_lines + 1'b1;
                        if (CLOCK_LANE)
                            bad_clocks <= (clock_word == CLOCK_WORD) ? 4'd0 : bad_clocks + 1'b1;
                        if (bad_lines == 3'd4 || bad_clocks == 4'd8) begin
                            aligned     <= 1'b0;
                            loadn_count <= 3'd0;
                            state       <= ST_INIT;
                        end
                    end
                endcase
            end
        end

endmodule
