module phy_pnr_top (
    input  wire        clk_in,
    input  wire        rst_in,
    input  wire        mode,
    output wire [20:0] sr_addr,
    inout  wire [15:0] sr_dq,
    output wire        sr_clk,
    output wire        sr_ce_n,
    output wire        sr_we_n,
    output reg         sum
);

    reg [20:0] addr;
    reg [15:0] wdata;
    reg        select, write, drive;
    wire [15:0] rdata;

    always @(posedge clk_in) begin
        addr   <= addr + 1'b1;
        wdata  <= {wdata[14:0], wdata[15] ^ mode};
        select <= addr[3];
        write  <= addr[4];
        drive  <= addr[5];
        sum    <= ^rdata;
    end

    mem_phy u_phy (
        .clk(clk_in), .rst(rst_in), .data_rst(rst_in),
        .addr(addr), .select(select), .write(write), .wdata(wdata), .drive(drive), .rdata(rdata),
        .sr_addr(sr_addr), .sr_dq(sr_dq), .sr_clk(sr_clk), .sr_ce_n(sr_ce_n), .sr_we_n(sr_we_n)
    );

endmodule
