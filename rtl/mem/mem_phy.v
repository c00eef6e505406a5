module mem_phy #(
    parameter ADDR_BITS = 21,
    parameter UPPER_ADDR = 21,
    parameter CLK_INVERT = 1,
    parameter FULL_CONTROLS = 1
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 rst_upper,
    input  wire                 data_rst,
    input  wire                 data_rst_upper,

    input  wire [ADDR_BITS-1:0] addr,
    input  wire                 select,
    input  wire                 write,
    input  wire [1:0]           bw_n,
    input  wire [15:0]          wdata,
    input  wire [1:0]           wparity,
    input  wire                 drive,
    output wire [15:0]          rdata,
    output wire [1:0]           rparity,

    output wire [ADDR_BITS-1:0] sr_addr,
    inout  wire [15:0]          sr_dq,
    inout  wire [1:0]           sr_dqp,
    output wire                 sr_clk,
    output wire                 sr_ce_n,
    output wire                 sr_we_n,
    output wire                 sr_cen_n,
    output wire                 sr_oe_n,
    output wire                 sr_adv_ld_n,
    output wire [1:0]           sr_bw_n,
    output wire                 sr_zz,
    output wire                 sr_mode,
    output wire                 sr_ce2,
    output wire                 sr_ce3_n
);

    // every pin has its own register in the i/o logic; the three registers
    // of a data pin share one reset, which is late, because the writes
    // already issued must get their data. address bits from UPPER_ADDR on
    // sit in the other i/o bank and take that bank's reset copy
    genvar i;
    generate
        for (i = 0; i < ADDR_BITS; i = i + 1) begin : g_addr
            OFS1P3DX u_reg (.CD(i >= UPPER_ADDR ? rst_upper : rst), .D(addr[i]), .SP(1'b1), .SCLK(clk), .Q(sr_addr[i]));
        end

        for (i = 0; i < 16; i = i + 1) begin : g_dq
            wire out_q, tristate_q, pad_in;
            OFS1P3DX u_out (.CD(data_rst), .D(wdata[i]), .SP(1'b1), .SCLK(clk), .Q(out_q));
            OFS1P3BX u_ts  (.PD(data_rst), .D(~drive),   .SP(1'b1), .SCLK(clk), .Q(tristate_q));
            IFS1P3DX u_in  (.CD(data_rst), .D(pad_in),   .SP(1'b1), .SCLK(clk), .Q(rdata[i]));

            // explicit buffer, so the tristate register drives T with no lut between
            BB u_pad (.I(out_q), .T(tristate_q), .O(pad_in), .B(sr_dq[i]));
        end
    endgenerate

    // ce# and we# reset high, so the sram is deselected in reset
    OFS1P3BX u_ce (.PD(rst), .D(~select), .SP(1'b1), .SCLK(clk), .Q(sr_ce_n));
    OFS1P3BX u_we (.PD(rst), .D(~write),  .SP(1'b1), .SCLK(clk), .Q(sr_we_n));

    // static controls, at their enabling levels from configuration on. they
    // have no reset, so cen# keeps clocking the deselect cycles of a reset
    // and the sram's read pipeline drains
    OFS1P3DX u_cen (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk), .Q(sr_cen_n));

    generate
        if (FULL_CONTROLS) begin : g_full
            OFS1P3DX u_oe     (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk), .Q(sr_oe_n));
            OFS1P3DX u_adv_ld (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk), .Q(sr_adv_ld_n));

            // byte write enables come with the command, from the upper i/o bank's reset
            OFS1P3DX u_bw_a   (.CD(rst_upper), .D(bw_n[0]), .SP(1'b1), .SCLK(clk), .Q(sr_bw_n[0]));
            OFS1P3DX u_bw_b   (.CD(rst_upper), .D(bw_n[1]), .SP(1'b1), .SCLK(clk), .Q(sr_bw_n[1]));

            OFS1P3DX u_zz     (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk), .Q(sr_zz));
            OFS1P3DX u_mode   (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk), .Q(sr_mode));
            OFS1P3BX u_ce2    (.PD(1'b0), .D(1'b1), .SP(1'b1), .SCLK(clk), .Q(sr_ce2));
            OFS1P3DX u_ce3    (.CD(1'b0), .D(1'b0), .SP(1'b1), .SCLK(clk), .Q(sr_ce3_n));

            // parity pins are data pins of the upper i/o bank
            for (i = 0; i < 2; i = i + 1) begin : g_dqp
                wire out_q, tristate_q, pad_in;
                OFS1P3DX u_out (.CD(data_rst_upper), .D(wparity[i]), .SP(1'b1), .SCLK(clk), .Q(out_q));
                OFS1P3BX u_ts  (.PD(data_rst_upper), .D(~drive),     .SP(1'b1), .SCLK(clk), .Q(tristate_q));
                IFS1P3DX u_in  (.CD(data_rst_upper), .D(pad_in),     .SP(1'b1), .SCLK(clk), .Q(rparity[i]));
                BB u_pad (.I(out_q), .T(tristate_q), .O(pad_in), .B(sr_dqp[i]));
            end
        end else begin : g_strapped
            // the board straps these pins at the same levels, and the
            // outputs are left unconnected
            assign sr_oe_n     = 1'b0;
            assign sr_adv_ld_n = 1'b0;
            assign sr_bw_n     = 2'b00;
            assign sr_zz       = 1'b0;
            assign sr_mode     = 1'b0;
            assign sr_ce2      = 1'b1;
            assign sr_ce3_n    = 1'b0;
            assign rparity     = 2'b00;
        end
    endgenerate

    // forwarded clock, inverted unless the budget says otherwise
    ODDRX1F u_clk (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (CLK_INVERT ? 1'b0 : 1'b1),
        .D1   (CLK_INVERT ? 1'b1 : 1'b0),
        .Q    (sr_clk)
    );

endmodule
