module pulse_cross (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // a source reset of any width clears the source toggle, so the receiving
    // side is reset with it and comes out of reset agreeing with the cleared
    // toggle. its release lags the source reset by three destination clocks,
    // so an event in the first source cycle after the reset still passes
    wire side_rst;

    reset_sync u_side (.clk(dst_clk), .rst_in(src_rst | dst_rst), .rst_out(side_rst));

    wire raw;

    sync_pulse u_sync (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_pulse (src_pulse),
        .dst_clk   (dst_clk),
        .dst_rst   (side_rst),
        .dst_pulse (raw)
    );

    // an own reset alone can leave the source toggle set against a cleared
    // receiving side. that edge reaches the end of the delay at most nine
    // clocks after the own reset ends, so pulses are dropped for fifteen
    reg [2:0] delay;
    reg [3:0] settle;

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            delay  <= 3'b000;
            settle <= 4'd0;
        end else begin
            delay <= {delay[1:0], raw};
            if (settle != 4'd15)
                settle <= settle + 4'd1;
        end

    assign dst_pulse = delay[2] & (settle == 4'd15);

endmodule
