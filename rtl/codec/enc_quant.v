module enc_quant #(
    parameter CHROMA = 0
) (
    input  wire signed [11:0] prediction,
    input  wire signed [11:0] prediction_order,
    input  wire        [11:0] flipped,
    input  wire        [11:0] flipped_order,
    input  wire        [10:0] flipped_level,
    input  wire               negative,
    input  wire               negative_order,
    input  wire               saturate,
    input  wire               saturate_order,
    input  wire        [2:0]  shift,
    input  wire signed [11:0] next_above,
    input  wire signed [11:0] next_corner,
    output reg  signed [11:0] recon,
    output wire        [9:0]  magnitude,
    output wire        [2:0]  order
);

    // a limited pixel is never negative, and its amount is the limit times 16
    wire [6:0]  limit = CHROMA ? 7'd31 : 7'd15;
    wire [11:0] limit_flip = {1'b0, limit, 4'b0000};

    // add or subtract in one carry chain, with the sign as carry in below bit 0
    wire [11:0] operand = saturate ? limit_flip : flipped;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] wide = {prediction[11], prediction, 1'b1} + {negative, operand, negative};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [12:0] sum = wide[13:1];

    // the clamp tests are the signs of sum + 255 (Co, Cg) and sum - 256,
    // each a carry chain beside the sum, so only one lut follows the chains
    wire [13:0] pred_wide = {{2{prediction[11]}}, prediction};
    wire [13:0] operand_wide = {{2{negative}}, operand};
    wire [13:0] low_bound = 14'd255;
    wire [13:0] high_bound = -14'sd256;
    wire [13:0] low_half = pred_wide ^ operand_wide ^ low_bound;
    wire [13:0] high_half = pred_wide ^ operand_wide ^ high_bound;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] low_carry = (pred_wide & operand_wide) | (pred_wide & low_bound) | (operand_wide & low_bound);
    wire [13:0] high_carry = (pred_wide & operand_wide) | (pred_wide & high_bound) | (operand_wide & high_bound);
    wire [13:0] low_test = low_half + {low_carry[12:0], negative};
    wire [13:0] high_test = high_half + {high_carry[12:0], negative};
    /* verilator lint_on UNUSEDSIGNAL */

    wire below = CHROMA ? low_test[13] : sum[12];
    wire above = !high_test[13];

    // the amount is masked to the step, so shifting it gives the level
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] level = (flipped_level ^ {11{negative}}) >> shift;
    /* verilator lint_on UNUSEDSIGNAL */
    assign magnitude = saturate ? {3'b000, limit} : level[9:0];

    always @(*) begin
        if (below)
            recon = CHROMA ? -12'sd255 : 12'sd0;
        else if (above)
            recon = 12'sd255;
        else
            recon = sum[11:0];
    end

    // compares of the reconstruction with the next pixel's above and
    // above-left values. Each difference x - (prediction + amount) is summed
    // in carry-save form, so its carry chain runs beside the one of the sum
    // and not after it. Own copies of the loop registers feed them.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] operand_order = saturate_order ? limit_flip : flipped_order;
    wire [13:0] step_term = ~{{2{negative_order}}, operand_order};
    wire [13:0] pred_term = ~{{2{prediction_order[11]}}, prediction_order};
    wire [13:0] corner_term = {{2{next_corner[11]}}, next_corner};
    wire [13:0] above_term = {{2{next_above[11]}}, next_above};

    wire [13:0] corner_half = corner_term ^ pred_term ^ step_term;
    wire [13:0] corner_carry = (corner_term & pred_term) | (corner_term & step_term) | (pred_term & step_term);
    wire [13:0] above_half = above_term ^ pred_term ^ step_term;
    wire [13:0] above_carry = (above_term & pred_term) | (above_term & step_term) | (pred_term & step_term);

    // corner - sum, corner - sum - 1 and above - sum, the low bits set the carries in
    wire [14:0] corner_diff = {corner_half, 1'b1} + {corner_carry[12:0], 1'b1, !negative_order};
    wire [14:0] corner_less = {corner_half, 1'b1} + {corner_carry[12:0], 1'b0, !negative_order};
    wire [14:0] above_diff = {above_half, 1'b1} + {above_carry[12:0], 1'b1, !negative_order};
    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [11:0] low = CHROMA ? -12'sd255 : 12'sd0;
    wire signed [11:0] high = 12'sd255;
    wire corner_ge = below ? next_corner >= low : (above ? next_corner >= high : !corner_diff[14]);
    wire corner_le = below ? next_corner <= low : (above ? next_corner <= high : corner_less[14]);
    wire left_le = below ? low <= next_above : (above ? high <= next_above : !above_diff[14]);

    assign order = {corner_ge, corner_le, left_le};

endmodule
