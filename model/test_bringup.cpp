#include "bridge.h"
#include "bringup.h"

#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

using namespace cdb;

namespace {

int failures = 0;

void check(bool ok, const char* what, long got, long expected)
{
    if (ok)
        return;
    failures++;
    std::printf("  error: %s: got %06lX, expected %06lX\n", what, got, expected);
}

// polynomial long division of the message, its first 32 bits inverted and 32
// zero bits appended, by x^32 + 04C11DB7; shares no code with the model's crc
uint32_t division_crc32(const std::vector<uint8_t>& bytes)
{
    std::vector<uint8_t> bits;
    for (uint8_t b : bytes)
        for (int k = 7; k >= 0; k--)
            bits.push_back(b >> k & 1);
    for (size_t i = 0; i < 32 && i < bits.size(); i++)
        bits[i] ^= 1;
    bits.resize(bits.size() + 32, 0);

    const uint64_t divisor = 0x104C11DB7ull;
    uint64_t remainder = 0;
    for (uint8_t bit : bits) {
        remainder = remainder << 1 | bit;
        if (remainder >> 32 & 1)
            remainder ^= divisor;
    }
    return uint32_t(remainder) ^ 0xFFFFFFFFu;
}

std::vector<uint8_t> raster_bytes(const Image& picture)
{
    std::vector<uint8_t> bytes;
    for (const Rgb& p : picture.pixels) {
        bytes.push_back(p.r);
        bytes.push_back(p.g);
        bytes.push_back(p.b);
    }
    return bytes;
}

// pattern pixels

struct PixelCase {
    int panel, width, select;
    int x;
    uint32_t expected;
};

const PixelCase pixel_cases[] = {
    // bit identification, cluster 1920: bands of 40, odd columns complemented
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 0, 0x800000},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 1, 0x7FFFFF},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 40, 0x400000},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 41, 0xBFFFFF},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 958, 0x000001},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 959, 0xFFFFFE},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 960, 0x7FFFFF},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 1918, 0xFFFFFE},
    {BRINGUP_CLUSTER, 1920, PATTERN_BITS, 1919, 0x000001},
    // cluster 128: bands of 2, black from 96, complement there too
    {BRINGUP_CLUSTER, 128, PATTERN_BITS, 2, 0x400000},
    {BRINGUP_CLUSTER, 128, PATTERN_BITS, 3, 0xBFFFFF},
    {BRINGUP_CLUSTER, 128, PATTERN_BITS, 94, 0xFFFFFE},
    {BRINGUP_CLUSTER, 128, PATTERN_BITS, 95, 0x000001},
    {BRINGUP_CLUSTER, 128, PATTERN_BITS, 96, 0x000000},
    {BRINGUP_CLUSTER, 128, PATTERN_BITS, 127, 0xFFFFFF},
    // hud 1280: bands of 26, black from 1248, no complement
    {BRINGUP_HUD, 1280, PATTERN_BITS, 0, 0x800000},
    {BRINGUP_HUD, 1280, PATTERN_BITS, 1, 0x800000},
    {BRINGUP_HUD, 1280, PATTERN_BITS, 26, 0x400000},
    {BRINGUP_HUD, 1280, PATTERN_BITS, 623, 0x000001},
    {BRINGUP_HUD, 1280, PATTERN_BITS, 624, 0x7FFFFF},
    {BRINGUP_HUD, 1280, PATTERN_BITS, 1247, 0xFFFFFE},
    {BRINGUP_HUD, 1280, PATTERN_BITS, 1248, 0x000000},
    {BRINGUP_HUD, 1280, PATTERN_BITS, 1279, 0x000000},
    // hud 64: bands of 1
    {BRINGUP_HUD, 64, PATTERN_BITS, 5, 0x040000},
    {BRINGUP_HUD, 64, PATTERN_BITS, 30, 0xFDFFFF},
    {BRINGUP_HUD, 64, PATTERN_BITS, 47, 0xFFFFFE},
    {BRINGUP_HUD, 64, PATTERN_BITS, 48, 0x000000},
    // colour bars
    {BRINGUP_CLUSTER, 1920, PATTERN_BARS, 239, 0xFFFFFF},
    {BRINGUP_CLUSTER, 1920, PATTERN_BARS, 240, 0xFFFF00},
    {BRINGUP_CLUSTER, 1920, PATTERN_BARS, 480, 0x00FFFF},
    {BRINGUP_CLUSTER, 1920, PATTERN_BARS, 1679, 0x0000FF},
    {BRINGUP_CLUSTER, 1920, PATTERN_BARS, 1680, 0x000000},
    {BRINGUP_HUD, 64, PATTERN_BARS, 8, 0xFFFF00},
    {BRINGUP_HUD, 64, PATTERN_BARS, 39, 0xFF00FF},
    {BRINGUP_HUD, 64, PATTERN_BARS, 40, 0xFF0000},
    {BRINGUP_HUD, 64, PATTERN_BARS, 63, 0x000000},
    // grey ramp
    {BRINGUP_CLUSTER, 1920, PATTERN_RAMP, 7, 0x000000},
    {BRINGUP_CLUSTER, 1920, PATTERN_RAMP, 8, 0x010101},
    {BRINGUP_CLUSTER, 1920, PATTERN_RAMP, 960, 0x808080},
    {BRINGUP_CLUSTER, 1920, PATTERN_RAMP, 1919, 0xFFFFFF},
    {BRINGUP_HUD, 64, PATTERN_RAMP, 1, 0x040404},
    {BRINGUP_HUD, 64, PATTERN_RAMP, 63, 0xFCFCFC},
    {BRINGUP_HUD, 1280, PATTERN_RAMP, 5, 0x010101},
    // solid and the selections that act as off
    {BRINGUP_CLUSTER, 128, PATTERN_SOLID, 77, 0x123456},
    {BRINGUP_HUD, 1280, PATTERN_SOLID, 0, 0x123456},
    {BRINGUP_HUD, 64, 5, 3, 0x000000},
    {BRINGUP_CLUSTER, 128, 7, 3, 0x000000},
};

