module mem_data_reset (
    input  wire clk,
    input  wire rst,
    output wire data_rst
);

    // the delay line samples a flag that the reset clears, not the reset net
    reg       running;
    reg [2:0] delay;

    always @(posedge clk or posedge rst)
        if (rst)
            running <= 1'b0;
        else
            running <= 1'b1;

    always @(posedge clk)
        delay <= {delay[1:0], !running};

    assign data_rst = delay[2];

endmodule
