module async_fifo #(
    parameter WIDTH = 16,
    parameter DEPTH_LOG2 = 9,
    parameter REGISTERED_EMPTY = 0,
    parameter OUTPUT_STAGE = 0
) (
    input  wire             wclk,
    input  wire             wrst,
    input  wire             wen,
    input  wire [WIDTH-1:0] wdata,
    output wire             wfull,
    output wire [DEPTH_LOG2:0] wlevel,
    input  wire             rclk,
    input  wire             rrst,
    input  wire             ren,
    output wire [WIDTH-1:0] rdata,
    output wire             rempty,
    output wire [DEPTH_LOG2:0] rlevel
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // synthesis places the output stage ram as a dp16kd by hand, and simulation
    // reads the array, because the yosys library has no dp16kd model
`ifdef SYNTHESIS
    localparam BLOCK_RAM = OUTPUT_STAGE && DEPTH_LOG2 >= 9 && DEPTH_LOG2 <= 10;
`else
    localparam BLOCK_RAM = 0;
`endif

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    function [DEPTH_LOG2:0] bin2gray(input [DEPTH_LOG2:0] b);
        bin2gray = b ^ (b >> 1);
    endfunction

    function [DEPTH_LOG2:0] gray2bin(input [DEPTH_LOG2:0] g);
        integer i;
        begin
            gray2bin[DEPTH_LOG2] = g[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                gray2bin[i] = gray2bin[i+1] ^ g[i];
        end
    endfunction

    // write side
    reg  [DEPTH_LOG2:0] wptr, wptr_gray;
    wire [DEPTH_LOG2:0] rptr_gray_w;
    reg  [DEPTH_LOG2:0] rptr_w;

    // the far pointer is converted in a cycle of its own, so the flags and
    // levels come from registers; the extra cycle only delays free space
    always @(posedge wclk or posedge wrst)
        if (wrst)
            rptr_w <= 0;
        else
            rptr_w <= gray2bin(rptr_gray_w);

    assign wlevel = wptr - rptr_w;
    assign wfull  = wlevel[DEPTH_LOG2];

    always @(posedge wclk)
        if (wen && !wfull)
            mem[wptr[DEPTH_LOG2-1:0]] <= wdata;

    always @(posedge wclk or posedge wrst)
        if (wrst) begin
            wptr      <= 0;
            wptr_gray <= 0;
        end else if (wen && !wfull) begin
            wptr      <= wptr + 1'b1;
            wptr_gray <= bin2gray(wptr + 1'b1);
        end

    // read side, first word fall-through
    reg  [DEPTH_LOG2:0] rptr, rptr_gray;
    wire [DEPTH_LOG2:0] wptr_gray_r;
    reg  [DEPTH_LOG2:0] wptr_r;

    always @(posedge rclk or posedge rrst)
        if (rrst)
            wptr_r <= 0;
        else
            wptr_r <= gray2bin(wptr_gray_r);

    assign rlevel = wptr_r - rptr;

    wire                  advance;
    wire [DEPTH_LOG2:0]   rptr_next;

    generate
        if (OUTPUT_STAGE) begin : g_stage
            // the ram word is registered twice with no logic ahead of either
            // register, so the ram's clock to output ends inside the fifo. the
            // fetch runs up to four words ahead of the pops, enough for the
            // three clocks from a fetch to the head register
            localparam AHEAD = 4;

            reg  [DEPTH_LOG2:0] fptr, fptr_plus;
            reg  [2:0]          held;
            wire [WIDTH-1:0]    ram_q;
            reg  [WIDTH-1:0]    head;
            reg                 ram_valid, ram_q_valid, head_valid;
            reg  [WIDTH-1:0]    skid [0:3];
            reg  [2:0]          skid_wr, skid_rd;

            wire fetch     = held < AHEAD && fptr != wptr_r;
            wire skid_any  = skid_wr != skid_rd;
            wire head_load = (advance || !head_valid) && (skid_any || ram_q_valid);
            wire bypass    = head_load && !skid_any;

            assign rempty    = !head_valid;
            assign advance   = ren && head_valid;
            assign rptr_next = advance ? rptr + 1'b1 : rptr;
            assign rdata     = head;

            if (BLOCK_RAM) begin : g_block_ram
                // yosys infers no dp16kd output register. REGMODE OUTREG takes
                // the place of the second register of g_array, so both branches
                // have the same latency
                localparam BLOCKS = (WIDTH + 17) / 18;

                wire [18*BLOCKS-1:0] ram_in = wdata;
                wire [18*BLOCKS-1:0] ram_out;
                wire [13:0]          ram_waddr = wptr[DEPTH_LOG2-1:0] << 4;
                wire [13:0]          ram_raddr = fptr[DEPTH_LOG2-1:0] << 4;

                genvar b;
                for (b = 0; b < BLOCKS; b = b + 1) begin : g_ram
                    wire [17:0] din = ram_in[18*b +: 18];
                    wire [17:0] dout, port_a;

                    DP16KD #(
                        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
                        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
                        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                        .GSR("DISABLED")
                    ) u_ram (
                        .CLKA(wclk), .CEA(1'b1), .OCEA(1'b1), .WEA(wen && !wfull), .RSTA(1'b0),
                        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                        .ADA13(ram_waddr[13]), .ADA12(ram_waddr[12]), .ADA11(ram_waddr[11]), .ADA10(ram_waddr[10]),
                        .ADA9(ram_waddr[9]), .ADA8(ram_waddr[8]), .ADA7(ram_waddr[7]), .ADA6(ram_waddr[6]),
                        .ADA5(ram_waddr[5]), .ADA4(ram_waddr[4]), .ADA3(1'b0), .ADA2(1'b0),
                        .ADA1(1'b1), .ADA0(1'b1),
                        .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]),
                        .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]),
                        .DIA7(din[7]), .DIA6(din[6]), .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]),
                        .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
                        .DOA17(port_a[17]), .DOA16(port_a[16]), .DOA15(port_a[15]), .DOA14(port_a[14]),
                        .DOA13(port_a[13]), .DOA12(port_a[12]), .DOA11(port_a[11]), .DOA10(port_a[10]),
                        .DOA9(port_a[9]), .DOA8(port_a[8]), .DOA7(port_a[7]), .DOA6(port_a[6]), .DOA5(port_a[5]),
                        .DOA4(port_a[4]), .DOA3(port_a[3]), .DOA2(port_a[2]), .DOA1(port_a[1]), .DOA0(port_a[0]),
                        .CLKB(rclk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                        .ADB13(ram_raddr[13]), .ADB12(ram_raddr[12]), .ADB11(ram_raddr[11]), .ADB10(ram_raddr[10]),
                        .ADB9(ram_raddr[9]), .ADB8(ram_raddr[8]), .ADB7(ram_raddr[7]), .ADB6(ram_raddr[6]),
                        .ADB5(ram_raddr[5]), .ADB4(ram_raddr[4]), .ADB3(1'b0), .ADB2(1'b0),
                        .ADB1(1'b0), .ADB0(1'b0),
                        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                        .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]), .DOB13(dout[13]),
                        .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]), .DOB9(dout[9]), .DOB8(dout[8]),
                        .DOB7(dout[7]), .DOB6(dout[6]), .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]),
                        .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
                    );

                    assign ram_out[18*b +: 18] = dout;
                end

                assign ram_q = ram_out[WIDTH-1:0];
            end else begin : g_array
                reg [WIDTH-1:0] ram_word, ram_word_q;

                always @(posedge rclk) begin
                    ram_word   <= mem[fptr[DEPTH_LOG2-1:0]];
                    ram_word_q <= ram_word;
                end

                assign ram_q = ram_word_q;
            end

            always @(posedge rclk) begin
                if (ram_q_valid)
                    skid[skid_wr[1:0]] <= ram_q;
                if (head_load)
                    head <= skid_any ? skid[skid_rd[1:0]] : ram_q;
            end

            // the fetch only enables registers, and the increment is formed
            // ahead in fptr_plus, so no carry chain follows the compare
            always @(posedge rclk or posedge rrst)
                if (rrst) begin
                    fptr        <= 0;
                    fptr_plus   <= 1;
                    held        <= 3'd0;
                    ram_valid   <= 1'b0;
                    ram_q_valid <= 1'b0;
                    skid_wr     <= 3'd0;
                    skid_rd     <= 3'd0;
                    head_valid  <= 1'b0;
                end else begin
                    if (fetch) begin
                        fptr      <= fptr_plus;
                        fptr_plus <= fptr_plus + 1'b1;
                    end
                    held        <= held + fetch - advance;
                    ram_valid   <= fetch;
                    ram_q_valid <= ram_valid;
                    skid_wr     <= skid_wr + (ram_q_valid && !bypass);
                    skid_rd     <= skid_rd + (head_load && skid_any);
                    head_valid  <= head_load || (head_valid && !advance);
                end
        end else begin : g_read
            reg [WIDTH-1:0] rdata_q;

            always @(posedge rclk)
                rdata_q <= mem[rptr_next[DEPTH_LOG2-1:0]];

            assign rdata = rdata_q;

            if (REGISTERED_EMPTY) begin : g_empty_q
                // the empty flag is a register that compares the write pointer
                // one cycle late, so it can stay high one cycle longer; the read
                // address is then two luts from ren
                reg                 empty_q;
                reg  [DEPTH_LOG2:0] rptr_plus;

                assign rempty    = empty_q;
                assign advance   = ren && !empty_q;
                assign rptr_next = advance ? rptr_plus : rptr;

                always @(posedge rclk or posedge rrst)
                    if (rrst) begin
                        empty_q   <= 1'b1;
                        rptr_plus <= 1;
                    end else begin
                        empty_q   <= advance ? wptr_r == rptr_plus : wptr_r == rptr;
                        rptr_plus <= advance ? rptr_plus + 1'b1 : rptr_plus;
                    end
            end else begin : g_empty
                assign rempty    = (wptr_r == rptr);
                assign advance   = ren && !rempty;
                assign rptr_next = advance ? rptr + 1'b1 : rptr;
            end
        end
    endgenerate

    always @(posedge rclk or posedge rrst)
        if (rrst) begin
            rptr      <= 0;
            rptr_gray <= 0;
        end else begin
            rptr      <= rptr_next;
            rptr_gray <= bin2gray(rptr_next);
        end

    // pointer crossings
    genvar i;
    generate
        for (i = 0; i <= DEPTH_LOG2; i = i + 1) begin : g_sync
            sync_bit u_w2r (.clk(rclk), .rst(rrst), .d(wptr_gray[i]),   .q(wptr_gray_r[i]));
            sync_bit u_r2w (.clk(wclk), .rst(wrst), .d(rptr_gray[i]),   .q(rptr_gray_w[i]));
        end
    endgenerate

endmodule
