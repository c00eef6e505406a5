// generates the limp-home test pictures listed in pictures.txt
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct Pixel {
    uint8_t r, g, b;
};

struct Canvas {
    int width, height;
    std::vector<Pixel> pixels;
    Canvas(int width, int height) : width(width), height(height), pixels(size_t(width) * height) {}
    Pixel& at(int x, int y) { return pixels[size_t(y) * width + x]; }
};

uint64_t mix(uint64_t z)
{
    z += 0x9E3779B97F4A7C15ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

uint32_t crc32_of(const Canvas& c)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (const Pixel& p : c.pixels) {
        uint8_t bytes[3] = {p.r, p.g, p.b};
        for (uint8_t byte : bytes)
            for (int k = 7; k >= 0; k--) {
                bool feedback = ((crc >> 31) ^ (byte >> k)) & 1;
                crc = (crc << 1) ^ (feedback ? 0x04C11DB7u : 0);
            }
    }
    return crc ^ 0xFFFFFFFFu;
}

uint8_t blend(uint8_t under, uint8_t over, int coverage, int full)
{
    return uint8_t((over * coverage + under * (full - coverage) + full / 2) / full);
}

void paint(Pixel& p, Pixel colour, int coverage, int full)
{
    p.r = blend(p.r, colour.r, coverage, full);
    p.g = blend(p.g, colour.g, coverage, full);
    p.b = blend(p.b, colour.b, coverage, full);
}

void fill_rect(Canvas& c, int x0, int y0, int x1, int y1, Pixel colour)
{
    for (int y = y0 < 0 ? 0 : y0; y < y1 && y < c.height; y++)
        for (int x = x0 < 0 ? 0 : x0; x < x1 && x < c.width; x++)
            c.at(x, y) = colour;
}

// upright triangle, apex (cx, top), base from cx - half to cx + half at bottom,
// with 4 x 4 samples a pixel for soft edges
void fill_triangle(Canvas& c, int cx, int top, int bottom, int half, Pixel colour)
{
    const int64_t height = bottom - top;
    for (int y = top; y < bottom && y < c.height; y++)
        for (int x = cx - half; x <= cx + half && x < c.width; x++) {
            if (y < 0 || x < 0)
                continue;
            int coverage = 0;
            for (int sy = 0; sy < 4; sy++)
                for (int sx = 0; sx < 4; sx++) {
                    int64_t px = int64_t(x) * 8 + 2 * sx + 1 - int64_t(cx) * 8;
                    int64_t py = int64_t(y) * 8 + 2 * sy + 1 - int64_t(top) * 8;
                    if (py >= 0 && py < height * 8 && (px < 0 ? -px : px) * height <= py * half)
                        coverage++;
                }
            if (coverage)
                paint(c.at(x, y), colour, coverage, 16);
        }
}

// a line of words made of 5 x 7 cells with random strokes, so it has the edges of text
void text_line(Canvas& c, int x0, int x1, int y0, int size, Pixel colour, uint64_t seed)
{
    int cell = size / 7 > 0 ? size / 7 : 1;
    int glyph = 6 * cell;
    uint64_t h = mix(seed);
    int x = x0;
    while (x + glyph <= x1) {
        h = mix(h);
        int letters = 2 + int(h % 8);
        if (x + letters * glyph > x1)
            break;
        for (int n = 0; n < letters; n++, x += glyph) {
            h = mix(h);
            for (int row = 0; row < 7; row++)
                for (int column = 0; column < 5; column++) {
                    bool stem = column == 0 || column == 4 || row == 0 || row == 6 || row == 3;
                    if (stem && (h >> (row * 5 + column) & 1))
                        fill_rect(c, x + column * cell, y0 + row * cell, x + (column + 1) * cell,
                                  y0 + (row + 1) * cell, colour);
                }
        }
        x += glyph;
    }
}

void warning(Canvas& c, uint64_t seed)
{
    const int w = c.width, h = c.height;
    for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
            c.at(x, y) = Pixel{uint8_t(8 + 10 * y / h), uint8_t(10 + 12 * y / h), uint8_t(16 + 16 * y / h)};

    // thin amber frame
    const Pixel amber{255, 176, 0};
    int border = h / 120 > 0 ? h / 120 : 1;
    fill_rect(c, 0, 0, w, border, amber);
    fill_rect(c, 0, h - border, w, h, amber);
    fill_rect(c, 0, 0, border, h, amber);
    fill_rect(c, w - border, 0, w, h, amber);

    // warning triangle with its mark
    int top = h * 15 / 100, bottom = h * 85 / 100;
    int half = (bottom - top) * 577 / 1000;
    int cx = w / 4;
    fill_triangle(c, cx, top, bottom, half, amber);
    const Pixel ink{18, 16, 12};
    int stroke = (bottom - top) / 10 > 0 ? (bottom - top) / 10 : 1;
    int mark_top = top + (bottom - top) * 35 / 100;
    int mark_bottom = top + (bottom - top) * 70 / 100;
    fill_rect(c, cx - stroke / 2, mark_top, cx + stroke - stroke / 2, mark_bottom, ink);
    int dot = top + (bottom - top) * 77 / 100;
    fill_rect(c, cx - stroke / 2, dot, cx + stroke - stroke / 2, dot + stroke, ink);

    // headline and body text beside the triangle
    int left = w * 45 / 100, right = w * 94 / 100;
    int large = h / 12 > 0 ? h / 12 : 1;
    int small = h / 20 > 0 ? h / 20 : 1;
    int y = h * 18 / 100;
    for (int n = 0; n < 2; n++, y += large * 3 / 2)
        text_line(c, left, right, y, large, Pixel{240, 240, 236}, seed * 16 + n);
    y += large / 2;
    for (int n = 0; n < 5 && y + small < h - border; n++, y += small * 3 / 2)
        text_line(c, left, right, y, small, Pixel{168, 174, 186}, seed * 16 + 8 + n);

    // status bar along the bottom
    fill_rect(c, left, h * 86 / 100, right, h * 86 / 100 + small, Pixel{200, 30, 24});
    text_line(c, left + small, right - small, h * 86 / 100 + small / 7, small * 6 / 7, Pixel{250, 250, 250},
              seed * 16 + 15);
}

