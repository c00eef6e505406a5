module dec_recon #(
    parameter CHROMA = 0
) (
    input  wire signed [11:0] prediction,
    input  wire signed [11:0] step,
    output reg  signed [11:0] recon
);

    wire signed [12:0] sum = prediction + step;

    wire below = CHROMA ? sum[12] && (sum[11:8] != 4'hf || sum[7:0] == 8'd0) : sum[12];
    wire above = !sum[12] && sum[11:8] != 4'h0;

    always @(*) begin
        if (below)
            recon = CHROMA ? -12'sd255 : 12'sd0;
        else if (above)
            recon = 12'sd255;
        else
            recon = sum[11:0];
    end

endmodule
