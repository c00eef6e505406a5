#include "bridge.h"
#include "image.h"
#include "limp.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iterator>
#include <map>
#include <sstream>
#include <string>
#include <vector>

using namespace cdb;

namespace {

// memory chapter layout, word addresses in each bank
struct Layout {
    const char* panel;
    const char* raster;
    int lines, record, bank_slices;
    uint32_t base[2];
    size_t stream_bytes;
};

const Layout layouts[] = {
    {"cluster", "full", 720, 241, 2, {1048576, 1549696}, 1388160},
    {"hud", "full", 480, 321, 1, {1395616, 1896736}, 616320},
    {"cluster", "ci", 32, 17, 2, {1048576, 1549696}, 4352},
    {"hud", "ci", 32, 17, 1, {1395616, 1896736}, 2176},
};

const Layout* layout_of(const std::string& panel, const std::string& raster)
{
    for (const Layout& l : layouts)
        if (panel == l.panel && raster == l.raster)
            return &l;
    return nullptr;
}

// buffers that a limp-home buffer must not touch, full size
struct Span {
    const char* name;
    uint32_t first, words;
};

const Span spans[] = {
    {"cluster normal 0", 0, 347040},          {"cluster normal 1", 347040, 347040},
    {"hud normal 0", 694080, 154080},         {"hud normal 1", 848160, 154080},
    {"cluster limp-home 0", 1048576, 347040}, {"hud limp-home 0", 1395616, 154080},
    {"cluster limp-home 1", 1549696, 347040}, {"hud limp-home 1", 1896736, 154080},
};

struct Failures {
    std::map<std::string, int> kinds;
    int printed = 0;
    void fail(const std::string& kind, const std::string& what)
    {
        if (kinds[kind]++ < 3 && printed < 40) {
            std::printf("  error: %s: %s\n", kind.c_str(), what.c_str());
            printed++;
        }
    }
    int total() const
    {
        int n = 0;
        for (auto& k : kinds)
            n += k.second;
        return n;
    }
};

std::string format(const char* f, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* f, ...)
{
    char text[512];
    va_list ap;
    va_start(ap, f);
    std::vsnprintf(text, sizeof text, f, ap);
    va_end(ap);
    return text;
}

// table-driven, so it does not share code with the model's bitwise crc
uint32_t stream_crc32(const std::vector<uint8_t>& bytes)
{
    static uint32_t table[256];
    if (!table[1])
        for (uint32_t n = 0; n < 256; n++) {
            uint32_t c = n << 24;
            for (int k = 0; k < 8; k++)
                c = c & 0x80000000u ? (c << 1) ^ 0x04C11DB7u : c << 1;
            table[n] = c;
        }
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t b : bytes)
        crc = (crc << 8) ^ table[(crc >> 24) ^ b];
    return crc;
}

// crc16_word of the rtl, word by word from bit 15
uint16_t line_crc(uint16_t seed, const uint16_t* words, int count)
{
    uint16_t c = seed;
    for (int n = 0; n < count; n++)
        for (int i = 15; i >= 0; i--) {
            uint16_t shifted = uint16_t(c << 1);
            c = ((c >> 15) ^ (words[n] >> i)) & 1 ? uint16_t(shifted ^ 0x1021) : shifted;
        }
    return c;
}

// seed bits: 15:12 seq, 11 code bit 0, 10 code bit 1, 9:0 line
uint16_t seed_of(int code, int line)
{
    uint16_t seed = 0;
    if (code & 1)
        seed |= 0x0800;
    if (code & 2)
        seed |= 0x0400;
    return uint16_t(seed | (line & 0x3FF));
}

