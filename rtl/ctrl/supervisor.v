module supervisor #(
    parameter CI_RASTER            = 0,
    parameter [31:0] USERCODE      = 32'h0000_0000,
    parameter CL_LINK_KHZ          = 46800,
    parameter HUD_LINK_KHZ         = 42000,
    parameter CL_FRAME_REF_CYCLES  = CI_RASTER == 2 ? 23889 : CI_RASTER ? 3077 : 416667,
    parameter HUD_FRAME_REF_CYCLES = CI_RASTER == 2 ? 35833 : CI_RASTER ? 4267 : 416667
) (
    input  wire        clk_ctrl,
    input  wire        rst_ctrl,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output reg         fault_n,
    output reg         irq_n,
    output reg         reboot_request,

    output reg  [23:0] ref_time_gray,

    input  wire        pll_ur_lock,
    input  wire        pll_lr_lock,

    input  wire        clk_rx_cl,
    input  wire        rst_rx_cl,
    input  wire        cl_rx_pll_lock,
    input  wire        cl_verdict_valid,
    input  wire        cl_verdict_good,
    input  wire [4:0]  cl_verdict_cause,
    input  wire [31:0] cl_verdict_counter,
    input  wire        cl_frame_start,
    input  wire        cl_aligned,
    input  wire        cl_pattern_error,
    input  wire        cl_lanes_centred,
    input  wire [2:0]  cl_pattern_fault,
    input  wire        clk_out_cl,
    input  wire        rst_out_cl,
    input  wire        cl_ot_boundary,
    input  wire        cl_ot_locked,
    output wire        cl_sv_hold,

    input  wire        clk_rx_hud,
    input  wire        rst_rx_hud,
    input  wire        hud_rx_pll_lock,
    input  wire        hud_verdict_valid,
    input  wire        hud_verdict_good,
    input  wire [4:0]  hud_verdict_cause,
    input  wire [31:0] hud_verdict_counter,
    input  wire        hud_frame_start,
    input  wire        hud_aligned,
    input  wire        hud_pattern_error,
    input  wire        hud_lanes_centred,
    input  wire [2:0]  hud_pattern_fault,
    input  wire        clk_out_hud,
    input  wire        rst_out_hud,
    input  wire        hud_ot_boundary,
    input  wire        hud_ot_locked,
    output wire        hud_sv_hold,

    input  wire        clk_sram,
    input  wire        rst_sram,
    input  wire        cl_st_commit,
    input  wire        cl_st_lgf_valid,
    input  wire        cl_st_crc_retry,
    input  wire        cl_st_crc_fail,
    input  wire        hud_st_commit,
    input  wire        hud_st_lgf_valid,
    input  wire        hud_st_crc_retry,
    input  wire        hud_st_crc_fail,
    input  wire        cl_limp_latched,
    input  wire        cl_limp_latched_index,
    input  wire        hud_limp_latched,
    input  wire        hud_limp_latched_index,
    input  wire        cl_limp_committed,
    input  wire        hud_limp_committed,

    output wire        cl_limp_show,
    output wire        cl_limp_show_index,
    output wire        hud_limp_show,
    output wire        hud_limp_show_index,
    output wire [1:0]  lh_fifo_wen,
    output wire [18:0] lh_fifo_wdata,
    input  wire [1:0]  lh_fifo_full,
    input  wire [1:0]  lh_fifo_idle,

    output wire [2:0]  cl_pattern_select,
    output wire [23:0] cl_pattern_colour,
    output wire [2:0]  hud_pattern_select,
    output wire [23:0] hud_pattern_colour,
    input  wire        cl_sig_valid,
    input  wire [52:0] cl_sig_data,
    input  wire        hud_sig_valid,
    input  wire [52:0] hud_sig_data,
    output wire [1:0]  bt_run,
    input  wire [1:0]  bt_status_valid,
    input  wire [159:0] bt_status,

    output reg         tt_cl_slot_valid,
    input  wire        tt_cl_slot_ready,
    output reg         tt_hud_slot_valid,
    input  wire        tt_hud_slot_ready,
    output reg  [4:0]  tt_slot_index,
    output reg  [50:0] tt_slot_data,
    output reg         tt_icon_valid,
    input  wire        tt_icon_ready,
    output reg  [14:0] tt_icon_addr,
    output reg  [15:0] tt_icon_data,
    input  wire        tt_cl_overrun,
    input  wire        tt_hud_overrun
);

    localparam ID = 32'h4344_4231;

    // reference time
    reg [23:0] ref_time;
    wire [23:0] ref_time_next = ref_time + 24'd1;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            ref_time      <= 24'd0;
            ref_time_gray <= 24'd0;
        end else begin
            ref_time      <= ref_time_next;
            ref_time_gray <= ref_time_next ^ (ref_time_next >> 1);
        end

    // pll locks
    wire [3:0] lock_s;

    sync_bit u_lock_ul (.clk(clk_ctrl), .rst(rst_ctrl), .d(cl_rx_pll_lock),  .q(lock_s[0]));
    sync_bit u_lock_ll (.clk(clk_ctrl), .rst(rst_ctrl), .d(hud_rx_pll_lock), .q(lock_s[1]));
    sync_bit u_lock_ur (.clk(clk_ctrl), .rst(rst_ctrl), .d(pll_ur_lock),     .q(lock_s[2]));
    sync_bit u_lock_lr (.clk(clk_ctrl), .rst(rst_ctrl), .d(pll_lr_lock),     .q(lock_s[3]));

    // spi slave
    wire        spi_start, wr_strobe, rd_strobe, rd_first;
    wire [23:0] wr_addr, rd_addr;
    wire [7:0]  wr_data;
    reg  [7:0]  rd_data;

    spi_slave u_spi (
        .clk       (clk_ctrl),
        .rst       (rst_ctrl),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .start     (spi_start),
        .wr_strobe (wr_strobe),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_strobe (rd_strobe),
        .rd_first  (rd_first),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data)
    );

    // write assembly, a register is written with its last byte
    reg  [23:0] wr_bytes;
    reg  [7:0]  icon_byte;
    wire [31:0] wr_word = {wr_bytes, wr_data};

    wire wr_icon  = wr_addr[23:16] == 8'h01;
    wire wr_reg   = wr_strobe && wr_addr[23:12] == 12'h000 && wr_addr[1:0] == 2'd3;
    wire wr_slot  = wr_strobe && wr_addr[23:9] == 15'h0008 && wr_addr[1:0] == 2'd3;
    wire [6:0] wr_slot_word = wr_addr[8:2];

    wire wr_control    = wr_reg && wr_addr[11:2] == 10'h001;
    wire wr_pll        = wr_reg && wr_addr[11:2] == 10'h002;
    wire wr_irq_status = wr_reg && wr_addr[11:2] == 10'h003;
    wire wr_irq_enable = wr_reg && wr_addr[11:2] == 10'h004;
    wire wr_reboot     = wr_reg && wr_addr[11:2] == 10'h006;
    wire wr_cl_fault   = wr_reg && wr_addr[11:2] == 10'h041;
    wire wr_cl_pattern = wr_reg && wr_addr[11:2] == 10'h047;
    wire wr_hud_fault  = wr_reg && wr_addr[11:2] == 10'h081;
    wire wr_hud_pattern = wr_reg && wr_addr[11:2] == 10'h087;
    wire wr_lh_command = wr_reg && wr_addr[11:2] == 10'h008;
    wire wr_lh_crc     = wr_reg && wr_addr[11:2] == 10'h009;
    wire wr_lh_window  = wr_strobe && wr_addr[23:21] == 3'b001;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            wr_bytes      <= 24'd0;
            icon_byte     <= 8'd0;
            tt_icon_valid <= 1'b0;
            tt_icon_addr  <= 15'd0;
            tt_icon_data  <= 16'd0;
        end else begin
            tt_icon_valid <= 1'b0;
            if (spi_start) begin
                wr_bytes  <= 24'd0;
                icon_byte <= 8'd0;
            end else if (wr_strobe) begin
                case (wr_addr[1:0])
                    2'd0: wr_bytes[23:16] <= wr_data;
                    2'd1: wr_bytes[15:8]  <= wr_data;
                    2'd2: wr_bytes[7:0]   <= wr_data;
                    default: ;
                endcase
                if (wr_icon && !wr_addr[0])
                    icon_byte <= wr_data;
                if (wr_icon && wr_addr[0]) begin
                    tt_icon_valid <= 1'b1;
                    tt_icon_addr  <= wr_addr[15:1];
                    tt_icon_data  <= {icon_byte, wr_data};
                end
            end
        end

    // reboot request
    // the key must reach REBOOT twice with no other write byte in between,
    // so one stray write or a runaway burst never pulls PROGRAMN
    localparam [31:0] REBOOT_KEY = 32'h5242_4F54;

    reg  reboot_armed;
    wire wr_elsewhere = wr_strobe && wr_addr[23:2] != 22'h000006;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            reboot_armed   <= 1'b0;
            reboot_request <= 1'b0;
        end else if (wr_reboot) begin
            reboot_armed <= wr_word == REBOOT_KEY && !reboot_armed;
            if (wr_word == REBOOT_KEY && reboot_armed)
                reboot_request <= 1'b1;
        end else if (wr_elsewhere)
            reboot_armed <= 1'b0;

    // receiver training status
    wire cl_pattern_s, hud_pattern_s, cl_centred_s, hud_centred_s;

    pulse_cross u_cl_pattern (
        .src_clk(clk_rx_cl), .src_rst(rst_rx_cl), .src_pulse(cl_pattern_error),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(cl_pattern_s)
    );

    pulse_cross u_hud_pattern (
        .src_clk(clk_rx_hud), .src_rst(rst_rx_hud), .src_pulse(hud_pattern_error),
        .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_pulse(hud_pattern_s)
    );

    sync_bit u_cl_centred  (.clk(clk_ctrl), .rst(rst_ctrl), .d(cl_lanes_centred),  .q(cl_centred_s));
    sync_bit u_hud_centred (.clk(clk_ctrl), .rst(rst_ctrl), .d(hud_lanes_centred), .q(hud_centred_s));

    // sticky pattern faults
    // each bit is synchronized alone, so a read can see one bit set before
    // another that rose in the same receiver cycle
    wire [2:0] cl_pattern_fault_s, hud_pattern_fault_s;

    genvar fault_bit;
    generate
        for (fault_bit = 0; fault_bit < 3; fault_bit = fault_bit + 1) begin : pattern_fault_sync
            sync_bit u_cl  (.clk(clk_ctrl), .rst(rst_ctrl), .d(cl_pattern_fault[fault_bit]),  .q(cl_pattern_fault_s[fault_bit]));
            sync_bit u_hud (.clk(clk_ctrl), .rst(rst_ctrl), .d(hud_pattern_fault[fault_bit]), .q(hud_pattern_fault_s[fault_bit]));
        end
    endgenerate

    // a write clears a count, and an error in the same cycle still counts
    reg [15:0] cl_pattern_count, hud_pattern_count;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            cl_pattern_count  <= 16'd0;
            hud_pattern_count <= 16'd0;
        end else begin
            if (wr_cl_pattern)
                cl_pattern_count <= {15'd0, cl_pattern_s};
            else if (cl_pattern_s && cl_pattern_count != 16'hFFFF)
                cl_pattern_count <= cl_pattern_count + 16'd1;

            if (wr_hud_pattern)
                hud_pattern_count <= {15'd0, hud_pattern_s};
            else if (hud_pattern_s && hud_pattern_count != 16'hFFFF)
                hud_pattern_count <= hud_pattern_count + 16'd1;
        end

    // control registers
    reg  [1:0] control;
    reg  [3:0] pll_lost;
    reg  [3:0] lock_q;
    reg  [9:0] irq_status;
    reg  [9:0] irq_enable;
    reg        icon_drop;

    wire cl_fault_event, hud_fault_event, cl_mode_change, hud_mode_change;
    wire [3:0] lock_fall = lock_q & ~lock_s;

    wire [9:0] irq_set = {hud_pattern_s, cl_pattern_s,
                          tt_hud_overrun, tt_cl_overrun, icon_drop, |lock_fall,
                          hud_mode_change, cl_mode_change,
                          hud_fault_event, cl_fault_event};

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            control    <= 2'd0;
            pll_lost   <= 4'd0;
            lock_q     <= 4'd0;
            irq_status <= 10'd0;
            irq_enable <= 10'd0;
            icon_drop  <= 1'b0;
            irq_n      <= 1'b1;
            fault_n    <= 1'b0;
        end else begin
            lock_q    <= lock_s;
            icon_drop <= tt_icon_valid && !tt_icon_ready;

            if (wr_control)
                control <= wr_word[1:0];
            if (wr_irq_enable)
                irq_enable <= wr_word[9:0];

            pll_lost   <= (pll_lost & ~(wr_pll ? wr_word[11:8] : 4'd0)) | lock_fall;
            irq_status <= (irq_status & ~(wr_irq_status ? wr_word[9:0] : 10'd0)) | irq_set;

            irq_n   <= ~|(irq_status & irq_enable);
            fault_n <= ~(cl_sv_hold | hud_sv_hold | ~lock_s[2] | ~lock_s[3]);
        end

    // panels
    wire [15:0] cl_status, hud_status;
    wire [7:0]  cl_fault, hud_fault;
    wire [31:0] cl_good, cl_faults, cl_retry, cl_fail, cl_lgf;
    wire [31:0] hud_good, hud_faults, hud_retry, hud_fail, hud_lgf;
    wire        cl_out_rst_seen, hud_out_rst_seen;

    panel_monitor #(
        .LINK_KHZ         (CL_LINK_KHZ),
        .FRAME_REF_CYCLES (CL_FRAME_REF_CYCLES)
    ) u_cl (
        .clk             (clk_ctrl),
        .rst             (rst_ctrl),
        .clk_rx          (clk_rx_cl),
        .rst_rx          (rst_rx_cl),
        .frame_start     (cl_frame_start),
        .verdict_valid   (cl_verdict_valid),
        .verdict_good    (cl_verdict_good),
        .verdict_cause   (cl_verdict_cause),
        .verdict_counter (cl_verdict_counter),
        .aligned         (cl_aligned),
        .clk_out         (clk_out_cl),
        .rst_out         (rst_out_cl),
        .ot_boundary     (cl_ot_boundary),
        .ot_locked       (cl_ot_locked),
        .clk_sram        (clk_sram),
        .rst_sram        (rst_sram),
        .st_commit       (cl_st_commit),
        .st_lgf_valid    (cl_st_lgf_valid),
        .st_crc_retry    (cl_st_crc_retry),
        .st_crc_fail     (cl_st_crc_fail),
        .force_hold      (control[0]),
        .fault_clear     (wr_cl_fault ? wr_word[7:0] : 8'd0),
        .sv_hold         (cl_sv_hold),
        .out_rst_seen    (cl_out_rst_seen),
        .status          (cl_status),
        .fault           (cl_fault),
        .good_count      (cl_good),
        .fault_count     (cl_faults),
        .retry_count     (cl_retry),
        .fail_count      (cl_fail),
        .lgf_counter     (cl_lgf),
        .fault_event     (cl_fault_event),
        .mode_change     (cl_mode_change)
    );

    panel_monitor #(
        .LINK_KHZ         (HUD_LINK_KHZ),
        .FRAME_REF_CYCLES (HUD_FRAME_REF_CYCLES)
    ) u_hud (
        .clk             (clk_ctrl),
        .rst             (rst_ctrl),
        .clk_rx          (clk_rx_hud),
        .rst_rx          (rst_rx_hud),
        .frame_start     (hud_frame_start),
        .verdict_valid   (hud_verdict_valid),
        .verdict_good    (hud_verdict_good),
        .verdict_cause   (hud_verdict_cause),
        .verdict_counter (hud_verdict_counter),
        .aligned         (hud_aligned),
        .clk_out         (clk_out_hud),
        .rst_out         (rst_out_hud),
        .ot_boundary     (hud_ot_boundary),
        .ot_locked       (hud_ot_locked),
        .clk_sram        (clk_sram),
        .rst_sram        (rst_sram),
        .st_commit       (hud_st_commit),
        .st_lgf_valid    (hud_st_lgf_valid),
        .st_crc_retry    (hud_st_crc_retry),
        .st_crc_fail     (hud_st_crc_fail),
        .force_hold      (control[1]),
        .fault_clear     (wr_hud_fault ? wr_word[7:0] : 8'd0),
        .sv_hold         (hud_sv_hold),
        .out_rst_seen    (hud_out_rst_seen),
        .status          (hud_status),
        .fault           (hud_fault),
        .good_count      (hud_good),
        .fault_count     (hud_faults),
        .retry_count     (hud_retry),
        .fail_count      (hud_fail),
        .lgf_counter     (hud_lgf),
        .fault_event     (hud_fault_event),
        .mode_change     (hud_mode_change)
    );

    // limp-home loader
    wire [25:0] lh_status;
    wire        sram_rst_seen;
    wire        test_start, test_busy;

    reset_sync u_sram_rst_seen (.clk(clk_ctrl), .rst_in(rst_sram), .rst_out(sram_rst_seen));

    limp_loader #(.CI_RASTER(CI_RASTER)) u_limp (
        .clk               (clk_ctrl),
        .rst               (rst_ctrl),
        .wr_command        (wr_lh_command),
        .wr_crc            (wr_lh_crc),
        .wr_word           (wr_word),
        .wr_window         (wr_lh_window),
        .wr_offset         (wr_addr[20:0]),
        .wr_data           (wr_data),
        .cl_committed      (cl_limp_committed),
        .hud_committed     (hud_limp_committed),
        .sram_rst          (sram_rst_seen),
        .test_start        (test_start),
        .test_busy         (test_busy),
        .cl_latched        (cl_limp_latched),
        .cl_latched_index  (cl_limp_latched_index),
        .hud_latched       (hud_limp_latched),
        .hud_latched_index (hud_limp_latched_index),
        .fifo_wen          (lh_fifo_wen),
        .fifo_wdata        (lh_fifo_wdata),
        .fifo_full         (lh_fifo_full),
        .fifo_idle         (lh_fifo_idle),
        .cl_show           (cl_limp_show),
        .cl_show_index     (cl_limp_show_index),
        .hud_show          (hud_limp_show),
        .hud_show_index    (hud_limp_show_index),
        .status            (lh_status)
    );

    // test pattern, signature and board test registers
    wire [31:0] bringup_value;
    wire        fetch_head = rd_strobe && (rd_first || rd_addr[1:0] == 2'd0);

    bringup_regs u_bringup (
        .clk                (clk_ctrl),
        .rst                (rst_ctrl),
        .write              (wr_reg),
        .write_addr         (wr_addr[11:2]),
        .write_word         (wr_word),
        .fetch              (fetch_head),
        .fetch_addr         (rd_addr),
        .read_value         (bringup_value),
        .sram_rst           (sram_rst_seen),
        .cl_pattern_select  (cl_pattern_select),
        .cl_pattern_colour  (cl_pattern_colour),
        .hud_pattern_select (hud_pattern_select),
        .hud_pattern_colour (hud_pattern_colour),
        .cl_sig_valid       (cl_sig_valid),
        .cl_sig_data        (cl_sig_data),
        .hud_sig_valid      (hud_sig_valid),
        .hud_sig_data       (hud_sig_data),
        .bt_run             (bt_run),
        .bt_status_valid    (bt_status_valid),
        .bt_status          (bt_status),
        .test_start         (test_start),
        .test_busy          (test_busy)
    );

    // shadow slot table, word {copy, panel, slot, cfg}
    // a slot_cfg write completes its slot. the position written before it is
    // read in the same cycle and saved in the next one as the copy position,
    // so a slot_pos written later is read back but never copied on its own.
    reg [31:0]  shadow [0:255];
    reg [127:0] shadow_valid;
    reg [31:0]  shadow_q;
    reg [7:0]   send_addr;
    reg         commit_pending, commit_pos_ok;
    reg [5:0]   commit_slot;

    wire        wr_cfg       = wr_slot && wr_slot_word[0];
    wire [7:0]  shadow_raddr = rd_strobe ? {1'b0, rd_addr[8:2]} :
                               wr_cfg    ? {1'b0, wr_slot_word[6:1], 1'b0} : send_addr;

    wire [31:0] slot_mask    = wr_slot_word[0] ? 32'h9fff_ffff : 32'h07ff_03ff;
    wire        shadow_we    = wr_slot || commit_pending;
    wire [7:0]  shadow_waddr = commit_pending ? {1'b1, commit_slot, 1'b0} : {1'b0, wr_slot_word};
    wire [31:0] shadow_wdata = commit_pending ? (commit_pos_ok ? shadow_q : 32'd0) : wr_word & slot_mask;

    always @(posedge clk_ctrl) begin
        if (shadow_we)
            shadow[shadow_waddr] <= shadow_wdata;
        shadow_q <= shadow[shadow_raddr];
    end

    // slot sender
    localparam S_IDLE = 3'd0, S_POS = 3'd1, S_CFG_ISSUE = 3'd2, S_CFG = 3'd3, S_SEND = 3'd4;

    reg  [2:0]  send_state;
    reg  [5:0]  send_slot;
    reg  [31:0] send_pos;
    reg  [63:0] dirty;
    reg         pos_ok, cfg_ok;

    wire [63:0] eligible = dirty & {{32{tt_hud_slot_ready & ~hud_out_rst_seen}},
                                    {32{tt_cl_slot_ready & ~cl_out_rst_seen}}};

    function [5:0] first_set(input [63:0] bits);
        integer i;
        begin
            first_set = 6'd0;
            for (i = 63; i >= 0; i = i - 1)
                if (bits[i])
                    first_set = i[5:0];
        end
    endfunction

    wire [5:0] pick = first_set(eligible);

    // a copy reads its two words in consecutive cycles and starts again if
    // a slot write falls between them, so it never pairs words of two writes.
    // the slot stays marked until both reads are clean.
    wire        slot_busy = wr_slot || commit_pending;
    wire        send_read = (send_state == S_POS || send_state == S_CFG_ISSUE) && !slot_busy && !rd_strobe;

    wire [63:0] dirty_set = {{32{hud_out_rst_seen}}, {32{cl_out_rst_seen}}} |
                            (wr_cfg ? (64'd1 << wr_slot_word[6:1]) : 64'd0);
    wire        send_go   = send_state == S_IDLE && |eligible && !rd_strobe && !slot_busy;
    wire [63:0] dirty_clr = send_read ? (64'd1 << send_slot) : 64'd0;

    always @(*)
        case (send_state)
            S_IDLE:  send_addr = {1'b1, pick, 1'b0};
            default: send_addr = {1'b0, send_slot, 1'b1};
        endcase

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            send_state        <= S_IDLE;
            send_slot         <= 6'd0;
            send_pos          <= 32'd0;
            pos_ok            <= 1'b0;
            cfg_ok            <= 1'b0;
            commit_pending    <= 1'b0;
            commit_pos_ok     <= 1'b0;
            commit_slot       <= 6'd0;
            dirty             <= {64{1'b1}};
            shadow_valid      <= 128'd0;
            tt_cl_slot_valid  <= 1'b0;
            tt_hud_slot_valid <= 1'b0;
            tt_slot_index     <= 5'd0;
            tt_slot_data      <= 51'd0;
        end else begin
            dirty <= (dirty & ~dirty_clr) | dirty_set;
            if (wr_slot)
                shadow_valid[wr_slot_word] <= 1'b1;

            commit_pending <= wr_cfg;
            if (wr_cfg) begin
                commit_slot   <= wr_slot_word[6:1];
                commit_pos_ok <= shadow_valid[{wr_slot_word[6:1], 1'b0}];
            end

            case (send_state)
                S_IDLE:
                    if (send_go) begin
                        send_slot  <= pick;
                        pos_ok     <= shadow_valid[{pick, 1'b1}];
                        send_state <= S_POS;
                    end
                S_POS: begin
                    send_pos   <= pos_ok ? shadow_q : 32'd0;
                    cfg_ok     <= shadow_valid[{send_slot, 1'b1}];
                    send_state <= slot_busy ? S_IDLE : rd_strobe ? S_CFG_ISSUE : S_CFG;
                end
                S_CFG_ISSUE: begin
                    cfg_ok <= shadow_valid[{send_slot, 1'b1}];
                    if (slot_busy)
                        send_state <= S_IDLE;
                    else if (!rd_strobe)
                        send_state <= S_CFG;
                end
                S_CFG: begin
                    tt_slot_index <= send_slot[4:0];
                    tt_slot_data  <= cfg_ok ? {shadow_q[31], shadow_q[28:24], send_pos[26:16],
                                               send_pos[9:0], shadow_q[23:0]}
                                            : {1'b0, 5'd0, send_pos[26:16], send_pos[9:0], 24'd0};
                    tt_cl_slot_valid  <= ~send_slot[5];
                    tt_hud_slot_valid <=  send_slot[5];
                    send_state    <= S_SEND;
                end
                default:
                    if ((tt_cl_slot_valid && tt_cl_slot_ready) ||
                        (tt_hud_slot_valid && tt_hud_slot_ready)) begin
                        tt_cl_slot_valid  <= 1'b0;
                        tt_hud_slot_valid <= 1'b0;
                        send_state        <= S_IDLE;
                    end
            endcase
        end

    // read path, the whole register is captured with its first byte
    reg  [23:0] read_addr;
    reg         read_first;
    reg  [31:0] snapshot;
    reg  [31:0] reg_value;

    wire read_slot = read_addr[23:9] == 15'h0008;

    always @(*) begin
        reg_value = 32'd0;
        if (read_addr[23:12] == 12'h000)
            case (read_addr[11:2])
                10'h000: reg_value = ID;
                10'h001: reg_value = {30'd0, control};
                10'h002: reg_value = {20'd0, pll_lost, 4'd0, lock_s};
                10'h003: reg_value = {22'd0, irq_status};
                10'h004: reg_value = {22'd0, irq_enable};
                10'h005: reg_value = USERCODE;
                10'h00A: reg_value = {6'd0, lh_status};
                10'h040: reg_value = {13'd0, cl_pattern_fault_s, cl_status[15:6], cl_centred_s, cl_status[4:0]};
                10'h041: reg_value = {24'd0, cl_fault};
                10'h042: reg_value = cl_good;
                10'h043: reg_value = cl_faults;
                10'h044: reg_value = cl_retry;
                10'h045: reg_value = cl_fail;
                10'h046: reg_value = cl_lgf;
                10'h047: reg_value = {16'd0, cl_pattern_count};
                10'h080: reg_value = {13'd0, hud_pattern_fault_s, hud_status[15:6], hud_centred_s, hud_status[4:0]};
                10'h081: reg_value = {24'd0, hud_fault};
                10'h082: reg_value = hud_good;
                10'h083: reg_value = hud_faults;
                10'h084: reg_value = hud_retry;
                10'h085: reg_value = hud_fail;
                10'h086: reg_value = hud_lgf;
                10'h087: reg_value = {16'd0, hud_pattern_count};
                default: reg_value = 32'd0;
            endcase

        // bring-up registers come from read images taken at the fetch itself
        reg_value = reg_value | bringup_value;
        if (read_slot)
            reg_value = shadow_valid[read_addr[8:2]] ? shadow_q : 32'd0;
    end

    wire [31:0] read_word = (read_first || read_addr[1:0] == 2'd0) ? reg_value : snapshot;
    reg         read_pending;

    always @(posedge clk_ctrl or posedge rst_ctrl)
        if (rst_ctrl) begin
            read_addr    <= 24'd0;
            read_first   <= 1'b0;
            read_pending <= 1'b0;
            snapshot     <= 32'd0;
            rd_data      <= 8'd0;
        end else begin
            read_pending <= rd_strobe;
            if (rd_strobe) begin
                read_addr  <= rd_addr;
                read_first <= rd_first;
            end
            if (read_pending) begin
                snapshot <= read_word;
                case (read_addr[1:0])
                    2'd0: rd_data <= read_word[31:24];
                    2'd1: rd_data <= read_word[23:16];
                    2'd2: rd_data <= read_word[15:8];
                    default: rd_data <= read_word[7:0];
                endcase
            end
        end

endmodule
