module eclk_start (
    input  wire clk,
    input  wire rst,
    input  wire pll_lock,
    output reg  eclk_stop,
    output reg  div_rst,
    output reg  ready
);

    wire locked;

    sync_bit u_lock (.clk(clk), .rst(rst), .d(pll_lock), .q(locked));

    // release the divider while the edge clock is stopped, then restart it
    reg [4:0] count;

    always @(posedge clk or posedge rst)
        if (rst) begin
            count     <= 5'd0;
            eclk_stop <= 1'b1;
            div_rst   <= 1'b1;
            ready     <= 1'b0;
        end else if (!locked) begin
            count     <= 5'd0;
            eclk_stop <= 1'b1;
            div_rst   <= 1'b1;
            ready     <= 1'b0;
        end else begin
            if (count != 5'd31)
                count <= count + 5'd1;
            if (count == 5'd8)
                div_rst <= 1'b0;
            if (count == 5'd16)
                eclk_stop <= 1'b0;
            if (count == 5'd24)
                ready <= 1'b1;
        end

endmodule
