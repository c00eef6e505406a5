module rx_sweep_lane #(
    parameter GUARD = 10,
    parameter TWO_SIDES = 0,
    parameter HOLD = 8,
    parameter LAG = 3
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       rst_hold,
    input  wire       trained,
    input  wire [6:0] base_tap,
    input  wire       line_begin,
    input  wire       beat_valid,
    input  wire       beat_check,
    input  wire       beat_pass,
    input  wire       start,
    input  wire       stop,
    input  wire       finish,
    output reg        move,
    output reg        direction,
    output reg        centred,
    output reg        check_fail,
    output reg  [6:0] work
);

    localparam [6:0] TOP = 7'd127;
    localparam [2:0] P_IDLE = 3'd0, P_RAMP = 3'd1, P_UP = 3'd2, P_UP_HOLD = 3'd3, P_DOWN = 3'd4,
                     P_DOWN_HOLD = 3'd5, P_DONE = 3'd6;
    localparam [1:0] RUN_UNKNOWN = 2'd0, RUN_FAIL = 2'd1, RUN_PASS = 2'd2;

    // tap moves, one tap every two cycles, DIRECTION settled a cycle before MOVE rises
    reg  [6:0] tap;
    reg  [6:0] target;
    wire       want_down = (target < tap);

    // taps and probe tags delayed to the lane words they affect
    reg  [2:0]       phase;
    wire [1:0]       tag_now = (phase == P_UP_HOLD) ? 2'd1 : (phase == P_DOWN_HOLD) ? 2'd2 : 2'd0;
    reg  [7*LAG-1:0] tap_line;
    reg  [2*LAG-1:0] tag_line;
    reg  [LAG-1:0]   down_line;

    reg        r_valid, r_check, r_pass, r_down;
    reg  [6:0] r_tap;
    reg  [1:0] r_tag;

    // sweep record
    reg        sweeping;
    reg        ran;
    reg        side;
    reg  [3:0] hold;
    reg        lo_found, hi_found, down_done, top_done, any_pass;
    reg  [6:0] lo, hi, pass_min, pass_max;
    reg  [1:0] run;
    reg  [2:0] streak;
    reg  [6:0] run_start, last_pass;
    reg        up_fail, down_fail;
    reg  [1:0] misses;
    reg        active_q;
    reg        arrived;

    // picked offset from the base tap, kept through a loss of lock
    reg signed [7:0] offset;
    reg              offset_valid;

    wire       entering_pass = r_pass && run != RUN_PASS && streak == 3'd3;
    wire       passing = r_pass && (run == RUN_PASS || streak == 3'd3);
    wire [6:0] low_pass = (run_start < r_tap) ? run_start : r_tap;
    wire [6:0] high_pass = (run_start > r_tap) ? run_start : r_tap;

    // next working tap of a sweep that has not found both edges yet
    wire [6:0] known_low = lo_found ? lo : pass_min;
    wire [6:0] known_high = hi_found ? hi : pass_max;
    wire [7:0] inner_low = known_low + GUARD;
    wire [7:0] inner_high = {1'b0, known_high} - GUARD;
    wire       narrow = (known_high - known_low) < 2 * GUARD;
    wire [6:0] walk = narrow ? ({1'b0, known_low} + known_high) >> 1 :
                      ({1'b0, tap} < inner_low) ? inner_low[6:0] :
                      ({1'b0, tap} > inner_high) ? inner_high[6:0] : tap;
    wire [6:0] centre = ({1'b0, lo} + {1'b0, hi}) >> 1;

    wire signed [8:0] restored = $signed({2'b00, base_tap}) + offset;
    wire [6:0] restore_tap = (restored < 0) ? 7'd0 : (restored > 127) ? TOP : restored[6:0];
    wire [6:0] guard_up = (work > TOP - GUARD) ? TOP : work + GUARD;
    wire [6:0] guard_down = (work < GUARD) ? 7'd0 : work - GUARD;

    // working tap after a record line
    reg [6:0] next_work;

    always @* begin
        next_work = work;
        if (sweeping) begin
            if (lo_found && hi_found)
                next_work = centre;
            else if (top_done)
                next_work = work;
            else if (any_pass && (lo_found || down_done) && !narrow)
                next_work = inner_high[6:0];
            else if (any_pass)
                next_work = walk;
            else
                next_work = tap;
        end else if (up_fail && !down_fail && work != 7'd0)
            next_work = work - 1'b1;
        else if (down_fail && !up_fail && work != TOP)
            next_work = work + 1'b1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            tap       <= 7'd64;
            target    <= 7'd64;
            move      <= 1'b0;
            direction <= 1'b0;
            tap_line  <= {7*LAG{1'b0}};
            tag_line  <= {2*LAG{1'b0}};
            down_line <= {LAG{1'b0}};
            r_valid   <= 1'b0;
            r_check   <= 1'b0;
            r_pass    <= 1'b0;
            r_down    <= 1'b0;
            r_tap     <= 7'd0;
            r_tag     <= 2'd0;
        end else begin
            // one tap per rising edge of MOVE
            if (move)
                move <= 1'b0;
            else if (trained && tap != target) begin
                if (direction != want_down)
                    direction <= want_down;
                else begin
                    move <= 1'b1;
                    tap  <= want_down ? tap - 1'b1 : tap + 1'b1;
                end
            end

            if (!trained)
                move <= 1'b0;
            if (trained && !active_q) begin
                tap    <= base_tap;
                target <= offset_valid ? restore_tap : base_tap;
            end

            if (trained && phase == P_RAMP) begin
                if (!lo_found && !down_done)
                    target <= 7'd0;
                else if (!hi_found)
                    target <= TOP;
                else
                    target <= tap;
            end
            if (stop)
                target <= tap;
            if (start && !sweeping)
                target <= (TWO_SIDES || !side) ? guard_up : guard_down;
            if (phase == P_UP_HOLD && hold == HOLD - 1 && TWO_SIDES)
                target <= guard_down;
            if (finish && ran)
                target <= next_work;

            tap_line  <= {tap_line[7*LAG-8:0], tap};
            tag_line  <= {tag_line[2*LAG-3:0], tag_now};
            down_line <= {down_line[LAG-2:0], direction};

            r_valid <= beat_valid;
            r_check <= beat_check;
            r_pass  <= beat_pass;
            r_tap   <= tap_line[7*LAG-1 -: 7];
            r_tag   <= tag_line[2*LAG-1 -: 2];
            r_down  <= down_line[LAG-1];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase    <= P_IDLE;
            sweeping   <= 1'b1;
            ran        <= 1'b0;
            side       <= 1'b0;
            hold       <= 4'd0;
            lo_found   <= 1'b0;
            hi_found   <= 1'b0;
            down_done  <= 1'b0;
            top_done   <= 1'b0;
            any_pass   <= 1'b0;
            lo         <= 7'd0;
            hi         <= 7'd0;
            pass_min   <= 7'd0;
            pass_max   <= 7'd0;
            run        <= RUN_UNKNOWN;
            streak     <= 3'd0;
            run_start  <= 7'd0;
            last_pass  <= 7'd0;
            up_fail    <= 1'b0;
            down_fail  <= 1'b0;
            check_fail <= 1'b0;
            misses     <= 2'd0;
            active_q   <= 1'b0;
            arrived    <= 1'b0;
            centred    <= 1'b0;
            work       <= 7'd64;
        end else begin
            active_q <= trained;
            centred  <= trained && !sweeping && arrived;
            if (!sweeping && tap == work)
                arrived <= 1'b1;

            if (line_begin) begin
                run        <= RUN_UNKNOWN;
                streak     <= 3'd0;
                up_fail    <= 1'b0;
                down_fail  <= 1'b0;
                check_fail <= 1'b0;
                ran        <= 1'b0;
            end

            // record line phase
            case (phase)
                P_IDLE:
                    if (start) begin
                        ran     <= 1'b1;
                        phase <= sweeping ? P_RAMP : (TWO_SIDES || !side) ? P_UP : P_DOWN;
                    end

                P_UP, P_DOWN:
                    if (tap == target && !move) begin
                        hold    <= 4'd0;
                        phase <= (phase == P_UP) ? P_UP_HOLD : P_DOWN_HOLD;
                    end

                P_UP_HOLD, P_DOWN_HOLD: begin
                    hold <= hold + 1'b1;
                    if (hold == HOLD - 1)
                        phase <= (phase == P_UP_HOLD && TWO_SIDES) ? P_DOWN : P_DONE;
                end

                default: ;
            endcase
            if (stop)
                phase <= P_IDLE;

            // pass and fail runs along a sweep. a run of failures ends with four passes in a row,
            // so a lucky match on the wrong bit never marks an edge
            if (r_valid && r_check && !r_pass)
                check_fail <= 1'b1;
            if (r_valid && r_tag == 2'd1 && !r_pass)
                up_fail <= 1'b1;
            if (r_valid && r_tag == 2'd2 && !r_pass)
                down_fail <= 1'b1;

            if (r_valid && sweeping) begin
                if (r_pass) begin
                    if (streak != 3'd4)
                        streak <= streak + 1'b1;
                    if (streak == 3'd0)
                        run_start <= r_tap;
                end else
                    streak <= 3'd0;

                // an edge, once found, is kept. the sampling window of an eye edge gives
                // random bits, so a pass after failures marks an edge only on the first entry
                // into the eye, and a failure only one guard away from the other edge
                if (entering_pass) begin
                    run <= RUN_PASS;
                    if (run == RUN_FAIL && r_down && !hi_found && !any_pass) begin
                        hi       <= run_start;
                        hi_found <= 1'b1;
                    end
                    if (run == RUN_FAIL && !r_down && !lo_found && !any_pass) begin
                        lo       <= run_start;
                        lo_found <= 1'b1;
                    end
                end

                if (passing) begin
                    last_pass <= r_tap;
                    any_pass  <= 1'b1;
                    if (!any_pass || low_pass < pass_min)
                        pass_min <= low_pass;
                    if (!any_pass || high_pass > pass_max)
                        pass_max <= high_pass;
                    if (r_tap == 7'd0 && r_down && !lo_found) begin
                        lo       <= 7'd0;
                        lo_found <= 1'b1;
                    end
                    if (r_tap == TOP && !r_down && !hi_found) begin
                        hi       <= TOP;
                        hi_found <= 1'b1;
                    end
                end

                // an end of the range counts once a beat there has been compared, because a
                // ramp can reach it in the last cycles of a record line
                if (!r_pass && r_down && r_tap == 7'd0 && !lo_found)
                    down_done <= 1'b1;
                if (!r_pass && !r_down && r_tap == TOP && !hi_found && (lo_found || down_done))
                    top_done <= 1'b1;

                if (!r_pass) begin
                    if (run == RUN_PASS && r_down && !lo_found && (!hi_found || {1'b0, last_pass} + GUARD < hi)) begin
                        lo       <= last_pass;
                        lo_found <= 1'b1;
                    end
                    if (run == RUN_PASS && !r_down && !hi_found && (!lo_found || last_pass > {1'b0, lo} + GUARD)) begin
                        hi       <= last_pass;
                        hi_found <= 1'b1;
                    end
                    run <= RUN_FAIL;
                end
            end

            // the record line is evaluated, the lane goes to its next working tap
            if (finish && ran) begin
                phase <= P_IDLE;
                side    <= !side;
                work    <= next_work;
                if (sweeping) begin
                    if (lo_found && hi_found) begin
                        sweeping     <= 1'b0;
                        arrived      <= 1'b0;
                        misses       <= 2'd0;
                    end else if (top_done) begin
                        lo_found  <= 1'b0;
                        hi_found  <= 1'b0;
                        down_done <= 1'b0;
                        top_done  <= 1'b0;
                        any_pass  <= 1'b0;
                    end
                end else if (check_fail) begin
                    misses <= misses + 1'b1;
                    // two record lines with errors at the working tap, the eye is lost
                    if (misses == 2'd1) begin
                        sweeping  <= 1'b1;
                        lo_found  <= 1'b0;
                        hi_found  <= 1'b0;
                        down_done <= 1'b0;
                        top_done  <= 1'b0;
                        any_pass  <= 1'b0;
                        misses    <= 2'd0;
                    end
                end else
                    misses <= 2'd0;
            end

            if (!trained) begin
                phase <= P_IDLE;
                ran     <= 1'b0;
            end
            if (trained && !active_q) begin
                arrived   <= 1'b0;
                misses    <= 2'd0;
                lo_found  <= 1'b0;
                hi_found  <= 1'b0;
                down_done <= 1'b0;
                top_done  <= 1'b0;
                any_pass  <= 1'b0;
                if (offset_valid) begin
                    sweeping <= 1'b0;
                    work     <= restore_tap;
                end else begin
                    sweeping <= 1'b1;
                    work     <= base_tap;
                end
            end
        end

    always @(posedge clk or posedge rst_hold)
        if (rst_hold) begin
            offset       <= 8'sd0;
            offset_valid <= 1'b0;
        end else if (finish && ran) begin
            if (sweeping && lo_found && hi_found) begin
                offset       <= $signed({1'b0, centre}) - $signed({1'b0, base_tap});
                offset_valid <= 1'b1;
            end else if (!sweeping && (next_work != work)) begin
                offset <= $signed({1'b0, next_work}) - $signed({1'b0, base_tap});
            end else if (!sweeping && check_fail && misses == 2'd1)
                offset_valid <= 1'b0;
        end

endmodule
