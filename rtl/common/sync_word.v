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

    always @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            req  <= 1'b0;
            hold <= {WIDTH{1'b0}};
        end else if (src_valid && src_ready) begin
            req  <= 1'b1;
            hold <= src_data;
        end else if (ack_sync)
            req  <= 1'b0;

    wire req_sync;
    reg  ack;

    sync_bit u_req (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_sync));
    sync_bit u_ack (.clk(src_clk), .rst(src_rst), .d(ack), .q(ack_sync));

    // hold is stable for the whole time req is seen high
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
