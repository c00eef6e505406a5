module rate_monitor #(
    parameter string PANEL = "cl",
    parameter real   BIT_PS = 3060.0
) (
    input wire       tx_clk,
    input wire [3:0] tx_data,
    input wire       hold
);

    wire lane = tx_data[2];

    // lane 2 transitions
    localparam DEPTH = 32;
    realtime change_time [0:DEPTH-1];
    reg      change_value [0:DEPTH-1];
    integer  head = 0;
    integer  i;

    initial
        for (i = 0; i < DEPTH; i = i + 1) begin
            change_time[i] = 0;
            change_value[i] = 1'b0;
        end

    always @(lane) begin
        head = (head + 1) % DEPTH;
        change_time[head] = $realtime;
        change_value[head] = lane;
    end

    function automatic reg value_at(input realtime when);
        integer k, index;
        reg found;
        begin
            value_at = 1'bx;
            found = 1'b0;
            for (k = 0; k < DEPTH && !found; k = k + 1) begin
                index = (head - k + DEPTH) % DEPTH;
                if (change_time[index] <= when) begin
                    value_at = change_value[index];
                    found = 1'b1;
                end
            end
        end
    endfunction

    // word boundary from the clock lane, as the panel receiver finds it
    realtime fall_last = -1.0;
    realtime bit_ps, start;
    reg      de, vs, hs, hs_q = 1'b0, vs_q = 1'b0, de_q = 1'b0;
    integer  words = 0, de_words = 0, gaps = 0;

    always @(negedge tx_clk) begin
        if (fall_last >= 0.0) begin
            bit_ps = ($realtime - fall_last) / 7.0;
            if (bit_ps < 0.8 * BIT_PS || bit_ps > 1.2 * BIT_PS) begin
                gaps = gaps + 1;
                $display("RATE %s gap %0.0f", PANEL, $realtime);
            end else begin
                start = fall_last - 2.0 * bit_ps;
                de = value_at(start + 0.5 * bit_ps);
                vs = value_at(start + 1.5 * bit_ps);
                hs = value_at(start + 2.5 * bit_ps);
                if (hs === 1'b1 && hs_q !== 1'b1) begin
                    $display("RATE %s line %0.0f %0d %0d %0d", PANEL, start, words, de_words, vs);
                    words = 0;
                    de_words = 0;
                end
                if (vs === 1'b1 && vs_q !== 1'b1)
                    $display("RATE %s frame %0.0f %0d", PANEL, start, hold);
                if (de === 1'b1 && de_q !== 1'b1)
                    $display("RATE %s de %0.0f", PANEL, start);
                if (de !== 1'b0 && de !== 1'b1 || hs !== 1'b0 && hs !== 1'b1 || vs !== 1'b0 && vs !== 1'b1)
                    $display("RATE %s unknown %0.0f", PANEL, start);
                words = words + 1;
                if (de === 1'b1)
                    de_words = de_words + 1;
                hs_q = hs;
                vs_q = vs;
                de_q = de;
            end
        end
        fall_last = $realtime;
    end

endmodule

// output links, and the input links decoded the same way for the latency
bind tb_top rate_monitor #(.PANEL("cl"), .BIT_PS(1.0e6 / 46.68 / 7.0)) u_rate_cl (
    .tx_clk(cl_a_tx_clk), .tx_data(cl_a_tx_data), .hold(sv_hold[0])
);

bind tb_top rate_monitor #(.PANEL("hud"), .BIT_PS(1.0e6 / 41.84 / 7.0)) u_rate_hud (
    .tx_clk(hud_tx_clk), .tx_data(hud_tx_data), .hold(sv_hold[1])
);

bind tb_top rate_monitor #(.PANEL("cl_in"), .BIT_PS(1.0e6 / 46.8 / 7.0)) u_rate_cl_in (
    .tx_clk(cl_a_rx_clk), .tx_data(cl_a_rx_data), .hold(1'b0)
);

bind tb_top rate_monitor #(.PANEL("hud_in"), .BIT_PS(1.0e6 / 42.0 / 7.0)) u_rate_hud_in (
    .tx_clk(hud_rx_clk), .tx_data(hud_rx_data), .hold(1'b0)
);
