`timescale 1ns/1ps

module tb_ctrl;

    // wide raster for the overlay, short raster for the mode machines
    localparam CL_HA_W = 1920, CL_HT_W = 2080, CL_VA_W = 72, CL_VT_W = 80;
    localparam HUD_HA_W = 1280, HUD_HT_W = 1400, HUD_VA_W = 72, HUD_VT_W = 80;
    localparam CL_HA_S = 128, CL_HT_S = 192, CL_VA_S = 32, CL_VT_S = 60;
    localparam HUD_HA_S = 64, HUD_HT_S = 128, HUD_VA_S = 32, HUD_VT_S = 56;

    // spi budget, 5 ns of pad and board delay assumed
    localparam real SCK_HALF   = 125.0;
    localparam real BOARD      = 5.0;
    localparam real SETUP_MIN  = 120.0;
    localparam real HOLD_MIN   = 80.0;

    integer passed = 0, failed = 0;

    task check(input ok, input [8*64-1:0] name);
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // clocks
    reg clk_ctrl = 0, clk_rx_cl = 0, clk_rx_hud = 0, clk_out_cl = 0, clk_out_hud = 0, clk_sram = 0;
    reg rx_cl_run = 1, rx_hud_run = 1;

    always #20.0    clk_ctrl = ~clk_ctrl;
    real rx_cl_half = 10.684;

    always #(rx_cl_half) if (rx_cl_run) clk_rx_cl = ~clk_rx_cl; else clk_rx_cl = 0;
    always #11.905  if (rx_hud_run) clk_rx_hud = ~clk_rx_hud; else clk_rx_hud = 0;
    always #10.711  clk_out_cl  = ~clk_out_cl;
    always #11.950  clk_out_hud = ~clk_out_hud;
    always #3.825   clk_sram    = ~clk_sram;

    reg rst_ctrl = 1, rst_rx_cl = 1, rst_rx_hud = 1, rst_out_cl = 1, rst_out_hud = 1, rst_sram = 1;

    // spi pins
    reg  spi_sck = 0, spi_cs_n = 1, spi_mosi = 0;
    wire spi_miso;
    reg  miso_board = 0;

    always @(spi_miso)
        miso_board <= #(BOARD) spi_miso;

    // dut
    wire        fault_n, irq_n;
    wire [23:0] ref_time_gray;
    reg         pll_ur_lock = 1, pll_lr_lock = 1, cl_rx_pll_lock = 1, hud_rx_pll_lock = 1;

    reg         cl_verdict_valid = 0, cl_verdict_good = 0, cl_frame_start = 0, cl_aligned = 1;
    reg  [4:0]  cl_verdict_cause = 0;
    reg  [31:0] cl_verdict_counter = 0;
    reg         hud_verdict_valid = 0, hud_verdict_good = 0, hud_frame_start = 0, hud_aligned = 1;
    reg  [4:0]  hud_verdict_cause = 0;
    reg  [31:0] hud_verdict_counter = 0;
    reg         cl_ot_locked = 1, hud_ot_locked = 1;
    reg         cl_pattern_error = 0, cl_lanes_centred = 0, hud_pattern_error = 0, hud_lanes_centred = 0;
    reg  [2:0]  cl_pattern_fault = 0, hud_pattern_fault = 0;
    wire        reboot_request;
    wire        cl_ot_boundary, hud_ot_boundary;
    wire        cl_sv_hold, hud_sv_hold;

    reg         cl_st_commit = 0, cl_st_lgf_valid = 0, cl_st_crc_retry = 0, cl_st_crc_fail = 0;
    reg         hud_st_commit = 0, hud_st_lgf_valid = 0, hud_st_crc_retry = 0, hud_st_crc_fail = 0;
    reg         cl_limp_latched = 0, cl_limp_latched_index = 0, hud_limp_latched = 0, hud_limp_latched_index = 0;
    reg         cl_limp_committed = 0, hud_limp_committed = 0;
    reg  [1:0]  lh_fifo_full = 2'b00, lh_fifo_idle = 2'b11;
    wire        cl_limp_show, cl_limp_show_index, hud_limp_show, hud_limp_show_index;
    wire [1:0]  lh_fifo_wen;
    wire [18:0] lh_fifo_wdata;

    reg         cl_sig_valid = 0, hud_sig_valid = 0;
    reg  [52:0] cl_sig_data = 0, hud_sig_data = 0;
    reg  [1:0]  bt_status_valid = 0;
    reg  [159:0] bt_status = 0;
    wire [2:0]  cl_pattern_select, hud_pattern_select;
    wire [23:0] cl_pattern_colour, hud_pattern_colour;
    wire [1:0]  bt_run;

    wire        tt_cl_slot_valid, tt_cl_slot_ready, tt_hud_slot_valid, tt_hud_slot_ready;
    wire [4:0]  tt_slot_index;
    wire [50:0] tt_slot_data;
    wire        tt_icon_valid, tt_icon_ready;
    wire [14:0] tt_icon_addr;
    wire [15:0] tt_icon_data;
    wire        tt_cl_overrun, tt_hud_overrun;

    localparam [31:0] TEST_USERCODE = 32'h4344_01A5;
    real reboot_time = 0.0;

    always @(posedge reboot_request)
        reboot_time = $realtime;

    supervisor #(.CI_RASTER(1), .USERCODE(TEST_USERCODE)) u_supervisor (
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .fault_n(fault_n), .irq_n(irq_n), .reboot_request(reboot_request), .ref_time_gray(ref_time_gray),
        .pll_ur_lock(pll_ur_lock), .pll_lr_lock(pll_lr_lock),
        .clk_rx_cl(clk_rx_cl), .rst_rx_cl(rst_rx_cl), .cl_rx_pll_lock(cl_rx_pll_lock),
        .cl_verdict_valid(cl_verdict_valid), .cl_verdict_good(cl_verdict_good),
        .cl_verdict_cause(cl_verdict_cause), .cl_verdict_counter(cl_verdict_counter),
        .cl_frame_start(cl_frame_start), .cl_aligned(cl_aligned),
        .cl_pattern_error(cl_pattern_error), .cl_lanes_centred(cl_lanes_centred), .cl_pattern_fault(cl_pattern_fault),
        .clk_out_cl(clk_out_cl), .rst_out_cl(rst_out_cl),
        .cl_ot_boundary(cl_ot_boundary), .cl_ot_locked(cl_ot_locked), .cl_sv_hold(cl_sv_hold),
        .clk_rx_hud(clk_rx_hud), .rst_rx_hud(rst_rx_hud), .hud_rx_pll_lock(hud_rx_pll_lock),
        .hud_verdict_valid(hud_verdict_valid), .hud_verdict_good(hud_verdict_good),
        .hud_verdict_cause(hud_verdict_cause), .hud_verdict_counter(hud_verdict_counter),
        .hud_frame_start(hud_frame_start), .hud_aligned(hud_aligned),
        .hud_pattern_error(hud_pattern_error), .hud_lanes_centred(hud_lanes_centred),
        .hud_pattern_fault(hud_pattern_fault),
        .clk_out_hud(clk_out_hud), .rst_out_hud(rst_out_hud),
        .hud_ot_boundary(hud_ot_boundary), .hud_ot_locked(hud_ot_locked), .hud_sv_hold(hud_sv_hold),
        .clk_sram(clk_sram), .rst_sram(rst_sram),
        .cl_st_commit(cl_st_commit), .cl_st_lgf_valid(cl_st_lgf_valid),
        .cl_st_crc_retry(cl_st_crc_retry), .cl_st_crc_fail(cl_st_crc_fail),
        .hud_st_commit(hud_st_commit), .hud_st_lgf_valid(hud_st_lgf_valid),
        .hud_st_crc_retry(hud_st_crc_retry), .hud_st_crc_fail(hud_st_crc_fail),
        .cl_limp_latched(cl_limp_latched), .cl_limp_latched_index(cl_limp_latched_index),
        .hud_limp_latched(hud_limp_latched), .hud_limp_latched_index(hud_limp_latched_index),
        .cl_limp_committed(cl_limp_committed), .hud_limp_committed(hud_limp_committed),
        .cl_limp_show(cl_limp_show), .cl_limp_show_index(cl_limp_show_index),
        .hud_limp_show(hud_limp_show), .hud_limp_show_index(hud_limp_show_index),
        .lh_fifo_wen(lh_fifo_wen), .lh_fifo_wdata(lh_fifo_wdata), .lh_fifo_full(lh_fifo_full), .lh_fifo_idle(lh_fifo_idle),
        .cl_pattern_select(cl_pattern_select), .cl_pattern_colour(cl_pattern_colour),
        .hud_pattern_select(hud_pattern_select), .hud_pattern_colour(hud_pattern_colour),
        .cl_sig_valid(cl_sig_valid), .cl_sig_data(cl_sig_data), .hud_sig_valid(hud_sig_valid), .hud_sig_data(hud_sig_data),
        .bt_run(bt_run), .bt_status_valid(bt_status_valid), .bt_status(bt_status),
        .tt_cl_slot_valid(tt_cl_slot_valid), .tt_cl_slot_ready(tt_cl_slot_ready),
        .tt_hud_slot_valid(tt_hud_slot_valid), .tt_hud_slot_ready(tt_hud_slot_ready),
        .tt_slot_index(tt_slot_index), .tt_slot_data(tt_slot_data),
        .tt_icon_valid(tt_icon_valid), .tt_icon_ready(tt_icon_ready),
        .tt_icon_addr(tt_icon_addr), .tt_icon_data(tt_icon_data),
        .tt_cl_overrun(tt_cl_overrun), .tt_hud_overrun(tt_hud_overrun)
    );

    // output rasters
    reg  [11:0] cl_ha = CL_HA_S, cl_ht = CL_HT_S, hud_ha = HUD_HA_S, hud_ht = HUD_HT_S;
    reg  [10:0] cl_va = CL_VA_S, cl_vt = CL_VT_S, hud_va = HUD_VA_S, hud_vt = HUD_VT_S;

    wire        cl_vid_de, cl_vid_hs, cl_vid_vs, hud_vid_de, hud_vid_hs, hud_vid_vs;
    wire [10:0] cl_vid_x, hud_vid_x;
    wire [9:0]  cl_vid_y, hud_vid_y;
    wire [47:0] cl_vid_data;
    wire [23:0] hud_vid_data;
    wire [10:0] cl_line, hud_line;
    wire [11:0] cl_beat, hud_beat;
    wire [31:0] cl_frame, hud_frame;

    tb_raster #(.PPC(2)) u_cl_raster (
        .clk(clk_out_cl), .rst(rst_out_cl), .ha(cl_ha), .ht(cl_ht), .va(cl_va), .vt(cl_vt),
        .vid_de(cl_vid_de), .vid_hs(cl_vid_hs), .vid_vs(cl_vid_vs), .vid_x(cl_vid_x),
        .vid_y(cl_vid_y), .vid_data(cl_vid_data), .ot_boundary(cl_ot_boundary),
        .line(cl_line), .beat(cl_beat), .frame(cl_frame)
    );

    tb_raster #(.PPC(1)) u_hud_raster (
        .clk(clk_out_hud), .rst(rst_out_hud), .ha(hud_ha), .ht(hud_ht), .va(hud_va), .vt(hud_vt),
        .vid_de(hud_vid_de), .vid_hs(hud_vid_hs), .vid_vs(hud_vid_vs), .vid_x(hud_vid_x),
        .vid_y(hud_vid_y), .vid_data(hud_vid_data), .ot_boundary(hud_ot_boundary),
        .line(hud_line), .beat(hud_beat), .frame(hud_frame)
    );

    wire        cl_ovl_de, cl_ovl_hs, cl_ovl_vs, hud_ovl_de, hud_ovl_hs, hud_ovl_vs;
    wire [47:0] cl_ovl_data;
    wire [23:0] hud_ovl_data;

    telltale_unit #(
        .CL_H_ACTIVE(CL_HA_W), .CL_V_ACTIVE(CL_VA_W),
        .HUD_H_ACTIVE(HUD_HA_W), .HUD_V_ACTIVE(HUD_VA_W)
    ) u_telltale (
        .clk_out_cl(clk_out_cl), .rst_out_cl(rst_out_cl),
        .cl_vid_de(cl_vid_de), .cl_vid_hs(cl_vid_hs), .cl_vid_vs(cl_vid_vs),
        .cl_vid_x(cl_vid_x), .cl_vid_y(cl_vid_y), .cl_vid_data(cl_vid_data),
        .cl_ovl_de(cl_ovl_de), .cl_ovl_hs(cl_ovl_hs), .cl_ovl_vs(cl_ovl_vs), .cl_ovl_data(cl_ovl_data),
        .clk_out_hud(clk_out_hud), .rst_out_hud(rst_out_hud),
        .hud_vid_de(hud_vid_de), .hud_vid_hs(hud_vid_hs), .hud_vid_vs(hud_vid_vs),
        .hud_vid_x(hud_vid_x), .hud_vid_y(hud_vid_y), .hud_vid_data(hud_vid_data),
        .hud_ovl_de(hud_ovl_de), .hud_ovl_hs(hud_ovl_hs), .hud_ovl_vs(hud_ovl_vs), .hud_ovl_data(hud_ovl_data),
        .clk_ctrl(clk_ctrl), .rst_ctrl(rst_ctrl),
        .tt_cl_slot_valid(tt_cl_slot_valid), .tt_cl_slot_ready(tt_cl_slot_ready),
        .tt_hud_slot_valid(tt_hud_slot_valid), .tt_hud_slot_ready(tt_hud_slot_ready),
        .tt_slot_index(tt_slot_index), .tt_slot_data(tt_slot_data),
        .tt_icon_valid(tt_icon_valid), .tt_icon_ready(tt_icon_ready),
        .tt_icon_addr(tt_icon_addr), .tt_icon_data(tt_icon_data),
        .tt_cl_overrun(tt_cl_overrun), .tt_hud_overrun(tt_hud_overrun)
    );

    `include "tb_spi.vh"
    `include "tb_sources.vh"
    `include "tb_overlay.vh"
    `include "tb_tests.vh"

endmodule
