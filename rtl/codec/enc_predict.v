module enc_predict #(
    parameter CHROMA = 0
) (
    input  wire signed [11:0] left,
    input  wire        [2:0]  order,
    input  wire signed [11:0] left_sign,
    input  wire signed [11:0] left_chain,
    input  wire        [4:0]  pred_flags,
    input  wire        [5:0]  round_flags,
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
    input  wire        [10:0] mask,
    input  wire               limited,
    output wire signed [11:0] prediction,
    output wire        [11:0] flipped,
    output wire               negative,
    output wire               saturate
);

    // the operand stage reduces every static case to a few flags, which the
    // three compares of the left pixel, made in the loop's second clock,
    // decode into one-hot selects. Every candidate is masked and flipped by
    // its own sign, so a single and-or level follows the carry chains.
    function [3:0] hot_of;
        input [5:0] flags;
        input [2:0] compares;
        reg upper, lower;
        begin
            upper = flags[2] && compares[2];
            lower = flags[3] && compares[1];
            hot_of[0] = flags[0] || (upper && !compares[0]) || (!upper && lower && compares[0]);
            hot_of[1] = flags[1] || (upper && compares[0]) || (!upper && lower && !compares[0]);
            hot_of[2] = flags[4] && !upper && !lower;
            hot_of[3] = flags[5];
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] pred_hot = hot_of({1'b0, pred_flags}, order);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0] round_hot = hot_of(round_flags, order);

    // the signs come from the top bit of a wider difference, which leaves the
    // carry chain directly, where a signed compare needs a lut after it
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] left_diff = {x[11], x} - {left_sign[11], left_sign};
    wire [12:0] plane_diff = {plane_x[11], plane_x} - {left_sign[11], left_sign};
    /* verilator lint_on UNUSEDSIGNAL */
    wire left_neg = left_diff[12];
    wire plane_neg = plane_diff[12];
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [11:0] left_up = x_up - left_chain;
    wire signed [11:0] left_down = left_chain - x_down;
    wire signed [11:0] plane_up_e = plane_up - left_chain;
    wire signed [11:0] plane_down_e = left_chain - plane_down;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [11:0] plane_pred = left + slope;

    function [11:0] flip_of;
        input [10:0] rounded;
        input        sign;
        input [10:0] step_mask;
        begin
            flip_of = {1'b0, rounded & step_mask} ^ {12{sign}};
        end
    endfunction

    // only the positive side can reach the limit of a reserve group's pixel 0
    function big_of;
        /* verilator lint_off UNUSEDSIGNAL */
        input [10:0] rounded;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            big_of = CHROMA ? rounded[10:9] != 2'b00 : rounded[10:8] != 3'b000;
        end
    endfunction

    wire [11:0] fixed_flip = flip_of(fixed_round, fixed_neg, mask);
    wire [11:0] reuse_flip = flip_of(reuse_round, reuse_neg, mask);

    // the keep attributes hold the and-or at three lut levels behind the chains
    (* keep *) wire [11:0] left_flip = flip_of(left_neg ? left_down[10:0] : left_up[10:0], left_neg, mask);
    (* keep *) wire [11:0] plane_flip = flip_of(plane_neg ? plane_down_e[10:0] : plane_up_e[10:0], plane_neg, mask);
    (* keep *) wire [11:0] fixed_part = ({12{round_hot[0]}} & fixed_flip) | ({12{round_hot[3]}} & reuse_flip);
    (* keep *) wire [11:0] left_part = fixed_part | ({12{round_hot[1]}} & left_flip);

    assign prediction = ({12{pred_hot[0]}} & fixed_pred) | ({12{pred_hot[1]}} & left)
                        | ({12{pred_hot[2]}} & plane_pred);

    assign flipped = left_part | ({12{round_hot[2]}} & plane_flip);

    assign negative = (round_hot[0] && fixed_neg) || (round_hot[1] && left_neg)
                      || (round_hot[2] && plane_neg) || (round_hot[3] && reuse_neg);

    (* keep *) wire left_big = !left_neg && big_of(left_up[10:0]);
    (* keep *) wire plane_big = !plane_neg && big_of(plane_up_e[10:0]);
    (* keep *) wire fixed_big = limited && ((round_hot[0] && !fixed_neg && big_of(fixed_round))
                                            || (round_hot[3] && !reuse_neg && big_of(reuse_round)));

    assign saturate = fixed_big || (limited && round_hot[1] && left_big) || (limited && round_hot[2] && plane_big);

endmodule
