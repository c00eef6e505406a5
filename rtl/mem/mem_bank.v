module mem_bank #(
    parameter BANK         = 0,
    parameter CI_RASTER    = 0,
    parameter READ_LATENCY = 4
) (
    input  wire        clk,
    input  wire        rst,

    // write fifos: cluster slices 2*BANK and 2*BANK+1, hud slice BANK
    input  wire [50:0] wf_rdata,
    input  wire [2:0]  wf_rempty,
    input  wire [32:0] wf_rlevel,
    output wire [2:0]  wf_ren,

    // frame store of each panel
    output wire        cl_take,
    output wire [1:0]  cl_take_slice,
    output wire        cl_take_marker,
    output wire        cl_take_good,
    output wire [9:0]  cl_take_line,
    input  wire        cl_take_ready,
    input  wire        cl_take_write,
    input  wire        cl_take_buf,
    input  wire [3:0]  cl_take_seq,
    input  wire        cl_frame_open,
    output reg         cl_retire,
    output reg  [1:0]  cl_retire_slice,
    output reg         cl_retire_counts,
    input  wire        cl_latch_valid,
    input  wire        cl_latch_buf,
    input  wire [3:0]  cl_latch_seq,

    output wire        hud_take,
    output wire [1:0]  hud_take_slice,
    output wire        hud_take_marker,
    output wire        hud_take_good,
    output wire [9:0]  hud_take_line,
    input  wire        hud_take_ready,
    input  wire        hud_take_write,
    input  wire        hud_take_buf,
    input  wire [3:0]  hud_take_seq,
    input  wire        hud_frame_open,
    output reg         hud_retire,
    output reg  [1:0]  hud_retire_slice,
    output reg         hud_retire_counts,
    input  wire        hud_latch_valid,
    input  wire        hud_latch_buf,
    input  wire [3:0]  hud_latch_seq,

    // line fetches for the decoders
    input  wire        cl_fetch,
    input  wire [9:0]  cl_fetch_line,
    input  wire        cl_fetch_slot,
    output reg         cl_fetch_done,
    output reg  [1:0]  cl_fetch_bad,
    input  wire        hud_fetch,
    input  wire [9:0]  hud_fetch_line,
    input  wire        hud_fetch_slot,
    output reg         hud_fetch_done,
    output reg  [1:0]  hud_fetch_bad,

    // staging memories, one per slice
    output reg  [2:0]  stage_we,
    output reg  [9:0]  stage_addr,
    output reg  [15:0] stage_data,

    output reg         cl_crc_retry,
    output reg         cl_crc_fail,
    output reg         hud_crc_retry,
    output reg         hud_crc_fail,

    // phy side
    output reg  [20:0] phy_addr,
    output reg         phy_select,
    output reg         phy_write,
    output wire [15:0] phy_wdata,
    output wire        phy_drive,
    input  wire [15:0] phy_rdata
);

    `include "crc.vh"

    localparam CL_LINES   = CI_RASTER ? 32 : 720;
    localparam HUD_LINES  = CI_RASTER ? 32 : 480;
    localparam CL_LEN     = CI_RASTER ? 17 : 241;
    localparam HUD_LEN    = CI_RASTER ? 17 : 321;
    localparam CL_BUF     = 2 * CL_LINES * CL_LEN;
    localparam HUD_BUF    = HUD_LINES * HUD_LEN;
    localparam HUD_BASE   = 2 * CL_BUF;

    localparam S_IDLE   = 3'd0;
    localparam S_WRITE  = 3'd1;
    localparam S_DROP   = 3'd2;
    localparam S_READ   = 3'd3;
    localparam S_WAIT   = 3'd4;
    localparam S_CHECK  = 3'd5;
    localparam S_TAKE   = 3'd6;
    localparam S_TAKEN  = 3'd7;

    reg  [2:0]  state;
    reg  [2:0]  pointer;
    reg  [2:0]  job;
    reg  [8:0]  index;
    reg  [8:0]  length;
    reg  [20:0] base;
    reg  [15:0] crc;
    reg         burst_counts;
    reg  [9:0]  burst_line;
    reg         burst_slot;
    reg         retry;
    reg         part;
    reg  [1:0]  bad;

    // fifo heads
    wire [16:0] head [0:2];
    assign head[0] = wf_rdata[16:0];
    assign head[1] = wf_rdata[33:17];
    assign head[2] = wf_rdata[50:34];
    wire [10:0] level [0:2];
    assign level[0] = wf_rlevel[10:0];
    assign level[1] = wf_rlevel[21:11];
    assign level[2] = wf_rlevel[32:22];

    // a line record waits until it is whole in its fifo
    // the ready flags and the line offsets of the heads are registered, and a
    // fifo popped in one cycle is not ready in the next, so a picked head has
    // been still for a cycle and its offset belongs to it
    wire [2:0] write_ready;
    reg  [2:0] write_ready_q;
    reg  [20:0] head_offset [0:2];
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_ready
            wire [10:0] need = (g == 2) ? HUD_LEN : CL_LEN;
            assign write_ready[g] = !wf_rempty[g] && head[g][16] && (head[g][15] || level[g] >= need);

            always @(posedge clk)
                if (g == 2)
                    head_offset[g] <= head[g][9:0] * HUD_LEN;
                else
                    head_offset[g] <= ({head[g][9:0], 1'b0} + g) * CL_LEN;
        end
    endgenerate

    // fetch requests wait here until served
    reg       cl_pending, hud_pending;
    reg [9:0] cl_line_q, hud_line_q;
    reg       cl_slot_q, hud_slot_q;

    wire [4:0] job_ready = {hud_pending, cl_pending, write_ready_q};

    // round robin over the five jobs
    reg [2:0] pick;
    reg       pick_valid;
    integer   k;
    always @(*) begin
        pick       = 3'd0;
        pick_valid = 1'b0;
        for (k = 4; k >= 0; k = k - 1)
            if (job_ready[(pointer + k) % 5]) begin
                pick       = (pointer + k) % 5;
                pick_valid = 1'b1;
            end
    end

    // take a write record at the frame store of its panel, one cycle after
    // the pick, and use the answer one cycle after the take
    // the take does not wait for the fifo flag, because a fifo is emptied only
    // by a codec reset, which the frame store sees for three more cycles and
    // which ends every frame the take could open or extend
    wire        fifo_lost  = wf_rempty[job[1:0]];
    wire        taking     = state == S_TAKE;
    wire        take_cl    = taking && job != 3'd2;
    wire        take_hud   = taking && job == 3'd2;
    wire [16:0] take_head  = head[job[1:0]];

    assign cl_take         = take_cl;
    assign cl_take_slice   = {BANK[0], job[0]};
    assign cl_take_marker  = take_head[15];
    assign cl_take_good    = take_head[14];
    assign cl_take_line    = take_head[9:0];
    assign hud_take        = take_hud;
    assign hud_take_slice  = {1'b0, BANK[0]};
    assign hud_take_marker = take_head[15];
    assign hud_take_good   = take_head[14];
    assign hud_take_line   = take_head[9:0];

    wire take_done  = take_cl ? cl_take_ready : hud_take_ready;
    wire take_write = take_cl ? cl_take_write : hud_take_write;
    wire take_buf   = take_cl ? cl_take_buf   : hud_take_buf;
    wire [3:0] take_seq = take_cl ? cl_take_seq : hud_take_seq;

    // word address of a slice line, from a registered line offset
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

    reg  [20:0] take_base_0, take_base_1;
    reg         taken_write, taken_buf;
    reg  [3:0]  taken_seq;

    always @(posedge clk) begin
        take_base_0 <= buffer_base(job == 3'd2, 1'b0) + head_offset[job[1:0]];
        take_base_1 <= buffer_base(job == 3'd2, 1'b1) + head_offset[job[1:0]];
    end

    // offsets of the requested lines, registered with the request
    reg [20:0] cl_fetch_offset, hud_fetch_offset;

    // data and drive follow the command by two sram cycles
    reg [15:0] wdata_pipe [0:2];
    reg [2:0]  drive_pipe;
    reg [2:0]  last_pipe;
    reg        retire_pending;
    reg [2:0]  retire_job;
    reg        retire_counts_q;

    assign phy_wdata = wdata_pipe[2];
    assign phy_drive = drive_pipe[2];

    // read tags follow the command to the input registers
    reg [READ_LATENCY:0] read_valid;
    reg [8:0]            read_index [0:READ_LATENCY];

    wire       read_here = read_valid[READ_LATENCY];
    wire [8:0] read_at   = read_index[READ_LATENCY];

    wire [15:0] write_word = (index == length - 1'b1) ? crc : head[job[1:0]][15:0];

    // fifo pops are combinational, the heads fall through
    wire pop_take  = state == S_TAKEN;
    wire pop_write = state == S_WRITE && !fifo_lost && index != length - 1'b1;
    wire pop_drop  = state == S_DROP && !fifo_lost;
    assign wf_ren  = (pop_take || pop_write || pop_drop) ? (3'd1 << job) : 3'd0;

    always @(posedge clk or posedge rst)
        if (rst)
            write_ready_q <= 3'd0;
        else
            write_ready_q <= write_ready & ~wf_ren;

    wire        job_hud    = job == 3'd2 || job == 3'd4;
    wire        frame_open = job_hud ? hud_frame_open : cl_frame_open;

    integer i;
    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= S_IDLE;
            pointer        <= 3'd0;
            job            <= 3'd0;
            index          <= 9'd0;
            length         <= 9'd0;
            base           <= 21'd0;
            crc            <= 16'd0;
            burst_counts   <= 1'b0;
            burst_line     <= 10'd0;
            burst_slot     <= 1'b0;
            retry          <= 1'b0;
            part           <= 1'b0;
            bad            <= 2'd0;
            cl_pending     <= 1'b0;
            hud_pending    <= 1'b0;
            cl_line_q      <= 10'd0;
            hud_line_q     <= 10'd0;
            cl_slot_q      <= 1'b0;
            hud_slot_q     <= 1'b0;
            cl_fetch_offset  <= 21'd0;
            hud_fetch_offset <= 21'd0;
            taken_write    <= 1'b0;
            taken_buf      <= 1'b0;
            taken_seq      <= 4'd0;
            phy_addr       <= 21'd0;
            phy_select     <= 1'b0;
            phy_write      <= 1'b0;
            drive_pipe     <= 3'd0;
            last_pipe      <= 3'd0;
            retire_pending <= 1'b0;
            retire_job     <= 3'd0;
            retire_counts_q <= 1'b0;
            read_valid     <= 0;
            stage_we       <= 3'd0;
            stage_addr     <= 10'd0;
            stage_data     <= 16'd0;
            cl_retire      <= 1'b0;
            cl_retire_slice <= 2'd0;
            cl_retire_counts <= 1'b0;
            hud_retire     <= 1'b0;
            hud_retire_slice <= 2'd0;
            hud_retire_counts <= 1'b0;
            cl_fetch_done  <= 1'b0;
            cl_fetch_bad   <= 2'd0;
            hud_fetch_done <= 1'b0;
            hud_fetch_bad  <= 2'd0;
            cl_crc_retry   <= 1'b0;
            cl_crc_fail    <= 1'b0;
            hud_crc_retry  <= 1'b0;
            hud_crc_fail   <= 1'b0;
            for (i = 0; i < 3; i = i + 1)
                wdata_pipe[i] <= 16'd0;
            for (i = 0; i <= READ_LATENCY; i = i + 1)
                read_index[i] <= 9'd0;
        end else begin
            phy_select     <= 1'b0;
            phy_write      <= 1'b0;
            stage_we       <= 3'd0;
            cl_retire      <= 1'b0;
            hud_retire     <= 1'b0;
            cl_fetch_done  <= 1'b0;
            hud_fetch_done <= 1'b0;
            cl_crc_retry   <= 1'b0;
            cl_crc_fail    <= 1'b0;
            hud_crc_retry  <= 1'b0;
            hud_crc_fail   <= 1'b0;

            wdata_pipe[1] <= wdata_pipe[0];
            wdata_pipe[2] <= wdata_pipe[1];
            drive_pipe    <= {drive_pipe[1:0], 1'b0};
            last_pipe     <= {last_pipe[1:0], 1'b0};
            read_valid    <= {read_valid[READ_LATENCY-1:0], 1'b0};
            for (i = 1; i <= READ_LATENCY; i = i + 1)
                read_index[i] <= read_index[i-1];

            if (cl_fetch) begin
                cl_pending <= 1'b1;
                cl_line_q  <= cl_fetch_line;
                cl_slot_q  <= cl_fetch_slot;
                cl_fetch_offset <= cl_fetch_line * (2 * CL_LEN);
            end
            if (hud_fetch) begin
                hud_pending <= 1'b1;
                hud_line_q  <= hud_fetch_line;
                hud_slot_q  <= hud_fetch_slot;
                hud_fetch_offset <= hud_fetch_line * HUD_LEN;
            end

            // a burst in flight no longer counts once a newer frame opens
            if (frame_open)
                burst_counts <= 1'b0;

            // retirement once the crc word is at the pins
            if (last_pipe[2])
                retire_pending <= 1'b1;
            if (retire_pending) begin
                retire_pending <= 1'b0;
                if (retire_job == 3'd2) begin
                    hud_retire        <= 1'b1;
                    hud_retire_slice  <= {1'b0, BANK[0]};
                    hud_retire_counts <= retire_counts_q && !hud_frame_open;
                end else begin
                    cl_retire         <= 1'b1;
                    cl_retire_slice   <= {BANK[0], retire_job[0]};
                    cl_retire_counts  <= retire_counts_q && !cl_frame_open;
                end
            end
            if (retire_pending || last_pipe != 3'd0)
                if ((retire_job == 3'd2 ? hud_frame_open : cl_frame_open))
                    retire_counts_q <= 1'b0;

            // read data into the staging memory, crc over the data words
            if (read_here) begin
                if (read_at != length - 1'b1) begin
                    crc        <= crc16_word(crc, phy_rdata);
                    stage_we   <= (job == 3'd4) ? 3'b100 : (part ? 3'b010 : 3'b001);
                    stage_addr <= {burst_slot, read_at};
                    stage_data <= phy_rdata;
                end else if (phy_rdata != crc)
                    bad[part] <= 1'b1;
            end

            case (state)
            S_IDLE:
                if (pick_valid) begin
                    pointer <= (pick == 3'd4) ? 3'd0 : pick + 1'b1;
                    job     <= pick;
                    index   <= 9'd0;
                    if (pick <= 3'd2) begin
                        length <= (pick == 3'd2) ? HUD_LEN : CL_LEN;
                        state  <= S_TAKE;
                    end else begin
                        if (pick == 3'd4) hud_pending <= 1'b0; else cl_pending <= 1'b0;
                        length     <= (pick == 3'd4) ? HUD_LEN : CL_LEN;
                        burst_line <= (pick == 3'd4) ? hud_line_q : cl_line_q;
                        burst_slot <= (pick == 3'd4) ? hud_slot_q : cl_slot_q;
                        part       <= 1'b0;
                        retry      <= 1'b0;
                        bad        <= 2'b00;
                        if ((pick == 3'd4) ? hud_latch_valid : cl_latch_valid) begin
                            base  <= (pick == 3'd4) ? buffer_base(1'b1, hud_latch_buf) + hud_fetch_offset
                                                    : buffer_base(1'b0, cl_latch_buf) + cl_fetch_offset;
                            crc   <= (pick == 3'd4) ? {hud_latch_seq, hud_latch_buf, 1'b0, hud_line_q}
                                                    : {cl_latch_seq, cl_latch_buf, 1'b0, cl_line_q};
                            state <= S_READ;
                        end else begin
                            // nothing latched: answer at once, every line bad
                            if (pick == 3'd4) begin
                                hud_fetch_done <= 1'b1;
                                hud_fetch_bad  <= 2'b11;
                            end else begin
                                cl_fetch_done <= 1'b1;
                                cl_fetch_bad  <= 2'b11;
                            end
                        end
                    end
                end

            S_TAKE:
                if (take_done) begin
                    taken_write <= take_write;
                    taken_buf   <= take_buf;
                    taken_seq   <= take_seq;
                    state       <= S_TAKEN;
                end else if (fifo_lost) begin
                    state <= S_IDLE;
                end

            S_TAKEN: begin
                base         <= taken_buf ? take_base_1 : take_base_0;
                crc          <= {taken_seq, taken_buf, 1'b0, take_head[9:0]};
                burst_counts <= !frame_open;
                if (take_head[15])
                    state <= S_IDLE;
                else if (taken_write)
                    state <= S_WRITE;
                else
                    state <= S_DROP;
            end

            S_WRITE:
                if (fifo_lost && index != length - 1'b1) begin
                    // the fifo was reset under the burst
                    state <= S_IDLE;
                end else begin
                    phy_addr      <= base + index;
                    phy_select    <= 1'b1;
                    phy_write     <= 1'b1;
                    wdata_pipe[0] <= write_word;
                    drive_pipe[0] <= 1'b1;
                    if (index != length - 1'b1) begin
                        crc         <= crc16_word(crc, head[job[1:0]][15:0]);
                        index       <= index + 1'b1;
                    end else begin
                        last_pipe[0]    <= 1'b1;
                        retire_job      <= job;
                        retire_counts_q <= burst_counts && !frame_open;
                        state           <= S_IDLE;
                    end
                end

            S_DROP:
                if (fifo_lost || index == length - 2'd2)
                    state <= S_IDLE;
                else
                    index <= index + 1'b1;

            S_READ: begin
                phy_addr      <= base + index;
                phy_select    <= 1'b1;
                read_valid[0] <= 1'b1;
                read_index[0] <= index;
                if (index == length - 1'b1)
                    state <= S_WAIT;
                else
                    index <= index + 1'b1;
            end

            S_WAIT:
                if (read_here && read_at == length - 1'b1)
                    state <= S_CHECK;

            S_CHECK: begin
                index <= 9'd0;
                if (bad[part] && !retry) begin
                    // read a failing line once more
                    retry     <= 1'b1;
                    bad[part] <= 1'b0;
                    crc       <= {((job == 3'd4) ? hud_latch_seq : cl_latch_seq),
                                  ((job == 3'd4) ? hud_latch_buf : cl_latch_buf), 1'b0, burst_line};
                    if (job == 3'd4) hud_crc_retry <= 1'b1; else cl_crc_retry <= 1'b1;
                    state     <= S_READ;
                end else begin
                    if (bad[part])
                        if (job == 3'd4) hud_crc_fail <= 1'b1; else cl_crc_fail <= 1'b1;
                    if (job == 3'd3 && !part) begin
                        part  <= 1'b1;
                        retry <= 1'b0;
                        base  <= base + CL_LEN;
                        crc   <= {cl_latch_seq, cl_latch_buf, 1'b0, burst_line};
                        state <= S_READ;
                    end else begin
                        if (job == 3'd4) begin
                            hud_fetch_done <= 1'b1;
                            hud_fetch_bad  <= {1'b0, bad[0]};
                        end else begin
                            cl_fetch_done <= 1'b1;
                            cl_fetch_bad  <= bad;
                        end
                        state <= S_IDLE;
                    end
                end
            end

            default:
                state <= S_IDLE;
            endcase
        end

endmodule
