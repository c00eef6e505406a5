module rx_link #(
    parameter CLOCK_LANE = 0,
    parameter HA_BEATS = 64,
    parameter HT_BEATS = 96,
    parameter HSW_BEATS = 16,
    parameter BIT_TAPS = 122,
    parameter V_ACTIVE = 32,
    parameter PATTERN_BEAT = 4,
    parameter [14:0] SEED = 15'h7FFF
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_hold,
    input  wire        enable,
    input  wire        eclk,
    input  wire        pin_clk,
    input  wire [3:0]  pin_data,
    input  wire        de_reference,
    output reg         phase_step,
    output wire        phase_dir,
    output reg  [27:0] lanes,
    output reg         aligned,
    output wire        pattern_done,
    output wire        pattern_bad,
    output wire        lanes_centred,
    output wire [2:0]  pattern_fault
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

    // lanes 0 and 1 follow the training until the link is aligned, then the record-line sweep.
    // their MOVE and DIRECTION are registered, so the hand-over makes no edge on MOVE
    wire [1:0] sweep_move;
    wire [1:0] sweep_dir;
    reg  [1:0] colour_move;
    reg  [1:0] colour_dir;

    always @(posedge clk or posedge rst)
        if (rst) begin
            colour_move <= 2'b00;
            colour_dir  <= 2'b00;
        end else begin
            colour_move <= aligned ? sweep_move : {2{delay_move}} & move_mask[1:0];
            colour_dir  <= aligned ? sweep_dir : {2{delay_dir}};
        end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire delayed;
            wire lane_move = (lane < 2) ? colour_move[lane % 2] : (delay_move && move_mask[lane]);
            wire lane_dir  = (lane < 2) ? colour_dir[lane % 2] : delay_dir;

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(TAP_START)
            ) u_delay (
                .A(pins[lane]), .LOADN(delay_loadn), .MOVE(lane_move), .DIRECTION(lane_dir),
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
    wire line_active;

    rx_line_check #(
        .HA_BEATS(HA_BEATS),
        .HT_BEATS(HT_BEATS),
        .HSW_BEATS(HSW_BEATS)
    ) u_check (
        .clk(clk), .rst(rst), .clear(check_clear),
        .de(lanes[20]), .hs(lanes[18]), .lane3_bit6(lanes[27] && use_lane3),
        .line_done(line_done), .line_ok(line_ok), .line_active(line_active)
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
                        // a blanking line tests lane 2 alone, because lane 3 bit 6 can fail only
                        // next to changing picture bits, so a training check passes only on picture
                        if (line_done && (line_active || !line_ok)) begin
                            lines_seen <= lines_seen + 1'b1;
                            if (!line_ok)
                                result <= 1'b0;
                            if (!line_ok || check == CHK_LINE || lines_seen == 2'd1)
                                seq <= SEQ_DONE;
                        end
                    end else if (CLOCK_LANE && check == CHK_DATA) begin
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
                        if (CLOCK_LANE && check == CHK_ROTATION &&
                            (!is_rotation(clock_word) || (count != 0 && clock_word != clock_word_q)))
                            result <= 1'b0;
                        if (CLOCK_LANE && check == CHK_EXACT && clock_word != CLOCK_WORD)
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
    reg [3:0]        tries;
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
    reg [6:0]        last_word;
    reg              last_pass;
    reg [7:0]        reference;
    reg [4:0]        lane2_unit;
    reg              sweep_clear;
    reg              sweep_write;
    reg              sweep_swap;
    wire             pick_finish;
    wire [4:0]       best_unit;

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

    always @(posedge clk or posedge rst)
        if (rst) begin
            state       <= ST_INIT;
            waiting     <= 1'b0;
            request     <= 1'b0;
            req_action  <= ACT_NONE;
            req_check   <= CHK_NONE;
            slips       <= 3'd0;
            tries       <= 4'd0;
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
            sweep_clear <= 1'b0;
            sweep_write <= 1'b0;
            sweep_swap  <= 1'b0;
            last_word   <= 7'd0;
            last_pass   <= 1'b0;
            step_taps   <= TAPS_PER_UNIT;
            reference   <= TAP_START;
            lane2_unit  <= 5'd0;
        end else begin
            request       <= 1'b0;
            sweep_clear   <= 1'b0;
            sweep_write   <= 1'b0;
            sweep_swap    <= 1'b0;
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
                            tries       <= 4'd0;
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
                            // phases in bit-reversed order (0, 8, 4, 12, 2, ...), so every sixteenth of a
                            // bit is tried once and a common eye of lanes 2 and 3 narrower than half a bit
                            // is found. a jump is taken modulo one bit, and the slips absorb the extra bit
                            slips   <= 3'd0;
                            tries   <= tries + 1'b1;
                            jump_up <= !(tries[1:0] == 2'b01);
                            moves   <= !tries[0] ? 5'd8 : !tries[1] ? 5'd4 : !tries[2] ? 5'd6 :
                                       !tries[3] ? 5'd3 : 5'd1;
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
                    ST_LANE: if (CLOCK_LANE) begin
                        sweep_clear <= 1'b1;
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
                        if (!CLOCK_LANE || taps_zero)
                            state <= ST_ZERO;
                        else if (taps == 8'd0) begin
                            start_step(ACT_NONE, lane_check);
                            state <= ST_SWEEP;
                        end else
                            start_step(ACT_DOWN, CHK_NONE);

                    ST_SWEEP: if (CLOCK_LANE) begin
                        sweep_write <= 1'b1;
                        last_word   <= clock_word;
                        last_pass   <= result;
                        if (taps > 127 - step_taps)
                            state <= ST_PICK;
                        else
                            start_step(ACT_UP, lane_check);
                    end

                    ST_PICK:
                        if (CLOCK_LANE && pick_finish)
                            state <= ST_GOTO;

                    ST_GOTO:
                        if (!CLOCK_LANE)
                            state <= ST_INIT;
                        else if (lane_sel == SEL_CLOCK) begin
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
                            sweep_swap <= 1'b1;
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
                        if (!CLOCK_LANE)
                            state <= ST_INIT;
                        else if (result)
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

    // link B sweep record and pick
    generate
        if (CLOCK_LANE) begin : g_pick
            reg [31:0] sweep_pass;
            reg [31:0] sweep_pass3;
            reg [31:0] sweep_seen;
            reg [4:0]  write_unit;
            reg        write_pass;
            reg        write_pass3;
            reg        write_clock;
            reg        write_last_pass;
            reg [6:0]  write_word;
            reg [6:0]  write_last_word;

            // the step's inputs are copied every cycle and written one cycle after ST_SWEEP,
            // which keeps the unit decode and the rotation compare off the state machine.
            // a clock lane that turns to another rotation between two passing steps crossed
            // a bit edge without a failing sample, so that step counts as the edge
            wire write_moved = write_clock && write_last_pass && write_pass && (write_word != write_last_word);

            always @(posedge clk or posedge rst)
                if (rst) begin
                    sweep_pass      <= 32'd0;
                    sweep_pass3     <= 32'd0;
                    sweep_seen      <= 32'd0;
                    write_unit      <= 5'd0;
                    write_pass      <= 1'b0;
                    write_pass3     <= 1'b0;
                    write_clock     <= 1'b0;
                    write_last_pass <= 1'b0;
                    write_word      <= 7'd0;
                    write_last_word <= 7'd0;
                end else begin
                    write_unit      <= taps[6:2];
                    write_pass      <= result;
                    write_pass3     <= result3;
                    write_clock     <= (lane_sel == SEL_CLOCK);
                    write_last_pass <= last_pass;
                    write_word      <= clock_word;
                    write_last_word <= last_word;
                    if (sweep_clear) begin
                        sweep_pass  <= 32'd0;
                        sweep_pass3 <= 32'd0;
                        sweep_seen  <= 32'd0;
                    end else if (sweep_swap)
                        sweep_pass <= sweep_pass3;
                    else if (sweep_write) begin
                        sweep_pass[write_unit]  <= write_pass && !write_moved;
                        sweep_pass3[write_unit] <= write_pass3;
                        sweep_seen[write_unit]  <= 1'b1;
                    end
                end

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

            // the pick lists the edges, then streams every (candidate, edge) pair through a
            // pipeline, one pair a clock, and keeps the candidate farthest from its nearest edge
            localparam P_IDLE = 3'd0, P_LATCH = 3'd1, P_LIST = 3'd2, P_EVAL = 3'd3, P_DRAIN = 3'd4,
                       P_DONE = 3'd5;

            reg [2:0]  phase;
            reg [5:0]  scan;
            reg [31:0] edge_scan;
            reg [31:0] seen_scan;
            reg [79:0] edge_list;
            reg [4:0]  edge_count;
            reg [3:0]  last_index;
            reg        no_edges;
            reg        scan_valid;
            reg        scan_seen;
            reg [7:0]  scan_off;
            reg [31:0] eligible;
            reg [4:0]  unit;
            reg [3:0]  index;
            reg [2:0]  drain;

            reg        valid1, last1, none1;
            reg [4:0]  unit1, edge1;
            reg        valid2, last2, none2;
            reg [4:0]  unit2;
            reg [7:0]  gap2, off2;
            reg        valid3, last3, none3;
            reg [4:0]  unit3;
            reg [7:0]  gap3, wrap3, off3;
            reg        valid4, last4;
            reg [4:0]  unit4;
            reg [7:0]  pair4, off4;
            reg [7:0]  nearest;
            reg        cand_valid;
            reg [4:0]  cand_unit;
            reg [7:0]  cand_dist, cand_off;
            reg        best_valid;
            reg [4:0]  best_tap_unit;
            reg [7:0]  best_dist, best_off;

            wire [7:0] scan_taps = {1'b0, scan[4:0], 2'b00};
            wire [7:0] unit1_taps = {1'b0, unit1, 2'b00};
            wire [4:0] unit_gap = (unit1 > edge1) ? unit1 - edge1 : edge1 - unit1;

            assign pick_finish = (phase == P_DONE);
            assign best_unit   = best_tap_unit;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    phase      <= P_IDLE;
                    scan       <= 6'd0;
                    edge_scan  <= 32'd0;
                    seen_scan  <= 32'd0;
                    edge_list  <= 80'd0;
                    edge_count <= 5'd0;
                    last_index <= 4'd0;
                    no_edges   <= 1'b1;
                    scan_valid <= 1'b0;
                    scan_seen  <= 1'b0;
                    scan_off   <= 8'd0;
                    eligible   <= 32'd0;
                    unit       <= 5'd0;
                    index      <= 4'd0;
                    drain      <= 3'd0;
                    valid1     <= 1'b0;
                    last1      <= 1'b0;
                    none1      <= 1'b0;
                    unit1      <= 5'd0;
                    edge1      <= 5'd0;
                    valid2     <= 1'b0;
                    last2      <= 1'b0;
                    none2      <= 1'b0;
                    unit2      <= 5'd0;
                    gap2       <= 8'd0;
                    off2       <= 8'd0;
                    valid3     <= 1'b0;
                    last3      <= 1'b0;
                    none3      <= 1'b0;
                    unit3      <= 5'd0;
                    gap3       <= 8'd0;
                    wrap3      <= 8'd0;
                    off3       <= 8'd0;
                    valid4     <= 1'b0;
                    last4      <= 1'b0;
                    unit4      <= 5'd0;
                    pair4      <= 8'd0;
                    off4       <= 8'd0;
                    nearest    <= 8'hFF;
                    cand_valid <= 1'b0;
                    cand_unit  <= 5'd0;
                    cand_dist  <= 8'd0;
                    cand_off   <= 8'd0;
                    best_valid <= 1'b0;
                    best_tap_unit <= 5'd0;
                    best_dist  <= 8'd0;
                    best_off   <= 8'd0;
                end else begin
                    valid1     <= 1'b0;
                    scan_valid <= 1'b0;

                    // list the edges and mark the candidates within half a bit of the reference
                    case (phase)
                        P_IDLE:
                            if (state == ST_PICK)
                                phase <= P_LATCH;

                        P_LATCH: begin
                            edge_scan  <= edges;
                            seen_scan  <= sweep_seen;
                            scan       <= 6'd0;
                            edge_count <= 5'd0;
                            best_valid <= 1'b0;
                            nearest    <= 8'hFF;
                            unit       <= 5'd0;
                            index      <= 4'd0;
                            phase      <= P_LIST;
                        end

                        P_LIST: begin
                            scan <= scan + 1'b1;
                            if (!scan[5]) begin
                                edge_scan  <= edge_scan >> 1;
                                seen_scan  <= seen_scan >> 1;
                                scan_valid <= 1'b1;
                                scan_seen  <= seen_scan[0];
                                scan_off   <= (scan_taps > reference) ? scan_taps - reference : reference - scan_taps;
                                if (edge_scan[0]) begin
                                    edge_list  <= {edge_list[74:0], scan[4:0]};
                                    edge_count <= edge_count + 1'b1;
                                end
                            end
                            if (scan == 6'd33) begin
                                last_index <= edge_count - 1'b1;
                                no_edges   <= (edge_count == 5'd0);
                                phase      <= P_EVAL;
                            end
                        end

                        P_EVAL: begin
                            if (!eligible[0] || no_edges || index == last_index) begin
                                index    <= 4'd0;
                                unit     <= unit + 1'b1;
                                eligible <= eligible >> 1;
                                if (unit == 5'd31) begin
                                    drain <= 3'd0;
                                    phase <= P_DRAIN;
                                end
                            end else
                                index <= index + 1'b1;
                            valid1 <= eligible[0];
                            last1  <= no_edges || index == last_index;
                            none1  <= no_edges;
                            unit1  <= unit;
                            edge1  <= edge_list[5*index +: 5];
                        end

                        P_DRAIN: begin
                            drain <= drain + 1'b1;
                            if (drain == 3'd6)
                                phase <= P_DONE;
                        end

                        default:
                            if (state != ST_PICK)
                                phase <= P_IDLE;
                    endcase

                    if (scan_valid)
                        eligible <= {scan_seen && scan_off <= BIT_TAPS / 2, eligible[31:1]};

                    // distance to the edge, folded by one bit because edges repeat every bit
                    valid2 <= valid1;
                    last2  <= last1;
                    none2  <= none1;
                    unit2  <= unit1;
                    gap2   <= {1'b0, unit_gap, 2'b00};
                    off2   <= (unit1_taps > reference) ? unit1_taps - reference : reference - unit1_taps;

                    valid3 <= valid2;
                    last3  <= last2;
                    none3  <= none2;
                    unit3  <= unit2;
                    gap3   <= gap2;
                    wrap3  <= (gap2 > BIT_TAPS) ? gap2 - BIT_TAPS : BIT_TAPS - gap2;
                    off3   <= off2;

                    valid4 <= valid3;
                    last4  <= last3;
                    unit4  <= unit3;
                    pair4  <= none3 ? 8'hFF : (wrap3 < gap3) ? wrap3 : gap3;
                    off4   <= off3;

                    // nearest edge of each candidate
                    cand_valid <= valid4 && last4;
                    cand_unit  <= unit4;
                    cand_off   <= off4;
                    cand_dist  <= (pair4 < nearest) ? pair4 : nearest;
                    if (valid4)
                        nearest <= last4 ? 8'hFF : (pair4 < nearest) ? pair4 : nearest;

                    // farthest candidate, nearest the reference on a tie
                    if (cand_valid && (!best_valid || cand_dist > best_dist ||
                                       (cand_dist == best_dist && cand_off < best_off))) begin
                        best_valid    <= 1'b1;
                        best_tap_unit <= cand_unit;
                        best_dist     <= cand_dist;
                        best_off      <= cand_off;
                    end

                    if (state != ST_PICK && phase != P_IDLE)
                        phase <= P_IDLE;
                end
        end else begin : g_no_pick
            wire unused_sweep = result3 ^ (^last_word) ^ last_pass ^ (^reference) ^ sweep_clear ^ sweep_write ^
                                sweep_swap;
            assign pick_finish = 1'b0;
            assign best_unit   = 5'd0;
        end
    endgenerate

    // lanes 0 and 1 on their own eyes, from the pattern of the record line
    rx_sweep #(
        .HA_BEATS(HA_BEATS), .V_ACTIVE(V_ACTIVE), .PATTERN_BEAT(PATTERN_BEAT), .SEED(SEED)
    ) u_sweep (
        .clk(clk), .rst(rst), .rst_hold(rst_hold), .trained(aligned), .base_tap(reference[6:0]),
        .words(lanes), .move(sweep_move), .direction(sweep_dir),
        .record_done(pattern_done), .record_error(pattern_bad), .centred(lanes_centred),
        .fault(pattern_fault)
    );

endmodule
