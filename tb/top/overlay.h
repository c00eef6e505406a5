#pragma once

#include "common.h"

namespace tb {

struct Slot {
    bool enable = false;
    int icon = 0, x = 0, y = 0;
    uint32_t rgb = 0;
    bool operator==(const Slot& o) const {
        return enable == o.enable && icon == o.icon && x == o.x && y == o.y && rgb == o.rgb;
    }
};

using SlotTable = std::array<Slot, 32>;

struct IconStore {
    std::vector<uint8_t> coverage = std::vector<uint8_t>(32 * 64 * 64, 0);
    uint8_t at(int icon, int col, int row) const { return coverage[size_t(icon) * 4096 + row * 64 + col]; }
    // one byte of the spi image, high nibble the even pixel
    void write_byte(uint32_t offset, uint8_t value) {
        int icon = int(offset / 0x800) & 31;
        int row = int(offset % 0x800) / 32;
        int col = int(offset % 32) * 2;
        coverage[size_t(icon) * 4096 + row * 64 + col] = value >> 4;
        coverage[size_t(icon) * 4096 + row * 64 + col + 1] = value & 15;
    }
};

inline uint32_t blend(uint32_t video, uint32_t colour, int coverage) {
    int alpha = coverage + (coverage >> 3);
    uint32_t out = 0;
    for (int shift = 0; shift < 24; shift += 8) {
        int v = int(video >> shift) & 255, c = int(colour >> shift) & 255;
        out |= uint32_t(((c * alpha + v * (16 - alpha) + 8) >> 4) & 255) << shift;
    }
    return out;
}

// the overlay of one line over a picture line
inline void overlay_line(const SlotTable& slots, const IconStore& icons, int y, int width, int height,
                         uint32_t* line) {
    if (y >= height)
        return;
    for (int x = 0; x < width; x++) {
        for (int s = 31; s >= 0; s--) {
            const Slot& sl = slots[s];
            if (!sl.enable || x < sl.x || x > sl.x + 63 || y < sl.y || y > sl.y + 63)
                continue;
            int c = icons.at(sl.icon, x - sl.x, y - sl.y);
            if (c == 0)
                continue;
            line[x] = blend(line[x], sl.rgb, c);
            break;
        }
    }
}

// a render cut short by the line start (compositor overrun): the slots below k drawn
// whole, slot k drawn from its left edge up to some column, and no slot above k, since
// the render walks the slots in index order and each slot's words from left to right
inline bool truncated_render_matches(const SlotTable& slots, const IconStore& icons, int y, int width, int height,
                                     const uint32_t* video, const uint32_t* seen) {
    std::vector<uint32_t> below(static_cast<size_t>(width)), with(static_cast<size_t>(width));
    SlotTable part{};
    for (int k = 0; k < 32; k++) {
        std::copy(video, video + width, below.begin());
        overlay_line(part, icons, y, width, height, below.data());
        part[size_t(k)] = slots[size_t(k)];
        std::copy(video, video + width, with.begin());
        overlay_line(part, icons, y, width, height, with.data());
        int x = 0;
        while (x < width && seen[x] == with[size_t(x)])
            x++;
        bool ok = true;
        for (int i = x; i < width && ok; i++)
            ok = seen[i] == below[size_t(i)];
        if (ok)
            return true;
    }
    return false;
}

inline bool slot_touches_line(const Slot& s, int y) { return s.enable && y >= s.y && y <= s.y + 63; }

}
