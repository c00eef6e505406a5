`timescale 1ps/1ps

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    // stop changes only while the clock is low, so no pulse is cut short
    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= (STOP === 1'b1);

    assign ECLKO = ECLKI & ~stopped;

endmodule
