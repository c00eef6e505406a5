#pragma once

#include "bridge.h"
#include "image.h"

#include <cstdint>
#include <string>
#include <vector>

namespace cdb {

enum BringupPanel { BRINGUP_CLUSTER = 0, BRINGUP_HUD = 1 };

// pattern_select values; 5 to 7 act as off
enum PatternSelect {
    PATTERN_OFF = 0,
    PATTERN_SOLID = 1,
    PATTERN_BARS = 2,
    PATTERN_RAMP = 3,
    PATTERN_BITS = 4,
};

bool pattern_on(int select);

// bit identification band width: 2 floor(W / 96) on the cluster, floor(W / 48) on the hud
int bit_band_width(int panel, int width);

// {R, G, B} of active column x, R in bits 23..16; every row is the same. Off
// gives 0, because the picture source is then shown instead
uint32_t pattern_pixel(int panel, int width, int select, uint32_t colour, int x);

// bit identification without the cluster's odd-column complement, as the
// pattern would be without it (used to show what the complement catches)
uint32_t plain_bit_pixel(int panel, int width, int x);

Rgb rgb_of(uint32_t value);
uint32_t value_of(Rgb pixel);

// whole active frame of a pattern, before the telltales
Image pattern_frame(int panel, const Raster& raster, int select, uint32_t colour);

// signature of the active output pixels after the overlay: the frame record's
// crc-32 in raster order (cluster pixels x even then x + 1)
uint32_t frame_signature(const Image& panel_picture);

// set when any telltale pixel in the active area has coverage above 0
bool telltale_drawn(const Slot slots[32], const IconStore& icons, int width, int height);

struct Signature {
    uint32_t crc = 0;
    bool drawn = false;
};

// signature of a pattern frame with the telltales drawn over it; slots and
// icons may both be null for a frame with no telltale
Signature pattern_signature(int panel, const Raster& raster, int select, uint32_t colour,
                            const Slot* slots = nullptr, const IconStore* icons = nullptr);

// signature engine beat by beat, as out_signature takes it: data[23:0] is the
// first pixel of the beat, data[47:24] the second on the cluster
struct SignatureEngine {
    uint32_t crc = 0xFFFFFFFFu;
    void beat(uint64_t data, int pixels);
    uint32_t value() const { return crc ^ 0xFFFFFFFFu; }
};

// frame sources of the signature set
enum FrameSource { SOURCE_BLACK = 0, SOURCE_LIVE = 1, SOURCE_HOLD = 2, SOURCE_LIMP = 3, SOURCE_PATTERN = 4 };

// sig_data[52:0] = {complete, drawn, source[2:0], frame[15:0], crc[31:0]}
uint64_t signature_set(uint32_t crc, int frame, int source, bool drawn, bool complete);

// link wiring between the transmitters and the panel: received lane i of link
// l is transmitted lane lane[l][i] of link link[l][i], bit reversed when set
struct LinkWiring {
    int link[2][4];
    int lane[2][4];
    bool reversed[2][4];
    LinkWiring();
};

// lane words {lane 3, lane 2, lane 1, lane 0}, 7 bits each, bit 6 sent first
uint32_t vesa_lanes(bool de, bool hs, bool vs, uint32_t rgb);
// {de, vs, hs, rgb} from four lane words (the reserved bit is ignored)
uint32_t vesa_panel(uint32_t lanes);

struct ReceivedPicture {
    Image picture;
    long control_errors = 0;   // active pixels whose de, hs or vs arrive wrong
};

// active picture as the panel receives it: lvds_tx serializes every pixel,
// even and odd cluster pixels on links A and B, and the wiring routes lanes
ReceivedPicture receive_picture(int panel, const Image& sent, const LinkWiring& wiring);

}
