module codec_med (
    input  wire               restart,
    input  wire               first,
    input  wire signed [11:0] init,
    input  wire signed [11:0] left,
    input  wire signed [11:0] above,
    input  wire signed [11:0] above_left,
    input  wire signed [11:0] slope,
    input  wire               corner_ge_above,
    input  wire               corner_le_above,
    output wire signed [11:0] prediction
);

    // the compares with the left pixel are the signs of wider differences,
    // which leave the carry chains directly. The compares of the pixels above
    // and the slope come from registers.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] above_minus_left = {above[11], above} - {left[11], left};
    wire [12:0] corner_minus_left = {above_left[11], above_left} - {left[11], left};
    wire [12:0] left_minus_corner = {left[11], left} - {above_left[11], above_left};
    /* verilator lint_on UNUSEDSIGNAL */
    wire left_le_above = !above_minus_left[12];
    wire corner_ge_left = !corner_minus_left[12];
    wire corner_le_left = !left_minus_corner[12];
    wire signed [11:0] plane = left + slope;

    wire med = !restart && !first;
    wire upper = corner_ge_left && corner_ge_above;
    wire lower = corner_le_left && corner_le_above;

    // one-hot selects, so a single and-or level follows them
    (* keep *) wire use_init = restart && first;
    (* keep *) wire use_left = (restart && !first)
                               || (med && (upper ? left_le_above : lower && !left_le_above));
    (* keep *) wire use_above = (!restart && first)
                                || (med && (upper ? !left_le_above : lower && left_le_above));
    (* keep *) wire use_plane = med && !upper && !lower;

    assign prediction = ({12{use_init}} & init) | ({12{use_left}} & left)
                        | ({12{use_above}} & above) | ({12{use_plane}} & plane);

endmodule
