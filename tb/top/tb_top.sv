module tb_top #(
    parameter CI_RASTER = 1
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
    output wire        cfg_program_n,
    input  wire [6:0]  force_reset,
    input  wire [1:0]  limp_preset,
    input  wire [3:0]  limp_preset_state,
    output wire [3:0]  limp_state,
    output wire [6:0]  domain_reset,
    output wire [1:0]  commit,
    output wire        store_probed,
    output wire [1:0]  commit_buffer,
    output wire [1:0]  latch,
    output wire [1:0]  latch_valid,
    output wire [3:0]  latch_code,
    output wire [1:0]  sv_hold,
    output wire [1:0]  verdict_valid,
    output wire [1:0]  verdict_good,
    output wire [9:0]  verdict_cause,
    output wire [63:0] verdict_counter,
    output wire [1:0]  aligned,
    output wire [1:0]  locked,
    output wire [1:0]  dl_valid,
    output wire [1:0]  overrun,
    output wire [1:0]  pattern_error,
    output wire [1:0]  lanes_centred,
    output wire        rx_status_probed
);

    // internal probes, of which commit, commit_buffer and latch are only
    // compared with the scoreboard's prediction
    assign domain_reset = {dut.rst_rx_hud, dut.rst_rx_cl, dut.rst_out_hud, dut.rst_out_cl,
                           dut.rst_sram, dut.rst_codec, dut.rst_ctrl};
    assign commit  = {dut.hud_st_commit, dut.cl_st_commit};
`ifdef NO_INCLUDES
    // the synthesized netlist keeps no frame store hierarchy
    assign store_probed  = 1'b0;
    assign commit_buffer = 2'b00;
    assign latch         = 2'b00;
    assign latch_valid   = 2'b00;
    assign latch_code    = 4'd0;
`else
    assign store_probed  = 1'b1;
    assign commit_buffer = {dut.u_codec.u_sram.u_hud_store.lgf_buf, dut.u_codec.u_sram.u_cl_store.lgf_buf};
    assign latch         = {dut.u_codec.u_sram.u_hud_store.latch, dut.u_codec.u_sram.u_cl_store.latch};
    assign latch_valid   = {dut.u_codec.u_sram.u_hud_store.latch_valid, dut.u_codec.u_sram.u_cl_store.latch_valid};
    assign latch_code    = {dut.u_codec.u_sram.u_hud_store.latch_code, dut.u_codec.u_sram.u_cl_store.latch_code};
`endif
    assign sv_hold = {dut.hud_sv_hold, dut.cl_sv_hold};
    assign verdict_valid   = {dut.hud_verdict_valid, dut.cl_verdict_valid};
    assign verdict_good    = {dut.hud_verdict_good, dut.cl_verdict_good};
    assign verdict_cause   = {dut.hud_verdict_cause, dut.cl_verdict_cause};
    assign verdict_counter = {dut.hud_verdict_counter, dut.cl_verdict_counter};
    assign aligned = {dut.hud_aligned, dut.cl_aligned};
    assign locked  = {dut.hud_ot_locked, dut.cl_ot_locked};
    assign dl_valid = {dut.hud_dl_valid, dut.cl_dl_valid};
    assign overrun  = {dut.tt_hud_overrun, dut.tt_cl_overrun};

    // limp-home loader state, {hud index, hud valid, cl index, cl valid}. a preload
    // of the sram models comes with this state written into the loader registers on
    // the rising edge of the panel's preset bit, in place of the load over spi
`ifdef NO_INCLUDES
    assign limp_state = 4'd0;
