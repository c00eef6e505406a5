`include "release.vh"

module bridge_top #(
    parameter CI_RASTER = 0,
    parameter [31:0] USERCODE = `BRIDGE_USERCODE
) (
    input  wire        osc_25m,
    input  wire        reset_n,

    input  wire        cl_a_rx_clk,
    input  wire [3:0]  cl_a_rx_data,
    input  wire        cl_b_rx_clk,
    input  wire [3:0]  cl_b_rx_data,
    input  wire        hud_rx_clk,
    input  wire [3:0]  hud_rx_data,

    output wire        cl_a_tx_clk,
    output wire [3:0]  cl_a_tx_data,
    output wire        cl_b_tx_clk,
    output wire [3:0]  cl_b_tx_data,
    output wire        hud_tx_clk,
    output wire [3:0]  hud_tx_data,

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
    output wire        srb_cen_n,
    output wire        srb_oe_n,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        fault_n,
    output wire        irq_n,
    output wire        cfg_program_n
);

    // raster sizes: full (0), ci (1), full-width lines on 43-line frames (2)
    localparam CL_HA  = CI_RASTER == 1 ? 128 : 1920;
    localparam CL_HT  = CI_RASTER == 1 ? 192 : 2080;
    localparam CL_VA  = CI_RASTER ? 32  : 720;
    localparam CL_VT  = CI_RASTER == 2 ? 43 : CI_RASTER ? 60 : 750;
    localparam HUD_HA = CI_RASTER == 1 ? 64  : 1280;
    localparam HUD_HT = CI_RASTER == 1 ? 128 : 1400;
    localparam HUD_VA = CI_RASTER ? 32  : 480;
    localparam HUD_VT = CI_RASTER == 2 ? 43 : CI_RASTER ? 56 : 500;

    // nominal frame periods in 25 mhz cycles, rounded
    localparam CL_FRAME_REF  = (CL_HT * CL_VT * 250 + 468) / 936;
    localparam HUD_FRAME_REF = (HUD_HT * HUD_VT * 25 + 21) / 42;

    localparam CL_PPC  = 2;
    localparam HUD_PPC = 1;

    // clocks and resets
    wire rst_async;
    wire clk_ctrl, rst_ctrl;
    wire clk_codec, rst_codec;
    wire clk_sram, rst_sram, rst_sram_a, rst_sram_a_upper, rst_sram_b, rst_sram_b_upper;
    wire eclk_out_cl, clk_out_cl, rst_out_cl;
    wire eclk_out_hud, clk_out_hud, rst_out_hud;
    wire pll_ur_lock, pll_lr_lock;

    clock_reset u_clock_reset (
        .osc_25m      (osc_25m),
        .reset_n      (reset_n),
        .rst_async    (rst_async),
        .clk_ctrl     (clk_ctrl),
        .rst_ctrl     (rst_ctrl),
        .clk_codec    (clk_codec),
        .rst_codec    (rst_codec),
        .clk_sram     (clk_sram),
        .rst_sram     (rst_sram),
        .rst_sram_a   (rst_sram_a),
        .rst_sram_a_upper (rst_sram_a_upper),
        .rst_sram_b   (rst_sram_b),
        .rst_sram_b_upper (rst_sram_b_upper),
        .eclk_out_cl  (eclk_out_cl),
        .clk_out_cl   (clk_out_cl),
        .rst_out_cl   (rst_out_cl),
        .eclk_out_hud (eclk_out_hud),
        .clk_out_hud  (clk_out_hud),
        .rst_out_hud  (rst_out_hud),
        .pll_ur_lock  (pll_ur_lock),
        .pll_lr_lock  (pll_lr_lock)
    );

    wire [23:0] ref_time_gray;

    // receivers
    wire                    clk_rx_cl, rst_rx_cl, cl_rx_pll_lock;
    wire                    cl_pix_valid, cl_pix_last, cl_frame_start;
    wire [9:0]              cl_pix_line;
    wire [10:0]             cl_pix_x;
    wire [24*CL_PPC-1:0]    cl_pix_data;
    wire                    cl_verdict_valid, cl_verdict_good;
    wire [4:0]              cl_verdict_cause;
    wire [31:0]             cl_verdict_counter;
    wire                    cl_aligned;
    wire                    cl_pattern_error, cl_lanes_centred;
    wire [2:0]              cl_pattern_fault;

    rx_panel #(
        .DUAL             (1),
        .H_ACTIVE         (CL_HA),
        .H_TOTAL          (CL_HT),
        .V_ACTIVE         (CL_VA),
        .V_TOTAL          (CL_VT),
        .FRAME_REF_CYCLES (CL_FRAME_REF)
    ) u_rx_cl (
        .rst_async       (rst_async),
        .lvds_a_clk      (cl_a_rx_clk),
        .lvds_a_data     (cl_a_rx_data),
        .lvds_b_clk      (cl_b_rx_clk),
        .lvds_b_data     (cl_b_rx_data),
        .ref_time_gray   (ref_time_gray),
        .clk_rx          (clk_rx_cl),
        .rst_rx          (rst_rx_cl),
        .pll_lock        (cl_rx_pll_lock),
        .pix_valid       (cl_pix_valid),
        .pix_line        (cl_pix_line),
        .pix_x           (cl_pix_x),
        .pix_data        (cl_pix_data),
        .pix_last        (cl_pix_last),
        .frame_start     (cl_frame_start),
        .verdict_valid   (cl_verdict_valid),
        .verdict_good    (cl_verdict_good),
        .verdict_cause   (cl_verdict_cause),
        .verdict_counter (cl_verdict_counter),
        .aligned         (cl_aligned),
        .pattern_error   (cl_pattern_error),
        .lanes_centred   (cl_lanes_centred),
        .pattern_fault   (cl_pattern_fault)
    );

    // the hud link clock reaches the lower-left pll through the primary
    // clock network, because without the buffer nextpnr routes the pclk pin
    // to the pll through about 50 rows of general routing
    wire hud_rx_clk_global;

    DCCA u_hud_clk_buffer (.CLKI(hud_rx_clk), .CE(1'b1), .CLKO(hud_rx_clk_global));

    wire                    clk_rx_hud, rst_rx_hud, hud_rx_pll_lock;
    wire                    hud_pix_valid, hud_pix_last, hud_frame_start;
    wire [9:0]              hud_pix_line;
    wire [10:0]             hud_pix_x;
    wire [24*HUD_PPC-1:0]   hud_pix_data;
    wire                    hud_verdict_valid, hud_verdict_good;
    wire [4:0]              hud_verdict_cause;
    wire [31:0]             hud_verdict_counter;
    wire                    hud_aligned;
    wire                    hud_pattern_error, hud_lanes_centred;
    wire [2:0]              hud_pattern_fault;

    rx_panel #(
        .DUAL             (0),
        .H_ACTIVE         (HUD_HA),
        .H_TOTAL          (HUD_HT),
        .V_ACTIVE         (HUD_VA),
        .V_TOTAL          (HUD_VT),
        .FRAME_REF_CYCLES (HUD_FRAME_REF)
    ) u_rx_hud (
        .rst_async       (rst_async),
        .lvds_a_clk      (hud_rx_clk_global),
        .lvds_a_data     (hud_rx_data),
        .lvds_b_clk      (1'b0),
        .lvds_b_data     (4'b0000),
        .ref_time_gray   (ref_time_gray),
        .clk_rx          (clk_rx_hud),
        .rst_rx          (rst_rx_hud),
        .pll_lock        (hud_rx_pll_lock),
        .pix_valid       (hud_pix_valid),
        .pix_line        (hud_pix_line),
        .pix_x           (hud_pix_x),
        .pix_data        (hud_pix_data),
        .pix_last        (hud_pix_last),
        .frame_start     (hud_frame_start),
        .verdict_valid   (hud_verdict_valid),
        .verdict_good    (hud_verdict_good),
        .verdict_cause   (hud_verdict_cause),
        .verdict_counter (hud_verdict_counter),
        .aligned         (hud_aligned),
        .pattern_error   (hud_pattern_error),
        .lanes_centred   (hud_lanes_centred),
        .pattern_fault   (hud_pattern_fault)
    );

    // line stores
    wire                    cl_cs_line_ready, cl_cs_frame_tag;
    wire [9:0]              cl_cs_line;
    wire [10:0]             cl_cs_rd_x;
    wire [1:0]              cl_cs_rd_slot;
    wire [24*CL_PPC-1:0]    cl_cs_rd_data;
    wire [9:0]              cl_ls_rd_line;
    wire [10:0]             cl_ls_rd_x;
    wire [24*CL_PPC-1:0]    cl_ls_rd_data;
    wire                    cl_ls_line_ok, cl_in_frame_start;

    line_store #(
        .DUAL     (1),
        .H_ACTIVE (CL_HA),
        .H_TOTAL  (CL_HT),
        .V_ACTIVE (CL_VA),
        .V_TOTAL  (CL_VT)
    ) u_ls_cl (
        .clk_rx             (clk_rx_cl),
        .rst_rx             (rst_rx_cl),
        .pix_valid          (cl_pix_valid),
        .pix_line           (cl_pix_line),
        .pix_x              (cl_pix_x),
        .pix_data           (cl_pix_data),
        .pix_last           (cl_pix_last),
        .frame_start        (cl_frame_start),
        .clk_codec          (clk_codec),
        .rst_codec          (rst_codec),
        .cs_line_ready      (cl_cs_line_ready),
        .cs_line            (cl_cs_line),
        .cs_frame_tag       (cl_cs_frame_tag),
        .cs_rd_slot         (cl_cs_rd_slot),
        .cs_rd_x            (cl_cs_rd_x),
        .cs_rd_data         (cl_cs_rd_data),
        .clk_out            (clk_out_cl),
        .rst_out            (rst_out_cl),
        .ls_rd_line         (cl_ls_rd_line),
        .ls_rd_x            (cl_ls_rd_x),
        .ls_rd_data         (cl_ls_rd_data),
        .ls_line_ok         (cl_ls_line_ok),
        .in_frame_start_out (cl_in_frame_start)
    );

    wire                    hud_cs_line_ready, hud_cs_frame_tag;
    wire [9:0]              hud_cs_line;
    wire [10:0]             hud_cs_rd_x;
    wire [1:0]              hud_cs_rd_slot;
    wire [24*HUD_PPC-1:0]   hud_cs_rd_data;
    wire [9:0]              hud_ls_rd_line;
    wire [10:0]             hud_ls_rd_x;
    wire [24*HUD_PPC-1:0]   hud_ls_rd_data;
    wire                    hud_ls_line_ok, hud_in_frame_start;

    line_store #(
        .DUAL     (0),
        .H_ACTIVE (HUD_HA),
        .H_TOTAL  (HUD_HT),
        .V_ACTIVE (HUD_VA),
        .V_TOTAL  (HUD_VT)
    ) u_ls_hud (
        .clk_rx             (clk_rx_hud),
        .rst_rx             (rst_rx_hud),
        .pix_valid          (hud_pix_valid),
        .pix_line           (hud_pix_line),
        .pix_x              (hud_pix_x),
        .pix_data           (hud_pix_data),
        .pix_last           (hud_pix_last),
        .frame_start        (hud_frame_start),
        .clk_codec          (clk_codec),
        .rst_codec          (rst_codec),
        .cs_line_ready      (hud_cs_line_ready),
        .cs_line            (hud_cs_line),
        .cs_frame_tag       (hud_cs_frame_tag),
        .cs_rd_slot         (hud_cs_rd_slot),
        .cs_rd_x            (hud_cs_rd_x),
        .cs_rd_data         (hud_cs_rd_data),
        .clk_out            (clk_out_hud),
        .rst_out            (rst_out_hud),
        .ls_rd_line         (hud_ls_rd_line),
        .ls_rd_x            (hud_ls_rd_x),
        .ls_rd_data         (hud_ls_rd_data),
        .ls_line_ok         (hud_ls_line_ok),
        .in_frame_start_out (hud_in_frame_start)
    );

    // codec, sram controllers and frame stores
    wire                    cl_ot_line_start, cl_ot_boundary, cl_ot_locked;
    wire [9:0]              cl_ot_line;
    wire                    cl_dl_rd_slot, cl_dl_valid;
    wire [10:0]             cl_dl_rd_x;
    wire [24*CL_PPC-1:0]    cl_dl_rd_data;
    wire                    cl_st_commit, cl_st_lgf_valid, cl_st_crc_retry, cl_st_crc_fail;

    wire                    hud_ot_line_start, hud_ot_boundary, hud_ot_locked;
    wire [9:0]              hud_ot_line;
    wire                    hud_dl_rd_slot, hud_dl_valid;
    wire [10:0]             hud_dl_rd_x;
    wire [24*HUD_PPC-1:0]   hud_dl_rd_data;
    wire                    hud_st_commit, hud_st_lgf_valid, hud_st_crc_retry, hud_st_crc_fail;

    // bring-up and production test
    wire                    cl_dl_limp, hud_dl_limp;
    wire [2:0]              cl_pattern_select, hud_pattern_select;
    wire [23:0]             cl_pattern_colour, hud_pattern_colour;
    wire [2:0]              cl_frame_source, hud_frame_source;
    wire                    cl_frame_live_complete, hud_frame_live_complete;
    wire                    cl_sig_valid, hud_sig_valid;
    wire [52:0]             cl_sig_data, hud_sig_data;
    wire [1:0]              bt_run, bt_status_valid;
    wire [159:0]            bt_status;

    // limp-home loader between the supervisor and the bank controllers
    wire                    cl_limp_latched, cl_limp_latched_index, hud_limp_latched, hud_limp_latched_index;
    wire                    cl_limp_committed, hud_limp_committed;
    wire                    cl_limp_show, cl_limp_show_index, hud_limp_show, hud_limp_show_index;
    wire [1:0]              lh_fifo_wen, lh_fifo_full, lh_fifo_idle;
    wire [18:0]             lh_fifo_wdata;

    codec_core #(
        .CI_RASTER (CI_RASTER)
    ) u_codec (
        .clk_codec          (clk_codec),
        .rst_codec          (rst_codec),
        .clk_sram           (clk_sram),
        .rst_sram           (rst_sram),
        .rst_sram_a         (rst_sram_a),
        .rst_sram_a_upper   (rst_sram_a_upper),
        .rst_sram_b         (rst_sram_b),
        .rst_sram_b_upper   (rst_sram_b_upper),
        .clk_ctrl           (clk_ctrl),
        .rst_ctrl           (rst_ctrl),

        .lh_fifo_wen            (lh_fifo_wen),
        .lh_fifo_wdata          (lh_fifo_wdata),
        .lh_fifo_full           (lh_fifo_full),
        .lh_fifo_idle           (lh_fifo_idle),
        .bt_run                 (bt_run),
        .bt_status_valid        (bt_status_valid),
        .bt_status              (bt_status),
        .cl_limp_show           (cl_limp_show),
        .cl_limp_show_index     (cl_limp_show_index),
        .hud_limp_show          (hud_limp_show),
        .hud_limp_show_index    (hud_limp_show_index),
        .cl_limp_latched        (cl_limp_latched),
        .cl_limp_latched_index  (cl_limp_latched_index),
        .hud_limp_latched       (hud_limp_latched),
        .hud_limp_latched_index (hud_limp_latched_index),
        .cl_limp_committed      (cl_limp_committed),
        .hud_limp_committed     (hud_limp_committed),

        .cl_cs_line_ready   (cl_cs_line_ready),
        .cl_cs_line         (cl_cs_line),
        .cl_cs_frame_tag    (cl_cs_frame_tag),
        .cl_cs_rd_slot      (cl_cs_rd_slot),
        .cl_cs_rd_x         (cl_cs_rd_x),
        .cl_cs_rd_data      (cl_cs_rd_data),
        .clk_rx_cl          (clk_rx_cl),
        .rst_rx_cl          (rst_rx_cl),
        .cl_verdict_valid   (cl_verdict_valid),
        .cl_verdict_good    (cl_verdict_good),
        .clk_out_cl         (clk_out_cl),
        .rst_out_cl         (rst_out_cl),
        .cl_ot_line_start   (cl_ot_line_start),
        .cl_ot_line         (cl_ot_line),
        .cl_ot_boundary     (cl_ot_boundary),
        .cl_dl_rd_slot      (cl_dl_rd_slot),
        .cl_dl_rd_x         (cl_dl_rd_x),
        .cl_dl_rd_data      (cl_dl_rd_data),
        .cl_dl_valid        (cl_dl_valid),
        .cl_dl_limp         (cl_dl_limp),
        .cl_st_commit       (cl_st_commit),
        .cl_st_lgf_valid    (cl_st_lgf_valid),
        .cl_st_crc_retry    (cl_st_crc_retry),
        .cl_st_crc_fail     (cl_st_crc_fail),

        .hud_cs_line_ready  (hud_cs_line_ready),
        .hud_cs_line        (hud_cs_line),
        .hud_cs_frame_tag   (hud_cs_frame_tag),
        .hud_cs_rd_slot     (hud_cs_rd_slot),
        .hud_cs_rd_x        (hud_cs_rd_x),
        .hud_cs_rd_data     (hud_cs_rd_data),
        .clk_rx_hud         (clk_rx_hud),
        .rst_rx_hud         (rst_rx_hud),
        .hud_verdict_valid  (hud_verdict_valid),
        .hud_verdict_good   (hud_verdict_good),
        .clk_out_hud        (clk_out_hud),
        .rst_out_hud        (rst_out_hud),
        .hud_ot_line_start  (hud_ot_line_start),
        .hud_ot_line        (hud_ot_line),
        .hud_ot_boundary    (hud_ot_boundary),
        .hud_dl_rd_slot     (hud_dl_rd_slot),
        .hud_dl_rd_x        (hud_dl_rd_x),
        .hud_dl_rd_data     (hud_dl_rd_data),
        .hud_dl_valid       (hud_dl_valid),
        .hud_dl_limp        (hud_dl_limp),
        .hud_st_commit      (hud_st_commit),
        .hud_st_lgf_valid   (hud_st_lgf_valid),
        .hud_st_crc_retry   (hud_st_crc_retry),
        .hud_st_crc_fail    (hud_st_crc_fail),

        .sra_addr           (sra_addr),
        .sra_dq             (sra_dq),
        .sra_dqp            (sra_dqp),
        .sra_clk            (sra_clk),
        .sra_ce_n           (sra_ce_n),
        .sra_we_n           (sra_we_n),
        .sra_cen_n          (sra_cen_n),
        .sra_oe_n           (sra_oe_n),
        .sra_adv_ld_n       (sra_adv_ld_n),
        .sra_bw_n           (sra_bw_n),
        .sra_zz             (sra_zz),
        .sra_mode           (sra_mode),
        .sra_ce2            (sra_ce2),
        .sra_ce3_n          (sra_ce3_n),
        .srb_addr           (srb_addr),
        .srb_dq             (srb_dq),
        .srb_clk            (srb_clk),
        .srb_ce_n           (srb_ce_n),
        .srb_we_n           (srb_we_n),
        .srb_cen_n          (srb_cen_n)
    );

    // oe# of bank b sits on T3, which has no i/o register, so it is a fixed
    // low level; the sram drives its outputs only in read data cycles
    assign srb_oe_n = 1'b0;

    // output timing and mode selection
    wire                    cl_sv_hold, hud_sv_hold;
    wire                    cl_vid_de, cl_vid_hs, cl_vid_vs;
    wire [10:0]             cl_vid_x;
    wire [9:0]              cl_vid_y;
    wire [24*CL_PPC-1:0]    cl_vid_data;

    out_panel #(
        .DUAL     (1),
        .H_ACTIVE (CL_HA),
        .H_TOTAL  (CL_HT),
        .V_ACTIVE (CL_VA),
        .V_TOTAL  (CL_VT)
    ) u_out_cl (
        .clk_out        (clk_out_cl),
        .rst_out        (rst_out_cl),
        .ls_rd_line     (cl_ls_rd_line),
        .ls_rd_x        (cl_ls_rd_x),
        .ls_rd_data     (cl_ls_rd_data),
        .ls_line_ok     (cl_ls_line_ok),
        .in_frame_start_out (cl_in_frame_start),
        .dl_rd_slot     (cl_dl_rd_slot),
        .dl_rd_x        (cl_dl_rd_x),
        .dl_rd_data     (cl_dl_rd_data),
        .dl_valid       (cl_dl_valid),
        .dl_limp        (cl_dl_limp),
        .clk_ctrl       (clk_ctrl),
        .rst_ctrl       (rst_ctrl),
        .pattern_select (cl_pattern_select),
        .pattern_colour (cl_pattern_colour),
        .frame_source   (cl_frame_source),
        .frame_live_complete (cl_frame_live_complete),
        .ot_line_start  (cl_ot_line_start),
        .ot_line        (cl_ot_line),
        .ot_boundary    (cl_ot_boundary),
        .ot_locked      (cl_ot_locked),
        .sv_hold        (cl_sv_hold),
        .in_aligned     (cl_aligned),
        .vid_de         (cl_vid_de),
        .vid_hs         (cl_vid_hs),
        .vid_vs         (cl_vid_vs),
        .vid_x          (cl_vid_x),
        .vid_y          (cl_vid_y),
        .vid_data       (cl_vid_data)
    );

    wire                    hud_vid_de, hud_vid_hs, hud_vid_vs;
    wire [10:0]             hud_vid_x;
    wire [9:0]              hud_vid_y;
    wire [24*HUD_PPC-1:0]   hud_vid_data;

    out_panel #(
        .DUAL     (0),
        .H_ACTIVE (HUD_HA),
        .H_TOTAL  (HUD_HT),
        .V_ACTIVE (HUD_VA),
        .V_TOTAL  (HUD_VT)
    ) u_out_hud (
        .clk_out        (clk_out_hud),
        .rst_out        (rst_out_hud),
        .ls_rd_line     (hud_ls_rd_line),
        .ls_rd_x        (hud_ls_rd_x),
        .ls_rd_data     (hud_ls_rd_data),
        .ls_line_ok     (hud_ls_line_ok),
        .in_frame_start_out (hud_in_frame_start),
        .dl_rd_slot     (hud_dl_rd_slot),
        .dl_rd_x        (hud_dl_rd_x),
        .dl_rd_data     (hud_dl_rd_data),
        .dl_valid       (hud_dl_valid),
        .dl_limp        (hud_dl_limp),
        .clk_ctrl       (clk_ctrl),
        .rst_ctrl       (rst_ctrl),
        .pattern_select (hud_pattern_select),
        .pattern_colour (hud_pattern_colour),
        .frame_source   (hud_frame_source),
        .frame_live_complete (hud_frame_live_complete),
        .ot_line_start  (hud_ot_line_start),
        .ot_line        (hud_ot_line),
        .ot_boundary    (hud_ot_boundary),
        .ot_locked      (hud_ot_locked),
        .sv_hold        (hud_sv_hold),
        .in_aligned     (hud_aligned),
        .vid_de         (hud_vid_de),
        .vid_hs         (hud_vid_hs),
        .vid_vs         (hud_vid_vs),
        .vid_x          (hud_vid_x),
        .vid_y          (hud_vid_y),
        .vid_data       (hud_vid_data)
    );

    // telltale overlay
    wire                    cl_ovl_de, cl_ovl_hs, cl_ovl_vs;
    wire [24*CL_PPC-1:0]    cl_ovl_data;
    wire                    hud_ovl_de, hud_ovl_hs, hud_ovl_vs;
    wire [24*HUD_PPC-1:0]   hud_ovl_data;

    wire                    tt_cl_slot_valid, tt_cl_slot_ready;
    wire                    tt_hud_slot_valid, tt_hud_slot_ready;
    wire [4:0]              tt_slot_index;
    wire [50:0]             tt_slot_data;
    wire                    tt_icon_valid, tt_icon_ready;
    wire [14:0]             tt_icon_addr;
    wire [15:0]             tt_icon_data;
    wire                    tt_cl_overrun, tt_hud_overrun;
    wire                    cl_ovl_drawn, hud_ovl_drawn;

    telltale_unit #(
        .CI_RASTER (CI_RASTER)
    ) u_telltale (
        .clk_out_cl   (clk_out_cl),
        .rst_out_cl   (rst_out_cl),
        .cl_vid_de    (cl_vid_de),
        .cl_vid_hs    (cl_vid_hs),
        .cl_vid_vs    (cl_vid_vs),
        .cl_vid_x     (cl_vid_x),
        .cl_vid_y     (cl_vid_y),
        .cl_vid_data  (cl_vid_data),
        .cl_ovl_de    (cl_ovl_de),
        .cl_ovl_hs    (cl_ovl_hs),
        .cl_ovl_vs    (cl_ovl_vs),
        .cl_ovl_data  (cl_ovl_data),
        .cl_ovl_drawn (cl_ovl_drawn),
        .clk_out_hud  (clk_out_hud),
        .rst_out_hud  (rst_out_hud),
        .hud_vid_de   (hud_vid_de),
        .hud_vid_hs   (hud_vid_hs),
        .hud_vid_vs   (hud_vid_vs),
        .hud_vid_x    (hud_vid_x),
        .hud_vid_y    (hud_vid_y),
        .hud_vid_data (hud_vid_data),
        .hud_ovl_de   (hud_ovl_de),
        .hud_ovl_hs   (hud_ovl_hs),
        .hud_ovl_vs   (hud_ovl_vs),
        .hud_ovl_data (hud_ovl_data),
        .hud_ovl_drawn (hud_ovl_drawn),
        .clk_ctrl     (clk_ctrl),
        .rst_ctrl     (rst_ctrl),
        .tt_cl_slot_valid  (tt_cl_slot_valid),
        .tt_cl_slot_ready  (tt_cl_slot_ready),
        .tt_hud_slot_valid (tt_hud_slot_valid),
        .tt_hud_slot_ready (tt_hud_slot_ready),
        .tt_slot_index     (tt_slot_index),
        .tt_slot_data      (tt_slot_data),
        .tt_icon_valid     (tt_icon_valid),
        .tt_icon_ready     (tt_icon_ready),
        .tt_icon_addr      (tt_icon_addr),
        .tt_icon_data      (tt_icon_data),
        .tt_cl_overrun     (tt_cl_overrun),
        .tt_hud_overrun    (tt_hud_overrun)
    );

    // transmitters, even cluster pixels on link a and odd on link b
    lvds_tx u_tx_cl_a (
        .clk     (clk_out_cl),
        .eclk    (eclk_out_cl),
        .rst     (rst_out_cl),
        .de      (cl_ovl_de),
        .hs      (cl_ovl_hs),
        .vs      (cl_ovl_vs),
        .rgb     (cl_ovl_data[23:0]),
        .tx_clk  (cl_a_tx_clk),
        .tx_data (cl_a_tx_data)
    );

    lvds_tx u_tx_cl_b (
        .clk     (clk_out_cl),
        .eclk    (eclk_out_cl),
        .rst     (rst_out_cl),
        .de      (cl_ovl_de),
        .hs      (cl_ovl_hs),
        .vs      (cl_ovl_vs),
        .rgb     (cl_ovl_data[47:24]),
        .tx_clk  (cl_b_tx_clk),
        .tx_data (cl_b_tx_data)
    );

    lvds_tx u_tx_hud (
        .clk     (clk_out_hud),
        .eclk    (eclk_out_hud),
        .rst     (rst_out_hud),
        .de      (hud_ovl_de),
        .hs      (hud_ovl_hs),
        .vs      (hud_ovl_vs),
        .rgb     (hud_ovl_data),
        .tx_clk  (hud_tx_clk),
        .tx_data (hud_tx_data)
    );

    // output frame signatures at the transmitter inputs
    out_signature #(.PPC(CL_PPC)) u_sig_cl (
        .clk_out             (clk_out_cl),
        .rst_out             (rst_out_cl),
        .de                  (cl_ovl_de),
        .vs                  (cl_ovl_vs),
        .data                (cl_ovl_data),
        .drawn               (cl_ovl_drawn),
        .frame_source        (cl_frame_source),
        .frame_live_complete (cl_frame_live_complete),
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .sig_valid           (cl_sig_valid),
        .sig_data            (cl_sig_data)
    );

    out_signature #(.PPC(HUD_PPC)) u_sig_hud (
        .clk_out             (clk_out_hud),
        .rst_out             (rst_out_hud),
        .de                  (hud_ovl_de),
        .vs                  (hud_ovl_vs),
        .data                (hud_ovl_data),
        .drawn               (hud_ovl_drawn),
        .frame_source        (hud_frame_source),
        .frame_live_complete (hud_frame_live_complete),
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .sig_valid           (hud_sig_valid),
        .sig_data            (hud_sig_data)
    );

    // fault supervisor and spi registers
    wire reboot_request;

    // open drain to PROGRAMN, released by the pull-up of the board
    assign cfg_program_n = reboot_request ? 1'b0 : 1'bz;

    supervisor #(
        .CI_RASTER            (CI_RASTER),
        .USERCODE             (USERCODE),
        .CL_FRAME_REF_CYCLES  (CL_FRAME_REF),
        .HUD_FRAME_REF_CYCLES (HUD_FRAME_REF)
    ) u_supervisor (
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .fault_n             (fault_n),
        .irq_n               (irq_n),
        .reboot_request      (reboot_request),
        .ref_time_gray       (ref_time_gray),
        .pll_ur_lock         (pll_ur_lock),
        .pll_lr_lock         (pll_lr_lock),

        .clk_rx_cl           (clk_rx_cl),
        .rst_rx_cl           (rst_rx_cl),
        .cl_rx_pll_lock      (cl_rx_pll_lock),
        .cl_verdict_valid    (cl_verdict_valid),
        .cl_verdict_good     (cl_verdict_good),
        .cl_verdict_cause    (cl_verdict_cause),
        .cl_verdict_counter  (cl_verdict_counter),
        .cl_frame_start      (cl_frame_start),
        .cl_aligned          (cl_aligned),
        .cl_pattern_error    (cl_pattern_error),
        .cl_lanes_centred    (cl_lanes_centred),
        .cl_pattern_fault    (cl_pattern_fault),
        .clk_out_cl          (clk_out_cl),
        .rst_out_cl          (rst_out_cl),
        .cl_ot_boundary      (cl_ot_boundary),
        .cl_ot_locked        (cl_ot_locked),
        .cl_sv_hold          (cl_sv_hold),

        .clk_rx_hud          (clk_rx_hud),
        .rst_rx_hud          (rst_rx_hud),
        .hud_rx_pll_lock     (hud_rx_pll_lock),
        .hud_verdict_valid   (hud_verdict_valid),
        .hud_verdict_good    (hud_verdict_good),
        .hud_verdict_cause   (hud_verdict_cause),
        .hud_verdict_counter (hud_verdict_counter),
        .hud_frame_start     (hud_frame_start),
        .hud_aligned         (hud_aligned),
        .hud_pattern_error   (hud_pattern_error),
        .hud_lanes_centred   (hud_lanes_centred),
        .hud_pattern_fault   (hud_pattern_fault),
        .clk_out_hud         (clk_out_hud),
        .rst_out_hud         (rst_out_hud),
        .hud_ot_boundary     (hud_ot_boundary),
        .hud_ot_locked       (hud_ot_locked),
        .hud_sv_hold         (hud_sv_hold),

        .clk_sram            (clk_sram),
        .rst_sram            (rst_sram),
        .cl_st_commit        (cl_st_commit),
        .cl_st_lgf_valid     (cl_st_lgf_valid),
        .cl_st_crc_retry     (cl_st_crc_retry),
        .cl_st_crc_fail      (cl_st_crc_fail),
        .hud_st_commit       (hud_st_commit),
        .hud_st_lgf_valid    (hud_st_lgf_valid),
        .hud_st_crc_retry    (hud_st_crc_retry),
        .hud_st_crc_fail     (hud_st_crc_fail),
        .cl_limp_latched        (cl_limp_latched),
        .cl_limp_latched_index  (cl_limp_latched_index),
        .hud_limp_latched       (hud_limp_latched),
        .hud_limp_latched_index (hud_limp_latched_index),
        .cl_limp_committed      (cl_limp_committed),
        .hud_limp_committed     (hud_limp_committed),
        .cl_limp_show           (cl_limp_show),
        .cl_limp_show_index     (cl_limp_show_index),
        .hud_limp_show          (hud_limp_show),
        .hud_limp_show_index    (hud_limp_show_index),
        .lh_fifo_wen            (lh_fifo_wen),
        .lh_fifo_wdata          (lh_fifo_wdata),
        .lh_fifo_full           (lh_fifo_full),
        .lh_fifo_idle           (lh_fifo_idle),

        .tt_cl_slot_valid    (tt_cl_slot_valid),
        .tt_cl_slot_ready    (tt_cl_slot_ready),
        .tt_hud_slot_valid   (tt_hud_slot_valid),
        .tt_hud_slot_ready   (tt_hud_slot_ready),
        .tt_slot_index       (tt_slot_index),
        .tt_slot_data        (tt_slot_data),
        .tt_icon_valid       (tt_icon_valid),
        .tt_icon_ready       (tt_icon_ready),
        .tt_icon_addr        (tt_icon_addr),
        .tt_icon_data        (tt_icon_data),
        .tt_cl_overrun       (tt_cl_overrun),
        .tt_hud_overrun      (tt_hud_overrun),
        .cl_pattern_select   (cl_pattern_select),
        .cl_pattern_colour   (cl_pattern_colour),
        .hud_pattern_select  (hud_pattern_select),
        .hud_pattern_colour  (hud_pattern_colour),
        .cl_sig_valid        (cl_sig_valid),
        .cl_sig_data         (cl_sig_data),
        .hud_sig_valid       (hud_sig_valid),
        .hud_sig_data        (hud_sig_data),
        .bt_run              (bt_run),
        .bt_status_valid     (bt_status_valid),
        .bt_status           (bt_status)
    );

endmodule
