module codec_rate #(
    parameter WIDTH = 480
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       start,
    input  wire       cost_valid,
    input  wire [7:0] cost,
    output reg        dec_valid,
    output reg  [3:0] dec_qp,
    output reg        dec_reserve,
    input  wire       dec_take
);

`include "codec_params.vh"

    localparam integer GROUP_COUNT = WIDTH / 4;
    localparam integer FIRST_LIMIT = 8 * WIDTH - RESERVE_BITS * (GROUP_COUNT - 1);
    localparam [9:0] GROUPS = GROUP_COUNT[9:0];
    localparam [14:0] LIMIT_FIRST = FIRST_LIMIT[14:0];

    // costs of groups g-2 and g-1 that no decision has used yet
    reg  [7:0]  cost_head, cost_tail;
    reg  [1:0]  cost_count;

    reg  [9:0]  group;
    // group >= 2 and group != GROUPS, kept as flags
    reg         has_cost;
    reg         groups_left;
    reg  [1:0]  stage;
    reg  [3:0]  qp;
    reg  [3:0]  qp_up2, qp_up1, qp_down;
    reg  [7:0]  worst_up2, worst_up1, worst_down, worst_same;
    reg  [7:0]  worst_previous;
    reg  [13:0] used;
    reg  signed [14:0] limit;
    reg  signed [15:0] room;
    reg  signed [14:0] above_hi2, above_hi, below_lo;
    reg                cost_high, cost_low;
    reg                go_up2, go_up1, go_down, go_same;

    // a cost that arrives is used in the same clock when nothing waits ahead of it
    wire bypass = cost_count == 2'd0 && cost_valid;
    wire [7:0] next_cost = bypass ? cost : cost_head;
    wire begin_step = stage == 2'd0 && !dec_valid && groups_left
                      && (!has_cost || cost_count != 2'd0 || cost_valid);
    wire pop = begin_step && has_cost;

    always @(posedge clk) begin
        if (rst || start) begin
            cost_count <= 2'd0;
        end else begin
            case ({cost_valid && !(bypass && pop), pop && !bypass})
            2'b10: begin
                if (cost_count == 2'd0)
                    cost_head <= cost;
                else
                    cost_tail <= cost;
                cost_count <= cost_count + 2'd1;
            end
            2'b01: begin
                cost_head <= cost_tail;
                cost_count <= cost_count - 2'd1;
            end
            2'b11: begin
                if (cost_count == 2'd1)
                    cost_head <= cost;
                else begin
                    cost_head <= cost_tail;
                    cost_tail <= cost;
                end
            end
            default: ;
            endcase
        end
    end

    // decision: used bits, threshold tests, then the step and the reserve test.
    // The reserve test is made for every step that the thresholds can choose,
    // so the step only selects among the results.
    // the four step choices are one-hot
    wire [3:0] qp_next = ({4{go_up2}} & qp_up2) | ({4{go_up1}} & qp_up1) | ({4{go_down}} & qp_down)
                         | ({4{go_same}} & qp);
    wire [7:0] worst_next = ({8{go_up2}} & worst_up2) | ({8{go_up1}} & worst_up1)
                            | ({8{go_down}} & worst_down) | ({8{go_same}} & worst_same);
    // these tests are written as less-than, which is the carry of one chain.
    // A greater-than also builds an equality tree of its operands in yosys.
    wire reserve_up2 = room < $signed({8'd0, worst_up2});
    wire reserve_up1 = room < $signed({8'd0, worst_up1});
    wire reserve_down = room < $signed({8'd0, worst_down});
    wire reserve_same = room < $signed({8'd0, worst_same});
    wire reserve_next = (go_up2 && reserve_up2) || (go_up1 && reserve_up1) || (go_down && reserve_down)
                        || (go_same && reserve_same);

    wire over_hi2 = above_hi2 < $signed({1'b0, used});
    wire over_hi = above_hi < $signed({1'b0, used});
    wire under_lo = $signed({1'b0, used}) < below_lo;

    always @(posedge clk) begin
        if (rst || start) begin
            stage <= 2'd0;
            group <= 10'd0;
            has_cost <= 1'b0;
            groups_left <= 1'b1;
            qp <= QINIT[3:0];
            worst_previous <= 8'd0;
            used <= 14'd0;
            above_hi2 <= D_HI2 - GROUP_TARGET;
            above_hi <= D_HI - GROUP_TARGET;
            below_lo <= D_LO - GROUP_TARGET;
            limit <= LIMIT_FIRST;
            dec_valid <= 1'b0;
        end else begin
            if (dec_take)
                dec_valid <= 1'b0;
            stage <= {stage[0], begin_step};

            if (begin_step) begin
                used <= has_cost ? used + {6'd0, next_cost} : used;
                cost_high <= has_cost && next_cost > GROUP_TARGET;
                cost_low <= has_cost && next_cost < GROUP_TARGET;
            end

            // the thresholds move with the target, so each test is one compare
            if (stage[0]) begin
                go_up2 <= cost_high && over_hi2;
                go_up1 <= cost_high && !over_hi2 && over_hi;
                go_down <= cost_low && under_lo;
                go_same <= !(cost_high && (over_hi2 || over_hi)) && !(cost_low && under_lo);
                room <= $signed({1'b0, limit}) - $signed({2'b00, used}) - $signed({8'd0, worst_previous});
                qp_up2 <= qp >= QP_MAX - 1 ? QP_MAX[3:0] : qp + 4'd2;
                qp_up1 <= qp == QP_MAX ? QP_MAX[3:0] : qp + 4'd1;
                qp_down <= qp == 4'd0 ? 4'd0 : qp - 4'd1;
                worst_up2 <= codec_worst(qp >= QP_MAX - 1 ? QP_MAX[3:0] : qp + 4'd2);
                worst_up1 <= codec_worst(qp == QP_MAX ? QP_MAX[3:0] : qp + 4'd1);
                worst_down <= codec_worst(qp == 4'd0 ? 4'd0 : qp - 4'd1);
                worst_same <= codec_worst(qp);
            end

            if (stage[1]) begin
                qp <= qp_next;
                dec_qp <= qp_next;
                dec_valid <= 1'b1;
                dec_reserve <= reserve_next;
                worst_previous <= reserve_next ? codec_worst(QP_RESERVE[3:0]) : worst_next;
                group <= group + 10'd1;
                has_cost <= group >= 10'd1;
                groups_left <= group != GROUPS - 10'd1;
                above_hi2 <= above_hi2 + GROUP_TARGET;
                above_hi <= above_hi + GROUP_TARGET;
                below_lo <= below_lo + GROUP_TARGET;
                limit <= limit + RESERVE_BITS;
            end
        end
    end

endmodule
