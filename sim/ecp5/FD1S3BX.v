`timescale 1ns / 1ps

module FD1S3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire PD,
    input  wire D,
    input  wire CK,
    output reg  Q
);

    always @(posedge CK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else
            Q <= D;

endmodule
