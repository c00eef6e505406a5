module mem_bank #(
    parameter BANK         = 0,
    parameter CI_RASTER    = 0,
    parameter READ_LATENCY = 5,
    parameter TEST_BITS    = 21
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        data_rst,

    // write fifos: cluster slices 2*BANK and 2*BANK+1, hud slice BANK
    input  wire [50:0] wf_rdata,
    input  wire [2:0]  wf_rempty,
    input  wire [32:0] wf_rlevel,
    output reg  [2:0]  wf_ren,

    // frame store of each panel
    output reg         cl_take,
    output wire [1:0]  cl_take_slice,
    output wire        cl_take_marker,
    output wire        cl_take_good,
    output wire [9:0]  cl_take_line,
    input  wire        cl_answer,
    output reg         hud_take,
    output wire [1:0]  hud_take_slice,
    output wire        hud_take_marker,
    output wire        hud_take_good,
    output wire [9:0]  hud_take_line,
    input  wire        hud_answer,
    input  wire        cl_answer_write,
    input  wire        cl_answer_buf,
    input  wire [3:0]  cl_answer_seq,
    input  wire        hud_answer_write,
    input  wire        hud_answer_buf,
    input  wire [3:0]  hud_answer_seq,

    output reg         cl_retire,
    output reg  [1:0]  cl_retire_slice,
    output reg         hud_retire,
    output reg  [1:0]  hud_retire_slice,
    output reg  [3:0]  retire_seq,

    input  wire        cl_latch_valid,
    input  wire [1:0]  cl_latch_code,
    input  wire [3:0]  cl_latch_seq,
    input  wire        hud_latch_valid,
    input  wire [1:0]  hud_latch_code,
    input  wire [3:0]  hud_latch_seq,

    // limp-home loader fifo {first, panel, target, word}
    input  wire        load_empty,
    input  wire [18:0] load_data,
    output wire        load_ren,

    // line fetches for the decoders
    input  wire        cl_fetch,
    input  wire [9:0]  cl_fetch_line,
    input  wire        cl_fetch_slot,
    output wire        cl_fetch_done,
    output wire [1:0]  cl_fetch_bad,
    input  wire        hud_fetch,
    input  wire [9:0]  hud_fetch_line,
    input  wire        hud_fetch_slot,
    output wire        hud_fetch_done,
    output wire [1:0]  hud_fetch_bad,

    // staging memories, one per slice
    output reg  [2:0]  stage_we,
    output reg  [9:0]  stage_addr,
    output reg  [15:0] stage_data,

    output reg         cl_crc_retry,
    output reg         cl_crc_fail,
    output reg         hud_crc_retry,
    output reg         hud_crc_fail,

    // board test
    input  wire        test_own,
    output wire        test_done,
    output wire [15:0] test_errors,
    output wire [20:0] test_fail_addr,
    output wire [17:0] test_fail_expect,
    output wire [17:0] test_fail_read,
    output wire [3:0]  test_fail_element,
    output reg         bank_quiet,

    // phy side
    output reg  [20:0] phy_addr,
    output reg         phy_select,
    output reg         phy_write,
    output reg  [1:0]  phy_bw_n,
    output wire [15:0] phy_wdata,
    output wire [1:0]  phy_wparity,
    output wire        phy_drive,
    input  wire [15:0] phy_rdata,
    input  wire [1:0]  phy_rparity
);

    `include "crc.vh"

    localparam CL_LINES   = CI_RASTER ? 32 : 720;
    localparam HUD_LINES  = CI_RASTER ? 32 : 480;
    localparam CL_LEN     = CI_RASTER == 1 ? 17 : 241;
    localparam HUD_LEN    = CI_RASTER == 1 ? 17 : 321;
    localparam CL_BUF     = 2 * CL_LINES * CL_LEN;
    localparam HUD_BUF    = HUD_LINES * HUD_LEN;
    localparam HUD_BASE   = 2 * CL_BUF;

    localparam S_IDLE   = 4'd0;
    localparam S_ASK    = 4'd1;
    localparam S_TAKE   = 4'd2;
    localparam S_TAKEN  = 4'd3;
    localparam S_WRITE  = 4'd4;
    localparam S_DROP   = 4'd5;
    localparam S_FETCH  = 4'd6;
    localparam S_READ   = 4'd7;
    localparam S_WAIT   = 4'd8;
    localparam S_CHECK  = 4'd9;
    localparam S_LOAD   = 4'd10;
    localparam S_TEST_WRITE = 4'd11;
    localparam S_TEST_READ  = 4'd12;
    localparam S_TEST_WAIT  = 4'd13;

    localparam [20:0] CL_LIMP_BASE  = 21'd1048576;
    localparam [20:0] HUD_LIMP_BASE = 21'd1395616;
    localparam [20:0] LIMP_STRIDE   = 21'd501120;

    reg  [3:0]  state;
    reg  [2:0]  pointer;
    reg  [2:0]  job;
    reg  [2:0]  job_fifo;
    reg         job_hud, job_hud_write, job_cluster_read;
    reg  [8:0]  index;
    reg  [8:0]  last_index, before_last;
    reg         index_last;
    reg  [20:0] base;
    reg  [15:0] write_crc, read_crc, read_seed;
    reg         seed_load;
    reg  [9:0]  burst_line;
    reg         burst_slot;
    reg         retry;
    reg         part;
    reg  [1:0]  bad;
    wire        start_pops, fifo_lost;

    // board test ownership, registered next to the controller, and the
    // engine's commands
    reg         test_own_q;
    wire        test_burst_ready, test_write, test_last;
    wire [20:0] test_addr;
    wire [17:0] test_data;
    wire [1:0]  test_bw_n;

    always @(posedge clk or posedge rst)
        if (rst)
            test_own_q <= 1'b0;
        else
            test_own_q <= test_own;

    // registered view of the fifo read sides, one cycle behind the fifos,
    // so nothing here starts at a block ram output
    reg  [16:0] head [0:2];
    reg  [2:0]  empty;
    reg  [32:0] level;
    reg  [2:0]  whole;
    integer i;

    // the level is registered once more before its compare, so whole lags
    // head and empty by a cycle
    always @(posedge clk) begin
        head[0] <= wf_rdata[16:0];
        head[1] <= wf_rdata[33:17];
        head[2] <= wf_rdata[50:34];
        level   <= wf_rlevel;
        whole[0] <= level[10:0]  >= CL_LEN;
        whole[1] <= level[21:11] >= CL_LEN;
        whole[2] <= level[32:22] >= HUD_LEN;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            empty <= 3'b111;
        else
            empty <= wf_rempty;

    // a line record waits until it is whole in its fifo; a fifo popped in
    // the last three cycles may still show its old head or level, so it is
    // not ready
    wire [2:0] write_ready;
    reg  [2:0] write_ready_q;
    reg  [2:0] popped, popped_before;
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_ready
            assign write_ready[g] = !empty[g] && head[g][16] && (head[g][15] || whole[g]);
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_ready_q <= 3'd0;
            popped        <= 3'd0;
            popped_before <= 3'd0;
        end else begin
            write_ready_q <= write_ready & ~wf_ren & ~popped & ~popped_before & (start_pops ? ~job_fifo : 3'b111)
                             & {3{!test_own_q}};
            popped        <= wf_ren;
            popped_before <= popped;
        end

    // fetch answers of the state machine, and those given at once while
    // the board test owns the bank, as lines that failed twice and without
    // the bus
    reg       cl_fetch_read_done, hud_fetch_read_done, cl_fetch_test_done, hud_fetch_test_done;
    reg [1:0] cl_fetch_read_bad, hud_fetch_read_bad;

    assign cl_fetch_done  = cl_fetch_read_done || cl_fetch_test_done;
    assign cl_fetch_bad   = cl_fetch_test_done ? 2'b11 : cl_fetch_read_bad;
    assign hud_fetch_done = hud_fetch_read_done || hud_fetch_test_done;
    assign hud_fetch_bad  = hud_fetch_test_done ? 2'b01 : hud_fetch_read_bad;

    // fetch requests wait here until served
    reg       cl_fetch_q, hud_fetch_q;
    reg [9:0] cl_fetch_line_q, hud_fetch_line_q;
    reg       cl_fetch_slot_q, hud_fetch_slot_q;
    reg       cl_pending, hud_pending;
    reg [9:0] cl_line_q, hud_line_q;
    reg       cl_slot_q, hud_slot_q;

    wire [4:0] job_ready = {hud_pending, cl_pending, write_ready_q};

    // round robin over the five jobs, one priority encoder per pointer value.
    // the loader and the board test are picked only when no job is ready
    reg [2:0] pick_from [0:4];
    reg [2:0] pick;
    wire      pick_valid = |job_ready || (!load_empty && !test_own_q) || (test_burst_ready && test_own_q);
    integer   p, k;
    always @(*) begin
        for (p = 0; p < 5; p = p + 1) begin
            pick_from[p] = 3'd0;
            for (k = 4; k >= 0; k = k - 1)
                if (job_ready[(p + k) % 5])
                    pick_from[p] = (p + k) % 5;
        end
        pick = |job_ready ? pick_from[pointer] : test_own_q ? 3'd6 : 3'd5;
    end

    // the pick is registered in the first idle cycle and used in the next,
    // so a burst starts at least two cycles after the last one ends. a
    // loader pick gives way to a fetch request that arrives in the same
    // cycle, which is then picked in the next
    reg [2:0] pick_q;
    reg       pick_valid_q;
    reg       cl_fetch_due, hud_fetch_due;
    wire      load_yield = !(|job_ready) && !test_own_q && (cl_fetch_due || hud_fetch_due);

    always @(posedge clk)
        pick_q <= pick;

    always @(posedge clk or posedge rst)
        if (rst)
            pick_valid_q <= 1'b0;
        else
            pick_valid_q <= pick_valid && state == S_IDLE && !load_yield;

    // store answers and latch state, registered at the boundary
    reg        cl_answer_q, hud_answer_q;
    reg        cl_answer_write_q, cl_answer_buf_q, hud_answer_write_q, hud_answer_buf_q;
    reg [3:0]  cl_answer_seq_q, hud_answer_seq_q;
    reg        cl_latch_valid_q, hud_latch_valid_q;
    reg [1:0]  cl_latch_code_q, hud_latch_code_q;
    reg [3:0]  cl_latch_seq_q, hud_latch_seq_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            cl_answer_q       <= 1'b0;
            hud_answer_q      <= 1'b0;
            cl_latch_valid_q  <= 1'b0;
            hud_latch_valid_q <= 1'b0;
        end else begin
            cl_answer_q       <= cl_answer;
            hud_answer_q      <= hud_answer;
            cl_latch_valid_q  <= cl_latch_valid;
            hud_latch_valid_q <= hud_latch_valid;
        end

    always @(posedge clk) begin
        cl_answer_write_q  <= cl_answer_write;
        cl_answer_buf_q    <= cl_answer_buf;
        cl_answer_seq_q    <= cl_answer_seq;
        hud_answer_write_q <= hud_answer_write;
        hud_answer_buf_q   <= hud_answer_buf;
        hud_answer_seq_q   <= hud_answer_seq;
        cl_latch_code_q    <= cl_latch_code;
        cl_latch_seq_q     <= cl_latch_seq;
        hud_latch_code_q   <= hud_latch_code;
        hud_latch_seq_q    <= hud_latch_seq;
    end

    wire       answer_q       = job_hud_write ? hud_answer_q       : cl_answer_q;
    wire       answer_write_q = job_hud_write ? hud_answer_write_q : cl_answer_write_q;
    wire       answer_buf_q   = job_hud_write ? hud_answer_buf_q   : cl_answer_buf_q;
    wire [3:0] answer_seq_q   = job_hud_write ? hud_answer_seq_q   : cl_answer_seq_q;

    // take request, held from the request until the answer
    reg        take_marker, take_good;
    reg [9:0]  take_line;
    reg        take_lost;
    reg        taken_write, taken_buf;
    reg [3:0]  taken_seq;

    assign cl_take_slice   = {BANK[0], job[0]};
    assign cl_take_marker  = take_marker;
    assign cl_take_good    = take_good;
    assign cl_take_line    = take_line;
    assign hud_take_slice  = {1'b0, BANK[0]};
    assign hud_take_marker = take_marker;
    assign hud_take_good   = take_good;
    assign hud_take_line   = take_line;

    // line offset and both buffer bases while the store decides
    function [20:0] buffer_base;
        input hud;
        input buffer;
        begin
            if (hud)
                buffer_base = buffer ? HUD_BASE + HUD_BUF : HUD_BASE;
            else
                buffer_base = buffer ? CL_BUF : 0;
        end
    endfunction

    wire [20:0] cl_take_offset, hud_take_offset;
    reg  [20:0] take_offset, take_base_0, take_base_1;

    mem_scale #(.FACTOR(CL_LEN))  u_cl_take_scale  (.clk(clk), .x({take_line, job[0]}), .y(cl_take_offset));
    mem_scale #(.FACTOR(HUD_LEN)) u_hud_take_scale (.clk(clk), .x({1'b0, take_line}),  .y(hud_take_offset));

    always @(posedge clk) begin
        take_offset <= job_hud_write ? hud_take_offset : cl_take_offset;
        take_base_0 <= buffer_base(job_hud_write, 1'b0) + take_offset;
        take_base_1 <= buffer_base(job_hud_write, 1'b1) + take_offset;
    end

    // offsets of the requested lines two cycles after the request and both
    // bases a cycle later, before the request can be picked
    wire [20:0] cl_fetch_offset, hud_fetch_offset;

    always @(posedge clk) begin
        cl_fetch_line_q  <= cl_fetch_line;
        cl_fetch_slot_q  <= cl_fetch_slot;
        hud_fetch_line_q <= hud_fetch_line;
        hud_fetch_slot_q <= hud_fetch_slot;
    end

    mem_scale #(.FACTOR(2 * CL_LEN)) u_cl_fetch_scale  (.clk(clk), .x({1'b0, cl_fetch_line_q}),  .y(cl_fetch_offset));
    mem_scale #(.FACTOR(HUD_LEN))    u_hud_fetch_scale (.clk(clk), .x({1'b0, hud_fetch_line_q}), .y(hud_fetch_offset));

    // one base per panel, from the latched buffer code
    function [20:0] latched_base;
        input       hud;
        input [1:0] code;
        begin
            case (code)
                2'd0:    latched_base = buffer_base(hud, 1'b0);
                2'd1:    latched_base = buffer_base(hud, 1'b1);
                2'd2:    latched_base = hud ? HUD_LIMP_BASE : CL_LIMP_BASE;
                default: latched_base = hud ? HUD_LIMP_BASE + LIMP_STRIDE : CL_LIMP_BASE + LIMP_STRIDE;
            endcase
        end
    endfunction

    reg [20:0] cl_fetch_base, hud_fetch_base;

    always @(posedge clk) begin
        cl_fetch_base  <= latched_base(1'b0, cl_latch_code_q) + cl_fetch_offset;
        hud_fetch_base <= latched_base(1'b1, hud_latch_code_q) + hud_fetch_offset;
    end

    // the fetch base is chosen from the registered pick in the idle cycle
    // that takes it, so S_FETCH loads base from one register. the bases and
    // the latched buffer are settled by then
    reg [20:0] fetch_base;

    always @(posedge clk)
        fetch_base <= pick_q == 3'd4 ? hud_fetch_base : cl_fetch_base;

    // fifo pops come from registers: the header first, then the data words,
    // which appear in word one cycle after their pop shows in head
    reg        pop_on;
    reg [8:0]  pops_left;
    reg        pop_header;
    reg        word_due, word_valid;
    reg [15:0] word;
    wire [8:0] pop_count;

    always @(posedge clk or posedge rst)
        if (rst) begin
            wf_ren     <= 3'd0;
            pop_on     <= 1'b0;
            pops_left  <= 9'd0;
            pop_header <= 1'b0;
            word_due   <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            word_due   <= pop_on && !pop_header;
            word_valid <= word_due;
            if (start_pops) begin
                pop_on     <= 1'b1;
                pops_left  <= pop_count;
                pop_header <= 1'b1;
                wf_ren     <= job_fifo;
            end else if (pop_on) begin
                pop_header <= 1'b0;
                pops_left  <= pops_left - 1'b1;
                if (pops_left == 9'd1 || take_lost) begin
                    pop_on <= 1'b0;
                    wf_ren <= 3'd0;
                end
            end
        end

    always @(posedge clk)
        word <= head[job[1:0]][15:0];

    // data and drive follow the command by two sram cycles; the last two
    // stages reset late, so the writes already on the bus get their data
    reg [15:0] write_data, write_data_1, write_data_2;
    reg [1:0]  write_parity, write_parity_1, write_parity_2;
    reg        write_drive, write_drive_1, write_drive_2;

    always @(posedge clk or posedge data_rst)
        if (data_rst) begin
            write_data_1   <= 16'd0;
            write_data_2   <= 16'd0;
            write_parity_1 <= 2'd0;
            write_parity_2 <= 2'd0;
            write_drive_1  <= 1'b0;
            write_drive_2  <= 1'b0;
        end else begin
            write_data_1   <= write_data;
            write_data_2   <= write_data_1;
            write_parity_1 <= write_parity;
            write_parity_2 <= write_parity_1;
            write_drive_1  <= write_drive;
            write_drive_2  <= write_drive_1;
        end

    // loader address, armed by the first word of a load; a word that
    // follows an sram reset without its first word is dropped
    reg  [20:0] load_addr;
    reg         load_armed;
    reg  [20:0] load_base;

    // four constants, so the base is one lut level from the fifo output
    always @(*)
        case (load_data[17:16])
            2'b00:   load_base = CL_LIMP_BASE;
            2'b01:   load_base = CL_LIMP_BASE + LIMP_STRIDE;
            2'b10:   load_base = HUD_LIMP_BASE;
            default: load_base = HUD_LIMP_BASE + LIMP_STRIDE;
        endcase

    // a loader burst ends when a fetch waits or the board test owns the
    // bank; the flag follows the fetch requests into their pending flags
    reg load_stop;

    always @(posedge clk or posedge rst)
        if (rst)
            load_stop <= 1'b0;
        else
            load_stop <= cl_fetch_due || hud_fetch_due || cl_pending || hud_pending || test_own;

    assign load_ren = state == S_LOAD && !load_empty && !load_stop;

    reg [2:0]  last_pipe;
    reg        retire_pending;
    reg [2:0]  retire_job;
    reg [3:0]  retire_seq_q;

    assign phy_wdata   = write_data_2;
    assign phy_wparity = write_parity_2;
    assign phy_drive   = write_drive_2;

    // read data gets a fabric register after the input registers, because
    // the pins sit at the die edge, away from the crc and the staging write
    reg [15:0] read_word;
    reg [1:0]  read_parity;

    always @(posedge clk) begin
        read_word   <= phy_rdata;
        read_parity <= phy_rparity;
    end

    // read tags follow the command to that register
    reg [READ_LATENCY:0] read_valid, read_last;
    reg [8:0]            read_index [0:READ_LATENCY];

    wire       read_here = read_valid[READ_LATENCY];
    wire       read_crc_word = read_last[READ_LATENCY];
    wire [8:0] read_at   = read_index[READ_LATENCY];


    // a whole record is in the fifo from the pick to its last pop, so an
    // empty flag in that time means a codec reset emptied the fifo; the
    // burst stops one cycle after the flag, before a word popped after the
    // reset reaches a write command
    assign fifo_lost = |(empty & job_fifo) && (state == S_TAKE || state == S_TAKEN || pop_on || |(popped & job_fifo));

    always @(posedge clk or posedge rst)
        if (rst)
            take_lost <= 1'b0;
        else if (state == S_ASK)
            take_lost <= |(empty & job_fifo);
        else if (fifo_lost)
            take_lost <= 1'b1;
    wire burst_on = pop_on || word_due || word_valid;

    assign start_pops = state == S_TAKEN && !take_lost;
    assign pop_count  = take_marker ? 9'd1 : last_index + 1'b1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= S_IDLE;
            pointer        <= 3'd0;
            job            <= 3'd0;
            job_fifo       <= 3'd0;
            job_hud        <= 1'b0;
            job_hud_write  <= 1'b0;
            job_cluster_read <= 1'b0;
            index          <= 9'd0;
            last_index     <= 9'd0;
            before_last    <= 9'd0;
            index_last     <= 1'b0;
            base           <= 21'd0;
            write_crc      <= 16'd0;
            read_crc       <= 16'd0;
            read_seed      <= 16'd0;
            seed_load      <= 1'b0;
            burst_line     <= 10'd0;
            burst_slot     <= 1'b0;
            retry          <= 1'b0;
            part           <= 1'b0;
            bad            <= 2'd0;
            cl_fetch_q     <= 1'b0;
            hud_fetch_q    <= 1'b0;
            cl_fetch_due   <= 1'b0;
            hud_fetch_due  <= 1'b0;
            cl_pending     <= 1'b0;
            hud_pending    <= 1'b0;
            cl_line_q      <= 10'd0;
            hud_line_q     <= 10'd0;
            cl_slot_q      <= 1'b0;
            hud_slot_q     <= 1'b0;
            cl_take        <= 1'b0;
            hud_take       <= 1'b0;
            take_marker    <= 1'b0;
            take_good      <= 1'b0;
            take_line      <= 10'd0;
            taken_write    <= 1'b0;
            taken_buf      <= 1'b0;
            taken_seq      <= 4'd0;
            phy_addr       <= 21'd0;
            phy_select     <= 1'b0;
            phy_write      <= 1'b0;
            phy_bw_n       <= 2'b00;
            write_drive    <= 1'b0;
            write_parity   <= 2'b00;
            last_pipe      <= 3'd0;
            retire_pending <= 1'b0;
            retire_job     <= 3'd0;
            retire_seq_q   <= 4'd0;
            read_valid     <= 0;
            read_last      <= 0;
            stage_we       <= 3'd0;
            stage_addr     <= 10'd0;
            stage_data     <= 16'd0;
            cl_retire      <= 1'b0;
            cl_retire_slice <= 2'd0;
            hud_retire     <= 1'b0;
            hud_retire_slice <= 2'd0;
            retire_seq     <= 4'd0;
            cl_fetch_read_done  <= 1'b0;
            cl_fetch_read_bad   <= 2'd0;
            hud_fetch_read_done <= 1'b0;
            hud_fetch_read_bad  <= 2'd0;
            cl_crc_retry   <= 1'b0;
            cl_crc_fail    <= 1'b0;
            hud_crc_retry  <= 1'b0;
            hud_crc_fail   <= 1'b0;
            write_data     <= 16'd0;
            load_addr      <= 21'd0;
            load_armed     <= 1'b0;
            for (i = 0; i <= READ_LATENCY; i = i + 1)
                read_index[i] <= 9'd0;
        end else begin
            phy_select     <= 1'b0;
            phy_write      <= 1'b0;
            phy_bw_n       <= 2'b00;
            write_parity   <= 2'b00;
            stage_we       <= 3'd0;
            cl_take        <= 1'b0;
            hud_take       <= 1'b0;
            cl_retire      <= 1'b0;
            hud_retire     <= 1'b0;
            cl_fetch_read_done  <= 1'b0;
            hud_fetch_read_done <= 1'b0;
            cl_crc_retry   <= 1'b0;
            cl_crc_fail    <= 1'b0;
            hud_crc_retry  <= 1'b0;
            hud_crc_fail   <= 1'b0;

            write_drive   <= 1'b0;
            last_pipe     <= {last_pipe[1:0], 1'b0};
            read_valid    <= {read_valid[READ_LATENCY-1:0], 1'b0};
            read_last     <= {read_last[READ_LATENCY-1:0], 1'b0};
            for (i = 1; i <= READ_LATENCY; i = i + 1)
                read_index[i] <= read_index[i-1];

            // fetch requests, registered before they are queued
            cl_fetch_q    <= cl_fetch;
            hud_fetch_q   <= hud_fetch;
            cl_fetch_due  <= cl_fetch_q;
            hud_fetch_due <= hud_fetch_q;
            if (cl_fetch_due) begin
                cl_pending <= !test_own_q;
                cl_line_q  <= cl_fetch_line_q;
                cl_slot_q  <= cl_fetch_slot_q;
            end
            if (hud_fetch_due) begin
                hud_pending <= !test_own_q;
                hud_line_q  <= hud_fetch_line_q;
                hud_slot_q  <= hud_fetch_slot_q;
            end

            // retirement once the crc word is at the pins
            if (last_pipe[2])
                retire_pending <= 1'b1;
            if (retire_pending) begin
                retire_pending <= 1'b0;
                retire_seq     <= retire_seq_q;
                if (retire_job == 3'd2) begin
                    hud_retire       <= 1'b1;
                    hud_retire_slice <= {1'b0, BANK[0]};
                end else begin
                    cl_retire        <= 1'b1;
                    cl_retire_slice  <= {BANK[0], retire_job[0]};
                end
            end

            // read data into the staging memory, crc over the data words; the
            // seed is loaded a clock after it is chosen, before the first word
            seed_load <= 1'b0;
            if (seed_load)
                read_crc <= read_seed;
            if (read_here) begin
                if (!read_crc_word) begin
                    read_crc   <= crc16_word(read_crc, read_word);
                    stage_we   <= job_hud ? 3'b100 : (part ? 3'b010 : 3'b001);
                    stage_addr <= {burst_slot, read_at};
                    stage_data <= read_word;
                end else if (read_word != read_crc)
                    bad[part] <= 1'b1;
            end

            case (state)
            S_IDLE:
                if (pick_valid_q) begin
                    pointer <= (pick_q == 3'd4) ? 3'd0 : pick_q + 1'b1;
                    job     <= pick_q;
                    job_fifo <= (pick_q <= 3'd2) ? 3'd1 << pick_q : 3'd0;
                    job_hud  <= pick_q == 3'd2 || pick_q == 3'd4;
                    job_hud_write    <= pick_q == 3'd2;
                    job_cluster_read <= pick_q == 3'd3;
                    if (pick_q == 3'd6) begin
                        pointer <= pointer;
                        state   <= test_write ? S_TEST_WRITE : S_TEST_READ;
                    end else if (pick_q == 3'd5) begin
                        pointer <= pointer;
                        state   <= S_LOAD;
                    end else if (pick_q <= 3'd2) begin
                        state <= S_ASK;
                    end else begin
                        if (pick_q == 3'd4) hud_pending <= 1'b0; else cl_pending <= 1'b0;
                        state <= S_FETCH;
                    end
                end

            // one take in flight: the request is held until the store answers
            S_ASK: begin
                last_index  <= (job_hud ? HUD_LEN : CL_LEN) - 1;
                take_marker <= head[job[1:0]][15];
                take_good   <= head[job[1:0]][14];
                take_line   <= head[job[1:0]][9:0];
                if (job_hud_write) hud_take <= 1'b1; else cl_take <= 1'b1;
                state       <= S_TAKE;
            end

            S_TAKE:
                if (answer_q) begin
                    taken_write <= answer_write_q;
                    taken_buf   <= answer_buf_q;
                    taken_seq   <= answer_seq_q;
                    state       <= S_TAKEN;
                end

            // a record whose fifo was emptied by a codec reset is given up
            S_TAKEN: begin
                index <= 9'd0;
                base  <= taken_buf ? take_base_1 : take_base_0;
                write_crc <= {taken_seq, taken_buf, 1'b0, take_line};
                if (take_lost || take_marker)
                    state <= S_IDLE;
                else if (taken_write)
                    state <= S_WRITE;
                else
                    state <= S_DROP;
            end

            S_WRITE:
                if (take_lost) begin
                    state <= S_IDLE;
                end else if (word_valid) begin
                    phy_addr      <= base + index;
                    phy_select    <= 1'b1;
                    phy_write     <= 1'b1;
                    write_data    <= word;
                    write_drive   <= 1'b1;
                    write_crc     <= crc16_word(write_crc, word);
                    index         <= index + 1'b1;
                end else if (!burst_on) begin
                    phy_addr        <= base + index;
                    phy_select      <= 1'b1;
                    phy_write       <= 1'b1;
                    write_data      <= write_crc;
                    write_drive     <= 1'b1;
                    last_pipe[0]    <= 1'b1;
                    retire_job      <= job;
                    retire_seq_q    <= taken_seq;
                    state           <= S_IDLE;
                end

            // a line that is not stored is popped and dropped
            S_DROP:
                if (take_lost || !pop_on)
                    state <= S_IDLE;

            S_FETCH: begin
                index       <= 9'd0;
                index_last  <= 1'b0;
                last_index  <= (job_hud ? HUD_LEN : CL_LEN) - 1;
                before_last <= (job_hud ? HUD_LEN : CL_LEN) - 2;
                part  <= 1'b0;
                retry <= 1'b0;
                bad   <= 2'b00;
                burst_line <= job_hud ? hud_line_q : cl_line_q;
                burst_slot <= job_hud ? hud_slot_q : cl_slot_q;
                if ((job_hud ? hud_latch_valid_q : cl_latch_valid_q) && !test_own_q) begin
                    base  <= fetch_base;
                    read_seed <= job_hud ? {hud_latch_seq_q, hud_latch_code_q[0], hud_latch_code_q[1], hud_line_q}
                                         : {cl_latch_seq_q, cl_latch_code_q[0], cl_latch_code_q[1], cl_line_q};
                    seed_load <= 1'b1;
                    state <= S_READ;
                end else begin
                    // nothing latched or the bank under test: answer at
                    // once, every line bad
                    if (job_hud) begin
                        hud_fetch_read_done <= 1'b1;
                        hud_fetch_read_bad  <= 2'b11;
                    end else begin
                        cl_fetch_read_done <= 1'b1;
                        cl_fetch_read_bad  <= 2'b11;
                    end
                    state <= S_IDLE;
                end
            end

            S_READ: begin
                phy_addr      <= base + index;
                phy_select    <= 1'b1;
                read_valid[0] <= 1'b1;
                read_last[0]  <= index_last;
                read_index[0] <= index;
                if (index_last)
                    state <= S_WAIT;
                else begin
                    index      <= index + 1'b1;
                    index_last <= index == before_last;
                end
            end

            S_WAIT:
                if (read_here && read_crc_word)
                    state <= S_CHECK;

            S_CHECK: begin
                index      <= 9'd0;
                index_last <= 1'b0;
                if (bad[part] && !retry) begin
                    // read a failing line once more
                    retry     <= 1'b1;
                    bad[part] <= 1'b0;
                    seed_load <= 1'b1;
                    read_seed <= {(job_hud ? hud_latch_seq_q : cl_latch_seq_q),
                                  (job_hud ? hud_latch_code_q[0] : cl_latch_code_q[0]),
                                  (job_hud ? hud_latch_code_q[1] : cl_latch_code_q[1]), burst_line};
                    if (job_hud) hud_crc_retry <= 1'b1; else cl_crc_retry <= 1'b1;
                    state     <= S_READ;
                end else begin
                    if (bad[part])
                        if (job_hud) hud_crc_fail <= 1'b1; else cl_crc_fail <= 1'b1;
                    if (job_cluster_read && !part) begin
                        part  <= 1'b1;
                        retry <= 1'b0;
                        base  <= base + CL_LEN;
                        read_seed <= {cl_latch_seq_q, cl_latch_code_q[0], cl_latch_code_q[1], burst_line};
                        seed_load <= 1'b1;
                        state <= S_READ;
                    end else begin
                        if (job_hud) begin
                            hud_fetch_read_done <= 1'b1;
                            hud_fetch_read_bad  <= {1'b0, bad[0]};
                        end else begin
                            cl_fetch_read_done <= 1'b1;
                            cl_fetch_read_bad  <= bad;
                        end
                        state <= S_IDLE;
                    end
                end
            end

            // limp-home words, back to back while the fifo has any and no
            // fetch waits
            S_LOAD:
                if (load_empty || load_stop)
                    state <= S_IDLE;
                else begin
                    if (load_data[18] || load_armed) begin
                        phy_addr    <= load_data[18] ? load_base : load_addr;
                        phy_select  <= 1'b1;
                        phy_write   <= 1'b1;
                        write_data  <= load_data[15:0];
                        write_drive <= 1'b1;
                    end
                    load_addr <= (load_data[18] ? load_base : load_addr) + 1'b1;
                    if (load_data[18])
                        load_armed <= 1'b1;
                end

            // board test bursts, one command a clock from the engine; a
            // burst cut by the end of the test still drains its reads
            S_TEST_WRITE:
                if (!test_own_q)
                    state <= S_IDLE;
                else begin
                    phy_addr     <= test_addr;
                    phy_select   <= 1'b1;
                    phy_write    <= 1'b1;
                    phy_bw_n     <= test_bw_n;
                    write_data   <= test_data[15:0];
                    write_parity <= test_data[17:16];
                    write_drive  <= 1'b1;
                    if (test_last)
                        state <= S_IDLE;
                end

            S_TEST_READ:
                if (!test_own_q) begin
                    read_last[0] <= 1'b1;
                    state        <= S_TEST_WAIT;
                end else begin
                    phy_addr     <= test_addr;
                    phy_select   <= 1'b1;
                    read_last[0] <= test_last;
                    if (test_last)
                        state <= S_TEST_WAIT;
                end

            S_TEST_WAIT:
                if (read_last[READ_LATENCY])
                    state <= S_IDLE;

            default:
                state <= S_IDLE;
            endcase
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            cl_fetch_test_done  <= 1'b0;
            hud_fetch_test_done <= 1'b0;
        end else begin
            cl_fetch_test_done  <= cl_fetch_due && test_own_q;
            hud_fetch_test_done <= hud_fetch_due && test_own_q;
        end

    // board test engine
    wire        test_take = test_own_q && (state == S_TEST_WRITE || state == S_TEST_READ);

    mem_board_test #(.BANK(BANK), .TEST_BITS(TEST_BITS), .READ_LATENCY(READ_LATENCY)) u_test (
        .clk(clk), .rst(rst), .own(test_own_q),
        .burst_ready(test_burst_ready), .burst_write(test_write), .take(test_take),
        .command_addr(test_addr), .command_data(test_data), .command_bw_n(test_bw_n), .command_last(test_last),
        .read_data({read_parity, read_word}),
        .done(test_done), .errors(test_errors), .fail_addr(test_fail_addr), .fail_expect(test_fail_expect),
        .fail_read(test_fail_read), .fail_element(test_fail_element));

    // no slice write, fetch or loader burst queued or in flight
    always @(posedge clk or posedge rst)
        if (rst)
            bank_quiet <= 1'b0;
        else
            bank_quiet <= (state == S_IDLE || state >= S_TEST_WRITE) && !(pick_valid_q && pick_q != 3'd6)
                          && &empty && load_empty && !cl_fetch_q && !cl_fetch_due && !cl_pending
                          && !hud_fetch_q && !hud_fetch_due && !hud_pending && !retire_pending && !(|last_pipe);

endmodule