bool read_file(const std::string& path, std::vector<uint8_t>& bytes)
{
    std::ifstream in(path, std::ios::binary);
    if (!in)
        return false;
    bytes.assign(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
    return true;
}

// the host command's report, key then value
bool read_report(const std::string& path, std::map<std::string, std::string>& report)
{
    std::ifstream in(path);
    if (!in)
        return false;
    std::string text;
    while (std::getline(in, text)) {
        size_t cut = text.rfind(' ');
        if (cut == std::string::npos)
            return false;
        std::string key = text.substr(0, cut);
        if (key.rfind("most bits", 0) == 0) {
            report["most bits"] = text.substr(10);
            continue;
        }
        report[key] = text.substr(cut + 1);
    }
    return true;
}

struct Result {
    double psnr = 0;
    int most_bits = 0, budget_bits = 0, lines = 0;
    uint32_t crc32 = 0;
};

// returns false when the inputs cannot be read, which is never a pass
bool check_stream(const std::string& panel, const std::string& raster, int index, const std::string& picture_path,
                  const std::string& stream_path, const std::string& report_path, Failures& failures, Result& result)
{
    const Layout* layout = layout_of(panel, raster);
    if (!layout || (index != 0 && index != 1)) {
        std::printf("  error: no layout for %s %s index %d\n", panel.c_str(), raster.c_str(), index);
        return false;
    }
    int panel_code = panel == "cluster" ? LIMP_CLUSTER : LIMP_HUD;
    bool ci = raster == "ci";
    Raster frame = panel_code == LIMP_CLUSTER ? cluster_raster(ci) : hud_raster(ci);

    Image picture;
    std::string error;
    std::vector<uint8_t> bytes;
    std::map<std::string, std::string> report;
    if (!read_ppm(picture_path, picture, &error)) {
        std::printf("  error: %s\n", error.c_str());
        return false;
    }
    if (!read_file(stream_path, bytes)) {
        std::printf("  error: cannot read %s\n", stream_path.c_str());
        return false;
    }
    if (!read_report(report_path, report) || !report.count("crc32") || !report.count("bytes") ||
        !report.count("psnr") || !report.count("over budget") || !report.count("index")) {
        std::printf("  error: %s is not a whole report of the host command\n", report_path.c_str());
        return false;
    }
    if (picture.width != frame.width || picture.height != frame.height) {
        std::printf("  error: %s is %d x %d\n", picture_path.c_str(), picture.width, picture.height);
        return false;
    }

    // size, report and stream crc-32
    if (bytes.size() != layout->stream_bytes)
        failures.fail("size", format("%zu bytes, the %s %s stream has %zu", bytes.size(), panel.c_str(),
                                     raster.c_str(), layout->stream_bytes));
    if (report["bytes"] != std::to_string(bytes.size()))
        failures.fail("size", format("report gives %s bytes, the file has %zu", report["bytes"].c_str(), bytes.size()));
    if (report["index"] != std::to_string(index))
        failures.fail("report", format("report is of index %s", report["index"].c_str()));
    uint32_t crc = stream_crc32(bytes);
    result.crc32 = crc;
    if (report["crc32"] != format("0x%08X", crc))
        failures.fail("stream-crc", format("crc-32 of the file is 0x%08X, the report gives %s", crc,
                                           report["crc32"].c_str()));
    if (report["over budget"] != "0")
        failures.fail("budget", "report has lines over budget");
    if (bytes.size() != layout->stream_bytes)
        return true;

    // geometry and word addresses of the model against the layout table
    LimpGeometry g = limp_geometry(panel_code, ci ? 1 : 0);
    if (g.lines != layout->lines || g.record != layout->record || g.bank_slices != layout->bank_slices ||
        g.base[0] != layout->base[0] || g.base[1] != layout->base[1] || g.stream_bytes() != layout->stream_bytes ||
        g.width != frame.width || g.slices != frame.slices || g.record != frame.record_words())
        failures.fail("geometry", "limp_geometry differs from the layout");

    std::vector<uint16_t> words(bytes.size() / 2);
    for (size_t n = 0; n < words.size(); n++)
        words[n] = uint16_t(bytes[2 * n] << 8 | bytes[2 * n + 1]);

    // the words of the two banks alternate in the stream
    std::vector<uint16_t> bank_image[2];
    for (size_t n = 0; n < words.size(); n++)
        bank_image[n & 1].push_back(words[n]);
    std::vector<uint32_t> addresses = limp_word_addresses(g, index);
    if (addresses.size() != words.size())
        failures.fail("address", "limp_word_addresses has the wrong count");

    // records by their sram address: bank A holds the first half of the slices
    const int budget = layout->record - 1;
    const int code = 2 + index;
    const uint32_t base = layout->base[index];
    StoredFrame stored = encode_frame(frame, picture);
    int bad_lines_before = failures.kinds["line-crc"] + failures.kinds["decode"];
    Image decoded = black_frame(frame);
    std::vector<Rgb> line(size_t(frame.slice_width()));
    int budget_bits = 16 * budget;
    result.budget_bits = budget_bits;
    result.lines = frame.height * frame.slices;

    for (int s = 0; s < frame.slices; s++) {
        int bank = s / layout->bank_slices;
        SliceState decoder;
        decoder.reset(frame.slice_width());
        for (int l = 0; l < frame.height; l++) {
            uint32_t address = base + uint32_t(l * layout->bank_slices * layout->record) +
                               uint32_t((s % layout->bank_slices) * layout->record);
            size_t position = address - base;
            const uint16_t* record = bank_image[bank].data() + position;
            std::string where = format("index %d slice %d line %d", index, s, l);

            for (int w = 0; w < layout->record; w += layout->record - 1) {
                size_t offset = 2 * (position + w) + size_t(bank);
                LimpAddress a = limp_word_address(g, index, offset);
                if (a.bank != bank || a.address != address + uint32_t(w) ||
                    (offset < addresses.size() && addresses[offset] != a.address))
                    failures.fail("address", where + format(" word %d at bank %d address %u", w, a.bank, a.address));
            }

            uint16_t expected = line_crc(seed_of(code, l), record, budget);
            if (record[budget] != expected)
                failures.fail("line-crc", where + format(": crc word 0x%04X, seed 0x%04X gives 0x%04X", record[budget],
                                                         seed_of(code, l), expected));

            if (!std::equal(record, record + budget, stored.line(l, s)))
                failures.fail("record", where + ": data words differ from the encoder's");

            if (!decode_line(frame.slice_width(), l, record, decoder, line.data()))
                failures.fail("decode", where + ": not a legal line");
            std::copy(line.begin(), line.end(), decoded.row(l) + s * frame.slice_width());

            const LineStats& stats = stored.stats[size_t(l) * frame.slices + s];
            result.most_bits = std::max(result.most_bits, stats.bits_used);
            if (stats.bits_used > budget_bits)
                failures.fail("budget", where + format(": %d bits", stats.bits_used));
        }
    }

    // the decoded stream against the model's encode and decode of the picture
    Image reference = decode_frame(stored);
    if (decoded.pixels.size() != reference.pixels.size() ||
        std::memcmp(decoded.pixels.data(), reference.pixels.data(), decoded.pixels.size() * sizeof(Rgb)) != 0)
        failures.fail("picture", "decoded stream differs from the encode and decode of the picture");

    LimpCheck check = limp_decode(panel_code, ci ? 1 : 0, index, bytes);
    bool bad_lines = failures.kinds["line-crc"] + failures.kinds["decode"] > bad_lines_before;
    if (check.ok() == bad_lines ||
        check.decoded.size() != decoded.pixels.size() ||
        std::memcmp(check.decoded.data(), decoded.pixels.data(), decoded.pixels.size() * sizeof(Rgb)) != 0)
        failures.fail("limp-decode", format("limp_decode gives %d crc errors and %d illegal lines", check.crc_errors,
                                            check.illegal_lines));

    result.psnr = psnr(picture, decoded);
    if (report["psnr"] != format("%.2f", result.psnr))
        failures.fail("report", format("report gives psnr %s, the decoded stream %.2f", report["psnr"].c_str(),
                                       result.psnr));
    return true;
}

// limp-home buffers clear of each other and of the normal buffers, inside 2^21 words
void check_map(Failures& failures)
{
    const int count = int(sizeof spans / sizeof spans[0]);
    for (int a = 0; a < count; a++) {
        if (spans[a].first + spans[a].words > (1u << 21))
            failures.fail("map", format("%s ends past the bank", spans[a].name));
        for (int b = a + 1; b < count; b++)
            if (spans[a].first < spans[b].first + spans[b].words && spans[b].first < spans[a].first + spans[a].words)
                failures.fail("map", format("%s overlaps %s", spans[a].name, spans[b].name));
    }
    for (int panel = 0; panel < 2; panel++)
        for (int index = 0; index < 2; index++) {
            LimpGeometry g = limp_geometry(panel, 0);
            const Span& span = spans[4 + 2 * index + panel];
            if (g.base[index] != span.first || g.bank_words() != span.words)
                failures.fail("map", format("limp_geometry of %s", span.name));
        }
    if (limp_line_seed(0, 2, 719) != 0x06CF || limp_line_seed(0, 3, 0) != 0x0C00 ||
        limp_line_seed(5, 1, 3) != line_crc_seed(5, 1, 3) || limp_line_seed(9, 0, 479) != line_crc_seed(9, 0, 479))
        failures.fail("seed", "limp_line_seed layout");
}

int usage()
{
    std::fprintf(stderr, "usage: test_limp PICTURES.txt DIR\n"
                         "       test_limp --expect KIND PANEL RASTER INDEX PICTURE.ppm STREAM.bin REPORT.txt\n");
    return 2;
}

}

