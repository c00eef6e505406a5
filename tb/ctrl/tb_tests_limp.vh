        // limp-home loader, hud stream of the ci raster
        commit_enable = 0;
        #20000;
        rst_ctrl = 1;
        #400;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        #400;
        spi_read32(A_LH_STATUS, value);
        check(value == 32'd0, "limp-home status zero after the control reset");

        spi_write32(A_LH_COMMAND, 32'h11);
        spi_read32(A_LH_STATUS, value);
        check(value[4:0] == 5'b00111 && value[15:8] == 8'd0, "start of a hud load: loading, free, panel, target 0");

        // data before free
        hud_limp_latched = 1; hud_limp_latched_index = 0;
        spi_write32(A_LH_COMMAND, 32'h11);
        spi_read32(A_LH_STATUS, value);
        check(value[1:0] == 2'b01, "target latched: loading and not free");
        limp_send(0, 2);
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h08, "data before free fails the load");
        hud_limp_latched = 0;
        #1000;

        // gap, repeat, overflow, sram reset, short
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_send(2, 2);
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h01, "gap fails the load");
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_send(0, 4);
        limp_send(1, 1);
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h02, "repeat fails the load");
        spi_write32(A_LH_COMMAND, 32'h11);
        lh_fifo_full = 2'b01;
        limp_send(0, 2);
        lh_fifo_full = 2'b00;
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h40, "full fifo fails the load");
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_send(0, 10);
        rst_sram = 1;
        #400;
        @(posedge clk_sram) #1 rst_sram = 0;
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h80, "sram reset fails the load");
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_send(0, 100);
        spi_write32(A_LH_COMMAND, 32'h02);
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h10 && value[20] == 1'b0, "short stream fails the commit");

        // whole stream with a wrong crc, in transactions with reads between
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_stream(0);
        check(sink_count[0] == LH_HUD_BYTES / 4 && sink_count[1] == LH_HUD_BYTES / 4 && sink_errors == 0,
              "every word to its bank with its first flag, panel and target");
        spi_write32(A_LH_CRC, limp_crc ^ 32'h1);
        spi_write32(A_LH_COMMAND, 32'h02);
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h20 && value[20] == 1'b0, "crc mismatch fails the commit");

        // good load, the commit waits for both fifos to drain
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_stream(0);
        lh_fifo_idle = 2'b01;
        spi_write32(A_LH_CRC, limp_crc);
        spi_write32(A_LH_COMMAND, 32'h02);
        spi_read32(A_LH_STATUS, value);
        check(value[4] == 1'b1 && value[0] == 1'b1 && value[20] == 1'b0, "commit waits for the fifos");
        lh_fifo_idle = 2'b11;
        #1000;
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'd0 && value[22:20] == 3'b001, "hud limp-home buffer 0 valid");
        check(hud_limp_show && !hud_limp_show_index && !cl_limp_show, "hud limp-home level set");

        // reload into the other buffer while buffer 0 is latched
        hud_limp_latched = 1; hud_limp_latched_index = 0;
        spi_write32(A_LH_COMMAND, 32'h11);
        spi_read32(A_LH_STATUS, value);
        check(value[4:0] == 5'b01111 && value[23] == 1'b1, "reload targets buffer 1, free beside latched buffer 0");
        // a report pair seen torn for a clock, as when both bits change at a
        // boundary, leaves free set
        @(posedge clk_ctrl) #1 hud_limp_latched_index = 1;
        @(posedge clk_ctrl) #1 hud_limp_latched_index = 0;
        #1000;
        spi_read32(A_LH_STATUS, value);
        check(value[1:0] == 2'b11, "free holds once set");
        limp_stream(1);
        check(sink_errors == 0, "reload words carry target 1");
        spi_write32(A_LH_CRC, limp_crc);
        spi_write32(A_LH_COMMAND, 32'h02);
        #1000;
        spi_read32(A_LH_STATUS, value);
        check(value[22:20] == 3'b011 && hud_limp_show && hud_limp_show_index, "commit swaps to buffer 1");

        // overrun, the valid buffer stays
        hud_limp_latched = 1; hud_limp_latched_index = 1;
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_stream(0);
        limp_send(LH_HUD_BYTES, 1);
        spi_read32(A_LH_STATUS, value);
        check(value[0] == 1'b0 && value[15:8] == 8'h04 && value[22:20] == 3'b011, "overrun fails, buffer 1 stays valid");
        hud_limp_latched = 0;

        // a cluster start picks buffer 0 of the cluster
        spi_write32(A_LH_COMMAND, 32'h01);
        spi_read32(A_LH_STATUS, value);
        check(value[4:0] == 5'b00011 && value[16] == 1'b0, "cluster start targets its buffer 0");

        // committed since power-up, reported from the frame store
        hud_limp_committed = 1;
        #1000;
        spi_read32(A_LH_STATUS, value);
        check(value[22:20] == 3'b111 && value[18] == 1'b0, "hud committed-since-power-up bit reported");
        hud_limp_committed = 0;
        commit_enable = 1;

        // control reset in a load, and a read in its first cycle after
        rst_ctrl = 1;
        #400;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        spi_align = 0;
        #1;
        spi_read32(A_LH_STATUS, value);
        spi_align = 1;
        check(value == 32'd0 && !hud_limp_show && !cl_limp_show, "control reset clears every limp-home field");
        spi_write32(A_LH_COMMAND, 32'h11);
        limp_send(0, 2);
        spi_read32(A_LH_STATUS, value);
        check(value[1:0] == 2'b11 && value[15:8] == 8'd0, "load after the control reset");
        spi_write32(A_LH_COMMAND, 32'h00);
        #20000;
