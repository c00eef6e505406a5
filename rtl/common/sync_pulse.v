module sync_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    reg src_toggle;

    always @(posedge src_clk or posedge src_rst)
        if (src_rst)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= ~src_toggle;

    wire dst_toggle;
    reg  dst_toggle_q;

    sync_bit u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_toggle));

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst)
            dst_toggle_q <= 1'b0;
        else
            dst_toggle_q <= dst_toggle;

    assign dst_pulse = dst_toggle ^ dst_toggle_q;

endmodule
