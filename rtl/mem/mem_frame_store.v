module mem_frame_store #(
    parameter SLICES = 4,
    parameter LINES  = 720
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      codec_rst,

    // record takes, port a has priority
    input  wire                      a_take,
    input  wire [1:0]                a_slice,
    input  wire                      a_marker,
    input  wire                      a_good,
    input  wire [9:0]                a_line,
    output wire                      a_ready,
    input  wire                      b_take,
    input  wire [1:0]                b_slice,
    input  wire                      b_marker,
    input  wire                      b_good,
    input  wire [9:0]                b_line,
    output wire                      b_ready,
    output wire                      take_write,
    output wire                      take_buf,
    output wire [3:0]                take_seq,
    output wire                      frame_open,

    // line writes that reached the pins
    input  wire                      a_retire,
    input  wire [1:0]                a_retire_slice,
    input  wire                      a_retire_counts,
    input  wire                      b_retire,
    input  wire [1:0]                b_retire_slice,
    input  wire                      b_retire_counts,

    // decoder latch at the output frame boundary
    input  wire                      latch,
    output reg                       latch_valid,
    output reg                       latch_buf,
    output reg  [3:0]                latch_seq,

    output reg                       commit,
    output reg                       lgf_valid
);

    localparam V_NONE = 2'd0;
    localparam V_GOOD = 2'd1;
    localparam V_BAD  = 2'd2;

    reg        lgf_buf;
    reg [3:0]  lgf_seq;
    reg        w_active, w_stored, w_broken, w_buf;
    reg [3:0]  seq;
    reg [9:0]  next_line   [0:SLICES-1];
    reg [10:0] retired  [0:SLICES-1];
    reg [1:0]  verdict  [0:SLICES-1];

    // one take a cycle
    wire       take   = a_take | b_take;
    wire [1:0] slice  = a_take ? a_slice  : b_slice;
    wire       marker = a_take ? a_marker : b_marker;
    wire       good   = a_take ? a_good   : b_good;
    wire [9:0] line   = a_take ? a_line   : b_line;

    assign a_ready = 1'b1;
    assign b_ready = ~a_take;

    // classify the record
    wire joins      = w_active && next_line[slice] == 10'd0 && verdict[slice] == V_NONE;
    wire opens      = take && !marker && line == 10'd0 && !joins;
    wire in_order   = w_active && line == next_line[slice];
    wire accepts    = take && !marker && !opens && in_order;
    wire breaks     = take && !marker && line != 10'd0 && w_active && !in_order;

    // buffer and stored flag of a frame that opens now
    wire open_buf    = lgf_valid ? ~lgf_buf : (latch_valid ? ~latch_buf : 1'b0);
    wire open_stored = !(latch_valid && latch_buf == open_buf);

    assign frame_open = opens;
    assign take_write = opens ? open_stored : (accepts && w_stored && !w_broken);
    assign take_buf   = opens ? open_buf : w_buf;
    assign take_seq   = opens ? seq + 4'd1 : seq;

    // commit check
    reg all_good, any_bad, all_retired;
    integer s;
    always @(*) begin
        all_good    = 1'b1;
        any_bad     = 1'b0;
        all_retired = 1'b1;
        for (s = 0; s < SLICES; s = s + 1) begin
            if (verdict[s] != V_GOOD)
                all_good = 1'b0;
            if (verdict[s] == V_BAD)
                any_bad = 1'b1;
            if (retired[s] != LINES || next_line[s] != LINES)
                all_retired = 1'b0;
        end
    end

    wire ready_to_commit = w_active && w_stored && !w_broken && all_good && all_retired;

    always @(posedge clk or posedge rst)
        if (rst) begin
            lgf_valid   <= 1'b0;
            lgf_buf     <= 1'b0;
            lgf_seq     <= 4'd0;
            latch_valid <= 1'b0;
            latch_buf   <= 1'b0;
            latch_seq   <= 4'd0;
            commit      <= 1'b0;
            w_active    <= 1'b0;
            w_stored    <= 1'b0;
            w_broken    <= 1'b0;
            w_buf       <= 1'b0;
            seq         <= 4'd0;
            for (s = 0; s < SLICES; s = s + 1) begin
                next_line[s]  <= 10'd0;
                retired[s] <= 11'd0;
                verdict[s] <= V_NONE;
            end
        end else begin
            commit <= 1'b0;

            // the decoders restart with a codec reset and read nothing until
            // the next boundary
            if (codec_rst)
                latch_valid <= 1'b0;
            else if (latch) begin
                latch_valid <= lgf_valid;
                latch_buf   <= lgf_buf;
                latch_seq   <= lgf_seq;
            end

            // retirements count only for a burst of the open frame
            if (a_retire && a_retire_counts && w_active)
                retired[a_retire_slice] <= retired[a_retire_slice] + 1'b1;
            if (b_retire && b_retire_counts && w_active)
                retired[b_retire_slice] <= retired[b_retire_slice] + 1'b1;

            if (take && marker && w_active && verdict[slice] == V_NONE)
                verdict[slice] <= good ? V_GOOD : V_BAD;

            if (take && !marker && line == 10'd0 && joins)
                next_line[slice] <= 10'd1;

            if (accepts)
                next_line[slice] <= next_line[slice] + 1'b1;

            if (breaks)
                w_broken <= 1'b1;

            if (opens) begin
                w_active <= 1'b1;
                w_stored <= open_stored;
                w_broken <= 1'b0;
                w_buf    <= open_buf;
                seq      <= seq + 4'd1;
                for (s = 0; s < SLICES; s = s + 1) begin
                    next_line[s]  <= (s == slice) ? 10'd1 : 10'd0;
                    retired[s] <= 11'd0;
                    verdict[s] <= V_NONE;
                end
            end else if (codec_rst || (w_active && any_bad)) begin
                w_active <= 1'b0;
            end else if (ready_to_commit) begin
                w_active  <= 1'b0;
                lgf_valid <= 1'b1;
                lgf_buf   <= w_buf;
                lgf_seq   <= seq;
                commit    <= 1'b1;
            end
        end

endmodule
