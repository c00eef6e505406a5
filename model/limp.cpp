#include "limp.h"

#include <algorithm>

namespace cdb {

namespace {

uint16_t crc16_word(uint16_t crc, uint16_t data)
{
    for (int k = 15; k >= 0; k--) {
        bool feedback = ((crc >> 15) ^ (data >> k)) & 1;
        crc = uint16_t((crc << 1) ^ (feedback ? 0x1021 : 0));
    }
    return crc;
}

uint16_t record_crc(uint16_t seed, const uint16_t* words, int count)
{
    uint16_t crc = seed;
    for (int n = 0; n < count; n++)
        crc = crc16_word(crc, words[n]);
    return crc;
}

// offset of word w of slice line (line, slice) in both bank images, bank A
// first; the stream takes the words of the two banks in turn
size_t bank_offset(const LimpGeometry& g, int line, int slice, int word)
{
    int bank = slice / g.bank_slices;
    int slot = slice % g.bank_slices;
    return size_t(bank) * g.bank_words() + (size_t(line) * g.bank_slices + slot) * g.record + word;
}

bool usable(const LimpGeometry& g, int index)
{
    return g.lines > 0 && (index == 0 || index == 1);
}

}

LimpGeometry limp_geometry(int panel, int raster)
{
    LimpGeometry g;
    if ((panel != LIMP_CLUSTER && panel != LIMP_HUD) || raster < 0 || raster > 2)
        return g;
    g.panel = panel;
    g.raster = raster;
    bool cluster = panel == LIMP_CLUSTER;
    g.slices = cluster ? 4 : 2;
    g.bank_slices = g.slices / 2;
    g.width = raster == 1 ? (cluster ? 128 : 64) : (cluster ? 1920 : 1280);
    g.lines = raster != 0 ? 32 : (cluster ? 720 : 480);
    g.slice_width = g.width / g.slices;
    g.budget = line_words(g.slice_width);
    g.record = g.budget + 1;
    g.base[0] = cluster ? 1048576u : 1395616u;
    g.base[1] = cluster ? 1549696u : 1896736u;
    return g;
}

uint16_t limp_line_seed(int sequence, int code, int line)
{
    return uint16_t((sequence & 15) << 12 | (code & 1) << 11 | (code >> 1 & 1) << 10 | (line & 0x3FF));
}

uint32_t limp_crc32(const uint8_t* data, size_t count, uint32_t crc)
{
    for (size_t i = 0; i < count; i++)
        for (int k = 7; k >= 0; k--) {
            bool feedback = ((crc >> 31) ^ (data[i] >> k)) & 1;
            crc = (crc << 1) ^ (feedback ? 0x04C11DB7u : 0);
        }
    return crc;
}

LimpStream limp_stream(int panel, int raster, int index, const std::vector<Rgb>& picture)
{
    LimpStream stream;
    stream.geometry = limp_geometry(panel, raster);
    stream.index = index;
    const LimpGeometry& g = stream.geometry;
    if (!usable(g, index) || picture.size() != size_t(g.width) * g.lines)
        return stream;

    std::vector<uint16_t> banks(g.stream_words(), 0);
    stream.decoded.resize(picture.size());
    stream.stats.resize(size_t(g.lines) * g.slices);
    const int code = 2 + index;

    // each slice runs its own encoder and decoder, as the codec cores do
    std::vector<Rgb> out(size_t(g.slice_width));
    for (int s = 0; s < g.slices; s++) {
        SliceState encoder, decoder;
        encoder.reset(g.slice_width);
        decoder.reset(g.slice_width);
        for (int l = 0; l < g.lines; l++) {
            uint16_t* record = banks.data() + bank_offset(g, l, s, 0);
            const Rgb* in = picture.data() + size_t(l) * g.width + size_t(s) * g.slice_width;
            encode_line(g.slice_width, l, in, encoder, record, &stream.stats[size_t(l) * g.slices + s]);
            record[g.budget] = record_crc(limp_line_seed(0, code, l), record, g.budget);

            decode_line(g.slice_width, l, record, decoder, out.data());
            std::copy(out.begin(), out.end(), stream.decoded.begin() + size_t(l) * g.width + size_t(s) * g.slice_width);
        }
    }

    stream.words.resize(banks.size());
    for (size_t n = 0; n < banks.size(); n++)
        stream.words[n] = banks[(n & 1) * g.bank_words() + (n >> 1)];

    stream.bytes.resize(2 * stream.words.size());
    for (size_t n = 0; n < stream.words.size(); n++) {
        stream.bytes[2 * n] = uint8_t(stream.words[n] >> 8);
        stream.bytes[2 * n + 1] = uint8_t(stream.words[n]);
    }
    stream.crc32 = limp_crc32(stream.bytes.data(), stream.bytes.size());
    return stream;
}

LimpAddress limp_word_address(const LimpGeometry& geometry, int index, size_t word)
{
    int bank = int(word & 1);
    return LimpAddress{bank, geometry.base[index & 1] + uint32_t(word >> 1)};
}

std::vector<uint32_t> limp_word_addresses(const LimpGeometry& geometry, int index)
{
    std::vector<uint32_t> addresses(geometry.stream_words());
    for (size_t n = 0; n < addresses.size(); n++)
        addresses[n] = limp_word_address(geometry, index, n).address;
    return addresses;
}

LimpCheck limp_decode(int panel, int raster, int index, const std::vector<uint8_t>& bytes)
{
    LimpCheck check;
    LimpGeometry g = limp_geometry(panel, raster);
    if (!usable(g, index))
        return check;
    check.size_ok = bytes.size() == g.stream_bytes();
    if (!check.size_ok)
        return check;

    std::vector<uint16_t> words(bytes.size() / 2);
    for (size_t n = 0; n < words.size(); n++)
        words[(n & 1) * g.bank_words() + (n >> 1)] = uint16_t(bytes[2 * n] << 8 | bytes[2 * n + 1]);

    check.decoded.resize(size_t(g.width) * g.lines);
    std::vector<Rgb> out(size_t(g.slice_width));
    for (int s = 0; s < g.slices; s++) {
        SliceState decoder;
        decoder.reset(g.slice_width);
        for (int l = 0; l < g.lines; l++) {
            const uint16_t* record = words.data() + bank_offset(g, l, s, 0);
            bool crc_ok = record_crc(limp_line_seed(0, 2 + index, l), record, g.budget) == record[g.budget];
            bool legal = decode_line(g.slice_width, l, record, decoder, out.data());
            if (!crc_ok)
                check.crc_errors++;
            if (!legal)
                check.illegal_lines++;
            if ((!crc_ok || !legal) && check.first_bad_line < 0) {
                check.first_bad_line = l;
                check.first_bad_slice = s;
            }
            std::copy(out.begin(), out.end(), check.decoded.begin() + size_t(l) * g.width + size_t(s) * g.slice_width);
        }
    }
    return check;
}

}
