module pulse_cross (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    wire raw;

    sync_pulse u_sync (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_pulse (src_pulse),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_pulse (raw)
    );

    // a reset of either side clears one toggle and not the other, which
    // looks like one event. pulses are delayed three cycles and dropped
    // while the source reset, caught asynchronously, is still seen here,
    // and for seven cycles after the own reset.
    wire src_rst_seen;

    reset_sync u_seen (.clk(dst_clk), .rst_in(src_rst), .rst_out(src_rst_seen));

    reg [2:0] delay;
    reg [2:0] settle;

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            delay  <= 3'b000;
            settle <= 3'd0;
        end else begin
            delay <= {delay[1:0], raw};
            if (settle != 3'd7)
                settle <= settle + 3'd1;
        end

    assign dst_pulse = delay[2] & ~src_rst_seen & (settle == 3'd7);

endmodule
