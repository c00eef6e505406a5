module rx_line_check #(
    parameter HA_BEATS = 64,
    parameter HT_BEATS = 96,
    parameter HSW_BEATS = 16
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       clear,
    input  wire       de,
    input  wire       hs,
    input  wire       lane3_bit6,
    output reg        line_done,
    output reg        line_ok,
    output reg        line_active
);

    localparam CW = $clog2(2 * HT_BEATS + 1);

    reg          de_q, hs_q;
    reg          started;
    reg          ok;
    reg [CW-1:0] position;
    reg [CW-1:0] de_count;
    reg [CW-1:0] hs_count;
    reg [1:0]    de_runs;

    wire hs_rise = hs && !hs_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            de_q      <= 1'b0;
            hs_q      <= 1'b0;
            started   <= 1'b0;
            ok        <= 1'b0;
            position  <= {CW{1'b0}};
            de_count  <= {CW{1'b0}};
            hs_count  <= {CW{1'b0}};
            de_runs   <= 2'd0;
            line_done <= 1'b0;
            line_ok   <= 1'b0;
            line_active <= 1'b0;
        end else begin
            de_q      <= de;
            hs_q      <= hs;
            line_done <= 1'b0;

            if (clear) begin
                started  <= 1'b0;
                position <= {CW{1'b0}};
            end else if (hs_rise) begin
                // one line from hs rise to hs rise
                line_done <= started;
                line_ok   <= ok && (position == HT_BEATS - 1);
                line_active <= (de_runs != 2'd0);
                started   <= 1'b1;
                ok        <= 1'b1;
                position  <= {CW{1'b0}};
                de_runs   <= 2'd0;
            end else if (position == 2 * HT_BEATS) begin
                line_done <= 1'b1;
                line_ok   <= 1'b0;
                line_active <= 1'b0;
                started   <= 1'b0;
                position  <= {CW{1'b0}};
            end else
                position <= position + 1'b1;

            // sync pulse width
            if (hs_rise)
                hs_count <= 1;
            else if (hs)
                hs_count <= hs_count + 1'b1;
            if (!hs && hs_q && hs_count != HSW_BEATS)
                ok <= 1'b0;

            // one active run of the full width, never overlapping sync
            if (de && !de_q) begin
                de_count <= 1;
                if (de_runs != 2'd3)
                    de_runs <= de_runs + 1'b1;
                if (de_runs != 2'd0 && !hs_rise)
                    ok <= 1'b0;
            end else if (de)
                de_count <= de_count + 1'b1;
            if (!de && de_q && de_count != HA_BEATS)
                ok <= 1'b0;
            if (de && hs)
                ok <= 1'b0;

            // reserved bit of lane 3
            if (lane3_bit6)
                ok <= 1'b0;
        end

endmodule
