module phy_pnr_top (
    input  wire        clk_in,
    input  wire        rst_in,
    input  wire        mode,
    output wire [20:0] sr_addr,
    inout  wire [15:0] sr_dq,
    inout  wire [1:0]  sr_dqp,
    output wire        sr_clk,
    output wire        sr_ce_n,
    output wire        sr_we_n,
    output wire        sr_cen_n,
    output wire        sr_oe_n,
    output wire        sr_adv_ld_n,
    output wire [1:0]  sr_bw_n,
    output wire        sr_zz,
    output wire        sr_mode,
    output wire        sr_ce2,
    output wire        sr_ce3_n,
    output reg         sum
);

    reg [20:0] addr;
    reg [15:0] wdata;
    reg        select, write, drive;
    wire [15:0] rdata;
    wire [1:0]  rparity;

    always @(posedge clk_in) begin
        addr   <= addr + 1'b1;
        wdata  <= {wdata[14:0], wdata[15] ^ mode};
        select <= addr[3];
        write  <= addr[4];
        drive  <= addr[5];
        sum    <= ^{rdata, rparity};
    end

    mem_phy u_phy (
        .clk(clk_in), .rst(rst_in), .rst_upper(rst_in), .data_rst(rst_in), .data_rst_upper(rst_in),
        .addr(addr), .select(select), .write(write), .bw_n(addr[7:6]), .wdata(wdata), .wparity(wdata[1:0] ^ addr[9:8]),
        .drive(drive), .rdata(rdata), .rparity(rparity),
        .sr_addr(sr_addr), .sr_dq(sr_dq), .sr_dqp(sr_dqp), .sr_clk(sr_clk), .sr_ce_n(sr_ce_n), .sr_we_n(sr_we_n),
        .sr_cen_n(sr_cen_n), .sr_oe_n(sr_oe_n), .sr_adv_ld_n(sr_adv_ld_n), .sr_bw_n(sr_bw_n), .sr_zz(sr_zz),
        .sr_mode(sr_mode), .sr_ce2(sr_ce2), .sr_ce3_n(sr_ce3_n)
    );

endmodule
