`timescale 1ns / 1ps

module tb_board_test;

    parameter TEST_BITS = 10;

    // 131.01 MHz
    reg clk = 1'b0;
    always #3.8165 clk = !clk;

    // a run of one bank stops the other bank's clock, which halves the
    // simulation time
    reg  [1:0] clock_on = 2'b11;
    wire [1:0] bank_clk = {clk & clock_on[1], clk & clock_on[0]};

    reg  rst = 1'b1;
    wire [1:0] data_rst;

    mem_data_reset u_data_rst_a (.clk(bank_clk[0]), .rst(rst), .data_rst(data_rst[0]));
    mem_data_reset u_data_rst_b (.clk(bank_clk[1]), .rst(rst), .data_rst(data_rst[1]));

    reg  [1:0] test_own = 2'b00;
    wire [1:0] test_done, bank_quiet;
    wire [15:0] errors [0:1];
    wire [20:0] fail_addr [0:1];
    wire [17:0] fail_expect [0:1], fail_read [0:1];
    wire [3:0]  fail_element [0:1];

    // fetch requests and the loader fifo of bank a, driven by the cases
    reg         cl_fetch = 1'b0, hud_fetch = 1'b0;
    reg         latch_valid = 1'b0;
    reg  [18:0] load_words [0:31];
    integer     load_head = 0, load_tail = 0;
    wire        load_empty = load_head == load_tail;
    wire        load_ren;
    wire [1:0]  load_ren_v;
    assign load_ren = load_ren_v[0];
    wire [1:0]  cl_fetch_done, hud_fetch_done;
    wire [1:0]  cl_fetch_bad [0:1], hud_fetch_bad [0:1];
    wire [2:0]  stage_we [0:1];
    wire [1:0]  crc_events;

    always @(posedge clk)
        if (load_ren)
            load_head <= load_head + 1;

    // bank a with its full-control phy, and bank b with its strapped pins
    wire [20:0] phy_addr [0:1];
    wire [1:0]  phy_select, phy_write, phy_drive;
    wire [1:0]  phy_bw_n [0:1], phy_wparity [0:1], phy_rparity [0:1];
    wire [15:0] phy_wdata [0:1], phy_rdata [0:1];

    wire [20:0] sra_addr, srb_addr;
    wire [15:0] sra_dq, srb_dq;
    wire [1:0]  sra_dqp, sra_bw_n, srb_dqp_open, srb_bw_n_open;
    tri0 [1:0]  srb_dqp;
    wire        sra_clk, sra_ce_n, sra_we_n, sra_cen_n, sra_oe_n, sra_adv_ld_n, sra_zz, sra_mode, sra_ce2, sra_ce3_n;
    wire        srb_clk, srb_ce_n, srb_we_n, srb_cen_n;
    wire        srb_oe_n_open, srb_adv_ld_n_open, srb_zz_open, srb_mode_open, srb_ce2_open, srb_ce3_n_open;
    wire [31:0] sra_errors, srb_errors;

    // a deselected part leaves the bus to the board's weak pull-down
    reg pull_low = 1'b0;
    // the pull strength is not in the Verilator build (the full-bank runs):
    // it leaves the pull out and refuses the cases that need four states
`ifndef VERILATOR
    assign (pull0, highz1) sra_dq  = pull_low ? 16'h0000 : 16'hffff;
    assign (pull0, highz1) sra_dqp = pull_low ? 2'b00 : 2'b11;
    assign (pull0, highz1) srb_dq  = pull_low ? 16'h0000 : 16'hffff;
