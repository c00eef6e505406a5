#pragma once

#include "codec.h"

#include <string>
#include <vector>

namespace cdb {

struct Image {
    int width = 0, height = 0;
    std::vector<Rgb> pixels;

    Rgb* row(int y) { return pixels.data() + size_t(y) * width; }
    const Rgb* row(int y) const { return pixels.data() + size_t(y) * width; }
};

bool read_ppm(const std::string& path, Image& image, std::string* error = nullptr);
bool write_ppm(const std::string& path, const Image& image);

// squared error over r, g and b, and the psnr at peak 255 (99 dB when equal)
double squared_error(const Image& a, const Image& b);
double psnr(const Image& a, const Image& b);

}
