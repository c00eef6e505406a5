`timescale 1ps/1ps

module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);

    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    localparam integer EDGES = (DIV == "3.5") ? 7 : (DIV == "4.0") ? 8 : 4;
    localparam integer HIGH  = (EDGES + 1) / 2;

    integer count;
    integer hold;
    reg     q;
    reg     align_q;

    initial begin
        count   = EDGES - 1;
        hold    = 0;
        q       = 1'b0;
        align_q = 1'b0;
    end

    // both edges counted, "3.5" is high for four half periods and low for three,
    // and ALIGNWD holds the count for one CLKI period
    always @(posedge CLKI or negedge CLKI or posedge RST) begin
        if (RST === 1'b1) begin
            count   = EDGES - 1;
            hold    = 0;
            q      <= 1'b0;
            align_q = 1'b0;
        end else begin
            if (CLKI === 1'b1) begin
                if ((ALIGNWD === 1'b1) && !align_q)
                    hold = 2;
                align_q = (ALIGNWD === 1'b1);
            end
            if (hold > 0)
                hold = hold - 1;
            else begin
                count = (count == EDGES - 1) ? 0 : count + 1;
                q    <= (count < HIGH);
            end
        end
    end

    assign CDIVX = q;

endmodule
