#include "bridge.h"
#include "bringup.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

using namespace cdb;

namespace {

int usage()
{
    std::fprintf(stderr, "usage: bringup_signatures [--raster full|ci] [--colour RRGGBB]\n");
    return 2;
}

const char* pattern_names[5] = {"off", "solid", "bars", "ramp", "bits"};

}

int main(int argc, char** argv)
{
    std::string raster_name = "full";
    uint32_t colour = 0;
    for (int arg = 1; arg < argc; arg += 2) {
        if (arg + 1 >= argc)
            return usage();
        if (std::strcmp(argv[arg], "--raster") == 0) {
            raster_name = argv[arg + 1];
        } else if (std::strcmp(argv[arg], "--colour") == 0) {
            char* end = nullptr;
            unsigned long value = std::strtoul(argv[arg + 1], &end, 16);
            if (*end != 0 || value > 0xFFFFFF)
                return usage();
            colour = uint32_t(value);
        } else {
            return usage();
        }
    }
    if (raster_name != "full" && raster_name != "ci")
        return usage();
    bool ci = raster_name == "ci";

    // no telltale drawn, so the set reads drawn 0, source 4, complete 1
    std::printf("raster %s colour %06X\n", raster_name.c_str(), colour);
    for (int panel = 0; panel < 2; panel++) {
        Raster raster = panel == BRINGUP_CLUSTER ? cluster_raster(ci) : hud_raster(ci);
        const char* name = panel == BRINGUP_CLUSTER ? "cluster" : "hud";
        for (int select = PATTERN_SOLID; select <= PATTERN_BITS; select++) {
            Signature signature = pattern_signature(panel, raster, select, colour);
            std::printf("%-7s %4dx%-3d pattern %d %-5s crc 0x%08X\n", name, raster.width, raster.height, select,
                        pattern_names[select], signature.crc);
        }
    }
    return 0;
}
