module telltale_unit #(
    parameter CI_RASTER    = 0,
    parameter CL_H_ACTIVE  = CI_RASTER == 1 ? 128 : 1920,
    parameter CL_V_ACTIVE  = CI_RASTER ? 32  : 720,
    parameter HUD_H_ACTIVE = CI_RASTER == 1 ? 64  : 1280,
    parameter HUD_V_ACTIVE = CI_RASTER ? 32  : 480,
    parameter OV_LATENCY   = 4
) (
    input  wire        clk_out_cl,
    input  wire        rst_out_cl,
    input  wire        cl_vid_de,
    input  wire        cl_vid_hs,
    input  wire        cl_vid_vs,
    input  wire [10:0] cl_vid_x,
    input  wire [9:0]  cl_vid_y,
    input  wire [47:0] cl_vid_data,
    output wire        cl_ovl_de,
    output wire        cl_ovl_hs,
    output wire        cl_ovl_vs,
    output wire [47:0] cl_ovl_data,
    output wire        cl_ovl_drawn,

    input  wire        clk_out_hud,
    input  wire        rst_out_hud,
    input  wire        hud_vid_de,
    input  wire        hud_vid_hs,
    input  wire        hud_vid_vs,
    input  wire [10:0] hud_vid_x,
    input  wire [9:0]  hud_vid_y,
    input  wire [23:0] hud_vid_data,
    output wire        hud_ovl_de,
    output wire        hud_ovl_hs,
    output wire        hud_ovl_vs,
    output wire [23:0] hud_ovl_data,
    output wire        hud_ovl_drawn,

    input  wire        clk_ctrl,
    input  wire        rst_ctrl,
    input  wire        tt_cl_slot_valid,
    output wire        tt_cl_slot_ready,
    input  wire        tt_hud_slot_valid,
    output wire        tt_hud_slot_ready,
    input  wire [4:0]  tt_slot_index,
    input  wire [50:0] tt_slot_data,
    input  wire        tt_icon_valid,
    output wire        tt_icon_ready,
    input  wire [14:0] tt_icon_addr,
    input  wire [15:0] tt_icon_data,
    output wire        tt_cl_overrun,
    output wire        tt_hud_overrun
);

    // slot copies, one whole slot per handshake
    wire        cl_slot_valid, hud_slot_valid;
    wire [55:0] cl_slot_word, hud_slot_word;

    sync_word #(.WIDTH(56)) u_cl_slot (
        .src_clk   (clk_ctrl),
        .src_rst   (rst_ctrl),
        .src_valid (tt_cl_slot_valid),
        .src_data  ({tt_slot_index, tt_slot_data}),
        .src_ready (tt_cl_slot_ready),
        .dst_clk   (clk_out_cl),
        .dst_rst   (rst_out_cl),
        .dst_valid (cl_slot_valid),
        .dst_data  (cl_slot_word)
    );

    sync_word #(.WIDTH(56)) u_hud_slot (
        .src_clk   (clk_ctrl),
        .src_rst   (rst_ctrl),
        .src_valid (tt_hud_slot_valid),
        .src_data  ({tt_slot_index, tt_slot_data}),
        .src_ready (tt_hud_slot_ready),
        .dst_clk   (clk_out_hud),
        .dst_rst   (rst_out_hud),
        .dst_valid (hud_slot_valid),
        .dst_data  (hud_slot_word)
    );

    // both sides of the icon queue reset together, because a reset of one
    // side alone would leave the pointers disagreeing
    wire icon_wrst, icon_rrst;

    reset_sync u_icon_wrst (.clk(clk_ctrl),    .rst_in(rst_ctrl | rst_out_hud), .rst_out(icon_wrst));
    reset_sync u_icon_rrst (.clk(clk_out_hud), .rst_in(rst_ctrl | rst_out_hud), .rst_out(icon_rrst));

    wire        icon_full, icon_empty;
    wire [4:0]  icon_wlevel, icon_rlevel;
    wire [30:0] icon_word;
    wire        hud_rd_en;
    wire        icon_we = !icon_empty && !hud_rd_en;

    async_fifo #(.WIDTH(31), .DEPTH_LOG2(4)) u_icon_fifo (
        .wclk   (clk_ctrl),
        .wrst   (icon_wrst),
        .wen    (tt_icon_valid && tt_icon_ready),
        .wdata  ({tt_icon_addr, tt_icon_data}),
        .wfull  (icon_full),
        .wlevel (icon_wlevel),
        .rclk   (clk_out_hud),
        .rrst   (icon_rrst),
        .ren    (icon_we),
        .rdata  (icon_word),
        .rempty (icon_empty),
        .rlevel (icon_rlevel)
    );

    assign tt_icon_ready = !icon_full && !icon_wrst;

    // icon store, port a cluster, port b hud reads first then icon writes
    reg  [15:0] icons [0:32767];
    wire        cl_rd_en;
    wire [14:0] cl_rd_addr, hud_rd_addr;
    reg  [15:0] cl_rd_data, hud_rd_data;
    wire [14:0] port_b_addr = hud_rd_en ? hud_rd_addr : icon_word[30:16];

    always @(posedge clk_out_cl)
        if (cl_rd_en)
            cl_rd_data <= icons[cl_rd_addr];

    always @(posedge clk_out_hud) begin
        if (icon_we)
            icons[port_b_addr] <= icon_word[15:0];
        if (hud_rd_en)
            hud_rd_data <= icons[port_b_addr];
    end

    reg icon_written;

    always @(posedge clk_out_hud or posedge rst_out_hud)
        if (rst_out_hud)
            icon_written <= 1'b0;
        else
            icon_written <= icon_we;

    wire icon_changed_cl;

    pulse_cross u_icon_changed (
        .src_clk(clk_out_hud), .src_rst(rst_out_hud), .src_pulse(icon_written),
        .dst_clk(clk_out_cl), .dst_rst(rst_out_cl),
        .dst_pulse(icon_changed_cl)
    );

    // compositors
    wire cl_overrun, hud_overrun;

    telltale_compositor #(
        .PPC        (2),
        .H_ACTIVE   (CL_H_ACTIVE),
        .V_ACTIVE   (CL_V_ACTIVE),
        .OV_LATENCY (OV_LATENCY)
    ) u_cl (
        .clk          (clk_out_cl),
        .rst          (rst_out_cl),
        .slot_valid   (cl_slot_valid),
        .slot_index   (cl_slot_word[55:51]),
        .slot_data    (cl_slot_word[50:0]),
        .icon_changed (icon_changed_cl),
        .icon_rd_en   (cl_rd_en),
        .icon_rd_addr (cl_rd_addr),
        .icon_rd_data (cl_rd_data),
        .vid_de       (cl_vid_de),
        .vid_hs       (cl_vid_hs),
        .vid_vs       (cl_vid_vs),
        .vid_x        (cl_vid_x),
        .vid_y        (cl_vid_y),
        .vid_data     (cl_vid_data),
        .ovl_de       (cl_ovl_de),
        .ovl_hs       (cl_ovl_hs),
        .ovl_vs       (cl_ovl_vs),
        .ovl_data     (cl_ovl_data),
        .ovl_drawn    (cl_ovl_drawn),
        .overrun      (cl_overrun)
    );

    telltale_compositor #(
        .PPC        (1),
        .H_ACTIVE   (HUD_H_ACTIVE),
        .V_ACTIVE   (HUD_V_ACTIVE),
        .OV_LATENCY (OV_LATENCY)
    ) u_hud (
        .clk          (clk_out_hud),
        .rst          (rst_out_hud),
        .slot_valid   (hud_slot_valid),
        .slot_index   (hud_slot_word[55:51]),
        .slot_data    (hud_slot_word[50:0]),
        .icon_changed (icon_written),
        .icon_rd_en   (hud_rd_en),
        .icon_rd_addr (hud_rd_addr),
        .icon_rd_data (hud_rd_data),
        .vid_de       (hud_vid_de),
        .vid_hs       (hud_vid_hs),
        .vid_vs       (hud_vid_vs),
        .vid_x        (hud_vid_x),
        .vid_y        (hud_vid_y),
        .vid_data     (hud_vid_data),
        .ovl_de       (hud_ovl_de),
        .ovl_hs       (hud_ovl_hs),
        .ovl_vs       (hud_ovl_vs),
        .ovl_data     (hud_ovl_data),
        .ovl_drawn    (hud_ovl_drawn),
        .overrun      (hud_overrun)
    );

    // overrun flags to the control clock
    pulse_cross u_cl_overrun (
        .src_clk(clk_out_cl), .src_rst(rst_out_cl), .src_pulse(cl_overrun),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl),
        .dst_pulse(tt_cl_overrun)
    );

    pulse_cross u_hud_overrun (
        .src_clk(clk_out_hud), .src_rst(rst_out_hud), .src_pulse(hud_overrun),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl),
        .dst_pulse(tt_hud_overrun)
    );

endmodule
