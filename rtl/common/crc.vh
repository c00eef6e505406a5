// crc-16/ccitt and crc-32 (0x04c11db7), msb first, no reflection

function [15:0] crc16_word(input [15:0] crc, input [15:0] data);
    integer i;
    reg [15:0] c;
    begin
        c = crc;
        for (i = 15; i >= 0; i = i - 1)
            c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        crc16_word = c;
    end
endfunction

function [15:0] crc16_byte(input [15:0] crc, input [7:0] data);
    integer i;
    reg [15:0] c;
    begin
        c = crc;
        for (i = 7; i >= 0; i = i - 1)
            c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        crc16_byte = c;
    end
endfunction

function [31:0] crc32_byte(input [31:0] crc, input [7:0] data);
    integer i;
    reg [31:0] c;
    begin
        c = crc;
        for (i = 7; i >= 0; i = i - 1)
            c = {c[30:0], 1'b0} ^ ((c[31] ^ data[i]) ? 32'h04C11DB7 : 32'h00000000);
        crc32_byte = c;
    end
endfunction
