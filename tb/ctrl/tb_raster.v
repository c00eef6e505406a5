`timescale 1ns/1ps

module tb_raster #(
    parameter PPC = 2
) (
    input  wire              clk,
    input  wire              rst,
    input  wire [11:0]       ha,
    input  wire [11:0]       ht,
    input  wire [10:0]       va,
    input  wire [10:0]       vt,
    output reg               vid_de,
    output reg               vid_hs,
    output reg               vid_vs,
    output reg  [10:0]       vid_x,
    output reg  [9:0]        vid_y,
    output reg  [24*PPC-1:0] vid_data,
    output reg               ot_boundary,
    output reg  [10:0]       line,
    output reg  [11:0]       beat,
    output reg  [31:0]       frame
);

    reg [11:0] cur_ha, cur_ht;
    reg [10:0] cur_va, cur_vt;
    integer    k;

    function [23:0] pattern(input [10:0] x, input [9:0] y, input [31:0] f);
        pattern = {x[7:0], y[7:0] ^ {x[10:8], 5'd0}, x[7:0] + y[7:0] + f[7:0]};
    endfunction

    always @(posedge clk or posedge rst)
        if (rst) begin
            cur_ha <= ha; cur_ht <= ht; cur_va <= va; cur_vt <= vt;
            line <= va; beat <= 12'd0; frame <= 32'd0;
            vid_de <= 1'b0; vid_hs <= 1'b0; vid_vs <= 1'b0;
            vid_x <= 11'd0; vid_y <= 10'd0; vid_data <= 0;
            ot_boundary <= 1'b0;
        end else begin
            if (beat == cur_ht / PPC - 1) begin
                beat <= 12'd0;
                if (line == cur_vt - 1) begin
                    line <= 11'd0;
                    frame <= frame + 32'd1;
                    cur_ha <= ha; cur_ht <= ht; cur_va <= va; cur_vt <= vt;
                end else
                    line <= line + 11'd1;
            end else
                beat <= beat + 12'd1;

            vid_de <= line < cur_va && beat < cur_ha / PPC;
            vid_hs <= beat == cur_ha / PPC + 8;
            vid_vs <= line >= cur_va + 3 && line <= cur_va + 5;
            vid_x  <= beat * PPC;
            vid_y  <= line[9:0];
            for (k = 0; k < PPC; k = k + 1)
                vid_data[24*k +: 24] <= pattern(beat * PPC + k, line[9:0], frame);
            ot_boundary <= line == cur_va + 7 && beat == 0;
        end

endmodule
