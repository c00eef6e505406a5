module codec_med (
    input  wire               restart,
    input  wire               first,
    input  wire signed [11:0] init,
    input  wire signed [11:0] left,
    input  wire signed [11:0] above,
    input  wire signed [11:0] above_left,
    output reg         [1:0]  select,
    output reg  signed [11:0] prediction
);

    localparam SEL_INIT = 2'd0;
    localparam SEL_LEFT = 2'd1;
    localparam SEL_ABOVE = 2'd2;
    localparam SEL_PLANE = 2'd3;

    // the compares run in parallel rather than through min and max
    wire left_le_above = left <= above;
    wire c_ge_left = above_left >= left;
    wire c_ge_above = above_left >= above;
    wire c_le_left = above_left <= left;
    wire c_le_above = above_left <= above;

    always @(*) begin
        if (restart)
            select = first ? SEL_INIT : SEL_LEFT;
        else if (first)
            select = SEL_ABOVE;
        else if (c_ge_left && c_ge_above)
            select = left_le_above ? SEL_LEFT : SEL_ABOVE;
        else if (c_le_left && c_le_above)
            select = left_le_above ? SEL_ABOVE : SEL_LEFT;
        else
            select = SEL_PLANE;

        case (select)
        SEL_INIT:  prediction = init;
        SEL_LEFT:  prediction = left;
        SEL_ABOVE: prediction = above;
        default:   prediction = left + (above - above_left);
        endcase
    end

endmodule
