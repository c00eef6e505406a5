module enc_predict (
    input  wire signed [11:0] left,
    input  wire signed [11:0] left_key,
    input  wire signed [11:0] above,
    input  wire signed [11:0] corner,
    input  wire        [15:0] pred_table,
    input  wire        [15:0] round_table,
    input  wire signed [11:0] fixed_pred,
    input  wire        [10:0] fixed_round,
    input  wire               fixed_neg,
    input  wire signed [11:0] x,
    input  wire signed [11:0] x_up,
    input  wire signed [11:0] x_down,
    input  wire signed [11:0] slope,
    input  wire signed [11:0] plane_x,
    input  wire signed [11:0] plane_up,
    input  wire signed [11:0] plane_down,
    input  wire        [10:0] reuse_round,
    input  wire               reuse_neg,
    output reg  signed [11:0] prediction,
    output reg         [10:0] rounded,
    output reg                negative
);

    localparam SEL_FIXED = 2'd0;
    localparam SEL_LEFT = 2'd1;
    localparam SEL_PLANE = 2'd2;

    // the operand stage turns every static case into a table indexed by the
    // three compares against the left pixel, so one mux level follows them
    wire [2:0] index = {corner >= left_key, corner <= left_key, left_key <= above};
    wire [1:0] pred_select = pred_table[{index, 1'b0} +: 2];
    wire [1:0] round_select = round_table[{index, 1'b0} +: 2];

    wire left_neg = x < left;
    wire plane_neg = plane_x < left;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [11:0] left_up = x_up - left;
    wire signed [11:0] left_down = left - x_down;
    wire signed [11:0] plane_up_e = plane_up - left;
    wire signed [11:0] plane_down_e = left - plane_down;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [11:0] plane_pred = left + slope;
    wire [10:0] left_round = left_neg ? left_down[10:0] : left_up[10:0];
    wire [10:0] plane_round = plane_neg ? plane_down_e[10:0] : plane_up_e[10:0];

    always @(*) begin
        case (pred_select)
        SEL_FIXED: prediction = fixed_pred;
        SEL_LEFT:  prediction = left;
        default:   prediction = plane_pred;
        endcase

        case (round_select)
        SEL_FIXED: begin
            negative = fixed_neg;
            rounded = fixed_round;
        end
        SEL_LEFT: begin
            negative = left_neg;
            rounded = left_round;
        end
        SEL_PLANE: begin
            negative = plane_neg;
            rounded = plane_round;
        end
        default: begin
            negative = reuse_neg;
            rounded = reuse_round;
        end
        endcase
    end

endmodule
