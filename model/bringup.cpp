#include "bringup.h"

#include <algorithm>

namespace cdb {

// patterns

bool pattern_on(int select)
{
    return select >= PATTERN_SOLID && select <= PATTERN_BITS;
}

int bit_band_width(int panel, int width)
{
    return panel == BRINGUP_CLUSTER ? 2 * (width / 96) : width / 48;
}

namespace {

const uint32_t bar_colours[8] = {0xFFFFFF, 0xFFFF00, 0x00FFFF, 0x00FF00, 0xFF00FF, 0xFF0000, 0x0000FF, 0x000000};

uint32_t band_value(int panel, int width, int x)
{
    int band_width = bit_band_width(panel, width);
    if (band_width == 0 || x >= 48 * band_width)
        return 0;
    int band = x / band_width;
    return band < 24 ? 1u << (23 - band) : 0xFFFFFFu ^ (1u << (47 - band));
}

}

uint32_t plain_bit_pixel(int panel, int width, int x)
{
    return band_value(panel, width, x);
}

uint32_t pattern_pixel(int panel, int width, int select, uint32_t colour, int x)
{
    switch (select) {
    case PATTERN_SOLID:
        return colour & 0xFFFFFFu;
    case PATTERN_BARS:
        return bar_colours[x / (width / 8)];
    case PATTERN_RAMP: {
        uint32_t grey = uint32_t(256L * x / width);
        return grey << 16 | grey << 8 | grey;
    }
    case PATTERN_BITS:
        // link B carries the complement of link A beside it
        if (panel == BRINGUP_CLUSTER && (x & 1))
            return 0xFFFFFFu ^ band_value(panel, width, x - 1);
        return band_value(panel, width, x);
    default:
        return 0;
    }
}

Rgb rgb_of(uint32_t value)
{
    return Rgb{uint8_t(value >> 16), uint8_t(value >> 8), uint8_t(value)};
}

uint32_t value_of(Rgb pixel)
{
    return uint32_t(pixel.r) << 16 | uint32_t(pixel.g) << 8 | pixel.b;
}

Image pattern_frame(int panel, const Raster& raster, int select, uint32_t colour)
{
    Image picture = black_frame(raster);
    std::vector<Rgb> row(size_t(raster.width));
    for (int x = 0; x < raster.width; x++)
        row[size_t(x)] = rgb_of(pattern_pixel(panel, raster.width, select, colour, x));
    for (int y = 0; y < raster.height; y++)
        std::copy(row.begin(), row.end(), picture.row(y));
    return picture;
}

// signature

uint32_t frame_signature(const Image& panel_picture)
{
    return picture_crc32(panel_picture);
}

bool telltale_drawn(const Slot slots[32], const IconStore& icons, int width, int height)
{
    for (int k = 0; k < 32; k++) {
        const Slot& slot = slots[k];
        if (!slot.enable)
            continue;
        for (int y = 0; y < 64; y++)
            for (int x = 0; x < 64; x++)
                if (slot.x + x < width && slot.y + y < height && slot.x + x >= 0 && slot.y + y >= 0 &&
                    icons.at(slot.icon & 31, x, y) != 0)
                    return true;
    }
    return false;
}

Signature pattern_signature(int panel, const Raster& raster, int select, uint32_t colour, const Slot* slots,
                            const IconStore* icons)
{
    Image picture = pattern_frame(panel, raster, select, colour);
    Signature signature;
    if (slots && icons) {
        overlay_frame(slots, *icons, picture);
        signature.drawn = telltale_drawn(slots, *icons, raster.width, raster.height);
    }
    signature.crc = frame_signature(picture);
    return signature;
}

void SignatureEngine::beat(uint64_t data, int pixels)
{
    for (int p = 0; p < pixels; p++) {
        uint32_t value = uint32_t(data >> (24 * p)) & 0xFFFFFFu;
        uint8_t bytes[3] = {uint8_t(value >> 16), uint8_t(value >> 8), uint8_t(value)};
        crc = crc32_bytes(crc, bytes, 3);
    }
}

uint64_t signature_set(uint32_t crc, int frame, int source, bool drawn, bool complete)
{
    return uint64_t(complete) << 52 | uint64_t(drawn) << 51 | uint64_t(source & 7) << 48 |
           uint64_t(frame & 0xFFFF) << 32 | crc;
}

// serializer and panel

LinkWiring::LinkWiring()
{
    for (int l = 0; l < 2; l++)
        for (int i = 0; i < 4; i++) {
            link[l][i] = l;
            lane[l][i] = i;
            reversed[l][i] = false;
        }
}

uint32_t vesa_lanes(bool de, bool hs, bool vs, uint32_t rgb)
{
    uint32_t r = rgb >> 16 & 0xFF, g = rgb >> 8 & 0xFF, b = rgb & 0xFF;
    uint32_t lane0 = (g & 1) << 6 | (r & 0x3F);
    uint32_t lane1 = (b & 3) << 5 | (g >> 1 & 0x1F);
    uint32_t lane2 = uint32_t(de) << 6 | uint32_t(vs) << 5 | uint32_t(hs) << 4 | (b >> 2 & 0xF);
    uint32_t lane3 = (b >> 6 & 3) << 4 | (g >> 6 & 3) << 2 | (r >> 6 & 3);
    return lane3 << 21 | lane2 << 14 | lane1 << 7 | lane0;
}

uint32_t vesa_panel(uint32_t lanes)
{
    uint32_t lane0 = lanes & 0x7F, lane1 = lanes >> 7 & 0x7F, lane2 = lanes >> 14 & 0x7F, lane3 = lanes >> 21 & 0x7F;
    uint32_t r = (lane3 & 3) << 6 | (lane0 & 0x3F);
    uint32_t g = (lane3 >> 2 & 3) << 6 | (lane1 & 0x1F) << 1 | (lane0 >> 6 & 1);
    uint32_t b = (lane3 >> 4 & 3) << 6 | (lane2 & 0xF) << 2 | (lane1 >> 5 & 3);
    uint32_t control = lane2 >> 4 & 7;
    return control << 24 | r << 16 | g << 8 | b;
}

namespace {

uint32_t reverse7(uint32_t word)
{
    uint32_t out = 0;
    for (int k = 0; k < 7; k++)
        out |= (word >> k & 1) << (6 - k);
    return out;
}

}

ReceivedPicture receive_picture(int panel, const Image& sent, const LinkWiring& wiring)
{
    ReceivedPicture received;
    received.picture = sent;
    const int links = panel == BRINGUP_CLUSTER ? 2 : 1;
    const uint32_t active = 4u << 24;

    for (int y = 0; y < sent.height; y++)
        for (int x = 0; x < sent.width; x += links) {
            uint32_t words[2] = {0, 0};
            for (int l = 0; l < links; l++)
                words[l] = vesa_lanes(true, false, false, value_of(sent.row(y)[x + l]));

            for (int l = 0; l < links; l++) {
                uint32_t lanes = 0;
                for (int i = 0; i < 4; i++) {
                    uint32_t word = words[wiring.link[l][i] % links] >> (7 * wiring.lane[l][i]) & 0x7F;
                    if (wiring.reversed[l][i])
                        word = reverse7(word);
                    lanes |= word << (7 * i);
                }
                uint32_t pixel = vesa_panel(lanes);
                received.picture.row(y)[x + l] = rgb_of(pixel & 0xFFFFFF);
                if ((pixel & 0x7000000u) != active)
                    received.control_errors++;
            }
        }
    return received;
}

}
