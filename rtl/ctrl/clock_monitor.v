module clock_monitor #(
    parameter LINK_KHZ = 46800,
    parameter WINDOW   = 512
) (
    input  wire clk_link,
    input  wire rst_link,
    input  wire clk,
    input  wire rst,
    output reg  present
);

    // each toggle of the divider output is eight link clocks
    localparam integer EXPECTED = LINK_KHZ * WINDOW / 25000 / 8;
    localparam [31:0]  LOW      = EXPECTED - EXPECTED / 8;
    localparam [31:0]  HIGH     = EXPECTED + EXPECTED / 8 + 1;

    reg [3:0] divider;

    always @(posedge clk_link or posedge rst_link)
        if (rst_link)
            divider <= 4'd0;
        else
            divider <= divider + 4'd1;

    wire tick_s;
    reg  tick_q;

    sync_bit u_tick (.clk(clk), .rst(rst), .d(divider[3]), .q(tick_s));

    reg [9:0] window_count;
    reg [8:0] edges;

    always @(posedge clk or posedge rst)
        if (rst) begin
            tick_q       <= 1'b0;
            window_count <= 10'd0;
            edges        <= 9'd0;
            present      <= 1'b0;
        end else begin
            tick_q <= tick_s;

            if (window_count == WINDOW - 1) begin
                window_count <= 10'd0;
                edges        <= {8'd0, tick_s ^ tick_q};
                present      <= edges >= LOW[8:0] && edges <= HIGH[8:0];
            end else begin
                window_count <= window_count + 10'd1;
                if ((tick_s ^ tick_q) && edges != 9'h1ff)
                    edges <= edges + 9'd1;
            end
        end

endmodule
