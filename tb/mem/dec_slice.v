// behavioural stand-in with the ports of the codec's decoder: grey pixels
// from the green bytes, a bad line shows as 0x00ff00
module dec_slice #(
    parameter WIDTH = 480
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        line_start,
    input  wire [9:0]  line_num,
    input  wire        line_bad,
    output wire        line_idle,
    input  wire        word_valid,
    input  wire [15:0] word_data,
    output wire        word_ready,
    output reg         pix_valid,
    output reg  [9:0]  pix_x,
    output reg  [23:0] pix_rgb,
    output reg         line_done
);

    reg        busy, bad, have, second, gap;
    reg [15:0] word;
    reg [10:0] count;

    assign line_idle  = !busy;
    assign word_ready = busy && !bad && !have;

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy <= 1'b0; bad <= 1'b0; have <= 1'b0; second <= 1'b0; gap <= 1'b0;
            word <= 16'd0; count <= 11'd0;
            pix_valid <= 1'b0; pix_x <= 10'd0; pix_rgb <= 24'd0; line_done <= 1'b0;
        end else begin
            pix_valid <= 1'b0;
            line_done <= 1'b0;
            gap       <= 1'b0;
            if (line_start) begin
                busy   <= 1'b1;
                bad    <= line_bad;
                have   <= 1'b0;
                second <= 1'b0;
                count  <= 11'd0;
            end else if (busy) begin
                if (word_valid && word_ready) begin
                    word <= word_data;
                    have <= 1'b1;
                end
                if ((have || bad) && !gap) begin
                    gap       <= 1'b1;
                    pix_valid <= 1'b1;
                    pix_x     <= count[9:0];
                    pix_rgb   <= bad ? 24'h00ff00 : (second ? {3{word[7:0]}} : {3{word[15:8]}});
                    second    <= !second;
                    if (second)
                        have <= 1'b0;
                    count <= count + 1'b1;
                    if (count == WIDTH - 1) begin
                        busy      <= 1'b0;
                        line_done <= 1'b1;
                    end
                end
            end
        end

endmodule