`endif

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_bank
            wire [1:0]  unused_take_slice_cl, unused_take_slice_hud, unused_retire_slice_cl, unused_retire_slice_hud;
            wire [9:0]  unused_take_line_cl, unused_take_line_hud, unused_stage_addr;
            wire [15:0] unused_stage_data;
            wire [3:0]  unused_retire_seq;
            wire        unused_take_cl, unused_take_hud, unused_marker_cl, unused_marker_hud, unused_good_cl, unused_good_hud;
            wire        unused_retire_cl, unused_retire_hud, cl_retry, cl_fail, hud_retry, hud_fail;
            wire [2:0]  unused_wf_ren;

            mem_bank #(.BANK(g), .CI_RASTER(1), .TEST_BITS(TEST_BITS)) u_bank (
                .clk(bank_clk[g]), .rst(rst), .data_rst(data_rst[g]),
                .wf_rdata(51'd0), .wf_rempty(3'b111), .wf_rlevel(33'd0), .wf_ren(unused_wf_ren),
                .cl_take(unused_take_cl), .cl_take_slice(unused_take_slice_cl), .cl_take_marker(unused_marker_cl),
                .cl_take_good(unused_good_cl), .cl_take_line(unused_take_line_cl), .cl_answer(1'b0),
                .hud_take(unused_take_hud), .hud_take_slice(unused_take_slice_hud), .hud_take_marker(unused_marker_hud),
                .hud_take_good(unused_good_hud), .hud_take_line(unused_take_line_hud), .hud_answer(1'b0),
                .cl_answer_write(1'b0), .cl_answer_buf(1'b0), .cl_answer_seq(4'd0),
                .hud_answer_write(1'b0), .hud_answer_buf(1'b0), .hud_answer_seq(4'd0),
                .cl_retire(unused_retire_cl), .cl_retire_slice(unused_retire_slice_cl),
                .hud_retire(unused_retire_hud), .hud_retire_slice(unused_retire_slice_hud), .retire_seq(unused_retire_seq),
                .cl_latch_valid(latch_valid), .cl_latch_code(2'd0), .cl_latch_seq(4'd0),
                .hud_latch_valid(latch_valid), .hud_latch_code(2'd0), .hud_latch_seq(4'd0),
                .load_empty(g == 0 ? load_empty : 1'b1), .load_data(load_words[load_head % 32]),
                .load_ren(load_ren_v[g]),
                .cl_fetch(cl_fetch), .cl_fetch_line(10'd3), .cl_fetch_slot(1'b0),
                .cl_fetch_done(cl_fetch_done[g]), .cl_fetch_bad(cl_fetch_bad[g]),
                .hud_fetch(hud_fetch), .hud_fetch_line(10'd3), .hud_fetch_slot(1'b0),
                .hud_fetch_done(hud_fetch_done[g]), .hud_fetch_bad(hud_fetch_bad[g]),
                .stage_we(stage_we[g]), .stage_addr(unused_stage_addr), .stage_data(unused_stage_data),
                .cl_crc_retry(cl_retry), .cl_crc_fail(cl_fail), .hud_crc_retry(hud_retry), .hud_crc_fail(hud_fail),
                .test_own(test_own[g]), .test_done(test_done[g]), .test_errors(errors[g]),
                .test_fail_addr(fail_addr[g]), .test_fail_expect(fail_expect[g]), .test_fail_read(fail_read[g]),
                .test_fail_element(fail_element[g]), .bank_quiet(bank_quiet[g]),
                .phy_addr(phy_addr[g]), .phy_select(phy_select[g]), .phy_write(phy_write[g]), .phy_bw_n(phy_bw_n[g]),
                .phy_wdata(phy_wdata[g]), .phy_wparity(phy_wparity[g]), .phy_drive(phy_drive[g]),
                .phy_rdata(phy_rdata[g]), .phy_rparity(phy_rparity[g]));

            assign crc_events[g] = cl_retry | cl_fail | hud_retry | hud_fail;
        end
    endgenerate

    mem_phy #(.UPPER_ADDR(13)) u_phy_a (
        .clk(bank_clk[0]), .rst(rst), .rst_upper(rst), .data_rst(data_rst[0]), .data_rst_upper(data_rst[0]),
        .addr(phy_addr[0]), .select(phy_select[0]), .write(phy_write[0]), .bw_n(phy_bw_n[0]),
        .wdata(phy_wdata[0]), .wparity(phy_wparity[0]), .drive(phy_drive[0]),
        .rdata(phy_rdata[0]), .rparity(phy_rparity[0]),
        .sr_addr(sra_addr), .sr_dq(sra_dq), .sr_dqp(sra_dqp), .sr_clk(sra_clk),
        .sr_ce_n(sra_ce_n), .sr_we_n(sra_we_n), .sr_cen_n(sra_cen_n), .sr_oe_n(sra_oe_n),
        .sr_adv_ld_n(sra_adv_ld_n), .sr_bw_n(sra_bw_n), .sr_zz(sra_zz), .sr_mode(sra_mode),
        .sr_ce2(sra_ce2), .sr_ce3_n(sra_ce3_n));

    mem_phy #(.UPPER_ADDR(14), .FULL_CONTROLS(0)) u_phy_b (
        .clk(bank_clk[1]), .rst(rst), .rst_upper(rst), .data_rst(data_rst[1]), .data_rst_upper(data_rst[1]),
        .addr(phy_addr[1]), .select(phy_select[1]), .write(phy_write[1]), .bw_n(phy_bw_n[1]),
        .wdata(phy_wdata[1]), .wparity(phy_wparity[1]), .drive(phy_drive[1]),
        .rdata(phy_rdata[1]), .rparity(phy_rparity[1]),
        .sr_addr(srb_addr), .sr_dq(srb_dq), .sr_dqp(srb_dqp_open), .sr_clk(srb_clk),
        .sr_ce_n(srb_ce_n), .sr_we_n(srb_we_n), .sr_cen_n(srb_cen_n), .sr_oe_n(srb_oe_n_open),
        .sr_adv_ld_n(srb_adv_ld_n_open), .sr_bw_n(srb_bw_n_open), .sr_zz(srb_zz_open), .sr_mode(srb_mode_open),
        .sr_ce2(srb_ce2_open), .sr_ce3_n(srb_ce3_n_open));

    sram_zbt #(.ADDR_BITS(21), .BYTE_WRITES(1), .FAULT_NAME("sram_a")) sram_a (
        .clk(sra_clk), .addr(sra_addr), .dq(sra_dq), .dqp(sra_dqp),
        .ce_n(sra_ce_n), .ce2(sra_ce2), .ce3_n(sra_ce3_n), .we_n(sra_we_n), .bw_n(sra_bw_n),
        .adv_ld_n(sra_adv_ld_n), .cen_n(sra_cen_n), .oe_n(sra_oe_n), .zz(sra_zz), .mode(sra_mode),
        .check(!rst), .error_count(sra_errors));

    sram_zbt #(.ADDR_BITS(21), .PARITY_WIRED(0), .FAULT_NAME("sram_b")) sram_b (
        .clk(srb_clk), .addr(srb_addr), .dq(srb_dq), .dqp(srb_dqp),
        .ce_n(srb_ce_n), .ce2(1'b1), .ce3_n(1'b0), .we_n(srb_we_n), .bw_n(2'b00),
        .adv_ld_n(1'b0), .cen_n(srb_cen_n), .oe_n(1'b0), .zz(1'b0), .mode(1'b0),
        .check(!rst), .error_count(srb_errors));

    // fault kinds of the sram model
    localparam F_NONE = 0, F_ADDR_LOW = 1, F_ADDR_HIGH = 2, F_ADDR_SHORT = 3, F_DATA_LOW = 4, F_DATA_HIGH = 5,
               F_DATA_SHORT = 6, F_CE_OFF = 7, F_WE_OFF = 8, F_BW_ON = 9, F_BW_OFF = 10, F_HOLD = 11;
    localparam [17:0] FILL = 18'h00000;

    integer passed = 0, failed = 0;

    task check;
        input         ok;
        input [8*120-1:0] what;
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    // reference march on a behavioural copy of the faulty part
    reg [17:0] ref_mem   [0:(1 << 21) - 1];
    reg [15:0] ref_stamp [0:(1 << 21) - 1];
    reg [15:0] ref_epoch = 16'd0;
    integer    ref_bank, ref_kind, ref_line, ref_width;
    reg [17:0] ref_mask;
    reg [20:0] burst_addr [0:255];
    reg [17:0] burst_data [0:255];
    reg [1:0]  burst_bw_n [0:255];
    integer    burst_count;

    integer    exp_errors;
    reg [20:0] exp_addr;
    reg [17:0] exp_expect, exp_read;
    integer    exp_element;

    function [20:0] ref_phys;
        input [20:0] where;
        reg both;
        begin
            ref_phys = where;
            if (ref_kind == F_ADDR_LOW) ref_phys[ref_line] = 1'b0;
            if (ref_kind == F_ADDR_HIGH) ref_phys[ref_line] = 1'b1;
            if (ref_kind == F_ADDR_SHORT) begin
                both = where[ref_line] & where[ref_line + 1];
                ref_phys[ref_line] = both;
                ref_phys[ref_line + 1] = both;
            end
        end
    endfunction

    function [17:0] ref_lines;
        input [17:0] value;
        reg both;
        begin
            ref_lines = value;
            if (ref_kind == F_DATA_LOW) ref_lines[ref_line] = 1'b0;
            if (ref_kind == F_DATA_HIGH) ref_lines[ref_line] = 1'b1;
            if (ref_kind == F_DATA_SHORT) begin
                both = value[ref_line] & value[ref_line + 1];
                ref_lines[ref_line] = both;
                ref_lines[ref_line + 1] = both;
            end
        end
    endfunction

    task ref_store;
        input [20:0] where;
        input [17:0] value;
        input [1:0]  enables_n;
        reg   [20:0] spot;
        reg   [17:0] word;
        reg   [1:0]  seen_n;
        begin
            spot   = ref_phys(where);
            seen_n = enables_n;
            if (ref_kind == F_BW_ON)  seen_n[ref_line] = 1'b0;
            if (ref_kind == F_BW_OFF) seen_n[ref_line] = 1'b1;
            if (ref_bank == 1) seen_n = 2'b00;
            word = ref_stamp[spot] === ref_epoch ? ref_mem[spot] : FILL;
            value = ref_lines(value);
            if (!seen_n[0]) begin word[7:0]  = value[7:0];  word[16] = value[16]; end
            if (!seen_n[1]) begin word[15:8] = value[15:8]; word[17] = value[17]; end
            ref_mem[spot]   = word;
            ref_stamp[spot] = ref_epoch;
        end
    endtask

    task ref_write;
        input [20:0] where;
        input [17:0] value;
        input [1:0]  enables_n;
        begin
            burst_addr[burst_count] = where;
            burst_data[burst_count] = value;
            burst_bw_n[burst_count] = enables_n;
            burst_count = burst_count + 1;
        end
    endtask

    // a missed write hold stores the next word of the burst; the last word
    // finds the bus released and holding its own level
    task ref_burst_end;
        integer k;
        begin
            if (ref_kind != F_CE_OFF && ref_kind != F_WE_OFF)
                for (k = 0; k < burst_count; k = k + 1)
                    ref_store(burst_addr[k],
                              ref_kind == F_HOLD && k + 1 < burst_count ? burst_data[k + 1] : burst_data[k],
                              burst_bw_n[k]);
            burst_count = 0;
        end
    endtask

    task ref_read;
        input [20:0] where;
        input [17:0] expect_word;
        input integer element;
        reg   [20:0] spot;
        reg   [17:0] word;
        begin
            spot = ref_phys(where);
            if (ref_kind == F_CE_OFF)
                word = 18'd0;
            else
                word = ref_lines(ref_stamp[spot] === ref_epoch ? ref_mem[spot] : FILL);
            word = word & ref_mask;
            if (word !== (expect_word & ref_mask)) begin
                if (exp_errors == 0) begin
                    exp_addr    = where;
                    exp_expect  = expect_word & ref_mask;
                    exp_read    = word;
                    exp_element = element;
                end
                if (exp_errors < 65535)
                    exp_errors = exp_errors + 1;
            end
        end
    endtask

    function [17:0] low_word;
        input [20:0] a;
        low_word = a[17:0] & ref_mask;
    endfunction

    function [17:0] high_word;
        input [20:0] a;
        integer k;
        begin
            high_word = 18'd0;
            for (k = 0; k < ref_width; k = k + 1)
                high_word[k] = a[16 + k % 5];
        end
    endfunction

    task predict;
        input integer bank;
        input integer kind;
        input integer line;
        integer n, block_size, b, i, j;
        reg [21:0] a;  // one bit above the address, so that a < n ends at 2M words
        begin
            ref_bank  = bank;
            ref_kind  = kind;
            ref_line  = line;
            ref_width = bank == 0 ? 18 : 16;
            ref_mask  = bank == 0 ? 18'h3ffff : 18'h0ffff;
            ref_epoch = ref_epoch + 1'b1;
            burst_count = 0;
            exp_errors  = 0;
            exp_addr = 0; exp_expect = 0; exp_read = 0; exp_element = 0;
            n = 1 << TEST_BITS;
            block_size = n < 256 ? n : 256;

            for (b = 0; b < n; b = b + block_size) begin
                for (i = 0; i < block_size; i = i + 1)
                    ref_write(b + i, low_word(b + i), 2'b00);
                ref_burst_end;
            end
            for (b = 0; b < n; b = b + block_size) begin
                for (i = 0; i < block_size; i = i + 1)
                    ref_read(b + i, low_word(b + i), 1);
                for (i = 0; i < block_size; i = i + 1)
                    ref_write(b + i, ~low_word(b + i) & ref_mask, 2'b00);
                ref_burst_end;
            end
            for (b = 0; b < n; b = b + block_size) begin
                for (i = 0; i < block_size; i = i + 1) begin
                    a = n - 1 - (b + i);
                    ref_read(a, ~low_word(a) & ref_mask, 2);
                end
                for (i = 0; i < block_size; i = i + 1) begin
                    a = n - 1 - (b + i);
                    ref_write(a, high_word(a), 2'b00);
                end
                ref_burst_end;
            end
            for (b = 0; b < n; b = b + block_size) begin
                for (i = 0; i < block_size; i = i + 1) begin
                    a = n - 1 - (b + i);
                    ref_read(a, high_word(a), 3);
                end
                for (i = 0; i < block_size; i = i + 1) begin
                    a = n - 1 - (b + i);
                    ref_write(a, ~high_word(a) & ref_mask, 2'b00);
                end
                ref_burst_end;
            end
            for (a = 0; a < n; a = a + 1)
                ref_read(a, ~high_word(a) & ref_mask, 4);

            for (i = 0; i < ref_width; i = i + 1)
                ref_write(i, 18'd1 << i, 2'b00);
            ref_burst_end;
            for (i = 0; i < ref_width; i = i + 1)
                ref_read(i, 18'd1 << i, 5);
            for (i = 0; i < ref_width; i = i + 1)
                ref_write(i, ~(18'd1 << i) & ref_mask, 2'b00);
            ref_burst_end;
            for (i = 0; i < ref_width; i = i + 1)
                ref_read(i, ~(18'd1 << i) & ref_mask, 6);

            ref_write(0, 0, 2'b00);
            for (j = 0; j < 21; j = j + 1)
                ref_write(21'd1 << j, j + 1, 2'b00);
            ref_burst_end;
            ref_read(0, 0, 7);
            for (j = 0; j < 21; j = j + 1)
                ref_read(21'd1 << j, j + 1, 7);

            if (bank == 0) begin
                ref_write(0, 18'h00000, 2'b00);
                ref_write(0, 18'h3ffff, 2'b01);
                ref_burst_end;
                ref_read(0, 18'h2ff00, 8);
                ref_write(0, 18'h00000, 2'b00);
                ref_write(0, 18'h3ffff, 2'b10);
                ref_burst_end;
                ref_read(0, 18'h100ff, 8);
            end
        end
    endtask

    // one march on one bank, results against the reference
    integer cycles, case_cycles, derived;
    integer good_cycles [0:1];
    reg [8*40-1:0] label;

    always @(posedge clk)
        cycles <= cycles + 1;

    task run_case;
        input integer bank;
        input integer kind;
        input integer line;
        integer start, errors_before, timeout;
        reg [8*120-1:0] text;
        begin
            predict(bank, kind, line);
            if (bank == 0) begin
                sram_a.erase(FILL);
                sram_a.plant(kind, line);
            end else begin
                sram_b.erase(FILL);
                sram_b.plant(kind, line);
            end
            pull_low = kind == F_CE_OFF;
`ifdef VERILATOR
            check(kind != F_CE_OFF && kind != F_HOLD,
                  "a case that needs four states (the bus pull-down, a hold failure's unknown word) runs in Icarus only");