void check_pixels()
{
    for (const PixelCase& c : pixel_cases) {
        uint32_t got = pattern_pixel(c.panel, c.width, c.select, 0x123456, c.x);
        char what[96];
        std::snprintf(what, sizeof what, "%s width %d pattern %d column %d",
                      c.panel == BRINGUP_CLUSTER ? "cluster" : "hud", c.width, c.select, c.x);
        check(got == c.expected, what, got, c.expected);
    }
    check(bit_band_width(BRINGUP_CLUSTER, 1920) == 40 && bit_band_width(BRINGUP_HUD, 1280) == 26 &&
              bit_band_width(BRINGUP_CLUSTER, 128) == 2 && bit_band_width(BRINGUP_HUD, 64) == 1,
          "band widths", 0, 0);
    for (int s = 0; s < 8; s++)
        check(pattern_on(s) == (s >= 1 && s <= 4), "pattern_on", s, s);
    std::printf("pattern pixels: %zu columns checked\n", sizeof pixel_cases / sizeof pixel_cases[0]);
}

// signature

void check_signature()
{
    const char check_text[] = "123456789";
    std::vector<uint8_t> check_bytes(check_text, check_text + 9);
    check(division_crc32(check_bytes) == 0xFC891918u, "reference crc-32 of 123456789", division_crc32(check_bytes),
          0xFC891918u);

    // two telltales over the ci cluster bit pattern, one clipped at the right edge
    Raster raster = cluster_raster(true);
    Slot slots[32];
    IconStore icons;
    for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++) {
            icons.coverage[(size_t(3) * 64 + y) * 64 + x] = uint8_t((x + y) % 16);
            icons.coverage[(size_t(9) * 64 + y) * 64 + x] = uint8_t(x > 20 && x < 40 ? 15 : 0);
        }
    slots[0] = Slot{true, 3, 10, 4, Rgb{0xFF, 0x80, 0x00}};
    slots[5] = Slot{true, 9, 100, 0, Rgb{0x00, 0xC0, 0x40}};

    Image picture = pattern_frame(BRINGUP_CLUSTER, raster, PATTERN_BITS, 0);
    overlay_frame(slots, icons, picture);
    uint32_t expected = division_crc32(raster_bytes(picture));
    Signature signature = pattern_signature(BRINGUP_CLUSTER, raster, PATTERN_BITS, 0, slots, &icons);
    check(signature.crc == expected, "signature with telltales", signature.crc, expected);
    check(signature.drawn, "drawn flag", 0, 1);

    // the engine takes the frame two pixels a beat
    SignatureEngine engine;
    for (int y = 0; y < raster.height; y++)
        for (int x = 0; x < raster.width; x += 2)
            engine.beat(uint64_t(value_of(picture.row(y)[x + 1])) << 24 | value_of(picture.row(y)[x]), 2);
    check(engine.value() == expected, "beat engine", engine.value(), expected);

    // every pattern of both ci panels
    int frames = 0;
    for (int panel = 0; panel < 2; panel++) {
        Raster r = panel == BRINGUP_CLUSTER ? cluster_raster(true) : hud_raster(true);
        for (int select = 1; select <= 4; select++) {
            Image p = pattern_frame(panel, r, select, 0x123456);
            uint32_t want = division_crc32(raster_bytes(p));
            Signature s = pattern_signature(panel, r, select, 0x123456);
            check(s.crc == want && !s.drawn, "pattern signature", s.crc, want);
            frames++;
        }
    }

    // one flipped bit changes it
    picture.row(17)[33].g ^= 0x08;
    check(frame_signature(picture) != expected, "signature after a flipped bit", frame_signature(picture), expected);

    // a slot that is off, or whose icon lies outside the active area, draws nothing
    Slot quiet[32];
    quiet[1] = Slot{true, 9, raster.width, 0, Rgb{0xFF, 0xFF, 0xFF}};
    quiet[2] = Slot{false, 3, 0, 0, Rgb{0xFF, 0xFF, 0xFF}};
    check(!telltale_drawn(quiet, icons, raster.width, raster.height), "drawn flag of quiet slots", 1, 0);

    check(signature_set(0xDEADBEEFu, 0x1234, SOURCE_PATTERN, true, true) == 0x1C1234DEADBEEFull, "signature set",
          long(signature_set(0xDEADBEEFu, 0x1234, SOURCE_PATTERN, true, true) >> 32), 0x1C1234);
    std::printf("signature: %d pattern frames and a frame with telltales against the division crc-32\n", frames + 1);
}

