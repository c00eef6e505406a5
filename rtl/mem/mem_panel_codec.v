module mem_panel_codec #(
    parameter SLICES = 4,
    parameter PPC    = 2,
    parameter WIDTH  = 480,
    parameter LINES  = 720
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     fifo_rst,

    // line store
    input  wire                     cs_line_ready,
    input  wire [9:0]               cs_line,
    output wire [1:0]               cs_rd_slot,
    output reg  [10:0]              cs_rd_x,
    input  wire [24*PPC-1:0]        cs_rd_data,

    // verdict, already in this clock
    input  wire                     verdict,
    input  wire                     verdict_good,

    // output timing, already in this clock
    input  wire                     line_start,
    input  wire [9:0]               line,
    input  wire                     boundary,

    // board test hold, already in this clock
    input  wire                     test_hold,

    // write fifos
    output wire [SLICES-1:0]        fifo_wen,
    output wire [17*SLICES-1:0]     fifo_wdata,
    input  wire [11*SLICES-1:0]     fifo_wlevel,

    // fetch requests and answers
    output reg                      fetch_valid,
    output reg  [11:0]              fetch_data,
    input  wire                     fetch_ready,
    input  wire                     done_valid,
    input  wire [13:0]              done_data,

    // staging memories
    output wire [10*SLICES-1:0]     stage_raddr,
    input  wire [16*SLICES-1:0]     stage_rdata,

    // decoded line memories
    output wire [SLICES-1:0]        dl_we,
    output wire [11*SLICES-1:0]     dl_waddr,
    output wire [24*PPC*SLICES-1:0] dl_wdata
);

    localparam BEATS   = WIDTH / PPC;
    localparam WORDS   = WIDTH / 2;
    localparam FEED    = SLICES * BEATS;

    // feeder: beat k of slice j in cycle k*SLICES + j
    reg        feeding;
    reg [11:0] feed_count;
    reg [9:0]  feed_line;
    reg        feed_pending;
    reg [9:0]  pending_line;
    reg        frame_skip;
    reg        frame_start;

    assign cs_rd_slot = feed_line[1:0];

    wire [11:0] feed_slice = feed_count % SLICES;
    wire [11:0] feed_beat  = feed_count / SLICES;

    // the panel skips a frame when any fifo still holds the one before. the
    // flag lags the fifos by two clocks, so each writer's idle flag also
    // excludes the writes it can still make, and a verdict clears it because
    // its marker could otherwise follow the decision
    wire [SLICES-1:0] fifo_idle;
    reg               fifos_empty;

    always @(posedge clk or posedge rst)
        if (rst)
            fifos_empty <= 1'b0;
        else
            fifos_empty <= &fifo_idle && !verdict;

    reg              beat_valid;
    reg [SLICES-1:0] enc_start;
    wire [SLICES-1:0] enc_idle;
    wire [SLICES-1:0] pixel_room;

    // each slice's idle output follows its own reset copy, so it is
    // registered here before the feeder takes it
    reg [SLICES-1:0] slices_idle;
    always @(posedge clk or posedge rst)
        if (rst)
            slices_idle <= {SLICES{1'b0}};
        else
            slices_idle <= enc_idle;

    always @(posedge clk or posedge rst)
        if (rst) begin
            feeding      <= 1'b0;
            feed_count   <= 12'd0;
            feed_line    <= 10'd0;
            feed_pending <= 1'b0;
            pending_line <= 10'd0;
            frame_skip   <= 1'b1;
            frame_start  <= 1'b0;
            cs_rd_x      <= 11'd0;
            beat_valid   <= 1'b0;
            enc_start    <= {SLICES{1'b0}};
        end else begin
            frame_start <= 1'b0;
            enc_start   <= {SLICES{1'b0}};
            beat_valid  <= 1'b0;

            if (cs_line_ready) begin
                feed_pending <= 1'b1;
                pending_line <= cs_line;
            end

            if (!feeding && (feed_pending || cs_line_ready) && &slices_idle) begin
                feeding      <= 1'b1;
                feed_pending <= 1'b0;
                feed_count   <= 12'd0;
                feed_line    <= cs_line_ready ? cs_line : pending_line;
                enc_start    <= {SLICES{1'b1}};
                if ((cs_line_ready ? cs_line : pending_line) == 10'd0) begin
                    frame_start <= 1'b1;
                    frame_skip  <= !fifos_empty;
                end
            end else if (feeding && &pixel_room) begin
                cs_rd_x    <= feed_slice * BEATS + feed_beat;
                beat_valid <= 1'b1;
                feed_count <= feed_count + 1'b1;
                if (feed_count == FEED - 1)
                    feeding <= 1'b0;
            end
        end

    // the beat is registered once more after the line store's block ram,
    // whose output would otherwise cross the die to every slice in the same
    // clock, so it arrives three clocks after its slice was chosen
    reg [11:0] request_slice, read_slice, beat_slice;
    always @(posedge clk or posedge rst)
        if (rst) begin
            request_slice <= 12'd0;
            read_slice    <= 12'd0;
            beat_slice    <= 12'd0;
        end else begin
            request_slice <= feed_slice;
            read_slice    <= request_slice;
            beat_slice    <= read_slice;
        end

    reg beat_read, beat_ready;
    always @(posedge clk or posedge rst)
        if (rst) begin
            beat_read  <= 1'b0;
            beat_ready <= 1'b0;
        end else begin
            beat_read  <= beat_valid;
            beat_ready <= beat_read;
        end

    reg [24*PPC-1:0] beat_data;
    always @(posedge clk)
        beat_data <= cs_rd_data;

    genvar j;
    generate
        for (j = 0; j < SLICES; j = j + 1) begin : g_slice

            // pixel fifo in front of the encoder; the feeder waits while it
            // cannot take a whole beat plus the beat already in flight
            reg [23:0] pixels [0:7];
            reg [3:0]  put, get;
            wire [3:0] used = put - get;
            wire       pix_ready;
            wire       pix_valid = used != 4'd0;
            wire [23:0] pix_data = pixels[get[2:0]];
            integer    p;

            assign pixel_room[j] = used <= 8 - 3 * PPC;

            // each slice takes its own copy of the reset, one clock later, so
            // that no reset net spans every slice of the die. the feeder
            // cannot send a beat until two clocks after its own release
            wire        enc_rst;

            reset_copy #(.STAGES(1)) u_enc_rst (.clk(clk), .rst_in(rst), .rst_out(enc_rst));

            always @(posedge clk or posedge enc_rst)
                if (enc_rst) begin
                    put <= 4'd0;
                    get <= 4'd0;
                end else begin
                    if (beat_ready && beat_slice == j) begin
                        for (p = 0; p < PPC; p = p + 1)
                            pixels[(put + p) % 8] <= beat_data[24*p +: 24];
                        put <= put + PPC;
                    end
                    if (pix_valid && pix_ready)
                        get <= get + 1'b1;
                end

            wire        word_valid;
            wire [15:0] word_data;

            wire        line_done_unused;

            enc_slice #(.WIDTH(WIDTH)) u_enc (
                .clk        (clk),
                .rst        (enc_rst),
                .line_start (enc_start[j]),
                .line_num   (feed_line),
                .line_idle  (enc_idle[j]),
                .pix_valid  (pix_valid),
                .pix_rgb    (pix_data),
                .pix_ready  (pix_ready),
                .word_valid (word_valid),
                .word_data  (word_data),
                .word_ready (1'b1),
                .line_done  (line_done_unused)
            );

            mem_slice_writer #(.WORDS(WORDS), .LINES(LINES)) u_writer (
                .clk          (clk),
                .rst          (fifo_rst),
                .frame_skip   (frame_skip),
                .line_start   (enc_start[j]),
                .line         (feed_line),
                .word_valid   (word_valid),
                .word_data    (word_data),
                .verdict      (verdict),
                .verdict_good (verdict_good),
                .frame_start  (frame_start),
                .hold         (test_hold),
                .fifo_wen     (fifo_wen[j]),
                .fifo_wdata   (fifo_wdata[17*j +: 17]),
                .fifo_wlevel  (fifo_wlevel[11*j +: 11]),
                .fifo_idle    (fifo_idle[j])
            );
        end
    endgenerate

    // decode schedule: fetch line m+2 and decode line m+1 while line m is
    // scanned, lines 0 and 1 first after the boundary
    reg        fetch_latch;
    reg [9:0]  fetch_next;
    reg [9:0]  fetch_goal;
    reg        fetch_armed;
    reg        wait_done;
    reg [1:0]  staged_ok;
    reg [9:0]  staged_line [0:1];
    reg [3:0]  staged_bad  [0:1];
    reg        decode_first;
    reg        decode_go;
    reg [9:0]  decode_line;
    reg [3:0]  decode_bad;

    wire [9:0] done_line = done_data[13:4];
    wire [3:0] done_bad  = done_data[3:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            fetch_valid    <= 1'b0;
            fetch_data     <= 12'd0;
            fetch_latch    <= 1'b0;
            fetch_next     <= 10'd0;
            fetch_goal     <= 10'd0;
            fetch_armed    <= 1'b0;
            wait_done      <= 1'b0;
            staged_ok      <= 2'b00;
            staged_line[0] <= 10'd0;
            staged_line[1] <= 10'd0;
            staged_bad[0]  <= 4'd0;
            staged_bad[1]  <= 4'd0;
            decode_first   <= 1'b0;
            decode_go      <= 1'b0;
            decode_line    <= 10'd0;
            decode_bad     <= 4'd0;
        end else begin
            fetch_valid <= 1'b0;
            decode_go   <= 1'b0;

            if (done_valid && wait_done) begin
                wait_done                    <= 1'b0;
                staged_ok[done_line[0]]      <= 1'b1;
                staged_line[done_line[0]]    <= done_line;
                staged_bad[done_line[0]]     <= done_bad;
                if (decode_first && done_line == 10'd0) begin
                    decode_first <= 1'b0;
                    decode_go    <= 1'b1;
                    decode_line  <= 10'd0;
                    decode_bad   <= done_bad;
                end
            end

            if (boundary) begin
                // a fetch lost to an sram reset is given up here
                wait_done    <= 1'b0;
                fetch_armed  <= 1'b1;
                fetch_latch  <= 1'b1;
                fetch_next   <= 10'd0;
                fetch_goal   <= 10'd1;
                staged_ok    <= 2'b00;
                decode_first <= 1'b1;
            end else if (line_start && line < LINES && fetch_armed) begin
                if (line + 2 < LINES)
                    fetch_goal <= line + 2'd2;
                if (line + 1 < LINES) begin
                    // a line not fetched in time is decoded as bad
                    decode_go   <= 1'b1;
                    decode_line <= line + 1'b1;
                    decode_bad  <= (staged_ok[~line[0]] && staged_line[~line[0]] == line + 1'b1)
                                   ? staged_bad[~line[0]] : 4'b1111;
                    staged_ok[~line[0]] <= 1'b0;
                end
                if (line + 1 == LINES)
                    fetch_armed <= 1'b0;
            end

            // one fetch in flight, the slot it fills is free by then
            if (!wait_done && !fetch_valid && fetch_ready && fetch_armed && fetch_next <= fetch_goal
                && !boundary) begin
                fetch_valid <= 1'b1;
                fetch_data  <= {fetch_latch, fetch_next[0], fetch_next};
                fetch_latch <= 1'b0;
                fetch_next  <= fetch_next + 1'b1;
                wait_done   <= 1'b1;
            end
        end

    // decoders, one per slice, reading their staging memory
    generate
        for (j = 0; j < SLICES; j = j + 1) begin : g_decode
            reg        waiting;
            reg [9:0]  waiting_line;
            reg        waiting_bad;
            reg        start;
            reg [9:0]  line_q;
            reg        bad;
            reg        busy;
            reg        fill;
            reg [8:0]  read_index;
            reg        word_valid;
            wire       word_ready;
            wire       line_idle;
            wire       word_take = word_valid && word_ready;
            wire       word_last = read_index == WORDS - 1;

            // the read runs one word ahead, so a word can be taken every clock.
            // the address is a register, because the staging memory can be
            // placed far from its decoder. it assumes that an offered word is
            // always taken, which holds because word_ready rises with the
            // start and falls after the last word of the line
            reg  [8:0] read_addr;

            assign stage_raddr[10*j +: 10] = {line_q[0], read_addr};

            // the slice's own reset copy, as for the encoders. a decode request
            // needs a fetch answer, so none comes in the clock of the later release
            wire       dec_rst;

            reset_copy #(.STAGES(1)) u_dec_rst (.clk(clk), .rst_in(rst), .rst_out(dec_rst));

            // a start waits for line_idle, because the decoder ignores it otherwise
            always @(posedge clk or posedge dec_rst)
                if (dec_rst) begin
                    waiting      <= 1'b0;
                    waiting_line <= 10'd0;
                    waiting_bad  <= 1'b0;
                    start        <= 1'b0;
                    line_q       <= 10'd0;
                    bad          <= 1'b0;
                end else begin
                    start <= 1'b0;
                    if (decode_go) begin
                        waiting      <= 1'b1;
                        waiting_line <= decode_line;
                        waiting_bad  <= decode_bad[j];
                    end else if (waiting && line_idle && !start) begin
                        waiting <= 1'b0;
                        start   <= 1'b1;
                        line_q  <= waiting_line;
                        bad     <= waiting_bad;
                    end
                end

            always @(posedge clk or posedge dec_rst)
                if (dec_rst) begin
                    busy       <= 1'b0;
                    fill       <= 1'b0;
                    read_index <= 9'd0;
                    read_addr  <= 9'd0;
                    word_valid <= 1'b0;
                end else if (start) begin
                    busy       <= !bad;
                    fill       <= !bad;
                    read_index <= 9'd0;
                    read_addr  <= 9'd0;
                    word_valid <= 1'b0;
                end else if (busy) begin
                    fill <= 1'b0;
                    if (fill) begin
                        word_valid <= 1'b1;
                        read_addr  <= 9'd1;
                    end else if (word_take) begin
                        if (word_last) begin
                            busy       <= 1'b0;
                            word_valid <= 1'b0;
                        end else begin
                            read_index <= read_index + 1'b1;
                            read_addr  <= read_index + (read_index == WORDS - 2 ? 9'd1 : 9'd2);
                        end
                    end
                end

`ifndef SYNTHESIS
            wire [8:0] read_ahead = read_index + {8'd0, word_take && !word_last};

            always @(posedge clk)
                if (!rst && read_addr != read_ahead)
                    $display("ERROR %m: staging read address %0d at %0t, expected %0d", read_addr, $time,
                             read_ahead);
            always @(posedge clk)
                if (!rst && start && !line_idle)
                    $display("ERROR %m: decoder start at %0t while the line is busy", $time);
            always @(posedge clk)
                if (!rst && decode_go && waiting)
                    $display("ERROR %m: decode of line %0d requested at %0t before line %0d started",
                             decode_line, $time, waiting_line);
`endif

            wire        pix_valid;
            wire [9:0]  pix_x;
            wire [23:0] pix_data;
            wire        done_unused;

            dec_slice #(.WIDTH(WIDTH)) u_dec (
                .clk        (clk),
                .rst        (dec_rst),
                .line_start (start),
                .line_num   (line_q),
                .line_bad   (bad),
                .line_idle  (line_idle),
                .word_valid (word_valid),
                .word_data  (stage_rdata[16*j +: 16]),
                .word_ready (word_ready),
                .pix_valid  (pix_valid),
                .pix_x      (pix_x),
                .pix_rgb    (pix_data),
                .line_done  (done_unused)
            );

            // pixels into beats of the decoded line memory
            reg [24*PPC-1:0] beat;
            reg              we;
            reg [10:0]       waddr;
            reg [24*PPC-1:0] wdata;

            assign dl_we[j]                       = we;
            assign dl_waddr[11*j +: 11]           = waddr;
            assign dl_wdata[24*PPC*j +: 24*PPC]   = wdata;

            always @(posedge clk or posedge dec_rst)
                if (dec_rst) begin
                    beat  <= 0;
                    we    <= 1'b0;
                    waddr <= 11'd0;
                    wdata <= 0;
                end else begin
                    we <= 1'b0;
                    if (pix_valid) begin
                        if (PPC == 1 || pix_x[0]) begin
                            we    <= 1'b1;
                            waddr <= line_q[0] * BEATS + pix_x / PPC;
                            wdata <= (PPC == 1) ? pix_data : {pix_data, beat[23:0]};
                        end else
                            beat[23:0] <= pix_data;
                    end
                end
        end
    endgenerate

endmodule
