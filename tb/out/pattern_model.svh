// expected test pattern pixel, written from the pattern definitions with
// plain division; -1 when the selection is off
function automatic int pattern_pixel(input int select, input bit [23:0] colour, input int width,
                                     input bit cluster, input int x);
    int band, k, b, g;
    case (select)
        1: return int'(colour);
        2: begin
            b = x / (width / 8);
            case (b)
                0: return 'hFFFFFF;
                1: return 'hFFFF00;
                2: return 'h00FFFF;
                3: return 'h00FF00;
                4: return 'hFF00FF;
                5: return 'hFF0000;
                6: return 'h0000FF;
                default: return 'h000000;
            endcase
        end
        3: begin
            g = 256 * x / width;
            return (g << 16) | (g << 8) | g;
        end
        4: begin
            if (cluster && x % 2 == 1)
                return 'hFFFFFF ^ pattern_pixel(4, colour, width, cluster, x - 1);
            band = cluster ? 2 * (width / 96) : width / 48;
            if (x >= 48 * band)
                return 0;
            k = x / band;
            if (k < 24)
                return 1 << (23 - k);
            return 'hFFFFFF ^ (1 << (47 - k));
        end
        default: return -1;
    endcase
endfunction

// crc-32 of the frame record, msb first, one byte
function automatic bit [31:0] crc32_byte_model(input bit [31:0] crc, input bit [7:0] value);
    bit [31:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
        bit feedback;
        feedback = c[31] ^ value[i];
        c = c << 1;
        if (feedback)
            c = c ^ 32'h04C11DB7;
    end
    return c;
endfunction

function automatic bit [31:0] crc32_pixel_model(input bit [31:0] crc, input bit [23:0] p);
    return crc32_byte_model(crc32_byte_model(crc32_byte_model(crc, p[23:16]), p[15:8]), p[7:0]);
endfunction