int main(int argc, char** argv)
{
    // a bad stream that must be caught, with the failure it must give
    if (argc == 9 && std::strcmp(argv[1], "--expect") == 0) {
        Failures failures;
        Result result;
        if (!check_stream(argv[3], argv[4], std::atoi(argv[5]), argv[6], argv[7], argv[8], failures, result))
            return 2;
        bool caught = failures.kinds[argv[2]] > 0;
        std::printf("test_limp: %s %s\n", argv[7], caught ? "fails as expected" : "is not caught");
        return caught ? 0 : 1;
    }
    if (argc != 3)
        return usage();

    Failures failures;
    check_map(failures);

    std::ifstream list(argv[1]);
    if (!list) {
        std::printf("test_limp: cannot read %s\n", argv[1]);
        return 2;
    }
    std::string text;
    int streams = 0;
    std::printf("%-20s %-5s %-10s %8s %9s %6s\n", "picture", "index", "crc-32", "bytes", "psnr (dB)", "bits");
    while (std::getline(list, text)) {
        if (text.empty() || text[0] == '#')
            continue;
        std::istringstream fields(text);
        std::string name, kind, panel, raster;
        if (!(fields >> name >> kind >> panel >> raster)) {
            std::printf("test_limp: bad line in %s: %s\n", argv[1], text.c_str());
            return 2;
        }
        std::string stem = std::string(argv[2]) + "/" + name;
        for (int index = 0; index < 2; index++) {
            std::string base = stem + "-" + std::to_string(index);
            Result result;
            if (!check_stream(panel, raster, index, stem + ".ppm", base + ".bin", base + ".txt", failures, result))
                return 2;
            std::printf("%-20s %-5d 0x%08X %8zu %9.2f %d/%d\n", name.c_str(), index, result.crc32,
                        layout_of(panel, raster)->stream_bytes, result.psnr, result.most_bits, result.budget_bits);
            streams++;
        }
    }

    for (auto& k : failures.kinds)
        if (k.second)
            std::printf("test_limp: %d %s failures\n", k.second, k.first.c_str());
    std::printf("test_limp: %d streams, %d failures\n", streams, failures.total());
    return streams > 0 && failures.total() == 0 ? 0 : 1;
}
