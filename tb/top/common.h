#pragma once

#include <cstdint>
#include <cstdio>
#include <cmath>
#include <string>
#include <vector>
#include <array>
#include <deque>
#include <functional>
#include <cstdarg>
#include <algorithm>

namespace tb {

using Time = int64_t;  // picoseconds

constexpr Time PS = 1;
constexpr Time NS = 1000;
constexpr Time US = 1000 * NS;
constexpr Time MS = 1000 * US;

enum Panel { CLUSTER = 0, HUD = 1 };
inline const char* panel_name(int p) { return p == CLUSTER ? "cl" : "hud"; }

struct Raster {
    int ha, ht, va, vt;
    int ppc;
    int slices, slice_width;
    int hs_start;       // first HSYNC pixel after the active width
    int vt_min, vt_max; // panel vertical total range
    double link_mhz;    // link clock, one beat per clock
    double frame_period_ps() const { return double(ht / ppc) * vt * 1e6 / link_mhz; }
    double line_period_ps() const { return double(ht / ppc) * 1e6 / link_mhz; }
    int beats() const { return ha / ppc; }
    int beats_total() const { return ht / ppc; }
};

// CI_RASTER 0 full size, 1 ci, 2 full-width lines on 43-line frames; panel
// vertical-total range VA+10 to VT+VT/5, which is 730 to 900 and 490 to 600 at full size
inline Raster raster_for(int panel, int variant) {
    Raster r;
    if (panel == CLUSTER) {
        r = variant == 1   ? Raster{128, 192, 32, 60, 2, 4, 32, 16, 0, 0, 46.8}
            : variant == 2 ? Raster{1920, 2080, 32, 43, 2, 4, 480, 16, 0, 0, 46.8}
                           : Raster{1920, 2080, 720, 750, 2, 4, 480, 16, 0, 0, 46.8};
    } else {
        r = variant == 1   ? Raster{64, 128, 32, 56, 1, 2, 32, 24, 0, 0, 42.0}
            : variant == 2 ? Raster{1280, 1400, 32, 43, 1, 2, 640, 24, 0, 0, 42.0}
                           : Raster{1280, 1400, 480, 500, 1, 2, 640, 24, 0, 0, 42.0};
    }
    r.vt_min = r.va + 10;
    r.vt_max = r.vt + r.vt / 5;
    return r;
}

inline const char* raster_name(int variant) { return variant == 1 ? "ci" : variant == 2 ? "wide" : "full"; }

struct Rng {
    uint64_t s;
    explicit Rng(uint64_t seed = 1) : s(seed * 0x9E3779B97F4A7C15ull + 0x1234567ull) {}
    uint64_t next() {
        s ^= s << 13;
        s ^= s >> 7;
        s ^= s << 17;
        return s;
    }
    uint32_t u32() { return uint32_t(next() >> 16); }
    int range(int lo, int hi) { return lo + int(next() % uint64_t(hi - lo + 1)); }
    double uniform() { return double(next() >> 11) / double(1ull << 53); }
    double gauss() {
        double u1 = uniform() + 1e-12, u2 = uniform();
        return std::sqrt(-2.0 * std::log(u1)) * std::cos(6.283185307179586 * u2);
    }
};

inline uint32_t crc32_byte(uint32_t crc, uint8_t data) {
    for (int i = 7; i >= 0; i--) {
        uint32_t bit = ((crc >> 31) ^ (data >> i)) & 1;
        crc = (crc << 1) ^ (bit ? 0x04C11DB7u : 0u);
    }
    return crc;
}

inline uint16_t crc16_byte(uint16_t crc, uint8_t data) {
    for (int i = 7; i >= 0; i--) {
        uint16_t bit = ((crc >> 15) ^ (data >> i)) & 1;
        crc = uint16_t((crc << 1) ^ (bit ? 0x1021 : 0));
    }
    return crc;
}

inline uint16_t crc16_word(uint16_t crc, uint16_t data) {
    crc = crc16_byte(crc, uint8_t(data >> 8));
    return crc16_byte(crc, uint8_t(data));
}

// picture of one panel, {r, g, b} with r in bits 23 to 16
struct Picture {
    int width = 0, height = 0;
    std::vector<uint32_t> pixels;
    void resize(int w, int h) { width = w; height = h; pixels.assign(size_t(w) * h, 0); }
    uint32_t& at(int x, int y) { return pixels[size_t(y) * width + x]; }
    uint32_t at(int x, int y) const { return pixels[size_t(y) * width + x]; }
    bool operator==(const Picture& o) const { return pixels == o.pixels; }
};

// smooth gradients, a moving bar, text-like edges and some noise, so the codec
// sees both predictable areas and areas that need coarse steps
inline Picture make_picture(const Raster& r, uint32_t seed) {
    Picture p;
    p.resize(r.ha, r.va);
    Rng rng(seed + 77);
    int bar = int(seed * 7) % r.ha;
    for (int y = 0; y < r.va; y++)
        for (int x = 0; x < r.ha; x++) {
            int red = (x * 255 / r.ha + int(seed) * 13) & 255;
            int green = (y * 255 / r.va + int(seed) * 29) & 255;
            int blue = ((x + y) * 3 + int(seed) * 5) & 255;
            if (std::abs(x - bar) < 3)
                red = green = blue = 240;
            if (((x / 5 + y / 7 + int(seed)) % 11) == 0)
                blue = 20;
            if ((x % 17) > 12 && (y % 9) < 3)
                green = int(rng.u32() & 255);
            p.at(x, y) = uint32_t(red << 16 | green << 8 | blue);
        }
    return p;
}

// limp-home test picture: tiles in four colours turned by the seed, a ramp and a white
// border, so it differs from every input picture and from black
inline Picture make_limp_picture(const Raster& r, uint32_t seed) {
    static const uint32_t colours[4] = {0xC02020, 0x20A040, 0x2040C0, 0xC0A020};
    Picture p;
    p.resize(r.ha, r.va);
    for (int y = 0; y < r.va; y++)
        for (int x = 0; x < r.ha; x++) {
            uint32_t c = colours[(uint32_t(x / 8 + y / 4) + seed) % 4];
            uint32_t ramp = uint32_t((x * 2 + y * 3 + int(seed) * 17) & 63);
            c = (c + (ramp << 16 | ramp << 8 | ramp)) & 0xFFFFFF;
            if (x < 2 || y < 2 || x >= r.ha - 2 || y >= r.va - 2)
                c = 0xF0F0F0;
            p.at(x, y) = c;
        }
    return p;
}

inline uint32_t picture_crc32(const Picture& p) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint32_t px : p.pixels) {
        crc = crc32_byte(crc, uint8_t(px >> 16));
        crc = crc32_byte(crc, uint8_t(px >> 8));
        crc = crc32_byte(crc, uint8_t(px));
    }
    return crc ^ 0xFFFFFFFFu;
}

