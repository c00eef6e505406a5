#include "image.h"
#include "limp.h"

#include <cstdio>
#include <cstring>
#include <string>

using namespace cdb;

namespace {

int usage()
{
    std::fprintf(stderr,
                 "usage: limp_stream [--raster full|ci|wide] [--decoded OUT.ppm] PANEL INDEX PICTURE.ppm STREAM.bin\n"
                 "PANEL is cluster or hud, INDEX the target limp index 0 or 1\n");
    return 2;
}

int raster_of(const std::string& name)
{
    return name == "full" ? 0 : name == "ci" ? 1 : name == "wide" ? 2 : -1;
}

}

int main(int argc, char** argv)
{
    int raster = 0;
    std::string decoded_path;
    int arg = 1;
    while (arg + 1 < argc && argv[arg][0] == '-') {
        if (std::strcmp(argv[arg], "--raster") == 0)
            raster = raster_of(argv[arg + 1]);
        else if (std::strcmp(argv[arg], "--decoded") == 0)
            decoded_path = argv[arg + 1];
        else
            return usage();
        arg += 2;
    }
    if (argc - arg != 4 || raster < 0)
        return usage();

    std::string panel_name = argv[arg];
    int panel = panel_name == "cluster" ? LIMP_CLUSTER : panel_name == "hud" ? LIMP_HUD : -1;
    std::string index_name = argv[arg + 1];
    int index = index_name == "0" ? 0 : index_name == "1" ? 1 : -1;
    if (panel < 0 || index < 0)
        return usage();

    LimpGeometry geometry = limp_geometry(panel, raster);
    Image picture;
    std::string error;
    if (!read_ppm(argv[arg + 2], picture, &error)) {
        std::fprintf(stderr, "limp_stream: %s\n", error.c_str());
        return 1;
    }
    if (picture.width != geometry.width || picture.height != geometry.lines) {
        std::fprintf(stderr, "limp_stream: %s is %d x %d, the %s panel is %d x %d\n", argv[arg + 2], picture.width,
                     picture.height, panel_name.c_str(), geometry.width, geometry.lines);
        return 1;
    }

    LimpStream stream = limp_stream(panel, raster, index, picture.pixels);
    if (stream.bytes.size() != geometry.stream_bytes()) {
        std::fprintf(stderr, "limp_stream: no stream for %s index %d\n", panel_name.c_str(), index);
        return 1;
    }

    FILE* out = std::fopen(argv[arg + 3], "wb");
    if (!out || std::fwrite(stream.bytes.data(), 1, stream.bytes.size(), out) != stream.bytes.size() ||
        std::fclose(out) != 0) {
        std::fprintf(stderr, "limp_stream: cannot write %s\n", argv[arg + 3]);
        return 1;
    }

    Image decoded;
    decoded.width = geometry.width;
    decoded.height = geometry.lines;
    decoded.pixels = stream.decoded;
    if (!decoded_path.empty() && !write_ppm(decoded_path, decoded)) {
        std::fprintf(stderr, "limp_stream: cannot write %s\n", decoded_path.c_str());
        return 1;
    }

    // line budget, from the encoder's own count
    int budget_bits = 16 * geometry.budget;
    int most = 0, over = 0;
    for (const LineStats& s : stream.stats) {
        most = s.bits_used > most ? s.bits_used : most;
        over += s.bits_used > budget_bits;
    }

    std::printf("panel %s\n", panel_name.c_str());
    std::printf("index %d\n", index);
    std::printf("code %d\n", 2 + index);
    std::printf("bytes %zu\n", stream.bytes.size());
    std::printf("crc32 0x%08X\n", stream.crc32);
    std::printf("psnr %.2f\n", psnr(picture, decoded));
    std::printf("lines %zu\n", stream.stats.size());
    std::printf("most bits %d of %d\n", most, budget_bits);
    std::printf("over budget %d\n", over);
    return 0;
}
