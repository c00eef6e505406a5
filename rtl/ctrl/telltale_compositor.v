module telltale_compositor #(
    parameter PPC        = 2,
    parameter H_ACTIVE   = 1920,
    parameter V_ACTIVE   = 720,
    parameter OV_LATENCY = 4
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                slot_valid,
    input  wire [4:0]          slot_index,
    input  wire [50:0]         slot_data,
    input  wire                icon_changed,

    output reg                 icon_rd_en,
    output reg  [14:0]         icon_rd_addr,
    input  wire [15:0]         icon_rd_data,

    input  wire                vid_de,
    input  wire                vid_hs,
    input  wire                vid_vs,
    input  wire [10:0]         vid_x,
    input  wire [9:0]          vid_y,
    input  wire [24*PPC-1:0]   vid_data,

    output wire                ovl_de,
    output wire                ovl_hs,
    output wire                ovl_vs,
    output wire [24*PPC-1:0]   ovl_data,
    output wire                ovl_drawn,

    output reg                 overrun
);

    localparam integer WORDS      = H_ACTIVE / 4;
    localparam [8:0]   WORD_LIMIT = WORDS[8:0];
    localparam [8:0]   LAST_WORD  = WORD_LIMIT - 9'd1;

    // active slot table {enable, icon, x, y, rgb}
    reg [50:0] table_mem [0:31];
    reg [31:0] table_live;

    always @(posedge clk)
        if (slot_valid)
            table_mem[slot_index] <= slot_data;

    always @(posedge clk or posedge rst)
        if (rst)
            table_live <= 32'd0;
        else if (slot_valid)
            table_live[slot_index] <= 1'b1;

    // line events
    reg        de_q;
    reg [9:0]  y_q;

    wire de_rise = vid_de & ~de_q;
    wire de_fall = ~vid_de & de_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            de_q <= 1'b0;
            y_q  <= 10'd0;
        end else begin
            de_q <= vid_de;
            if (vid_de)
                y_q <= vid_y;
        end

    // buffer ownership
    reg  [1:0] scan_buf, ready_buf, render_buf, clear_buf;
    reg        scan_valid, ready_valid, render_busy, clear_busy;
    reg  [9:0] ready_tag, render_tag;
    reg  [2:0] clear_pending;
    reg        req_valid, redo_zero;
    reg  [9:0] req_line;

    wire [2:0] scan_mask   = scan_valid  ? (3'd1 << scan_buf)   : 3'd0;
    wire [2:0] ready_mask  = ready_valid ? (3'd1 << ready_buf)  : 3'd0;
    wire [2:0] render_mask = render_busy ? (3'd1 << render_buf) : 3'd0;
    wire [2:0] free_mask   = ~(scan_mask | ready_mask | render_mask | clear_pending);
    wire [1:0] free_buf    = free_mask[0] ? 2'd0 : free_mask[1] ? 2'd1 : 2'd2;

    wire       render_done;
    wire       start_req  = !render_busy && req_valid && |free_mask;
    wire       start_redo = !render_busy && !req_valid && redo_zero && |free_mask;
    wire       zero_waits = (ready_valid && ready_tag == 10'd0) ||
                            (render_busy && render_tag == 10'd0);

    wire       take_ready  = de_rise && ready_valid && ready_tag == vid_y;
    wire       take_render = de_rise && render_busy && render_tag == vid_y;
    wire       abort       = take_render || (render_busy && de_rise && render_tag != vid_y &&
                                             render_tag != vid_y + 10'd1);

    reg  [2:0] clear_add;

    always @(*) begin
        clear_add = 3'd0;
        if (de_fall && scan_valid)
            clear_add = clear_add | scan_mask;
        if (take_ready && take_render)
            clear_add = clear_add | render_mask;
        if (abort && !take_render)
            clear_add = clear_add | render_mask;
        if (de_rise && ready_valid && !take_ready)
            clear_add = clear_add | ready_mask;
        if (render_done && ready_valid && !take_ready)
            clear_add = clear_add | ready_mask;
    end

    wire clear_done;

    always @(posedge clk or posedge rst)
        if (rst) begin
            scan_buf      <= 2'd0;
            scan_valid    <= 1'b0;
            ready_buf     <= 2'd0;
            ready_valid   <= 1'b0;
            ready_tag     <= 10'd0;
            render_buf    <= 2'd0;
            render_busy   <= 1'b0;
            render_tag    <= 10'd0;
            clear_pending <= 3'b111;
            req_valid     <= 1'b0;
            req_line      <= 10'd0;
            redo_zero     <= 1'b0;
            overrun       <= 1'b0;
        end else begin
            overrun <= 1'b0;

            clear_pending <= (clear_pending & ~(clear_done ? (3'd1 << clear_buf) : 3'd0)) | clear_add;

            if (de_fall && scan_valid)
                scan_valid <= 1'b0;

            // line start takes the buffer rendered for it
            if (de_rise) begin
                scan_valid <= take_ready || take_render;
                if (take_ready) begin
                    scan_buf    <= ready_buf;
                    ready_valid <= 1'b0;
                end else if (take_render) begin
                    scan_buf <= render_buf;
                    overrun  <= !render_done;
                end
                if (ready_valid && !take_ready)
                    ready_valid <= 1'b0;
                if (abort)
                    render_busy <= 1'b0;
                if (vid_y == 10'd0)
                    redo_zero <= 1'b0;
                if (vid_y < V_ACTIVE - 1) begin
                    req_valid <= 1'b1;
                    req_line  <= vid_y + 10'd1;
                end
            end

            if (render_done && !abort) begin
                render_busy <= 1'b0;
                ready_buf   <= render_buf;
                ready_tag   <= render_tag;
                ready_valid <= 1'b1;
            end

            // line 0 is rendered early, in blanking, and again after any change
            if (de_fall && y_q == V_ACTIVE - 1) begin
                req_valid <= 1'b1;
                req_line  <= 10'd0;
                redo_zero <= 1'b0;
            end else if ((slot_valid || icon_changed) && zero_waits && !de_rise)
                redo_zero <= 1'b1;

            if (start_req || start_redo) begin
                render_busy <= 1'b1;
                render_buf  <= free_buf;
                render_tag  <= start_req ? req_line : 10'd0;
                if (start_req)
                    req_valid <= 1'b0;
                else
                    redo_zero <= 1'b0;
            end
        end

    // clear engine
    reg [8:0] clear_addr;

    assign clear_done = clear_busy && clear_addr == LAST_WORD;

    always @(posedge clk or posedge rst)
        if (rst) begin
            clear_busy <= 1'b0;
            clear_buf  <= 2'd0;
            clear_addr <= 9'd0;
        end else if (clear_busy) begin
            clear_addr <= clear_addr + 9'd1;
            if (clear_done)
                clear_busy <= 1'b0;
        end else if (|clear_pending) begin
            clear_busy <= 1'b1;
            clear_addr <= 9'd0;
            clear_buf  <= clear_pending[0] ? 2'd0 : clear_pending[1] ? 2'd1 : 2'd2;
        end

    // render engine, slot search then 17 words per covering slot
    reg  [4:0]  slot;
    reg         searching;
    reg         emitting;
    reg  [4:0]  word;
    reg  [4:0]  job_slot;
    reg  [4:0]  job_icon;
    reg  [5:0]  job_row;
    reg  [8:0]  job_base;
    reg  [1:0]  job_shift;

    wire [50:0] entry     = table_mem[slot];
    wire        e_enable  = entry[50] & table_live[slot];
    wire [4:0]  e_icon    = entry[49:45];
    wire [10:0] e_x       = entry[44:34];
    wire [9:0]  e_y       = entry[33:24];
    wire [23:0] e_rgb     = entry[23:0];
    wire [10:0] e_row     = {1'b0, render_tag} - {1'b0, e_y};
    wire        covers    = e_enable && e_row[10:6] == 5'd0 && e_x < H_ACTIVE;

    reg         p0_valid, p0_first;
    reg  [4:0]  p0_slot;
    reg  [8:0]  p0_addr;
    reg  [1:0]  p0_shift;
    reg         p0_zero;

    reg         p1_valid, p1_first;
    reg  [4:0]  p1_slot;
    reg  [8:0]  p1_addr;
    reg  [1:0]  p1_shift;
    reg         p1_zero;
    reg  [15:0] prev_word;

    reg         p2_valid;
    reg  [3:0]  p2_we;
    reg  [8:0]  p2_addr;
    reg  [35:0] p2_data;

    assign render_done = render_busy && !searching && !emitting && !p0_valid && !p1_valid && !p2_valid;

    (* ram_style = "distributed" *)
    reg [23:0] palette [0:127];
    reg        palette_we;
    reg [6:0]  palette_addr;
    reg [23:0] palette_data;

    always @(posedge clk)
        if (palette_we)
            palette[palette_addr] <= palette_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            slot         <= 5'd0;
            searching    <= 1'b0;
            emitting     <= 1'b0;
            word         <= 5'd0;
            job_slot     <= 5'd0;
            job_icon     <= 5'd0;
            job_row      <= 6'd0;
            job_base     <= 9'd0;
            job_shift    <= 2'd0;
            icon_rd_en   <= 1'b0;
            icon_rd_addr <= 15'd0;
            palette_we   <= 1'b0;
            palette_addr <= 7'd0;
            palette_data <= 24'd0;
            p0_valid     <= 1'b0;
            p0_first     <= 1'b0;
            p0_slot      <= 5'd0;
            p0_addr      <= 9'd0;
            p0_shift     <= 2'd0;
            p0_zero      <= 1'b0;
        end else begin
            icon_rd_en <= 1'b0;
            palette_we <= 1'b0;
            p0_valid   <= 1'b0;

            if (abort) begin
                searching <= 1'b0;
                emitting  <= 1'b0;
            end else if (start_req || start_redo) begin
                slot      <= 5'd0;
                searching <= 1'b1;
            end else if (searching) begin
                if (covers) begin
                    searching    <= 1'b0;
                    emitting     <= 1'b1;
                    word         <= 5'd0;
                    job_slot     <= slot;
                    job_icon     <= e_icon;
                    job_row      <= e_row[5:0];
                    job_base     <= e_x[10:2];
                    job_shift    <= e_x[1:0];
                    palette_we   <= 1'b1;
                    palette_addr <= {render_buf, slot};
                    palette_data <= e_rgb;
                end else if (slot == 5'd31)
                    searching <= 1'b0;
                else
                    slot <= slot + 5'd1;
            end else if (emitting) begin
                icon_rd_en   <= !word[4];
                icon_rd_addr <= {job_icon, job_row, word[3:0]};
                p0_valid     <= 1'b1;
                p0_first     <= word == 5'd0;
                p0_slot      <= job_slot;
                p0_addr      <= job_base + {4'd0, word};
                p0_shift     <= job_shift;
                p0_zero      <= word[4];
                word         <= word + 5'd1;
                if (word[4]) begin
                    emitting <= 1'b0;
                    if (job_slot != 5'd31) begin
                        searching <= 1'b1;
                        slot      <= job_slot + 5'd1;
                    end
                end
            end
        end

    // word alignment, lane j holds pixel 4 * addr + j
    wire [15:0] cur_word  = p1_zero ? 16'd0 : icon_rd_data;
    wire [15:0] last_word = p1_first ? 16'd0 : prev_word;
    wire [31:0] pair      = {last_word, cur_word};
    wire [31:0] shifted   = pair >> {p1_shift, 2'b00};
    wire [15:0] aligned   = shifted[15:0];

    reg  [3:0]  lane_we;
    reg  [35:0] lane_data;
    integer     j;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            lane_data[9*j +: 9] = {aligned[15 - 4*j -: 4], p1_slot};
            lane_we[j]          = aligned[15 - 4*j -: 4] != 4'd0 && p1_addr < WORD_LIMIT;
        end
    end

    // the icon word arrives two clocks after the address is chosen
    always @(posedge clk or posedge rst)
        if (rst) begin
            p1_valid <= 1'b0;
            p1_first <= 1'b0;
            p1_slot  <= 5'd0;
            p1_addr  <= 9'd0;
            p1_shift <= 2'd0;
            p1_zero  <= 1'b0;
        end else begin
            p1_valid <= p0_valid && !abort;
            p1_first <= p0_first;
            p1_slot  <= p0_slot;
            p1_addr  <= p0_addr;
            p1_shift <= p0_shift;
            p1_zero  <= p0_zero;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            prev_word <= 16'd0;
            p2_valid  <= 1'b0;
            p2_we     <= 4'd0;
            p2_addr   <= 9'd0;
            p2_data   <= 36'd0;
        end else begin
            if (p1_valid)
                prev_word <= cur_word;
            p2_valid <= p1_valid && !abort;
            p2_we    <= (p1_valid && !abort) ? lane_we : 4'd0;
            p2_addr  <= p1_addr;
            p2_data  <= lane_data;
        end

    // scan pipeline
    reg                r0_de, r0_hs, r0_vs;
    reg  [10:0]        r0_x;
    reg  [24*PPC-1:0]  r0_data;
    reg                r1_de, r1_hs, r1_vs, r1_on;
    reg  [1:0]         r1_buf, r1_lane;
    reg  [24*PPC-1:0]  r1_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            r0_de <= 1'b0; r0_hs <= 1'b0; r0_vs <= 1'b0;
            r0_x  <= 11'd0;
            r0_data <= {24*PPC{1'b0}};
            r1_de <= 1'b0; r1_hs <= 1'b0; r1_vs <= 1'b0; r1_on <= 1'b0;
            r1_buf <= 2'd0; r1_lane <= 2'd0;
            r1_data <= {24*PPC{1'b0}};
        end else begin
            r0_de   <= vid_de;
            r0_hs   <= vid_hs;
            r0_vs   <= vid_vs;
            r0_x    <= vid_x;
            r0_data <= vid_data;
            r1_de   <= r0_de;
            r1_hs   <= r0_hs;
            r1_vs   <= r0_vs;
            r1_on   <= r0_de && scan_valid;
            r1_buf  <= scan_buf;
            r1_lane <= r0_x[1:0];
            r1_data <= r0_data;
        end

    // line buffers
    // the buffers are read one clock early, from vid_x, and the selected word
    // is registered before the lane select and the palette, because the block
    // ram output, both selects and the palette read missed the output clock.
    // a write in the clock of the early read is merged into the word, so the
    // scan sees exactly the data of a read from r0_x
    wire [35:0] lb_q [0:2];
    wire [35:0] lb_word [0:2];
    genvar b, l;

    generate
        for (b = 0; b < 3; b = b + 1) begin : g_buffer
            wire        is_clear  = clear_busy && clear_buf == b;
            wire        is_render = render_busy && render_buf == b;
            wire [3:0]  we        = is_clear ? 4'b1111 : is_render ? p2_we : 4'b0000;
            wire [8:0]  waddr     = is_clear ? clear_addr : p2_addr;
            wire [35:0] wdata     = is_clear ? 36'd0 : p2_data;
            reg  [3:0]  hit_we;
            reg  [35:0] hit_data;
            wire [35:0] merged;

            overlay_buffer u_buffer (
                .clk   (clk),
                .we    (we),
                .waddr (waddr),
                .wdata (wdata),
                .raddr (vid_x[10:2]),
                .rdata (lb_q[b])
            );

            always @(posedge clk or posedge rst)
                if (rst)
                    hit_we <= 4'd0;
                else
                    hit_we <= waddr == vid_x[10:2] ? we : 4'd0;

            always @(posedge clk)
                hit_data <= wdata;

            for (l = 0; l < 4; l = l + 1) begin : g_lane
                assign merged[9*l +: 9] = hit_we[l] ? hit_data[9*l +: 9] : lb_q[b][9*l +: 9];
            end

            assign lb_word[b] = merged;
        end
    endgenerate

    reg [35:0] scan_word;

    always @(posedge clk)
        scan_word <= lb_word[scan_buf];

    // coverage and colour per pixel
    reg  [5*PPC-1:0]   r2_alpha;
    reg  [24*PPC-1:0]  r2_colour;
    reg  [24*PPC-1:0]  r2_data;
    reg                r2_de, r2_hs, r2_vs;

    genvar k;

    generate
        for (k = 0; k < PPC; k = k + 1) begin : g_pick
            wire [1:0] lane     = r1_lane + k;
            wire [8:0] pixel    = scan_word[9*lane +: 9];
            wire [3:0] coverage = r1_on ? pixel[8:5] : 4'd0;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    r2_alpha[5*k +: 5]   <= 5'd0;
                    r2_colour[24*k +: 24] <= 24'd0;
                end else begin
                    r2_alpha[5*k +: 5]   <= {1'b0, coverage} + {4'd0, coverage[3]};
                    // an uncovered pixel takes no palette entry, so a palette that
                    // was never written cannot reach the video
                    r2_colour[24*k +: 24] <= (coverage == 4'd0) ? 24'd0 : palette[{r1_buf, pixel[4:0]}];
                end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            r2_de <= 1'b0; r2_hs <= 1'b0; r2_vs <= 1'b0;
            r2_data <= {24*PPC{1'b0}};
        end else begin
            r2_de   <= r1_de;
            r2_hs   <= r1_hs;
            r2_vs   <= r1_vs;
            r2_data <= r1_data;
        end

    // blend, video + ((colour - video) * alpha + 8) >> 4
    function [7:0] blend(input [7:0] colour, input [7:0] video, input [4:0] alpha);
        reg signed [9:0]  diff;
        reg signed [15:0] product;
        begin
            diff    = $signed({2'b00, colour}) - $signed({2'b00, video});
            product = diff * $signed({1'b0, alpha}) + 16'sd8;
            blend   = video + product[11:4];
        end
    endfunction

    reg  [24*PPC-1:0]  r3_data;
    reg                r3_de, r3_hs, r3_vs, r3_drawn;
    integer            p, c;

    always @(posedge clk or posedge rst)
        if (rst) begin
            r3_de <= 1'b0; r3_hs <= 1'b0; r3_vs <= 1'b0; r3_drawn <= 1'b0;
            r3_data <= {24*PPC{1'b0}};
        end else begin
            r3_de <= r2_de;
            r3_hs <= r2_hs;
            r3_vs <= r2_vs;
            r3_drawn <= |r2_alpha;
            for (p = 0; p < PPC; p = p + 1)
                for (c = 0; c < 3; c = c + 1)
                    r3_data[24*p + 8*c +: 8] <= blend(r2_colour[24*p + 8*c +: 8],
                                                      r2_data[24*p + 8*c +: 8],
                                                      r2_alpha[5*p +: 5]);
        end

    // extra latency beyond the four stages
    generate
        if (OV_LATENCY > 4) begin : g_delay
            reg [24*PPC+3:0] delay [0:OV_LATENCY-5];
            integer d;

            always @(posedge clk) begin
                delay[0] <= {r3_drawn, r3_de, r3_hs, r3_vs, r3_data};
                for (d = 1; d <= OV_LATENCY - 5; d = d + 1)
                    delay[d] <= delay[d-1];
            end

            assign {ovl_drawn, ovl_de, ovl_hs, ovl_vs, ovl_data} = delay[OV_LATENCY-5];
        end else begin : g_direct
            assign {ovl_drawn, ovl_de, ovl_hs, ovl_vs, ovl_data} = {r3_drawn, r3_de, r3_hs, r3_vs, r3_data};
        end
    endgenerate

endmodule
