module rx_skew #(
    parameter DEPTH_LOG2 = 3
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire [27:0] a_in,
    input  wire [27:0] b_in,
    output reg  [27:0] a_out,
    output reg  [27:0] b_out,
    output reg         locked
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [28*DEPTH-1:0]   a_line;
    reg [28*DEPTH-1:0]   b_line;
    reg [DEPTH_LOG2-1:0] a_delay;
    reg [DEPTH_LOG2-1:0] b_delay;

    always @(posedge clk) begin
        a_line <= {a_line[28*(DEPTH-1)-1:0], a_in};
        b_line <= {b_line[28*(DEPTH-1)-1:0], b_in};
        a_out  <= a_line[28*a_delay +: 28];
        b_out  <= b_line[28*b_delay +: 28];
    end

    // lane 2 bit 4 is HSYNC, which comes on every line, blanking lines too.
    // the rises are registered, one cycle late on both links alike
    reg  a_hs_q, b_hs_q, a_out_q, b_out_q;
    reg  a_rise, b_rise, a_out_rise, b_out_rise;
    reg  enable_q;

    localparam M_SEEK = 2'd0, M_COUNT = 2'd1, M_SETTLE = 2'd2, M_LOCKED = 2'd3;

    reg [1:0]          mode;
    reg                a_first;
    reg [DEPTH_LOG2:0] offset;
    reg [2:0]          misses;

    always @(posedge clk or posedge rst)
        if (rst) begin
            a_hs_q  <= 1'b0;
            b_hs_q  <= 1'b0;
            a_out_q <= 1'b0;
            b_out_q <= 1'b0;
            a_rise  <= 1'b0;
            b_rise  <= 1'b0;
            a_out_rise <= 1'b0;
            b_out_rise <= 1'b0;
            enable_q <= 1'b0;
            mode    <= M_SEEK;
            a_first <= 1'b0;
            offset  <= 0;
            misses  <= 3'd0;
            a_delay <= 0;
            b_delay <= 0;
            locked  <= 1'b0;
        end else begin
            a_hs_q  <= a_in[18];
            b_hs_q  <= b_in[18];
            a_out_q <= a_out[18];
            b_out_q <= b_out[18];
            a_rise  <= a_in[18] && !a_hs_q;
            b_rise  <= b_in[18] && !b_hs_q;
            a_out_rise <= a_out[18] && !a_out_q;
            b_out_rise <= b_out[18] && !b_out_q;
            enable_q <= enable;

            if (!enable_q) begin
                mode   <= M_SEEK;
                locked <= 1'b0;
            end else
                case (mode)
                    M_SEEK: begin
                        offset <= 0;
                        if (a_rise && b_rise) begin
                            a_delay <= 0;
                            b_delay <= 0;
                            mode    <= M_SETTLE;
                        end else if (a_rise || b_rise) begin
                            a_first <= a_rise;
                            offset  <= 1;
                            mode    <= M_COUNT;
                        end
                    end

                    M_COUNT:
                        if ((a_first && b_rise) || (!a_first && a_rise)) begin
                            a_delay <= a_first ? offset[DEPTH_LOG2-1:0] : 0;
                            b_delay <= a_first ? 0 : offset[DEPTH_LOG2-1:0];
                            offset  <= 0;
                            mode    <= M_SETTLE;
                        end else if (offset == DEPTH - 1)
                            mode <= M_SEEK;
                        else
                            offset <= offset + 1'b1;

                    M_SETTLE: begin
                        offset <= offset + 1'b1;
                        misses <= 3'd0;
                        if (offset == DEPTH)
                            mode <= M_LOCKED;
                    end

                    default: begin
                        locked <= 1'b1;
                        if (a_out_rise != b_out_rise)
                            misses <= misses + 1'b1;
                        else if (a_out_rise)
                            misses <= 3'd0;
                        if (misses == 3'd4) begin
                            locked <= 1'b0;
                            mode   <= M_SEEK;
                        end
                    end
                endcase
        end

endmodule
