`timescale 1ns/1ps
module tb_pulse_cross;

    integer passed = 0;
    integer failed = 0;

    // clocks, restarted for every pair and phase
    real    src_period = 7.652;
    real    dst_period = 40.0;
    real    dst_phase  = 0.0;
    integer gap        = 6;
    reg     running    = 0;
    reg     src_clk    = 0;
    reg     dst_clk    = 0;

    always begin
        wait (running);
        while (running) begin
            #(src_period / 2) src_clk = 1;
            #(src_period / 2) src_clk = 0;
        end
    end

    always begin
        wait (running);
        #(dst_phase);
        while (running) begin
            #(dst_period / 2) dst_clk = 1;
            #(dst_period / 2) dst_clk = 0;
        end
    end

    reg  src_rst   = 0;
    reg  dst_rst   = 0;
    reg  src_pulse = 0;
    wire dst_pulse;

    pulse_cross dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_pulse (src_pulse),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_pulse (dst_pulse)
    );

    // every destination cycle with dst_pulse high is one event
    integer events  = 0;
    integer unknown = 0;

    always @(posedge dst_clk)
        if (dst_pulse === 1'b1)
            events = events + 1;
        else if (dst_pulse !== 1'b0)
            unknown = unknown + 1;

    task src_wait(input integer cycles);
        if (cycles > 0) begin
            repeat (cycles) @(posedge src_clk);
            #0.1;
        end
    endtask

    task dst_wait(input integer cycles);
        if (cycles > 0) begin
            repeat (cycles) @(posedge dst_clk);
            #0.1;
        end
    endtask

    // source events, each taken at the next source edge
    reg toggle = 0;

    task send;
        begin
            src_pulse = 1;
            src_wait(1);
            src_pulse = 0;
            toggle = ~toggle;
        end
    endtask

    task send_burst(input integer count);
        integer i;
        begin
            src_wait(1);
            for (i = 0; i < count; i = i + 1) begin
                if (i > 0)
                    src_wait(gap - 1);
                send;
            end
        end
    endtask

    // result lines
    reg [8*48-1:0]  setup_name;
    reg [8*64-1:0]  case_name;
    reg [8*160-1:0] detail, scratch;
    reg             case_ok;
    integer         mark;

    task begin_case(input [8*64-1:0] name);
        begin
            case_name = name;
            detail    = "";
            case_ok   = 1;
            unknown   = 0;
        end
    endtask

    task begin_window;
        mark = events;
    endtask

    // an event must arrive within 20 destination cycles, and none may follow
    // in the next 20
    task end_window(input [8*24-1:0] name, input integer want);
        integer early, total;
        begin
            dst_wait(20);
            early = events - mark;
            dst_wait(20);
            total = events - mark;
            if (total != want || early != total)
                case_ok = 0;
            if (early != total)
                $sformat(scratch, "%0s%0s %0d/%0d (%0d late)", detail, name, total, want, total - early);
            else
                $sformat(scratch, "%0s%0s %0d/%0d", detail, name, total, want);
            detail = scratch;
        end
    endtask

    task end_case;
        begin
            if (unknown != 0) begin
                case_ok = 0;
                $sformat(scratch, "%0s, dst_pulse unknown in %0d cycles", detail, unknown);
                detail = scratch;
            end
            if (case_ok)
                passed = passed + 1;
            else
                failed = failed + 1;
            $display("%0s %0s, %0s:%0s", case_ok ? "pass" : "FAIL", setup_name, case_name, detail);
        end
    endtask

    // bring the source toggle to a level with at least one event
    task prime(input level);
        integer count;
        begin
            count = (toggle != level) ? 1 : 2;
            begin_window;
            send_burst(count);
            end_window(" before", count);
            if (dut.u_sync.src_toggle !== level) begin
                case_ok = 0;
                $sformat(scratch, "%0s, source toggle %b", detail, dut.u_sync.src_toggle);
                detail = scratch;
            end
        end
    endtask

    task at_phase(input real fraction);
        begin
            @(posedge dst_clk);
            #(fraction * dst_period);
        end
    endtask

    task next_event;
        begin
            begin_window;
            send_burst(1);
            end_window(", next", 1);
        end
    endtask

    // each pair of clocks and phase starts from both resets
    task setup(input [8*48-1:0] name, input real src_ns, input real dst_ns, input real phase);
        begin
            running = 0;
            src_rst = 1;
            dst_rst = 1;
            #100;

            src_period = src_ns;
            dst_period = dst_ns;
            dst_phase  = phase * dst_ns;
            gap        = $rtoi(dst_ns / src_ns) + 1;
            running    = 1;
            dst_wait(5);
            dst_rst = 0;
            src_wait(1);
            src_rst = 0;
            toggle  = 0;
            dst_wait(40);
            $sformat(setup_name, "%0s phase %0.2f", name, phase);
        end
    endtask

    // cases
    task case_single;
        begin
            begin_case("single event");
            begin_window;
            send_burst(1);
            end_window(" events", 1);
            end_case;
        end
    endtask

    task case_burst;
        begin
            $sformat(case_name, "8 events %0d source cycles apart", gap);
            begin_case(case_name);
            begin_window;
            send_burst(8);
            end_window(" events", 8);
            end_case;
        end
    endtask

    task case_src_reset(input real width, input level, input real fraction);
        begin
            $sformat(case_name, "src_rst %0.1f ns at %0.2f, toggle %b", width, fraction, level);
            begin_case(case_name);
            prime(level);
            begin_window;
            at_phase(fraction);
            src_rst = 1;
            #(width);
            src_rst = 0;
            toggle  = 0;
            end_window(", reset", 0);
            next_event;
            end_case;
        end
    endtask

    // the release follows a source edge, and the event is taken at the next
    task case_first_cycle(input real width, input level);
        begin
            $sformat(case_name, "src_rst %0.1f ns, event in first cycle, toggle %b", width, level);
            begin_case(case_name);
            prime(level);
            begin_window;
            at_phase(0.4);
            src_rst = 1;
            #(width);
            src_wait(1);
            src_rst = 0;
            toggle  = 0;
            send;
            end_window(", reset and event", 1);
            end_case;
        end
    endtask

    task case_dst_reset(input real width, input level, input real fraction);
        begin
            $sformat(case_name, "dst_rst %0.1f ns at %0.2f, toggle %b", width, fraction, level);
            begin_case(case_name);
            prime(level);
            begin_window;
            at_phase(fraction);
            dst_rst = 1;
            #(width);
            dst_rst = 0;
            end_window(", reset", 0);
            next_event;
            end_case;
        end
    endtask

    task case_both(input real src_delay, input real src_width, input real dst_delay, input real dst_width,
                   input level);
        begin
            $sformat(case_name, "src_rst %0.1f+%0.1f ns, dst_rst %0.1f+%0.1f ns, toggle %b",
                     src_delay, src_width, dst_delay, dst_width, level);
            begin_case(case_name);
            prime(level);
            begin_window;
            at_phase(0.3);
            fork
                begin
                    #(src_delay);
                    src_rst = 1;
                    #(src_width);
                    src_rst = 0;
                end
                begin
                    #(dst_delay);
                    dst_rst = 1;
                    #(dst_width);
                    dst_rst = 0;
                end
            join
            toggle = 0;
            end_window(", reset", 0);
            next_event;
            end_case;
        end
    endtask

    task run_cases;
        integer w, f, l;
        real    width;
        begin
            case_single;
            case_burst;

            // source reset alone
            for (w = 0; w < 9; w = w + 1) begin
                case (w)
                    0, 1, 2, 3: width = (w + 1) * dst_period;
                    4: width = 30.0;
                    5: width = 60.0;
                    6: width = 100.0;
                    7: width = 140.0;
                    default: width = 200.0;
                endcase
                for (l = 1; l >= 0; l = l - 1)
                    for (f = 0; f < 3; f = f + 1)
                        case_src_reset(width, l, 0.15 + 0.35 * f);
            end

            for (l = 1; l >= 0; l = l - 1) begin
                case_first_cycle(dst_period, l);
                case_first_cycle(4 * dst_period, l);
                case_first_cycle(30.0, l);
                case_first_cycle(200.0, l);
            end

            // destination reset alone
            for (l = 1; l >= 0; l = l - 1)
                for (f = 0; f < 2; f = f + 1) begin
                    case_dst_reset(5.0, l, 0.2 + 0.5 * f);
                    case_dst_reset(dst_period, l, 0.2 + 0.5 * f);
                    case_dst_reset(1000.0, l, 0.2 + 0.5 * f);
                end

            // both resets
            for (l = 1; l >= 0; l = l - 1) begin
                case_both(0.0, dst_period, 0.0, dst_period, l);
                case_both(0.0, 200.0, 0.0, 200.0, l);
                case_both(0.0, 200.0, 50.0, 100.0, l);
                case_both(30.0, 300.0, 0.0, 100.0, l);
            end
        end
    endtask

    integer p;

    initial begin
        #1;
        src_rst = 1;
        dst_rst = 1;

        for (p = 0; p < 3; p = p + 1) begin
            setup("clk_sram 130.7 to clk_ctrl 25", 7.652, 40.0, 0.37 * p);
            run_cases;
            setup("clk_rx_cl 46.8 to clk_ctrl 25", 21.368, 40.0, 0.37 * p);
            run_cases;
            setup("clk_out_hud 42 to clk_ctrl 25", 23.810, 40.0, 0.37 * p);
            run_cases;
            setup("clk_ctrl 25 to clk_out_cl 46.8", 40.0, 21.368, 0.37 * p);
            run_cases;
            setup("clk_ctrl 25 to clk_out_hud 42", 40.0, 23.810, 0.37 * p);
            run_cases;
            setup("clk_out_hud 42 to clk_out_cl 46.8", 23.810, 21.368, 0.37 * p);
            run_cases;
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $finish(1);
        $finish;
    end

endmodule
