module out_signature #(
    parameter PPC = 2
) (
    input  wire                clk_out,
    input  wire                rst_out,
    input  wire                de,
    input  wire                vs,
    input  wire [24*PPC-1:0]   data,
    input  wire                drawn,
    input  wire [2:0]          frame_source,
    input  wire                frame_live_complete,

    input  wire                clk_ctrl,
    input  wire                rst_ctrl,
    output wire                sig_valid,
    output wire [52:0]         sig_data
);

    localparam WIDTH = 24 * PPC;

    // crc-32 msb first over bytes R, G, B of each pixel, the even pixel
    // first, so pixel k goes out from bit 24 k + 23 down to bit 24 k
    function [31:0] crc32_beat(input [31:0] state, input [WIDTH-1:0] beat);
        integer k, i;
        reg [31:0] c;
        begin
            c = state;
            for (k = 0; k < PPC; k = k + 1)
                for (i = 23; i >= 0; i = i - 1)
                    c = {c[30:0], 1'b0} ^ ((c[31] ^ beat[24*k + i]) ? 32'h04C11DB7 : 32'h00000000);
            crc32_beat = c;
        end
    endfunction

    // each next-state bit as one parity over constant masks, because yosys
    // maps the flat parities to about half the luts of the unrolled loop
    function [31:0] state_row(input integer b);
        integer j;
        reg [31:0] column;
        begin
            state_row = 32'd0;
            for (j = 0; j < 32; j = j + 1) begin
                column       = crc32_beat(32'd1 << j, {WIDTH{1'b0}});
                state_row[j] = column[b];
            end
        end
    endfunction

    function [WIDTH-1:0] data_row(input integer b);
        integer j;
        reg [31:0] column;
        begin
            data_row = {WIDTH{1'b0}};
            for (j = 0; j < WIDTH; j = j + 1) begin
                column      = crc32_beat(32'd0, {{WIDTH-1{1'b0}}, 1'b1} << j);
                data_row[j] = column[b];
            end
        end
    endfunction

    // the crc is linear, so the data term is formed a clock ahead and only
    // the state term stays in the loop
    reg         beat_valid;
    reg  [31:0] beat_term;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_bit
            localparam [31:0]      STATE_ROW = state_row(b);
            localparam [WIDTH-1:0] DATA_ROW  = data_row(b);

            always @(posedge clk_out or posedge rst_out)
                if (rst_out)
                    beat_term[b] <= 1'b0;
                else
                    beat_term[b] <= ^(data & DATA_ROW);

            assign crc_next[b] = ^(crc & STATE_ROW) ^ beat_term[b];
        end
    endgenerate

    always @(posedge clk_out or posedge rst_out)
        if (rst_out)
            beat_valid <= 1'b0;
        else
            beat_valid <= de;

    // frame end at the rising vs, which comes lines after the last beat
    reg vs_q;

    wire frame_end = vs && !vs_q;

    reg [15:0] frame;
    reg        frame_drawn;
    reg        frame_pixels;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            vs_q         <= 1'b0;
            crc          <= 32'hFFFFFFFF;
            frame        <= 16'd0;
            frame_drawn  <= 1'b0;
            frame_pixels <= 1'b0;
        end else begin
            vs_q <= vs;
            if (frame_end) begin
                crc          <= 32'hFFFFFFFF;
                frame_drawn  <= 1'b0;
                frame_pixels <= 1'b0;
                if (frame_pixels)
                    frame <= frame + 1'b1;
            end else begin
                if (beat_valid)
                    crc <= crc_next;
                if (de && drawn)
                    frame_drawn <= 1'b1;
                if (de)
                    frame_pixels <= 1'b1;
            end
        end

    // set to the control clock; a set that finds the previous one still in
    // flight is dropped. the vs edge after an output reset closes no
    // picture, so it gives no set
    wire offer = frame_end && frame_pixels;
    wire set_ready;

    sync_word #(.WIDTH(53)) u_set (
        .src_clk   (clk_out),
        .src_rst   (rst_out),
        .src_valid (offer),
        .src_data  ({frame_live_complete, frame_drawn, frame_source, frame, ~crc}),
        .src_ready (set_ready),
        .dst_clk   (clk_ctrl),
        .dst_rst   (rst_ctrl),
        .dst_valid (sig_valid),
        .dst_data  (sig_data)
    );

endmodule
