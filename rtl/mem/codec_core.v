module codec_core #(
    parameter CI_RASTER = 0
) (
    input  wire        clk_codec,
    input  wire        rst_codec,
    input  wire        clk_sram,
    input  wire        rst_sram,
    input  wire        rst_sram_a,
    input  wire        rst_sram_a_upper,
    input  wire        rst_sram_b,
    input  wire        rst_sram_b_upper,
    input  wire        clk_ctrl,
    input  wire        rst_ctrl,

    input  wire [1:0]  lh_fifo_wen,
    input  wire [18:0] lh_fifo_wdata,
    output wire [1:0]  lh_fifo_full,
    output wire [1:0]  lh_fifo_idle,
    input  wire        cl_limp_show,
    input  wire        cl_limp_show_index,
    input  wire        hud_limp_show,
    input  wire        hud_limp_show_index,
    output wire        cl_limp_latched,
    output wire        cl_limp_latched_index,
    output wire        hud_limp_latched,
    output wire        hud_limp_latched_index,
    output wire        cl_limp_committed,
    output wire        hud_limp_committed,

    input  wire [1:0]   bt_run,
    output wire [1:0]   bt_status_valid,
    output wire [159:0] bt_status,

    input  wire        cl_cs_line_ready,
    input  wire [9:0]  cl_cs_line,
    input  wire        cl_cs_frame_tag,
    output wire [1:0]  cl_cs_rd_slot,
    output wire [10:0] cl_cs_rd_x,
    input  wire [47:0] cl_cs_rd_data,
    input  wire        hud_cs_line_ready,
    input  wire [9:0]  hud_cs_line,
    input  wire        hud_cs_frame_tag,
    output wire [1:0]  hud_cs_rd_slot,
    output wire [10:0] hud_cs_rd_x,
    input  wire [23:0] hud_cs_rd_data,

    input  wire        clk_rx_cl,
    input  wire        rst_rx_cl,
    input  wire        cl_verdict_valid,
    input  wire        cl_verdict_good,
    input  wire        clk_rx_hud,
    input  wire        rst_rx_hud,
    input  wire        hud_verdict_valid,
    input  wire        hud_verdict_good,

    input  wire        clk_out_cl,
    input  wire        rst_out_cl,
    input  wire        cl_ot_line_start,
    input  wire [9:0]  cl_ot_line,
    input  wire        cl_ot_boundary,
    input  wire        clk_out_hud,
    input  wire        rst_out_hud,
    input  wire        hud_ot_line_start,
    input  wire [9:0]  hud_ot_line,
    input  wire        hud_ot_boundary,

    input  wire        cl_dl_rd_slot,
    input  wire [10:0] cl_dl_rd_x,
    output wire [47:0] cl_dl_rd_data,
    output wire        cl_dl_valid,
    output wire        cl_dl_limp,
    input  wire        hud_dl_rd_slot,
    input  wire [10:0] hud_dl_rd_x,
    output wire [23:0] hud_dl_rd_data,
    output wire        hud_dl_valid,
    output wire        hud_dl_limp,

    output wire        cl_st_commit,
    output wire        cl_st_lgf_valid,
    output wire        cl_st_crc_retry,
    output wire        cl_st_crc_fail,
    output wire        hud_st_commit,
    output wire        hud_st_lgf_valid,
    output wire        hud_st_crc_retry,
    output wire        hud_st_crc_fail,

    output wire [20:0] sra_addr,
    inout  wire [15:0] sra_dq,
    inout  wire [1:0]  sra_dqp,
    output wire        sra_clk,
    output wire        sra_ce_n,
    output wire        sra_we_n,
    output wire        sra_cen_n,
    output wire        sra_oe_n,
    output wire        sra_adv_ld_n,
    output wire [1:0]  sra_bw_n,
    output wire        sra_zz,
    output wire        sra_mode,
    output wire        sra_ce2,
    output wire        sra_ce3_n,
    output wire [20:0] srb_addr,
    inout  wire [15:0] srb_dq,
    output wire        srb_clk,
    output wire        srb_ce_n,
    output wire        srb_we_n,
    output wire        srb_cen_n
);

    localparam CL_WIDTH  = CI_RASTER == 1 ? 32 : 480;
    localparam HUD_WIDTH = CI_RASTER == 1 ? 32 : 640;
    localparam CL_LINES  = CI_RASTER ? 32 : 720;
    localparam HUD_LINES = CI_RASTER ? 32 : 480;
    localparam CL_BEATS  = CL_WIDTH / 2;
    localparam HUD_BEATS = HUD_WIDTH;

    // resets seen in the other domains
    wire codec_rst_s, fifo_rst_c, fifo_rst_s, sram_rst_c;
    wire cl_codec_rst_rx, hud_codec_rst_rx, cl_codec_rst_out, hud_codec_rst_out;

    // the synchronizers between the codec and sram clocks take copies of
    // both resets of their own, so that each crossing starts at a register
    // placed next to them and not at a domain reset with a large fan-out.
    // the copies assert with their resets and add one clock to the release
    wire codec_rst_copy, sram_rst_copy;

    reset_copy #(.STAGES(1)) u_codec_rst_copy (.clk(clk_codec), .rst_in(rst_codec), .rst_out(codec_rst_copy));
    reset_copy #(.STAGES(1)) u_sram_rst_copy (.clk(clk_sram), .rst_in(rst_sram), .rst_out(sram_rst_copy));

    wire both_rst = codec_rst_copy | sram_rst_copy;

    reset_sync u_codec_in_sram (.clk(clk_sram),  .rst_in(codec_rst_copy), .rst_out(codec_rst_s));
    reset_sync u_sram_in_codec (.clk(clk_codec), .rst_in(sram_rst_copy),  .rst_out(sram_rst_c));
    reset_sync u_fifo_codec    (.clk(clk_codec), .rst_in(both_rst),  .rst_out(fifo_rst_c));
    reset_sync u_fifo_sram     (.clk(clk_sram),  .rst_in(both_rst),  .rst_out(fifo_rst_s));
    reset_sync u_codec_rx_cl   (.clk(clk_rx_cl),   .rst_in(rst_codec | rst_rx_cl),    .rst_out(cl_codec_rst_rx));
    reset_sync u_codec_rx_hud  (.clk(clk_rx_hud),  .rst_in(rst_codec | rst_rx_hud),   .rst_out(hud_codec_rst_rx));
    reset_sync u_codec_out_cl  (.clk(clk_out_cl),  .rst_in(rst_codec | rst_out_cl),   .rst_out(cl_codec_rst_out));
    reset_sync u_codec_out_hud (.clk(clk_out_hud), .rst_in(rst_codec | rst_out_hud),  .rst_out(hud_codec_rst_out));

    // verdicts into the codec clock, none taken while the codec is in reset
    wire cl_verdict_ready, hud_verdict_ready;
    wire cl_verdict_c, hud_verdict_c;
    wire cl_verdict_good_c, hud_verdict_good_c;

    sync_word #(.WIDTH(1)) u_cl_verdict (
        .src_clk(clk_rx_cl), .src_rst(cl_codec_rst_rx),
        .src_valid(cl_verdict_valid), .src_data(cl_verdict_good), .src_ready(cl_verdict_ready),
        .dst_clk(clk_codec), .dst_rst(rst_codec),
        .dst_valid(cl_verdict_c), .dst_data(cl_verdict_good_c));

    sync_word #(.WIDTH(1)) u_hud_verdict (
        .src_clk(clk_rx_hud), .src_rst(hud_codec_rst_rx),
        .src_valid(hud_verdict_valid), .src_data(hud_verdict_good), .src_ready(hud_verdict_ready),
        .dst_clk(clk_codec), .dst_rst(rst_codec),
        .dst_valid(hud_verdict_c), .dst_data(hud_verdict_good_c));

    // output timing into the codec clock
    wire cl_line_c, hud_line_c, cl_boundary_c, hud_boundary_c;
    wire [9:0] cl_line_num_c, hud_line_num_c;
    wire cl_line_ready_unused, hud_line_ready_unused;

    sync_word #(.WIDTH(10)) u_cl_line (
        .src_clk(clk_out_cl), .src_rst(cl_codec_rst_out),
        .src_valid(cl_ot_line_start), .src_data(cl_ot_line), .src_ready(cl_line_ready_unused),
        .dst_clk(clk_codec), .dst_rst(rst_codec),
        .dst_valid(cl_line_c), .dst_data(cl_line_num_c));

    sync_word #(.WIDTH(10)) u_hud_line (
        .src_clk(clk_out_hud), .src_rst(hud_codec_rst_out),
        .src_valid(hud_ot_line_start), .src_data(hud_ot_line), .src_ready(hud_line_ready_unused),
        .dst_clk(clk_codec), .dst_rst(rst_codec),
        .dst_valid(hud_line_c), .dst_data(hud_line_num_c));

    // the codec side of a boundary crossing is reset with its output domain
    // too. an output reset alone clears the source toggle, and a codec side
    // left running would take that as a boundary
    wire cl_boundary_rst_c, hud_boundary_rst_c;

    reset_sync u_cl_boundary_rst  (.clk(clk_codec), .rst_in(rst_codec | rst_out_cl),  .rst_out(cl_boundary_rst_c));
    reset_sync u_hud_boundary_rst (.clk(clk_codec), .rst_in(rst_codec | rst_out_hud), .rst_out(hud_boundary_rst_c));

    sync_pulse u_cl_boundary (
        .src_clk(clk_out_cl), .src_rst(cl_codec_rst_out), .src_pulse(cl_ot_boundary),
        .dst_clk(clk_codec), .dst_rst(cl_boundary_rst_c), .dst_pulse(cl_boundary_c));

    sync_pulse u_hud_boundary (
        .src_clk(clk_out_hud), .src_rst(hud_codec_rst_out), .src_pulse(hud_ot_boundary),
        .dst_clk(clk_codec), .dst_rst(hud_boundary_rst_c), .dst_pulse(hud_boundary_c));

    // board test hold into the codec clock and back. the synchronizer and
    // the copy going back leave a codec reset high, so a line 0 in the first
    // clocks after the reset is never written during a test, and the copy
    // follows the writers' flags by two clocks
    wire       bt_hold, bt_hold_c;
    reg  [1:0] bt_hold_seen;

    sync_bit #(.RESET_VALUE(1'b1)) u_bt_hold (.clk(clk_codec), .rst(rst_codec), .d(bt_hold), .q(bt_hold_c));

    always @(posedge clk_codec or posedge rst_codec)
        if (rst_codec)
            bt_hold_seen <= 2'b11;
        else
            bt_hold_seen <= {bt_hold_seen[0], bt_hold_c};

    // codec side of both panels
    wire [3:0]  cl_fifo_wen;
    wire [67:0] cl_fifo_wdata;
    wire [43:0] cl_fifo_wlevel;
    wire [1:0]  hud_fifo_wen;
    wire [33:0] hud_fifo_wdata;
    wire [21:0] hud_fifo_wlevel;

    wire        cl_fetch_valid, hud_fetch_valid, cl_fetch_ready, hud_fetch_ready;
    wire [11:0] cl_fetch_data, hud_fetch_data;
    wire        cl_done_valid, hud_done_valid;
    wire [13:0] cl_done_data, hud_done_data;

    wire [39:0]  cl_stage_raddr;
    wire [63:0]  cl_stage_rdata;
    wire [19:0]  hud_stage_raddr;
    wire [31:0]  hud_stage_rdata;

    wire [3:0]   cl_dl_we;
    wire [43:0]  cl_dl_waddr;
    wire [191:0] cl_dl_wdata;
    wire [1:0]   hud_dl_we;
    wire [21:0]  hud_dl_waddr;
    wire [47:0]  hud_dl_wdata;

    mem_panel_codec #(.SLICES(4), .PPC(2), .WIDTH(CL_WIDTH), .LINES(CL_LINES)) u_cl_codec (
        .clk(clk_codec), .rst(rst_codec), .fifo_rst(fifo_rst_c),
        .cs_line_ready(cl_cs_line_ready), .cs_line(cl_cs_line),
        .cs_rd_slot(cl_cs_rd_slot), .cs_rd_x(cl_cs_rd_x), .cs_rd_data(cl_cs_rd_data),
        .verdict(cl_verdict_c), .verdict_good(cl_verdict_good_c),
        .line_start(cl_line_c), .line(cl_line_num_c), .boundary(cl_boundary_c), .test_hold(bt_hold_c),
        .fifo_wen(cl_fifo_wen), .fifo_wdata(cl_fifo_wdata), .fifo_wlevel(cl_fifo_wlevel),
        .fetch_valid(cl_fetch_valid), .fetch_data(cl_fetch_data), .fetch_ready(cl_fetch_ready),
        .done_valid(cl_done_valid), .done_data(cl_done_data),
        .stage_raddr(cl_stage_raddr), .stage_rdata(cl_stage_rdata),
        .dl_we(cl_dl_we), .dl_waddr(cl_dl_waddr), .dl_wdata(cl_dl_wdata));

    mem_panel_codec #(.SLICES(2), .PPC(1), .WIDTH(HUD_WIDTH), .LINES(HUD_LINES)) u_hud_codec (
        .clk(clk_codec), .rst(rst_codec), .fifo_rst(fifo_rst_c),
        .cs_line_ready(hud_cs_line_ready), .cs_line(hud_cs_line),
        .cs_rd_slot(hud_cs_rd_slot), .cs_rd_x(hud_cs_rd_x), .cs_rd_data(hud_cs_rd_data),
        .verdict(hud_verdict_c), .verdict_good(hud_verdict_good_c),
        .line_start(hud_line_c), .line(hud_line_num_c), .boundary(hud_boundary_c), .test_hold(bt_hold_c),
        .fifo_wen(hud_fifo_wen), .fifo_wdata(hud_fifo_wdata), .fifo_wlevel(hud_fifo_wlevel),
        .fetch_valid(hud_fetch_valid), .fetch_data(hud_fetch_data), .fetch_ready(hud_fetch_ready),
        .done_valid(hud_done_valid), .done_data(hud_done_data),
        .stage_raddr(hud_stage_raddr), .stage_rdata(hud_stage_rdata),
        .dl_we(hud_dl_we), .dl_waddr(hud_dl_waddr), .dl_wdata(hud_dl_wdata));

    // sram side: write fifos, frame stores, bank controllers, staging memories
    wire         cl_dl_ok_s, hud_dl_ok_s, cl_dl_limp_s, hud_dl_limp_s;
    wire [1:0]   phy_wdatap_a, phy_rdatap_a, phy_bw_n_a;
    wire [41:0]  phy_addr_v;
    wire [1:0]   phy_select_v, phy_write_v, phy_drive_v;
    wire [31:0]  phy_wdata_v, phy_rdata_v;

    mem_sram #(.CI_RASTER(CI_RASTER)) u_sram (
        .clk_codec(clk_codec), .rst_codec(rst_codec), .clk_sram(clk_sram), .rst_sram(rst_sram),
        .fifo_rst_c(fifo_rst_c), .fifo_rst_s(fifo_rst_s), .codec_rst_s(codec_rst_s), .sram_rst_c(sram_rst_c),
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .lh_fifo_wen(lh_fifo_wen), .lh_fifo_wdata(lh_fifo_wdata), .lh_fifo_full(lh_fifo_full), .lh_fifo_idle(lh_fifo_idle),
        .cl_limp_show(cl_limp_show), .cl_limp_show_index(cl_limp_show_index),
        .hud_limp_show(hud_limp_show), .hud_limp_show_index(hud_limp_show_index),
        .cl_limp_latched(cl_limp_latched), .cl_limp_latched_index(cl_limp_latched_index),
        .hud_limp_latched(hud_limp_latched), .hud_limp_latched_index(hud_limp_latched_index),
        .cl_limp_committed(cl_limp_committed), .hud_limp_committed(hud_limp_committed),
        .bt_run(bt_run), .bt_status_valid(bt_status_valid), .bt_status(bt_status),
        .bt_hold(bt_hold), .bt_hold_seen(bt_hold_seen[1]),
        .cl_fifo_wen(cl_fifo_wen), .cl_fifo_wdata(cl_fifo_wdata), .cl_fifo_wlevel(cl_fifo_wlevel),
        .hud_fifo_wen(hud_fifo_wen), .hud_fifo_wdata(hud_fifo_wdata), .hud_fifo_wlevel(hud_fifo_wlevel),
        .cl_fetch_valid(cl_fetch_valid), .cl_fetch_data(cl_fetch_data), .cl_fetch_ready(cl_fetch_ready),
        .hud_fetch_valid(hud_fetch_valid), .hud_fetch_data(hud_fetch_data), .hud_fetch_ready(hud_fetch_ready),
        .cl_done_valid(cl_done_valid), .cl_done_data(cl_done_data),
        .hud_done_valid(hud_done_valid), .hud_done_data(hud_done_data),
        .cl_stage_raddr(cl_stage_raddr), .cl_stage_rdata(cl_stage_rdata),
        .hud_stage_raddr(hud_stage_raddr), .hud_stage_rdata(hud_stage_rdata),
        .cl_dl_ok_s(cl_dl_ok_s), .hud_dl_ok_s(hud_dl_ok_s), .cl_dl_limp_s(cl_dl_limp_s), .hud_dl_limp_s(hud_dl_limp_s),
        .cl_st_commit(cl_st_commit), .cl_st_lgf_valid(cl_st_lgf_valid),
        .cl_st_crc_retry(cl_st_crc_retry), .cl_st_crc_fail(cl_st_crc_fail),
        .hud_st_commit(hud_st_commit), .hud_st_lgf_valid(hud_st_lgf_valid),
        .hud_st_crc_retry(hud_st_crc_retry), .hud_st_crc_fail(hud_st_crc_fail),
        .phy_addr_v(phy_addr_v), .phy_select_v(phy_select_v), .phy_write_v(phy_write_v),
        .phy_wdata_v(phy_wdata_v), .phy_drive_v(phy_drive_v), .phy_rdata_v(phy_rdata_v),
        .phy_wdatap_a(phy_wdatap_a), .phy_rdatap_a(phy_rdatap_a), .phy_bw_n_a(phy_bw_n_a));

    // each bank's data pins reset three clocks after its own pin reset
    wire data_rst_a, data_rst_a_upper, data_rst_b;

    mem_data_reset u_data_rst_a (.clk(clk_sram), .rst(rst_sram_a), .data_rst(data_rst_a));
    mem_data_reset u_data_rst_a_upper (.clk(clk_sram), .rst(rst_sram_a_upper), .data_rst(data_rst_a_upper));
    mem_data_reset u_data_rst_b (.clk(clk_sram), .rst(rst_sram_b), .data_rst(data_rst_b));

    mem_phy #(.UPPER_ADDR(13)) u_phy_a (
        .clk(clk_sram), .rst(rst_sram_a), .rst_upper(rst_sram_a_upper),
        .data_rst(data_rst_a), .data_rst_upper(data_rst_a_upper),
        .addr(phy_addr_v[20:0]), .select(phy_select_v[0]), .write(phy_write_v[0]),
        .wdata(phy_wdata_v[15:0]), .drive(phy_drive_v[0]), .rdata(phy_rdata_v[15:0]),
        .wparity(phy_wdatap_a), .rparity(phy_rdatap_a), .bw_n(phy_bw_n_a),
        .sr_addr(sra_addr), .sr_dq(sra_dq), .sr_dqp(sra_dqp), .sr_clk(sra_clk),
        .sr_ce_n(sra_ce_n), .sr_we_n(sra_we_n), .sr_cen_n(sra_cen_n), .sr_oe_n(sra_oe_n),
        .sr_adv_ld_n(sra_adv_ld_n), .sr_bw_n(sra_bw_n), .sr_zz(sra_zz), .sr_mode(sra_mode),
        .sr_ce2(sra_ce2), .sr_ce3_n(sra_ce3_n));

    // bank b wires only cen# of the static controls, the board straps the rest
    wire [1:0] b_dqp_open, b_bw_n_open, b_rparity_open;
    wire       b_oe_n_open, b_adv_ld_n_open, b_zz_open, b_mode_open, b_ce2_open, b_ce3_n_open;

    mem_phy #(.UPPER_ADDR(14), .FULL_CONTROLS(0)) u_phy_b (
        .clk(clk_sram), .rst(rst_sram_b), .rst_upper(rst_sram_b_upper),
        .data_rst(data_rst_b), .data_rst_upper(data_rst_b),
        .addr(phy_addr_v[41:21]), .select(phy_select_v[1]), .write(phy_write_v[1]),
        .wdata(phy_wdata_v[31:16]), .drive(phy_drive_v[1]), .rdata(phy_rdata_v[31:16]),
        .wparity(2'b00), .rparity(b_rparity_open), .bw_n(2'b00),
        .sr_addr(srb_addr), .sr_dq(srb_dq), .sr_dqp(b_dqp_open), .sr_clk(srb_clk),
        .sr_ce_n(srb_ce_n), .sr_we_n(srb_we_n), .sr_cen_n(srb_cen_n), .sr_oe_n(b_oe_n_open),
        .sr_adv_ld_n(b_adv_ld_n_open), .sr_bw_n(b_bw_n_open), .sr_zz(b_zz_open), .sr_mode(b_mode_open),
        .sr_ce2(b_ce2_open), .sr_ce3_n(b_ce3_n_open));


    // decoded lines, written in the codec clock, read in the output clock
    wire [191:0] cl_dl_out;
    wire [47:0]  hud_dl_out;
    reg  [1:0]   cl_dl_pick;
    reg          hud_dl_pick;
    wire [10:0]  cl_dl_local  = cl_dl_rd_x % CL_BEATS;
    wire [10:0]  cl_dl_slice  = cl_dl_rd_x / CL_BEATS;
    wire [10:0]  hud_dl_local = hud_dl_rd_x % HUD_BEATS;
    wire [10:0]  hud_dl_slice = hud_dl_rd_x / HUD_BEATS;
    wire [8:0]   cl_dl_raddr  = cl_dl_rd_slot * CL_BEATS + cl_dl_local;
    wire [10:0]  hud_dl_raddr = hud_dl_rd_slot * HUD_BEATS + hud_dl_local;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_cl_dl
            mem_dpram #(.WIDTH(48), .DEPTH_LOG2(9)) u_ram (
                .wclk(clk_codec), .we(cl_dl_we[i]), .waddr(cl_dl_waddr[11*i +: 9]), .wdata(cl_dl_wdata[48*i +: 48]),
                .rclk(clk_out_cl), .raddr(cl_dl_raddr), .rdata(cl_dl_out[48*i +: 48]));
        end
        for (i = 0; i < 2; i = i + 1) begin : g_hud_dl
            mem_dpram #(.WIDTH(24), .DEPTH_LOG2(11)) u_ram (
                .wclk(clk_codec), .we(hud_dl_we[i]), .waddr(hud_dl_waddr[11*i +: 11]), .wdata(hud_dl_wdata[24*i +: 24]),
                .rclk(clk_out_hud), .raddr(hud_dl_raddr), .rdata(hud_dl_out[24*i +: 24]));
        end
    endgenerate

    always @(posedge clk_out_cl)
        cl_dl_pick <= cl_dl_slice[1:0];
    always @(posedge clk_out_hud)
        hud_dl_pick <= hud_dl_slice[0];

    assign cl_dl_rd_data  = cl_dl_out[48*cl_dl_pick +: 48];
    assign hud_dl_rd_data = hud_dl_out[24*hud_dl_pick +: 24];

    wire cl_dl_ok_o, hud_dl_ok_o;
    sync_bit u_cl_dl_valid  (.clk(clk_out_cl),  .rst(rst_out_cl),  .d(cl_dl_ok_s),  .q(cl_dl_ok_o));
    sync_bit u_hud_dl_valid (.clk(clk_out_hud), .rst(rst_out_hud), .d(hud_dl_ok_s), .q(hud_dl_ok_o));

    // after an output reset the decoded lines are stale until a boundary
    reg cl_dl_armed, hud_dl_armed;
    always @(posedge clk_out_cl or posedge rst_out_cl)
        if (rst_out_cl)
            cl_dl_armed <= 1'b0;
        else if (cl_ot_boundary)
            cl_dl_armed <= 1'b1;
    always @(posedge clk_out_hud or posedge rst_out_hud)
        if (rst_out_hud)
            hud_dl_armed <= 1'b0;
        else if (hud_ot_boundary)
            hud_dl_armed <= 1'b1;

    assign cl_dl_valid  = cl_dl_ok_o && cl_dl_armed;
    assign hud_dl_valid = hud_dl_ok_o && hud_dl_armed;

    // latched limp-home buffer, crossed beside dl_valid
    wire cl_dl_limp_o, hud_dl_limp_o;
    sync_bit u_cl_dl_limp  (.clk(clk_out_cl),  .rst(rst_out_cl),  .d(cl_dl_limp_s),  .q(cl_dl_limp_o));
    sync_bit u_hud_dl_limp (.clk(clk_out_hud), .rst(rst_out_hud), .d(hud_dl_limp_s), .q(hud_dl_limp_o));

    assign cl_dl_limp  = cl_dl_limp_o && cl_dl_armed;
    assign hud_dl_limp = hud_dl_limp_o && hud_dl_armed;

endmodule
