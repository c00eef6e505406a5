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

    // one common delay centres the pins in the bench's range. a pin's transport delay must
    // stay positive and below one bit with the bench's lane jitter (three sigma of 15 ps),
    // because a longer transport delay loses edges in the simulator
    double low = 1e9, high = -1e9;
    for (int link = 0; link < 2; link++)
        for (int lane = 0; lane < 5; lane++) {
            low = std::min(low, skew[link][lane]);
            high = std::max(high, skew[link][lane]);
        }
    const double jitter_ps = 45;
    const double edge_ps = jitter_ps + 5;
    double common = (bit_ps - low - high) / 2;
    long delay[2][5] = {};
    int bits[2][5] = {};
    if (low + common < edge_ps || high + common > bit_ps - edge_ps) {
        // a span wider than the bench's range: the late pins take whole bits of delay in the
        // serializer (as the bench's lane 0/1 budget set does) and the rest as transport
        // delay. the common delay is the one that leaves every pin's transport delay
        // furthest from the range's ends; each pin excludes 2 * edge_ps of it, ten pins
        // never the whole bit
        double best_margin = -1;
        for (int step = 0; step < 1000; step++) {
            double trial = edge_ps - low + step * bit_ps / 1000;
            double margin = 1e9;
            for (int link = 0; link < 2; link++)
                for (int lane = 0; lane < 5; lane++) {
                    double total = trial + skew[link][lane];
                    double frac = total - std::floor((total - edge_ps) / bit_ps) * bit_ps;
                    margin = std::min({margin, frac - edge_ps, bit_ps - edge_ps - frac});
                }
            if (margin > best_margin) {
                best_margin = margin;
                common = trial;
            }
        }
        if (best_margin < 0) {
            std::fprintf(stderr, "skews of seed %llu span %.0f ps: no common delay fits the bench\n",
                         (unsigned long long)seed, high - low);
            return 1;
        }
    }
    for (int link = 0; link < 2; link++)
        for (int lane = 0; lane < 5; lane++) {
            double total = common + skew[link][lane];
            bits[link][lane] = (int)std::floor((total - edge_ps) / bit_ps);
            delay[link][lane] = std::lround(total - bits[link][lane] * bit_ps);
        }
    for (int link = 0; link < 2; link++)
        for (int lane = 0; lane < 5; lane++) {
            std::printf("+%c%d=%ld ", link ? 'b' : 'a', lane, delay[link][lane]);
            if (bits[link][lane])
                std::printf("+bits_%c%d=%d ", link ? 'b' : 'a', lane, bits[link][lane]);
        }
    std::printf("\n");
    return 0;
}
