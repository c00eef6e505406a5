module mem_pulse_merge (
    input  wire clk,
    input  wire rst,
    input  wire a,
    input  wire b,
    output reg  pulse
);

    // two pulses in one cycle leave as two pulses
    reg [1:0] owed;

    always @(posedge clk or posedge rst)
        if (rst) begin
            owed  <= 2'd0;
            pulse <= 1'b0;
        end else begin
            pulse <= (owed != 2'd0) || a || b;
            owed  <= owed + a + b - (((owed != 2'd0) || a || b) ? 2'd1 : 2'd0);
        end

endmodule
