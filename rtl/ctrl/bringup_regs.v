module bringup_regs (
    input  wire         clk,
    input  wire         rst,

    // whole register writes and first byte fetches
    input  wire         write,
    input  wire [9:0]   write_addr,
    input  wire [31:0]  write_word,
    input  wire         fetch,
    input  wire [23:0]  fetch_addr,
    output wire [31:0]  read_value,

    input  wire         sram_rst,

    output reg  [2:0]   cl_pattern_select,
    output reg  [23:0]  cl_pattern_colour,
    output reg  [2:0]   hud_pattern_select,
    output reg  [23:0]  hud_pattern_colour,

    input  wire         cl_sig_valid,
    input  wire [52:0]  cl_sig_data,
    input  wire         hud_sig_valid,
    input  wire [52:0]  hud_sig_data,

    output wire [1:0]   bt_run,
    input  wire [1:0]   bt_status_valid,
    input  wire [159:0] bt_status,
    output wire         test_start,
    output wire         test_busy
);

    localparam [15:0] BT_KEY = 16'h4254;

    // fetch decode
    wire [9:0] word = fetch_addr[11:2];
    wire       page = fetch_addr[23:12] == 12'h000;
    wire [3:0] lane = 4'd1 << word[1:0];
    wire       group_a   = page && word[9:2] == 8'h04;
    wire       group_b   = page && word[9:2] == 8'h05;
    wire       group_cl  = page && word[9:2] == 8'h12;
    wire       group_hud = page && word[9:2] == 8'h22;

    // pattern selection and colour
    always @(posedge clk or posedge rst)
        if (rst) begin
            cl_pattern_select  <= 3'd0;
            cl_pattern_colour  <= 24'd0;
            hud_pattern_select <= 3'd0;
            hud_pattern_colour <= 24'd0;
        end else if (write) begin
            if (write_addr == 10'h048)
                cl_pattern_select <= write_word[2:0];
            if (write_addr == 10'h049)
                cl_pattern_colour <= write_word[23:0];
            if (write_addr == 10'h088)
                hud_pattern_select <= write_word[2:0];
            if (write_addr == 10'h089)
                hud_pattern_colour <= write_word[23:0];
        end

    // signature sets. a fetch of SIGNATURE takes the newest set's fields
    // into its read image and the crc into the shadow, so a set that
    // arrives later never mixes with the one being read
    reg        cl_arrived, hud_arrived;
    reg [31:0] cl_shadow, hud_shadow;

    // sig_data may hold an old set through a control reset, so nothing is
    // taken before a set has arrived
    wire cl_set   = cl_arrived | cl_sig_valid;
    wire hud_set  = hud_arrived | hud_sig_valid;
    wire cl_copy  = fetch && group_cl && lane[2] && cl_set;
    wire hud_copy = fetch && group_hud && lane[2] && hud_set;

    always @(posedge clk or posedge rst)
        if (rst) begin
            cl_arrived  <= 1'b0;
            hud_arrived <= 1'b0;
            cl_shadow   <= 32'd0;
            hud_shadow  <= 32'd0;
        end else begin
            if (cl_sig_valid)
                cl_arrived <= 1'b1;
            if (hud_sig_valid)
                hud_arrived <= 1'b1;
            if (cl_copy)
                cl_shadow <= cl_sig_data[31:0];
            if (hud_copy)
                hud_shadow <= hud_sig_data[31:0];
        end

    // the image stays clear until a set has arrived, so valid is a constant.
    // a set that arrives in the clock of the copy is already on sig_data
    wire [31:0] cl_signature  = {7'd0, 1'b1, 2'd0, cl_sig_data[52:51], 1'b0, cl_sig_data[50:32]};
    wire [31:0] hud_signature = {7'd0, 1'b1, 2'd0, hud_sig_data[52:51], 1'b0, hud_sig_data[50:32]};

    // sram reset seen, one flip-flop so that every bank decides alike
    reg sram_down;

    always @(posedge clk or posedge rst)
        if (rst)
            sram_down <= 1'b0;
        else
            sram_down <= sram_rst;

    // board test command
    reg  [1:0] run, stopping;
    reg  [3:0] cause;

    wire command  = write && write_addr == 10'h00C;
    wire key_ok   = write_word[31:16] == BT_KEY;
    wire op_start = command && write_word[1:0] == 2'd1;
    wire op_stop  = command && write_word[1:0] == 2'd2;
    wire busy     = |(run | stopping);

    wire [3:0] refusal = {op_start && write_word[9:8] == 2'd0, op_start && sram_down,
                          op_start && busy, !key_ok};
    wire       accept  = op_start && refusal == 4'd0;
    wire       stop    = op_stop && key_ok;

    assign bt_run     = run;
    assign test_start = accept;
    assign test_busy  = busy;

    always @(posedge clk or posedge rst)
        if (rst)
            cause <= 4'd0;
        else if (accept)
            cause <= 4'd0;
        else if ((op_start || op_stop) && refusal != 4'd0)
            cause <= refusal;

    // bank state and the copy of its reports. a report is taken only while
    // the bank's test runs or its stop is unconfirmed, so a late report or
    // one sent after an sram reset never replaces a result
    reg [1:0]  shown, entering, running, done, aborted;
    reg [31:0] errors;
    reg [7:0]  element;
    reg [41:0] fail_addr;
    reg [17:0] expect_a, read_a;
    reg [15:0] expect_b, read_b;
    wire [1:0] take;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire [79:0] report = bt_status[80 * bank +: 80];
            wire [2:0]  state  = report[2:0];
            wire        valid  = bt_status_valid[bank];
            wire        active = state == 3'd1 || state == 3'd2;
            wire        ended  = state == 3'd3 || state == 3'd4;

            assign take[bank] = valid && (run[bank] || stopping[bank]) && !sram_down;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    run[bank]      <= 1'b0;
                    stopping[bank] <= 1'b0;
                    shown[bank]    <= 1'b0;
                    entering[bank] <= 1'b0;
                    running[bank]  <= 1'b0;
                    done[bank]     <= 1'b0;
                    aborted[bank]  <= 1'b0;
                end else if (sram_down) begin
                    if (run[bank]) begin
                        entering[bank] <= 1'b0;
                        running[bank]  <= 1'b0;
                        aborted[bank]  <= 1'b1;
                    end
                    run[bank]      <= 1'b0;
                    stopping[bank] <= 1'b0;
                end else if (accept && write_word[8 + bank]) begin
                    run[bank]      <= 1'b1;
                    shown[bank]    <= 1'b0;
                    entering[bank] <= 1'b1;
                    running[bank]  <= 1'b0;
                    done[bank]     <= 1'b0;
                    aborted[bank]  <= 1'b0;
                end else begin
                    if (take[bank])
                        shown[bank] <= 1'b1;
                    if (valid && !active)
                        stopping[bank] <= 1'b0;

                    // a stop in the clock of the final report finds the test over
                    if (stop && run[bank] && !(valid && ended)) begin
                        run[bank]      <= 1'b0;
                        stopping[bank] <= 1'b1;
                        entering[bank] <= 1'b0;
                        running[bank]  <= 1'b0;
                        aborted[bank]  <= 1'b1;
                    end else if (valid && run[bank] && (active || ended)) begin
                        entering[bank] <= state == 3'd1;
                        running[bank]  <= state == 3'd2;
                        done[bank]     <= state == 3'd3;
                        aborted[bank]  <= state == 3'd4;
                        run[bank]      <= active;
                    end
                end

            always @(posedge clk or posedge rst)
                if (rst) begin
                    errors[16 * bank +: 16]    <= 16'd0;
                    element[4 * bank +: 4]     <= 4'd0;
                    fail_addr[21 * bank +: 21] <= 21'd0;
                end else if (take[bank]) begin
                    errors[16 * bank +: 16]    <= report[18:3];
                    element[4 * bank +: 4]     <= report[79:76];
                    fail_addr[21 * bank +: 21] <= report[39:19];
                end
        end
    endgenerate

    // bank b drives only 16 data bits
    always @(posedge clk or posedge rst)
        if (rst) begin
            expect_a <= 18'd0;
            read_a   <= 18'd0;
            expect_b <= 16'd0;
            read_b   <= 16'd0;
        end else begin
            if (take[0]) begin
                expect_a <= bt_status[57:40];
                read_a   <= bt_status[75:58];
            end
            if (take[1]) begin
                expect_b <= bt_status[80 + 55:80 + 40];
                read_b   <= bt_status[80 + 73:80 + 58];
            end
        end

    wire [1:0] pass = done & {errors[31:16] == 16'd0, errors[15:0] == 16'd0};

    wire [7:0] status_a = {3'd0, aborted[0], pass[0], done[0], running[0], entering[0]};
    wire [7:0] status_b = {3'd0, aborted[1], pass[1], done[1], running[1], entering[1]};

    // read images. each register is copied into an image of its own at the
    // fetch of its first byte while the flip-flops' synchronous reset clears
    // every other image, so the read multiplexer is only an or tree. results
    // read zero from an accepted start until the bank's first report
    localparam REGISTERS = 17;

    wire [REGISTERS-1:0] select = {
        {4{group_hud}} & lane & {1'b1, hud_set, 2'b11}, {4{group_cl}} & lane & {1'b1, cl_set, 2'b11},
        {4{group_b && shown[1]}} & lane, {4{group_a && shown[0]}} & lane,
        page && word == 10'h00D};

    wire [32*REGISTERS-1:0] source = {
        hud_shadow, hud_signature, {8'd0, hud_pattern_colour}, {29'd0, hud_pattern_select},
        cl_shadow, cl_signature, {8'd0, cl_pattern_colour}, {29'd0, cl_pattern_select},
        {16'd0, read_b}, {16'd0, expect_b}, {11'd0, fail_addr[41:21]}, {4'd0, element[7:4], 8'd0, errors[31:16]},
        {14'd0, read_a}, {14'd0, expect_a}, {11'd0, fail_addr[20:0]}, {4'd0, element[3:0], 8'd0, errors[15:0]},
        {12'd0, cause, status_b, status_a}};

    reg [32*REGISTERS-1:0] image;

    genvar r;
    generate
        for (r = 0; r < REGISTERS; r = r + 1) begin : g_image
            always @(posedge clk)
                if (fetch && !select[r])
                    image[32 * r +: 32] <= 32'd0;
                else if (fetch)
                    image[32 * r +: 32] <= source[32 * r +: 32];
        end
    endgenerate

    integer k;
    reg [31:0] image_or;

    always @(*) begin
        image_or = 32'd0;
        for (k = 0; k < REGISTERS; k = k + 1)
            image_or = image_or | image[32 * k +: 32];
    end

    assign read_value = image_or;

endmodule
