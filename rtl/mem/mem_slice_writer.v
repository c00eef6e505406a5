module mem_slice_writer #(
    parameter WORDS = 240,
    parameter LINES = 720
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        frame_skip,
    input  wire        line_start,
    input  wire [9:0]  line,
    input  wire        word_valid,
    input  wire [15:0] word_data,

    input  wire        verdict,
    input  wire        verdict_good,
    input  wire        frame_start,

    // board test: no line starts and no marker from the rise until the
    // first line 0 after the fall; a line already started is finished
    input  wire        hold,

    output reg         fifo_wen,
    output reg  [16:0] fifo_wdata,
    input  wire [10:0] fifo_wlevel,
    output reg         fifo_idle
);

    localparam DEPTH = 1024;

    reg        active;
    reg [8:0]  count;
    reg        frame_done;
    reg        marker_due;
    reg        marker_good;
    reg        skipped;

    // fifo state as registers beside the fifo's write side, because the
    // level is a carry chain from the write pointer. a write in the write
    // register is counted with the level, and a read is seen one clock later,
    // which only leaves less room
    reg room_for_line;
    reg room_for_marker;

    always @(posedge clk or posedge rst)
        if (rst) begin
            room_for_line   <= 1'b1;
            room_for_marker <= 1'b1;
        end else begin
            room_for_line   <= fifo_wen ? (fifo_wlevel <= DEPTH - WORDS - 2) : (fifo_wlevel <= DEPTH - WORDS - 1);
            room_for_marker <= fifo_wen ? (fifo_wlevel < DEPTH - 1) : (fifo_wlevel < DEPTH);
        end

    // idle only while the fifo is empty and no write can follow within two
    // clocks, so the panel's registered flag never shows a word as absent
    always @(posedge clk or posedge rst)
        if (rst)
            fifo_idle <= 1'b1;
        else
            fifo_idle <= fifo_wlevel == 11'd0 && !fifo_wen && !line_start && !active &&
                         !(marker_due && frame_done) && !verdict;

    always @(posedge clk or posedge rst)
        if (rst) begin
            active      <= 1'b0;
            count       <= 9'd0;
            frame_done  <= 1'b0;
            marker_due  <= 1'b0;
            marker_good <= 1'b0;
            skipped     <= 1'b1;
            fifo_wen    <= 1'b0;
            fifo_wdata  <= 17'd0;
        end else begin
            fifo_wen <= 1'b0;

            // a verdict left over from the frame before is dropped
            if (frame_start) begin
                marker_due <= 1'b0;
                frame_done <= 1'b0;
                skipped    <= frame_skip;
            end else if (verdict) begin
                marker_due  <= 1'b1;
                marker_good <= verdict_good;
            end
            if (hold)
                skipped <= 1'b1;

            if (line_start) begin
                // a line that does not fit is dropped whole
                active <= !(frame_start ? frame_skip : skipped) && !hold && room_for_line;
                count  <= 9'd0;
                if (!(frame_start ? frame_skip : skipped) && !hold && room_for_line) begin
                    fifo_wen   <= 1'b1;
                    fifo_wdata <= {1'b1, 6'd0, line};
                end
                if (line == LINES - 1)
                    frame_done <= 1'b1;
            end else if (active && word_valid) begin
                fifo_wen   <= 1'b1;
                fifo_wdata <= {1'b0, word_data};
                count      <= count + 1'b1;
                if (count == WORDS - 1)
                    active <= 1'b0;
            end else if (!active && marker_due && frame_done && !frame_start) begin
                // marker behind the last line of the frame
                marker_due <= 1'b0;
                if (!skipped && !hold && room_for_marker) begin
                    fifo_wen   <= 1'b1;
                    fifo_wdata <= {1'b1, 1'b1, marker_good, 14'd0};
                end
            end
        end

endmodule
