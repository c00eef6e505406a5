    // per-frame plan: bit 5 skips the frame, bits 4:0 are the verdict cause
    reg  [5:0]  cl_plan [0:1023];
    reg  [5:0]  hud_plan [0:1023];
    reg         cl_rx_enable = 0, hud_rx_enable = 0;
    integer     cl_verdict_req = 0, cl_verdict_sent = 0, hud_verdict_req = 0, hud_verdict_sent = 0;
    integer     cl_good_sent = 0, hud_good_sent = 0;

    reg  [10:0] cl_rx_line_q = 0, hud_rx_line_q = 0;
    wire [5:0]  cl_plan_now  = cl_plan[cl_frame[9:0]];
    wire [5:0]  hud_plan_now = hud_plan[hud_frame[9:0]];

    // receivers, frames follow the output raster by one line
    always @(posedge clk_rx_cl) begin
        cl_rx_line_q <= cl_line;
        if (rst_rx_cl) begin
            cl_frame_start   <= 1'b0;
            cl_verdict_valid <= 1'b0;
        end else begin
            cl_frame_start   <= 1'b0;
            cl_verdict_valid <= 1'b0;
            if (cl_verdict_sent != cl_verdict_req) begin
                cl_verdict_valid   <= 1'b1;
                cl_verdict_good    <= 1'b1;
                cl_verdict_cause   <= 5'd0;
                cl_verdict_counter <= 32'hC0DE_0000 + cl_verdict_sent;
                cl_verdict_sent    <= cl_verdict_sent + 1;
                cl_good_sent       <= cl_good_sent + 1;
            end else if (cl_rx_enable && !cl_plan_now[5] && cl_line != cl_rx_line_q) begin
                if (cl_line == 11'd1)
                    cl_frame_start <= 1'b1;
                if (cl_line == cl_va + 11'd1) begin
                    cl_verdict_valid   <= 1'b1;
                    cl_verdict_good    <= cl_plan_now[4:0] == 5'd0;
                    cl_verdict_cause   <= cl_plan_now[4:0];
                    cl_verdict_counter <= cl_frame / 2 + 1;
                    if (cl_plan_now[4:0] == 5'd0)
                        cl_good_sent <= cl_good_sent + 1;
                end
            end
        end
    end

    always @(posedge clk_rx_hud) begin
        hud_rx_line_q <= hud_line;
        if (rst_rx_hud) begin
            hud_frame_start   <= 1'b0;
            hud_verdict_valid <= 1'b0;
        end else begin
            hud_frame_start   <= 1'b0;
            hud_verdict_valid <= 1'b0;
            if (hud_verdict_sent != hud_verdict_req) begin
                hud_verdict_valid   <= 1'b1;
                hud_verdict_good    <= 1'b1;
                hud_verdict_cause   <= 5'd0;
                hud_verdict_counter <= 32'hC0DE_0000 + hud_verdict_sent;
                hud_verdict_sent    <= hud_verdict_sent + 1;
                hud_good_sent       <= hud_good_sent + 1;
            end else if (hud_rx_enable && !hud_plan_now[5] && hud_line != hud_rx_line_q) begin
                if (hud_line == 11'd1)
                    hud_frame_start <= 1'b1;
                if (hud_line == hud_va + 11'd1) begin
                    hud_verdict_valid   <= 1'b1;
                    hud_verdict_good    <= hud_plan_now[4:0] == 5'd0;
                    hud_verdict_cause   <= hud_plan_now[4:0];
                    hud_verdict_counter <= hud_frame / 2 + 1;
                    if (hud_plan_now[4:0] == 5'd0)
                        hud_good_sent <= hud_good_sent + 1;
                end
            end
        end
    end

    // frame store status, a commit follows each good frame
    integer cl_retry_req = 0, cl_retry_sent = 0, cl_fail_req = 0, cl_fail_sent = 0;
    integer hud_retry_req = 0, hud_retry_sent = 0;
    reg     commit_enable = 1;
    integer pulse_gap = 40, gap_count = 0;
    reg [10:0] cl_sram_line_q = 0, hud_sram_line_q = 0;

    always @(posedge clk_sram) begin
        cl_sram_line_q  <= cl_line;
        hud_sram_line_q <= hud_line;
        cl_st_commit     <= 1'b0;
        cl_st_crc_retry  <= 1'b0;
        cl_st_crc_fail   <= 1'b0;
        hud_st_commit    <= 1'b0;
        hud_st_crc_retry <= 1'b0;
        if (gap_count != 0)
            gap_count <= gap_count - 1;
        if (rst_sram) begin
            cl_st_lgf_valid  <= 1'b0;
            hud_st_lgf_valid <= 1'b0;
        end else begin
            if (gap_count != 0)
                ;
            else if (cl_retry_sent != cl_retry_req || cl_fail_sent != cl_fail_req ||
                     hud_retry_sent != hud_retry_req) begin
                gap_count <= pulse_gap;
                if (cl_retry_sent != cl_retry_req) begin
                    cl_st_crc_retry <= 1'b1;
                    cl_retry_sent   <= cl_retry_sent + 1;
                end
                if (cl_fail_sent != cl_fail_req) begin
                    cl_st_crc_fail <= 1'b1;
                    cl_fail_sent   <= cl_fail_sent + 1;
                end
                if (hud_retry_sent != hud_retry_req) begin
                    hud_st_crc_retry <= 1'b1;
                    hud_retry_sent   <= hud_retry_sent + 1;
                end
            end
            if (commit_enable && cl_rx_enable && rx_cl_run && cl_line != cl_sram_line_q &&
                cl_line == cl_va + 11'd3 && cl_plan_now == 6'd0) begin
                cl_st_commit    <= 1'b1;
                cl_st_lgf_valid <= 1'b1;
            end
            if (commit_enable && hud_rx_enable && rx_hud_run && hud_line != hud_sram_line_q &&
                hud_line == hud_va + 11'd3 && hud_plan_now == 6'd0) begin
                hud_st_commit    <= 1'b1;
                hud_st_lgf_valid <= 1'b1;
            end
        end
    end

    // mode seen by each output, sampled three lines after its boundary
    reg     cl_hold_at [0:1023];
    reg     hud_hold_at [0:1023];
    integer cl_samples = 0, hud_samples = 0;
    reg     cl_expect_live = 0, hud_expect_live = 0;
    integer cl_indep_err = 0, hud_indep_err = 0;

    always @(posedge clk_out_cl)
        if (cl_line == cl_va + 11'd10 && cl_beat == 12'd0) begin
            cl_hold_at[cl_frame[9:0]] <= cl_sv_hold;
            cl_samples <= cl_samples + 1;
            if (cl_expect_live && cl_sv_hold)
                cl_indep_err <= cl_indep_err + 1;
        end

    always @(posedge clk_out_hud)
        if (hud_line == hud_va + 11'd10 && hud_beat == 12'd0) begin
            hud_hold_at[hud_frame[9:0]] <= hud_sv_hold;
            hud_samples <= hud_samples + 1;
            if (hud_expect_live && hud_sv_hold)
                hud_indep_err <= hud_indep_err + 1;
        end