// wiring faults on the bit identification picture

struct WiringCase {
    std::string name;
    bool cluster_only;
    LinkWiring wiring;
};

std::vector<WiringCase> wiring_cases()
{
    std::vector<WiringCase> cases;
    const char* link_names = "AB";
    for (int l = 0; l < 2; l++)
        for (int i = 0; i < 4; i++) {
            WiringCase c{std::string("link ") + link_names[l] + " lane " + char('0' + i) + " bits reversed", l == 1,
                         LinkWiring()};
            c.wiring.reversed[l][i] = true;
            cases.push_back(c);
        }
    for (int l = 0; l < 2; l++)
        for (int i = 0; i < 4; i++)
            for (int j = i + 1; j < 4; j++) {
                WiringCase c{std::string("link ") + link_names[l] + " lanes " + char('0' + i) + " and " +
                                 char('0' + j) + " swapped",
                             l == 1, LinkWiring()};
                c.wiring.lane[l][i] = j;
                c.wiring.lane[l][j] = i;
                cases.push_back(c);
            }
    for (int i = 0; i < 4; i++) {
        WiringCase c{std::string("lane ") + char('0' + i) + " of A and B swapped", true, LinkWiring()};
        c.wiring.link[0][i] = 1;
        c.wiring.link[1][i] = 0;
        cases.push_back(c);
    }
    WiringCase links{"links A and B swapped", true, LinkWiring()};
    for (int i = 0; i < 4; i++) {
        links.wiring.link[0][i] = 1;
        links.wiring.link[1][i] = 0;
    }
    cases.push_back(links);
    return cases;
}

