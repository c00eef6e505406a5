#include "image.h"

#include <cmath>
#include <cstdio>

namespace cdb {

namespace {

bool read_token(FILE* f, int& value)
{
    int ch = std::fgetc(f);
    while (ch == '#' || ch == ' ' || ch == '\n' || ch == '\r' || ch == '\t') {
        if (ch == '#')
            while (ch != '\n' && ch != EOF)
                ch = std::fgetc(f);
        ch = std::fgetc(f);
    }
    if (ch < '0' || ch > '9')
        return false;
    value = 0;
    while (ch >= '0' && ch <= '9') {
        value = value * 10 + (ch - '0');
        ch = std::fgetc(f);
    }
    return true;
}

}

bool read_ppm(const std::string& path, Image& image, std::string* error)
{
    auto fail = [&](const char* why) {
        if (error)
            *error = path + ": " + why;
        return false;
    };
    FILE* f = std::fopen(path.c_str(), "rb");
    if (!f)
        return fail("cannot open");
    int maxval = 0;
    bool ok = std::fgetc(f) == 'P' && std::fgetc(f) == '6' && read_token(f, image.width) &&
              read_token(f, image.height) && read_token(f, maxval) && maxval == 255;
    if (!ok) {
        std::fclose(f);
        return fail("not a binary 8-bit ppm");
    }
    image.pixels.resize(size_t(image.width) * image.height);
    size_t bytes = image.pixels.size() * 3;
    size_t got = std::fread(image.pixels.data(), 1, bytes, f);
    std::fclose(f);
    if (got != bytes)
        return fail("short pixel data");
    return true;
}

bool write_ppm(const std::string& path, const Image& image)
{
    FILE* f = std::fopen(path.c_str(), "wb");
    if (!f)
        return false;
    std::fprintf(f, "P6\n%d %d\n255\n", image.width, image.height);
    std::fwrite(image.pixels.data(), 1, image.pixels.size() * 3, f);
    return std::fclose(f) == 0;
}

double squared_error(const Image& a, const Image& b)
{
    double sum = 0;
    for (size_t i = 0; i < a.pixels.size(); i++) {
        int dr = a.pixels[i].r - b.pixels[i].r;
        int dg = a.pixels[i].g - b.pixels[i].g;
        int db = a.pixels[i].b - b.pixels[i].b;
        sum += double(dr * dr + dg * dg + db * db);
    }
    return sum;
}

double psnr(const Image& a, const Image& b)
{
    double mse = squared_error(a, b) / (3.0 * double(a.pixels.size()));
    if (mse == 0)
        return 99.0;
    return 10.0 * std::log10(255.0 * 255.0 / mse);
}

}
