module mem_pulse_merge (
    input  wire clk,
    input  wire rst,
    input  wire a,
    input  wire b,
    output reg  pulse
);

    // the pulses feed a toggle crossing into the 25 mhz control clock, which
    // sees a toggle only if its level outlasts one control period. pulses
    // therefore leave at least 16 clocks apart (122 ns against 40 ns), and
    // events that arrive meanwhile wait as a count.
    localparam [3:0] GAP = 4'd15;

    localparam [1:0] STEP_NONE = 2'd0,
                     STEP_UP   = 2'd1,
                     STEP_UP2  = 2'd2,
                     STEP_DOWN = 2'd3;

    reg  [3:0] owed;
    reg        owed_any;
    reg  [3:0] gap;
    reg        gap_done;
    reg  [1:0] step;

    wire       send = owed_any && gap_done;

    // the inputs come from both bank controllers, so they are registered as
    // a step of the owed count, together with the send of the same clock.
    // the count therefore lags its send by one clock, which the spacing
    // covers
    always @(posedge clk or posedge rst)
        if (rst)
            step <= STEP_NONE;
        else
            case ({a, b, send})
                3'b001:                 step <= STEP_DOWN;
                3'b010, 3'b100, 3'b111: step <= STEP_UP;
                3'b110:                 step <= STEP_UP2;
                default:                step <= STEP_NONE;
            endcase

    reg  [3:0] owed_next;
    always @(*)
        case (step)
            STEP_UP2:  owed_next = owed >= 4'd14 ? 4'd15 : owed + 4'd2;
            STEP_UP:   owed_next = owed == 4'd15 ? 4'd15 : owed + 4'd1;
            STEP_DOWN: owed_next = owed - 4'd1;
            default:   owed_next = owed;
        endcase

    always @(posedge clk or posedge rst)
        if (rst) begin
            owed     <= 4'd0;
            owed_any <= 1'b0;
            gap      <= 4'd0;
            gap_done <= 1'b1;
            pulse    <= 1'b0;
        end else begin
            pulse    <= send;
            owed     <= owed_next;
            owed_any <= step == STEP_UP || step == STEP_UP2 || owed[3:1] != 3'd0 ||
                        (owed[0] && step != STEP_DOWN);

            // spacing
            if (send) begin
                gap      <= GAP;
                gap_done <= 1'b0;
            end else if (gap != 4'd0) begin
                gap      <= gap - 4'd1;
                gap_done <= gap == 4'd1;
            end
        end

endmodule
