module enc_slice #(
    parameter WIDTH = 480
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        line_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  line_num,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        line_idle,
    input  wire        pix_valid,
    input  wire [23:0] pix_rgb,
    output wire        pix_ready,
    output wire        word_valid,
    output wire [15:0] word_data,
    input  wire        word_ready,
    output wire        line_done
);

`include "codec_params.vh"

    localparam integer LAST_PIXEL = WIDTH - 1;
    localparam integer GROUP_COUNT = WIDTH / 4;
    localparam integer WORD_COUNT = WIDTH / 2;
    localparam [9:0] LAST = LAST_PIXEL[9:0];
    localparam [9:0] GROUPS = GROUP_COUNT[9:0];
    localparam [8:0] WORDS = WORD_COUNT[8:0];

    // line control
    reg active;
    reg restart;
    reg prev_zero;
    reg done_pulse;
    wire start = line_start && !active && !rst;

    // the line state is cleared one clock after the start, from a register,
    // because the clear reaches most of the slice
    reg begin_line;
    reg begin_restart;

    always @(posedge clk) begin
        begin_line <= start;
        begin_restart <= line_num[3:0] == 4'd0;
    end

    assign line_idle = !active && !rst;
    assign line_done = done_pulse && !rst;

    // pixel input, at most one every two clocks
    reg [9:0]  in_count;
    reg        in_more;
    reg        ready_q;
    reg [2:0]  in_flight;
    reg        in_valid;
    reg [23:0] in_rgb;
    wire       pop_pixel;

    // pix_ready and the input pixel are registers, so the port never shares
    // a path with the slice
    assign pix_ready = ready_q && !rst;
    wire take = pix_valid && pix_ready;
    wire more_next = start || (take ? in_count != LAST : in_more);
    wire [2:0] flight_next = in_flight + {2'b00, take} - {2'b00, pop_pixel};

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            in_more <= 1'b0;
            in_flight <= 3'd0;
            in_valid <= 1'b0;
        end else begin
            ready_q <= (start || active) && more_next && !take && flight_next < 3'd4;
            in_more <= more_next;
            in_flight <= flight_next;
            in_valid <= take;
        end
        in_rgb <= pix_rgb;
        if (start)
            in_count <= 10'd0;
        else if (take)
            in_count <= in_count + 10'd1;
    end

    // colour transform
    reg               stage1_valid, stage2_valid;
    reg signed [9:0]  stage1_co, stage1_t, stage1_g;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [9:0]  stage2_y, stage2_co, stage2_cg;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [9:0] in_r = {2'b00, in_rgb[23:16]};
    wire signed [9:0] in_g = {2'b00, in_rgb[15:8]};
    wire signed [9:0] in_b = {2'b00, in_rgb[7:0]};
    wire signed [9:0] in_co = in_r - in_b;
    wire signed [9:0] stage1_cg = stage1_g - stage1_t;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
            stage2_valid <= stage1_valid;
        end
        stage1_co <= in_co;
        stage1_t <= in_b + (in_co >>> 1);
        stage1_g <= in_g;
        stage2_co <= stage1_co;
        stage2_cg <= stage1_cg;
        stage2_y <= stage1_t + (stage1_cg >>> 1);
    end

    // converted pixels waiting for the loop
    reg [25:0] queue [0:3];
    reg [1:0]  queue_wr, queue_rd;
    reg [2:0]  queue_count;
    wire [25:0] queue_head = queue[queue_rd];

    always @(posedge clk) begin
        if (stage2_valid)
            queue[queue_wr] <= {stage2_y[7:0], stage2_co[8:0], stage2_cg[8:0]};
        if (rst) begin
            queue_wr <= 2'd0;
            queue_rd <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_wr <= queue_wr + stage2_valid;
            queue_rd <= queue_rd + pop_pixel;
            queue_count <= queue_count + stage2_valid - pop_pixel;
        end
    end

    // previous reconstructed line
    localparam ADDR_BITS = $clog2(WIDTH);

    (* ram_style = "block" *) reg [25:0] above_ram [0:WIDTH-1];
    reg  [25:0] above_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  rd_addr;
    reg  [9:0]  wr_addr;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         wr_en;
    reg  [25:0] wr_data;

    always @(posedge clk) begin
        if (wr_en)
            above_ram[wr_addr[ADDR_BITS-1:0]] <= wr_data;
        above_q <= above_ram[rd_addr[ADDR_BITS-1:0]];
    end

    // rate control
    wire       rc_valid;
    wire [3:0] rc_qp;
    wire       rc_reserve;
    wire       rc_take;
    reg        cost_valid;
    reg  [7:0] cost;

    codec_rate #(.WIDTH(WIDTH)) rate (
        .clk(clk), .rst(rst), .start(begin_line),
        .cost_valid(cost_valid), .cost(cost),
        .dec_valid(rc_valid), .dec_qp(rc_qp), .dec_reserve(rc_reserve),
        .dec_take(rc_take)
    );

    // operand preparation, one pixel ahead of the loop
    localparam P_IDLE = 2'd0;
    localparam P_READ = 2'd1;
    localparam P_LATCH = 2'd2;
    localparam P_CALC = 2'd3;

    reg  [1:0]  prep_state;
    reg  [9:0]  prep_pixel;
    wire [1:0]  prep_slot = prep_pixel[1:0];
    wire [1:0]  prep_bank = prep_pixel[3:2];
    reg  [3:0]  group_busy;
    wire        packer_release;
    wire [1:0]  packer_bank;
    wire        go_first;

    wire latch_ok = queue_count != 3'd0
                    && (prep_slot != 2'd0 || (rc_valid && !group_busy[prep_bank]));
    wire latch = prep_state == P_LATCH && latch_ok;
    reg  prep_valid;
    wire prep_write = prep_state == P_CALC && (!prep_valid || go_first);

    assign pop_pixel = latch;
    assign rc_take = latch && prep_slot == 2'd0;
    assign rd_addr = prep_state == P_CALC ? prep_pixel + 10'd1 : prep_pixel;

    wire [2:0] rc_step_y = rc_reserve ? 3'd4 : codec_shift_y(rc_qp);
    wire [2:0] rc_step_c = rc_reserve ? 3'd4 : codec_shift_c(rc_qp);

    function [6:0] half_of;
        input [2:0] step;
        begin
            half_of = step == 3'd0 ? 7'd0 : 7'd1 << (step - 3'd1);
        end
    endfunction

    reg               lt_first, lt_reserve;
    reg        [1:0]  lt_slot;
    reg        [1:0]  lt_bank;
    reg        [2:0]  lt_step_y, lt_step_c;
    reg signed [11:0] lt_x_y, lt_x_co, lt_x_cg;
    reg signed [11:0] lt_b_y, lt_b_co, lt_b_cg;
    reg signed [11:0] lt_c_y, lt_c_co, lt_c_cg;
    reg signed [11:0] lt_fixed_y, lt_fixed_co, lt_fixed_cg;
    reg signed [11:0] prev_b_y, prev_b_co, prev_b_cg;
    wire signed [11:0] ram_y = prev_zero ? 12'sd0 : {4'b0000, above_q[25:18]};
    wire signed [11:0] ram_co = prev_zero ? 12'sd0 : {{3{above_q[17]}}, above_q[17:9]};
    wire signed [11:0] ram_cg = prev_zero ? 12'sd0 : {{3{above_q[8]}}, above_q[8:0]};

    always @(posedge clk) begin
        case (prep_state)
        P_READ:
            prep_state <= P_LATCH;
        // the latch registers load in every clock of the state, so only the last load counts
        P_LATCH: begin
            lt_first <= prep_pixel == 10'd0;
            lt_slot <= prep_slot;
            lt_bank <= prep_bank;
            if (prep_slot == 2'd0) begin
                lt_reserve <= rc_reserve;
                lt_step_y <= rc_step_y;
                lt_step_c <= rc_step_c;
            end
            lt_x_y <= {4'b0000, queue_head[25:18]};
            lt_x_co <= {{3{queue_head[17]}}, queue_head[17:9]};
            lt_x_cg <= {{3{queue_head[8]}}, queue_head[8:0]};
            lt_b_y <= ram_y;
            lt_b_co <= ram_co;
            lt_b_cg <= ram_cg;
            lt_fixed_y <= restart && prep_pixel == 10'd0 ? 12'sd128 : ram_y;
            lt_fixed_co <= restart && prep_pixel == 10'd0 ? 12'sd0 : ram_co;
            lt_fixed_cg <= restart && prep_pixel == 10'd0 ? 12'sd0 : ram_cg;
            lt_c_y <= prev_b_y;
            lt_c_co <= prev_b_co;
            lt_c_cg <= prev_b_cg;
            if (latch)
                prep_state <= P_CALC;
        end
        P_CALC: if (prep_write) begin
            prev_b_y <= lt_b_y;
            prev_b_co <= lt_b_co;
            prev_b_cg <= lt_b_cg;
            prep_pixel <= prep_pixel + 10'd1;
            prep_state <= prep_pixel == LAST ? P_IDLE : P_LATCH;
        end
        default: ;
        endcase

        if (begin_line) begin
            prep_state <= P_READ;
            prep_pixel <= 10'd0;
        end
        if (rst) begin
            prep_state <= P_IDLE;
            prev_b_y <= 12'sd0;
            prev_b_co <= 12'sd0;
            prev_b_cg <= 12'sd0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            group_busy <= 4'b0000;
        else begin
            if (rc_take)
                group_busy[prep_bank] <= 1'b1;
            if (packer_release)
                group_busy[packer_bank] <= 1'b0;
        end
    end

    // selection flags of one pixel, decoded by the compares {c >= a, c <= a,
    // a <= b} in the loop: fixed value (above or restart value), left,
    // c >= max(a, b) possible, c <= min(a, b) possible, median case, reused step
    function [5:0] select_flags;
        input first, restart_line, reuse, corner_ge_above, corner_le_above;
        reg median;
        begin
            median = !first && !restart_line && !reuse;
            select_flags = {reuse, median, median && corner_le_above, median && corner_ge_above,
                            !reuse && !first && restart_line, !reuse && first};
        end
    endfunction

    // terms of one component that do not depend on the left pixel
    reg signed [11:0] pp_b [0:2];
    reg signed [11:0] pp_c [0:2];
    reg        [5:0]  pp_pred_flags [0:2];
    reg        [5:0]  pp_round_flags [0:2];
    reg signed [11:0] pp_fixed [0:2];
    reg        [10:0] pp_fixed_round [0:2];
    reg               pp_fixed_neg [0:2];
    reg signed [11:0] pp_x [0:2];
    reg signed [11:0] pp_x_up [0:2];
    reg signed [11:0] pp_x_down [0:2];
    reg signed [11:0] pp_slope [0:2];
    reg signed [11:0] pp_plane_x [0:2];
    reg signed [11:0] pp_plane_up [0:2];
    reg signed [11:0] pp_plane_down [0:2];
    reg               pp_reserve;
    reg        [1:0]  pp_bank;
    reg        [1:0]  pp_slot;
    reg        [2:0]  pp_step_y, pp_step_c;
    reg        [10:0] pp_mask_y, pp_mask_c;
    reg               pp_limited;

    // sums of three or four terms in carry-save form, so each is one carry
    // chain; ones adds the carries in of the negated terms
    function [11:0] sum3;
        input [11:0] a, b, c;
        input        one;
        reg   [11:0] half;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [11:0] carry;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            half = a ^ b ^ c;
            carry = (a & b) | (a & c) | (b & c);
            sum3 = half + {carry[10:0], one};
        end
    endfunction

    function [11:0] sum4;
        input [11:0] a, b, c, d;
        input [1:0]  ones;
        reg   [11:0] half, carry, half2;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [11:0] carry2;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            half = a ^ b ^ c;
            carry = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), ones[0]};
            half2 = half ^ carry ^ d;
            carry2 = (half & carry) | (half & d) | (carry & d);
            sum4 = half2 + {carry2[10:0], ones[1]};
        end
    endfunction

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : prep
            wire signed [11:0] x = k == 0 ? lt_x_y : (k == 1 ? lt_x_co : lt_x_cg);
            wire signed [11:0] b = k == 0 ? lt_b_y : (k == 1 ? lt_b_co : lt_b_cg);
            wire signed [11:0] c = k == 0 ? lt_c_y : (k == 1 ? lt_c_co : lt_c_cg);
            wire signed [11:0] h = {5'd0, half_of(k == 0 ? lt_step_y : lt_step_c)};
            wire signed [11:0] fixed = k == 0 ? lt_fixed_y : (k == 1 ? lt_fixed_co : lt_fixed_cg);
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [11:0] fixed_e = x - fixed;
            wire        [11:0] fixed_up = sum3(x, ~fixed, h, 1'b1);
            wire        [11:0] fixed_down = sum3(h, ~x, fixed, 1'b1);
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                if (prep_write) begin
                    pp_b[k] <= b;
                    pp_c[k] <= c;
                    pp_pred_flags[k] <= select_flags(lt_first, restart, 1'b0, c >= b, c <= b);
                    pp_round_flags[k] <= select_flags(lt_first, restart, lt_reserve && lt_slot != 2'd0,
                                                      c >= b, c <= b);
                    pp_fixed[k] <= fixed;
                    pp_fixed_neg[k] <= fixed_e[11];
                    pp_fixed_round[k] <= fixed_e[11] ? fixed_down[10:0] : fixed_up[10:0];
                    pp_x[k] <= x;
                    pp_x_up[k] <= x + h;
                    pp_x_down[k] <= x - h;
                    pp_slope[k] <= b - c;
                    pp_plane_x[k] <= sum3(x, ~b, c, 1'b1);
                    pp_plane_up[k] <= sum4(x, ~b, c, h, 2'b01);
                    pp_plane_down[k] <= sum4(x, ~b, c, ~h, 2'b11);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (prep_write) begin
            pp_slot <= lt_slot;
            pp_bank <= lt_bank;
            pp_reserve <= lt_reserve;
            pp_step_y <= lt_step_y;
            pp_step_c <= lt_step_c;
            pp_mask_y <= 11'h7ff << lt_step_y;
            pp_mask_c <= 11'h7ff << lt_step_c;
            pp_limited <= lt_reserve && lt_slot == 2'd0;
        end
        if (rst || begin_line)
            prep_valid <= 1'b0;
        else if (prep_write)
            prep_valid <= 1'b1;
        else if (go_first)
            prep_valid <= 1'b0;
    end

    // prediction loop, two clocks a pixel
    localparam L_IDLE = 2'd0;
    localparam L_FIRST = 2'd1;
    localparam L_SECOND = 2'd2;

    reg  [1:0]  loop_state;
    reg  [9:0]  pixel;
    // the left pixel, the prediction, the flipped amount, the sign and the
    // limit flag are loop registers that feed many carry chains, so each group
    // of chains gets its own copy. The copies differ in their reset, because
    // synthesis merges identical registers even when they carry a keep
    // attribute, and an inverted copy would cost a lut in front of every chain.
    reg  signed [11:0] left [0:2];
    (* keep *) reg [11:0] left_key [0:2];
    (* keep *) reg [11:0] left_sign [0:2];
    (* keep *) reg [11:0] left_chain [0:2];
    reg  signed [11:0] pred [0:2];
    (* keep *) reg [11:0] pred_order [0:2];
    reg         [11:0] flip [0:2];
    (* keep *) reg [11:0] flip_order [0:2];
    (* keep *) reg [10:0] flip_level [0:2];
    reg                sat [0:2];
    (* keep *) reg     sat_order [0:2];
    reg                neg [0:2];
    (* keep *) reg     neg_order [0:2];
    reg         [2:0]  order [0:2];
    reg                order_ok;
    reg  signed [6:0]  held [0:2];
    reg         [1:0]  slot;
    reg         [1:0]  bank;
    reg                group_reserve;
    reg         [2:0]  step_y, step_c;

    // the compares for the next pixel are made in the second clock when its
    // pixels above are latched by then, and otherwise in an extra clock
    wire order_late = loop_state == L_FIRST && prep_valid && !order_ok;

    assign go_first = loop_state == L_FIRST && prep_valid && order_ok;

    wire signed [11:0] recon [0:2];
    wire        [9:0]  mag [0:2];

    generate
        for (k = 0; k < 3; k = k + 1) begin : loop
            wire signed [11:0] p_pred;
            wire        [11:0] p_flip;
            wire               p_neg;
            wire               p_sat;
            wire        [2:0]  step = k == 0 ? step_y : step_c;
            wire        [10:0] mask = k == 0 ? pp_mask_y : pp_mask_c;
            wire        [6:0]  held_mag = held[k][6] ? -held[k] : held[k];
            wire signed [11:0] next_above = k == 0 ? lt_b_y : (k == 1 ? lt_b_co : lt_b_cg);
            wire signed [11:0] next_corner = k == 0 ? lt_c_y : (k == 1 ? lt_c_co : lt_c_cg);
            wire        [2:0]  next_order;
            wire signed [11:0] key = $signed(left_key[k]);

            enc_predict #(.CHROMA(k != 0)) predict (
                .left(left[k]), .order(order[k]), .left_sign(left_sign[k]),
                .left_chain(left_chain[k]),
                .pred_flags(pp_pred_flags[k][4:0]), .round_flags(pp_round_flags[k]),
                .fixed_pred(pp_fixed[k]), .fixed_round(pp_fixed_round[k]), .fixed_neg(pp_fixed_neg[k]),
                .x(pp_x[k]), .x_up(pp_x_up[k]), .x_down(pp_x_down[k]),
                .slope(pp_slope[k]), .plane_x(pp_plane_x[k]),
                .plane_up(pp_plane_up[k]), .plane_down(pp_plane_down[k]),
                .reuse_round({held_mag, 4'b0000}), .reuse_neg(held[k][6]),
                .mask(mask), .limited(pp_limited),
                .prediction(p_pred), .flipped(p_flip), .negative(p_neg), .saturate(p_sat)
            );

            enc_quant #(.CHROMA(k != 0)) quant (
                .prediction(pred[k]), .prediction_order(pred_order[k]),
                .flipped(flip[k]), .flipped_order(flip_order[k]), .flipped_level(flip_level[k]),
                .negative(neg[k]), .negative_order(neg_order[k]),
                .saturate(sat[k]), .saturate_order(sat_order[k]), .shift(step),
                .next_above(next_above), .next_corner(next_corner),
                .recon(recon[k]), .magnitude(mag[k]), .order(next_order)
            );

            always @(posedge clk) begin
                if (go_first) begin
                    pred[k] <= p_pred;
                    pred_order[k] <= p_pred;
                    flip[k] <= p_flip;
                    flip_order[k] <= p_flip;
                    flip_level[k] <= p_flip[10:0];
                    sat[k] <= p_sat;
                    sat_order[k] <= p_sat;
                    neg[k] <= p_neg;
                    neg_order[k] <= p_neg;
                end
                if (order_late)
                    order[k] <= {pp_c[k] >= key, pp_c[k] <= key, key <= pp_b[k]};
                if (loop_state == L_SECOND) begin
                    order[k] <= next_order;
                    left[k] <= recon[k];
                    left_key[k] <= recon[k];
                    left_sign[k] <= recon[k];
                    left_chain[k] <= recon[k];
                    if (group_reserve && slot == 2'd0)
                        held[k] <= neg[k] ? -$signed({1'b0, mag[k][5:0]}) : $signed({1'b0, mag[k][5:0]});
                end
                // pixel 0 decodes its selects with the order bits, so they
                // must be known before the first line
                if (rst) begin
                    pred_order[k] <= 12'd0;
                    flip_order[k] <= 12'd0;
                    sat_order[k] <= 1'b0;
                    neg_order[k] <= 1'b0;
                    order[k] <= 3'd0;
                    left[k] <= 12'sd0;
                    left_key[k] <= 12'hfff;
                end
                if (begin_line) begin
                    left_sign[k] <= 12'h000;
                    left_chain[k] <= 12'hfff;
                    flip_level[k] <= 11'd0;
                end
            end
        end
    endgenerate

    reg        q_valid;
    reg [1:0]  q_slot;
    reg [1:0]  q_bank;
    reg        q_reserve;
    reg [9:0]  q_mag_y, q_mag_co, q_mag_cg;
    reg        q_neg_y, q_neg_co, q_neg_cg;
    reg [9:0]  q_less_y, q_less_co, q_less_cg;
    reg        q_zero_y, q_zero_co, q_zero_cg;

    always @(posedge clk) begin
        wr_en <= 1'b0;
        q_valid <= 1'b0;

        case (loop_state)
        L_FIRST: if (go_first) begin
            slot <= pp_slot;
            bank <= pp_bank;
            group_reserve <= pp_reserve;
            step_y <= pp_step_y;
            step_c <= pp_step_c;
            loop_state <= L_SECOND;
        end
        L_SECOND: begin
            wr_en <= 1'b1;
            wr_addr <= pixel;
            wr_data <= {recon[0][7:0], recon[1][8:0], recon[2][8:0]};
            q_valid <= 1'b1;
            q_slot <= slot;
            q_bank <= bank;
            q_reserve <= group_reserve;
            q_mag_y <= mag[0];
            q_less_y <= mag[0] - 10'd1;
            q_less_co <= mag[1] - 10'd1;
            q_less_cg <= mag[2] - 10'd1;
            q_zero_y <= mag[0] == 10'd0;
            q_zero_co <= mag[1] == 10'd0;
            q_zero_cg <= mag[2] == 10'd0;
            q_mag_co <= mag[1];
            q_mag_cg <= mag[2];
            q_neg_y <= neg[0];
            q_neg_co <= neg[1];
            q_neg_cg <= neg[2];
            pixel <= pixel + 10'd1;
            loop_state <= pixel == LAST ? L_IDLE : L_FIRST;
            order_ok <= prep_valid || prep_state == P_CALC;
        end
        default: ;
        endcase

        if (order_late)
            order_ok <= 1'b1;

        if (begin_line) begin
            loop_state <= L_FIRST;
            pixel <= 10'd0;
            order_ok <= 1'b1;
            restart <= begin_restart;
        end
        if (rst) begin
            loop_state <= L_IDLE;
            wr_en <= 1'b0;
            q_valid <= 1'b0;
        end
    end

    // quantized values of four groups
    reg signed [9:0]  grp_y  [0:15];
    reg signed [10:0] grp_co [0:15];
    reg signed [10:0] grp_cg [0:15];
    reg        [9:0]  fold_y, fold_co, fold_cg;
    reg               any_y, any_co, any_cg;
    reg        [3:0]  n_y, n_co, n_cg;
    reg               g_valid;
    reg        [1:0]  g_bank;
    reg               g_reserve;

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [10:0] q_y = q_neg_y ? -$signed({1'b0, q_mag_y}) : $signed({1'b0, q_mag_y});
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [10:0] q_co = q_neg_co ? -$signed({1'b0, q_mag_co}) : $signed({1'b0, q_mag_co});
    wire signed [10:0] q_cg = q_neg_cg ? -$signed({1'b0, q_mag_cg}) : $signed({1'b0, q_mag_cg});

    // the magnitude less one and its zero test come with the magnitude, so the
    // running size has no carry chain
    wire [9:0] f_y = q_neg_y && !q_zero_y ? q_less_y : q_mag_y;
    wire [9:0] f_co = q_neg_co && !q_zero_co ? q_less_co : q_mag_co;
    wire [9:0] f_cg = q_neg_cg && !q_zero_cg ? q_less_cg : q_mag_cg;
    wire       first_q = q_slot == 2'd0;
    wire [9:0] fold_y_next = (first_q ? 10'd0 : fold_y) | f_y;
    wire [9:0] fold_co_next = (first_q ? 10'd0 : fold_co) | f_co;
    wire [9:0] fold_cg_next = (first_q ? 10'd0 : fold_cg) | f_cg;
    wire       any_y_next = (!first_q && any_y) || !q_zero_y;
    wire       any_co_next = (!first_q && any_co) || !q_zero_co;
    wire       any_cg_next = (!first_q && any_cg) || !q_zero_cg;

    function [3:0] size_of;
        input [9:0] fold;
        input       any;
        integer bit_index;
        begin
            size_of = 4'd0;
            for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
                if (fold[bit_index])
                    size_of = bit_index[3:0] + 4'd1;
            size_of = any ? size_of + 4'd1 : 4'd0;
        end
    endfunction

    always @(posedge clk) begin
        g_valid <= 1'b0;
        if (q_valid) begin
            grp_y[{q_bank, q_slot}] <= q_y[9:0];
            grp_co[{q_bank, q_slot}] <= q_co;
            grp_cg[{q_bank, q_slot}] <= q_cg;
            fold_y <= fold_y_next;
            fold_co <= fold_co_next;
            fold_cg <= fold_cg_next;
            any_y <= any_y_next;
            any_co <= any_co_next;
            any_cg <= any_cg_next;
            n_y <= size_of(fold_y_next, any_y_next);
            n_co <= size_of(fold_co_next, any_co_next);
            n_cg <= size_of(fold_cg_next, any_cg_next);
            g_valid <= q_slot == 2'd3;
            g_bank <= q_bank;
            g_reserve <= q_reserve;
        end
        if (rst)
            g_valid <= 1'b0;
    end

    // size codes and cost

    // code in the low bits and its length
    function [9:0] size_code;
        input [3:0] n;
        input [3:0] previous;
        begin
            if (n == previous)
                size_code = {3'd1, 7'b0000000};
            else if (n == previous + 4'd1)
                size_code = {3'd2, 7'b0000010};
            else if (n + 4'd1 == previous)
                size_code = {3'd3, 7'b0000110};
            else
                size_code = {3'd7, 3'b111, n};
        end
    endfunction

    // size code and four values of one component
    function [6:0] part_cost;
        input [3:0] n;
        input [3:0] previous;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [9:0] code;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            code = size_code(n, previous);
            part_cost = {1'b0, n, 2'b00} + {4'd0, code[9:7]};
        end
    endfunction

    reg  [3:0] prev_n_y, prev_n_co, prev_n_cg;
    reg        gc_valid;
    reg  [1:0] gc_bank;
    reg        gc_reserve;
    reg  [9:0] gc_code_y, gc_code_co, gc_code_cg;
    reg  [3:0] gc_n_y, gc_n_co, gc_n_cg;
    reg  [6:0] gc_part_y, gc_part_co, gc_part_cg;

    // the size codes and the cost of each component are made in one clock,
    // and the header and the group cost in the next
    always @(posedge clk) begin
        gc_valid <= 1'b0;
        if (g_valid) begin
            gc_valid <= 1'b1;
            gc_bank <= g_bank;
            gc_reserve <= g_reserve;
            gc_code_y <= size_code(n_y, prev_n_y);
            gc_code_co <= size_code(n_co, prev_n_co);
            gc_code_cg <= size_code(n_cg, prev_n_cg);
            gc_part_y <= part_cost(n_y, prev_n_y);
            gc_part_co <= part_cost(n_co, prev_n_co);
            gc_part_cg <= part_cost(n_cg, prev_n_cg);
            gc_n_y <= n_y;
            gc_n_co <= n_co;
            gc_n_cg <= n_cg;
            if (g_reserve) begin
                prev_n_y <= 4'd0;
                prev_n_co <= 4'd0;
                prev_n_cg <= 4'd0;
            end else begin
                prev_n_y <= n_y;
                prev_n_co <= n_co;
                prev_n_cg <= n_cg;
            end
        end
        cost_valid <= gc_valid;
        cost <= gc_reserve ? RESERVE_BITS[7:0]
                           : {1'b0, gc_part_y} + {1'b0, gc_part_co} + {1'b0, gc_part_cg};
        if (begin_line) begin
            prev_n_y <= 4'd0;
            prev_n_co <= 4'd0;
            prev_n_cg <= 4'd0;
        end
        if (rst) begin
            cost_valid <= 1'b0;
            gc_valid <= 1'b0;
        end
    end

    wire [20:0] header = ((({14'd0, gc_code_y[6:0]} << gc_code_co[9:7]) | {14'd0, gc_code_co[6:0]})
                          << gc_code_cg[9:7]) | {14'd0, gc_code_cg[6:0]};
    wire [4:0] header_len = {2'b00, gc_code_y[9:7]} + {2'b00, gc_code_co[9:7]} + {2'b00, gc_code_cg[9:7]};
    wire [4:0] triple_len = {1'b0, gc_n_y} + {1'b0, gc_n_co} + {1'b0, gc_n_cg};

    reg [20:0] grp_header [0:3];
    reg [4:0]  grp_header_len [0:3];
    reg [4:0]  grp_len [0:3];
    reg [3:0]  grp_n_y [0:3];
    reg [3:0]  grp_n_co [0:3];
    reg [3:0]  grp_n_cg [0:3];
    reg [3:0]  grp_ready;
    reg [3:0]  grp_reserve;

    always @(posedge clk) begin
        if (gc_valid) begin
            grp_reserve[gc_bank] <= gc_reserve;
            grp_n_y[gc_bank] <= gc_n_y;
            grp_n_co[gc_bank] <= gc_n_co;
            grp_n_cg[gc_bank] <= gc_n_cg;
            if (gc_reserve) begin
                grp_header[gc_bank] <= {4'd0, grp_y[{gc_bank, 2'd0}][4:0],
                                          grp_co[{gc_bank, 2'd0}][5:0], grp_cg[{gc_bank, 2'd0}][5:0]};
                grp_header_len[gc_bank] <= RESERVE_BITS[4:0];
                grp_len[gc_bank] <= 5'd0;
            end else begin
                grp_header[gc_bank] <= header;
                grp_header_len[gc_bank] <= header_len;
                grp_len[gc_bank] <= triple_len;
            end
        end
    end

    // packer: field read, assembly and two alignment stages run without
    // stalls into a queue of eight fields, and a field is launched only against
    // a free place in that queue, so no stall signal runs back through them
    localparam [3:0] PLACES = 4'd8;

    reg  [2:0]  pk_field;
    reg  [1:0]  pk_bank;
    reg  [9:0]  pk_groups;
    reg  [3:0]  credits;
    reg         credit_ok;
    reg         fr_valid;
    reg         fr_header;
    reg  [20:0] fr_value;
    reg  [4:0]  fr_len;
    reg  [4:0]  fr_pad;
    reg  [9:0]  fr_y;
    reg  [10:0] fr_co, fr_cg;
    reg  [3:0]  fr_n_cg;
    reg  [4:0]  fr_n_low;
    reg         fa_valid;
    reg  [28:0] fa_value;
    reg  [4:0]  fa_len;
    reg  [4:0]  fa_pad;
    reg         fb_valid;
    reg  [31:0] fb_bits;
    reg  [4:0]  fb_len;
    reg  [3:0]  offset;
    reg         fc_valid;
    reg  [47:0] fc_bits;
    reg  [4:0]  fc_len;
    reg  [47:0] field_bits [0:7];
    reg  [4:0]  field_len [0:7];
    reg  [2:0]  field_wr, field_rd;
    reg  [3:0]  field_count;
    reg  [63:0] acc;
    reg  [6:0]  count;
    reg  [8:0]  words_out;
    reg         pk_done;
    reg         flush;
    reg         words_done;
    reg         release_q;
    reg  [1:0]  release_bank;

    // output register and skid register
    reg         out_full, skid_full;
    reg         out_last, skid_last;
    reg  [15:0] out_data, skid_data;

    wire launch = grp_ready[pk_bank] && credit_ok && !pk_done;
    wire last_field = grp_reserve[pk_bank] || pk_field == 3'd4;
    wire field_ready = field_count != 4'd0;
    wire emit = active && !skid_full && !words_done && (count[6:4] != 3'b000 || flush);
    wire append = field_ready && (emit ? count <= 7'd48 : count <= 7'd32);
    wire [3:0] credits_next = credits - {3'b000, launch} + {3'b000, append};

    assign packer_release = release_q;
    assign packer_bank = release_bank;

    wire [3:0]  pk_slot = {pk_bank, pk_field[1:0] - 2'd1};
    wire [3:0]  pn_y = grp_n_y[pk_bank];
    wire [3:0]  pn_co = grp_n_co[pk_bank];
    wire [3:0]  pn_cg = grp_n_cg[pk_bank];
    wire [4:0]  pk_len = pk_field == 3'd0 ? grp_header_len[pk_bank] : grp_len[pk_bank];
    wire [9:0]  mv_y = grp_y[pk_slot] & ~(10'h3ff << pn_y);
    wire [10:0] mv_co = grp_co[pk_slot] & ~(11'h7ff << pn_co);
    wire [10:0] mv_cg = grp_cg[pk_slot] & ~(11'h7ff << pn_cg);
    wire [28:0] triple = ({19'd0, fr_y} << fr_n_low) | ({18'd0, fr_co} << fr_n_cg) | {18'd0, fr_cg};

    // fields leave the queue at the bit offset that the accumulator has then,
    // because words leave it whole
    always @(posedge clk) begin
        fr_header <= pk_field == 3'd0;
        fr_value <= grp_header[pk_bank];
        fr_len <= pk_len;
        fr_pad <= 5'd29 - pk_len;
        fr_y <= mv_y;
        fr_co <= mv_co;
        fr_cg <= mv_cg;
        fr_n_cg <= pn_cg;
        fr_n_low <= {1'b0, pn_co} + {1'b0, pn_cg};
        fa_value <= fr_header ? {8'd0, fr_value} : triple;
        fa_len <= fr_len;
        fa_pad <= fr_pad;
        fb_bits <= {fa_value, 3'b000} << fa_pad;
        fb_len <= fa_len;
        fc_bits <= {fb_bits, 16'h0000} >> offset;
        fc_len <= fb_len;
        if (fc_valid) begin
            field_bits[field_wr] <= fc_bits;
            field_len[field_wr] <= fc_len;
        end
        release_q <= launch && last_field && !rst;
        release_bank <= pk_bank;

        if (rst || begin_line) begin
            pk_field <= 3'd0;
            pk_bank <= 2'd0;
            pk_groups <= 10'd0;
            pk_done <= 1'b0;
            credits <= PLACES;
            credit_ok <= 1'b1;
            flush <= 1'b0;
            fr_valid <= 1'b0;
            fa_valid <= 1'b0;
            fb_valid <= 1'b0;
            fc_valid <= 1'b0;
            offset <= 4'd0;
            field_wr <= 3'd0;
            field_rd <= 3'd0;
            field_count <= 4'd0;
        end else begin
            if (launch) begin
                pk_field <= last_field ? 3'd0 : pk_field + 3'd1;
                if (last_field) begin
                    pk_bank <= pk_bank + 2'd1;
                    pk_groups <= pk_groups + 10'd1;
                    pk_done <= pk_groups == GROUPS - 10'd1;
                end
            end
            credits <= credits_next;
            credit_ok <= credits_next != 4'd0;
            flush <= pk_done && credits_next == PLACES;
            fr_valid <= launch;
            fa_valid <= fr_valid;
            fb_valid <= fa_valid;
            fc_valid <= fb_valid;
            if (fb_valid)
                offset <= offset + fb_len[3:0];
            field_wr <= field_wr + {2'b00, fc_valid};
            field_rd <= field_rd + {2'b00, append};
            field_count <= field_count + {3'b000, fc_valid} - {3'b000, append};
        end
    end

    always @(posedge clk) begin
        if (rst || begin_line) begin
            grp_ready <= 4'b0000;
        end else begin
            if (gc_valid)
                grp_ready[gc_bank] <= 1'b1;
            if (launch && last_field)
                grp_ready[pk_bank] <= 1'b0;
        end
    end

    // accumulator; the field only moves by whole words here
    wire [1:0]  word_at = emit ? count[5:4] - 2'd1 : count[5:4];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] placed = {field_bits[field_rd], 16'h0000} >> {word_at, 4'b0000};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  count_kept = !emit ? count : (count[6:4] != 3'b000 ? count - 7'd16 : 7'd0);

    always @(posedge clk) begin
        if (emit)
            acc <= {acc[47:0], 16'h0000} | (append ? placed : 64'd0);
        else
            acc <= acc | (append ? placed : 64'd0);
        count <= count_kept + (append ? {2'b00, field_len[field_rd]} : 7'd0);
        if (rst || begin_line) begin
            acc <= 64'd0;
            count <= 7'd0;
            words_out <= 9'd0;
            words_done <= 1'b0;
        end else if (emit) begin
            words_out <= words_out + 9'd1;
            words_done <= words_out == WORDS - 9'd1;
        end
    end

    // word port behind a skid register, so word_ready reaches only these registers
    always @(posedge clk) begin
        if (!out_full || word_ready) begin
            out_data <= skid_full ? skid_data : acc[63:48];
            out_last <= skid_full ? skid_last : words_out == WORDS - 9'd1;
        end else if (emit) begin
            skid_data <= acc[63:48];
            skid_last <= words_out == WORDS - 9'd1;
        end
        if (rst || begin_line) begin
            out_full <= 1'b0;
            skid_full <= 1'b0;
        end else if (!out_full || word_ready) begin
            out_full <= skid_full || emit;
            skid_full <= 1'b0;
        end else if (emit)
            skid_full <= 1'b1;
    end

    assign word_valid = out_full && !rst;
    assign word_data = out_data;

    // line end
    always @(posedge clk) begin
        done_pulse <= 1'b0;
        if (rst) begin
            active <= 1'b0;
            prev_zero <= 1'b1;
        end else begin
            if (start)
                active <= 1'b1;
            if (word_valid && word_ready && out_last) begin
                active <= 1'b0;
                done_pulse <= 1'b1;
                prev_zero <= 1'b0;
            end
        end
    end

endmodule
