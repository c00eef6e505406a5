module bridge_top (
    input  wire clk_a,
    input  wire clk_b,
    input  wire rst,
    input  wire d,
    output reg  q
);

    reg source;

    always @(posedge clk_a or posedge rst)
        if (rst)
            source <= 1'b0;
        else
            source <= d;

    always @(posedge clk_b or posedge rst)
        if (rst)
            q <= 1'b0;
        else
            q <= source;

endmodule
