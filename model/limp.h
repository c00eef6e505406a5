#pragma once

#include "codec.h"

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace cdb {

enum LimpPanel { LIMP_CLUSTER = 0, LIMP_HUD = 1 };

// raster is the value of CI_RASTER: 0 full size, 1 ci, 2 full-width lines on 32-line buffers
struct LimpGeometry {
    int panel = LIMP_CLUSTER;
    int raster = 0;
    int width = 0, lines = 0;       // active size of the panel
    int slices = 0, slice_width = 0;
    int budget = 0;                 // data words of a slice line
    int record = 0;                 // budget plus the crc word
    int bank_slices = 0;            // slices of the panel in each bank
    uint32_t base[2] = {0, 0};      // limp index 0 (code 2) and 1 (code 3), same in both banks
    size_t bank_words() const { return size_t(lines) * bank_slices * record; }
    size_t stream_words() const { return 2 * bank_words(); }
    size_t stream_bytes() const { return 4 * bank_words(); }
};

LimpGeometry limp_geometry(int panel, int raster);

// line crc seed {seq[3:0], code[0], code[1], line[9:0]}, limp-home records use seq 0 and code 2 + index
uint16_t limp_line_seed(int sequence, int code, int line);

// crc-32 0x04c11db7, msb first, no final xor
uint32_t limp_crc32(const uint8_t* data, size_t count, uint32_t crc = 0xFFFFFFFFu);

struct LimpStream {
    LimpGeometry geometry;
    int index = 0;
    std::vector<uint16_t> words;    // bank A and bank B words in turn, each bank from its base
    std::vector<uint8_t> bytes;     // the same words, high byte first
    uint32_t crc32 = 0;             // over bytes
    std::vector<Rgb> decoded;       // width x lines, what the panel shows before the telltales
    std::vector<LineStats> stats;   // line, then slice
};

// picture is width x lines, row by row; an index other than 0 or 1 or a picture
// of the wrong size gives an empty stream
LimpStream limp_stream(int panel, int raster, int index, const std::vector<Rgb>& picture);

// sram word address of stream word n in its bank: even words go to bank 0 (A), odd words to bank 1 (B)
struct LimpAddress {
    int bank;
    uint32_t address;
};
LimpAddress limp_word_address(const LimpGeometry& geometry, int index, size_t word);

// address of every stream word in its bank, in stream order
std::vector<uint32_t> limp_word_addresses(const LimpGeometry& geometry, int index);

// decodes a stream from its records alone: checks the size, every crc word
// against its seed and the legality of every line, and gives the decoded
// picture; lines that fail are decoded from their words as they stand
struct LimpCheck {
    bool size_ok = false;
    int crc_errors = 0;             // records whose crc word does not match
    int illegal_lines = 0;          // lines that the decoder rejects
    int first_bad_line = -1, first_bad_slice = -1;
    std::vector<Rgb> decoded;
    bool ok() const { return size_ok && crc_errors == 0 && illegal_lines == 0; }
};
LimpCheck limp_decode(int panel, int raster, int index, const std::vector<uint8_t>& bytes);

}
