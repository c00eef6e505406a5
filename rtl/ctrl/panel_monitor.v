module panel_monitor #(
    parameter LINK_KHZ         = 46800,
    parameter FRAME_REF_CYCLES = 416667
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        clk_rx,
    input  wire        rst_rx,
    input  wire        frame_start,
    input  wire        verdict_valid,
    input  wire        verdict_good,
    input  wire [4:0]  verdict_cause,
    input  wire [31:0] verdict_counter,
    input  wire        aligned,

    input  wire        clk_out,
    input  wire        rst_out,
    input  wire        ot_boundary,
    input  wire        ot_locked,

    input  wire        clk_sram,
    input  wire        rst_sram,
    input  wire        st_commit,
    input  wire        st_lgf_valid,
    input  wire        st_crc_retry,
    input  wire        st_crc_fail,

    input  wire        force_hold,
    input  wire [7:0]  fault_clear,

    output reg         sv_hold,
    output wire        out_rst_seen,
    output wire [15:0] status,
    output reg  [7:0]  fault,
    output reg  [31:0] good_count,
    output reg  [31:0] fault_count,
    output reg  [31:0] retry_count,
    output reg  [31:0] fail_count,
    output reg  [31:0] lgf_counter,
    output reg         fault_event,
    output reg         mode_change
);

    localparam TIMEOUT = FRAME_REF_CYCLES + FRAME_REF_CYCLES / 4;

    reset_sync u_out_rst (.clk(clk), .rst_in(rst_out), .rst_out(out_rst_seen));

    // receiver crossings
    wire        verdict_ready;
    wire        v_valid;
    wire [37:0] v_word;

    sync_word #(.WIDTH(38)) u_verdict (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx),
        .src_valid (verdict_valid),
        .src_data  ({verdict_good, verdict_cause, verdict_counter}),
        .src_ready (verdict_ready),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_valid (v_valid),
        .dst_data  (v_word)
    );

    wire        v_good    = v_word[37];
    wire [4:0]  v_cause   = v_word[36:32];
    wire [31:0] v_counter = v_word[31:0];

    wire start_s, aligned_s;

    pulse_cross u_start (
        .src_clk(clk_rx), .src_rst(rst_rx), .src_pulse(frame_start),
        .dst_clk(clk), .dst_rst(rst), .dst_pulse(start_s)
    );

    sync_bit u_aligned (.clk(clk), .rst(rst), .d(aligned), .q(aligned_s));

    wire present;

    clock_monitor #(.LINK_KHZ(LINK_KHZ)) u_monitor (
        .clk_link (clk_rx),
        .rst_link (rst_rx),
        .clk      (clk),
        .rst      (rst),
        .present  (present)
    );

    // output crossings
    wire boundary_s, locked_s;

    pulse_cross u_boundary (
        .src_clk(clk_out), .src_rst(rst_out), .src_pulse(ot_boundary),
        .dst_clk(clk), .dst_rst(rst), .dst_pulse(boundary_s)
    );

    sync_bit u_locked (.clk(clk), .rst(rst), .d(ot_locked), .q(locked_s));

    // frame store crossings
    wire commit_s, retry_s, fail_s, lgf_valid_s;

    pulse_cross u_commit (
        .src_clk(clk_sram), .src_rst(rst_sram), .src_pulse(st_commit),
        .dst_clk(clk), .dst_rst(rst), .dst_pulse(commit_s)
    );

    pulse_cross u_retry (
        .src_clk(clk_sram), .src_rst(rst_sram), .src_pulse(st_crc_retry),
        .dst_clk(clk), .dst_rst(rst), .dst_pulse(retry_s)
    );

    pulse_cross u_fail (
        .src_clk(clk_sram), .src_rst(rst_sram), .src_pulse(st_crc_fail),
        .dst_clk(clk), .dst_rst(rst), .dst_pulse(fail_s)
    );

    sync_bit u_lgf (.clk(clk), .rst(rst), .d(st_lgf_valid), .q(lgf_valid_s));

    // frame timeout
    reg  [19:0] timer;
    wire        timeout = present && timer == TIMEOUT - 1;

    always @(posedge clk or posedge rst)
        if (rst)
            timer <= 20'd0;
        else if (!present || start_s || timeout)
            timer <= 20'd0;
        else
            timer <= timer + 20'd1;

    // fault conditions
    reg present_q, aligned_q;

    wire bad_verdict = v_valid && !v_good;
    wire good_verdict = v_valid && v_good;
    wire fault_now = bad_verdict || !present || !aligned_s || timeout;
    wire fault_new = bad_verdict || timeout || (present_q && !present) ||
                     (aligned_q && !aligned_s);

    wire [7:0] fault_set = {!aligned_s, timeout, !present,
                            bad_verdict ? v_cause : 5'd0};

    // mode machine
    reg [2:0]  good_run;
    reg        fault_seen;
    reg [31:0] last_good;

    wire hold_next = force_hold || fault_seen || fault_now ||
                     good_run != 3'd5 || !locked_s;

    always @(posedge clk or posedge rst)
        if (rst) begin
            present_q   <= 1'b0;
            aligned_q   <= 1'b0;
            fault       <= 8'd0;
            good_run    <= 3'd0;
            fault_seen  <= 1'b1;
            sv_hold     <= 1'b1;
            mode_change <= 1'b0;
            fault_event <= 1'b0;
            last_good   <= 32'd0;
            lgf_counter <= 32'd0;
            good_count  <= 32'd0;
            fault_count <= 32'd0;
            retry_count <= 32'd0;
            fail_count  <= 32'd0;
        end else begin
            present_q   <= present;
            aligned_q   <= aligned_s;
            fault       <= (fault & ~fault_clear) | fault_set;
            fault_event <= fault_new;
            mode_change <= 1'b0;

            if (fault_now)
                good_run <= 3'd0;
            else if (good_verdict && good_run != 3'd5)
                good_run <= good_run + 3'd1;

            if (boundary_s) begin
                sv_hold     <= hold_next;
                mode_change <= hold_next != sv_hold;
                fault_seen  <= fault_now;
            end else if (fault_now)
                fault_seen <= 1'b1;

            // a commit belongs to the latest good verdict, which crosses
            // from the receiver before the frame store can commit it
            if (good_verdict)
                last_good <= v_counter;
            if (commit_s)
                lgf_counter <= last_good;

            if (good_verdict)
                good_count <= good_count + 32'd1;
            if (fault_new)
                fault_count <= fault_count + 32'd1;
            if (retry_s)
                retry_count <= retry_count + 32'd1;
            if (fail_s)
                fail_count <= fail_count + 32'd1;
        end

    assign status = {5'd0, good_run, 3'd0, present, aligned_s, lgf_valid_s,
                     locked_s, ~sv_hold};

endmodule
