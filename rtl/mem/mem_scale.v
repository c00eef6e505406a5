module mem_scale #(
    parameter FACTOR = 241
) (
    input  wire        clk,
    input  wire [10:0] x,
    output reg  [20:0] y
);

    // y = x * FACTOR two cycles later, as three signed shifts and two
    // registered adds, so no multiplier block and no chained adders are
    // in one cycle
    localparam E0 = FACTOR == 482 ? 9 : FACTOR == 34 ? 5 : FACTOR == 17 ? 4 : 8;
    localparam E1 = FACTOR == 482 ? 5 : FACTOR == 321 ? 6 : FACTOR == 34 ? 1 : FACTOR == 17 ? 0 : 4;
    localparam E2 = FACTOR == 482 ? 1 : 0;
    localparam S1 = FACTOR == 482 || FACTOR == 241 ? -1 : 1;
    localparam S2 = FACTOR == 17 || FACTOR == 34 ? 0 : 1;

    wire [20:0] term0 = {10'd0, x} << E0;
    wire [20:0] term1 = {10'd0, x} << E1;
    wire [20:0] term2 = {10'd0, x} << E2;

    // a factor without a decomposition above stops elaboration
    generate
        if ((1 << E0) + S1 * (1 << E1) + S2 * (1 << E2) != FACTOR) begin : g_factor_unsupported
            mem_scale_factor_unsupported u_stop ();
        end
    endgenerate

    reg [20:0] partial, last;

    always @(posedge clk) begin
        partial <= S1 < 0 ? term0 - term1 : term0 + term1;
        last    <= S2 != 0 ? term2 : 21'd0;
        y       <= partial + last;
    end

endmodule
