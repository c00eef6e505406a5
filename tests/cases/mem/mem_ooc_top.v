// every port passes through a register of its own clock, so only the paths
// inside mem_sram and across its boundary registers are timed

module mem_ooc_top (
    input  wire         clk_codec,
    input  wire         rst_codec,
    input  wire         clk_sram,
    input  wire         rst_sram,
    input  wire         clk_ctrl,
    input  wire         rst_ctrl,

    input  wire [1:0]   lh_fifo_wen,
    input  wire [18:0]  lh_fifo_wdata,
    output reg  [1:0]   lh_fifo_full,
    output reg  [1:0]   lh_fifo_idle,
    input  wire [3:0]   limp_show,
    output reg  [5:0]   limp_latched,

    input  wire [3:0]   cl_fifo_wen,
    input  wire [67:0]  cl_fifo_wdata,
    output reg  [43:0]  cl_fifo_wlevel,
    input  wire [1:0]   hud_fifo_wen,
    input  wire [33:0]  hud_fifo_wdata,
    output reg  [21:0]  hud_fifo_wlevel,

    input  wire         cl_fetch_valid,
    input  wire [11:0]  cl_fetch_data,
    output reg          cl_fetch_ready,
    input  wire         hud_fetch_valid,
    input  wire [11:0]  hud_fetch_data,
    output reg          hud_fetch_ready,
    output reg          cl_done_valid,
    output reg  [13:0]  cl_done_data,
    output reg          hud_done_valid,
    output reg  [13:0]  hud_done_data,

    input  wire [39:0]  cl_stage_raddr,
    output reg  [63:0]  cl_stage_rdata,
    input  wire [19:0]  hud_stage_raddr,
    output reg  [31:0]  hud_stage_rdata,

    output reg  [9:0]   status,

    input  wire [1:0]   bt_run,
    output reg  [1:0]   bt_status_valid,
    output reg  [159:0] bt_status,
    output reg          bt_hold,
    input  wire         bt_hold_seen,
    output reg  [1:0]   dl_limp,
    output reg  [1:0]   phy_wdatap_a,
    input  wire [1:0]   phy_rdatap_a,
    output reg  [1:0]   phy_bw_n_a,

    output reg  [41:0]  phy_addr,
    output reg  [1:0]   phy_select,
    output reg  [1:0]   phy_write,
    output reg  [31:0]  phy_wdata,
    output reg  [1:0]   phy_drive,
    input  wire [31:0]  phy_rdata
);

    // resets as codec_core makes them
    wire codec_rst_s, fifo_rst_c, fifo_rst_s, sram_rst_c;
    wire both_rst = rst_codec | rst_sram;

    reset_sync u_codec_in_sram (.clk(clk_sram),  .rst_in(rst_codec), .rst_out(codec_rst_s));
    reset_sync u_sram_in_codec (.clk(clk_codec), .rst_in(rst_sram),  .rst_out(sram_rst_c));
    reset_sync u_fifo_codec    (.clk(clk_codec), .rst_in(both_rst),  .rst_out(fifo_rst_c));
    reset_sync u_fifo_sram     (.clk(clk_sram),  .rst_in(both_rst),  .rst_out(fifo_rst_s));

    // codec side
    reg  [3:0]  cl_fifo_wen_q;
    reg  [67:0] cl_fifo_wdata_q;
    reg  [1:0]  hud_fifo_wen_q;
    reg  [33:0] hud_fifo_wdata_q;
    reg         cl_fetch_valid_q, hud_fetch_valid_q;
    reg  [11:0] cl_fetch_data_q, hud_fetch_data_q;
    reg  [39:0] cl_stage_raddr_q;
    reg  [19:0] hud_stage_raddr_q;

    wire [43:0] cl_fifo_wlevel_w;
    wire [21:0] hud_fifo_wlevel_w;
    wire        cl_fetch_ready_w, hud_fetch_ready_w, cl_done_valid_w, hud_done_valid_w;
    wire [13:0] cl_done_data_w, hud_done_data_w;
    wire [63:0] cl_stage_rdata_w;
    wire [31:0] hud_stage_rdata_w;

    always @(posedge clk_codec) begin
        cl_fifo_wen_q     <= cl_fifo_wen;
        cl_fifo_wdata_q   <= cl_fifo_wdata;
        hud_fifo_wen_q    <= hud_fifo_wen;
        hud_fifo_wdata_q  <= hud_fifo_wdata;
        cl_fetch_valid_q  <= cl_fetch_valid;
        cl_fetch_data_q   <= cl_fetch_data;
        hud_fetch_valid_q <= hud_fetch_valid;
        hud_fetch_data_q  <= hud_fetch_data;
        cl_stage_raddr_q  <= cl_stage_raddr;
        hud_stage_raddr_q <= hud_stage_raddr;
        cl_fifo_wlevel    <= cl_fifo_wlevel_w;
        hud_fifo_wlevel   <= hud_fifo_wlevel_w;
        cl_fetch_ready    <= cl_fetch_ready_w;
        hud_fetch_ready   <= hud_fetch_ready_w;
        cl_done_valid     <= cl_done_valid_w;
        cl_done_data      <= cl_done_data_w;
        hud_done_valid    <= hud_done_valid_w;
        hud_done_data     <= hud_done_data_w;
        cl_stage_rdata    <= cl_stage_rdata_w;
        hud_stage_rdata   <= hud_stage_rdata_w;
    end

    // control side
    reg  [1:0]  lh_fifo_wen_q;
    reg  [18:0] lh_fifo_wdata_q;
    reg  [3:0]  limp_show_q;
    wire [1:0]  lh_fifo_full_w, lh_fifo_idle_w;

    reg  [1:0]   bt_run_q;
    wire [1:0]   bt_status_valid_w;
    wire [159:0] bt_status_w;
    reg          bt_hold_seen_q;
    wire         bt_hold_w;
    wire [1:0]   dl_limp_w, phy_wdatap_a_w, phy_bw_n_a_w;
    reg  [1:0]   phy_rdatap_a_q;

    always @(posedge clk_codec)
        bt_hold_seen_q <= bt_hold_seen;

    always @(posedge clk_sram) begin
        bt_hold        <= bt_hold_w;
        dl_limp        <= dl_limp_w;
        phy_wdatap_a   <= phy_wdatap_a_w;
        phy_bw_n_a     <= phy_bw_n_a_w;
        phy_rdatap_a_q <= phy_rdatap_a;
    end

    always @(posedge clk_ctrl) begin
        bt_run_q        <= bt_run;
        bt_status_valid <= bt_status_valid_w;
        bt_status       <= bt_status_w;
        lh_fifo_wen_q   <= lh_fifo_wen;
        lh_fifo_wdata_q <= lh_fifo_wdata;
        limp_show_q     <= limp_show;
        lh_fifo_full    <= lh_fifo_full_w;
        lh_fifo_idle    <= lh_fifo_idle_w;
    end

    // sram side
    reg  [31:0] phy_rdata_q;
    wire [5:0]  limp_latched_w;
    wire [41:0] phy_addr_w;
    wire [1:0]  phy_select_w, phy_write_w, phy_drive_w;
    wire [31:0] phy_wdata_w;
    wire [9:0]  status_w;

    always @(posedge clk_sram) begin
        phy_rdata_q <= phy_rdata;
        phy_addr    <= phy_addr_w;
        phy_select  <= phy_select_w;
        phy_write   <= phy_write_w;
        phy_wdata   <= phy_wdata_w;
        phy_drive   <= phy_drive_w;
        status      <= status_w;
        limp_latched <= limp_latched_w;
    end

    mem_sram #(.CI_RASTER(0)) u_sram (
        .clk_codec(clk_codec), .rst_codec(rst_codec), .clk_sram(clk_sram), .rst_sram(rst_sram),
        .fifo_rst_c(fifo_rst_c), .fifo_rst_s(fifo_rst_s), .codec_rst_s(codec_rst_s), .sram_rst_c(sram_rst_c),
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .lh_fifo_wen(lh_fifo_wen_q), .lh_fifo_wdata(lh_fifo_wdata_q),
        .lh_fifo_full(lh_fifo_full_w), .lh_fifo_idle(lh_fifo_idle_w),
        .cl_limp_show(limp_show_q[0]), .cl_limp_show_index(limp_show_q[1]),
        .hud_limp_show(limp_show_q[2]), .hud_limp_show_index(limp_show_q[3]),
        .cl_limp_latched(limp_latched_w[0]), .cl_limp_latched_index(limp_latched_w[1]),
        .hud_limp_latched(limp_latched_w[2]), .hud_limp_latched_index(limp_latched_w[3]),
        .cl_limp_committed(limp_latched_w[4]), .hud_limp_committed(limp_latched_w[5]),
        .cl_fifo_wen(cl_fifo_wen_q), .cl_fifo_wdata(cl_fifo_wdata_q), .cl_fifo_wlevel(cl_fifo_wlevel_w),
        .hud_fifo_wen(hud_fifo_wen_q), .hud_fifo_wdata(hud_fifo_wdata_q), .hud_fifo_wlevel(hud_fifo_wlevel_w),
        .cl_fetch_valid(cl_fetch_valid_q), .cl_fetch_data(cl_fetch_data_q), .cl_fetch_ready(cl_fetch_ready_w),
        .hud_fetch_valid(hud_fetch_valid_q), .hud_fetch_data(hud_fetch_data_q), .hud_fetch_ready(hud_fetch_ready_w),
        .cl_done_valid(cl_done_valid_w), .cl_done_data(cl_done_data_w),
        .hud_done_valid(hud_done_valid_w), .hud_done_data(hud_done_data_w),
        .cl_stage_raddr(cl_stage_raddr_q), .cl_stage_rdata(cl_stage_rdata_w),
        .hud_stage_raddr(hud_stage_raddr_q), .hud_stage_rdata(hud_stage_rdata_w),
        .cl_dl_ok_s(status_w[0]), .hud_dl_ok_s(status_w[1]),
        .cl_st_commit(status_w[2]), .cl_st_lgf_valid(status_w[3]),
        .cl_st_crc_retry(status_w[4]), .cl_st_crc_fail(status_w[5]),
        .hud_st_commit(status_w[6]), .hud_st_lgf_valid(status_w[7]),
        .hud_st_crc_retry(status_w[8]), .hud_st_crc_fail(status_w[9]),
        .phy_addr_v(phy_addr_w), .phy_select_v(phy_select_w), .phy_write_v(phy_write_w),
        .phy_wdata_v(phy_wdata_w), .phy_drive_v(phy_drive_w), .phy_rdata_v(phy_rdata_q),
        .bt_run(bt_run_q), .bt_status_valid(bt_status_valid_w), .bt_status(bt_status_w),
        .bt_hold(bt_hold_w), .bt_hold_seen(bt_hold_seen_q),
        .cl_dl_limp_s(dl_limp_w[0]), .hud_dl_limp_s(dl_limp_w[1]),
        .phy_wdatap_a(phy_wdatap_a_w), .phy_rdatap_a(phy_rdatap_a_q), .phy_bw_n_a(phy_bw_n_a_w));

endmodule