void noise(Canvas& c, uint64_t seed)
{
    uint64_t h = mix(seed);
    for (Pixel& p : c.pixels) {
        h = mix(h);
        p = Pixel{uint8_t(h), uint8_t(h >> 8), uint8_t(h >> 16)};
    }
}

bool size_of(const std::string& panel, const std::string& raster, int& width, int& height)
{
    bool cluster = panel == "cluster";
    if (!cluster && panel != "hud")
        return false;
    if (raster == "full") {
        width = cluster ? 1920 : 1280;
        height = cluster ? 720 : 480;
    } else if (raster == "ci") {
        width = cluster ? 128 : 64;
        height = 32;
    } else {
        return false;
    }
    return true;
}

bool write_ppm(const std::string& path, const Canvas& c, const std::string& what)
{
    FILE* f = std::fopen(path.c_str(), "wb");
    if (!f)
        return false;
    std::fprintf(f, "P6\n# generated by limp_pictures: %s\n%d %d\n255\n", what.c_str(), c.width, c.height);
    std::fwrite(c.pixels.data(), 1, c.pixels.size() * 3, f);
    return std::fclose(f) == 0;
}

int usage()
{
    std::fprintf(stderr,
                 "usage: limp_pictures KIND PANEL RASTER SEED OUT.ppm\n"
                 "       limp_pictures --list PICTURES.txt OUTDIR\n"
                 "KIND is warning or noise, PANEL cluster or hud, RASTER full or ci\n");
    return 2;
}

// returns the picture's crc-32, or prints why it failed
bool render(const std::string& kind, const std::string& panel, const std::string& raster, uint64_t seed,
            const std::string& path, uint32_t& crc)
{
    int width, height;
    if (!size_of(panel, raster, width, height) || (kind != "warning" && kind != "noise")) {
        std::fprintf(stderr, "limp_pictures: unknown picture %s %s %s\n", kind.c_str(), panel.c_str(),
                     raster.c_str());
        return false;
    }
    Canvas c(width, height);
    if (kind == "warning")
        warning(c, seed);
    else
        noise(c, seed);
    crc = crc32_of(c);
    std::string what = kind + " " + panel + " " + raster + " seed " + std::to_string(seed);
    if (!write_ppm(path, c, what)) {
        std::fprintf(stderr, "limp_pictures: cannot write %s\n", path.c_str());
        return false;
    }
    return true;
}

}

int main(int argc, char** argv)
{
    if (argc == 4 && std::strcmp(argv[1], "--list") == 0) {
        std::ifstream list(argv[2]);
        if (!list) {
            std::fprintf(stderr, "limp_pictures: cannot read %s\n", argv[2]);
            return 1;
        }
        std::string text;
        int count = 0;
        while (std::getline(list, text)) {
            if (text.empty() || text[0] == '#')
                continue;
            std::istringstream fields(text);
            std::string name, kind, panel, raster, expected;
            uint64_t seed;
            if (!(fields >> name >> kind >> panel >> raster >> seed >> expected)) {
                std::fprintf(stderr, "limp_pictures: bad line in %s: %s\n", argv[2], text.c_str());
                return 1;
            }
            uint32_t crc;
            if (!render(kind, panel, raster, seed, std::string(argv[3]) + "/" + name + ".ppm", crc))
                return 1;

            // a changed generator must not pass unnoticed
            char got[16];
            std::snprintf(got, sizeof got, "0x%08X", crc);
            if (expected != got) {
                std::fprintf(stderr, "limp_pictures: %s has crc-32 %s, the list gives %s\n", name.c_str(), got,
                             expected.c_str());
                return 1;
            }
            count++;
        }
        std::printf("limp_pictures: %d pictures in %s\n", count, argv[3]);
        return count > 0 ? 0 : 1;
    }

    if (argc != 6)
        return usage();
    char* end = nullptr;
    uint64_t seed = std::strtoull(argv[4], &end, 0);
    if (!end || *end)
        return usage();
    uint32_t crc;
    if (!render(argv[1], argv[2], argv[3], seed, argv[5], crc))
        return 1;
    std::printf("crc32 0x%08X\n", crc);
    return 0;
}
