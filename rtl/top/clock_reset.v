module clock_reset (
    input  wire osc_25m,
    input  wire reset_n,

    output wire rst_async,
    output wire clk_ctrl,
    output wire rst_ctrl,

    output wire clk_codec,
    output wire rst_codec,
    output wire clk_sram,
    output wire rst_sram,
    output wire rst_sram_a,
    output wire rst_sram_a_upper,
    output wire rst_sram_b,
    output wire rst_sram_b_upper,

    output wire eclk_out_cl,
    output wire clk_out_cl,
    output wire rst_out_cl,

    output wire eclk_out_hud,
    output wire clk_out_hud,
    output wire rst_out_hud,

    output wire pll_ur_lock,
    output wire pll_lr_lock
);

    assign rst_async = ~reset_n;
    assign clk_ctrl  = osc_25m;

    reset_sync u_rst_ctrl (.clk(clk_ctrl), .rst_in(rst_async), .rst_out(rst_ctrl));

    // upper-right pll, vco 25 / 7 x 61 x 3 = 653.57 mhz
    // feedback runs through clkos3 (div 3) because 183 = 3 x 61 has no
    // factor among the other output dividers 4, 5 and 7
    wire ur_clkop, ur_clkos3;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(7),
        .CLKFB_DIV(61),
        .FEEDBK_PATH("CLKOS3"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(7),
        .CLKOS2_CPHASE(6),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(3),
        .CLKOS3_CPHASE(2),
        .CLKOS3_FPHASE(0)
    ) u_pll_ur (
        .CLKI(osc_25m),
        .CLKFB(ur_clkos3),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(ur_clkop),
        .CLKOS(clk_sram),
        .CLKOS2(clk_codec),
        .CLKOS3(ur_clkos3),
        .LOCK(pll_ur_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // lower-right pll, vco 25 / 7 x 41 x 4 = 585.71 mhz
    wire lr_clkop;

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(7),
        .CLKFB_DIV(41),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0)
    ) u_pll_lr (
        .CLKI(osc_25m),
        .CLKFB(lr_clkop),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(lr_clkop),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_lr_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // edge clock start-up, run from the oscillator
    // the edge clock is stopped while clkdivf leaves reset so that every
    // gearbox in banks 2 and 3 sees the same first divided edge
    wire cl_stop, cl_div_rst, cl_ready;
    wire hud_stop, hud_div_rst, hud_ready;

    eclk_start u_start_cl (
        .clk(clk_ctrl), .rst(rst_ctrl), .pll_lock(pll_ur_lock),
        .eclk_stop(cl_stop), .div_rst(cl_div_rst), .ready(cl_ready)
    );

    eclk_start u_start_hud (
        .clk(clk_ctrl), .rst(rst_ctrl), .pll_lock(pll_lr_lock),
        .eclk_stop(hud_stop), .div_rst(hud_div_rst), .ready(hud_ready)
    );

    // cluster output edge and pixel clocks
    ECLKSYNCB u_eclk_cl (.ECLKI(ur_clkop), .STOP(cl_stop), .ECLKO(eclk_out_cl));

    CLKDIVF #(.GSR("DISABLED"), .DIV("3.5")) u_div_cl (
        .CLKI(eclk_out_cl), .RST(cl_div_rst), .ALIGNWD(1'b0), .CDIVX(clk_out_cl)
    );

    // hud output edge and pixel clocks
    ECLKSYNCB u_eclk_hud (.ECLKI(lr_clkop), .STOP(hud_stop), .ECLKO(eclk_out_hud));

    CLKDIVF #(.GSR("DISABLED"), .DIV("3.5")) u_div_hud (
        .CLKI(eclk_out_hud), .RST(hud_div_rst), .ALIGNWD(1'b0), .CDIVX(clk_out_hud)
    );

    // domain resets
    reset_sync u_rst_codec (.clk(clk_codec), .rst_in(rst_async | ~pll_ur_lock), .rst_out(rst_codec));
    wire sram_rst_in = rst_async | ~pll_ur_lock;

    reset_sync u_rst_sram (.clk(clk_sram), .rst_in(sram_rst_in), .rst_out(rst_sram));

    // the pin registers of each sram bank get synchronizers of their own next
    // to them, one for each i/o bank that the sram bank uses, because one
    // reset net across the die edge missed the sram clock; one stage fewer,
    // so the pins are never released after the bank controllers
    reset_copy #(.STAGES(2)) u_rst_sram_a (.clk(clk_sram), .rst_in(sram_rst_in), .rst_out(rst_sram_a));
    reset_copy #(.STAGES(2)) u_rst_sram_a_upper (.clk(clk_sram), .rst_in(sram_rst_in), .rst_out(rst_sram_a_upper));
    reset_copy #(.STAGES(2)) u_rst_sram_b (.clk(clk_sram), .rst_in(sram_rst_in), .rst_out(rst_sram_b));
    reset_copy #(.STAGES(2)) u_rst_sram_b_upper (.clk(clk_sram), .rst_in(sram_rst_in), .rst_out(rst_sram_b_upper));
    reset_sync u_rst_out_cl (.clk(clk_out_cl), .rst_in(~cl_ready | ~pll_ur_lock), .rst_out(rst_out_cl));
    reset_sync u_rst_out_hud (.clk(clk_out_hud), .rst_in(~hud_ready | ~pll_lr_lock), .rst_out(rst_out_hud));

endmodule
