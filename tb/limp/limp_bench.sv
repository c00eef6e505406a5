module limp_bench (
    input  wire        clk_ctrl,
    input  wire        rst_ctrl,
    input  wire        clk_sram,
    input  wire        rst_sram,
    input  wire        clk_codec,
    input  wire        rst_codec,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    // phy ports, bank a in the low half
    output wire [41:0] phy_addr_v,
    output wire [1:0]  phy_select_v,
    output wire [1:0]  phy_write_v,
    output wire [31:0] phy_wdata_v,
    output wire [1:0]  phy_drive_v,
    input  wire [31:0] phy_rdata_v,

    // fetch requests of the codec side
    input  wire        cl_fetch_valid,
    input  wire [11:0] cl_fetch_data,
    output wire        cl_fetch_ready,
    input  wire        hud_fetch_valid,
    input  wire [11:0] hud_fetch_data,
    output wire        hud_fetch_ready,
    output wire        cl_done_valid,
    output wire [13:0] cl_done_data,
    output wire        hud_done_valid,
    output wire [13:0] hud_done_data,

    output wire        cl_st_crc_retry,
    output wire        cl_st_crc_fail,
    output wire        hud_st_crc_retry,
    output wire        hud_st_crc_fail,
    output wire        cl_limp_latched,
    output wire        hud_limp_latched
);

    // resets seen in the other domains, as the codec core makes them
    wire both_rst = rst_codec | rst_sram;
    wire codec_rst_s, sram_rst_c, fifo_rst_c, fifo_rst_s;

    reset_sync u_codec_in_sram (.clk(clk_sram),  .rst_in(rst_codec), .rst_out(codec_rst_s));
    reset_sync u_sram_in_codec (.clk(clk_codec), .rst_in(rst_sram),  .rst_out(sram_rst_c));
    reset_sync u_fifo_codec    (.clk(clk_codec), .rst_in(both_rst),  .rst_out(fifo_rst_c));
    reset_sync u_fifo_sram     (.clk(clk_sram),  .rst_in(both_rst),  .rst_out(fifo_rst_s));

    // limp-home loader between the supervisor and the bank controllers
    wire        cl_limp_latched_index, hud_limp_latched_index;
    wire        cl_limp_show, cl_limp_show_index, hud_limp_show, hud_limp_show_index;
    wire [1:0]  lh_fifo_wen, lh_fifo_full, lh_fifo_idle;
    wire [18:0] lh_fifo_wdata;

    wire cl_st_commit, cl_st_lgf_valid, hud_st_commit, hud_st_lgf_valid;
    wire cl_dl_ok_unused, hud_dl_ok_unused;
    wire [43:0] cl_wlevel_unused;
    wire [21:0] hud_wlevel_unused;
    wire [63:0] cl_stage_unused;
    wire [31:0] hud_stage_unused;

    mem_sram #(.CI_RASTER(0)) u_sram (
        .clk_codec(clk_codec), .rst_codec(rst_codec), .clk_sram(clk_sram), .rst_sram(rst_sram),
        .fifo_rst_c(fifo_rst_c), .fifo_rst_s(fifo_rst_s), .codec_rst_s(codec_rst_s), .sram_rst_c(sram_rst_c),
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .lh_fifo_wen(lh_fifo_wen), .lh_fifo_wdata(lh_fifo_wdata), .lh_fifo_full(lh_fifo_full), .lh_fifo_idle(lh_fifo_idle),
        .cl_limp_show(cl_limp_show), .cl_limp_show_index(cl_limp_show_index),
        .hud_limp_show(hud_limp_show), .hud_limp_show_index(hud_limp_show_index),
        .cl_limp_latched(cl_limp_latched), .cl_limp_latched_index(cl_limp_latched_index),
        .hud_limp_latched(hud_limp_latched), .hud_limp_latched_index(hud_limp_latched_index),
        .cl_fifo_wen(4'd0), .cl_fifo_wdata(68'd0), .cl_fifo_wlevel(cl_wlevel_unused),
        .hud_fifo_wen(2'd0), .hud_fifo_wdata(34'd0), .hud_fifo_wlevel(hud_wlevel_unused),
        .cl_fetch_valid(cl_fetch_valid), .cl_fetch_data(cl_fetch_data), .cl_fetch_ready(cl_fetch_ready),
        .hud_fetch_valid(hud_fetch_valid), .hud_fetch_data(hud_fetch_data), .hud_fetch_ready(hud_fetch_ready),
        .cl_done_valid(cl_done_valid), .cl_done_data(cl_done_data),
        .hud_done_valid(hud_done_valid), .hud_done_data(hud_done_data),
        .cl_stage_raddr(40'd0), .cl_stage_rdata(cl_stage_unused),
        .hud_stage_raddr(20'd0), .hud_stage_rdata(hud_stage_unused),
        .cl_dl_ok_s(cl_dl_ok_unused), .hud_dl_ok_s(hud_dl_ok_unused),
        .cl_st_commit(cl_st_commit), .cl_st_lgf_valid(cl_st_lgf_valid),
        .cl_st_crc_retry(cl_st_crc_retry), .cl_st_crc_fail(cl_st_crc_fail),
        .hud_st_commit(hud_st_commit), .hud_st_lgf_valid(hud_st_lgf_valid),
        .hud_st_crc_retry(hud_st_crc_retry), .hud_st_crc_fail(hud_st_crc_fail),
        .phy_addr_v(phy_addr_v), .phy_select_v(phy_select_v), .phy_write_v(phy_write_v),
        .phy_wdata_v(phy_wdata_v), .phy_drive_v(phy_drive_v), .phy_rdata_v(phy_rdata_v));

    // supervisor with the receivers and outputs idle
    wire        fault_n_unused, irq_n_unused, reboot_unused, cl_hold_unused, hud_hold_unused;
    wire [23:0] ref_time_unused;
    wire        tt_cl_valid_unused, tt_hud_valid_unused, tt_icon_valid_unused;
    wire [4:0]  tt_index_unused;
    wire [50:0] tt_data_unused;
    wire [14:0] tt_icon_addr_unused;
    wire [15:0] tt_icon_data_unused;

    supervisor #(.CI_RASTER(0)) u_supervisor (
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .fault_n(fault_n_unused), .irq_n(irq_n_unused), .reboot_request(reboot_unused),
        .ref_time_gray(ref_time_unused),
        .pll_ur_lock(1'b1), .pll_lr_lock(1'b1),

        .clk_rx_cl(clk_ctrl), .rst_rx_cl(rst_ctrl), .cl_rx_pll_lock(1'b1),
        .cl_verdict_valid(1'b0), .cl_verdict_good(1'b0), .cl_verdict_cause(5'd0), .cl_verdict_counter(32'd0),
        .cl_frame_start(1'b0), .cl_aligned(1'b0), .cl_pattern_error(1'b0), .cl_lanes_centred(1'b0),
        .cl_pattern_fault(3'd0),
        .clk_out_cl(clk_ctrl), .rst_out_cl(rst_ctrl), .cl_ot_boundary(1'b0), .cl_ot_locked(1'b0),
        .cl_sv_hold(cl_hold_unused),

        .clk_rx_hud(clk_ctrl), .rst_rx_hud(rst_ctrl), .hud_rx_pll_lock(1'b1),
        .hud_verdict_valid(1'b0), .hud_verdict_good(1'b0), .hud_verdict_cause(5'd0), .hud_verdict_counter(32'd0),
        .hud_frame_start(1'b0), .hud_aligned(1'b0), .hud_pattern_error(1'b0), .hud_lanes_centred(1'b0),
        .hud_pattern_fault(3'd0),
        .clk_out_hud(clk_ctrl), .rst_out_hud(rst_ctrl), .hud_ot_boundary(1'b0), .hud_ot_locked(1'b0),
        .hud_sv_hold(hud_hold_unused),

        .clk_sram(clk_sram), .rst_sram(rst_sram),
        .cl_st_commit(cl_st_commit), .cl_st_lgf_valid(cl_st_lgf_valid),
        .cl_st_crc_retry(cl_st_crc_retry), .cl_st_crc_fail(cl_st_crc_fail),
        .hud_st_commit(hud_st_commit), .hud_st_lgf_valid(hud_st_lgf_valid),
        .hud_st_crc_retry(hud_st_crc_retry), .hud_st_crc_fail(hud_st_crc_fail),
        .cl_limp_latched(cl_limp_latched), .cl_limp_latched_index(cl_limp_latched_index),
        .hud_limp_latched(hud_limp_latched), .hud_limp_latched_index(hud_limp_latched_index),
        .cl_limp_show(cl_limp_show), .cl_limp_show_index(cl_limp_show_index),
        .hud_limp_show(hud_limp_show), .hud_limp_show_index(hud_limp_show_index),
        .lh_fifo_wen(lh_fifo_wen), .lh_fifo_wdata(lh_fifo_wdata),
        .lh_fifo_full(lh_fifo_full), .lh_fifo_idle(lh_fifo_idle),

        .tt_cl_slot_valid(tt_cl_valid_unused), .tt_cl_slot_ready(1'b1),
        .tt_hud_slot_valid(tt_hud_valid_unused), .tt_hud_slot_ready(1'b1),
        .tt_slot_index(tt_index_unused), .tt_slot_data(tt_data_unused),
        .tt_icon_valid(tt_icon_valid_unused), .tt_icon_ready(1'b1),
        .tt_icon_addr(tt_icon_addr_unused), .tt_icon_data(tt_icon_data_unused),
        .tt_cl_overrun(1'b0), .tt_hud_overrun(1'b0));

endmodule
