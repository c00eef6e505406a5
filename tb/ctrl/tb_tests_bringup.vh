    localparam [23:0] A_BT_COMMAND = 24'h000030, A_BT_STATUS = 24'h000034;
    localparam [23:0] A_BT_A = 24'h000040, A_BT_B = 24'h000050;
    localparam [23:0] A_PATTERN_SELECT = 24'h000120, A_PATTERN_COLOUR = 24'h000124;
    localparam [23:0] A_SIGNATURE = 24'h000128, A_SIGNATURE_CRC = 24'h00012C;
    localparam [31:0] BT_KEY = 32'h4254_0000;

    // signature sets as out_signature sends them, data and valid in one clock
    real set_time [0:1];

    task automatic sig_send(input integer p, input [52:0] data);
        begin
            @(posedge clk_ctrl) #1;
            if (p) begin
                hud_sig_valid = 1'b1;
                hud_sig_data  = data;
            end else begin
                cl_sig_valid = 1'b1;
                cl_sig_data  = data;
            end
            set_time[p] = $realtime;
            @(posedge clk_ctrl) #1;
            cl_sig_valid  = 1'b0;
            hud_sig_valid = 1'b0;
        end
    endtask

    function [31:0] sig_word(input [52:0] data);
        sig_word = {7'd0, 1'b1, 2'd0, data[52:51], 1'b0, data[50:32]};
    endfunction

    // fetch times of the crc registers
    real crc_fetch_time [0:1];

    always @(posedge clk_ctrl)
        if (u_supervisor.rd_strobe && u_supervisor.rd_addr[23:10] == 14'd0 &&
            u_supervisor.rd_addr[9] != u_supervisor.rd_addr[8] && u_supervisor.rd_addr[7:0] == 8'h2C)
            crc_fetch_time[u_supervisor.rd_addr[9]] = $realtime;

    // board test engine reports, {element, read, expect, addr, errors, state}
    task automatic bt_report(input integer b, input [2:0] state, input [15:0] errors, input [20:0] addr,
                             input [17:0] expected, input [17:0] read_word, input [3:0] element);
        begin
            @(posedge clk_ctrl) #1;
            bt_status[80 * b +: 80] = {element, read_word, expected, addr, errors, state};
            bt_status_valid[b] = 1'b1;
            @(posedge clk_ctrl) #1;
            bt_status_valid[b] = 1'b0;
        end
    endtask

    task bt_command(input [31:0] word);
        spi_write32(A_BT_COMMAND, word);
    endtask

    function burst_zero(input integer count);
        integer b;
        begin
            burst_zero = 1'b1;
            for (b = 0; b < count; b = b + 1)
                if (burst[b] != 8'd0)
                    burst_zero = 1'b0;
        end
    endfunction

    function [31:0] burst_word(input integer b);
        burst_word = {burst[b], burst[b + 1], burst[b + 2], burst[b + 3]};
    endfunction

    task control_reset;
        begin
            rst_ctrl = 1;
            #400;
            @(posedge clk_ctrl) #1 rst_ctrl = 0;
        end
    endtask

    task bringup_tests;
        reg [52:0] set_one, set_two, set_three, set_hud;
        reg        ok;
        integer    s;
        begin
            if ($test$plusargs("trace")) $display("%0t %s", $time, "bring-up registers");
            commit_enable = 0;
            #20000;
            control_reset;
            #400;

            // reset values
            spi_read_burst(A_BT_COMMAND, 48);
            check(burst_zero(48), "board test registers read zero after the control reset");
            spi_read_burst(A_PATTERN_SELECT, 16);
            ok = burst_zero(16);
            spi_read_burst(panel_addr(1, A_PATTERN_SELECT), 16);
            check(ok && burst_zero(16), "pattern and signature registers zero after the control reset");
            check(cl_pattern_select == 0 && cl_pattern_colour == 0 && hud_pattern_select == 0 &&
                  hud_pattern_colour == 0 && bt_run == 2'b00, "pattern levels and bt_run low after the control reset");

            // pattern selection and colour
            spi_write32(A_PATTERN_SELECT, 32'hFFFF_FFFA);
            spi_write32(A_PATTERN_COLOUR, 32'hA512_3456);
            spi_write32(panel_addr(1, A_PATTERN_SELECT), 32'h0000_0004);
            spi_write32(panel_addr(1, A_PATTERN_COLOUR), 32'hFFAB_CDEF);
            spi_read32(A_PATTERN_SELECT, value);
            spi_read32(A_PATTERN_COLOUR, value2);
            check(value == 32'd2 && value2 == 32'h0012_3456, "cluster pattern and colour read back their fields");
            spi_read32(panel_addr(1, A_PATTERN_SELECT), value);
            spi_read32(panel_addr(1, A_PATTERN_COLOUR), value2);
            check(value == 32'd4 && value2 == 32'h00AB_CDEF, "hud pattern and colour read back their fields");
            check(cl_pattern_select == 3'd2 && cl_pattern_colour == 24'h123456 &&
                  hud_pattern_select == 3'd4 && hud_pattern_colour == 24'hABCDEF, "pattern levels at the ports");
            ok = 1'b1;
            for (s = 0; s < 8; s = s + 1) begin
                spi_write32(A_PATTERN_SELECT, s);
                spi_read32(A_PATTERN_SELECT, value);
                ok = ok && value == s && cl_pattern_select == s && hud_pattern_select == 3'd4;
            end
            check(ok, "every cluster selection, the hud selection kept");
            spi_write32(A_PATTERN_SELECT, 32'd1);

            // signature, coherent read of the two registers
            spi_read32(A_SIGNATURE, value);
            spi_read32(A_SIGNATURE_CRC, value2);
            check(value == 32'd0 && value2 == 32'd0, "no signature and valid clear before the first set");
            set_one   = {1'b1, 1'b0, 3'd4, 16'h1234, 32'hDEAD_BEEF};
            set_two   = {1'b0, 1'b1, 3'd1, 16'h1235, 32'h0BAD_F00D};
            set_three = {1'b1, 1'b1, 3'd2, 16'h1236, 32'h7357_0003};
            sig_send(0, set_one);
            spi_read32(A_SIGNATURE, value);
            check(value == sig_word(set_one), "cluster signature fields and valid bit");
            sig_send(0, set_two);
            spi_read32(A_SIGNATURE_CRC, value2);
            check(value2 == set_one[31:0], "crc of the set read with SIGNATURE, not of a newer one");
            spi_read32(A_SIGNATURE_CRC, value2);
            check(value2 == set_one[31:0], "crc read again without SIGNATURE keeps the shadow");
            spi_read32(A_SIGNATURE, value);
            spi_read32(A_SIGNATURE_CRC, value2);
            check(value == sig_word(set_two) && value2 == set_two[31:0], "next SIGNATURE read takes the newest set");
            spi_write32(A_SIGNATURE, 32'hFFFF_FFFF);
            spi_write32(A_SIGNATURE_CRC, 32'hFFFF_FFFF);
            spi_read32(A_SIGNATURE_CRC, value2);
            check(value2 == set_two[31:0], "signature registers are read-only");

            // a set that arrives between the two fetches of one burst
            fork
                spi_read_burst(A_SIGNATURE, 8);
                begin
                    @(posedge clk_ctrl);
                    while (!(u_supervisor.rd_strobe && u_supervisor.rd_addr == A_SIGNATURE + 24'd1))
                        @(posedge clk_ctrl);
                    sig_send(0, set_three);
                end
            join
            check(burst_word(0) == sig_word(set_two) && burst_word(4) == set_two[31:0] &&
                  set_time[0] < crc_fetch_time[0], "set arriving inside a burst read does not mix");
            if (burst_word(0) != sig_word(set_two) || burst_word(4) != set_two[31:0] || set_time[0] >= crc_fetch_time[0])
                $display("burst read %h %h, set at %0.1f, crc fetch at %0.1f", burst_word(0), burst_word(4), set_time[0], crc_fetch_time[0]);

            // hud copy, its own valid bit and shadow
            spi_read32(panel_addr(1, A_SIGNATURE), value);
            check(value == 32'd0, "hud valid clear while only the cluster sent sets");
            set_hud = {1'b0, 1'b1, 3'd3, 16'hFFFF, 32'h4855_4421};
            sig_send(1, set_hud);
            spi_read32(panel_addr(1, A_SIGNATURE), value);
            spi_read32(panel_addr(1, A_SIGNATURE_CRC), value2);
            check(value == sig_word(set_hud) && value2 == set_hud[31:0], "hud signature set");
            spi_read32(A_SIGNATURE_CRC, value2);
            check(value2 == set_two[31:0], "hud read leaves the cluster shadow");

            // refusals before any test
            bt_command(32'h4255_0101);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0001_0000 && bt_run == 2'b00, "start with a wrong key refused");
            bt_command(BT_KEY | 32'h0000_0001);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0008_0000 && bt_run == 2'b00, "start with no bank refused");
            bt_command(BT_KEY | 32'h0000_0300);
            bt_command(32'h0000_0303);
            spi_write32(A_BT_STATUS, 32'hFFFF_FFFF);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0008_0000 && bt_run == 2'b00, "ops 0 and 3 ignored, status read-only");
            bt_command(32'h0000_0001);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0009_0000, "wrong key and no bank reported together");
            bt_command(32'h4253_0002);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0001_0000, "stop with a wrong key refused");
            rst_sram = 1;
            #400;
            bt_command(BT_KEY | 32'h0000_0101);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0004_0000 && bt_run == 2'b00, "start with the sram domain in reset refused");
            @(posedge clk_sram) #1 rst_sram = 0;
            #400;

            // a valid hud limp-home frame and a cluster load running
            spi_write32(A_LH_COMMAND, 32'h11);
            limp_stream(0);
            spi_write32(A_LH_CRC, limp_crc);
            spi_write32(A_LH_COMMAND, 32'h02);
            #1000;
            spi_write32(A_LH_COMMAND, 32'h01);
            limp_send(0, 4);
            spi_read32(A_LH_STATUS, value);
            check(value[20] && hud_limp_show && value[1:0] == 2'b11 && value[15:8] == 8'd0,
                  "hud limp-home valid and a cluster load running");

            // accepted start of bank a
            bt_command(BT_KEY | 32'h0000_0101);
            spi_read32(A_BT_STATUS, value);
            spi_read32(A_LH_STATUS, value2);
            check(bt_run == 2'b01 && value == 32'h0000_0001, "accepted start: bank a entering, causes cleared");
            check(value2[0] == 1'b0 && value2[15:8] == 8'd0 && value2[25:24] == 2'b01,
                  "accepted start fails the running load, its own cause");
            check(value2[16] == 1'b0 && value2[20] == 1'b0 && !cl_limp_show && !hud_limp_show,
                  "accepted start clears both limp-home valid flags");

            bt_command(BT_KEY | 32'h0000_0201);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0002_0001 && bt_run == 2'b01, "start while a test runs refused");
            spi_write32(A_LH_COMMAND, 32'h11);
            spi_read32(A_LH_STATUS, value2);
            check(value2[1:0] == 2'b00 && value2[2] == 1'b0 && value2[15:8] == 8'd0 && value2[25:24] == 2'b10,
                  "limp-home start refused during a test, its own cause");

            // engine reports, done with errors
            bt_report(0, 3'd1, 16'd0, 21'd0, 18'd0, 18'd0, 4'd0);
            bt_report(0, 3'd2, 16'd3, 21'h1A_BCDE, 18'h2_A5A5, 18'h2_5A5A, 4'd2);
            spi_read32(A_BT_STATUS, value);
            spi_read32(A_BT_A, value2);
            check(value == 32'h0002_0002 && value2 == 32'h0200_0003 && bt_run == 2'b01,
                  "running, with the errors so far");
            bt_report(0, 3'd3, 16'hFFFF, 21'h1A_BCDE, 18'h2_A5A5, 18'h2_5A5A, 4'd2);
            spi_read_burst(A_BT_STATUS, 28);
            check(burst_word(0) == 32'h0002_0004 && bt_run == 2'b00, "done with errors: not pass, bt_run low");
            check(burst_word(12) == 32'h0200_FFFF && burst_word(16) == 32'h001A_BCDE &&
                  burst_word(20) == 32'h0002_A5A5 && burst_word(24) == 32'h0002_5A5A,
                  "first failure and saturated count of bank a");
            bt_report(0, 3'd0, 16'd0, 21'd0, 18'd0, 18'd0, 4'd0);
            spi_read_burst(A_BT_STATUS, 28);
            check(burst_word(0) == 32'h0002_0004 && burst_word(12) == 32'h0200_FFFF &&
                  burst_word(24) == 32'h0002_5A5A, "results kept after a later report");
            spi_write32(A_LH_COMMAND, 32'h11);
            spi_read32(A_LH_STATUS, value2);
            check(value2[0] == 1'b1 && value2[25:24] == 2'b00, "limp-home start accepted after the test");

            // both banks, done with pass
            bt_command(BT_KEY | 32'h0000_0301);
            spi_read_burst(A_BT_STATUS, 44);
            check(burst_word(0) == 32'h0000_0101 && bt_run == 2'b11, "start of both banks");
            ok = 1'b1;
            for (s = 4; s < 44; s = s + 1)
                ok = ok && burst[s] == 8'd0;
            check(ok, "results clear from the start to the first report");
            bt_report(1, 3'd2, 16'd0, 21'd0, 18'd0, 18'd0, 4'd0);
            bt_report(1, 3'd3, 16'd0, 21'h1F_FFFF, 18'h1_2345, 18'h2_ABCD, 4'd7);
            spi_read_burst(A_BT_STATUS, 4);
            check(burst_word(0) == 32'h0000_0C01 && bt_run == 2'b01, "bank b done with pass, bank a on");
            spi_read_burst(A_BT_B, 16);
            check(burst_word(0) == 32'h0700_0000 && burst_word(4) == 32'h001F_FFFF &&
                  burst_word(8) == 32'h0000_2345 && burst_word(12) == 32'h0000_ABCD,
                  "bank b results, data bits 17:16 read zero");
            bt_report(0, 3'd3, 16'd0, 21'd0, 18'd0, 18'd0, 4'd0);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0000_0C0C && bt_run == 2'b00, "both banks done with pass");

            // stop, confirmed by the engine
            bt_command(BT_KEY | 32'h0000_0101);
            bt_report(0, 3'd2, 16'd1, 21'd5, 18'd1, 18'd0, 4'd1);
            bt_command(BT_KEY | 32'h0000_0002);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0000_0C10 && bt_run == 2'b00, "stop aborts the running test only");
            bt_command(BT_KEY | 32'h0000_0101);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0002_0C10 && bt_run == 2'b00, "start refused until the engine confirms the stop");
            bt_report(0, 3'd4, 16'd2, 21'd5, 18'd1, 18'd0, 4'd1);
            spi_read32(A_BT_STATUS, value);
            spi_read32(A_BT_A, value2);
            check(value == 32'h0002_0C10 && value2 == 32'h0100_0002, "stopped report keeps aborted, results readable");
            bt_command(BT_KEY | 32'h0000_0101);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0000_0C01 && bt_run == 2'b01, "start accepted after the stop");

            // sram reset during a test, and an access in the first cycle after it
            bt_report(0, 3'd2, 16'd9, 21'd6, 18'd2, 18'd3, 4'd4);
            rst_sram = 1;
            #400;
            check(bt_run == 2'b00, "sram reset drops bt_run");
            bt_report(0, 3'd0, 16'd0, 21'd0, 18'd0, 18'd0, 4'd0);
            @(posedge clk_sram) #1 rst_sram = 0;
            spi_align = 0;
            #1;
            spi_read32(A_BT_STATUS, value);
            spi_align = 1;
            spi_read32(A_BT_A, value2);
            check(value == 32'h0000_0C10 && value2 == 32'h0400_0009, "sram reset aborts, read at once after it");
            bt_command(BT_KEY | 32'h0000_0201);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0000_0110 && bt_run == 2'b10, "start accepted after the sram reset");

            // control reset during a test, and an access in the first cycle after it
            bt_report(1, 3'd2, 16'd2, 21'd7, 18'd4, 18'd5, 4'd3);
            bt_command(BT_KEY | 32'h0000_0101);
            spi_read32(A_BT_STATUS, value);
            check(value == 32'h0002_0210 && bt_run == 2'b10, "bank b running, a refused start before the reset");
            rst_ctrl = 1;
            #100;
            check(bt_run == 2'b00 && cl_pattern_select == 3'd0 && hud_pattern_select == 3'd0,
                  "control reset drops bt_run and the pattern at once");
            #300;
            @(posedge clk_ctrl) #1 rst_ctrl = 0;
            spi_align = 0;
            #1;
            spi_read_burst(A_BT_COMMAND, 48);
            spi_align = 1;
            check(burst_zero(48), "control reset clears the board test, read at once after it");
            bt_report(1, 3'd4, 16'd2, 21'd7, 18'd4, 18'd5, 4'd3);
            spi_read_burst(A_PATTERN_SELECT, 16);
            ok = burst_zero(16);
            spi_read_burst(panel_addr(1, A_PATTERN_SELECT), 16);
            check(ok && burst_zero(16), "control reset clears pattern and signature registers");
            spi_read_burst(A_BT_COMMAND, 48);
            check(burst_zero(48), "a report after the control reset is ignored");

            // a write in the first cycle after a control reset
            control_reset;
            spi_align = 0;
            #1;
            spi_write32(A_PATTERN_SELECT, 32'd3);
            spi_align = 1;
            spi_read32(A_PATTERN_SELECT, value);
            check(value == 32'd3 && cl_pattern_select == 3'd3, "pattern written at once after the control reset");
            spi_write32(A_PATTERN_SELECT, 32'd0);

            bt_status = 160'd0;
            cl_sig_data = 53'd0;
            hud_sig_data = 53'd0;
            commit_enable = 1;
        end
    endtask