long differing_pixels(const Image& a, const Image& b)
{
    long count = 0;
    for (size_t n = 0; n < a.pixels.size(); n++)
        count += value_of(a.pixels[n]) != value_of(b.pixels[n]);
    return count;
}

Image plain_bit_frame(int panel, const Raster& raster)
{
    Image picture = black_frame(raster);
    for (int y = 0; y < raster.height; y++)
        for (int x = 0; x < raster.width; x++)
            picture.row(y)[x] = rgb_of(plain_bit_pixel(panel, raster.width, x));
    return picture;
}

// without_complement: the cluster picture as it would be without its odd-column
// complement, which must leave the link and lane pair swaps unseen
void check_wiring(bool without_complement)
{
    struct Column {
        const char* name;
        int panel;
        Raster raster;
        Image sent;
    };
    Column columns[4] = {
        {"cluster 128", BRINGUP_CLUSTER, cluster_raster(true), Image()},
        {"cluster 1920", BRINGUP_CLUSTER, cluster_raster(false), Image()},
        {"hud 64", BRINGUP_HUD, hud_raster(true), Image()},
        {"hud 1280", BRINGUP_HUD, hud_raster(false), Image()},
    };
    for (Column& c : columns) {
        c.sent = without_complement ? plain_bit_frame(c.panel, c.raster)
                                    : pattern_frame(c.panel, c.raster, PATTERN_BITS, 0);
        ReceivedPicture straight = receive_picture(c.panel, c.sent, LinkWiring());
        check(differing_pixels(straight.picture, c.sent) == 0 && straight.control_errors == 0,
              "correct wiring gives the sent picture", 1, 0);
    }

    std::printf("\nbit identification%s, pixels per line with wrong colour / with wrong de, hs or vs\n",
                without_complement ? " without the link B complement" : "");
    std::printf("%-32s", "case");
    for (const Column& c : columns)
        std::printf(" %14s", c.name);
    std::printf("  result\n");

    int cases = 0, unseen = 0;
    for (const WiringCase& w : wiring_cases()) {
        std::printf("%-32s", w.name.c_str());
        bool seen = true;
        for (const Column& c : columns) {
            if (w.cluster_only && c.panel == BRINGUP_HUD) {
                std::printf(" %14s", "-");
                continue;
            }
            ReceivedPicture got = receive_picture(c.panel, c.sent, w.wiring);
            long pixels = differing_pixels(got.picture, c.sent);
            char cell[32];
            std::snprintf(cell, sizeof cell, "%ld / %ld", pixels / c.raster.height,
                          got.control_errors / c.raster.height);
            std::printf(" %14s", cell);
            seen = seen && pixels > 0;
        }
        std::printf("  %s\n", seen ? "differs" : "SAME");
        cases++;
        unseen += !seen;
        if (!seen) {
            failures++;
            std::printf("  error: %s leaves the received picture unchanged\n", w.name.c_str());
        }
    }
    std::printf("wiring: %d cases, %d unchanged\n", cases, unseen);
}

}

int main(int argc, char** argv)
{
    bool without_complement = argc == 2 && std::strcmp(argv[1], "--without-complement") == 0;
    if (argc > 2 || (argc == 2 && !without_complement)) {
        std::fprintf(stderr, "usage: test_bringup [--without-complement]\n");
        return 2;
    }
    if (!without_complement) {
        check_pixels();
        check_signature();
    }
    check_wiring(without_complement);
    std::printf("test_bringup: %d failures\n", failures);
    return failures ? 1 : 0;
}
