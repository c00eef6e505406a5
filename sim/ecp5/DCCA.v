`timescale 1ps/1ps

module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);

    // enable changes only while the clock is low, as in the glitchless buffer
    reg enabled;

    initial enabled = 1'b1;

    always @(negedge CLKI)
        enabled <= (CE !== 1'b0);

    assign CLKO = CLKI & enabled;

endmodule
