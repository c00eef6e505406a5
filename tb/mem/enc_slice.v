// behavioural stand-in with the ports of the codec's encoder: one word per
// pixel pair, the green bytes
module enc_slice #(
    parameter WIDTH = 480
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        line_start,
    input  wire [9:0]  line_num,
    output wire        line_idle,
    input  wire        pix_valid,
    input  wire [23:0] pix_rgb,
    output wire        pix_ready,
    output reg         word_valid,
    output reg  [15:0] word_data,
    input  wire        word_ready,
    output reg         line_done
);

    reg        active, odd, took;
    reg [7:0]  first;
    reg [10:0] count;

    assign line_idle = !active;
    assign pix_ready = active && !took;

    always @(posedge clk or posedge rst)
        if (rst) begin
            active <= 1'b0; odd <= 1'b0; took <= 1'b0; first <= 8'd0; count <= 11'd0;
            word_valid <= 1'b0; word_data <= 16'd0; line_done <= 1'b0;
        end else begin
            word_valid <= 1'b0;
            line_done  <= 1'b0;
            took       <= 1'b0;
            if (line_start) begin
                active <= 1'b1;
                odd    <= 1'b0;
                count  <= 11'd0;
            end else if (pix_valid && pix_ready) begin
                took  <= 1'b1;
                odd   <= !odd;
                count <= count + 1'b1;
                if (odd) begin
                    word_valid <= 1'b1;
                    word_data  <= {first, pix_rgb[15:8]};
                end else
                    first <= pix_rgb[15:8];
                if (count == WIDTH - 1) begin
                    active    <= 1'b0;
                    line_done <= 1'b1;
                end
            end
        end

endmodule
