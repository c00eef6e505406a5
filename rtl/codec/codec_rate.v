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
    reg  [2:0]  stage;
    reg  [3:0]  qp, qp_next;
    reg  [7:0]  worst_previous;
    reg  [13:0] used;
    reg  signed [14:0] limit;
    reg  signed [15:0] room;
    reg  signed [14:0] above_hi2, above_hi, below_lo;
    reg                over_hi2, over_hi, under_lo;
    reg                cost_high, cost_low;

    // a cost that arrives is used in the same clock when nothing waits ahead of it
    wire bypass = cost_count == 2'd0 && cost_valid;
    wire [7:0] next_cost = bypass ? cost : cost_head;
    wire begin_step = stage == 3'd0 && !dec_valid && group != GROUPS
                      && (group < 2 || cost_count != 2'd0 || cost_valid);
    wire pop = begin_step && group >= 2;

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

    // decision: used bits, threshold tests, step, reserve test
    always @(posedge clk) begin
        if (rst || start) begin
            stage <= 3'd0;
            group <= 10'd0;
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
            stage <= {stage[1:0], begin_step};

            if (begin_step) begin
                used <= group >= 2 ? used + {6'd0, next_cost} : used;
                cost_high <= group >= 2 && next_cost > GROUP_TARGET;
                cost_low <= group >= 2 && next_cost < GROUP_TARGET;
            end

            // the thresholds move with the target, so each test is one compare
            if (stage[0]) begin
                over_hi2 <= $signed({1'b0, used}) > above_hi2;
                over_hi <= $signed({1'b0, used}) > above_hi;
                under_lo <= $signed({1'b0, used}) < below_lo;
                room <= $signed({1'b0, limit}) - $signed({2'b00, used}) - $signed({8'd0, worst_previous});
            end

            if (stage[1]) begin
                if (over_hi2 && cost_high)
                    qp_next <= qp >= QP_MAX - 1 ? QP_MAX[3:0] : qp + 4'd2;
                else if (over_hi && cost_high)
                    qp_next <= qp == QP_MAX ? QP_MAX[3:0] : qp + 4'd1;
                else if (under_lo && cost_low)
                    qp_next <= qp == 4'd0 ? 4'd0 : qp - 4'd1;
                else
                    qp_next <= qp;
            end

            if (stage[2]) begin
                qp <= qp_next;
                dec_qp <= qp_next;
                dec_valid <= 1'b1;
                if ($signed({8'd0, codec_worst(qp_next)}) > room) begin
                    dec_reserve <= 1'b1;
                    worst_previous <= codec_worst(QP_RESERVE[3:0]);
                end else begin
                    dec_reserve <= 1'b0;
                    worst_previous <= codec_worst(qp_next);
                end
                group <= group + 10'd1;
                above_hi2 <= above_hi2 + GROUP_TARGET;
                above_hi <= above_hi + GROUP_TARGET;
                below_lo <= below_lo + GROUP_TARGET;
                limit <= limit + RESERVE_BITS;
            end
        end
    end

endmodule
