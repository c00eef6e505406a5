// every port of the slice passes through a register, as in codec_core,
// so the paths that cross the slice boundary are timed out of context

module enc_ooc #(
    parameter WIDTH = 480
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        line_start,
    input  wire [9:0]  line_num,
    output reg         line_idle,
    input  wire        pix_valid,
    input  wire [23:0] pix_rgb,
    output reg         pix_ready,
    output reg         word_valid,
    output reg  [15:0] word_data,
    input  wire        word_ready,
    output reg         line_done
);

    reg        rst_q;
    reg        line_start_q;
    reg [9:0]  line_num_q;
    reg        pix_valid_q;
    reg [23:0] pix_rgb_q;
    reg        word_ready_q;

    wire        idle, ready, valid, done;
    wire [15:0] data;

    always @(posedge clk) begin
        rst_q <= rst;
        line_start_q <= line_start;
        line_num_q <= line_num;
        pix_valid_q <= pix_valid;
        pix_rgb_q <= pix_rgb;
        word_ready_q <= word_ready;
        line_idle <= idle;
        pix_ready <= ready;
        word_valid <= valid;
        word_data <= data;
        line_done <= done;
    end

    enc_slice #(.WIDTH(WIDTH)) slice (
        .clk(clk), .rst(rst_q),
        .line_start(line_start_q), .line_num(line_num_q), .line_idle(idle),
        .pix_valid(pix_valid_q), .pix_rgb(pix_rgb_q), .pix_ready(ready),
        .word_valid(valid), .word_data(data), .word_ready(word_ready_q),
        .line_done(done)
    );

endmodule

module dec_ooc #(
    parameter WIDTH = 480
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        line_start,
    input  wire [9:0]  line_num,
    input  wire        line_bad,
    output reg         line_idle,
    input  wire        word_valid,
    input  wire [15:0] word_data,
    output reg         word_ready,
    output reg         pix_valid,
    output reg  [9:0]  pix_x,
    output reg  [23:0] pix_rgb,
    output reg         line_done
);

    reg        rst_q;
    reg        line_start_q;
    reg [9:0]  line_num_q;
    reg        line_bad_q;
    reg        word_valid_q;
    reg [15:0] word_data_q;

    wire        idle, ready, valid, done;
    wire [9:0]  x;
    wire [23:0] rgb;

    always @(posedge clk) begin
        rst_q <= rst;
        line_start_q <= line_start;
        line_num_q <= line_num;
        line_bad_q <= line_bad;
        word_valid_q <= word_valid;
        word_data_q <= word_data;
        line_idle <= idle;
        word_ready <= ready;
        pix_valid <= valid;
        pix_x <= x;
        pix_rgb <= rgb;
        line_done <= done;
    end

    dec_slice #(.WIDTH(WIDTH)) slice (
        .clk(clk), .rst(rst_q),
        .line_start(line_start_q), .line_num(line_num_q), .line_bad(line_bad_q),
        .line_idle(idle),
        .word_valid(word_valid_q), .word_data(word_data_q), .word_ready(ready),
        .pix_valid(valid), .pix_x(x), .pix_rgb(rgb),
        .line_done(done)
    );

endmodule
