module mem_dpram #(
    parameter WIDTH = 16,
    parameter DEPTH_LOG2 = 10
) (
    input  wire                  wclk,
    input  wire                  we,
    input  wire [DEPTH_LOG2-1:0] waddr,
    input  wire [WIDTH-1:0]      wdata,
    input  wire                  rclk,
    input  wire [DEPTH_LOG2-1:0] raddr,
    output reg  [WIDTH-1:0]      rdata
);

    reg [WIDTH-1:0] mem [0:(1 << DEPTH_LOG2) - 1];

    always @(posedge wclk)
        if (we)
            mem[waddr] <= wdata;

    always @(posedge rclk)
        rdata <= mem[raddr];

endmodule
