module enc_quant #(
    parameter CHROMA = 0
) (
    input  wire signed [11:0] prediction,
    input  wire        [10:0] rounded,
    input  wire               negative,
    input  wire        [2:0]  shift,
    input  wire        [10:0] mask,
    input  wire               limited,
    output reg  signed [11:0] recon,
    output wire        [9:0]  magnitude
);

    // pixel 0 of a reserve group is limited to 5 or 6 bits. With residuals of
    // at most 255 (Y) or 510 (Co, Cg) only the positive side can reach the limit.
    wire [6:0] limit = CHROMA ? 7'd31 : 7'd15;
    wire saturate = limited && !negative && (CHROMA ? rounded[10:9] != 2'b00 : rounded[10:8] != 3'b000);
    wire [10:0] amount = saturate ? {limit, 4'b0000} : rounded & mask;
    // add or subtract in one carry chain, with the sign as carry in below bit 0
    wire [11:0] flipped = {1'b0, amount} ^ {12{negative}};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] wide = {prediction[11], prediction, 1'b1} + {negative, flipped, negative};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [12:0] sum = wide[13:1];

    wire below = CHROMA ? sum[12] && (sum[11:8] != 4'hf || sum[7:0] == 8'd0) : sum[12];
    wire above = !sum[12] && sum[11:8] != 4'h0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] level = rounded >> shift;
    /* verilator lint_on UNUSEDSIGNAL */
    assign magnitude = saturate ? {3'b000, limit} : level[9:0];

    always @(*) begin
        if (below)
            recon = CHROMA ? -12'sd255 : 12'sd0;
        else if (above)
            recon = 12'sd255;
        else
            recon = sum[11:0];
    end

endmodule
