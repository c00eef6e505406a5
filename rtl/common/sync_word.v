// held multi-bit value, four-phase request and acknowledge
module sync_word #(
    parameter WIDTH = 8
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    reg             req;
    reg [WIDTH-1:0] hold;
    wire            ack_sync;

    assign src_ready = ~req & ~ack_sync;

    // hold has no reset, so a source reset during a transfer can drop req
    // but never change the word that the destination may be sampling
    always @(posedge src_clk or posedge src_rst)
        if (src_rst)
            req <= 1'b0;
        else if (src_valid && src_ready)
            req <= 1'b1;
        else if (ack_sync)
            req <= 1'b0;

    always @(posedge src_clk)
        if (src_valid && src_ready)
            hold <= src_data;

    wire req_sync;
    reg  ack;

    sync_bit u_req (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_sync));
    sync_bit u_ack (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_sync));

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            ack       <= 1'b0;
            dst_valid <= 1'b0;
            dst_data  <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (req_sync && !ack) begin
                ack       <= 1'b1;
                dst_valid <= 1'b1;
                dst_data  <= hold;
            end else if (!req_sync)
                ack <= 1'b0;
        end

endmodule
