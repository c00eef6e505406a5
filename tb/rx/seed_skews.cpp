// prints the cluster lane skews of one seed as plusargs of the skew bench. the draw repeats
// PanelSource::set_skew and is compared with the testbench's own printout, so a change of the
// draw there stops the run
#include "lvds.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: %s seed\n", argv[0]);
        return 2;
    }
    uint64_t seed = std::strtoull(argv[1], nullptr, 10);
    tb::Raster raster = tb::raster_for(tb::CLUSTER, true);
    double bit_ps = 1e6 / (raster.link_mhz * 7.0);

    tb::Rng rng(seed * 31 + tb::CLUSTER + 5);
    auto draw = [&](int link, int lane) {
        return (rng.uniform() * 2 - 1) * tb::skew_draw_ns(tb::CLUSTER, link, lane) * 1000;
    };
    double skew[2][5] = {};

    // link a: lanes 2 and 3 about their middle, lanes 0 and 1 against it
    double middle = (rng.uniform() * 2 - 1) * 0.25 * bit_ps;
    double half = draw(0, 2);
    skew[0][2] = middle + half;
    skew[0][3] = middle - half;
    for (int lane = 0; lane < 2; lane++)
        skew[0][lane] = middle + draw(0, lane);

    // link b: every data lane against its own clock lane, 0.3 bit late
    skew[1][4] = 0.3 * bit_ps;
    for (int lane = 0; lane < 4; lane++)
        skew[1][lane] = skew[1][4] + draw(1, lane);

    std::string mine;
    for (int link = 0; link < 2; link++) {
        mine += link ? " link B" : " link A";
        for (int lane = 0; lane < 5; lane++)
            mine += tb::fmt(" %+.2f", skew[link][lane] / bit_ps);
    }
    tb::PanelSource source(tb::CLUSTER, raster, seed);
    if (mine != source.skews()) {
        std::fprintf(stderr, "skew draw differs from the testbench:%s against%s\n", mine.c_str(),
                     source.skews().c_str());
        return 1;
    }

    // one common delay centres the pins in the bench's range. a pin delay must stay positive
    // and below one bit with the bench's lane jitter (three sigma of 15 ps), because a longer
    // transport delay loses edges in the simulator
    double low = 1e9, high = -1e9;
    for (int link = 0; link < 2; link++)
        for (int lane = 0; lane < 5; lane++) {
            low = std::min(low, skew[link][lane]);
            high = std::max(high, skew[link][lane]);
        }
    double common = (bit_ps - low - high) / 2;
    const double jitter_ps = 45;
    if (low + common < jitter_ps + 5 || high + common > bit_ps - jitter_ps - 5) {
        std::fprintf(stderr, "skews of seed %llu span %.0f ps, more than the skew bench takes (%.0f ps)\n",
                     (unsigned long long)seed, high - low, bit_ps - 2 * jitter_ps - 10);
        return 1;
    }
    for (int link = 0; link < 2; link++)
        for (int lane = 0; lane < 5; lane++)
            std::printf("+%c%d=%ld ", link ? 'b' : 'a', lane, std::lround(common + skew[link][lane]));
    std::printf("\n");
    return 0;
}
