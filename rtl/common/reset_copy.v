module reset_copy #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // built from flip-flop primitives, because yosys merges inferred
    // synchronizers that share an input, and each copy must stay next to
    // its own loads
    wire [STAGES:0] chain;

    assign chain[0] = 1'b0;

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : g_stage
            FD1S3BX #(.GSR("DISABLED")) u_ff (.PD(rst_in), .D(chain[i]), .CK(clk), .Q(chain[i + 1]));
        end
    endgenerate

    assign rst_out = chain[STAGES];

endmodule
