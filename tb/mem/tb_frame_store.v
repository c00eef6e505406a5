`timescale 1ns / 1ps
module tb_frame_store;

    localparam LINES = 4;

    reg clk = 1'b0;
    always #3.8 clk = !clk;

    reg        rst = 1'b1, codec_rst = 1'b0, test_hold = 1'b0;
    reg        a_take = 0, b_take = 0, a_marker = 0, b_marker = 0, a_good = 0, b_good = 0;
    reg [1:0]  a_slice = 0, b_slice = 0;
    reg [9:0]  a_line = 0, b_line = 0;
    reg        a_retire = 0, b_retire = 0;
    reg [3:0]  a_retire_seq = 0, b_retire_seq = 0;
    reg [1:0]  a_retire_slice = 0, b_retire_slice = 0;
    reg        latch = 0;
    wire       a_answer, b_answer, answer_write, answer_buf;
    wire [3:0] answer_seq, latch_seq;
    wire       latch_valid, commit, lgf_valid;
    wire [1:0] latch_code;
    wire       latch_buf = latch_code[0];
    reg        limp_show = 0, limp_index = 0;

    mem_frame_store #(.SLICES(4), .LINES(LINES)) dut (
        .clk(clk), .rst(rst), .codec_rst(codec_rst), .test_hold(test_hold),
        .a_take(a_take), .a_slice(a_slice), .a_marker(a_marker), .a_good(a_good), .a_line(a_line),
        .b_take(b_take), .b_slice(b_slice), .b_marker(b_marker), .b_good(b_good), .b_line(b_line),
        .a_answer(a_answer), .b_answer(b_answer),
        .answer_write(answer_write), .answer_buf(answer_buf), .answer_seq(answer_seq),
        .a_retire(a_retire), .a_retire_slice(a_retire_slice), .a_retire_seq(a_retire_seq),
        .b_retire(b_retire), .b_retire_slice(b_retire_slice), .b_retire_seq(b_retire_seq),
        .latch(latch), .limp_show(limp_show), .limp_index(limp_index),
        .latch_valid(latch_valid), .latch_code(latch_code), .latch_seq(latch_seq),
        .commit(commit), .lgf_valid(lgf_valid));

    integer passed = 0, failed = 0, commits = 0;
    always @(posedge clk) if (commit) commits = commits + 1;

    // one take in flight per port, one decision at a time, every answer to
    // a take that is waiting
    integer a_open = 0, b_open = 0, protocol_errors = 0;
    always @(posedge clk) begin
        if (a_answer && b_answer) protocol_errors = protocol_errors + 1;
        if (a_take) a_open = a_open + 1;
        if (b_take) b_open = b_open + 1;
        if (a_answer) a_open = a_open - 1;
        if (b_answer) b_open = b_open - 1;
        if (a_open < 0 || a_open > 1 || b_open < 0 || b_open > 1) begin
            protocol_errors = protocol_errors + 1;
            $display("FAIL takes in flight a %0d b %0d at %0t", a_open, b_open, $time);
        end
        if (rst) begin a_open = 0; b_open = 0; end
    end

    task check;
        input        ok;
        input [8*60-1:0] what;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // one record through port a (slices 0, 1) or b (slices 2, 3); the
    // fields are held until the answer, as a bank controller holds them
    reg last_write, last_buf;
    reg [3:0] last_seq;
    integer wait_cycles;
    task wait_answer;
        input port_b;
        begin
            wait_cycles = 0;
            while (!(port_b ? b_answer : a_answer) && wait_cycles < 50) begin
                @(posedge clk); #1;
                wait_cycles = wait_cycles + 1;
            end
            if (wait_cycles >= 50) begin
                failed = failed + 1;
                $display("FAIL no answer to a take at %0t", $time);
            end
            last_write = answer_write; last_buf = answer_buf; last_seq = answer_seq;
            // the decision is applied one clock after its answer
            @(negedge clk);
            @(negedge clk);
        end
    endtask

    task take;
        input [1:0] slice;
        input       marker;
        input       good;
        input [9:0] line;
        begin
            @(negedge clk);
            if (slice < 2) begin
                a_take = 1; a_slice = slice; a_marker = marker; a_good = good; a_line = line;
            end else begin
                b_take = 1; b_slice = slice; b_marker = marker; b_good = good; b_line = line;
            end
            @(negedge clk);
            a_take = 0; b_take = 0;
            wait_answer(slice >= 2);
        end
    endtask

    // a retirement carries the sequence number of its take, or an older one
    task retire;
        input [1:0] slice;
        input       counts;
        begin
            @(negedge clk);
            if (slice < 2) begin
                a_retire = 1; a_retire_slice = slice; a_retire_seq = counts ? last_seq : last_seq - 4'd1;
            end else begin
                b_retire = 1; b_retire_slice = slice; b_retire_seq = counts ? last_seq : last_seq - 4'd1;
            end
            @(negedge clk);
            a_retire = 0; b_retire = 0;
        end
    endtask

    // reset released and a line 0 taken in the same cycle
    task take_after_reset;
        begin
            @(negedge clk);
            rst = 0;
            a_take = 1; a_slice = 0; a_marker = 0; a_good = 0; a_line = 0;
            @(negedge clk);
            a_take = 0;
            wait_answer(1'b0);
        end
    endtask

    task boundary;
        begin
            @(negedge clk); latch = 1;
            @(negedge clk); latch = 0;
        end
    endtask

    // a whole frame: every slice line taken and retired, then the markers
    integer l, s;
    reg     frame_written;
    task frame;
        input good;
        input skip_slice3_retire;
        begin
            frame_written = 1;
            for (l = 0; l < LINES; l = l + 1)
                for (s = 0; s < 4; s = s + 1) begin
                    take(s, 0, 0, l);
                    frame_written = frame_written & last_write;
                    if (!(skip_slice3_retire && s == 3 && l == LINES - 1))
                        retire(s, last_write);
                end
            for (s = 0; s < 4; s = s + 1)
                take(s, 1, good, 0);
            repeat (6) @(negedge clk);
        end
    endtask

    integer earlier;
    reg     buf_first;

    // board test entry and exit
    integer stored_during_test;
    reg [3:0] seq_before;
    // an answer is seen one clock after its decision, so it is judged by
    // the hold of that clock
    reg hold_at_decision = 0;
    always @(posedge clk) begin
        if (hold_at_decision && (a_answer || b_answer) && answer_write)
            stored_during_test = stored_during_test + 1;
        hold_at_decision = test_hold;
    end

    task board_test_cases;
        begin
            stored_during_test = 0;
            limp_show = 0;

            // a held frame latched and a frame open in mid-frame when the test starts
            earlier = commits;
            frame(1, 0);
            boundary;
            check(commits == earlier + 1 && latch_valid && !latch_code[1], "frame committed and latched before the test");
            for (l = 0; l < 2; l = l + 1)
                for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
            @(negedge clk); test_hold = 1;
            @(negedge clk);
            check(!lgf_valid && !dut.w_active, "a test start clears the last good frame and closes the open frame");
            check(latch_valid && !latch_code[1], "the latched frame is held until the boundary");
            take(0, 0, 0, 2);
            check(!last_write, "a line of the closed frame is not stored");
            limp_show = 1; limp_index = 0;
            boundary;
            check(!latch_valid, "the boundary in a test latches nothing, even with a limp-home level");
            limp_show = 0;

            // a line 0 in the test opens nothing
            seq_before = dut.seq;
            take(0, 0, 0, 0);
            check(!last_write && !dut.w_active && dut.seq == seq_before, "a line 0 in a test opens no frame");
            @(negedge clk); test_hold = 0;

            // a verdict that arrives after the start commits nothing
            earlier = commits;
            for (l = 0; l < LINES; l = l + 1)
                for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
            @(negedge clk); test_hold = 1;
            repeat (3) @(negedge clk);
            for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
            @(negedge clk); test_hold = 0;
            repeat (6) @(negedge clk);
            check(commits == earlier && !lgf_valid, "a verdict after the test start commits nothing");

            // the rest of a frame that started before the end commits nothing
            @(negedge clk); test_hold = 1;
            for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, 0); retire(s, last_write); end
            @(negedge clk); test_hold = 0;
            for (l = 1; l < LINES; l = l + 1)
                for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
            for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
            repeat (6) @(negedge clk);
            check(commits == earlier && !lgf_valid, "a frame that started before the end of the test commits nothing");

            // the next whole frame after the end commits and is latched
            frame(1, 0);
            check(commits == earlier + 1 && lgf_valid && frame_written, "the next whole frame after the test commits");
            boundary;
            check(latch_valid && latch_code == {1'b0, dut.lgf_buf}, "the frame after the test is latched");

            // an open decided in the clock before the start keeps its
            // sequence number, so its burst never counts
            seq_before = dut.seq;
            @(negedge clk);
            a_take = 1; a_slice = 0; a_marker = 0; a_good = 0; a_line = 0;
            @(negedge clk);
            a_take = 0;
            while (!a_answer) begin @(posedge clk); #1; end
            test_hold = 1;
            last_write = answer_write; last_seq = answer_seq;
            repeat (2) @(negedge clk);
            check(last_write && last_seq == seq_before + 4'd1 && !dut.w_active && dut.seq == seq_before + 4'd1,
                  "an open answered in the clock before the start is closed with its number");
            @(negedge clk); test_hold = 0;
            take(0, 0, 0, 0);
            check(last_write && last_seq == seq_before + 4'd2, "the first open after the test takes a new number");
            retire(0, 0);
            repeat (3) @(negedge clk);
            check(dut.retired[0] == 0, "the burst answered before the start is not counted");
            retire(0, 1);
            for (s = 1; s < 4; s = s + 1) begin take(s, 0, 0, 0); retire(s, last_write); end
            for (l = 1; l < LINES; l = l + 1)
                for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
            earlier = commits;
            for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
            repeat (6) @(negedge clk);
            check(commits == earlier + 1, "the frame opened after the test commits");

            // a line decided in the clock in which the test starts is not stored
            boundary;
            take(0, 0, 0, 0);
            check(last_write, "line 0 of a stored frame before the test");
            @(negedge clk);
            a_take = 1; a_slice = 0; a_marker = 0; a_good = 0; a_line = 1;
            @(negedge clk);
            a_take = 0;
            while (!dut.decide) @(negedge clk);
            test_hold = 1;
            wait_answer(1'b0);
            check(!last_write, "a line decided as the test starts is not stored");
            @(negedge clk); test_hold = 0;

            // codec reset in a test, a line 0 in the first cycle after it
            @(negedge clk); test_hold = 1;
            repeat (2) @(negedge clk);
            codec_rst = 1;
            @(negedge clk);
            codec_rst = 0;
            a_take = 1; a_slice = 0; a_marker = 0; a_good = 0; a_line = 0;
            @(negedge clk);
            a_take = 0;
            wait_answer(1'b0);
            check(!last_write && !dut.w_active && !latch_valid, "a line 0 after a codec reset in a test opens nothing");

            // sram reset in a test ends it; a line 0 in the first cycle after
            @(negedge clk); rst = 1; test_hold = 0;
            take_after_reset;
            check(last_write && dut.w_active, "a line 0 after an sram reset in a test opens a frame");
            for (s = 1; s < 4; s = s + 1) begin take(s, 0, 0, 0); end
            retire(0, 1); retire(1, 1); retire(2, 1); retire(3, 1);
            for (l = 1; l < LINES; l = l + 1)
                for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
            earlier = commits;
            for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
            repeat (6) @(negedge clk);
            check(commits == earlier + 1, "commit after the sram reset that ended a test");

            check(stored_during_test == 0, "no take stored while a test holds the store");
        end
    endtask

    initial begin
        repeat (6) @(negedge clk);

        // limp-home latch before any commit
        @(negedge clk); rst = 0;
        boundary;
        check(!latch_valid, "nothing latched without a frame or a limp-home frame");
        limp_show = 1; limp_index = 1;
        boundary;
        check(latch_valid && latch_code == 2'd3 && latch_seq == 4'd0, "limp-home buffer 1 latched as code 3 with seq 0");
        limp_index = 0;
        check(latch_code == 2'd3, "latched limp-home buffer held until the boundary");
        boundary;
        check(latch_valid && latch_code == 2'd2, "limp-home buffer 0 latched as code 2");
        @(negedge clk); codec_rst = 1;
        @(negedge clk); codec_rst = 0;
        check(!latch_valid, "codec reset releases a latched limp-home buffer");
        boundary;
        limp_show = 0;
        @(negedge clk); rst = 1;
        repeat (2) @(negedge clk);

        // a take in the first cycle after reset
        take_after_reset;
        check(last_write && last_buf == 1'b0 && dut.w_active, "take in the first cycle after reset is accepted");
        for (l = 0; l < LINES; l = l + 1)
            for (s = 0; s < 4; s = s + 1) begin
                if (!(l == 0 && s == 0)) take(s, 0, 0, l);
                retire(s, 1);
            end
        earlier = commits;
        for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier + 1 && lgf_valid, "good frame is committed");
        buf_first = dut.lgf_buf;

        // the next frame goes to the other buffer
        earlier = commits;
        frame(1, 0);
        check(commits == earlier + 1 && dut.lgf_buf == !buf_first, "second frame in the other buffer");

        // bank b short by one line: no commit
        earlier = commits;
        frame(1, 1);
        check(commits == earlier, "no commit before bank b retired its last line");
        retire(3, 1);
        repeat (6) @(negedge clk);
        check(commits == earlier + 1, "commit once bank b retired the line");

        // bad verdict
        earlier = commits;
        frame(0, 0);
        check(commits == earlier, "bad verdict is not committed");

        // verdict ahead of the last retirement
        earlier = commits;
        for (l = 0; l < LINES; l = l + 1)
            for (s = 0; s < 4; s = s + 1) begin
                take(s, 0, 0, l);
                if (!(l == LINES - 1 && s == 1)) retire(s, 1);
            end
        for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier, "verdict alone does not commit");
        retire(1, 1);
        repeat (6) @(negedge clk);
        check(commits == earlier + 1, "commit at the last retirement after the verdict");

        // codec reset in mid-frame
        earlier = commits;
        for (l = 0; l < 2; l = l + 1)
            for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, 1); end
        @(negedge clk); codec_rst = 1;
        @(negedge clk); codec_rst = 0;
        for (l = 2; l < LINES; l = l + 1)
            for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
        for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier, "no commit after a codec reset in mid-frame");
        earlier = commits;
        frame(1, 0);
        check(commits == earlier + 1, "next whole frame after the codec reset commits");

        // line gap
        earlier = commits;
        for (l = 0; l < LINES; l = l + 1)
            for (s = 0; s < 4; s = s + 1)
                if (!(l == 1 && s == 2)) begin take(s, 0, 0, l); retire(s, last_write); end
        for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier, "a frame with a missing line is not committed");

        // stale burst: a retirement flagged not counting is ignored
        earlier = commits;
        for (l = 0; l < LINES; l = l + 1)
            for (s = 0; s < 4; s = s + 1) begin
                take(s, 0, 0, l);
                retire(s, !(l == 2 && s == 0));
            end
        for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier, "a burst of an older frame is not counted");

        // latch versus writer: commit into x while y is latched, then a new frame
        boundary;
        earlier = commits;
        frame(1, 0);
        check(commits == earlier + 1 && latch_buf != dut.lgf_buf, "commit while the other buffer is latched");
        take(0, 0, 0, 0);
        check(!last_write && last_buf == latch_buf, "writer does not start on the latched buffer");
        for (s = 1; s < 4; s = s + 1) take(s, 0, 0, 0);
        for (l = 1; l < LINES; l = l + 1)
            for (s = 0; s < 4; s = s + 1) take(s, 0, 0, l);
        earlier = commits;
        for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier, "frame on the latched buffer is not stored");
        boundary;
        check(latch_buf == dut.lgf_buf && latch_seq == dut.lgf_seq, "boundary latches the last good buffer");
        earlier = commits;
        frame(1, 0);
        check(commits == earlier + 1 && frame_written, "frame after the boundary is stored");

        // a lagging slice's line 0 after a bad verdict cannot commit
        earlier = commits;
        for (l = 0; l < LINES; l = l + 1)
            for (s = 0; s < 3; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
        take(0, 1, 0, 0);
        for (l = 0; l < LINES; l = l + 1) begin take(3, 0, 0, l); retire(3, last_write); end
        take(1, 1, 1, 0); take(2, 1, 1, 0); take(3, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier, "reopened frame of a lagging slice is not committed");

        // both ports in one cycle: port a is answered first, then port b
        @(negedge clk);
        a_take = 1; a_slice = 0; a_marker = 0; a_line = 0;
        b_take = 1; b_slice = 2; b_marker = 0; b_line = 0;
        @(negedge clk);
        a_take = 0; b_take = 0;
        wait_answer(1'b0);
        check(!b_answer && b_open == 1, "port b waits for port a");
        wait_answer(1'b1);
        check(dut.next_line[2] == 10'd1, "port b is decided after port a");

        // sram reset loses the last good frame; a take in its first cycle after
        @(negedge clk); rst = 1;
        #1;
        check(!lgf_valid && !latch_valid, "sram reset clears the last good frame");
        take_after_reset;
        check(last_write && last_buf == 1'b0 && dut.w_active, "first take after the sram reset opens buffer 0");
        earlier = commits;
        for (s = 1; s < 4; s = s + 1) begin take(s, 0, 0, 0); end
        retire(0, 1); retire(1, 1); retire(2, 1); retire(3, 1);
        for (l = 1; l < LINES; l = l + 1)
            for (s = 0; s < 4; s = s + 1) begin take(s, 0, 0, l); retire(s, last_write); end
        for (s = 0; s < 4; s = s + 1) take(s, 1, 1, 0);
        repeat (6) @(negedge clk);
        check(commits == earlier + 1 && lgf_valid, "commit after the sram reset");

        // the last good frame wins over a limp-home frame, and a writer
        // beside a latched limp-home buffer may use either frame buffer
        limp_show = 1; limp_index = 1;
        boundary;
        check(latch_valid && latch_code == {1'b0, dut.lgf_buf}, "last good frame latched before a valid limp-home frame");
        @(negedge clk); rst = 1;
        @(negedge clk); rst = 0;
        boundary;
        check(latch_valid && latch_code == 2'd3, "limp-home frame latched after the last good frame is lost");
        take(0, 0, 0, 0);
        check(last_write && last_buf == 1'b0, "frame opens buffer 0 beside a latched limp-home buffer");
        limp_show = 0;
        boundary;
        check(!latch_valid, "black once the limp-home level falls");

        board_test_cases;

        check(protocol_errors == 0, "never two takes in flight on a port or two answers at once");
        $display("frame store: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
