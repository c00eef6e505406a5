// vesa 24-bit mapping, lane word bit 6 is sent first

function [27:0] vesa_pack(input active, input hsync, input vsync, input [23:0] colour);
    reg [7:0] r, g, b;
    begin
        r = colour[23:16];
        g = colour[15:8];
        b = colour[7:0];
        vesa_pack[6:0]   = {g[0], r[5:0]};
        vesa_pack[13:7]  = {b[1:0], g[5:1]};
        vesa_pack[20:14] = {active, vsync, hsync, b[5:2]};
        vesa_pack[27:21] = {1'b0, b[7:6], g[7:6], r[7:6]};
    end
endfunction

// {de, vs, hs, rgb} from the four lane words
function [26:0] vesa_unpack(input [26:0] lanes);
    reg [6:0] l0, l1, l2;
    reg [5:0] l3;
    begin
        l0 = lanes[6:0];
        l1 = lanes[13:7];
        l2 = lanes[20:14];
        l3 = lanes[26:21];
        vesa_unpack = {l2[6], l2[5], l2[4],
                       l3[1:0], l0[5:0],
                       l3[3:2], l1[4:0], l0[6],
                       l3[5:4], l2[3:0], l1[6:5]};
    end
endfunction
