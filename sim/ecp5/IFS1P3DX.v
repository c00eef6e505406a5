`timescale 1ns / 1ps
// pad to register plus setup, worst case of the sram i/o budget
`ifndef ECP5_INPUT_DELAY
`define ECP5_INPUT_DELAY 1.29
`endif

module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire CD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    // pad to register delay
    reg late;
    always @(D) late <= #(`ECP5_INPUT_DELAY) D;

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= late;

endmodule
