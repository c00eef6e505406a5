#pragma once

#include <cstdint>
#include <vector>

namespace cdb {

struct Rgb {
    uint8_t r, g, b;
};

// previous reconstructed line of one slice, in YCoCg-R
struct SliceState {
    int width = 0;
    std::vector<int16_t> y, co, cg;
    bool conceal = false;
    void reset(int width);
};

struct LineStats {
    int bits_used;
    int groups_reserve;
    int qp_min, qp_max;
};

// out receives exactly 8 * width / 16 words, and stats may be null
void encode_line(int width, int line, const Rgb* in, SliceState& st, uint16_t* out, LineStats* stats);

// returns false when the words are not a legal line (overrun, a size above
// the range of its step, or padding that is not zero), and still writes out
bool decode_line(int width, int line, const uint16_t* in, SliceState& st, Rgb* out);

// line whose stored record failed its crc twice: the line above is repeated,
// and decode_line keeps repeating it until the next restart line
void conceal_line(int width, int line, SliceState& st, Rgb* out);

// the state's line in RGB, which is what the encoder reconstructed
void reconstructed_line(const SliceState& st, Rgb* out);

inline int line_words(int width) { return width / 2; }
inline bool restart_line(int line) { return line % 16 == 0; }

}
