module dec_slice #(
    parameter WIDTH = 480
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        line_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  line_num,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        line_bad,
    output wire        line_idle,
    input  wire        word_valid,
    input  wire [15:0] word_data,
    output wire        word_ready,
    output wire        pix_valid,
    output wire [9:0]  pix_x,
    output wire [23:0] pix_rgb,
    output wire        line_done
);

`include "codec_params.vh"

    localparam integer LAST_PIXEL = WIDTH - 1;
    localparam integer LAST_GROUP_INDEX = WIDTH / 4 - 1;
    localparam integer WORD_COUNT = WIDTH / 2;
    localparam [9:0] LAST = LAST_PIXEL[9:0];
    localparam [9:0] LAST_GROUP = LAST_GROUP_INDEX[9:0];
    localparam [8:0] WORDS = WORD_COUNT[8:0];
    localparam WORD_BITS = $clog2(WORD_COUNT);
    localparam LEAD = 48;
    localparam DEPTH = 32;

    // line control
    reg active;
    reg restart;
    reg conceal;
    reg copy;
    reg need_words;
    reg prev_zero;
    reg done_pulse;
    reg [5:0] lead_timer;
    wire start = line_start && !active && !rst;
    wire start_restart = line_num[3:0] == 4'd0;
    wire start_copy = line_bad || (conceal && !start_restart);

    assign line_idle = !active && !rst;
    assign line_done = done_pulse && !rst;

    always @(posedge clk) begin
        if (start) begin
            restart <= start_restart;
            copy <= start_copy;
            need_words <= !line_bad;
            lead_timer <= 6'd0;
        end else if (lead_timer != LEAD) begin
            lead_timer <= lead_timer + 6'd1;
        end
        if (rst)
            conceal <= 1'b0;
        else if (start)
            conceal <= start_copy;
    end

    // the whole line is buffered, so the port never waits for the unpacker
    (* ram_style = "block" *) reg [15:0] line_words [0:WORD_COUNT-1];
    reg  [8:0]  port_words;
    reg  [8:0]  load_index;
    reg  [15:0] load_q;
    wire        port_open = active && need_words && port_words != WORDS;

    assign word_ready = port_open && !rst;
    wire port_take = word_valid && word_ready;

    always @(posedge clk) begin
        if (port_take)
            line_words[port_words[WORD_BITS-1:0]] <= word_data;
        load_q <= line_words[load_index[WORD_BITS-1:0]];
        if (rst || start)
            port_words <= 9'd0;
        else
            port_words <= port_words + {8'd0, port_take};
    end

    // word ring of four, loaded one clock after each buffer read. Past the end
    // of the line it loads zeros.
    reg  [15:0] ring [0:3];
    reg  [1:0]  ring_slot;
    reg  [6:0]  avail;
    reg  [5:0]  ptr;
    reg         unpack_done;
    reg  [2:0]  held_words;
    reg         ring_write;
    reg         load_zero;
    wire        line_end = load_index == WORDS;
    wire [2:0]  crossed;
    wire        load = active && !copy && !unpack_done
                       && held_words + {2'b00, ring_write} - crossed <= 3'd3
                       && (line_end || load_index != port_words);

    always @(posedge clk) begin
        if (ring_write)
            ring[ring_slot] <= load_zero ? 16'h0000 : load_q;
        ring_write <= load && !rst;
        load_zero <= line_end;
        if (rst || start) begin
            ring_slot <= 2'd0;
            load_index <= 9'd0;
        end else begin
            ring_slot <= ring_slot + {1'b0, ring_write};
            if (load && !line_end)
                load_index <= load_index + 9'd1;
        end
    end

    wire [63:0]  ring_bits = {ring[0], ring[1], ring[2], ring[3]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] ring_twice = {ring_bits, ring_bits} << ptr;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]  window_now = ring_twice[127:96];

    // rate control
    wire       rc_valid;
    wire [3:0] rc_qp;
    wire       rc_reserve;
    wire       rc_take;
    reg        cost_valid;
    reg  [7:0] cost;

    codec_rate #(.WIDTH(WIDTH)) rate (
        .clk(clk), .rst(rst), .start(start),
        .cost_valid(cost_valid), .cost(cost),
        .dec_valid(rc_valid), .dec_qp(rc_qp), .dec_reserve(rc_reserve),
        .dec_take(rc_take)
    );

    // unpacking, a header in three clocks and a pixel in one
    localparam U_IDLE = 3'd0;
    localparam U_HEAD = 3'd1;
    localparam U_PARSE = 3'd2;
    localparam U_SIZE = 3'd3;
    localparam U_PIXEL = 3'd4;

    reg  [2:0]  unpack_state;
    reg  [4:0]  head_len;
    reg  [31:0] window;
    reg  [9:0]  group;
    reg  [1:0]  slot;
    reg  [3:0]  prev_n_y, prev_n_co, prev_n_cg;
    reg  [3:0]  n_y, n_co, n_cg;
    reg  [4:0]  n_sum;
    reg  [2:0]  s_y, s_c;
    reg         reserve;
    reg  [16:0] held;
    reg  [5:0]  credit;
    wire        pop_entry;

    // code length from the prefix alone
    function [2:0] size_len;
        input [2:0] bits;
        begin
            if (!bits[2])
                size_len = 3'd1;
            else if (!bits[1])
                size_len = 3'd2;
            else if (!bits[0])
                size_len = 3'd3;
            else
                size_len = 3'd7;
        end
    endfunction

    function [3:0] limited;
        input [4:0] value;
        input [3:0] limit;
        begin
            limited = value > {1'b0, limit} ? limit : value[3:0];
        end
    endfunction

    // the three sizes a prefix can give are limited before the code is known
    function [3:0] size_value;
        input [6:0] bits;
        input [3:0] previous;
        input [3:0] limit;
        begin
            if (!bits[6])
                size_value = limited({1'b0, previous}, limit);
            else if (!bits[5])
                size_value = limited(previous + 5'd1, limit);
            else if (!bits[4])
                size_value = previous == 4'd0 ? 4'd0 : limited(previous - 5'd1, limit);
            else
                size_value = limited({1'b0, bits[3:0]}, limit);
        end
    endfunction

    wire [3:0]  limit_y = codec_nmax_y(rc_qp);
    wire [3:0]  limit_c = codec_nmax_c(rc_qp);
    wire [2:0]  len_y = size_len(window[31:29]);
    wire [31:0] after_y = window << len_y;
    wire [2:0]  len_co = size_len(after_y[31:29]);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] after_co = after_y << len_co;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  len_cg = size_len(after_co[31:29]);
    wire [3:0]  size_y = size_value(window[31:25], prev_n_y, limit_y);
    wire [3:0]  size_co = size_value(after_y[31:25], prev_n_co, limit_c);
    wire [3:0]  size_cg = size_value(after_co[31:25], prev_n_cg, limit_c);
    wire [4:0]  parse_len = {2'b00, len_y} + {2'b00, len_co} + {2'b00, len_cg};

    wire head_go = unpack_state == U_HEAD && rc_valid && avail >= 7'd21;
    wire pixel_go = unpack_state == U_PIXEL && credit != DEPTH
                    && (reserve || avail >= {2'b00, n_sum});
    wire [4:0] n_total = n_y + n_co + n_cg;
    wire [4:0] consume = unpack_state == U_SIZE ? head_len
                       : (pixel_go && !reserve ? n_sum : 5'd0);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] word_step = {2'b00, ptr[3:0]} + {1'b0, consume};
    /* verilator lint_on UNUSEDSIGNAL */
    assign crossed = {1'b0, word_step[5:4]};

    assign rc_take = unpack_state == U_PARSE;

    always @(posedge clk) begin
        cost_valid <= 1'b0;
        if (head_go || pixel_go)
            window <= window_now;

        case (unpack_state)
        U_HEAD: if (head_go)
            unpack_state <= U_PARSE;
        U_PARSE: begin
            slot <= 2'd0;
            reserve <= rc_reserve;
            unpack_state <= U_SIZE;
            if (rc_reserve) begin
                held <= window[31:15];
                s_y <= 3'd4;
                s_c <= 3'd4;
                n_y <= 4'd0;
                n_co <= 4'd0;
                n_cg <= 4'd0;
                head_len <= RESERVE_BITS[4:0];
                prev_n_y <= 4'd0;
                prev_n_co <= 4'd0;
                prev_n_cg <= 4'd0;
            end else begin
                n_y <= size_y;
                n_co <= size_co;
                n_cg <= size_cg;
                s_y <= codec_shift_y(rc_qp);
                s_c <= codec_shift_c(rc_qp);
                head_len <= parse_len;
                prev_n_y <= size_y;
                prev_n_co <= size_co;
                prev_n_cg <= size_cg;
            end
        end
        U_SIZE: begin
            cost_valid <= 1'b1;
            cost <= {3'b000, head_len} + {1'b0, n_total, 2'b00};
            n_sum <= n_total;
            unpack_state <= U_PIXEL;
        end
        U_PIXEL: if (pixel_go) begin
            slot <= slot + 2'd1;
            if (slot == 2'd3) begin
                group <= group + 10'd1;
                if (group == LAST_GROUP) begin
                    unpack_state <= U_IDLE;
                    unpack_done <= 1'b1;
                end else
                    unpack_state <= U_HEAD;
            end
        end
        default: ;
        endcase

        if (start) begin
            unpack_state <= start_copy ? U_IDLE : U_HEAD;
            unpack_done <= 1'b0;
            group <= 10'd0;
            prev_n_y <= 4'd0;
            prev_n_co <= 4'd0;
            prev_n_cg <= 4'd0;
        end
        if (rst) begin
            unpack_state <= U_IDLE;
            cost_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst || start) begin
            avail <= 7'd0;
            ptr <= 6'd0;
            held_words <= 3'd0;
        end else begin
            avail <= avail + (ring_write ? 7'd16 : 7'd0) - {2'b00, consume};
            ptr <= ptr + consume;
            held_words <= held_words + ring_write - crossed;
        end
    end

    // sample extraction
    reg        window_valid;
    reg        ex1_valid, ex2_valid;
    reg        ex1_reserve;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] ex1_co, ex1_cg;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [3:0]  ex1_n_co, ex1_n_cg;
    reg [8:0]  ex1_y;
    reg [2:0]  ex1_s_y, ex1_s_c;
    reg [16:0] ex1_held;
    reg [34:0] ex2_entry;

    wire [8:0] take_y = $signed(window[31:23]) >>> (4'd9 - n_y);
    wire [9:0] take_co = $signed(ex1_co[31:22]) >>> (4'd10 - ex1_n_co);
    wire [9:0] take_cg = $signed(ex1_cg[31:22]) >>> (4'd10 - ex1_n_cg);

    always @(posedge clk) begin
        window_valid <= pixel_go && !rst;
        ex1_valid <= window_valid && !rst;
        ex1_reserve <= reserve;
        ex1_held <= held;
        ex1_y <= n_y == 4'd0 ? 9'd0 : take_y;
        ex1_co <= window << n_y;
        ex1_cg <= window << ({1'b0, n_y} + n_co);
        ex1_n_co <= n_co;
        ex1_n_cg <= n_cg;
        ex1_s_y <= s_y;
        ex1_s_c <= s_c;

        ex2_valid <= ex1_valid && !rst;
        if (ex1_reserve)
            ex2_entry <= {{4{ex1_held[16]}}, ex1_held[16:12],
                          {4{ex1_held[11]}}, ex1_held[11:6],
                          {4{ex1_held[5]}}, ex1_held[5:0], 6'o44};
        else
            ex2_entry <= {ex1_y,
                          ex1_n_co == 4'd0 ? 10'd0 : take_co,
                          ex1_n_cg == 4'd0 ? 10'd0 : take_cg,
                          ex1_s_y, ex1_s_c};
    end

    // samples waiting for the prediction loop
    reg [34:0] fifo [0:DEPTH-1];
    reg [4:0]  fifo_wr, fifo_rd;
    reg [5:0]  fifo_count;
    wire [34:0] fifo_head = fifo[fifo_rd];

    always @(posedge clk) begin
        if (ex2_valid)
            fifo[fifo_wr] <= ex2_entry;
        if (rst || start) begin
            fifo_wr <= 5'd0;
            fifo_rd <= 5'd0;
            fifo_count <= 6'd0;
            credit <= 6'd0;
        end else begin
            fifo_wr <= fifo_wr + ex2_valid;
            fifo_rd <= fifo_rd + pop_entry;
            fifo_count <= fifo_count + ex2_valid - pop_entry;
            credit <= credit + pixel_go - pop_entry;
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

    // prediction loop, two clocks a pixel
    localparam L_IDLE = 3'd0;
    localparam L_PRIME = 3'd1;
    localparam L_LOAD = 3'd2;
    localparam L_FIRST = 3'd3;
    localparam L_SECOND = 3'd4;
    localparam L_END = 3'd5;

    reg  [2:0]  loop_state;
    reg  [9:0]  pixel;
    reg  signed [11:0] left_y, left_co, left_cg;
    reg  signed [11:0] above_y, above_co, above_cg;
    reg  signed [11:0] corner_y, corner_co, corner_cg;
    reg  signed [11:0] pred_y, pred_co, pred_cg;
    reg  signed [11:0] step_y, step_co, step_cg;
    wire signed [11:0] head_y = {{3{fifo_head[34]}}, fifo_head[34:26]};
    wire signed [11:0] head_co = {{2{fifo_head[25]}}, fifo_head[25:16]};
    wire signed [11:0] head_cg = {{2{fifo_head[15]}}, fifo_head[15:6]};

    wire go_first = loop_state == L_FIRST && (copy || fifo_count != 6'd0)
                    && (pixel != 10'd0 || lead_timer == LEAD);
    assign pop_entry = go_first && !copy;
    assign rd_addr = loop_state == L_PRIME ? 10'd0 : pixel + 10'd1;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] sel_y, sel_co, sel_cg;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [11:0] med_y, med_co, med_cg;

    // a copied line takes the pixel above, which is the prediction at the first pixel
    codec_med med_luma (
        .restart(restart && !copy), .first(pixel == 10'd0 || copy), .init(12'sd128),
        .left(left_y), .above(above_y), .above_left(corner_y),
        .select(sel_y), .prediction(med_y)
    );
    codec_med med_orange (
        .restart(restart && !copy), .first(pixel == 10'd0 || copy), .init(12'sd0),
        .left(left_co), .above(above_co), .above_left(corner_co),
        .select(sel_co), .prediction(med_co)
    );
    codec_med med_green (
        .restart(restart && !copy), .first(pixel == 10'd0 || copy), .init(12'sd0),
        .left(left_cg), .above(above_cg), .above_left(corner_cg),
        .select(sel_cg), .prediction(med_cg)
    );

    wire signed [11:0] rec_y, rec_co, rec_cg;

    dec_recon #(.CHROMA(0)) recon_y (
        .prediction(pred_y), .step(step_y), .recon(rec_y)
    );
    dec_recon #(.CHROMA(1)) recon_co (
        .prediction(pred_co), .step(step_co), .recon(rec_co)
    );
    dec_recon #(.CHROMA(1)) recon_cg (
        .prediction(pred_cg), .step(step_cg), .recon(rec_cg)
    );

    reg        out1_valid;
    reg [9:0]  out1_x;
    reg signed [11:0] out1_y, out1_co, out1_cg;

    always @(posedge clk) begin
        wr_en <= 1'b0;
        out1_valid <= 1'b0;

        case (loop_state)
        L_PRIME:
            loop_state <= L_LOAD;
        L_LOAD:
            loop_state <= L_FIRST;
        L_FIRST: if (go_first) begin
            pred_y <= med_y;
            pred_co <= med_co;
            pred_cg <= med_cg;
            if (copy) begin
                step_y <= 12'sd0;
                step_co <= 12'sd0;
                step_cg <= 12'sd0;
            end else begin
                step_y <= head_y <<< fifo_head[5:3];
                step_co <= head_co <<< fifo_head[2:0];
                step_cg <= head_cg <<< fifo_head[2:0];
            end
            loop_state <= L_SECOND;
        end
        L_SECOND: begin
            left_y <= rec_y;
            left_co <= rec_co;
            left_cg <= rec_cg;
            wr_en <= !copy;
            wr_addr <= pixel;
            wr_data <= {rec_y[7:0], rec_co[8:0], rec_cg[8:0]};
            out1_valid <= 1'b1;
            out1_x <= pixel;
            out1_y <= rec_y;
            out1_co <= rec_co;
            out1_cg <= rec_cg;
            pixel <= pixel + 10'd1;
            loop_state <= pixel == LAST ? L_END : L_FIRST;
        end
        default: ;
        endcase

        if (loop_state == L_LOAD || loop_state == L_SECOND) begin
            corner_y <= above_y;
            corner_co <= above_co;
            corner_cg <= above_cg;
            if (prev_zero) begin
                above_y <= 12'sd0;
                above_co <= 12'sd0;
                above_cg <= 12'sd0;
            end else begin
                above_y <= {4'b0000, above_q[25:18]};
                above_co <= {{3{above_q[17]}}, above_q[17:9]};
                above_cg <= {{3{above_q[8]}}, above_q[8:0]};
            end
        end

        if (start) begin
            loop_state <= L_PRIME;
            pixel <= 10'd0;
        end
        if (rst) begin
            loop_state <= L_IDLE;
            wr_en <= 1'b0;
            out1_valid <= 1'b0;
        end
    end

    // colour transform back to RGB
    reg        out2_valid, out3_valid;
    reg [9:0]  out2_x, out3_x;
    reg signed [11:0] out2_t, out2_co, out2_cg;
    reg signed [11:0] out3_r, out3_g, out3_b;
    reg [23:0] out_rgb;
    reg        out_last;

    function [7:0] to_byte;
        input signed [11:0] value;
        begin
            if (value < 0)
                to_byte = 8'd0;
            else if (value > 255)
                to_byte = 8'd255;
            else
                to_byte = value[7:0];
        end
    endfunction

    wire signed [11:0] out3_r_next = out2_t - (out2_co >>> 1) + out2_co;

    always @(posedge clk) begin
        out2_valid <= out1_valid && !rst;
        out2_x <= out1_x;
        out2_t <= out1_y - (out1_cg >>> 1);
        out2_co <= out1_co;
        out2_cg <= out1_cg;

        out3_valid <= out2_valid && !rst;
        out3_x <= out2_x;
        out3_g <= out2_cg + out2_t;
        out3_b <= out2_t - (out2_co >>> 1);
        out3_r <= out3_r_next;
        out_rgb <= {to_byte(out3_r), to_byte(out3_g), to_byte(out3_b)};
        out_last <= out3_valid && out3_x == LAST;
    end

    reg        pix_out_valid;
    reg [9:0]  pix_out_x;

    always @(posedge clk) begin
        pix_out_valid <= out3_valid && !rst;
        pix_out_x <= out3_x;
    end

    assign pix_valid = pix_out_valid && !rst;
    assign pix_x = pix_out_x;
    assign pix_rgb = out_rgb;

    // line end once the last pixel is out and every word is in
    reg pixels_done;

    always @(posedge clk) begin
        done_pulse <= 1'b0;
        if (rst) begin
            active <= 1'b0;
            prev_zero <= 1'b1;
            pixels_done <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
                pixels_done <= 1'b0;
            end else if (out_last)
                pixels_done <= 1'b1;
            if (active && (pixels_done || out_last) && !port_open && !done_pulse) begin
                active <= 1'b0;
                done_pulse <= 1'b1;
                if (!copy)
                    prev_zero <= 1'b0;
            end
        end
    end

endmodule
