    // spi master, mode 0, samples miso exactly at the sck rising edge
    real    spi_phase   = 0.0;
    real    last_rise   = -1.0e9;
    real    last_change = -1.0e9;
    real    min_setup   = 1.0e9;
    real    min_hold    = 1.0e9;
    real    spi_end_time = 0.0;
    reg     spi_reading = 0;
    reg     spi_align   = 1;
    reg [7:0] burst [0:4095];

    always @(miso_board) begin
        last_change = $realtime;
        if (spi_reading && $realtime - last_rise < min_hold)
            min_hold = $realtime - last_rise;
    end

    task spi_begin;
        begin
            if (spi_align) begin
                @(posedge clk_ctrl);
                #(spi_phase);
            end
            spi_cs_n = 1'b0;
            #(SCK_HALF);
        end
    endtask

    task spi_end;
        begin
            #(SCK_HALF);
            spi_cs_n = 1'b1;
            spi_reading = 1'b0;
            #(2.0 * SCK_HALF);
        end
    endtask

    task spi_byte(input [7:0] tx, output [7:0] rx);
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                spi_mosi = tx[i];
                #(SCK_HALF);
                spi_sck = 1'b1;
                rx[i] = miso_board;
                if (spi_reading && $realtime - last_change < min_setup)
                    min_setup = $realtime - last_change;
                last_rise = $realtime;
                spi_end_time = $realtime;
                #(SCK_HALF);
                spi_sck = 1'b0;
            end
        end
    endtask

    task spi_header(input [7:0] command, input [23:0] addr);
        reg [7:0] dummy;
        begin
            spi_byte(command, dummy);
            spi_byte(addr[23:16], dummy);
            spi_byte(addr[15:8], dummy);
            spi_byte(addr[7:0], dummy);
        end
    endtask

    // one process runs every transfer, so the byte loops exist once
    reg  [7:0]  xfer_cmd = 0;
    reg  [23:0] xfer_addr = 0;
    integer     xfer_count = 0, xfer_req = 0, xfer_ack = 0;
    integer     xfer_mark_header = 0, xfer_mark_turn = 0;
    integer     xi;
    reg  [7:0]  xfer_rx;

    always @(xfer_req) begin
        spi_begin;
        spi_header(xfer_cmd, xfer_addr);
        xfer_mark_header = cl_retry_sent;
        if (xfer_cmd == 8'h03) begin
            spi_byte(8'h00, xfer_rx);
            xfer_mark_turn = cl_retry_sent;
            spi_reading = 1'b1;
        end
        for (xi = 0; xi < xfer_count; xi = xi + 1) begin
            spi_byte(xfer_cmd == 8'h03 ? 8'h00 : burst[xi], xfer_rx);
            if (xfer_cmd == 8'h03)
                burst[xi] = xfer_rx;
        end
        spi_end;
        xfer_ack = xfer_req;
    end

    task spi_xfer(input [7:0] command, input [23:0] addr, input integer count);
        begin
            xfer_cmd   = command;
            xfer_addr  = addr;
            xfer_count = count;
            xfer_req   = xfer_req + 1;
            #1;
            while (xfer_ack != xfer_req) @(posedge clk_ctrl);
        end
    endtask

    task spi_write32(input [23:0] addr, input [31:0] data);
        begin
            {burst[0], burst[1], burst[2], burst[3]} = data;
            spi_xfer(8'h02, addr, 4);
        end
    endtask

    task spi_read32(input [23:0] addr, output [31:0] data);
        begin
            spi_xfer(8'h03, addr, 4);
            data = {burst[0], burst[1], burst[2], burst[3]};
        end
    endtask

    task spi_write_burst(input [23:0] addr, input integer count);
        spi_xfer(8'h02, addr, count);
    endtask

    task spi_read_burst(input [23:0] addr, input integer count);
        spi_xfer(8'h03, addr, count);
    endtask
