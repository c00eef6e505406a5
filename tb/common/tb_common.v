`timescale 1ns/1ps
module tb_common;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*48-1:0] name);
        if (condition)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s", name);
        end
    endtask

    // clocks of unrelated periods
    reg wclk = 0, rclk = 0;
    always #3.81 wclk = ~wclk;
    always #5.35 rclk = ~rclk;

    reg wrst = 1, rrst = 1;

    // gray fifo
    reg         wen = 0;
    reg  [15:0] wdata = 0;
    wire        wfull, rempty;
    wire [4:0]  wlevel, rlevel;
    reg         ren = 0;
    wire [15:0] rdata;

    async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) u_fifo (
        .wclk(wclk), .wrst(wrst), .wen(wen), .wdata(wdata), .wfull(wfull), .wlevel(wlevel),
        .rclk(rclk), .rrst(rrst), .ren(ren), .rdata(rdata), .rempty(rempty), .rlevel(rlevel)
    );

    reg [15:0] expect_word = 0;
    integer    received = 0;
    integer    order_errors = 0;
    integer    overflows = 0;
    integer    seed = 7;

    always @(posedge wclk)
        if (wrst)
            wdata <= 0;
        else begin
            if (wen && !wfull)
                wdata <= wdata + 1'b1;
            wen <= ($random(seed) & 3) != 0;
            if (wlevel > 16)
                overflows = overflows + 1;
        end

    always @(posedge rclk)
        if (rrst)
            expect_word <= 0;
        else begin
            if (ren && !rempty) begin
                if (rdata !== expect_word)
                    order_errors = order_errors + 1;
                expect_word <= expect_word + 1'b1;
                received = received + 1;
            end
            ren <= ($random(seed) % 5) == 0 ? 1'b0 : 1'b1;
        end

    // pulse and word crossings
    reg         pulse_src = 0;
    wire        pulse_dst;
    integer     pulses_sent = 0, pulses_seen = 0;

    sync_pulse u_pulse (
        .src_clk(wclk), .src_rst(wrst), .src_pulse(pulse_src),
        .dst_clk(rclk), .dst_rst(rrst), .dst_pulse(pulse_dst)
    );

    always @(posedge rclk)
        if (pulse_dst)
            pulses_seen = pulses_seen + 1;

    reg         word_valid = 0;
    reg  [11:0] word_data = 0;
    wire        word_ready;
    wire        word_dst_valid;
    wire [11:0] word_dst_data;
    integer     words_sent = 0, words_seen = 0, word_errors = 0;
    reg  [11:0] word_expect = 12'h100;

    sync_word #(.WIDTH(12)) u_word (
        .src_clk(wclk), .src_rst(wrst), .src_valid(word_valid), .src_data(word_data), .src_ready(word_ready),
        .dst_clk(rclk), .dst_rst(rrst), .dst_valid(word_dst_valid), .dst_data(word_dst_data)
    );

    always @(posedge rclk)
        if (word_dst_valid) begin
            if (word_dst_data !== word_expect)
                word_errors = word_errors + 1;
            word_expect = word_expect + 1;
            words_seen = words_seen + 1;
        end

    integer i;

    initial begin
        #40 wrst = 0;
        #13 rrst = 0;

        // pulses spaced wider than the synchronizer
        for (i = 0; i < 50; i = i + 1) begin
            @(posedge wclk) pulse_src <= 1;
            @(posedge wclk) pulse_src <= 0;
            repeat (6) @(posedge wclk);
            pulses_sent = pulses_sent + 1;
        end

        // words, each held until accepted
        for (i = 0; i < 40; i = i + 1) begin
            @(posedge wclk);
            while (!word_ready) @(posedge wclk);
            word_valid <= 1;
            word_data  <= 12'h100 + i;
            @(posedge wclk) word_valid <= 0;
            words_sent = words_sent + 1;
        end

        #20000;
        check(received > 1000, "fifo moved data");
        check(order_errors == 0, "fifo order");
        check(overflows == 0, "fifo level bound");
        check(pulses_seen == pulses_sent, "every pulse crossed once");
        check(words_seen == words_sent, "every word crossed once");
        check(word_errors == 0, "word values");

        // read reset alone in mid-traffic, then an access in the first cycle
        @(posedge rclk) rrst <= 1;
        @(posedge wclk) wrst <= 1;
        repeat (3) @(posedge rclk);
        @(posedge rclk) begin rrst <= 0; wrst <= 0; end
        @(posedge rclk);
        check(rempty === 1'b1, "fifo empty after reset");
        #5000;
        check(order_errors == 0, "fifo order after reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $finish(1);
        $finish;
    end

endmodule
