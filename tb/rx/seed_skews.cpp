// cluster lane skews that the top-level testbench draws for one seed, as plusargs of the
// skew bench with 1 ns added to every pin. the draw repeats PanelSource::set_skew, and the
// result is compared with the testbench's own printout, so a change there stops the run
#include "lvds.h"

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
    double skew[2][5];
    for (int link = 0; link < 2; link++)
        for (int lane = 0; lane < 5; lane++) {
            double s = lane == 4 ? 0.0 : (rng.uniform() * 2 - 1) * 0.25;
            skew[link][lane] = s * bit_ps + (link == 1 ? 0.3 * bit_ps : 0.0);
        }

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

    for (int link = 0; link < 2; link++)
        for (int lane = 0; lane < 5; lane++)
            std::printf("+%c%d=%ld ", link ? 'b' : 'a', lane, std::lround(1000 + skew[link][lane]));
    std::printf("\n");
    return 0;
}
