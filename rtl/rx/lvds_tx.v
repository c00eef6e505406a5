module lvds_tx (
    input  wire        clk,
    input  wire        eclk,
    input  wire        rst,
    input  wire        de,
    input  wire        hs,
    input  wire        vs,
    input  wire [23:0] rgb,
    output wire        tx_clk,
    output wire [3:0]  tx_data
);

    `include "vesa_map.vh"

    localparam [6:0] CLOCK_WORD = 7'b1100011;

    reg [27:0] lanes;
    reg [6:0]  clock_lane;

    always @(posedge clk or posedge rst)
        if (rst) begin
            lanes      <= 28'd0;
            clock_lane <= 7'd0;
        end else begin
            lanes      <= vesa_pack(de, hs, vs, rgb);
            clock_lane <= CLOCK_WORD;
        end

    // D0 leaves first, so it takes bit 6
    ODDR71B u_clock (
        .SCLK(clk), .ECLK(eclk), .RST(rst),
        .D0(clock_lane[6]), .D1(clock_lane[5]), .D2(clock_lane[4]), .D3(clock_lane[3]),
        .D4(clock_lane[2]), .D5(clock_lane[1]), .D6(clock_lane[0]),
        .Q(tx_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            ODDR71B u_data (
                .SCLK(clk), .ECLK(eclk), .RST(rst),
                .D0(lanes[7*lane+6]), .D1(lanes[7*lane+5]), .D2(lanes[7*lane+4]),
                .D3(lanes[7*lane+3]), .D4(lanes[7*lane+2]), .D5(lanes[7*lane+1]),
                .D6(lanes[7*lane]),
                .Q(tx_data[lane])
            );
        end
    endgenerate

endmodule
