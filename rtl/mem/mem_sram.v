module mem_sram #(
    parameter CI_RASTER = 0
) (
    input  wire         clk_codec,
    input  wire         rst_codec,
    input  wire         clk_sram,
    input  wire         rst_sram,
    input  wire         fifo_rst_c,
    input  wire         fifo_rst_s,
    input  wire         codec_rst_s,
    input  wire         sram_rst_c,
    input  wire         clk_ctrl,
    input  wire         rst_ctrl,

    // limp-home loader words and picture levels (control clock)
    input  wire [1:0]   lh_fifo_wen,
    input  wire [18:0]  lh_fifo_wdata,
    output wire [1:0]   lh_fifo_full,
    output wire [1:0]   lh_fifo_idle,
    input  wire         cl_limp_show,
    input  wire         cl_limp_show_index,
    input  wire         hud_limp_show,
    input  wire         hud_limp_show_index,
    output reg          cl_limp_latched,
    output reg          cl_limp_latched_index,
    output reg          hud_limp_latched,
    output reg          hud_limp_latched_index,
    output reg          cl_limp_committed,
    output reg          hud_limp_committed,

    // board test runs and status per bank (control clock)
    input  wire [1:0]   bt_run,
    output wire [1:0]   bt_status_valid,
    output wire [159:0] bt_status,

    // board test hold for the writers (sram clock), and the writers' copy
    // of it coming back (codec clock)
    output reg          bt_hold,
    input  wire         bt_hold_seen,

    // write records from the slice writers (codec clock)
    input  wire [3:0]   cl_fifo_wen,
    input  wire [67:0]  cl_fifo_wdata,
    output wire [43:0]  cl_fifo_wlevel,
    input  wire [1:0]   hud_fifo_wen,
    input  wire [33:0]  hud_fifo_wdata,
    output wire [21:0]  hud_fifo_wlevel,

    // fetch requests and answers (codec clock)
    input  wire         cl_fetch_valid,
    input  wire [11:0]  cl_fetch_data,
    output wire         cl_fetch_ready,
    input  wire         hud_fetch_valid,
    input  wire [11:0]  hud_fetch_data,
    output wire         hud_fetch_ready,
    output wire         cl_done_valid,
    output wire [13:0]  cl_done_data,
    output wire         hud_done_valid,
    output wire [13:0]  hud_done_data,

    // staged compressed lines (codec clock)
    input  wire [39:0]  cl_stage_raddr,
    output wire [63:0]  cl_stage_rdata,
    input  wire [19:0]  hud_stage_raddr,
    output wire [31:0]  hud_stage_rdata,

    // frame store status (sram clock)
    output reg          cl_dl_ok_s,
    output reg          hud_dl_ok_s,
    output reg          cl_dl_limp_s,
    output reg          hud_dl_limp_s,
    output wire         cl_st_commit,
    output wire         cl_st_lgf_valid,
    output wire         cl_st_crc_retry,
    output wire         cl_st_crc_fail,
    output wire         hud_st_commit,
    output wire         hud_st_lgf_valid,
    output wire         hud_st_crc_retry,
    output wire         hud_st_crc_fail,

    // phy of bank a in bits 0 up, bank b above
    output wire [41:0]  phy_addr_v,
    output wire [1:0]   phy_select_v,
    output wire [1:0]   phy_write_v,
    output wire [31:0]  phy_wdata_v,
    output wire [1:0]   phy_drive_v,
    input  wire [31:0]  phy_rdata_v,

    // parity pins and byte write enables of bank a
    output wire [1:0]   phy_wdatap_a,
    input  wire [1:0]   phy_rdatap_a,
    output wire [1:0]   phy_bw_n_a
);

    localparam CL_LINES  = CI_RASTER ? 32 : 720;
    localparam HUD_LINES = CI_RASTER ? 32 : 480;

    genvar i;

    // write fifos, reset from both sides together
    wire [3:0]  cl_wf_rempty, cl_wf_ren;
    wire [67:0] cl_wf_rdata;
    wire [43:0] cl_wf_rlevel;
    wire [1:0]  hud_wf_rempty, hud_wf_ren;
    wire [33:0] hud_wf_rdata;
    wire [21:0] hud_wf_rlevel;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_cl_fifo
            wire full_unused;
            async_fifo #(.WIDTH(17), .DEPTH_LOG2(10), .OUTPUT_STAGE(1)) u_fifo (
                .wclk(clk_codec), .wrst(fifo_rst_c), .wen(cl_fifo_wen[i]), .wdata(cl_fifo_wdata[17*i +: 17]),
                .wfull(full_unused), .wlevel(cl_fifo_wlevel[11*i +: 11]),
                .rclk(clk_sram), .rrst(fifo_rst_s), .ren(cl_wf_ren[i]), .rdata(cl_wf_rdata[17*i +: 17]),
                .rempty(cl_wf_rempty[i]), .rlevel(cl_wf_rlevel[11*i +: 11]));
        end
        for (i = 0; i < 2; i = i + 1) begin : g_hud_fifo
            wire full_unused;
            async_fifo #(.WIDTH(17), .DEPTH_LOG2(10), .OUTPUT_STAGE(1)) u_fifo (
                .wclk(clk_codec), .wrst(fifo_rst_c), .wen(hud_fifo_wen[i]), .wdata(hud_fifo_wdata[17*i +: 17]),
                .wfull(full_unused), .wlevel(hud_fifo_wlevel[11*i +: 11]),
                .rclk(clk_sram), .rrst(fifo_rst_s), .ren(hud_wf_ren[i]), .rdata(hud_wf_rdata[17*i +: 17]),
                .rempty(hud_wf_rempty[i]), .rlevel(hud_wf_rlevel[11*i +: 11]));
        end
    endgenerate

    // fetch requests into the sram clock, answers back
    wire        cl_fetch_s, hud_fetch_s;
    wire [11:0] cl_fetch_s_data, hud_fetch_s_data;
    reg         cl_done_s, hud_done_s;
    reg  [13:0] cl_done_s_data, hud_done_s_data;
    wire        cl_done_ready, hud_done_ready;

    sync_word #(.WIDTH(12)) u_cl_fetch (
        .src_clk(clk_codec), .src_rst(rst_codec | sram_rst_c),
        .src_valid(cl_fetch_valid), .src_data(cl_fetch_data), .src_ready(cl_fetch_ready),
        .dst_clk(clk_sram), .dst_rst(rst_sram),
        .dst_valid(cl_fetch_s), .dst_data(cl_fetch_s_data));

    sync_word #(.WIDTH(12)) u_hud_fetch (
        .src_clk(clk_codec), .src_rst(rst_codec | sram_rst_c),
        .src_valid(hud_fetch_valid), .src_data(hud_fetch_data), .src_ready(hud_fetch_ready),
        .dst_clk(clk_sram), .dst_rst(rst_sram),
        .dst_valid(hud_fetch_s), .dst_data(hud_fetch_s_data));

    sync_word #(.WIDTH(14)) u_cl_done (
        .src_clk(clk_sram), .src_rst(rst_sram | codec_rst_s),
        .src_valid(cl_done_s), .src_data(cl_done_s_data), .src_ready(cl_done_ready),
        .dst_clk(clk_codec), .dst_rst(rst_codec),
        .dst_valid(cl_done_valid), .dst_data(cl_done_data));

    sync_word #(.WIDTH(14)) u_hud_done (
        .src_clk(clk_sram), .src_rst(rst_sram | codec_rst_s),
        .src_valid(hud_done_s), .src_data(hud_done_s_data), .src_ready(hud_done_ready),
        .dst_clk(clk_codec), .dst_rst(rst_codec),
        .dst_valid(hud_done_valid), .dst_data(hud_done_data));

    // frame stores
    wire [1:0]  cl_take_v, hud_take_v;
    wire [3:0]  cl_slice_v, hud_slice_v;
    wire [1:0]  cl_marker_v, hud_marker_v, cl_good_v, hud_good_v;
    wire [19:0] cl_line_v, hud_line_v;
    wire [1:0]  cl_answer_v, hud_answer_v;
    wire        cl_answer_write, hud_answer_write, cl_answer_buf, hud_answer_buf;
    wire [3:0]  cl_answer_seq, hud_answer_seq;
    wire [1:0]  cl_retire_v, hud_retire_v;
    wire [3:0]  cl_retire_slice_v, hud_retire_slice_v;
    wire [7:0]  retire_seq_v;
    wire        cl_latch_valid, hud_latch_valid;
    wire [1:0]  cl_latch_code, hud_latch_code;
    wire [3:0]  cl_latch_seq, hud_latch_seq;

    wire cl_store_rst, hud_store_rst;

    // limp-home levels from the control clock; each changes one bit at a
    // time except at a control reset, which masks them until it has passed
    wire ctrl_rst_s, cl_show_raw, hud_show_raw, cl_show_index_s, hud_show_index_s;

    reset_sync u_ctrl_in_sram (.clk(clk_sram), .rst_in(rst_ctrl), .rst_out(ctrl_rst_s));

    // a second copy for the clocked uses of the status senders, because one
    // net may not serve as an asynchronous reset and as data
    wire ctrl_rst_level;

    reset_sync u_ctrl_level (.clk(clk_sram), .rst_in(rst_ctrl), .rst_out(ctrl_rst_level));
    sync_bit u_cl_show        (.clk(clk_sram), .rst(rst_sram), .d(cl_limp_show),        .q(cl_show_raw));
    sync_bit u_cl_show_index  (.clk(clk_sram), .rst(rst_sram), .d(cl_limp_show_index),  .q(cl_show_index_s));
    sync_bit u_hud_show       (.clk(clk_sram), .rst(rst_sram), .d(hud_limp_show),       .q(hud_show_raw));
    sync_bit u_hud_show_index (.clk(clk_sram), .rst(rst_sram), .d(hud_limp_show_index), .q(hud_show_index_s));

    // committed since power-up: set by the first commit of a panel and
    // cleared only by a control reset. it lives here, beside the latch,
    // because a commit pulse on its way to the control clock is lost to an
    // sram reset in its first clocks, which would bring the limp-home frame
    // back after a good frame
    always @(posedge clk_sram or posedge ctrl_rst_s)
        if (ctrl_rst_s) begin
            cl_limp_committed  <= 1'b0;
            hud_limp_committed <= 1'b0;
        end else begin
            if (cl_st_commit)
                cl_limp_committed <= 1'b1;
            if (hud_st_commit)
                hud_limp_committed <= 1'b1;
        end

    // a board test start blocks a show level that is still set until the
    // level has been seen low, so the latch takes no limp-home buffer until
    // a new load has been committed after the start
    wire [1:0] bank_start;
    reg        cl_limp_block, hud_limp_block;

    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            cl_limp_block  <= 1'b0;
            hud_limp_block <= 1'b0;
        end else begin
            if (!cl_show_raw)
                cl_limp_block <= 1'b0;
            else if (|bank_start)
                cl_limp_block <= 1'b1;
            if (!hud_show_raw)
                hud_limp_block <= 1'b0;
            else if (|bank_start)
                hud_limp_block <= 1'b1;
        end

    wire cl_show_s  = cl_show_raw && !ctrl_rst_s && !cl_limp_committed && !cl_limp_block;
    wire hud_show_s = hud_show_raw && !ctrl_rst_s && !hud_limp_committed && !hud_limp_block;

    // latch reports back to the control clock
    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            cl_limp_latched        <= 1'b0;
            cl_limp_latched_index  <= 1'b0;
            hud_limp_latched       <= 1'b0;
            hud_limp_latched_index <= 1'b0;
        end else begin
            cl_limp_latched        <= cl_latch_valid && cl_latch_code[1];
            cl_limp_latched_index  <= cl_latch_code[0];
            hud_limp_latched       <= hud_latch_valid && hud_latch_code[1];
            hud_limp_latched_index <= hud_latch_code[0];
        end

    // loader fifos, one per bank, reset from both sides together
    wire        lh_rst_c, lh_rst_s;
    wire [1:0]  lh_rempty, lh_ren;
    wire [37:0] lh_rdata;

    reset_sync u_lh_rst_c (.clk(clk_ctrl), .rst_in(rst_ctrl | rst_sram), .rst_out(lh_rst_c));
    reset_sync u_lh_rst_s (.clk(clk_sram), .rst_in(rst_ctrl | rst_sram), .rst_out(lh_rst_s));

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_lh_fifo
            wire [4:0] wlevel, rlevel_unused;

            async_fifo #(.WIDTH(19), .DEPTH_LOG2(4), .REGISTERED_EMPTY(1)) u_fifo (
                .wclk(clk_ctrl), .wrst(lh_rst_c), .wen(lh_fifo_wen[i]), .wdata(lh_fifo_wdata),
                .wfull(lh_fifo_full[i]), .wlevel(wlevel),
                .rclk(clk_sram), .rrst(lh_rst_s), .ren(lh_ren[i]), .rdata(lh_rdata[19*i +: 19]),
                .rempty(lh_rempty[i]), .rlevel(rlevel_unused));

            assign lh_fifo_idle[i] = wlevel == 5'd0;
        end
    endgenerate

    reset_copy #(.STAGES(1)) u_cl_store_rst (.clk(clk_sram), .rst_in(rst_sram), .rst_out(cl_store_rst));
    reset_copy #(.STAGES(1)) u_hud_store_rst (.clk(clk_sram), .rst_in(rst_sram), .rst_out(hud_store_rst));

    mem_frame_store #(.SLICES(4), .LINES(CL_LINES)) u_cl_store (
        .clk(clk_sram), .rst(cl_store_rst), .codec_rst(codec_rst_s), .test_hold(bt_hold),
        .a_take(cl_take_v[0]), .a_slice(cl_slice_v[1:0]), .a_marker(cl_marker_v[0]), .a_good(cl_good_v[0]),
        .a_line(cl_line_v[9:0]),
        .b_take(cl_take_v[1]), .b_slice(cl_slice_v[3:2]), .b_marker(cl_marker_v[1]), .b_good(cl_good_v[1]),
        .b_line(cl_line_v[19:10]),
        .a_answer(cl_answer_v[0]), .b_answer(cl_answer_v[1]),
        .answer_write(cl_answer_write), .answer_buf(cl_answer_buf), .answer_seq(cl_answer_seq),
        .a_retire(cl_retire_v[0]), .a_retire_slice(cl_retire_slice_v[1:0]), .a_retire_seq(retire_seq_v[3:0]),
        .b_retire(cl_retire_v[1]), .b_retire_slice(cl_retire_slice_v[3:2]), .b_retire_seq(retire_seq_v[7:4]),
        .latch(cl_fetch_s && cl_fetch_s_data[11]), .limp_show(cl_show_s), .limp_index(cl_show_index_s),
        .latch_valid(cl_latch_valid), .latch_code(cl_latch_code), .latch_seq(cl_latch_seq),
        .commit(cl_st_commit), .lgf_valid(cl_st_lgf_valid));

    mem_frame_store #(.SLICES(2), .LINES(HUD_LINES)) u_hud_store (
        .clk(clk_sram), .rst(hud_store_rst), .codec_rst(codec_rst_s), .test_hold(bt_hold),
        .a_take(hud_take_v[0]), .a_slice(hud_slice_v[1:0]), .a_marker(hud_marker_v[0]), .a_good(hud_good_v[0]),
        .a_line(hud_line_v[9:0]),
        .b_take(hud_take_v[1]), .b_slice(hud_slice_v[3:2]), .b_marker(hud_marker_v[1]), .b_good(hud_good_v[1]),
        .b_line(hud_line_v[19:10]),
        .a_answer(hud_answer_v[0]), .b_answer(hud_answer_v[1]),
        .answer_write(hud_answer_write), .answer_buf(hud_answer_buf), .answer_seq(hud_answer_seq),
        .a_retire(hud_retire_v[0]), .a_retire_slice(hud_retire_slice_v[1:0]), .a_retire_seq(retire_seq_v[3:0]),
        .b_retire(hud_retire_v[1]), .b_retire_slice(hud_retire_slice_v[3:2]), .b_retire_seq(retire_seq_v[7:4]),
        .latch(hud_fetch_s && hud_fetch_s_data[11]), .limp_show(hud_show_s), .limp_index(hud_show_index_s),
        .latch_valid(hud_latch_valid), .latch_code(hud_latch_code), .latch_seq(hud_latch_seq),
        .commit(hud_st_commit), .lgf_valid(hud_st_lgf_valid));

    // board test runs. the synchronizers leave an sram reset high and the
    // previous level resets high, so a run level still high from before
    // the reset starts nothing; the control side drops it at the reset
    localparam BT_IDLE    = 3'd0;
    localparam BT_ENTER   = 3'd1;
    localparam BT_RUN     = 3'd2;
    localparam BT_DONE    = 3'd3;
    localparam BT_STOPPED = 3'd4;

    // clocks of quiet bank, drained write fifos and writers on hold before
    // the engine takes the bank; they cover the write pointer crossing of a
    // record started just before the writers saw the hold
    localparam QUIET_CLOCKS = 4'd8;

    wire [1:0] run_s;
    reg  [1:0] run_q;

    sync_bit #(.RESET_VALUE(1'b1)) u_run_a (.clk(clk_sram), .rst(rst_sram), .d(bt_run[0]), .q(run_s[0]));
    sync_bit #(.RESET_VALUE(1'b1)) u_run_b (.clk(clk_sram), .rst(rst_sram), .d(bt_run[1]), .q(run_s[1]));

    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram)
            run_q <= 2'b11;
        else
            run_q <= run_s;

    wire hold_seen_s;
    reg  writes_drained;

    sync_bit u_hold_seen (.clk(clk_sram), .rst(rst_sram), .d(bt_hold_seen), .q(hold_seen_s));

    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram)
            writes_drained <= 1'b0;
        else
            writes_drained <= &{cl_wf_rempty, hud_wf_rempty};

    wire       cl_latch_strobe  = cl_fetch_s && cl_fetch_s_data[11];
    wire       hud_latch_strobe = hud_fetch_s && hud_fetch_s_data[11];
    wire [1:0] bank_busy;

    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram)
            bt_hold <= 1'b0;
        else
            bt_hold <= |bank_busy;

    // bank controllers
    wire [5:0]  stage_we_v;
    wire [19:0] stage_addr_v;
    wire [31:0] stage_data_v;

    // staging writes take one more register on their way, because a bank
    // and its staging memories can be placed far apart; the fetch is
    // answered several clocks after the last write
    reg  [5:0]  stage_we_q;
    reg  [19:0] stage_addr_q;
    reg  [31:0] stage_data_q;

    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram)
            stage_we_q <= 6'd0;
        else
            stage_we_q <= stage_we_v;

    always @(posedge clk_sram) begin
        stage_addr_q <= stage_addr_v;
        stage_data_q <= stage_data_v;
    end

    wire [2:0]  a_stage_we = stage_we_q[2:0];
    wire [2:0]  b_stage_we = stage_we_q[5:3];
    wire [9:0]  a_stage_addr = stage_addr_q[9:0];
    wire [9:0]  b_stage_addr = stage_addr_q[19:10];
    wire [15:0] a_stage_data = stage_data_q[15:0];
    wire [15:0] b_stage_data = stage_data_q[31:16];
    wire [1:0]  cl_done_v, hud_done_v;
    wire [3:0]  cl_bad_v, hud_bad_v;
    wire [1:0]  cl_retry_v, cl_fail_v, hud_retry_v, hud_fail_v;
    wire [3:0]  phy_bw_n_v, phy_wparity_v;

    // bank b's parity pins and byte write enables are strapped on the board
    assign phy_wdatap_a = phy_wparity_v[1:0];
    assign phy_bw_n_a   = phy_bw_n_v[1:0];

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_bank
            wire [2:0] ren;

            // each bank takes its own copy of the reset, one clock later,
            // because rst_sram alone spans both banks and missed the sram
            // clock. the frame stores take the same delay, so a bank and
            // its store always leave reset together
            wire bank_rst, data_rst;

            reset_copy #(.STAGES(1)) u_bank_rst (.clk(clk_sram), .rst_in(rst_sram), .rst_out(bank_rst));

            // write data and drive stop three cycles into an sram reset, so
            // the writes already issued to the sram get their data
            mem_data_reset u_data_rst (.clk(clk_sram), .rst(bank_rst), .data_rst(data_rst));

            // board test entry: the start clears the frame stores through
            // bt_hold, then the next boundary of each panel passes with
            // nothing latched, then the bank, every write fifo and the
            // writers stay quiet for QUIET_CLOCKS, and only then the engine
            // owns the bank. it ends at done, at a falling run level or at
            // an sram reset
            reg  [2:0] test_state;
            reg  [79:0] status_q, status_sent;
            reg        cl_boundary_seen, hud_boundary_seen;
            reg        test_own;
            reg  [3:0] quiet_count;
            wire       test_done, bank_quiet;
            wire [15:0] test_errors;
            wire [20:0] test_fail_addr;
            wire [17:0] test_fail_expect, test_fail_read;
            wire [3:0]  test_fail_element;

            wire boundaries_seen = cl_boundary_seen && hud_boundary_seen;
            wire entry_quiet     = boundaries_seen && bank_quiet && writes_drained && hold_seen_s;

            assign bank_start[i] = test_state == BT_IDLE && run_s[i] && !run_q[i];
            assign bank_busy[i]  = test_state == BT_ENTER || test_state == BT_RUN;

            always @(posedge clk_sram or posedge bank_rst)
                if (bank_rst) begin
                    test_state        <= BT_IDLE;
                    cl_boundary_seen  <= 1'b0;
                    hud_boundary_seen <= 1'b0;
                    test_own          <= 1'b0;
                    quiet_count       <= 4'd0;
                end else begin
                    if (test_state != BT_ENTER || !entry_quiet)
                        quiet_count <= 4'd0;
                    else if (quiet_count != QUIET_CLOCKS)
                        quiet_count <= quiet_count + 1'b1;

                    case (test_state)
                    BT_IDLE:
                        if (bank_start[i]) begin
                            test_state        <= BT_ENTER;
                            cl_boundary_seen  <= 1'b0;
                            hud_boundary_seen <= 1'b0;
                        end

                    // a boundary counts once the store holds, because only
                    // then does its latch take nothing
                    BT_ENTER:
                        if (!run_s[i])
                            test_state <= BT_STOPPED;
                        else begin
                            if (cl_latch_strobe && bt_hold)
                                cl_boundary_seen <= 1'b1;
                            if (hud_latch_strobe && bt_hold)
                                hud_boundary_seen <= 1'b1;
                            if (quiet_count == QUIET_CLOCKS) begin
                                test_own   <= 1'b1;
                                test_state <= BT_RUN;
                            end
                        end

                    BT_RUN:
                        if (!run_s[i]) begin
                            test_own   <= 1'b0;
                            test_state <= BT_STOPPED;
                        end else if (test_done) begin
                            test_own   <= 1'b0;
                            test_state <= BT_DONE;
                        end

                    // done or stopped until the control side drops the run and
                    // the state has gone out, because a stop drops the run first
                    // and the stopped state would otherwise last one clock
                    default:
                        if (!run_s[i] && status_sent[2:0] == test_state)
                            test_state <= BT_IDLE;
                    endcase
                end

            // state and results to the control clock whenever they change.
            // changes in a control reset are not sent, because the control
            // side clears its copy there
            wire [17:0] status_read   = i == 0 ? test_fail_read   : {2'b00, test_fail_read[15:0]};
            wire [17:0] status_expect = i == 0 ? test_fail_expect : {2'b00, test_fail_expect[15:0]};
            wire [79:0] status = {test_fail_element, status_read, status_expect, test_fail_addr, test_errors,
                                  test_state};
            reg  [7:0]  status_parts;
            reg         status_changed;
            wire        status_ready;
            wire        status_send = status_changed && !ctrl_rst_level;
            integer     part;

            // the 80-bit compare takes two registered stages, ten bits a part
            // and then the parts, so the send decision and the hold register's
            // enable start from flip-flops. the flag lags the sent copy by two
            // clocks, well inside the handshake that follows a send, so a
            // stale flag can at most resend a word that was already sent
            always @(posedge clk_sram or posedge bank_rst)
                if (bank_rst) begin
                    status_q       <= 80'd0;
                    status_sent    <= 80'd0;
                    status_parts   <= 8'd0;
                    status_changed <= 1'b0;
                end else begin
                    status_q <= status;
                    for (part = 0; part < 8; part = part + 1)
                        status_parts[part] <= status_q[10*part +: 10] != status_sent[10*part +: 10];
                    status_changed <= |status_parts;
                    if (ctrl_rst_level || (status_send && status_ready))
                        status_sent <= status_q;
                end

            sync_word #(.WIDTH(80)) u_status (
                .src_clk(clk_sram), .src_rst(bank_rst | ctrl_rst_s),
                .src_valid(status_send), .src_data(status_q), .src_ready(status_ready),
                .dst_clk(clk_ctrl), .dst_rst(rst_ctrl),
                .dst_valid(bt_status_valid[i]), .dst_data(bt_status[80*i +: 80]));

            mem_bank #(.BANK(i), .CI_RASTER(CI_RASTER), .TEST_BITS(CI_RASTER ? 10 : 21)) u_bank (
                .clk(clk_sram), .rst(bank_rst), .data_rst(data_rst),
                .wf_rdata({hud_wf_rdata[17*i +: 17], cl_wf_rdata[34*i +: 34]}),
                .wf_rempty({hud_wf_rempty[i], cl_wf_rempty[2*i +: 2]}),
                .wf_rlevel({hud_wf_rlevel[11*i +: 11], cl_wf_rlevel[22*i +: 22]}),
                .wf_ren(ren),
                .cl_take(cl_take_v[i]), .cl_take_slice(cl_slice_v[2*i +: 2]),
                .cl_take_marker(cl_marker_v[i]), .cl_take_good(cl_good_v[i]), .cl_take_line(cl_line_v[10*i +: 10]),
                .cl_answer(cl_answer_v[i]),
                .hud_take(hud_take_v[i]), .hud_take_slice(hud_slice_v[2*i +: 2]),
                .hud_take_marker(hud_marker_v[i]), .hud_take_good(hud_good_v[i]), .hud_take_line(hud_line_v[10*i +: 10]),
                .hud_answer(hud_answer_v[i]),
                .cl_answer_write(cl_answer_write), .cl_answer_buf(cl_answer_buf), .cl_answer_seq(cl_answer_seq),
                .hud_answer_write(hud_answer_write), .hud_answer_buf(hud_answer_buf), .hud_answer_seq(hud_answer_seq),
                .cl_retire(cl_retire_v[i]), .cl_retire_slice(cl_retire_slice_v[2*i +: 2]),
                .hud_retire(hud_retire_v[i]), .hud_retire_slice(hud_retire_slice_v[2*i +: 2]),
                .retire_seq(retire_seq_v[4*i +: 4]),
                .cl_latch_valid(cl_latch_valid), .cl_latch_code(cl_latch_code), .cl_latch_seq(cl_latch_seq),
                .hud_latch_valid(hud_latch_valid), .hud_latch_code(hud_latch_code), .hud_latch_seq(hud_latch_seq),
                .load_empty(lh_rempty[i]), .load_data(lh_rdata[19*i +: 19]), .load_ren(lh_ren[i]),
                .cl_fetch(cl_fetch_s), .cl_fetch_line(cl_fetch_s_data[9:0]), .cl_fetch_slot(cl_fetch_s_data[10]),
                .cl_fetch_done(cl_done_v[i]), .cl_fetch_bad(cl_bad_v[2*i +: 2]),
                .hud_fetch(hud_fetch_s), .hud_fetch_line(hud_fetch_s_data[9:0]), .hud_fetch_slot(hud_fetch_s_data[10]),
                .hud_fetch_done(hud_done_v[i]), .hud_fetch_bad(hud_bad_v[2*i +: 2]),
                .stage_we(stage_we_v[3*i +: 3]), .stage_addr(stage_addr_v[10*i +: 10]),
                .stage_data(stage_data_v[16*i +: 16]),
                .cl_crc_retry(cl_retry_v[i]), .cl_crc_fail(cl_fail_v[i]),
                .hud_crc_retry(hud_retry_v[i]), .hud_crc_fail(hud_fail_v[i]),
                .test_own(test_own), .test_done(test_done), .test_errors(test_errors),
                .test_fail_addr(test_fail_addr), .test_fail_expect(test_fail_expect),
                .test_fail_read(test_fail_read), .test_fail_element(test_fail_element), .bank_quiet(bank_quiet),
                .phy_addr(phy_addr_v[21*i +: 21]), .phy_select(phy_select_v[i]), .phy_write(phy_write_v[i]),
                .phy_bw_n(phy_bw_n_v[2*i +: 2]), .phy_wdata(phy_wdata_v[16*i +: 16]),
                .phy_wparity(phy_wparity_v[2*i +: 2]), .phy_drive(phy_drive_v[i]),
                .phy_rdata(phy_rdata_v[16*i +: 16]), .phy_rparity(i == 0 ? phy_rdatap_a : 2'b00));

            if (i == 0) begin : g_ren_a
                assign cl_wf_ren[1:0] = ren[1:0];
                assign hud_wf_ren[0]  = ren[2];
            end else begin : g_ren_b
                assign cl_wf_ren[3:2] = ren[1:0];
                assign hud_wf_ren[1]  = ren[2];
            end
        end
    endgenerate

    // fetch answers of both banks, registered where they meet
    reg       a_cl_done, b_cl_done, a_hud_done, b_hud_done;
    reg [1:0] a_cl_bad, b_cl_bad, a_hud_bad, b_hud_bad;

    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            a_cl_done  <= 1'b0; b_cl_done  <= 1'b0;
            a_hud_done <= 1'b0; b_hud_done <= 1'b0;
        end else begin
            {b_cl_done, a_cl_done}   <= cl_done_v;
            {b_hud_done, a_hud_done} <= hud_done_v;
        end

    always @(posedge clk_sram) begin
        {b_cl_bad, a_cl_bad}   <= cl_bad_v;
        {b_hud_bad, a_hud_bad} <= hud_bad_v;
    end

    wire a_cl_retry = cl_retry_v[0], b_cl_retry = cl_retry_v[1];
    wire a_cl_fail = cl_fail_v[0], b_cl_fail = cl_fail_v[1];
    wire a_hud_retry = hud_retry_v[0], b_hud_retry = hud_retry_v[1];
    wire a_hud_fail = hud_fail_v[0], b_hud_fail = hud_fail_v[1];
    // both banks answer a fetch before the codec hears of it
    reg       cl_a_seen, cl_b_seen, hud_a_seen, hud_b_seen;
    reg [3:0] cl_bad_q;
    reg [1:0] hud_bad_q;
    reg [9:0] cl_line_q, hud_line_q;

    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            cl_a_seen <= 1'b0; cl_b_seen <= 1'b0; hud_a_seen <= 1'b0; hud_b_seen <= 1'b0;
            cl_bad_q  <= 4'd0; hud_bad_q <= 2'd0;
            cl_line_q <= 10'd0; hud_line_q <= 10'd0;
            cl_done_s <= 1'b0; hud_done_s <= 1'b0;
            cl_done_s_data <= 14'd0; hud_done_s_data <= 14'd0;
        end else begin
            cl_done_s  <= 1'b0;
            hud_done_s <= 1'b0;
            if (cl_fetch_s) begin
                cl_line_q <= cl_fetch_s_data[9:0];
                cl_a_seen <= 1'b0;
                cl_b_seen <= 1'b0;
            end else begin
                if (a_cl_done) begin cl_a_seen <= 1'b1; cl_bad_q[1:0] <= a_cl_bad; end
                if (b_cl_done) begin cl_b_seen <= 1'b1; cl_bad_q[3:2] <= b_cl_bad; end
                if (cl_a_seen && cl_b_seen) begin
                    cl_a_seen      <= 1'b0;
                    cl_b_seen      <= 1'b0;
                    cl_done_s      <= 1'b1;
                    cl_done_s_data <= {cl_line_q, cl_bad_q};
                end
            end
            if (hud_fetch_s) begin
                hud_line_q <= hud_fetch_s_data[9:0];
                hud_a_seen <= 1'b0;
                hud_b_seen <= 1'b0;
            end else begin
                if (a_hud_done) begin hud_a_seen <= 1'b1; hud_bad_q[0] <= a_hud_bad[0]; end
                if (b_hud_done) begin hud_b_seen <= 1'b1; hud_bad_q[1] <= b_hud_bad[0]; end
                if (hud_a_seen && hud_b_seen) begin
                    hud_a_seen      <= 1'b0;
                    hud_b_seen      <= 1'b0;
                    hud_done_s      <= 1'b1;
                    hud_done_s_data <= {hud_line_q, 2'b00, hud_bad_q};
                end
            end
        end

    // crc status, the pulses of both banks merged
    mem_pulse_merge u_cl_retry  (.clk(clk_sram), .rst(rst_sram), .a(a_cl_retry),  .b(b_cl_retry),  .pulse(cl_st_crc_retry));
    mem_pulse_merge u_cl_fail   (.clk(clk_sram), .rst(rst_sram), .a(a_cl_fail),   .b(b_cl_fail),   .pulse(cl_st_crc_fail));
    mem_pulse_merge u_hud_retry (.clk(clk_sram), .rst(rst_sram), .a(a_hud_retry), .b(b_hud_retry), .pulse(hud_st_crc_retry));
    mem_pulse_merge u_hud_fail  (.clk(clk_sram), .rst(rst_sram), .a(a_hud_fail),  .b(b_hud_fail),  .pulse(hud_st_crc_fail));

    // staging memories, written in the sram clock, read in the codec clock
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_cl_stage
            mem_dpram #(.WIDTH(16), .DEPTH_LOG2(10)) u_ram (
                .wclk(clk_sram), .we(i < 2 ? a_stage_we[i % 2] : b_stage_we[i % 2]),
                .waddr(i < 2 ? a_stage_addr : b_stage_addr), .wdata(i < 2 ? a_stage_data : b_stage_data),
                .rclk(clk_codec), .raddr(cl_stage_raddr[10*i +: 10]), .rdata(cl_stage_rdata[16*i +: 16]));
        end
        for (i = 0; i < 2; i = i + 1) begin : g_hud_stage
            mem_dpram #(.WIDTH(16), .DEPTH_LOG2(10)) u_ram (
                .wclk(clk_sram), .we(i == 0 ? a_stage_we[2] : b_stage_we[2]),
                .waddr(i == 0 ? a_stage_addr : b_stage_addr), .wdata(i == 0 ? a_stage_data : b_stage_data),
                .rclk(clk_codec), .raddr(hud_stage_raddr[10*i +: 10]), .rdata(hud_stage_rdata[16*i +: 16]));
        end
    endgenerate

    // decoded lines are valid while a frame is latched and the codec runs
    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            cl_dl_ok_s    <= 1'b0;
            hud_dl_ok_s   <= 1'b0;
            cl_dl_limp_s  <= 1'b0;
            hud_dl_limp_s <= 1'b0;
        end else begin
            cl_dl_ok_s    <= cl_latch_valid && !codec_rst_s;
            hud_dl_ok_s   <= hud_latch_valid && !codec_rst_s;
            cl_dl_limp_s  <= cl_latch_valid && cl_latch_code[1] && !codec_rst_s;
            hud_dl_limp_s <= hud_latch_valid && hud_latch_code[1] && !codec_rst_s;
        end


endmodule
