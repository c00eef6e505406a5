module codec_core #(
    parameter CI_RASTER = 0
) (
    input  wire        clk_codec,
    input  wire        rst_codec,
    input  wire        clk_sram,
    input  wire        rst_sram,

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
    input  wire        hud_dl_rd_slot,
    input  wire [10:0] hud_dl_rd_x,
    output wire [23:0] hud_dl_rd_data,
    output wire        hud_dl_valid,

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
    output wire        sra_clk,
    output wire        sra_ce_n,
    output wire        sra_we_n,
    output wire [20:0] srb_addr,
    inout  wire [15:0] srb_dq,
    output wire        srb_clk,
    output wire        srb_ce_n,
    output wire        srb_we_n
);

    localparam CL_WIDTH  = CI_RASTER ? 32 : 480;
    localparam HUD_WIDTH = CI_RASTER ? 32 : 640;
    localparam CL_LINES  = CI_RASTER ? 32 : 720;
    localparam HUD_LINES = CI_RASTER ? 32 : 480;
    localparam CL_BEATS  = CL_WIDTH / 2;
    localparam HUD_BEATS = HUD_WIDTH;

    // resets seen in the other domains
    wire codec_rst_s, fifo_rst_c, fifo_rst_s, sram_rst_c;
    wire cl_codec_rst_rx, hud_codec_rst_rx, cl_codec_rst_out, hud_codec_rst_out;
    wire both_rst = rst_codec | rst_sram;

    reset_sync u_codec_in_sram (.clk(clk_sram),  .rst_in(rst_codec), .rst_out(codec_rst_s));
    reset_sync u_sram_in_codec (.clk(clk_codec), .rst_in(rst_sram),  .rst_out(sram_rst_c));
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

    sync_pulse u_cl_boundary (
        .src_clk(clk_out_cl), .src_rst(cl_codec_rst_out), .src_pulse(cl_ot_boundary),
        .dst_clk(clk_codec), .dst_rst(rst_codec), .dst_pulse(cl_boundary_c));

    sync_pulse u_hud_boundary (
        .src_clk(clk_out_hud), .src_rst(hud_codec_rst_out), .src_pulse(hud_ot_boundary),
        .dst_clk(clk_codec), .dst_rst(rst_codec), .dst_pulse(hud_boundary_c));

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
        .line_start(cl_line_c), .line(cl_line_num_c), .boundary(cl_boundary_c),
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
        .line_start(hud_line_c), .line(hud_line_num_c), .boundary(hud_boundary_c),
        .fifo_wen(hud_fifo_wen), .fifo_wdata(hud_fifo_wdata), .fifo_wlevel(hud_fifo_wlevel),
        .fetch_valid(hud_fetch_valid), .fetch_data(hud_fetch_data), .fetch_ready(hud_fetch_ready),
        .done_valid(hud_done_valid), .done_data(hud_done_data),
        .stage_raddr(hud_stage_raddr), .stage_rdata(hud_stage_rdata),
        .dl_we(hud_dl_we), .dl_waddr(hud_dl_waddr), .dl_wdata(hud_dl_wdata));

    // write fifos, reset from both sides together
    wire [3:0]  cl_wf_rempty, cl_wf_ren;
    wire [67:0] cl_wf_rdata;
    wire [43:0] cl_wf_rlevel;
    wire [1:0]  hud_wf_rempty, hud_wf_ren;
    wire [33:0] hud_wf_rdata;
    wire [21:0] hud_wf_rlevel;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_cl_fifo
            wire full_unused;
            async_fifo #(.WIDTH(17), .DEPTH_LOG2(10)) u_fifo (
                .wclk(clk_codec), .wrst(fifo_rst_c), .wen(cl_fifo_wen[i]), .wdata(cl_fifo_wdata[17*i +: 17]),
                .wfull(full_unused), .wlevel(cl_fifo_wlevel[11*i +: 11]),
                .rclk(clk_sram), .rrst(fifo_rst_s), .ren(cl_wf_ren[i]), .rdata(cl_wf_rdata[17*i +: 17]),
                .rempty(cl_wf_rempty[i]), .rlevel(cl_wf_rlevel[11*i +: 11]));
        end
        for (i = 0; i < 2; i = i + 1) begin : g_hud_fifo
            wire full_unused;
            async_fifo #(.WIDTH(17), .DEPTH_LOG2(10)) u_fifo (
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
    wire       cl_a_take, cl_b_take, hud_a_take, hud_b_take;
    wire [1:0] cl_a_slice, cl_b_slice, hud_a_slice, hud_b_slice;
    wire       cl_a_marker, cl_b_marker, hud_a_marker, hud_b_marker;
    wire       cl_a_good, cl_b_good, hud_a_good, hud_b_good;
    wire [9:0] cl_a_line, cl_b_line, hud_a_line, hud_b_line;
    wire       cl_a_ready, cl_b_ready, hud_a_ready, hud_b_ready;
    wire       cl_take_write, hud_take_write, cl_take_buf, hud_take_buf;
    wire [3:0] cl_take_seq, hud_take_seq;
    wire       cl_frame_open, hud_frame_open;
    wire       cl_a_retire, cl_b_retire, hud_a_retire, hud_b_retire;
    wire [1:0] cl_a_retire_slice, cl_b_retire_slice, hud_a_retire_slice, hud_b_retire_slice;
    wire       cl_a_retire_counts, cl_b_retire_counts, hud_a_retire_counts, hud_b_retire_counts;
    wire       cl_latch_valid, hud_latch_valid, cl_latch_buf, hud_latch_buf;
    wire [3:0] cl_latch_seq, hud_latch_seq;

    mem_frame_store #(.SLICES(4), .LINES(CL_LINES)) u_cl_store (
        .clk(clk_sram), .rst(rst_sram), .codec_rst(codec_rst_s),
        .a_take(cl_a_take), .a_slice(cl_a_slice), .a_marker(cl_a_marker), .a_good(cl_a_good),
        .a_line(cl_a_line), .a_ready(cl_a_ready),
        .b_take(cl_b_take), .b_slice(cl_b_slice), .b_marker(cl_b_marker), .b_good(cl_b_good),
        .b_line(cl_b_line), .b_ready(cl_b_ready),
        .take_write(cl_take_write), .take_buf(cl_take_buf), .take_seq(cl_take_seq),
        .frame_open(cl_frame_open),
        .a_retire(cl_a_retire), .a_retire_slice(cl_a_retire_slice), .a_retire_counts(cl_a_retire_counts),
        .b_retire(cl_b_retire), .b_retire_slice(cl_b_retire_slice), .b_retire_counts(cl_b_retire_counts),
        .latch(cl_fetch_s && cl_fetch_s_data[11]),
        .latch_valid(cl_latch_valid), .latch_buf(cl_latch_buf), .latch_seq(cl_latch_seq),
        .commit(cl_st_commit), .lgf_valid(cl_st_lgf_valid));

    mem_frame_store #(.SLICES(2), .LINES(HUD_LINES)) u_hud_store (
        .clk(clk_sram), .rst(rst_sram), .codec_rst(codec_rst_s),
        .a_take(hud_a_take), .a_slice(hud_a_slice), .a_marker(hud_a_marker), .a_good(hud_a_good),
        .a_line(hud_a_line), .a_ready(hud_a_ready),
        .b_take(hud_b_take), .b_slice(hud_b_slice), .b_marker(hud_b_marker), .b_good(hud_b_good),
        .b_line(hud_b_line), .b_ready(hud_b_ready),
        .take_write(hud_take_write), .take_buf(hud_take_buf), .take_seq(hud_take_seq),
        .frame_open(hud_frame_open),
        .a_retire(hud_a_retire), .a_retire_slice(hud_a_retire_slice), .a_retire_counts(hud_a_retire_counts),
        .b_retire(hud_b_retire), .b_retire_slice(hud_b_retire_slice), .b_retire_counts(hud_b_retire_counts),
        .latch(hud_fetch_s && hud_fetch_s_data[11]),
        .latch_valid(hud_latch_valid), .latch_buf(hud_latch_buf), .latch_seq(hud_latch_seq),
        .commit(hud_st_commit), .lgf_valid(hud_st_lgf_valid));

    // bank controllers and phys
    wire [2:0]  a_stage_we, b_stage_we;
    wire [9:0]  a_stage_addr, b_stage_addr;
    wire [15:0] a_stage_data, b_stage_data;
    wire        a_cl_done, b_cl_done, a_hud_done, b_hud_done;
    wire [1:0]  a_cl_bad, b_cl_bad, a_hud_bad, b_hud_bad;
    wire        a_cl_retry, b_cl_retry, a_cl_fail, b_cl_fail;
    wire        a_hud_retry, b_hud_retry, a_hud_fail, b_hud_fail;

    wire [1:0] cl_take_v;
    wire [3:0] cl_slice_v;
    wire [1:0] cl_marker_v;
    wire [1:0] cl_good_v;
    wire [19:0] cl_line_v;
    wire [1:0] cl_retire_v;
    wire [3:0] cl_retire_slice_v;
    wire [1:0] cl_retire_counts_v;
    wire [1:0] hud_take_v;
    wire [3:0] hud_slice_v;
    wire [1:0] hud_marker_v;
    wire [1:0] hud_good_v;
    wire [19:0] hud_line_v;
    wire [1:0] hud_retire_v;
    wire [3:0] hud_retire_slice_v;
    wire [1:0] hud_retire_counts_v;
    wire [1:0] cl_done_v;
    wire [3:0] cl_bad_v;
    wire [1:0] hud_done_v;
    wire [3:0] hud_bad_v;
    wire [5:0] stage_we_v;
    wire [19:0] stage_addr_v;
    wire [31:0] stage_data_v;
    wire [1:0] cl_retry_v;
    wire [1:0] cl_fail_v;
    wire [1:0] hud_retry_v;
    wire [1:0] hud_fail_v;

    assign {cl_b_take, cl_a_take}       = cl_take_v;
    assign {cl_b_slice, cl_a_slice}     = cl_slice_v;
    assign {cl_b_marker, cl_a_marker}   = cl_marker_v;
    assign {cl_b_good, cl_a_good}       = cl_good_v;
    assign {cl_b_line, cl_a_line}       = cl_line_v;
    assign {cl_b_retire, cl_a_retire}   = cl_retire_v;
    assign {cl_b_retire_slice, cl_a_retire_slice}   = cl_retire_slice_v;
    assign {cl_b_retire_counts, cl_a_retire_counts} = cl_retire_counts_v;
    assign {hud_b_take, hud_a_take}     = hud_take_v;
    assign {hud_b_slice, hud_a_slice}   = hud_slice_v;
    assign {hud_b_marker, hud_a_marker} = hud_marker_v;
    assign {hud_b_good, hud_a_good}     = hud_good_v;
    assign {hud_b_line, hud_a_line}     = hud_line_v;
    assign {hud_b_retire, hud_a_retire} = hud_retire_v;
    assign {hud_b_retire_slice, hud_a_retire_slice}   = hud_retire_slice_v;
    assign {hud_b_retire_counts, hud_a_retire_counts} = hud_retire_counts_v;
    assign {b_cl_done, a_cl_done}       = cl_done_v;
    assign {b_cl_bad, a_cl_bad}         = cl_bad_v;
    assign {b_hud_done, a_hud_done}     = hud_done_v;
    assign {b_hud_bad, a_hud_bad}       = hud_bad_v;
    assign {b_stage_we, a_stage_we}     = stage_we_v;
    assign {b_stage_addr, a_stage_addr} = stage_addr_v;
    assign {b_stage_data, a_stage_data} = stage_data_v;
    assign {b_cl_retry, a_cl_retry}     = cl_retry_v;
    assign {b_cl_fail, a_cl_fail}       = cl_fail_v;
    assign {b_hud_retry, a_hud_retry}   = hud_retry_v;
    assign {b_hud_fail, a_hud_fail}     = hud_fail_v;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_bank
            wire [20:0] phy_addr;
            wire        phy_select, phy_write, phy_drive;
            wire [15:0] phy_wdata, phy_rdata;
            wire [2:0]  ren;

            mem_bank #(.BANK(i), .CI_RASTER(CI_RASTER)) u_bank (
                .clk(clk_sram), .rst(rst_sram),
                .wf_rdata({hud_wf_rdata[17*i +: 17], cl_wf_rdata[34*i +: 34]}),
                .wf_rempty({hud_wf_rempty[i], cl_wf_rempty[2*i +: 2]}),
                .wf_rlevel({hud_wf_rlevel[11*i +: 11], cl_wf_rlevel[22*i +: 22]}),
                .wf_ren(ren),
                .cl_take(cl_take_v[1*i +: 1]),
                .cl_take_slice(cl_slice_v[2*i +: 2]),
                .cl_take_marker(cl_marker_v[1*i +: 1]),
                .cl_take_good(cl_good_v[1*i +: 1]),
                .cl_take_line(cl_line_v[10*i +: 10]),
                .cl_take_ready(i ? cl_b_ready : cl_a_ready),
                .cl_take_write(cl_take_write), .cl_take_buf(cl_take_buf), .cl_take_seq(cl_take_seq),
                .cl_frame_open(cl_frame_open),
                .cl_retire(cl_retire_v[1*i +: 1]),
                .cl_retire_slice(cl_retire_slice_v[2*i +: 2]),
                .cl_retire_counts(cl_retire_counts_v[1*i +: 1]),
                .cl_latch_valid(cl_latch_valid), .cl_latch_buf(cl_latch_buf), .cl_latch_seq(cl_latch_seq),
                .hud_take(hud_take_v[1*i +: 1]),
                .hud_take_slice(hud_slice_v[2*i +: 2]),
                .hud_take_marker(hud_marker_v[1*i +: 1]),
                .hud_take_good(hud_good_v[1*i +: 1]),
                .hud_take_line(hud_line_v[10*i +: 10]),
                .hud_take_ready(i ? hud_b_ready : hud_a_ready),
                .hud_take_write(hud_take_write), .hud_take_buf(hud_take_buf), .hud_take_seq(hud_take_seq),
                .hud_frame_open(hud_frame_open),
                .hud_retire(hud_retire_v[1*i +: 1]),
                .hud_retire_slice(hud_retire_slice_v[2*i +: 2]),
                .hud_retire_counts(hud_retire_counts_v[1*i +: 1]),
                .hud_latch_valid(hud_latch_valid), .hud_latch_buf(hud_latch_buf), .hud_latch_seq(hud_latch_seq),
                .cl_fetch(cl_fetch_s), .cl_fetch_line(cl_fetch_s_data[9:0]), .cl_fetch_slot(cl_fetch_s_data[10]),
                .cl_fetch_done(cl_done_v[1*i +: 1]), .cl_fetch_bad(cl_bad_v[2*i +: 2]),
                .hud_fetch(hud_fetch_s), .hud_fetch_line(hud_fetch_s_data[9:0]), .hud_fetch_slot(hud_fetch_s_data[10]),
                .hud_fetch_done(hud_done_v[1*i +: 1]), .hud_fetch_bad(hud_bad_v[2*i +: 2]),
                .stage_we(stage_we_v[3*i +: 3]),
                .stage_addr(stage_addr_v[10*i +: 10]),
                .stage_data(stage_data_v[16*i +: 16]),
                .cl_crc_retry(cl_retry_v[1*i +: 1]), .cl_crc_fail(cl_fail_v[1*i +: 1]),
                .hud_crc_retry(hud_retry_v[1*i +: 1]), .hud_crc_fail(hud_fail_v[1*i +: 1]),
                .phy_addr(phy_addr), .phy_select(phy_select), .phy_write(phy_write),
                .phy_wdata(phy_wdata), .phy_drive(phy_drive), .phy_rdata(phy_rdata));

            if (i == 0) begin : g_pins_a
                assign cl_wf_ren[1:0] = ren[1:0];
                assign hud_wf_ren[0]  = ren[2];
                mem_phy u_phy (
                    .clk(clk_sram), .rst(rst_sram),
                    .addr(phy_addr), .select(phy_select), .write(phy_write),
                    .wdata(phy_wdata), .drive(phy_drive), .rdata(phy_rdata),
                    .sr_addr(sra_addr), .sr_dq(sra_dq), .sr_clk(sra_clk), .sr_ce_n(sra_ce_n), .sr_we_n(sra_we_n));
            end else begin : g_pins_b
                assign cl_wf_ren[3:2] = ren[1:0];
                assign hud_wf_ren[1]  = ren[2];
                mem_phy u_phy (
                    .clk(clk_sram), .rst(rst_sram),
                    .addr(phy_addr), .select(phy_select), .write(phy_write),
                    .wdata(phy_wdata), .drive(phy_drive), .rdata(phy_rdata),
                    .sr_addr(srb_addr), .sr_dq(srb_dq), .sr_clk(srb_clk), .sr_ce_n(srb_ce_n), .sr_we_n(srb_we_n));
            end
        end
    endgenerate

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

    // decoded lines are valid while a frame is latched and the codec runs
    reg cl_dl_ok_s, hud_dl_ok_s;
    always @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            cl_dl_ok_s  <= 1'b0;
            hud_dl_ok_s <= 1'b0;
        end else begin
            cl_dl_ok_s  <= cl_latch_valid && !codec_rst_s;
            hud_dl_ok_s <= hud_latch_valid && !codec_rst_s;
        end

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

endmodule
