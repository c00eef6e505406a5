module mem_board_test #(
    parameter BANK         = 0,
    parameter TEST_BITS    = 21,
    parameter READ_LATENCY = 5
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        own,

    // bursts for the bank controller, one command taken per take
    output reg         burst_ready,
    output reg         burst_write,
    input  wire        take,
    output reg  [20:0] command_addr,
    output reg  [17:0] command_data,
    output reg  [1:0]  command_bw_n,
    output reg         command_last,

    // read data, READ_LATENCY + 1 clocks after the take of its command
    input  wire [17:0] read_data,

    output reg         done,
    output reg  [15:0] errors,
    output reg  [20:0] fail_addr,
    output reg  [17:0] fail_expect,
    output reg  [17:0] fail_read,
    output reg  [3:0]  fail_element
);

    localparam WIDTH        = BANK == 0 ? 18 : 16;
    localparam [17:0] MASK  = BANK == 0 ? 18'h3ffff : 18'h0ffff;
    localparam BLOCK_BITS   = TEST_BITS < 8 ? TEST_BITS : 8;
    localparam COUNT_BITS   = TEST_BITS > BLOCK_BITS ? TEST_BITS - BLOCK_BITS : 1;
    localparam [3:0] LAST_STEP = BANK == 0 ? 4'd9 : 4'd7;
    localparam [3:0] FINISHED  = LAST_STEP + 1'b1;

    // steps 0 to 7 are elements E0 to E7, steps 8 and 9 the two halves of E8
    reg  [3:0]            step;
    reg                   second;
    reg  [COUNT_BITS-1:0] block;
    reg                   running, started;

    // flags of the burst being prepared or run
    reg        has_second, blocked, descending, block_last, final_burst;
    reg        use_low, use_high, use_hot, use_index, use_byte_write, use_byte_read, invert;
    reg [8:0]  last_index;
    reg [3:0]  element;

    // index, one-hot index and word address of the command after the one
    // held; descending elements count the address down
    reg [8:0]           index;
    reg [21:0]          hot;
    reg [TEST_BITS-1:0] word;
    reg [1:0]  prepare;

    always @(posedge clk or posedge rst)
        if (rst) begin
            has_second     <= 1'b0;
            blocked        <= 1'b0;
            descending     <= 1'b0;
            block_last     <= 1'b0;
            final_burst    <= 1'b0;
            use_low        <= 1'b0;
            use_high       <= 1'b0;
            use_hot        <= 1'b0;
            use_index      <= 1'b0;
            use_byte_write <= 1'b0;
            use_byte_read  <= 1'b0;
            invert         <= 1'b0;
            last_index     <= 9'd0;
            element        <= 4'd0;
            burst_write    <= 1'b0;
        end else if (prepare[0]) begin
            has_second     <= (step >= 4'd1 && step <= 4'd3) || step >= 4'd5;
            blocked        <= step <= 4'd4;
            descending     <= step == 4'd2 || step == 4'd3;
            block_last     <= TEST_BITS <= BLOCK_BITS || &block;
            final_burst    <= step == LAST_STEP && second;
            use_low        <= step <= 4'd1 || (step == 4'd2 && !second);
            use_high       <= (step == 4'd2 && second) || step == 4'd3 || step == 4'd4;
            use_hot        <= step == 4'd5 || step == 4'd6;
            use_index      <= step == 4'd7;
            use_byte_write <= step >= 4'd8 && !second;
            use_byte_read  <= step >= 4'd8 && second;
            invert         <= ((step == 4'd1 || step == 4'd3) && second) || (step == 4'd2 && !second)
                              || step == 4'd4 || step == 4'd6;
            burst_write    <= step == 4'd0 || ((step >= 4'd1 && step <= 4'd3) && second) || (step >= 4'd5 && !second);
            element        <= step == 4'd9 ? 4'd8 : step;
            case (step)
                4'd5, 4'd6: last_index <= WIDTH - 1;
                4'd7:       last_index <= 9'd21;
                4'd8, 4'd9: last_index <= second ? 9'd0 : 9'd1;
                default:    last_index <= (1 << BLOCK_BITS) - 1;
            endcase
        end

    // address and data of the next command
    wire [20:0]          word_addr = word;
    wire [TEST_BITS-1:0] block_start = {block, {BLOCK_BITS{1'b0}}};
    reg  [20:0]          next_addr;
    wire [17:0]          high_pattern = {word_addr[18:16], {3{word_addr[20:16]}}};
    reg  [17:0]          pattern;

    always @(*) begin
        if (blocked)
            next_addr = word_addr;
        else if (use_hot)
            next_addr = {12'd0, index};
        else if (use_index)
            next_addr = hot[21:1];
        else
            next_addr = 21'd0;

        if (use_low)
            pattern = word_addr[17:0];
        else if (use_high)
            pattern = high_pattern;
        else if (use_hot)
            pattern = hot[17:0];
        else if (use_index)
            pattern = {9'd0, index};
        else if (use_byte_write)
            pattern = index[0] ? 18'h3ffff : 18'h00000;
        else if (use_byte_read)
            pattern = step == 4'd8 ? 18'h2ff00 : 18'h100ff;
        else
            pattern = 18'd0;
    end

    wire load = take || prepare[1];

    always @(posedge clk or posedge rst)
        if (rst) begin
            step         <= 4'd0;
            second       <= 1'b0;
            block        <= 0;
            running      <= 1'b0;
            started      <= 1'b0;
            prepare      <= 2'd0;
            burst_ready  <= 1'b0;
            index        <= 9'd0;
            hot          <= 22'd1;
            word         <= 0;
            command_addr <= 21'd0;
            command_data <= 18'd0;
            command_bw_n <= 2'b00;
            command_last <= 1'b0;
        end else begin
            prepare <= {prepare[0], 1'b0};
            started <= own;

            if (!own) begin
                running     <= 1'b0;
                burst_ready <= 1'b0;
            end else if (!started) begin
                step        <= 4'd0;
                second      <= 1'b0;
                block       <= 0;
                running     <= 1'b1;
                prepare     <= 2'b01;
            end

            if (prepare[0]) begin
                index <= 9'd0;
                hot   <= 22'd1;
                word  <= step == 4'd2 || step == 4'd3 ? ~block_start : block_start;
            end

            // the first burst is offered once its first command is held;
            // later ones at the end of the burst before, because the
            // controller takes no command for two clocks after a burst
            if (prepare[1] && step == 4'd0 && block == 0 && !second)
                burst_ready <= running;

            if (load) begin
                command_addr <= next_addr;
                command_data <= (pattern ^ (invert ? MASK : 18'd0)) & MASK;
                command_bw_n <= use_byte_write && index[0] ? (step == 4'd8 ? 2'b01 : 2'b10) : 2'b00;
                command_last <= index == last_index;
                index        <= index + 1'b1;
                hot          <= {hot[20:0], 1'b0};
                word         <= descending ? word - 1'b1 : word + 1'b1;
            end

            // next burst after the last command of one
            if (take && command_last) begin
                burst_ready <= !final_burst;
                prepare     <= 2'b01;
                if (has_second && !second)
                    second <= 1'b1;
                else begin
                    second <= 1'b0;
                    if (blocked && !block_last)
                        block <= block + 1'b1;
                    else begin
                        block <= 0;
                        step  <= step + 1'b1;
                    end
                end
            end
        end

    // expected words {element, address, word} follow their reads to the
    // read data
    localparam TAG = 4 + 21 + 18;

    reg [READ_LATENCY:0]           pipe_valid;
    reg [TAG*(READ_LATENCY+1)-1:0] pipe;

    always @(posedge clk or posedge rst)
        if (rst)
            pipe_valid <= 0;
        else if (!own)
            pipe_valid <= 0;
        else
            pipe_valid <= {pipe_valid[READ_LATENCY-1:0], take && !burst_write};

    always @(posedge clk)
        pipe <= {pipe[TAG*READ_LATENCY-1:0], element, command_addr, command_data};

    wire [TAG-1:0] pipe_out = pipe[TAG*(READ_LATENCY+1)-1 -: TAG];

    // compare registered, counted and recorded a clock later
    reg        check_valid, mismatch;
    reg [20:0] check_addr;
    reg [17:0] check_expect, check_read;
    reg [3:0]  check_element;
    reg        failed, saturated, clear;

    always @(posedge clk)
        if (pipe_valid[READ_LATENCY]) begin
            mismatch      <= |((read_data ^ pipe_out[17:0]) & MASK);
            check_addr    <= pipe_out[38:18];
            check_expect  <= pipe_out[17:0];
            check_read    <= read_data & MASK;
            check_element <= pipe_out[42:39];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            check_valid  <= 1'b0;
            clear        <= 1'b0;
            failed       <= 1'b0;
            saturated    <= 1'b0;
            done         <= 1'b0;
            errors       <= 16'd0;
            fail_addr    <= 21'd0;
            fail_expect  <= 18'd0;
            fail_read    <= 18'd0;
            fail_element <= 4'd0;
        end else begin
            check_valid <= pipe_valid[READ_LATENCY];
            clear       <= own && !started;
            done        <= own && running && step == FINISHED && !(|pipe_valid) && !check_valid;

            // results clear at the start and stay after the end
            if (clear) begin
                failed       <= 1'b0;
                saturated    <= 1'b0;
                errors       <= 16'd0;
                fail_addr    <= 21'd0;
                fail_expect  <= 18'd0;
                fail_read    <= 18'd0;
                fail_element <= 4'd0;
            end else if (check_valid && mismatch) begin
                if (!saturated) begin
                    errors    <= errors + 1'b1;
                    saturated <= errors == 16'hfffe;
                end
                if (!failed) begin
                    failed       <= 1'b1;
                    fail_addr    <= check_addr;
                    fail_expect  <= check_expect;
                    fail_read    <= check_read;
                    fail_element <= check_element;
                end
            end
        end

endmodule
