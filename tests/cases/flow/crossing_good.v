module bridge_top (
    input  wire clk_a,
    input  wire clk_b,
    input  wire rst,
    output wire q
);

    reg source;

    always @(posedge clk_a or posedge rst)
        if (rst)
            source <= 1'b0;
        else
            source <= ~source;

    sync_bit u_sync (.clk(clk_b), .rst(rst), .d(source), .q(q));

endmodule
