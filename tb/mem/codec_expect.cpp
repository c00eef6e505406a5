#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "codec.h"

// must match the pixel function of tb_codec_core.v
static cdb::Rgb source_pixel(unsigned panel, unsigned frame, unsigned line, unsigned x)
{
    unsigned u = frame & 31;
    uint32_t hash = x * 2654435761u ^ (line * 40503u + u * 9973u + panel * 77u);
    hash ^= hash >> 13;
    hash *= 2246822519u;
    hash ^= hash >> 16;
    unsigned r = (x * 3 + line * 5 + u * 9) & 255;
    unsigned g = (x * 2 + line * 3 + u * 21 + panel * 40) & 255;
    unsigned b = ((x * x) >> 3) + line * 2 + u * 5;
    // noisy blocks push rate control to coarse steps and reserve groups
    if ((line & 7) < 3 && (x & 31) >= 12 && (x & 31) < 28) {
        r = hash & 255;
        g = (hash >> 8) & 255;
        b = (hash >> 16) & 255;
    }
    return cdb::Rgb{uint8_t(r), uint8_t(g), uint8_t(b & 255)};
}

static void put(FILE* file, const cdb::Rgb& pixel)
{
    fprintf(file, "%02x%02x%02x\n", pixel.r, pixel.g, pixel.b);
}

int main(int argc, char** argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: %s output_dir\n", argv[0]);
        return 2;
    }
    const std::string dir = argv[1];
    const int frames = 32, lines = 32, width = 32;
    const int conceal_first = 5, conceal_last = 15;
    int reserve_groups = 0, qp_max = 0, errors = 0;

    for (unsigned panel = 0; panel < 2; panel++) {
        const int slices = panel == 0 ? 4 : 2;
        const int active = slices * width;
        std::string name = dir + (panel == 0 ? "/expect_cl.hex" : "/expect_hud.hex");
        FILE* out = fopen(name.c_str(), "w");
        FILE* conceal = panel == 0 ? fopen((dir + "/expect_cl_conceal.hex").c_str(), "w") : nullptr;
        if (!out || (panel == 0 && !conceal)) {
            perror(name.c_str());
            return 1;
        }
        for (int frame = 0; frame < frames; frame++) {
            std::vector<std::vector<cdb::Rgb>> picture(lines, std::vector<cdb::Rgb>(active));
            std::vector<std::vector<cdb::Rgb>> hidden(lines, std::vector<cdb::Rgb>(width));
            for (int slice = 0; slice < slices; slice++) {
                cdb::SliceState encoder, decoder, concealer;
                encoder.reset(width);
                decoder.reset(width);
                concealer.reset(width);
                std::vector<cdb::Rgb> in(width), dec(width), alt(width);
                std::vector<uint16_t> words(cdb::line_words(width));
                for (int line = 0; line < lines; line++) {
                    for (int i = 0; i < width; i++)
                        in[i] = source_pixel(panel, frame, line, slice * width + i);
                    cdb::LineStats stats;
                    cdb::encode_line(width, line, in.data(), encoder, words.data(), &stats);
                    reserve_groups += stats.groups_reserve;
                    if (stats.qp_max > qp_max)
                        qp_max = stats.qp_max;
                    if (!cdb::decode_line(width, line, words.data(), decoder, dec.data())) {
                        fprintf(stderr, "panel %u frame %d slice %d line %d: illegal line\n", panel, frame, slice, line);
                        errors++;
                    }
                    for (int i = 0; i < width; i++)
                        picture[line][slice * width + i] = dec[i];
                    // slice 0 with line 5 failing its crc twice
                    if (panel == 0 && slice == 0) {
                        if (line == conceal_first)
                            cdb::conceal_line(width, line, concealer, alt.data());
                        else
                            cdb::decode_line(width, line, words.data(), concealer, alt.data());
                        hidden[line] = alt;
                    }
                }
            }
            for (int line = 0; line < lines; line++)
                for (int x = 0; x < active; x++)
                    put(out, picture[line][x]);
            if (conceal)
                for (int line = conceal_first; line <= conceal_last; line++)
                    for (int x = 0; x < width; x++)
                        put(conceal, hidden[line][x]);
        }
        fclose(out);
        if (conceal)
            fclose(conceal);
    }
    printf("expected pixels written, %d reserve groups, qp up to %d\n", reserve_groups, qp_max);
    if (reserve_groups == 0 || qp_max < 4) {
        fprintf(stderr, "the test pattern does not exercise rate control\n");
        errors++;
    }
    return errors ? 1 : 0;
}
