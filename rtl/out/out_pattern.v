module out_pattern #(
    parameter PPC      = 2,
    parameter H_ACTIVE = 1920
) (
    input  wire                clk_ctrl,
    input  wire                rst_ctrl,
    input  wire [2:0]          pattern_select,
    input  wire [23:0]         pattern_colour,

    input  wire                clk_out,
    input  wire                rst_out,
    input  wire                boundary,
    input  wire                active,
    output wire                enable,
    output wire [24*PPC-1:0]   pixel
);

    localparam integer BAR_BEATS  = H_ACTIVE / 8 / PPC;
    localparam integer BAND       = PPC == 2 ? 2 * (H_ACTIVE / 96) : H_ACTIVE / 48;
    localparam integer BAND_BEATS = BAND / PPC;

    // ramp steps per beat, g = floor(256 x / W) as quotient and remainder
    localparam integer RAMP_Q = 256 * PPC / H_ACTIVE;
    localparam integer RAMP_R = 256 * PPC % H_ACTIVE;

    // selection into the output clock
    // the pair is offered again after every handshake, not only when it
    // changes, so an output reset alone gets the value back within a few
    // clocks and well before its first boundary
    wire        offer_ready;
    wire        taken_valid;
    wire [26:0] taken;

    sync_word #(.WIDTH(27)) u_select (
        .src_clk   (clk_ctrl),
        .src_rst   (rst_ctrl),
        .src_valid (1'b1),
        .src_data  ({pattern_select, pattern_colour}),
        .src_ready (offer_ready),
        .dst_clk   (clk_out),
        .dst_rst   (rst_out),
        .dst_valid (taken_valid),
        .dst_data  (taken)
    );

    // selection of the frame, taken at the boundary
    reg        solid, bars, ramp, bitid;
    reg [23:0] colour;

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            solid  <= 1'b0;
            bars   <= 1'b0;
            ramp   <= 1'b0;
            bitid  <= 1'b0;
            colour <= 24'd0;
        end else if (boundary) begin
            solid  <= taken[26:24] == 3'd1;
            bars   <= taken[26:24] == 3'd2;
            ramp   <= taken[26:24] == 3'd3;
            bitid  <= taken[26:24] == 3'd4;
            colour <= taken[23:0];
        end

    assign enable = solid | bars | ramp | bitid;

    // bar and band counter, one step per beat
    reg  [7:0] count;
    wire       unit_end = count == (bars ? BAR_BEATS - 1 : BAND_BEATS - 1);

    always @(posedge clk_out or posedge rst_out)
        if (rst_out)
            count <= 8'd0;
        else if (!active || unit_end)
            count <= 8'd0;
        else
            count <= count + 1'b1;

    // one-hot bit of the band, or of the bar; after band 23 the bits are
    // inverted, and after band 47 the line is black
    reg [23:0] band;
    reg        inverted;

    wire to_inverted = !inverted && band[0];
    wire to_black    = inverted && !band[0];

    always @(posedge clk_out or posedge rst_out)
        if (rst_out) begin
            band     <= 24'h800000;
            inverted <= 1'b0;
        end else if (!active) begin
            band     <= 24'h800000;
            inverted <= 1'b0;
        end else if (unit_end) begin
            if (to_inverted) begin
                band     <= 24'h7FFFFF;
                inverted <= 1'b1;
            end else if (to_black)
                band <= 24'd0;
            else
                band <= {band[0], band[23:1]};
        end

    // bar colours {R, G, B} = {~b[1], ~b[2], ~b[0]} of bar b
    wire bar_r = band[23] | band[22] | band[19] | band[18];
    wire bar_g = band[23] | band[22] | band[21] | band[20];
    wire bar_b = band[23] | band[21] | band[19] | band[17];
    wire [23:0] bar_colour = {{8{bars & bar_r}}, {8{bars & bar_g}}, {8{bars & bar_b}}};

    // per pixel of the beat: ramp and output select
    genvar p;
    generate
        for (p = 0; p < PPC; p = p + 1) begin : g_pixel
            // t = e - W + R with e the remainder of 256 x / W, so the step
            // carries when t is not negative
            localparam integer G_START = 256 * p / H_ACTIVE;
            localparam integer T_START = 256 * p % H_ACTIVE - H_ACTIVE + RAMP_R;

            reg  [7:0]  grey;
            reg  [12:0] t;
            wire        carry = !t[12];

            always @(posedge clk_out or posedge rst_out)
                if (rst_out) begin
                    grey <= G_START;
                    t    <= T_START;
                end else if (!active) begin
                    grey <= G_START;
                    t    <= T_START;
                end else begin
                    grey <= grey + RAMP_Q + carry;
                    t    <= t + (carry ? RAMP_R - H_ACTIVE : RAMP_R);
                end

            // odd cluster columns carry the complement of the band
            wire [23:0] band_pixel = p == 1 ? ~band : band;
            wire [23:0] flat       = bars ? 24'd0 : solid ? colour : band_pixel;

            assign pixel[24*p +: 24] = ramp ? {3{grey}} : (flat | bar_colour);
        end
    endgenerate

endmodule
