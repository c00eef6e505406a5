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
    localparam LEAD = 47;
    localparam DEPTH = 64;

    // line control
    reg active;
    reg restart;
    reg conceal;
    reg copy;
    reg prev_zero;
    reg done_pulse;
    reg [5:0] lead_timer;
    reg       lead_done;
    wire start = line_start && !active && !rst;
    wire start_restart = line_num[3:0] == 4'd0;
    wire start_copy = line_bad || (conceal && !start_restart);

    assign line_idle = !active && !rst;
    assign line_done = done_pulse && !rst;

    // the line state is set one clock after the start, from registers,
    // because it reaches most of the slice. The lead counts from there.
    reg begin_line;
    reg begin_restart;
    reg begin_copy;

    always @(posedge clk) begin
        begin_line <= start;
        begin_restart <= start_restart;
        begin_copy <= start_copy;
        if (begin_line) begin
            restart <= begin_restart;
            copy <= begin_copy;
            lead_timer <= 6'd0;
            lead_done <= 1'b0;
        end else if (lead_timer != LEAD) begin
            lead_timer <= lead_timer + 6'd1;
            lead_done <= lead_timer == LEAD - 1;
        end
        if (rst)
            conceal <= 1'b0;
        else if (start)
            conceal <= start_copy;
    end

    // the whole line is buffered, so the port never waits for the unpacker.
    // word_ready and the taken word are registers, so the port never shares
    // a path with the slice.
    (* ram_style = "block" *) reg [15:0] line_words [0:WORD_COUNT-1];
    reg  [8:0]  port_words;
    reg         ready_q;
    reg         store;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [8:0]  store_index;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] store_data;
    reg  [8:0]  load_index;
    reg  [15:0] load_q;
    reg         line_end;

    assign word_ready = ready_q && !rst;
    wire port_take = word_valid && word_ready;

    always @(posedge clk) begin
        if (store)
            line_words[store_index[WORD_BITS-1:0]] <= store_data;
        // past the end of the line the read port is held in reset, so the
        // zero word needs no mux behind the block ram
        if (line_end)
            load_q <= 16'h0000;
        else
            load_q <= line_words[load_index[WORD_BITS-1:0]];
        store_index <= port_words;
        store_data <= word_data;
        if (rst || start) begin
            port_words <= 9'd0;
            store <= 1'b0;
        end else begin
            port_words <= port_words + {8'd0, port_take};
            store <= port_take;
        end
        if (rst)
            ready_q <= 1'b0;
        else if (start)
            ready_q <= !line_bad;
        else if (port_take && port_words == WORDS - 9'd1)
            ready_q <= 1'b0;
    end

    // word ring of four, loaded one clock after each buffer read
    reg  [15:0] ring [0:3];
    reg  [1:0]  ring_slot;
    reg  [6:0]  avail;
    reg  [5:0]  ptr;
    reg         unpack_done;
    reg  [2:0]  held_words;
    reg         ring_write;
    reg         waiting;
    wire        room;
    wire        load = active && !begin_line && !copy && !unpack_done && room && (line_end || waiting);
    wire        load_next = load && !line_end;

    // line_end (load_index at WORDS) and waiting (a stored word not yet
    // loaded) are registers made for both outcomes of the load, so no counter
    // compare sits in front of it. No load happens in the clock of start.
    always @(posedge clk) begin
        if (ring_write)
            ring[ring_slot] <= load_q;
        ring_write <= load && !rst;
        if (rst || begin_line) begin
            ring_slot <= 2'd0;
            load_index <= 9'd0;
            line_end <= 1'b0;
        end else begin
            ring_slot <= ring_slot + {1'b0, ring_write};
            if (load_next)
                load_index <= load_index + 9'd1;
            if (load_next && load_index == WORDS - 9'd1)
                line_end <= 1'b1;
        end
        if (rst)
            waiting <= 1'b0;
        else if (start)
            waiting <= load_index != 9'd0;
        else if (begin_line)
            waiting <= port_words != 9'd0;
        else if (load_next)
            waiting <= load_index + 9'd1 != port_words;
        else
            waiting <= load_index != port_words;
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
        .clk(clk), .rst(rst), .start(begin_line),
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
    reg  [6:0]  credit;
    wire        pop_entry;

    function [3:0] limited;
        input [4:0] value;
        input [3:0] limit;
        begin
            limited = {1'b0, limit} < value ? limit : value[3:0];
        end
    endfunction

    // the three sizes that a prefix can give relative to the previous size
    // are limited while the header waits, so the parse only selects
    reg  [3:0]  limit_y, limit_c;
    reg  [3:0]  same_y, same_co, same_cg;
    reg  [3:0]  up_y, up_co, up_cg;
    reg  [3:0]  down_y, down_co, down_cg;

    function [3:0] size_value;
        input [2:0] prefix;
        input [3:0] same;
        input [3:0] up;
        input [3:0] down;
        input [3:0] escape;
        begin
            size_value = prefix[2] && prefix[1] ? (prefix[0] ? escape : down) : (prefix[2] ? up : same);
        end
    endfunction

    function [3:0] below_of;
        input [3:0] previous;
        input [3:0] limit;
        begin
            below_of = previous == 4'd0 ? 4'd0 : limited({1'b0, previous} - 5'd1, limit);
        end
    endfunction

    wire [3:0]  rc_limit_y = codec_nmax_y(rc_qp);
    wire [3:0]  rc_limit_c = codec_nmax_c(rc_qp);

    always @(posedge clk) if (unpack_state == U_HEAD) begin
        limit_y <= rc_limit_y;
        limit_c <= rc_limit_c;
        same_y <= limited({1'b0, prev_n_y}, rc_limit_y);
        same_co <= limited({1'b0, prev_n_co}, rc_limit_c);
        same_cg <= limited({1'b0, prev_n_cg}, rc_limit_c);
        up_y <= limited({1'b0, prev_n_y} + 5'd1, rc_limit_y);
        up_co <= limited({1'b0, prev_n_co} + 5'd1, rc_limit_c);
        up_cg <= limited({1'b0, prev_n_cg} + 5'd1, rc_limit_c);
        down_y <= below_of(prev_n_y, rc_limit_y);
        down_co <= below_of(prev_n_co, rc_limit_c);
        down_cg <= below_of(prev_n_cg, rc_limit_c);
    end

    // a size code prefix selects among four values. The mux is balanced on
    // the prefix bits, because a priority chain maps to one LUT level per bit.
    function [6:0] by_prefix;
        input [2:0] prefix;
        input [6:0] one;
        input [6:0] two;
        input [6:0] three;
        input [6:0] seven;
        begin
            by_prefix = prefix[2] && prefix[1] ? (prefix[0] ? seven : three) : (prefix[2] ? two : one);
        end
    endfunction

    // field of the code that follows the one at the top of bits
    function [6:0] next_field;
        input [13:0] bits;
        begin
            next_field = by_prefix(bits[13:11], bits[12:6], bits[11:5], bits[10:4], bits[6:0]);
        end
    endfunction

    // escape size of the second code, limited at each of its four places
    /* verilator lint_off UNUSEDSIGNAL */
    function [6:0] next_escape;
        input [13:0] bits;
        input [3:0] limit;
        begin
            next_escape = by_prefix(bits[13:11], {3'b000, limited({1'b0, bits[9:6]}, limit)},
                                    {3'b000, limited({1'b0, bits[8:5]}, limit)},
                                    {3'b000, limited({1'b0, bits[7:4]}, limit)},
                                    {3'b000, limited({1'b0, bits[3:0]}, limit)});
        end
    endfunction

    // the second code starts at bit 30, 29, 28 or 24 of the window
    wire [6:0]  parse_co = next_field(window[31:18]);
    wire [6:0]  parse_escape_co = next_escape(window[31:18], limit_c);
    /* verilator lint_on UNUSEDSIGNAL */

    // the third code starts at one of 16 places, one for each pair of first
    // and second prefixes. Each pair has its own select, decoded from at most
    // six window bits, and every third-code value is an and-or over the pairs,
    // which maps as a balanced tree.
    function integer code_length;
        input integer index;
        begin
            code_length = index == 0 ? 1 : (index == 1 ? 2 : (index == 2 ? 3 : 7));
        end
    endfunction

    function prefix_is;
        input [2:0] bits;
        input integer index;
        begin
            prefix_is = index == 0 ? !bits[2] : (index == 1 ? bits[2:1] == 2'b10
                      : (index == 2 ? bits == 3'b110 : bits == 3'b111));
        end
    endfunction

    function [4:0] length_at;
        input [2:0] bits;
        input [4:0] offset;
        begin
            length_at = offset + (!bits[2] ? 5'd1 : (!bits[1] ? 5'd2 : (!bits[0] ? 5'd3 : 5'd7)));
        end
    endfunction

    reg  [2:0]  parse_prefix_cg;
    reg  [3:0]  parse_escape_cg;
    reg         parse_over_cg;
    reg  [4:0]  parse_len;
    reg         pair;
    integer     first_code, second_code, third_at;

    always @(*) begin
        parse_prefix_cg = 3'd0;
        parse_escape_cg = 4'd0;
        parse_over_cg = 1'b0;
        parse_len = 5'd0;
        for (first_code = 0; first_code < 4; first_code = first_code + 1)
            for (second_code = 0; second_code < 4; second_code = second_code + 1) begin
                third_at = code_length(first_code) + code_length(second_code);
                pair = prefix_is(window[31:29], first_code)
                       && prefix_is(window[31 - code_length(first_code) -: 3], second_code);
                parse_prefix_cg = parse_prefix_cg | ({3{pair}} & window[31 - third_at -: 3]);
                parse_escape_cg = parse_escape_cg | ({4{pair}} & window[28 - third_at -: 4]);
                parse_over_cg = parse_over_cg | (pair && limit_c < window[28 - third_at -: 4]);
                parse_len = parse_len | ({5{pair}} & length_at(window[31 - third_at -: 3], third_at[4:0]));
            end
    end

    reg  [2:0]  prefix_y, prefix_co, prefix_cg;
    reg  [3:0]  escape_y, escape_co, escape_cg;
    reg         over_cg;
    reg         cost_ready;
    wire [3:0]  size_y = size_value(prefix_y, same_y, up_y, down_y, escape_y);
    wire [3:0]  size_co = size_value(prefix_co, same_co, up_co, down_co, escape_co);
    // the third escape is limited here from a flag of the parse, which
    // keeps the compare out of the parse's longest select
    wire [3:0]  size_cg = prefix_cg == 3'b111 && over_cg ? limit_c
                        : size_value(prefix_cg, same_cg, up_cg, down_cg, escape_cg);

    wire [4:0] n_total = {1'b0, size_y} + {1'b0, size_co} + {1'b0, size_cg};
    wire head_go = unpack_state == U_HEAD && rc_valid && avail >= 7'd21;
    // credit never exceeds DEPTH, so its top bit alone says the fifo is full.
    // n_sum is zero in a reserve group, so the bit test needs no reserve term.
    wire pixel_go = unpack_state == U_PIXEL && !credit[6] && avail >= {2'b00, n_sum};

    // the pointer, the bit count and the held words are formed for both
    // outcomes of the pixel step from registers, and pixel_go only selects
    // among them, so no adder follows the step decision
    wire        head_consume = unpack_state == U_SIZE;
    wire [6:0]  avail_in = avail + (ring_write ? 7'd16 : 7'd0);
    wire [6:0]  avail_pixel = avail_in - {2'b00, n_sum};
    wire [6:0]  avail_other = head_consume ? avail_in - {2'b00, head_len} : avail_in;
    wire [5:0]  ptr_pixel = ptr + {1'b0, n_sum};
    wire [5:0]  ptr_other = head_consume ? ptr + {1'b0, head_len} : ptr;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  pixel_step = {2'b00, ptr[3:0]} + {1'b0, n_sum};
    wire [5:0]  head_step = {2'b00, ptr[3:0]} + {1'b0, head_len};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  held_in = held_words + {2'b00, ring_write};
    wire [2:0]  held_pixel = held_in - {1'b0, pixel_step[5:4]};
    wire [2:0]  held_other = head_consume ? held_in - {1'b0, head_step[5:4]} : held_in;

    // a load needs a free slot after the words that the same clock frees.
    // The slot test for 0, 1 and 2 freed words is a table of the held count
    // and the word in flight, so no carry chain sits in front of the load.
    function room_after;
        input [3:0] held_write;
        input [1:0] freed;
        begin
            room_after = held_write[3:1] + {2'b00, held_write[0]} - {1'b0, freed} <= 3'd3;
        end
    endfunction

    reg  [2:0]  room_if;
    integer     held_case;

    always @(*) begin
        room_if = 3'b000;
        for (held_case = 0; held_case < 16; held_case = held_case + 1)
            if ({held_words, ring_write} == held_case[3:0])
                room_if = {room_after(held_case[3:0], 2'd2), room_after(held_case[3:0], 2'd1),
                           room_after(held_case[3:0], 2'd0)};
    end

    wire        pixel_room = room_if[pixel_step[5:4]];
    wire        other_room = head_consume ? room_if[head_step[5:4]] : room_if[0];

    assign room = pixel_go ? pixel_room : other_room;

    assign rc_take = unpack_state == U_PARSE;

    // the header is parsed for its code lengths and fields in one clock and
    // sized in the next, and its cost follows one clock later
    always @(posedge clk) begin
        cost_ready <= 1'b0;
        cost_valid <= cost_ready;
        cost <= {3'b000, head_len} + {1'b0, n_sum, 2'b00};
        if (head_go || pixel_go)
            window <= window_now;

        case (unpack_state)
        U_HEAD: if (head_go)
            unpack_state <= U_PARSE;
        U_PARSE: begin
            slot <= 2'd0;
            reserve <= rc_reserve;
            unpack_state <= U_SIZE;
            prefix_y <= window[31:29];
            prefix_co <= parse_co[6:4];
            prefix_cg <= parse_prefix_cg;
            escape_y <= limited({1'b0, window[28:25]}, limit_y);
            escape_co <= parse_escape_co[3:0];
            escape_cg <= parse_escape_cg;
            over_cg <= parse_over_cg;
            if (rc_reserve) begin
                held <= window[31:15];
                s_y <= 3'd4;
                s_c <= 3'd4;
                head_len <= RESERVE_BITS[4:0];
            end else begin
                s_y <= codec_shift_y(rc_qp);
                s_c <= codec_shift_c(rc_qp);
                head_len <= parse_len;
            end
        end
        U_SIZE: begin
            cost_ready <= 1'b1;
            unpack_state <= U_PIXEL;
            if (reserve) begin
                n_y <= 4'd0;
                n_co <= 4'd0;
                n_cg <= 4'd0;
                n_sum <= 5'd0;
                prev_n_y <= 4'd0;
                prev_n_co <= 4'd0;
                prev_n_cg <= 4'd0;
            end else begin
                n_y <= size_y;
                n_co <= size_co;
                n_cg <= size_cg;
                n_sum <= n_total;
                prev_n_y <= size_y;
                prev_n_co <= size_co;
                prev_n_cg <= size_cg;
            end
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

        if (begin_line) begin
            unpack_state <= begin_copy ? U_IDLE : U_HEAD;
            unpack_done <= 1'b0;
            group <= 10'd0;
            prev_n_y <= 4'd0;
            prev_n_co <= 4'd0;
            prev_n_cg <= 4'd0;
        end
        if (rst) begin
            unpack_state <= U_IDLE;
            cost_ready <= 1'b0;
            cost_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst || begin_line) begin
            avail <= 7'd0;
            ptr <= 6'd0;
            held_words <= 3'd0;
        end else begin
            avail <= pixel_go ? avail_pixel : avail_other;
            ptr <= pixel_go ? ptr_pixel : ptr_other;
            held_words <= pixel_go ? held_pixel : held_other;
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
    (* ram_style = "distributed" *)
    reg [34:0] fifo [0:DEPTH-1];
    reg [5:0]  fifo_wr, fifo_rd;
    reg [6:0]  fifo_count;
    reg        fifo_ready;
    wire [34:0] fifo_head = fifo[fifo_rd];
    wire [6:0] fifo_next = fifo_count + {6'd0, ex2_valid} - {6'd0, pop_entry};

    always @(posedge clk) begin
        if (ex2_valid)
            fifo[fifo_wr] <= ex2_entry;
        if (rst || begin_line) begin
            fifo_wr <= 6'd0;
            fifo_rd <= 6'd0;
            fifo_count <= 7'd0;
            fifo_ready <= 1'b0;
            credit <= 7'd0;
        end else begin
            fifo_wr <= fifo_wr + ex2_valid;
            fifo_rd <= fifo_rd + pop_entry;
            fifo_count <= fifo_next;
            fifo_ready <= fifo_next != 7'd0;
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
        // the line above the first line reads as zero through the read
        // port reset, so the block ram output drives the registers directly
        if (prev_zero)
            above_q <= 26'd0;
        else
            above_q <= above_ram[rd_addr[ADDR_BITS-1:0]];
    end

    // prediction loop, two clocks a pixel
    localparam L_IDLE = 3'd0;
    localparam L_PRIME = 3'd1;
    localparam L_FETCH = 3'd2;
    localparam L_LOAD = 3'd3;
    localparam L_FIRST = 3'd4;
    localparam L_SECOND = 3'd5;
    localparam L_END = 3'd6;

    reg  [2:0]  loop_state;
    reg  [9:0]  pixel;
    reg  signed [11:0] left_y, left_co, left_cg;
    reg  signed [11:0] above_y, above_co, above_cg;
    reg  signed [11:0] corner_y, corner_co, corner_cg;
    reg  signed [11:0] next_y, next_co, next_cg;
    reg  signed [11:0] slope_y, slope_co, slope_cg;
    reg         [2:0]  corner_ge, corner_le;
    reg                first;
    reg  signed [11:0] pred_y, pred_co, pred_cg;
    reg  signed [11:0] step_y, step_co, step_cg;
    wire signed [11:0] head_y = {{3{fifo_head[34]}}, fifo_head[34:26]};
    wire signed [11:0] head_co = {{2{fifo_head[25]}}, fifo_head[25:16]};
    wire signed [11:0] head_cg = {{2{fifo_head[15]}}, fifo_head[15:6]};

    wire go_first = loop_state == L_FIRST && (copy || fifo_ready) && (!first || lead_done);
    assign pop_entry = go_first && !copy;
    // the line ram is read two pixels ahead in the second clock, so the next
    // pixel above is in a register and the terms that do not need the left
    // pixel are ready before the loop reaches it
    assign rd_addr = loop_state == L_PRIME ? 10'd0 : (loop_state == L_SECOND ? pixel + 10'd2 : pixel + 10'd1);

    wire signed [11:0] ram_y = {4'b0000, above_q[25:18]};
    wire signed [11:0] ram_co = {{3{above_q[17]}}, above_q[17:9]};
    wire signed [11:0] ram_cg = {{3{above_q[8]}}, above_q[8:0]};

    wire signed [11:0] med_y, med_co, med_cg;

    // a copied line takes the pixel above, which is the prediction at the first pixel
    codec_med med_luma (
        .restart(restart && !copy), .first(first || copy), .init(12'sd128),
        .left(left_y), .above(above_y), .above_left(corner_y), .slope(slope_y),
        .corner_ge_above(corner_ge[0]), .corner_le_above(corner_le[0]),
        .prediction(med_y)
    );
    codec_med med_orange (
        .restart(restart && !copy), .first(first || copy), .init(12'sd0),
        .left(left_co), .above(above_co), .above_left(corner_co), .slope(slope_co),
        .corner_ge_above(corner_ge[1]), .corner_le_above(corner_le[1]),
        .prediction(med_co)
    );
    codec_med med_green (
        .restart(restart && !copy), .first(first || copy), .init(12'sd0),
        .left(left_cg), .above(above_cg), .above_left(corner_cg), .slope(slope_cg),
        .corner_ge_above(corner_ge[2]), .corner_le_above(corner_le[2]),
        .prediction(med_cg)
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
            loop_state <= L_FETCH;
        L_FETCH:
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

        // the pixel above reaches above_* only through next_*, one clock
        // after the read, so no mux sits behind the block ram. The extra
        // priming clock is hidden in the lead.
        if (loop_state == L_FETCH || loop_state == L_LOAD || loop_state == L_FIRST) begin
            next_y <= ram_y;
            next_co <= ram_co;
            next_cg <= ram_cg;
        end
        if (loop_state == L_LOAD) begin
            above_y <= next_y;
            above_co <= next_co;
            above_cg <= next_cg;
            first <= 1'b1;
        end
        if (loop_state == L_SECOND) begin
            corner_y <= above_y;
            corner_co <= above_co;
            corner_cg <= above_cg;
            above_y <= next_y;
            above_co <= next_co;
            above_cg <= next_cg;
            slope_y <= next_y - above_y;
            slope_co <= next_co - above_co;
            slope_cg <= next_cg - above_cg;
            corner_ge <= {above_cg >= next_cg, above_co >= next_co, above_y >= next_y};
            corner_le <= {above_cg <= next_cg, above_co <= next_co, above_y <= next_y};
            first <= 1'b0;
        end

        if (begin_line) begin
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
            if (active && (pixels_done || out_last) && !ready_q && !done_pulse) begin
                active <= 1'b0;
                done_pulse <= 1'b1;
                if (!copy)
                    prev_zero <= 1'b0;
            end
        end
    end

endmodule
