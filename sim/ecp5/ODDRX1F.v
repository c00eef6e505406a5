`timescale 1ns / 1ps
// clock to pad, worst case of the sram i/o budget
`ifndef ECP5_ODDR_DELAY
`define ECP5_ODDR_DELAY 2.94
`endif

// D0 is sent while SCLK is high, D1 while it is low
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg q0, q1;

    initial begin
        q0 = 1'b0;
        q1 = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            q0 <= 1'b0;
            q1 <= 1'b0;
        end else begin
            q0 <= D0;
            q1 <= D1;
        end

    wire pad = SCLK ? q0 : q1;
    assign #(`ECP5_ODDR_DELAY) Q = pad;

endmodule