`endif
            errors_before = bank == 0 ? sra_errors : srb_errors;

            @(negedge clk);
            check(bank_quiet[bank], "bank quiet before the test");
            test_own[bank] = 1'b1;
            start   = cycles;
            timeout = 64 * (1 << TEST_BITS) + 20000;
            while (!test_done[bank] && cycles - start < timeout)
                @(negedge clk);
            $sformat(text, "bank %0d fault %0d line %0d", bank, kind, line);
            check(test_done[bank], {text, ": done"});
            case_cycles = cycles - start;

            // per block a read burst with its drain and a write burst with
            // its two idle clocks, E5 to E8 once, six clocks to start and end
            if (kind == F_NONE) begin
                good_cycles[bank] = case_cycles;
                derived = ((1 << TEST_BITS) / (TEST_BITS < 8 ? (1 << TEST_BITS) : 256)) * (8 * (TEST_BITS < 8 ? (1 << TEST_BITS) : 256) + 40)
                          + 4 * (bank == 0 ? 18 : 16) + (bank == 0 ? 100 : 74) + 6;
                check(case_cycles == derived, {text, ": run time as derived"});
                $display("     %0s: %0d clocks, derived %0d", text, case_cycles, derived);
            end

            check(errors[bank] == exp_errors, {text, ": error count"});
            if (exp_errors > 0)
                check(fail_addr[bank] == exp_addr && fail_expect[bank] == exp_expect && fail_read[bank] == exp_read
                      && fail_element[bank] == exp_element, {text, ": first failure"});
            if (errors[bank] != exp_errors || (exp_errors > 0 && (fail_addr[bank] != exp_addr
                || fail_expect[bank] != exp_expect || fail_read[bank] != exp_read || fail_element[bank] != exp_element)))
                $display("     %0s: rtl %0d errors, first E%0d at %h read %h expect %h; reference %0d errors, E%0d at %h read %h expect %h",
                         text, errors[bank], fail_element[bank], fail_addr[bank], fail_read[bank], fail_expect[bank],
                         exp_errors, exp_element, exp_addr, exp_read, exp_expect);
            if (kind == F_NONE || $test$plusargs("verbose"))
                $display("     %0s: %0d errors, first E%0d at %h read %h expect %h, %0d clocks",
                         text, errors[bank], fail_element[bank], fail_addr[bank], fail_read[bank], fail_expect[bank],
                         cycles - start);

            // a part that is not deselected or not written may fight the bus
            if (kind != F_CE_OFF && kind != F_WE_OFF)
                check((bank == 0 ? sra_errors : srb_errors) == errors_before, {text, ": no sram timing error"});

            repeat (20) @(negedge clk);
            check(test_done[bank], {text, ": done held while owned"});
            test_own[bank] = 1'b0;
            repeat (4) @(negedge clk);
            check(!test_done[bank] && errors[bank] == exp_errors, {text, ": done low after, results kept"});
            if (bank == 0) sram_a.plant(F_NONE, 0); else sram_b.plant(F_NONE, 0);
            pull_low = 1'b0;
            repeat (20) @(negedge clk);
        end
    endtask

    // every fault class of one bank
    task all_faults;
        input integer bank;
        integer line, width;
        begin
            width = bank == 0 ? 18 : 16;
            for (line = 0; line < 21; line = line + 1) begin
                run_case(bank, F_ADDR_LOW, line);
                run_case(bank, F_ADDR_HIGH, line);
                if (line < 20)
                    run_case(bank, F_ADDR_SHORT, line);
            end
            for (line = 0; line < width; line = line + 1) begin
                run_case(bank, F_DATA_LOW, line);
                run_case(bank, F_DATA_HIGH, line);
                if (line < width - 1)
                    run_case(bank, F_DATA_SHORT, line);
            end
            run_case(bank, F_CE_OFF, 0);
            run_case(bank, F_WE_OFF, 0);
            if (bank == 0)
                for (line = 0; line < 2; line = line + 1) begin
                    run_case(bank, F_BW_ON, line);
                    run_case(bank, F_BW_OFF, line);
                end
            run_case(bank, F_HOLD, 0);
        end
    endtask

    // a fetch while the test owns the bank is answered at once, bad, with
    // no staging write and no crc event
    integer fetch_sent, fetch_answer, fetch_count;
    reg     staged;

    always @(posedge clk)
        if (|test_own && (|stage_we[0] || |stage_we[1] || |crc_events))
            staged <= 1'b1;

    task fetch_under_test;
        begin
            staged = 1'b0;
            sram_a.erase(FILL);
            sram_b.erase(FILL);
            latch_valid = 1'b1;
            @(negedge clk);
            test_own = 2'b11;
            repeat (300) @(negedge clk);
            fetch_count = 0;
            repeat (3) begin
                fetch_sent = cycles;
                cl_fetch = 1'b1;
                @(negedge clk) cl_fetch = 1'b0;
                while (!(&cl_fetch_done) && cycles - fetch_sent < 50)
                    @(negedge clk);
                fetch_answer = cycles - fetch_sent;
                check(fetch_answer <= 4 && cl_fetch_bad[0] == 2'b11 && cl_fetch_bad[1] == 2'b11,
                      "cluster fetch under test answered bad within 4 clocks");
                hud_fetch = 1'b1;
                @(negedge clk) hud_fetch = 1'b0;
                while (!(&hud_fetch_done) && cycles - fetch_sent < 100)
                    @(negedge clk);
                check(hud_fetch_bad[0][0] && hud_fetch_bad[1][0], "hud fetch under test answered bad");
                repeat (500) @(negedge clk);
            end
            $display("     fetch under test answered %0d clocks after its request", fetch_answer);
            while (!(&test_done))
                @(negedge clk);
            check(!staged, "no staging write or crc event while owned");
            check(errors[0] == 0 && errors[1] == 0, "both banks pass together with fetches");
            test_own = 2'b00;
            latch_valid = 1'b0;
            repeat (20) @(negedge clk);
        end
    endtask

    // a stop in mid-march leaves the bank idle and quiet, and the next
    // start runs the whole march again
    task stop_and_restart;
        begin
            sram_a.erase(FILL);
            @(negedge clk);
            test_own[0] = 1'b1;
            repeat (3000) @(negedge clk);
            test_own[0] = 1'b0;
            repeat (40) @(negedge clk);
            check(!test_done[0] && bank_quiet[0] && !phy_select[0], "stopped test leaves the bank quiet");
            run_case(0, F_NONE, 0);
        end
    endtask

    // loader words of bank a against cluster fetches: the added wait of a
    // fetch behind the loader, against the fetch of an idle bank
    integer base_wait, worst_wait, offset, wait_now, loader_writes, word;
    reg [15:0] load_value;
    reg     counting;

    always @(posedge clk)
        if (phy_select[0] && phy_write[0] && phy_addr[0] >= 21'd1048576)
            loader_writes <= loader_writes + 1;

    task measure_fetch;
        output integer waited;
        integer sent;
        begin
            sent = cycles;
            cl_fetch = 1'b1;
            @(negedge clk) cl_fetch = 1'b0;
            while (!(phy_select[0] && !phy_write[0]) && cycles - sent < 200)
                @(negedge clk);
            waited = cycles - sent;
            while (!cl_fetch_done[0])
                @(negedge clk);
            repeat (30) @(negedge clk);
        end
    endtask

    task loader_priority;
        begin
            latch_valid = 1'b1;
            loader_writes = 0;
            repeat (10) @(negedge clk);
            measure_fetch(base_wait);
            worst_wait = 0;
            for (offset = 0; offset < 20; offset = offset + 1) begin
                for (word = 0; word < 12; word = word + 1) begin
                    load_value = 16'h5a00 + word;
                    load_words[load_tail % 32] = {word == 0, 2'b00, load_value};
                    load_tail = load_tail + 1;
                end
                repeat (offset) @(negedge clk);
                measure_fetch(wait_now);
                if (wait_now > worst_wait)
                    worst_wait = wait_now;
                while (!load_empty)
                    @(negedge clk);
                repeat (20) @(negedge clk);
            end
            $display("     fetch to first read command: %0d clocks on an idle bank, at most %0d behind loader bursts, %0d loader words written",
                     base_wait, worst_wait, loader_writes);
            check(worst_wait <= base_wait + 1, "a fetch waits at most one clock more behind a loader burst");
            check(loader_writes == 20 * 12, "every loader word written");
            latch_valid = 1'b0;
            repeat (20) @(negedge clk);
        end
    endtask

    // +group= good, faults (with +bank=), traffic or one (with +bank=,
    // +fault=, +line=); no group runs them all
    reg [8*16-1:0] group;
    integer        bank_arg, kind_arg, line_arg;

    initial begin
        cycles = 0;
        group = "all";
        bank_arg = 0; kind_arg = F_NONE; line_arg = 0;
        if ($value$plusargs("group=%s", group)) ;
        if ($value$plusargs("bank=%d", bank_arg)) ;
        if ($value$plusargs("fault=%d", kind_arg)) ;
        if ($value$plusargs("line=%d", line_arg)) ;
        if (group == "faults" || group == "one")
            clock_on = 2'b01 << bank_arg;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (10) @(negedge clk);

        if (group == "one") begin
            run_case(bank_arg, kind_arg, line_arg);
            $display("     bank %0d fault %0d line %0d at TEST_BITS %0d: %0d SRAM clocks, %0.3f ms at 131.01 MHz",
                     bank_arg, kind_arg, line_arg, TEST_BITS, case_cycles, case_cycles / 131010.0);
        end
        if (group == "good" || group == "all") begin
            run_case(0, F_NONE, 0);
            run_case(1, F_NONE, 0);
        end
        if (group == "faults")
            all_faults(bank_arg);
        if (group == "all") begin
            all_faults(0);
            all_faults(1);
        end
        if (group == "traffic" || group == "all") begin
            fetch_under_test;
            stop_and_restart;
            loader_priority;
        end
        if (passed + failed == 0)
            check(1'b0, "no case run");

        $display("board test: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
