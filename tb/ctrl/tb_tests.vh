    localparam [23:0] A_ID = 24'h000000, A_CONTROL = 24'h000004, A_PLL = 24'h000008;
    localparam [23:0] A_IRQ_STATUS = 24'h00000C, A_IRQ_ENABLE = 24'h000010;
    localparam [23:0] A_STATUS = 24'h000100, A_FAULT = 24'h000104, A_GOOD = 24'h000108;
    localparam [23:0] A_FAULTS = 24'h00010C, A_RETRY = 24'h000110, A_FAIL = 24'h000114;
    localparam [23:0] A_LGF = 24'h000118, A_SLOT = 24'h001000, A_ICON = 24'h010000;
    localparam [23:0] A_LH_COMMAND = 24'h000020, A_LH_CRC = 24'h000024, A_LH_STATUS = 24'h000028;
    localparam [23:0] A_LH_DATA = 24'h200000;
    localparam integer LH_HUD_BYTES = 2176;

    // limp-home stream bytes, a fixed pattern, and their crc-32
    function [7:0] limp_byte(input integer offset);
        limp_byte = (offset * 37 + (offset >> 8) * 11 + 5) & 8'hFF;
    endfunction

    reg [31:0] limp_crc;
    reg [7:0]  limp_value;
    integer    limp_k, limp_b, sink_bank;

    task limp_send(input integer offset, input integer count);
        begin
            for (limp_k = 0; limp_k < count; limp_k = limp_k + 1)
                burst[limp_k] = limp_byte(offset + limp_k);
            spi_write_burst(A_LH_DATA + offset, count);
        end
    endtask

    // the stream in transactions of 544 bytes with a status read between
    reg        sink_target;
    integer    sink_count [0:1];
    integer    sink_errors;
    task limp_stream(input target);
        begin
            sink_count[0] = 0; sink_count[1] = 0; sink_errors = 0; sink_target = target;
            limp_crc = 32'hFFFF_FFFF;
            for (limp_k = 0; limp_k < LH_HUD_BYTES; limp_k = limp_k + 1) begin
                limp_value = limp_byte(limp_k);
                for (limp_b = 7; limp_b >= 0; limp_b = limp_b - 1)
                    limp_crc = {limp_crc[30:0], 1'b0} ^
                               ((limp_crc[31] ^ limp_value[limp_b]) ? 32'h04C11DB7 : 32'd0);
            end
            for (limp_b = 0; limp_b < LH_HUD_BYTES; limp_b = limp_b + 544) begin
                limp_send(limp_b, 544);
                spi_read32(A_LH_STATUS, value2);
            end
        end
    endtask

    // loader fifo words: even words to bank a, odd to bank b
    always @(posedge clk_ctrl)
        for (sink_bank = 0; sink_bank < 2; sink_bank = sink_bank + 1)
            if (lh_fifo_wen[sink_bank]) begin
                if (lh_fifo_wdata[18] != (sink_count[sink_bank] == 0) || lh_fifo_wdata[17] != 1'b1 ||
                    lh_fifo_wdata[16] != sink_target ||
                    lh_fifo_wdata[15:0] != {limp_byte(4 * sink_count[sink_bank] + 2 * sink_bank),
                                            limp_byte(4 * sink_count[sink_bank] + 2 * sink_bank + 1)})
                    sink_errors = sink_errors + 1;
                sink_count[sink_bank] = sink_count[sink_bank] + 1;
            end
    localparam [23:0] A_USERCODE = 24'h000014, A_REBOOT = 24'h000018, A_PATTERN = 24'h00011C;
    localparam [31:0] REBOOT_KEY = 32'h5242_4F54;

    reg [31:0] value, value2;
    integer    i, j, f, n, seed;
    real       t_write, line_ns, frame_ns, worst_latency;

    function [23:0] panel_addr(input integer p, input [23:0] addr);
        panel_addr = addr + (p ? 24'h000100 : 24'h000000);
    endfunction

    function integer frame_of(input integer p);
        frame_of = p ? hud_frame : cl_frame;
    endfunction

    function integer line_of(input integer p);
        line_of = p ? hud_line : cl_line;
    endfunction

    function hold_of(input integer p, input integer fr);
        hold_of = p ? hud_hold_at[fr % 1024] : cl_hold_at[fr % 1024];
    endfunction

    task set_plan(input integer p, input integer fr, input [5:0] v);
        if (p) hud_plan[fr % 1024] = v; else cl_plan[fr % 1024] = v;
    endtask

    task wait_frame(input integer p, input integer fr);
        while (frame_of(p) < fr) @(posedge clk_ctrl);
    endtask

    task wait_line(input integer p, input integer ln);
        begin
            while (line_of(p) == ln) @(posedge clk_ctrl);
            while (line_of(p) != ln) @(posedge clk_ctrl);
        end
    endtask

    task release_all;
        begin
            #200;
            @(posedge clk_ctrl)    #1 rst_ctrl = 0;
            @(posedge clk_rx_cl)   #1 rst_rx_cl = 0;
            @(posedge clk_rx_hud)  #1 rst_rx_hud = 0;
            @(posedge clk_out_cl)  #1 rst_out_cl = 0;
            @(posedge clk_out_hud) #1 rst_out_hud = 0;
            @(posedge clk_sram)    #1 rst_sram = 0;
        end
    endtask

    // five good verdicts from any state, hold before, live at the fifth
    task expect_return(input integer p, input integer first_good, input [8*64-1:0] name);
        begin
            wait_frame(p, first_good + 6);
            check(hold_of(p, first_good + 3) == 1 && hold_of(p, first_good + 4) == 0, name);
        end
    endtask

    task mode_tests(input integer p);
        integer c, fs, faults_before, good_before;
        begin
            // one bad verdict per cause
            spi_write32(panel_addr(p, A_FAULT), 32'hFF);
            for (c = 0; c < 5; c = c + 1) begin
                spi_read32(panel_addr(p, A_FAULTS), value2);
                faults_before = value2;
                f = frame_of(p) + 2;
                set_plan(p, f, 6'd1 << c);
                wait_frame(p, f + 7);
                check(hold_of(p, f - 1) == 0, "live before a bad verdict");
                check(hold_of(p, f) == 1 && hold_of(p, f + 1) == 1 && hold_of(p, f + 4) == 1,
                      "bad verdict holds until five good");
                check(hold_of(p, f + 5) == 0, "live at the fifth good verdict");
                spi_read32(panel_addr(p, A_FAULT), value);
                check(value == (32'd1 << c), "fault cause of the verdict");
                spi_read32(panel_addr(p, A_FAULTS), value2);
                check(value2 == faults_before + 1, "fault counter counts the verdict");
                spi_write32(panel_addr(p, A_FAULT), 32'hFF);
                spi_read32(panel_addr(p, A_FAULT), value);
                check(value == 32'd0, "fault cause clears on write 1");
                set_plan(p, f, 6'd0);
            end

            // link clock lost
            wait_line(p, 20);
            fs = frame_of(p);
            if (p) rx_hud_run = 0; else rx_cl_run = 0;
            #60000;
            spi_read32(panel_addr(p, A_STATUS), value);
            check(value[4] == 1'b0, "status shows the clock missing");
            #240000;
            check(hold_of(p, fs) == 1 || hold_of(p, fs + 1) == 1, "clock loss holds within two frames");
            spi_read32(panel_addr(p, A_STATUS), value);
            check(value[0] == 1'b0, "status shows hold after clock loss");
            if (p) rx_hud_run = 1; else rx_cl_run = 1;
            fs = frame_of(p);
            wait_frame(p, fs + 8);
            check(hold_of(p, fs + 3) == 1 && hold_of(p, fs + 7) == 0, "live again after clock return");
            spi_read32(panel_addr(p, A_FAULT), value);
            check(value[5] == 1'b1 && value[6] == 1'b0, "clock lost cause");
            spi_write32(panel_addr(p, A_FAULT), 32'hFF);

            // frame timeout with the clock running
            f = frame_of(p) + 2;
            set_plan(p, f, 6'h20);
            set_plan(p, f + 1, 6'h20);
            set_plan(p, f + 2, 6'h20);
            wait_frame(p, f + 9);
            check(hold_of(p, f - 1) == 0 && hold_of(p, f) == 1, "timeout holds at the next boundary");
            check(hold_of(p, f + 6) == 1 && hold_of(p, f + 7) == 0, "live after timeout and five good");
            spi_read32(panel_addr(p, A_FAULT), value);
            check(value == 32'h40, "frame timeout cause");
            spi_write32(panel_addr(p, A_FAULT), 32'hFF);
            set_plan(p, f, 0); set_plan(p, f + 1, 0); set_plan(p, f + 2, 0);

            // receiver alignment lost in mid-frame, the frame is incomplete
            f = frame_of(p) + 1;
            set_plan(p, f, 6'h10);
            wait_frame(p, f);
            wait_line(p, 20);
            if (p) hud_aligned = 0; else cl_aligned = 0;
            #8000;
            if (p) hud_aligned = 1; else cl_aligned = 1;
            wait_frame(p, f + 7);
            check(hold_of(p, f - 1) == 0 && hold_of(p, f) == 1 && hold_of(p, f + 4) == 1,
                  "alignment loss holds");
            check(hold_of(p, f + 5) == 0, "live after alignment returns");
            spi_read32(panel_addr(p, A_FAULT), value);
            check(value == 32'h90, "alignment lost and incomplete causes");
            spi_write32(panel_addr(p, A_FAULT), 32'hFF);
            set_plan(p, f, 0);

            // raster unlock holds without a fault
            f = frame_of(p) + 1;
            wait_frame(p, f);
            wait_line(p, 5);
            if (p) hud_ot_locked = 0; else cl_ot_locked = 0;
            wait_frame(p, f + 1);
            wait_line(p, 5);
            if (p) hud_ot_locked = 1; else cl_ot_locked = 1;
            wait_frame(p, f + 3);
            check(hold_of(p, f) == 1 && hold_of(p, f + 1) == 0, "unlock holds for its own boundary");
            spi_read32(panel_addr(p, A_FAULT), value);
            check(value == 32'd0, "unlock is not a fault");

            // forced hold
            f = frame_of(p) + 1;
            wait_frame(p, f);
            spi_write32(A_CONTROL, p ? 32'd2 : 32'd1);
            wait_frame(p, f + 1);
            spi_write32(A_CONTROL, 32'd0);
            wait_frame(p, f + 3);
            check(hold_of(p, f) == 1 && hold_of(p, f + 1) == 0, "forced hold for one frame");

            // last good frame counter, counters run 1, 1, 2, 2
            wait_line(p, (p ? hud_va : cl_va) + 6);
            f = frame_of(p);
            spi_read32(panel_addr(p, A_LGF), value);
            check(value == f / 2 + 1, "last good frame counter");
            spi_read32(panel_addr(p, A_GOOD), value);
            check(value == (p ? hud_good_sent : cl_good_sent), "good frame counter");
            spi_read32(panel_addr(p, A_STATUS), value);
            check(value[4:0] == 5'b11111 && value[10:8] == 3'd5, "status in steady live");
        end
    endtask

    // slot write and the first frame that must show it
    task write_slot(input integer p, input integer s, input [31:0] pos, input [31:0] cfg);
        integer e;
        begin
            for (e = 0; e < 64; e = e + 1) begin
                pos_old[e] = pos_new[e];
                cfg_old[e] = cfg_new[e];
            end
            pos_new[p * 32 + s] = pos & 32'h07FF03FF;
            cfg_new[p * 32 + s] = cfg & 32'h9FFFFFFF;
            spi_write32(A_SLOT + p * 256 + s * 8, pos);
            spi_write32(A_SLOT + p * 256 + s * 8 + 4, cfg);
            t_write = spi_end_time;
            if ($test$plusargs("trace"))
                $display("%0t slot %0d.%0d pos %h cfg %h", $time, p, s, pos, cfg);
        end
    endtask

    // the first frame that starts two lines after the write, which may have
    // ended while the other panel was being checked
    task expect_shown(input integer p, input [8*64-1:0] name);
        real margin, t_frame, first_t0;
        reg first_ok;
        integer done0, back;
        begin
            margin  = 2.0 * (p ? 1400 * 23.9006 : 1040 * 21.4225);
            t_frame = p ? 80 * 1400 * 23.9006 : 80 * 1040 * 21.4225;
            done0 = frames_done[p];
            while (!(last_t0[p] >= t_write + margin || frames_done[p] > done0 + 3))
                @(posedge clk_ctrl);
            first_t0 = last_t0[p];
            first_ok = last_new_ok[p];
            for (back = 2; back <= 8 && back <= frames_done[p]; back = back + 1)
                if (done_t0[p * 8 + (frames_done[p] - back) % 8] >= t_write + margin) begin
                    first_t0 = done_t0[p * 8 + (frames_done[p] - back) % 8];
                    first_ok = done_ok[p * 8 + (frames_done[p] - back) % 8];
                end
            check(first_t0 >= t_write + margin && first_ok, name);
            if (first_t0 - t_write > worst_latency)
                worst_latency = first_t0 - t_write;
            check(first_t0 - t_write <= t_frame + margin, "shown within a frame and two lines");
            if (first_t0 - t_write > t_frame + margin)
                $display("%0s: shown %0.1f us after the write", name, (first_t0 - t_write) / 1000.0);
        end
    endtask

    task load_icon(input integer icon, input integer rows, input integer kind);
        integer r, c, b;
        reg [3:0] cov;
        begin
            for (r = 0; r < rows; r = r + 1)
                for (c = 0; c < 64; c = c + 1) begin
                    case (kind)
                        0: cov = (r + c) % 16;
                        1: cov = (((r / 8) + (c / 8)) % 2) ? 4'd15 : (c % 3 == 0 ? 4'd8 : 4'd0);
                        2: cov = (r * c + icon) % 16;
                        default: cov = (c + icon) % 16;
                    endcase
                    b = r * 32 + c / 2;
                    if (c % 2 == 0) burst[b][7:4] = cov; else burst[b][3:0] = cov;
                    icon_model[icon * 1024 + r * 16 + c / 4][15 - 4 * (c % 4) -: 4] = cov;
                end
            spi_write_burst(A_ICON + icon * 24'h800, rows * 32);
        end
    endtask

    `include "tb_tests_bringup.vh"

    initial begin
        for (i = 0; i < 1024; i = i + 1) begin
            cl_plan[i] = 0;
            hud_plan[i] = 0;
        end
        for (i = 0; i < 32768; i = i + 1)
            icon_model[i] = 16'd0;
        for (i = 0; i < 64; i = i + 1) begin
            pos_new[i] = 0; cfg_new[i] = 0; pos_old[i] = 0; cfg_old[i] = 0;
        end
        seed = 7;
        worst_latency = 0.0;

        release_all;
        #100000;
        cl_rx_enable = 1;
        hud_rx_enable = 1;

        if ($test$plusargs("bringup")) begin
            bringup_tests;
        end else if (!$test$plusargs("overlay")) begin
        // first power-up return to live, counters 1, 1, 2, 2
        f = frame_of(0);
        n = frame_of(1);
        wait_frame(0, f + 8);
        wait_frame(1, n + 8);
        check(cl_hold_at[(f + 1) % 1024] == 1 && cl_hold_at[(f + 7) % 1024] == 0, "cluster reaches live from power-up");
        check(hud_hold_at[(n + 1) % 1024] == 1 && hud_hold_at[(n + 7) % 1024] == 0, "hud reaches live from power-up");
        check(fault_n == 1'b1, "fault pin released in live");

        if ($test$plusargs("trace")) $display("%0t %s", $time, "register classes at 4 mhz");
        // register classes at 4 mhz
        spi_read32(A_ID, value);
        check(value == 32'h43444231, "id register");
        spi_write32(A_ID, 32'h0);
        spi_read32(A_ID, value);
        check(value == 32'h43444231, "id is read-only");
        spi_write32(A_IRQ_ENABLE, 32'h0000_00FF);
        spi_read32(A_IRQ_ENABLE, value);
        check(value == 32'hFF, "irq enable read-write");
        check(irq_n == 1'b0, "irq pin follows pending status");
        spi_write32(A_IRQ_STATUS, 32'hFF);
        spi_read32(A_IRQ_STATUS, value);
        check(value == 32'h0, "irq status clears on write 1");
        #200;
        check(irq_n == 1'b1, "irq pin released");
        spi_write32(A_IRQ_ENABLE, 32'h0);
        spi_write32(A_GOOD, 32'h0);
        spi_read32(A_GOOD, value);
        check(value == cl_good_sent, "counter is read-only");
        spi_write32(A_SLOT + 8 * 5, 32'hFFFF_FFFF);
        spi_write32(A_SLOT + 8 * 5 + 4, 32'h6000_0000);
        spi_read32(A_SLOT + 8 * 5, value);
        spi_read32(A_SLOT + 8 * 5 + 4, value2);
        check(value == 32'h07FF_03FF && value2 == 32'h0, "slot registers keep their fields");
        spi_write32(A_SLOT + 8 * 5, 32'h0);
        spi_read32(A_ICON + 24'h123, value);
        check(value == 32'h0, "icon memory reads zero");
        spi_read32(24'h000020, value);
        spi_read32(24'h003000, value2);
        check(value == 32'h0 && value2 == 32'h0, "unmapped addresses read zero");

        // partial and burst access
        burst[0] = 8'hAA;
        burst[1] = 8'h00;
        spi_write_burst(A_CONTROL + 2, 2);
        spi_read32(A_CONTROL, value);
        check(value == 32'h0, "write from mid-register fills zero");
        for (i = 0; i < 16; i = i + 1) burst[i] = 0;
        burst[15] = 8'h5A;
        spi_write_burst(A_CONTROL, 16);
        spi_read_burst(A_ID, 20);
        check({burst[0], burst[1], burst[2], burst[3]} == 32'h43444231 &&
              {burst[16], burst[17], burst[18], burst[19]} == 32'h5A, "burst read across registers");
        spi_write32(A_IRQ_ENABLE, 32'h0);

        if ($test$plusargs("trace")) $display("%0t %s", $time, "phase sweep of sck");
        // phase sweep of sck against the 25 mhz clock
        min_setup = 1.0e9;
        min_hold = 1.0e9;
        for (i = 0; i < 14; i = i + 1) begin
            spi_phase = i * 2.9;
            spi_write32(A_SLOT + 8 * 7, 32'h0123_0045 + i);
            spi_read32(A_SLOT + 8 * 7, value);
            spi_read32(A_ID, value2);
            check(value == ((32'h0123_0045 + i) & 32'h07FF_03FF) && value2 == 32'h43444231, "read at sck phase");
            spi_write32(A_IRQ_ENABLE, 32'hA5 ^ i);
            spi_read32(A_IRQ_ENABLE, value);
            spi_write32(panel_addr(i % 2, A_FAULT), 32'hFF);
            spi_read32(panel_addr(i % 2, A_FAULT), value2);
            check(value == (32'hA5 ^ i) && value2 == 32'h0, "rw and w1c at sck phase");
            spi_read32(panel_addr(i % 2, A_GOOD), value);
            check(value == (i % 2 ? hud_good_sent : cl_good_sent), "counter at sck phase");
        end
        spi_write32(A_IRQ_ENABLE, 32'h0);
        spi_phase = 0.0;
        $display("spi miso at the master: min setup %0.1f ns, min hold %0.1f ns", min_setup, min_hold);
        check(min_setup >= SETUP_MIN, "miso setup at the master");
        check(min_hold >= HOLD_MIN, "miso hold at the master");
        spi_write32(A_SLOT + 8 * 7, 32'h0);

        // counter snapshot while it counts
        pulse_gap = 130;
        cl_retry_req = cl_retry_req + 60;
        #5000;
        spi_read32(A_RETRY, value);
        n = xfer_mark_header;
        j = xfer_mark_turn;
        check(value + 2 >= n && value <= j && cl_retry_sent - value >= 5, "counter snapshot at its first byte");
        while (cl_retry_sent != cl_retry_req) @(posedge clk_ctrl);
        #2000;
        spi_read32(A_RETRY, value);
        check(value == cl_retry_sent, "every retry counted");
        cl_fail_req = cl_fail_req + 3;
        #3000;
        spi_read32(A_FAIL, value);
        check(value == 3, "crc failures counted");

        // pulses 16 sram clocks apart, the closest that mem_pulse_merge sends
        spi_read32(A_RETRY, value);
        spi_read32(A_FAIL, value2);
        j = value;
        n = value2;
        pulse_gap = 15;
        cl_retry_req = cl_retry_req + 200;
        cl_fail_req = cl_fail_req + 200;
        while (cl_retry_sent != cl_retry_req || cl_fail_sent != cl_fail_req) @(posedge clk_ctrl);
        #2000;
        spi_read32(A_RETRY, value);
        spi_read32(A_FAIL, value2);
        check(value == j + 200 && value2 == n + 200, "every pulse counted at the closest merge spacing");

        if ($test$plusargs("trace")) $display("%0t %s", $time, "mode machines, each panel");
        // mode machines, each panel while the other stays live
        for (i = 0; i < 2; i = i + 1) begin
            if (i) cl_expect_live = 1; else hud_expect_live = 1;
            mode_tests(i);
            cl_expect_live = 0;
            hud_expect_live = 0;
        end
        check(hud_indep_err == 0, "hud unaffected by cluster faults");
        check(cl_indep_err == 0, "cluster unaffected by hud faults");

        if ($test$plusargs("trace")) $display("%0t %s", $time, "upper-right pll loss");
        // upper-right pll loss is reported
        spi_write32(A_IRQ_STATUS, 32'hFF);
        spi_write32(A_IRQ_ENABLE, 32'h10);
        pll_ur_lock = 0;
        #2000;
        check(fault_n == 1'b0 && irq_n == 1'b0, "pll loss drives fault and irq pins");
        spi_read32(A_PLL, value);
        check(value == 32'h0000_040B, "pll status shows the upper-right loss");
        pll_ur_lock = 1;
        spi_write32(A_PLL, 32'h0000_0F00);
        spi_read32(A_PLL, value);
        check(value == 32'h0000_000F, "pll loss clears on write 1");
        spi_write32(A_IRQ_STATUS, 32'hFF);
        spi_write32(A_IRQ_ENABLE, 32'h0);

        if ($test$plusargs("trace")) $display("%0t %s", $time, "receiver reset alone");
        // cluster link clock at a wrong frequency
        rx_cl_half = 16.0;
        #60000;
        spi_read32(A_STATUS, value);
        check(value[4] == 1'b0, "link clock at 31 mhz reads as missing");
        rx_cl_half = 10.684;
        #60000;
        spi_read32(A_STATUS, value);
        check(value[4] == 1'b1, "link clock present again at 46.8 mhz");
        spi_write32(A_FAULT, 32'hFF);
        f = frame_of(0);
        wait_frame(0, f + 8);
        check(cl_hold_at[(f + 7) % 1024] == 0, "live again after the wrong clock");

        // receiver reset alone, and a verdict in its first cycle after
        for (i = 0; i < 2; i = i + 1) begin
            spi_read32(panel_addr(i, A_GOOD), value2);
            wait_line(i, 20);
            f = frame_of(i);
            if (i) begin
                rst_rx_hud = 1;
                hud_verdict_req = hud_verdict_req + 1;
            end else begin
                rst_rx_cl = 1;
                cl_verdict_req = cl_verdict_req + 1;
            end
            #60000;
            if (i) begin
                @(posedge clk_rx_hud) #1 rst_rx_hud = 0;
                @(posedge clk_rx_hud);
                @(posedge clk_rx_hud);
            end else begin
                @(posedge clk_rx_cl) #1 rst_rx_cl = 0;
                @(posedge clk_rx_cl);
                @(posedge clk_rx_cl);
            end
            check(i ? hud_verdict_sent == hud_verdict_req : cl_verdict_sent == cl_verdict_req,
                  "verdict sent in the first cycle after rx reset");
            #2000;
            spi_read32(panel_addr(i, A_GOOD), value);
            check(value >= value2 + 1 && value == (i ? hud_good_sent : cl_good_sent),
                  "verdict after rx reset counted once");
            wait_frame(i, f + 3);
            check(hold_of(i, f) == 1 || hold_of(i, f + 1) == 1, "rx reset alone holds its panel");
            check(hold_of(1 - i, frame_of(1 - i) - 1) == 0, "rx reset of one panel leaves the other live");
            f = frame_of(i);
            wait_frame(i, f + 8);
            check(hold_of(i, f + 7) == 0, "live again after rx reset");
        end

        // frame store reset alone, with a retry in its first cycle after
        pulse_gap = 60;
        commit_enable = 0;
        cl_retry_req = cl_retry_req + 20;
        // a pulse less than six control cycles before the reset may be lost
        #3000;
        while (gap_count != 10) @(posedge clk_sram);
        rst_sram = 1;
        cl_retry_req = cl_retry_req + 1;
        #1000;
        while (gap_count != 0) @(posedge clk_sram);
        @(posedge clk_sram) #1 rst_sram = 0;
        while (cl_retry_sent != cl_retry_req) @(posedge clk_ctrl);
        #3000;
        spi_read32(A_RETRY, value);
        check(value == cl_retry_sent, "no retry lost or added by the sram reset");
        if (value != cl_retry_sent) $display("retry count %0d, sent %0d", value, cl_retry_sent);
        spi_read32(A_STATUS, value);
        check(value[2] == 1'b0, "last good frame invalid after the sram reset");
        commit_enable = 1;

        `include "tb_tests_boot.vh"
        `include "tb_tests_limp.vh"
        bringup_tests;

        if ($test$plusargs("trace")) $display("%0t %s", $time, "control reset alone during");
        // control reset alone during a transfer, then access at once
        {burst[0], burst[1], burst[2], burst[3], burst[4]} = {8'h02, 8'h00, 8'h02, 8'h00, 8'h00};
        {burst[5], burst[6], burst[7], burst[8], burst[9]} = {8'h04, 8'h00, 8'h00, 8'h00, 8'h03};
        spi_begin;
        for (i = 0; i < 10; i = i + 1) begin
            if (i == 2) begin
                rst_ctrl = 1;
                #400;
                @(posedge clk_ctrl) #1 rst_ctrl = 0;
            end
            spi_byte(burst[i], xfer_rx);
        end
        spi_end;
        spi_read32(A_CONTROL, value);
        check(value == 32'h0, "transfer cut by the control reset is ignored");
        rst_ctrl = 1;
        #400;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        // cs# falls 2 ns after the first clock edge out of reset
        spi_align = 0;
        #1;
        spi_read32(A_ID, value);
        spi_align = 1;
        check(value == 32'h43444231, "access in the first cycle after the control reset");
        spi_read32(A_STATUS, value);
        spi_read32(panel_addr(1, A_STATUS), value2);
        check(value[18:16] == 3'b101 && value2[18:16] == 3'b010, "pattern faults read again after the control reset");
        cl_pattern_fault = 3'b000;
        hud_pattern_fault = 3'b000;
        spi_read32(A_GOOD, value);
        check(value <= 1, "counters restart after the control reset");
        spi_read_burst(A_CONTROL, 16);
        check({burst[0], burst[1], burst[2], burst[3]} == 32'h0 &&
              {burst[4], burst[5], burst[6], burst[7]} == 32'h0000_000F &&
              {burst[12], burst[13], burst[14], burst[15]} == 32'h0, "control, pll and irq enable reset values");
        spi_read_burst(A_RETRY, 8);
        check({burst[0], burst[1], burst[2], burst[3], burst[4], burst[5], burst[6], burst[7]} == 64'd0,
              "counter reset values");
        spi_read_burst(A_SLOT, 16);
        check({burst[0], burst[1], burst[2], burst[3], burst[4], burst[5], burst[6], burst[7]} == 64'd0 &&
              {burst[8], burst[9], burst[10], burst[11], burst[12], burst[13], burst[14], burst[15]} == 64'd0,
              "slot registers read zero after the control reset");
        check(cl_sv_hold == 1'b1 && hud_sv_hold == 1'b1, "hold after the control reset");
        f = frame_of(0);
        n = frame_of(1);
        wait_frame(0, f + 8);
        wait_frame(1, n + 8);
        check(cl_hold_at[(f + 7) % 1024] == 0 && hud_hold_at[(n + 7) % 1024] == 0,
              "both panels live again after the control reset");

        end
        if (!$test$plusargs("bringup")) begin
            `include "tb_tests_overlay.vh"
        end

        $display("spi to panel, worst telltale latency %0.1f us", worst_latency / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "unit-ctrl failed");
        $finish;
    end

    initial begin
        #400_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "unit-ctrl timed out");
    end