`else
    assign limp_state = {dut.u_supervisor.u_limp.hud_index, dut.u_supervisor.u_limp.hud_valid,
                         dut.u_supervisor.u_limp.cl_index, dut.u_supervisor.u_limp.cl_valid};

    always @(posedge limp_preset[0]) begin
        dut.u_supervisor.u_limp.cl_valid <= limp_preset_state[0];
        dut.u_supervisor.u_limp.cl_index <= limp_preset_state[1];
    end

    always @(posedge limp_preset[1]) begin
        dut.u_supervisor.u_limp.hud_valid <= limp_preset_state[2];
        dut.u_supervisor.u_limp.hud_index <= limp_preset_state[3];
    end
`endif

    // training status, probed inside rx_panel. TB_NO_RX_STATUS builds the testbench
    // against a receiver that has no such ports, and the checks on it then fail
`ifdef TB_NO_RX_STATUS
    assign pattern_error    = 2'b00;
    assign lanes_centred    = 2'b00;
    assign rx_status_probed = 1'b0;
`else
    assign pattern_error    = {dut.u_rx_hud.pattern_error, dut.u_rx_cl.pattern_error};
    assign lanes_centred    = {dut.u_rx_hud.lanes_centred, dut.u_rx_cl.lanes_centred};
    assign rx_status_probed = 1'b1;
`endif

    bridge_top #(.CI_RASTER(CI_RASTER)) dut (
        .osc_25m(osc_25m), .reset_n(reset_n),
        .cl_a_rx_clk(cl_a_rx_clk), .cl_a_rx_data(cl_a_rx_data),
        .cl_b_rx_clk(cl_b_rx_clk), .cl_b_rx_data(cl_b_rx_data),
        .hud_rx_clk(hud_rx_clk), .hud_rx_data(hud_rx_data),
        .cl_a_tx_clk(cl_a_tx_clk), .cl_a_tx_data(cl_a_tx_data),
        .cl_b_tx_clk(cl_b_tx_clk), .cl_b_tx_data(cl_b_tx_data),
        .hud_tx_clk(hud_tx_clk), .hud_tx_data(hud_tx_data),
        .sra_addr(sra_addr), .sra_dq(sra_dq), .sra_dqp(sra_dqp), .sra_clk(sra_clk),
        .sra_ce_n(sra_ce_n), .sra_we_n(sra_we_n), .sra_cen_n(sra_cen_n), .sra_oe_n(sra_oe_n),
        .sra_adv_ld_n(sra_adv_ld_n), .sra_bw_n(sra_bw_n), .sra_zz(sra_zz), .sra_mode(sra_mode),
        .sra_ce2(sra_ce2), .sra_ce3_n(sra_ce3_n),
        .srb_addr(srb_addr), .srb_dq(srb_dq), .srb_clk(srb_clk), .srb_ce_n(srb_ce_n), .srb_we_n(srb_we_n),
        .srb_cen_n(srb_cen_n), .srb_oe_n(srb_oe_n),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .fault_n(fault_n), .irq_n(irq_n), .cfg_program_n(cfg_program_n)
    );

    // board pull-up of PROGRAMN
    pullup (cfg_program_n);

    // reset request of one domain goes to the input of its reset synchronizer,
    // so the release still comes on the domain's own clock
`define TB_FORCE(bit_index, path) \
    always @(force_reset[bit_index]) \
        if (force_reset[bit_index]) force path = 1'b1; \
        else release path;

`ifdef RST_PATH_CTRL
    `TB_FORCE(0, `RST_PATH_CTRL)
`endif
`ifdef RST_PATH_CODEC
    `TB_FORCE(1, `RST_PATH_CODEC)
`endif
`ifdef RST_PATH_SRAM
    `TB_FORCE(2, `RST_PATH_SRAM)
`endif
`ifdef RST_PATH_OUT_CL
    `TB_FORCE(3, `RST_PATH_OUT_CL)
`endif
`ifdef RST_PATH_OUT_HUD
    `TB_FORCE(4, `RST_PATH_OUT_HUD)
`endif
`ifdef RST_PATH_RX_CL
    `TB_FORCE(5, `RST_PATH_RX_CL)
`endif
`ifdef RST_PATH_RX_HUD
    `TB_FORCE(6, `RST_PATH_RX_HUD)
`endif

endmodule
