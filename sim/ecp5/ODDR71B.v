`timescale 1ps/1ps

module ODDR71B (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D6,
    input  D5,
    input  D4,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);

    parameter GSR = "ENABLED";

    reg [6:0] word;
    reg [6:0] shift;
    reg       loaded;
    reg       taken;
    integer   index;
    reg       q;
    reg       eclk_late;

    initial begin
        eclk_late = 1'b0;
        word    = 7'd0;
        shift   = 7'd0;
        loaded  = 1'b0;
        taken   = 1'b0;
        index   = 7;
        q       = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST === 1'b1)
            word <= 7'd0;
        else begin
            word   <= {D6, D5, D4, D3, D2, D1, D0};
            loaded <= ~loaded;
        end

    // D0 leaves first. the serializer runs 1 ps after ECLK, so a word taken on
    // SCLK starts on the ECLK edge of the same instant whatever the event order.
    always @(ECLK)
        eclk_late <= #1 ECLK;

    always @(posedge eclk_late or negedge eclk_late or posedge RST)
        if (RST === 1'b1) begin
            q     <= 1'b0;
            index  = 7;
        end else if (loaded != taken) begin
            shift  = word;
            taken  = loaded;
            q     <= word[0];
            index  = 1;
        end else if (index < 7) begin
            q    <= shift[index];
            index = index + 1;
        end else
            q <= 1'b0;

    assign Q = q;

endmodule