// record bytes 0 to 14
inline std::array<uint8_t, 15> make_record(uint32_t counter, uint32_t crc32) {
    std::array<uint8_t, 15> b{};
    uint32_t sync = 0x5A3CC3A5u;
    for (int i = 0; i < 4; i++) {
        b[i] = uint8_t(sync >> (24 - 8 * i));
        b[4 + i] = uint8_t(counter >> (24 - 8 * i));
        b[8 + i] = uint8_t(crc32 >> (24 - 8 * i));
    }
    uint16_t c = 0xFFFF;
    for (int i = 0; i < 12; i++)
        c = crc16_byte(c, b[i]);
    b[12] = uint8_t(c >> 8);
    b[13] = uint8_t(c);
    b[14] = 0;
    return b;
}

// training pattern of the record line, prbs-15 (x^15 + x^14 + 1) with the seed's msb sent first
constexpr uint16_t PATTERN_SEED_A = 0x7FFF;  // cluster link a and the hud link
constexpr uint16_t PATTERN_SEED_B = 0x2B5D;  // cluster link b

// colour words W(0) onwards, the first bit of each word in r7
inline std::vector<uint32_t> pattern_words(uint16_t seed, int count) {
    std::vector<uint32_t> words(size_t(std::max(count, 0)), 0);
    uint32_t state = seed & 0x7FFFu;
    for (auto& w : words)
        for (int k = 0; k < 24; k++) {
            uint32_t bit = state >> 14 & 1;
            w = w << 1 | bit;
            state = (state << 1 | (bit ^ (state >> 13 & 1))) & 0x7FFFu;
        }
    return words;
}

// colour of beat k of the record line on one link: record bytes at pixels 0 to 4,
// zero at pixels 5 to 7, then the pattern from beat 8 / ppc
inline uint32_t record_line_colour(const std::array<uint8_t, 15>& record, const std::vector<uint32_t>& pattern,
                                   int ppc, int link, int beat) {
    int x = beat * ppc + link;
    int first = 8 / ppc;
    if (x < 5)
        return uint32_t(record[3 * x] << 16 | record[3 * x + 1] << 8 | record[3 * x + 2]);
    if (beat < first || size_t(beat - first) >= pattern.size())
        return 0;
    return pattern[size_t(beat - first)];
}

struct Failures {
    int count = 0;
    int printed = 0;
    std::string first;
    void fail(const std::string& what) {
        if (count == 0)
            first = what;
        count++;
        if (printed < 40) {
            std::printf("  error: %s\n", what.c_str());
            printed++;
        } else if (printed == 40) {
            std::printf("  error: further errors not printed\n");
            printed++;
        }
    }
};

inline std::string fmt(const char* f, ...) __attribute__((format(printf, 1, 2)));
inline std::string fmt(const char* f, ...) {
    char buf[512];
    va_list ap;
    va_start(ap, f);
    std::vsnprintf(buf, sizeof buf, f, ap);
    va_end(ap);
    return buf;
}

}
