module overlay_buffer (
    input  wire        clk,
    input  wire [3:0]  we,
    input  wire [8:0]  waddr,
    input  wire [35:0] wdata,
    input  wire [8:0]  raddr,
    output reg  [35:0] rdata
);

    reg [35:0] mem [0:511];

    always @(posedge clk) begin
        if (we[0]) mem[waddr][8:0]   <= wdata[8:0];
        if (we[1]) mem[waddr][17:9]  <= wdata[17:9];
        if (we[2]) mem[waddr][26:18] <= wdata[26:18];
        if (we[3]) mem[waddr][35:27] <= wdata[35:27];
        rdata <= mem[raddr];
    end

endmodule
