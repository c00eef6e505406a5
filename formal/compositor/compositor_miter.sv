module compositor_miter #(
    parameter PPC      = 2,
    parameter H_ACTIVE = 32,
    parameter V_ACTIVE = 4
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               slot_valid,
    input  wire [4:0]         slot_index,
    input  wire [50:0]        slot_data,
    input  wire               icon_changed,
    input  wire [15:0]        icon_rd_data,
    input  wire               vid_de,
    input  wire               vid_hs,
    input  wire               vid_vs,
    input  wire [10:0]        vid_x,
    input  wire [9:0]         vid_y,
    input  wire [24*PPC-1:0]  vid_data
);

    localparam integer WORDS = H_ACTIVE / 4;

    wire               prev_rd_en, next_rd_en;
    wire [14:0]        prev_rd_addr, next_rd_addr;
    wire               prev_de, prev_hs, prev_vs, next_de, next_hs, next_vs;
    wire [24*PPC-1:0]  prev_data, next_data;
    wire               prev_overrun, next_overrun;

    telltale_compositor_prev #(
        .PPC (PPC), .H_ACTIVE (H_ACTIVE), .V_ACTIVE (V_ACTIVE), .OV_LATENCY (4)
    ) u_prev (
        .clk (clk), .rst (rst),
        .slot_valid (slot_valid), .slot_index (slot_index), .slot_data (slot_data),
        .icon_changed (icon_changed),
        .icon_rd_en (prev_rd_en), .icon_rd_addr (prev_rd_addr), .icon_rd_data (icon_rd_data),
        .vid_de (vid_de), .vid_hs (vid_hs), .vid_vs (vid_vs),
        .vid_x (vid_x), .vid_y (vid_y), .vid_data (vid_data),
        .ovl_de (prev_de), .ovl_hs (prev_hs), .ovl_vs (prev_vs), .ovl_data (prev_data),
        .overrun (prev_overrun)
    );

    telltale_compositor #(
        .PPC (PPC), .H_ACTIVE (H_ACTIVE), .V_ACTIVE (V_ACTIVE), .OV_LATENCY (4)
    ) u_next (
        .clk (clk), .rst (rst),
        .slot_valid (slot_valid), .slot_index (slot_index), .slot_data (slot_data),
        .icon_changed (icon_changed),
        .icon_rd_en (next_rd_en), .icon_rd_addr (next_rd_addr), .icon_rd_data (icon_rd_data),
        .vid_de (vid_de), .vid_hs (vid_hs), .vid_vs (vid_vs),
        .vid_x (vid_x), .vid_y (vid_y), .vid_data (vid_data),
        .ovl_de (next_de), .ovl_hs (next_hs), .ovl_vs (next_vs), .ovl_data (next_data),
        .overrun (next_overrun)
    );

    // reset in the first clock
    reg first = 1'b1;

    reg rst_q;

    always @(posedge clk) begin
        first <= 1'b0;
        rst_q <= rst;
    end

    always_comb
        if (first)
            assume (rst);

    // legal columns while the line is active
    always_comb
        if (vid_de)
            assume (vid_x < H_ACTIVE);

    // memories are not reset, so both designs start from the same content
    always_comb
        if (first) begin
            for (int i = 0; i < 32; i++)
                assume (u_prev.table_mem[i] == u_next.table_mem[i]);
            for (int i = 0; i < 128; i++)
                assume (u_prev.palette[i] == u_next.palette[i]);
            for (int i = 0; i < WORDS; i++) begin
                assume (u_prev.g_buffer[0].u_buffer.mem[i] == u_next.g_buffer[0].u_buffer.mem[i]);
                assume (u_prev.g_buffer[1].u_buffer.mem[i] == u_next.g_buffer[1].u_buffer.mem[i]);
                assume (u_prev.g_buffer[2].u_buffer.mem[i] == u_next.g_buffer[2].u_buffer.mem[i]);
            end
        end

    // equal outputs
    always_comb begin
        out_rd_en:   assert (prev_rd_en == next_rd_en);
        out_rd_addr: assert (prev_rd_addr == next_rd_addr);
        out_de:      assert (prev_de == next_de);
        out_hs:      assert (prev_hs == next_hs);
        out_vs:      assert (prev_vs == next_vs);
        out_data:    assert (prev_data == next_data);
        out_overrun: assert (prev_overrun == next_overrun);
    end

