        if ($test$plusargs("trace")) $display("%0t %s", $time, "usercode and reboot request");
        // usercode and the guarded reboot request
        spi_read32(A_USERCODE, value);
        check(value == TEST_USERCODE, "usercode register");
        spi_write32(A_USERCODE, 32'h0);
        spi_read32(A_USERCODE, value);
        check(value == TEST_USERCODE, "usercode is read-only");
        spi_read32(A_REBOOT, value);
        check(value == 32'h0, "reboot register reads zero");

        spi_write32(A_REBOOT, REBOOT_KEY);
        #2000;
        check(reboot_request == 1'b0, "one key does not reboot");
        spi_write32(A_REBOOT, REBOOT_KEY ^ 32'h1);
        spi_write32(A_REBOOT, REBOOT_KEY);
        #2000;
        check(reboot_request == 1'b0, "a wrong key clears the first key");
        spi_write32(A_CONTROL, 32'h0);
        spi_write32(A_REBOOT, REBOOT_KEY);
        #2000;
        check(reboot_request == 1'b0, "another register write clears the first key");
        spi_write32(A_REBOOT + 4, REBOOT_KEY);
        spi_write32(A_REBOOT, REBOOT_KEY);
        #2000;
        check(reboot_request == 1'b0, "the key at the next address clears the first key");
        spi_write32(A_CONTROL, 32'h0);
        {burst[0], burst[1], burst[2], burst[3]} = REBOOT_KEY;
        {burst[4], burst[5], burst[6], burst[7]} = REBOOT_KEY;
        spi_write_burst(A_REBOOT, 8);
        #2000;
        check(reboot_request == 1'b0, "a burst cannot write the key twice");
        spi_write32(A_CONTROL, 32'h0);

        // a control reset between the two keys
        spi_write32(A_REBOOT, REBOOT_KEY);
        rst_ctrl = 1;
        #400;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        #400;
        spi_write32(A_REBOOT, REBOOT_KEY);
        #2000;
        check(reboot_request == 1'b0, "a control reset clears the first key");

        // both keys, the first in the first cycle after a control reset
        rst_ctrl = 1;
        #400;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        spi_align = 0;
        #1;
        spi_write32(A_REBOOT, REBOOT_KEY);
        spi_align = 1;
        check(reboot_request == 1'b0, "first key in the first cycle after the control reset");
        spi_write32(A_REBOOT, REBOOT_KEY);
        t_write = spi_end_time;
        #2000;
        check(reboot_request === 1'b1 && reboot_time > t_write && reboot_time - t_write <= 400.0,
              "second key requests the reboot");
        $display("reboot request %0.1f ns after the last sck edge of the second key", reboot_time - t_write);

        // the request stays, and the registers stay readable
        spi_write32(A_REBOOT, 32'h0);
        spi_write32(A_CONTROL, 32'h0);
        spi_read32(A_USERCODE, value);
        spi_read32(A_ID, value2);
        check(value == TEST_USERCODE && value2 == 32'h43444231, "registers readable with a pending request");
        #20000;
        check(reboot_request == 1'b1, "request held until reconfiguration");

        // a control reset releases a pending request
        rst_ctrl = 1;
        #100;
        check(reboot_request == 1'b0, "control reset releases the request at once");
        #300;
        @(posedge clk_ctrl) #1 rst_ctrl = 0;
        spi_align = 0;
        #1;
        spi_read32(A_USERCODE, value);
        spi_align = 1;
        check(value == TEST_USERCODE, "usercode read in the first cycle after the control reset");
        #20000;
        check(reboot_request == 1'b0, "no request after the control reset");

        if ($test$plusargs("trace")) $display("%0t %s", $time, "training status");
        // pattern error counts, centred bits and their interrupts
        spi_write32(A_IRQ_STATUS, 32'h3FF);
        spi_write32(A_IRQ_ENABLE, 32'h3FF);
        spi_read32(A_IRQ_ENABLE, value);
        check(value == 32'h3FF, "irq enable has ten bits");
        spi_write32(A_IRQ_ENABLE, 32'h100);
        check(irq_n == 1'b1, "irq pin released before a pattern error");
        for (i = 0; i < 5; i = i + 1) begin
            @(posedge clk_rx_cl) #1 cl_pattern_error = 1;
            @(posedge clk_rx_cl) #1 cl_pattern_error = 0;
            repeat (20) @(posedge clk_rx_cl);
        end
        for (i = 0; i < 3; i = i + 1) begin
            @(posedge clk_rx_hud) #1 hud_pattern_error = 1;
            @(posedge clk_rx_hud) #1 hud_pattern_error = 0;
            repeat (20) @(posedge clk_rx_hud);
        end
        #1000;
        spi_read32(A_PATTERN, value);
        spi_read32(panel_addr(1, A_PATTERN), value2);
        check(value == 5 && value2 == 3, "pattern errors counted per panel");
        check(irq_n == 1'b0, "pattern error raises irq");
        spi_read32(A_IRQ_STATUS, value);
        check(value[9:8] == 2'b11, "pattern error events in irq status");
        spi_write32(A_IRQ_STATUS, 32'h300);
        spi_read32(A_IRQ_STATUS, value);
        check(value[9:8] == 2'b00 && irq_n == 1'b1, "pattern error events clear on write 1");
        spi_write32(A_PATTERN, 32'h0);
        spi_read32(A_PATTERN, value);
        spi_read32(panel_addr(1, A_PATTERN), value2);
        check(value == 0 && value2 == 3, "a write clears the count of its panel only");

        u_supervisor.hud_pattern_count = 16'hFFFD;
        for (i = 0; i < 4; i = i + 1) begin
            @(posedge clk_rx_hud) #1 hud_pattern_error = 1;
            @(posedge clk_rx_hud) #1 hud_pattern_error = 0;
            repeat (20) @(posedge clk_rx_hud);
        end
        #1000;
        spi_read32(panel_addr(1, A_PATTERN), value2);
        check(value2 == 32'hFFFF, "pattern error count saturates");
        spi_write32(panel_addr(1, A_PATTERN), 32'h0);

        spi_read32(A_STATUS, value);
        spi_read32(panel_addr(1, A_STATUS), value2);
        check(value[5] == 1'b0 && value2[5] == 1'b0, "lanes not centred");
        cl_lanes_centred = 1;
        #1000;
        spi_read32(A_STATUS, value);
        spi_read32(panel_addr(1, A_STATUS), value2);
        check(value[5] == 1'b1 && value2[5] == 1'b0, "cluster lanes centred");
        hud_lanes_centred = 1;
        cl_lanes_centred = 0;
        #1000;
        spi_read32(A_STATUS, value);
        spi_read32(panel_addr(1, A_STATUS), value2);
        check(value[5] == 1'b0 && value2[5] == 1'b1, "hud lanes centred");
        hud_lanes_centred = 0;

        // sticky pattern faults in status bits 18 to 16
        spi_read32(A_STATUS, value);
        spi_read32(panel_addr(1, A_STATUS), value2);
        check(value[31:16] == 16'd0 && value2[31:16] == 16'd0, "no pattern fault before a fault");
        for (i = 0; i < 3; i = i + 1) begin
            @(posedge clk_rx_cl) #1 cl_pattern_fault = 3'b001 << i;
            @(posedge clk_rx_hud) #1 hud_pattern_fault = 3'b110 >> i;
            #1000;
            spi_read32(A_STATUS, value);
            spi_read32(panel_addr(1, A_STATUS), value2);
            check(value[31:16] == {13'd0, 3'b001 << i} && value2[31:16] == {13'd0, 3'b110 >> i},
                  "pattern fault bits per panel");
            check(value[15:11] == 5'd0 && value[7:5] == 3'd0 && value2[15:11] == 5'd0 && value2[7:5] == 3'd0,
                  "pattern faults leave the other status bits");
            if (value[18:16] != 3'b001 << i || value2[18:16] != 3'b110 >> i)
                $display("pattern faults read %b and %b, driven %b and %b",
                         value[18:16], value2[18:16], cl_pattern_fault, hud_pattern_fault);
        end
        @(posedge clk_rx_cl) #1 cl_pattern_fault = 3'b110;
        @(posedge clk_rx_hud) #1 hud_pattern_fault = 3'b011;
        #1000;
        spi_write32(A_STATUS, 32'h0);
        spi_write32(panel_addr(1, A_STATUS), 32'hFFFF_FFFF);
        spi_read32(A_STATUS, value);
        spi_read32(panel_addr(1, A_STATUS), value2);
        check(value[18:16] == 3'b110 && value2[18:16] == 3'b011, "pattern fault bits are read-only");
        @(posedge clk_rx_cl) #1 cl_pattern_fault = 3'b000;
        #1000;
        spi_read32(A_STATUS, value);
        spi_read32(panel_addr(1, A_STATUS), value2);
        check(value[18:16] == 3'b000 && value2[18:16] == 3'b011, "pattern fault bits follow the receiver");
        cl_pattern_fault = 3'b101;
        hud_pattern_fault = 3'b010;

        spi_write32(A_IRQ_ENABLE, 32'h0);
        spi_write32(A_IRQ_STATUS, 32'h3FF);
