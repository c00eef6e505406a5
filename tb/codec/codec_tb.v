module codec_tb #(
    parameter WIDTH = 32
) (
    input  wire        clk,
    input  wire        enc_rst,
    input  wire        enc_line_start,
    input  wire [9:0]  enc_line_num,
    output wire        enc_line_idle,
    input  wire        enc_pix_valid,
    input  wire [23:0] enc_pix_rgb,
    output wire        enc_pix_ready,
    output wire        enc_word_valid,
    output wire [15:0] enc_word_data,
    input  wire        enc_word_ready,
    output wire        enc_line_done,
    input  wire        dec_rst,
    input  wire        dec_line_start,
    input  wire [9:0]  dec_line_num,
    input  wire        dec_line_bad,
    output wire        dec_line_idle,
    input  wire        dec_word_valid,
    input  wire [15:0] dec_word_data,
    output wire        dec_word_ready,
    output wire        dec_pix_valid,
    output wire [9:0]  dec_pix_x,
    output wire [23:0] dec_pix_rgb,
    output wire        dec_line_done,
    output wire        dec_sample_push,
    output wire        dec_cost_valid,
    output wire [7:0]  dec_cost
);

    enc_slice #(.WIDTH(WIDTH)) encoder (
        .clk(clk), .rst(enc_rst),
        .line_start(enc_line_start), .line_num(enc_line_num), .line_idle(enc_line_idle),
        .pix_valid(enc_pix_valid), .pix_rgb(enc_pix_rgb), .pix_ready(enc_pix_ready),
        .word_valid(enc_word_valid), .word_data(enc_word_data), .word_ready(enc_word_ready),
        .line_done(enc_line_done)
    );

    dec_slice #(.WIDTH(WIDTH)) decoder (
        .clk(clk), .rst(dec_rst),
        .line_start(dec_line_start), .line_num(dec_line_num), .line_bad(dec_line_bad),
        .line_idle(dec_line_idle),
        .word_valid(dec_word_valid), .word_data(dec_word_data), .word_ready(dec_word_ready),
        .pix_valid(dec_pix_valid), .pix_x(dec_pix_x), .pix_rgb(dec_pix_rgb),
        .line_done(dec_line_done)
    );

    // decoder internals for the latency checks, by hierarchical reference
    assign dec_sample_push = decoder.ex2_valid;
    assign dec_cost_valid = decoder.cost_valid;
    assign dec_cost = decoder.cost;

endmodule