`ifndef NO_INVARIANTS
    // equal state, which makes the output check inductive
    always_comb begin
        assert (u_prev.table_live == u_next.table_live);
        assert (u_prev.de_q == u_next.de_q);
        assert (u_prev.y_q == u_next.y_q);
        assert (u_prev.scan_buf == u_next.scan_buf);
        assert (u_prev.ready_buf == u_next.ready_buf);
        assert (u_prev.render_buf == u_next.render_buf);
        assert (u_prev.clear_buf == u_next.clear_buf);
        assert (u_prev.scan_valid == u_next.scan_valid);
        assert (u_prev.ready_valid == u_next.ready_valid);
        assert (u_prev.render_busy == u_next.render_busy);
        assert (u_prev.clear_busy == u_next.clear_busy);
        assert (u_prev.ready_tag == u_next.ready_tag);
        assert (u_prev.render_tag == u_next.render_tag);
        assert (u_prev.clear_pending == u_next.clear_pending);
        assert (u_prev.req_valid == u_next.req_valid);
        assert (u_prev.redo_zero == u_next.redo_zero);
        assert (u_prev.req_line == u_next.req_line);
        assert (u_prev.clear_addr == u_next.clear_addr);

        assert (u_prev.slot == u_next.slot);
        assert (u_prev.searching == u_next.searching);
        assert (u_prev.emitting == u_next.emitting);
        assert (u_prev.word == u_next.word);
        assert (u_prev.job_slot == u_next.job_slot);
        assert (u_prev.job_icon == u_next.job_icon);
        assert (u_prev.job_row == u_next.job_row);
        assert (u_prev.job_base == u_next.job_base);
        assert (u_prev.job_shift == u_next.job_shift);
        assert (u_prev.palette_we == u_next.palette_we);
        assert (u_prev.palette_addr == u_next.palette_addr);
        assert (u_prev.palette_data == u_next.palette_data);

        assert (u_prev.p0_valid == u_next.p0_valid);
        assert (u_prev.p0_first == u_next.p0_first);
        assert (u_prev.p0_slot == u_next.p0_slot);
        assert (u_prev.p0_addr == u_next.p0_addr);
        assert (u_prev.p0_shift == u_next.p0_shift);
        assert (u_prev.p0_zero == u_next.p0_zero);
        assert (u_prev.p1_valid == u_next.p1_valid);
        assert (u_prev.p1_first == u_next.p1_first);
        assert (u_prev.p1_slot == u_next.p1_slot);
        assert (u_prev.p1_addr == u_next.p1_addr);
        assert (u_prev.p1_shift == u_next.p1_shift);
        assert (u_prev.p1_zero == u_next.p1_zero);
        assert (u_prev.prev_word == u_next.prev_word);
        assert (u_prev.p2_valid == u_next.p2_valid);
        assert (u_prev.p2_we == u_next.p2_we);
        assert (u_prev.p2_addr == u_next.p2_addr);
        assert (u_prev.p2_data == u_next.p2_data);

        assert (u_prev.r0_de == u_next.r0_de);
        assert (u_prev.r0_x == u_next.r0_x);
        assert (u_prev.r1_on == u_next.r1_on);
        assert (u_prev.r1_buf == u_next.r1_buf);
        assert (u_prev.r1_lane == u_next.r1_lane);
        assert (u_prev.r1_data == u_next.r1_data);
        assert (u_prev.r2_alpha == u_next.r2_alpha);
        assert (u_prev.r2_colour == u_next.r2_colour);
        assert (u_prev.r2_data == u_next.r2_data);

        for (int i = 0; i < 32; i++)
            assert (u_prev.table_mem[i] == u_next.table_mem[i]);
        for (int i = 0; i < 128; i++)
            assert (u_prev.palette[i] == u_next.palette[i]);
        for (int i = 0; i < WORDS; i++) begin
            assert (u_prev.g_buffer[0].u_buffer.mem[i] == u_next.g_buffer[0].u_buffer.mem[i]);
            assert (u_prev.g_buffer[1].u_buffer.mem[i] == u_next.g_buffer[1].u_buffer.mem[i]);
            assert (u_prev.g_buffer[2].u_buffer.mem[i] == u_next.g_buffer[2].u_buffer.mem[i]);
        end

        // no enabled write beyond the active words
        if (u_next.clear_busy)
            assert (u_next.clear_addr < WORDS);
        if (u_next.p2_we != 4'd0)
            assert (u_next.p2_addr < WORDS);
        if (u_next.g_buffer[0].we != 4'd0)
            assert (u_next.g_buffer[0].waddr < WORDS);
        if (u_next.g_buffer[1].we != 4'd0)
            assert (u_next.g_buffer[1].waddr < WORDS);
        if (u_next.g_buffer[2].we != 4'd0)
            assert (u_next.g_buffer[2].waddr < WORDS);

        // three buffers
        assert (u_next.scan_buf != 2'd3);
        assert (u_next.ready_buf != 2'd3);
        assert (u_next.render_buf != 2'd3);
        assert (u_next.clear_buf != 2'd3);
        assert (u_next.r1_buf != 2'd3);

        // early read with its merge, a clock after the address
        if (u_next.r0_de)
            assert (u_next.r0_x < H_ACTIVE);
        if (rst_q)
            assert (!u_next.scan_valid);
        if (!rst && !rst_q && u_next.r0_x < H_ACTIVE) begin
            assert (u_next.lb_word[0] == u_next.g_buffer[0].u_buffer.mem[u_next.r0_x[10:2]]);
            assert (u_next.lb_word[1] == u_next.g_buffer[1].u_buffer.mem[u_next.r0_x[10:2]]);
            assert (u_next.lb_word[2] == u_next.g_buffer[2].u_buffer.mem[u_next.r0_x[10:2]]);
        end

        // the registered word against the read of the previous design
        if (u_next.r1_on)
            assert (u_next.scan_word == u_prev.scan_word);
    end
`endif

endmodule
