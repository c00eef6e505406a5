// CLOCK_AS_DATA also captures the link clock pin with IDDR71B,
// LOWER_LEFT places the PLL at the lower-left corner, DIVIDE_FOUR
// asks CLKDIVF for a ratio that the device lacks
module pin_link (
    input  wire       link_clk,
    input  wire [1:0] link_data,
    output reg        parity,
    output wire       lock
);

    wire clk_feedback, clk_edge_pll, clk_edge, clk_word;

`ifdef LOWER_LEFT
    (* BEL = "X2/Y94/EHXPLL_LL" *)
`endif
    EHXPLLL #(
        .CLKI_DIV(2), .CLKFB_DIV(7), .CLKOP_DIV(4), .CLKOS_DIV(4),
        .CLKOP_CPHASE(3), .CLKOS_CPHASE(4), .CLKOS_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED")
    ) u_pll (
        .CLKI(link_clk), .CLKFB(clk_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_feedback), .CLKOS(clk_edge_pll), .LOCK(lock)
    );

    ECLKSYNCB u_eclk (.ECLKI(clk_edge_pll), .STOP(1'b0), .ECLKO(clk_edge));
`ifdef DIVIDE_FOUR
    CLKDIVF #(.DIV("4.0")) u_div (.CLKI(clk_edge), .RST(~lock), .ALIGNWD(1'b0), .CDIVX(clk_word));
`else
    CLKDIVF #(.DIV("3.5")) u_div (.CLKI(clk_edge), .RST(~lock), .ALIGNWD(1'b0), .CDIVX(clk_word));
`endif

`ifdef CLOCK_AS_DATA
    wire [1:0] lanes = {link_data[0], link_clk};
`else
    wire [1:0] lanes = link_data;
`endif

    wire [13:0] words;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire delayed;
`ifdef NO_DELAY
            assign delayed = lanes[lane];
`else
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(64)) u_delay (
                .A(lanes[lane]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed)
            );
`endif
            IDDR71B u_iddr (
                .D(delayed), .SCLK(clk_word), .ECLK(clk_edge), .RST(~lock), .ALIGNWD(1'b0),
                .Q0(words[7*lane]), .Q1(words[7*lane+1]), .Q2(words[7*lane+2]), .Q3(words[7*lane+3]),
                .Q4(words[7*lane+4]), .Q5(words[7*lane+5]), .Q6(words[7*lane+6])
            );
        end
    endgenerate

    always @(posedge clk_word)
        parity <= ^words;

endmodule
