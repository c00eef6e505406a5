`timescale 1ps/1ps

module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // reference cycles of steady input before LOCK, and the period
    // tolerance that counts as steady
    localparam integer SETTLE_REFS = 64;
    localparam real    STEADY_TOL = 0.02;

    localparam integer FB_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                                CLKOP_DIV;
    localparam integer FB_SEL =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 0 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 1 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 2 : 3;

    // vco cycles per reference period
    localparam real VCO_PER_REF = CLKFB_DIV * FB_DIV;

    // input period measurement
    real    t_clki;
    real    t_ref;
    real    period_in;
    real    period_ref;
    integer clki_count;
    integer steady_refs;
    reg     locked;
    reg     running;

    // vco phase, phi(t) = phi_base + (t - t_base) / vco_period
    real phi_base;
    real t_base;
    real vco_period;

    // dynamic phase offsets in eighths of a vco cycle, index as PHASESEL
    integer dyn_phase [0:3];

    initial begin
        t_clki      = -1.0;
        t_ref       = -1.0;
        period_in   = 0.0;
        period_ref  = 0.0;
        clki_count  = 0;
        steady_refs = 0;
        locked      = 1'b0;
        running     = 1'b0;
        phi_base    = 0.0;
        t_base      = 0.0;
        vco_period  = 1600.0;
        dyn_phase[0] = 0;
        dyn_phase[1] = 0;
        dyn_phase[2] = 0;
        dyn_phase[3] = 0;
    end

    function real phi_now(input real t);
        phi_now = phi_base + (t - t_base) / vco_period;
    endfunction

    // reference edges: the vco rate is set so that the feedback output lands on
    // the next expected edge, removing half the phase error each time. feedback
    // is ideal whatever FEEDBK_PATH names, so CLKFB is not used.
    real t_now;
    real measured;
    real error;
    real phi_ref;

    always @(posedge CLKI or posedge RST) begin
        t_now = $realtime;
        if (RST === 1'b1) begin
            locked      = 1'b0;
            steady_refs = 0;
            clki_count  = 0;
            t_ref       = -1.0;
        end else begin
            if (t_clki >= 0.0) begin
                measured = t_now - t_clki;
                if (period_in > 0.0 && (measured > period_in * (1.0 + 4.0 * STEADY_TOL) ||
                                        measured < period_in * (1.0 - 4.0 * STEADY_TOL))) begin
                    locked      = 1'b0;
                    steady_refs = 0;
                    clki_count  = 0;
                    t_ref       = -1.0;
                end
                period_in = measured;
            end
            t_clki = t_now;

            if (clki_count == 0) begin
                if (t_ref >= 0.0) begin
                    measured = t_now - t_ref;
                    if (period_ref > 0.0 && measured < period_ref * (1.0 + STEADY_TOL) &&
                        measured > period_ref * (1.0 - STEADY_TOL)) begin
                        period_ref = period_ref + (measured - period_ref) / 4.0;
                        if (steady_refs < SETTLE_REFS)
                            steady_refs = steady_refs + 1;
                    end else begin
                        period_ref  = measured;
                        steady_refs = 0;
                        locked      = 1'b0;
                    end

                    phi_ref = phi_now(t_now);
                    error   = phi_ref - VCO_PER_REF * $floor(phi_ref / VCO_PER_REF + 0.5);
                    if (!locked) begin
                        // acquisition, snap the phase
                        phi_base   = phi_ref - error;
                        vco_period = period_ref / VCO_PER_REF;
                    end else begin
                        phi_base   = phi_ref;
                        vco_period = period_ref / (VCO_PER_REF - 0.5 * error);
                        if (error > 0.5 * VCO_PER_REF || error < -0.5 * VCO_PER_REF)
                            vco_period = period_ref / VCO_PER_REF;
                    end
                    t_base  = t_now;
                    running = 1'b1;
                    if (steady_refs >= SETTLE_REFS)
                        locked = 1'b1;
                end
                t_ref = t_now;
            end
            clki_count = (clki_count + 1) % CLKI_DIV;
        end
    end

    // input watchdog, drops LOCK when CLKI stops and leaves the vco free-running
    always @(posedge locked) begin
        while (locked) begin
            #(period_in);
            if ($realtime - t_clki > 3.0 * period_in) begin
                locked      = 1'b0;
                steady_refs = 0;
                clki_count  = 0;
                t_ref       = -1.0;
                t_clki      = -1.0;
                period_in   = 0.0;
            end
        end
    end

    // dynamic phase steps
    wire [1:0] phase_sel = {PHASESEL1, PHASESEL0};

    always @(posedge PHASESTEP)
        if (DPHASE_SOURCE == "ENABLED") begin
            if (PHASEDIR)
                dyn_phase[phase_sel] = dyn_phase[phase_sel] - 1;
            else
                dyn_phase[phase_sel] = dyn_phase[phase_sel] + 1;
        end

    always @(posedge PHASELOADREG)
        if (DPHASE_SOURCE == "ENABLED")
            dyn_phase[phase_sel] = 0;

    // offset of an output in vco cycles, relative to the feedback output
    function real offset(input integer sel);
        real own;
        real fb;
        begin
            case (sel)
                0: own = CLKOS_CPHASE  - (CLKOS_DIV  - 1) + CLKOS_FPHASE  / 8.0;
                1: own = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
                2: own = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
                default: own = CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
            endcase
            case (FB_SEL)
                0: fb = CLKOS_CPHASE  - (CLKOS_DIV  - 1) + CLKOS_FPHASE  / 8.0;
                1: fb = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
                2: fb = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
                default: fb = CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
            endcase
            offset = own + dyn_phase[sel] / 8.0 - fb - dyn_phase[FB_SEL] / 8.0;
        end
    endfunction

    // output generators, index as PHASESEL
    function integer divider(input integer sel);
        case (sel)
            0: divider = CLKOS_DIV;
            1: divider = CLKOS2_DIV;
            2: divider = CLKOS3_DIV;
            default: divider = CLKOP_DIV;
        endcase
    endfunction

    function enabled(input integer sel);
        case (sel)
            0: enabled = (CLKOS_ENABLE  == "ENABLED");
            1: enabled = (CLKOS2_ENABLE == "ENABLED");
            2: enabled = (CLKOS3_ENABLE == "ENABLED");
            default: enabled = (CLKOP_ENABLE == "ENABLED");
        endcase
    endfunction

    wire [3:0] level;
    wire       halted = (RST === 1'b1) || (STDBY === 1'b1);

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_out
            reg     q;
            real    half;
            real    target;
            real    wait_time;
            integer edge_index;

            initial begin
                q    = 1'b0;
                half = divider(g) / 2.0;
                // a disabled output that is not the feedback stays low
                if (enabled(g) || g == FB_SEL) begin
                    wait (running);
                    edge_index = $rtoi($ceil((phi_now($realtime) - offset(g)) / half));
                    forever begin
                        target    = edge_index * half + offset(g);
                        wait_time = (target - phi_now($realtime)) * vco_period;
                        if (halted) begin
                            q = 1'b0;
                            #(vco_period);
                            edge_index = $rtoi($ceil((phi_now($realtime) - offset(g)) / half));
                        end else if (wait_time > 0.5) begin
                            #(wait_time);
                        end else if (wait_time < -0.5 * half * vco_period) begin
                            // phase moved by more than a quarter period, resynchronize
                            edge_index = $rtoi($ceil((phi_now($realtime) - offset(g)) / half));
                        end else begin
                            q          = (edge_index % 2 == 0);
                            edge_index = edge_index + 1;
                        end
                    end
                end
            end

            assign level[g] = q;
        end
    endgenerate

    // ENCLK is ignored, because an unconnected input reads as low in verilator
    // and would stop the output
    assign CLKOP    = level[3] & (CLKOP_ENABLE  == "ENABLED");
    assign CLKOS    = level[0] & (CLKOS_ENABLE  == "ENABLED");
    assign CLKOS2   = level[1] & (CLKOS2_ENABLE == "ENABLED");
    assign CLKOS3   = level[2] & (CLKOS3_ENABLE == "ENABLED");
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = level[FB_SEL];

endmodule
