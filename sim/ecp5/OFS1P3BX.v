`timescale 1ns / 1ps
// clock to pad, worst case of the sram i/o budget
`ifndef ECP5_OUTPUT_DELAY
`define ECP5_OUTPUT_DELAY 3.21
`endif

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire PD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= #(`ECP5_OUTPUT_DELAY) 1'b1;
        else if (SP)
            Q <= #(`ECP5_OUTPUT_DELAY) D;

endmodule
