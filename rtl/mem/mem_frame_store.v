module mem_frame_store #(
    parameter SLICES = 4,
    parameter LINES  = 720
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      codec_rst,

    // board test of either bank entering or running: no last good frame,
    // no open frame, nothing stored or latched
    input  wire                      test_hold,

    // take requests, one in flight per port, port a first when both wait
    input  wire                      a_take,
    input  wire [1:0]                a_slice,
    input  wire                      a_marker,
    input  wire                      a_good,
    input  wire [9:0]                a_line,
    input  wire                      b_take,
    input  wire [1:0]                b_slice,
    input  wire                      b_marker,
    input  wire                      b_good,
    input  wire [9:0]                b_line,
    output reg                       a_answer,
    output reg                       b_answer,
    output reg                       answer_write,
    output reg                       answer_buf,
    output reg  [3:0]                answer_seq,

    // line writes that reached the pins, tagged with the frame they were taken for
    input  wire                      a_retire,
    input  wire [1:0]                a_retire_slice,
    input  wire [3:0]                a_retire_seq,
    input  wire                      b_retire,
    input  wire [1:0]                b_retire_slice,
    input  wire [3:0]                b_retire_seq,

    // decoder latch at the output frame boundary; codes 2 and 3 are the
    // limp-home buffers, taken only while no last good frame exists
    input  wire                      latch,
    input  wire                      limp_show,
    input  wire                      limp_index,
    output reg                       latch_valid,
    output reg  [1:0]                latch_code,
    output reg  [3:0]                latch_seq,

    output reg                       commit,
    output reg                       lgf_valid
);

    localparam V_NONE = 2'd0;
    localparam V_GOOD = 2'd1;
    localparam V_BAD  = 2'd2;

    localparam T_IDLE    = 2'd0;
    localparam T_COMPARE = 2'd1;
    localparam T_SELECT  = 2'd2;
    localparam T_DECIDE  = 2'd3;

    reg        lgf_buf;
    reg [3:0]  lgf_seq;
    reg        w_active, w_stored, w_broken, w_buf;
    reg [3:0]  seq;
    reg [9:0]  next_line [0:SLICES-1];
    reg [10:0] retired   [0:SLICES-1];
    reg [1:0]  verdict   [0:SLICES-1];

    // request and retirement registers at the boundary
    reg        a_take_q, b_take_q, a_wait, b_wait;
    reg [1:0]  a_slice_q, b_slice_q;
    reg        a_marker_q, b_marker_q, a_good_q, b_good_q;
    reg [9:0]  a_line_q, b_line_q;
    reg        a_retire_q, b_retire_q;
    reg [1:0]  a_retire_slice_q, b_retire_slice_q;
    reg [3:0]  a_retire_seq_q, b_retire_seq_q;

    // the take in progress
    reg [1:0]  stage;
    reg        cur_port;
    reg [1:0]  cur_slice;
    reg        cur_marker, cur_good;
    reg [9:0]  cur_line;
    reg [9:0]  cur_line_next;
    reg        cur_line_zero;
    reg [SLICES-1:0] line_equal, expect_zero, verdict_none;
    reg        sel_equal, sel_zero, sel_none;

    // commit flags, one cycle behind the state
    reg [SLICES-1:0] slice_done;
    reg        changed;

    // decision applied in the next clock
    reg        apply_open, apply_join, apply_accept, apply_break, apply_verdict;
    reg        apply_stored, apply_buf;
    wire       apply = apply_open || apply_join || apply_accept || apply_break || apply_verdict;

    wire a_counts = a_retire_q && w_active && a_retire_seq_q == seq;
    wire b_counts = b_retire_q && w_active && b_retire_seq_q == seq;

    // retirement strobes per slice, one clock after the boundary registers;
    // a strobe of a frame that an open replaces in the same clock is dropped
    reg [SLICES-1:0] count_strobe;

    wire commit_due = w_active && w_stored && !w_broken && (&slice_done) && !changed && !test_hold;

    // a decision waits for current flags and for a due commit, so a commit
    // is never lost to a frame that opens in the same cycle
    wire decide = stage == T_DECIDE && !changed && !commit_due;

    // classify the record
    wire joins    = w_active && sel_zero && sel_none;
    wire opens    = !cur_marker && cur_line_zero && !joins && !test_hold;
    wire in_order = w_active && sel_equal;
    wire accepts  = !cur_marker && !opens && in_order;
    wire breaks   = !cur_marker && !cur_line_zero && w_active && !in_order;
    wire verdicts = cur_marker && w_active && sel_none;

    // buffer and stored flag of a frame that opens now
    wire latch_frame = latch_valid && !latch_code[1];
    wire open_buf    = lgf_valid ? ~lgf_buf : (latch_frame ? ~latch_code[0] : 1'b0);
    wire open_stored = !(latch_frame && latch_code[0] == open_buf);

    integer s;
    always @(posedge clk or posedge rst)
        if (rst) begin
            a_take_q <= 1'b0; b_take_q <= 1'b0;
            a_wait   <= 1'b0; b_wait   <= 1'b0;
            a_retire_q <= 1'b0; b_retire_q <= 1'b0;
        end else begin
            a_take_q   <= a_take;
            b_take_q   <= b_take;
            a_retire_q <= a_retire;
            b_retire_q <= b_retire;
            if (a_take_q)
                a_wait <= 1'b1;
            else if (stage == T_IDLE)
                a_wait <= 1'b0;
            if (b_take_q)
                b_wait <= 1'b1;
            else if (stage == T_IDLE && !a_wait)
                b_wait <= 1'b0;
        end

    always @(posedge clk) begin
        a_slice_q  <= a_slice;  b_slice_q  <= b_slice;
        a_marker_q <= a_marker; b_marker_q <= b_marker;
        a_good_q   <= a_good;   b_good_q   <= b_good;
        a_line_q   <= a_line;   b_line_q   <= b_line;
        a_retire_slice_q <= a_retire_slice; b_retire_slice_q <= b_retire_slice;
        a_retire_seq_q   <= a_retire_seq;   b_retire_seq_q   <= b_retire_seq;
    end

    // compare flags, stable while the store works on one take
    integer f;
    always @(posedge clk) begin
        for (f = 0; f < SLICES; f = f + 1) begin
            line_equal[f]   <= cur_line == next_line[f];
            expect_zero[f]  <= next_line[f] == 10'd0;
            verdict_none[f] <= verdict[f] == V_NONE;
            slice_done[f]   <= verdict[f] == V_GOOD && retired[f] == LINES;
        end
        sel_equal <= line_equal[cur_slice];
        sel_zero  <= expect_zero[cur_slice];
        sel_none  <= verdict_none[cur_slice];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            lgf_valid    <= 1'b0;
            lgf_buf      <= 1'b0;
            lgf_seq      <= 4'd0;
            latch_valid  <= 1'b0;
            latch_code   <= 2'd0;
            latch_seq    <= 4'd0;
            commit       <= 1'b0;
            w_active     <= 1'b0;
            w_stored     <= 1'b0;
            w_broken     <= 1'b0;
            w_buf        <= 1'b0;
            seq          <= 4'd0;
            stage        <= T_IDLE;
            cur_port     <= 1'b0;
            cur_slice    <= 2'd0;
            cur_marker   <= 1'b0;
            cur_good     <= 1'b0;
            cur_line     <= 10'd0;
            cur_line_next <= 10'd0;
            cur_line_zero <= 1'b0;
            changed      <= 1'b1;
            count_strobe <= {SLICES{1'b0}};
            apply_open   <= 1'b0;
            apply_join   <= 1'b0;
            apply_accept <= 1'b0;
            apply_break  <= 1'b0;
            apply_verdict <= 1'b0;
            apply_stored <= 1'b0;
            apply_buf    <= 1'b0;
            a_answer     <= 1'b0;
            b_answer     <= 1'b0;
            answer_write <= 1'b0;
            answer_buf   <= 1'b0;
            answer_seq   <= 4'd0;
            for (s = 0; s < SLICES; s = s + 1) begin
                next_line[s] <= 10'd0;
                retired[s]   <= 11'd0;
                verdict[s]   <= V_NONE;
            end
        end else begin
            commit   <= 1'b0;
            a_answer <= 1'b0;
            b_answer <= 1'b0;
            changed  <= decide || apply || (|count_strobe);

            // the decoders restart with a codec reset and read nothing until
            // the next boundary
            if (codec_rst)
                latch_valid <= 1'b0;
            else if (latch) begin
                latch_valid <= !test_hold && (lgf_valid || limp_show);
                latch_code  <= lgf_valid ? {1'b0, lgf_buf} : {1'b1, limp_index};
                latch_seq   <= lgf_valid ? lgf_seq : 4'd0;
            end

            // only lines taken for the open frame count
            for (s = 0; s < SLICES; s = s + 1) begin
                count_strobe[s] <= ((a_counts && a_retire_slice_q == s) || (b_counts && b_retire_slice_q == s))
                                   && !apply_open;
                if (count_strobe[s])
                    retired[s] <= retired[s] + 1'b1;
            end

            // one take at a time
            case (stage)
            T_IDLE:
                if (a_wait || b_wait) begin
                    cur_port      <= !a_wait;
                    cur_slice     <= a_wait ? a_slice_q  : b_slice_q;
                    cur_marker    <= a_wait ? a_marker_q : b_marker_q;
                    cur_good      <= a_wait ? a_good_q   : b_good_q;
                    cur_line      <= a_wait ? a_line_q   : b_line_q;
                    cur_line_next <= (a_wait ? a_line_q : b_line_q) + 1'b1;
                    cur_line_zero <= (a_wait ? a_line_q : b_line_q) == 10'd0;
                    stage         <= T_COMPARE;
                end
            T_COMPARE:
                stage <= T_SELECT;
            T_SELECT:
                stage <= T_DECIDE;
            default:
                if (decide)
                    stage <= T_IDLE;
            endcase

            // the decision is answered at once and applied one clock later,
            // so its wide updates start from registers
            apply_open    <= decide && opens;
            apply_join    <= decide && !cur_marker && cur_line_zero && joins;
            apply_accept  <= decide && accepts;
            apply_break   <= decide && breaks;
            apply_verdict <= decide && verdicts;
            apply_stored  <= open_stored;
            apply_buf     <= open_buf;

            if (decide) begin
                a_answer     <= !cur_port;
                b_answer     <= cur_port;
                answer_write <= !test_hold && (opens ? open_stored : (accepts && w_stored && !w_broken));
                answer_buf   <= opens ? open_buf : w_buf;
                answer_seq   <= opens ? seq + 4'd1 : seq;
            end

            if (apply_verdict)
                verdict[cur_slice] <= cur_good ? V_GOOD : V_BAD;
            if (apply_join)
                next_line[cur_slice] <= 10'd1;
            if (apply_accept)
                next_line[cur_slice] <= cur_line_next;
            if (apply_break)
                w_broken <= 1'b1;

            // a test start closes the open frame as a codec reset does. an
            // open decided in the clock before it still takes its sequence
            // number, so the burst that its answer started never counts
            if (apply_open)
                seq <= seq + 4'd1;

            if (apply_open && !test_hold) begin
                w_active <= 1'b1;
                w_stored <= apply_stored;
                w_broken <= 1'b0;
                w_buf    <= apply_buf;
                for (s = 0; s < SLICES; s = s + 1) begin
                    next_line[s] <= (s == cur_slice) ? 10'd1 : 10'd0;
                    retired[s]   <= 11'd0;
                    verdict[s]   <= V_NONE;
                end
            end else if (codec_rst || test_hold || (apply_verdict && !cur_good)) begin
                w_active <= 1'b0;
            end else if (commit_due) begin
                w_active  <= 1'b0;
                lgf_valid <= 1'b1;
                lgf_buf   <= w_buf;
                lgf_seq   <= seq;
                commit    <= 1'b1;
            end

            if (test_hold)
                lgf_valid <= 1'b0;
        end

endmodule
