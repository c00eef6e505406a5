#include "bridge.h"
#include "codec_params.h"
#include "schedule.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

using namespace cdb;

namespace {

int passed = 0, failed = 0;

void check(bool condition, const std::string& name)
{
    if (condition) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL %s\n", name.c_str());
    }
}

bool same(const Rgb& a, const Rgb& b) { return a.r == b.r && a.g == b.g && a.b == b.b; }

bool same_row(const Rgb* a, const Rgb* b, int width)
{
    for (int i = 0; i < width; i++)
        if (!same(a[i], b[i]))
            return false;
    return true;
}

Image make_image(int width, int height)
{
    Image image;
    image.width = width;
    image.height = height;
    image.pixels.assign(size_t(width) * height, Rgb{0, 0, 0});
    return image;
}

// crc known answers

void test_crc()
{
    const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    check((crc32_bytes(0xFFFFFFFFu, digits, 9) ^ 0xFFFFFFFFu) == 0xFC891918u, "crc-32 of 123456789");
    check(crc16_bytes(0xFFFF, digits, 9) == 0x29B1, "crc-16/ccitt-false of 123456789");

    const uint16_t words[] = {0x3132, 0x3334, 0x3536, 0x3738};
    const uint8_t bytes[] = {0x31, 0x32, 0x33, 0x34, 0x35, 0x36, 0x37, 0x38};
    check(crc16_words(0xFFFF, words, 4) == crc16_bytes(0xFFFF, bytes, 8), "crc-16 by words equals by bytes");
    check(line_crc_seed(0xA, 1, 0x123) == 0xA923, "line crc seed packing");

    FrameRecord record;
    record.counter = 0x01020304u;
    record.crc32 = 0xDEADBEEFu;
    uint8_t raw[15];
    record_bytes(record, raw);
    FrameRecord parsed;
    check(parse_record(raw, parsed) && parsed.counter == record.counter && parsed.crc32 == record.crc32,
          "frame record round trip");
    check(raw[0] == 0x5A && raw[3] == 0xA5 && raw[4] == 0x01 && raw[14] == 0, "frame record byte order");
    raw[5] ^= 0x10;
    check(!parse_record(raw, parsed), "frame record with a flipped bit is not valid");
}

// worst(q) from the residual ranges, computed here apart from the generator

void test_params()
{
    auto bits = [](int v) {
        int n = 1;
        while (v < -(1 << (n - 1)) || v > (1 << (n - 1)) - 1)
            n++;
        return n;
    };
    auto quant = [](int e, int s) {
        if (s == 0)
            return e;
        int m = (std::abs(e) + (1 << (s - 1))) >> s;
        return e < 0 ? -m : m;
    };
    bool ok = true;
    for (int qp = 0; qp <= QP_MAX; qp++) {
        int ny = 0, nc = 0;
        for (int e = -255; e <= 255; e++)
            ny = std::max(ny, bits(quant(e, SHIFT_Y[qp])));
        for (int e = -510; e <= 510; e++)
            nc = std::max(nc, bits(quant(e, SHIFT_C[qp])));
        ok = ok && ny == NMAX_Y[qp] && nc == NMAX_C[qp] && WORST[qp] == 21 + 4 * (ny + 2 * nc);
    }
    check(ok && WORST[QP_RESERVE] == 17, "worst(q) table from the ranges");
}

// hand-computed lines, slice width 32

void test_known_answers()
{
    const int width = 32;
    std::vector<uint16_t> words(line_words(width) + 2, 0xA5A5);
    LineStats stats;

    // the expected values hold for the committed constants only
    // flat grey on a restart line, where every residual is zero and groups 1,
    // 3, 5 and 7 fall to reserve because 8W leaves no room for two worst groups
    std::vector<Rgb> flat(width, Rgb{128, 128, 128});
    SliceState state;
    state.reset(width);
    encode_line(width, 0, flat.data(), state, words.data(), &stats);
    bool zero = true;
    for (int i = 0; i < line_words(width); i++)
        zero = zero && words[i] == 0;
    check(zero, "flat line words are all zero");
    check(stats.bits_used == 80 && stats.groups_reserve == 4, "flat line uses 80 bits and 4 reserve groups");
    check(words[line_words(width)] == 0xA5A5 && words[line_words(width) + 1] == 0xA5A5,
          "encoder writes exactly 8W bits");

    // grey ramp 100 + i on a restart line
    std::vector<Rgb> ramp(width);
    for (int i = 0; i < width; i++)
        ramp[i] = Rgb{uint8_t(100 + i), uint8_t(100 + i), uint8_t(100 + i)};
    const uint16_t expected[16] = {0xEA48, 0x2008, 0x0000, 0x0000, 0x1000, 0xE800, 0x2000, 0x3000,
                                   0x0800, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000};
    const int expected_y[32] = {100, 102, 102, 104, 104, 104, 104, 104, 104, 104, 104, 104, 120, 136, 152, 168,
                                120, 72,  24,  0,   128, 255, 255, 255, 127, 0,   0,   0,   128, 255, 255, 255};
    state.reset(width);
    encode_line(width, 0, ramp.data(), state, words.data(), &stats);
    check(std::memcmp(words.data(), expected, sizeof expected) == 0, "ramp line words");
    check(stats.bits_used == 148 && stats.groups_reserve == 7, "ramp line uses 148 bits and 7 reserve groups");

    SliceState decoder;
    decoder.reset(width);
    std::vector<Rgb> out(width);
    bool legal = decode_line(width, 0, expected, decoder, out.data());
    bool match = legal;
    for (int i = 0; i < width; i++)
        match = match && out[i].r == expected_y[i] && out[i].g == expected_y[i] && out[i].b == expected_y[i];
    check(match, "ramp line decodes to the hand-computed values");

    // full width, a colour step on line 1 under a flat grey line 0, which
    // takes MED, an escape up and down in the Co size, and qp falling to 0
    const int full = 480;
    std::vector<Rgb> grey(full, Rgb{128, 128, 128});
    std::vector<Rgb> step = grey;
    step[0] = Rgb{138, 128, 118};
    std::vector<uint16_t> full_words(line_words(full) + 1, 0xA5A5);
    SliceState encoder, full_decoder;
    encoder.reset(full);
    full_decoder.reset(full);
    std::vector<Rgb> full_out(full);
    encode_line(full, 0, grey.data(), encoder, full_words.data(), &stats);
    bool grey_zero = stats.bits_used == 360 && stats.groups_reserve == 0;
    for (int i = 0; i < line_words(full); i++)
        grey_zero = grey_zero && full_words[i] == 0;
    check(grey_zero, "flat full-width line is 360 zero bits");
    decode_line(full, 0, full_words.data(), full_decoder, full_out.data());

    encode_line(full, 1, step.data(), encoder, full_words.data(), &stats);
    bool step_words = full_words[0] == 0x742D && full_words[1] == 0x8038 && full_words[line_words(full)] == 0xA5A5;
    for (int i = 2; i < line_words(full); i++)
        step_words = step_words && full_words[i] == 0;
    check(step_words, "colour step line words");
    check(stats.bits_used == 388 && stats.groups_reserve == 0 && stats.qp_min == 0 && stats.qp_max == 3,
          "colour step line uses 388 bits, qp 3 down to 0");
    check(decode_line(full, 1, full_words.data(), full_decoder, full_out.data()) &&
              same_row(full_out.data(), step.data(), full),
          "colour step line decodes without loss");

    // all ones escape to n = 15, which no step allows
    std::vector<uint16_t> ones(line_words(width), 0xFFFF);
    decoder.reset(width);
    check(!decode_line(width, 0, ones.data(), decoder, out.data()), "all-ones line is not legal");
    std::vector<uint16_t> padded(expected, expected + 16);
    padded[15] = 0x0001;
    decoder.reset(width);
    check(!decode_line(width, 0, padded.data(), decoder, out.data()), "nonzero padding is not legal");
}

// round trips

struct RoundTrip {
    bool reconstruction = true, legal = true, budget = true, exact = true;
    int max_bits = 0, reserve = 0;
};

RoundTrip round_trip(const Raster& raster, const Image& picture)
{
    RoundTrip result;
    const int width = raster.slice_width();
    const int count = line_words(width);
    std::vector<uint16_t> words(count + 1);
    std::vector<Rgb> encoded(width), decoded(width);
    for (int s = 0; s < raster.slices; s++) {
        SliceState encoder, decoder;
        encoder.reset(width);
        decoder.reset(width);
        for (int l = 0; l < raster.height; l++) {
            words[count] = 0x5A5A;
            LineStats stats;
            encode_line(width, l, picture.row(l) + s * width, encoder, words.data(), &stats);
            result.exact = result.exact && words[count] == 0x5A5A;
            result.budget = result.budget && stats.bits_used <= 8 * width;
            result.max_bits = std::max(result.max_bits, stats.bits_used);
            result.reserve += stats.groups_reserve;
            result.legal = decode_line(width, l, words.data(), decoder, decoded.data()) && result.legal;
            reconstructed_line(encoder, encoded.data());
            result.reconstruction = result.reconstruction && same_row(encoded.data(), decoded.data(), width) &&
                                    encoder.y == decoder.y && encoder.co == decoder.co && encoder.cg == decoder.cg;
        }
    }
    return result;
}

void check_round_trip(const std::string& name, const Raster& raster, const Image& picture)
{
    RoundTrip r = round_trip(raster, picture);
    check(r.reconstruction, name + ": encoder reconstruction equals decoder output");
    check(r.legal, name + ": every line legal");
    check(r.budget, name + ": every line within budget");
    check(r.exact, name + ": every record exactly 8W bits");
    std::printf("  %-22s max %4d of %4d bits, %d reserve groups\n", name.c_str(), r.max_bits,
                8 * raster.slice_width(), r.reserve);
}

uint32_t noise_state = 12345;
uint8_t noise()
{
    noise_state = noise_state * 1664525u + 1013904223u;
    return uint8_t(noise_state >> 24);
}

bool render(const std::string& framegen, const std::string& kind, int seed, const std::string& path, Image& image)
{
    std::string command = framegen + " " + kind + " " + std::to_string(seed) + " " + path;
    if (std::system(command.c_str()) != 0)
        return false;
    std::string error;
    if (!read_ppm(path, image, &error)) {
        std::printf("  %s\n", error.c_str());
        return false;
    }
    return true;
}

void test_round_trips(const std::string& framegen, const std::string& scratch)
{
    // the crc pins the frame generator, which is frozen with the frame list
    struct Case {
        const char* kind;
        int seed;
        bool ci, cluster;
        uint32_t crc;
    };
    const Case cases[] = {{"cluster-ci", 1001, true, true, 0xE185D7BA}, {"cluster-ci", 1002, true, true, 0x31D89A54},
                          {"cluster-ci", 1003, true, true, 0x31329619}, {"cluster-ci", 1004, true, true, 0x3B92A0AD},
                          {"hud-ci", 3001, true, false, 0x0A26B60B},    {"hud-ci", 3002, true, false, 0x0369FF4D},
                          {"cluster", 1005, false, true, 0xA13D6B56},   {"hud", 3003, false, false, 0x18F799B5}};
    for (const Case& c : cases) {
        std::string name = std::string(c.kind) + " " + std::to_string(c.seed);
        Image picture;
        bool ok = render(framegen, c.kind, c.seed, scratch + "/" + c.kind + "-" + std::to_string(c.seed) + ".ppm",
                         picture);
        check(ok, name + ": rendered");
        if (!ok)
            continue;
        Raster raster = c.cluster ? cluster_raster(c.ci) : hud_raster(c.ci);
        check(picture.width == raster.width && picture.height == raster.height, name + ": raster size");
        check(picture_crc32(picture) == c.crc, name + ": frame unchanged");
        if (picture.width == raster.width && picture.height == raster.height)
            check_round_trip(name, raster, picture);
    }

    // noise is the worst case for the budget
    for (bool ci : {true, false}) {
        Raster raster = cluster_raster(ci);
        Image picture = make_image(raster.width, ci ? raster.height : 64);
        for (Rgb& p : picture.pixels)
            p = Rgb{noise(), noise(), noise()};
        raster.height = picture.height;
        check_round_trip(ci ? "noise ci" : "noise full width", raster, picture);
    }
    Raster raster = hud_raster(false);
    Image stripes = make_image(raster.width, 48);
    for (int y = 0; y < stripes.height; y++)
        for (int x = 0; x < stripes.width; x++)
            stripes.row(y)[x] = ((x + y) & 1) ? Rgb{255, 0, 255} : Rgb{0, 255, 0};
    raster.height = stripes.height;
    check_round_trip("checkerboard hud", raster, stripes);
}

// corrupted records decode without a fault, and most are caught
void test_corruption()
{
    const int width = 480;
    std::vector<Rgb> line(width);
    for (int i = 0; i < width; i++)
        line[i] = Rgb{uint8_t(i), uint8_t(255 - i / 2), uint8_t((i * 7) & 255)};
    std::vector<uint16_t> words(line_words(width));
    SliceState encoder;
    encoder.reset(width);
    encode_line(width, 0, line.data(), encoder, words.data(), nullptr);

    int caught = 0, trials = 300;
    std::vector<Rgb> out(width);
    for (int t = 0; t < trials; t++) {
        std::vector<uint16_t> bad = words;
        for (int k = 0; k < 4; k++)
            bad[noise() % bad.size()] ^= uint16_t(noise() << 8 | noise());
        SliceState decoder;
        decoder.reset(width);
        caught += !decode_line(width, 0, bad.data(), decoder, out.data());
    }
    std::printf("  corrupted lines: %d of %d not legal\n", caught, trials);
    check(caught > trials / 2, "most corrupted lines are not legal");
}

// concealment

void test_concealment(const std::string& framegen, const std::string& scratch)
{
    Image picture;
    if (!render(framegen, "cluster-ci", 1010, scratch + "/conceal.ppm", picture)) {
        check(false, "concealment frame rendered");
        return;
    }
    Raster raster = cluster_raster(true);
    const int width = raster.slice_width();
    StoredFrame stored = encode_frame(raster, picture);
    Image clean = decode_frame(stored);

    std::vector<bool> failed(size_t(raster.height) * raster.slices, false);
    failed[5 * raster.slices + 1] = true;   // slice 1, line 5
    failed[0 * raster.slices + 2] = true;   // slice 2, line 0
    failed[16 * raster.slices + 3] = true;  // slice 3, line 16
    Image hidden = decode_frame(stored, &failed);

    bool repeat = true, restart = true, others = true, black = true, restart16 = true;
    for (int l = 0; l < raster.height; l++) {
        for (int s = 0; s < raster.slices; s++) {
            const Rgb* got = hidden.row(l) + s * width;
            const Rgb* normal = clean.row(l) + s * width;
            if (s == 1 && l >= 5 && l < 16)
                repeat = repeat && same_row(got, clean.row(4) + s * width, width);
            else if (s == 2 && l < 16)
                black = black && std::all_of(got, got + width, [](const Rgb& p) { return p.r == 0 && p.g == 0 && p.b == 0; });
            else if (s == 3 && l >= 16 && l < 32)
                restart16 = restart16 && same_row(got, clean.row(15) + s * width, width);
            else if ((s == 1 || s == 2) && l >= 16)
                restart = restart && same_row(got, normal, width);
            else
                others = others && same_row(got, normal, width);
        }
    }
    check(repeat, "concealed line repeats the line above until the restart");
    check(restart, "decoding resumes exactly at the restart line");
    check(black, "concealed line 0 repeats the reset state (black)");
    check(restart16, "concealed restart line repeats line 15");
    check(others, "other slices and lines are unchanged");
}

// verdicts, modes and the frame-level model

FrameFields fields_with(uint32_t counter)
{
    FrameFields f;
    f.counter = counter;
    f.record_crc32 = 0x1234;
    f.picture_crc32 = 0x1234;
    return f;
}

void test_verdicts()
{
    CounterHistory history;
    bool all_good = true;
    for (uint32_t counter : {1u, 1u, 2u, 2u, 3u, 3u})
        all_good = all_good && frame_verdict(fields_with(counter), history).good;
    check(all_good, "counters 1,1,2,2,3,3 are all good");

    history = CounterHistory();
    Verdict v1 = frame_verdict(fields_with(5), history);
    Verdict v2 = frame_verdict(fields_with(5), history);
    Verdict v3 = frame_verdict(fields_with(5), history);
    Verdict v4 = frame_verdict(fields_with(5), history);
    Verdict v5 = frame_verdict(fields_with(6), history);
    check(v1.good && v2.good && !v3.good && v3.cause == CAUSE_STUCK && !v4.good && v5.good,
          "counters 5,5,5 are stuck from the third, 6 is good again");

    history = CounterHistory();
    frame_verdict(fields_with(7), history);
    frame_verdict(fields_with(7), history);
    FrameFields invalid = fields_with(7);
    invalid.record_valid = false;
    Verdict v6 = frame_verdict(invalid, history);
    check(!v6.good && (v6.cause & CAUSE_RECORD) && v6.counter == 0, "invalid record gives the record cause");
    Verdict v7 = frame_verdict(fields_with(8), history);
    check(v7.good && history.older == 7 && history.newer == 8, "an invalid record does not enter the history");

    FrameFields bad_crc = fields_with(9);
    bad_crc.picture_crc32 = 0x4321;
    check(frame_verdict(bad_crc, history).cause == CAUSE_CRC, "crc mismatch gives the crc cause");
    FrameFields late = fields_with(10);
    late.timing_ok = false;
    late.aligned = false;
    check(frame_verdict(late, history).cause == (CAUSE_TIMING | CAUSE_INCOMPLETE), "timing and incomplete causes");
}

void test_modes()
{
    ModeState state;
    check(state.hold, "power-up is hold");
    bool stays = true;
    for (int k = 0; k < 4; k++) {
        mode_verdict(state, true);
        stays = stays && mode_boundary(state, true);
    }
    mode_verdict(state, true);
    check(stays && !mode_boundary(state, true), "five good verdicts return to live at the boundary");

    mode_verdict(state, false);
    check(mode_boundary(state, true), "a bad verdict enters hold at the next boundary");
    for (int k = 0; k < 5; k++)
        mode_verdict(state, true);
    check(mode_boundary(state, false), "no return to live while the raster is not locked");
    check(!mode_boundary(state, true), "return to live once locked");
    mode_fault(state);
    check(mode_boundary(state, true), "a clock fault enters hold");
    for (int k = 0; k < 5; k++)
        mode_verdict(state, true);
    mode_fault(state);
    check(mode_boundary(state, true), "a fault after five good verdicts keeps hold");
}

void test_bridge(const std::string& framegen, const std::string& scratch)
{
    Raster raster = cluster_raster(true);
    std::vector<Image> pictures(3);
    for (int k = 0; k < 3; k++)
        if (!render(framegen, "cluster-ci", 1020 + k, scratch + "/bridge" + std::to_string(k) + ".ppm", pictures[k])) {
            check(false, "bridge frames rendered");
            return;
        }

    BridgeModel model(raster);
    std::vector<OutputFrame> outputs;
    std::vector<int> input_index;
    uint32_t counter = 0;
    auto feed = [&](int picture, bool good, bool stored = true) {
        InputFrame in;
        in.picture = pictures[picture];
        in.fields = fields_with(++counter);
        if (!good)
            in.fields.picture_crc32 ^= 1;
        in.stored_whole = stored;
        outputs.push_back(model.step(in));
        input_index.push_back(picture);
    };

    // power-up: black hold, then the decoded last good frame, live after five
    feed(0, true);
    feed(1, true);
    feed(2, true);
    feed(0, true);
    feed(1, true);
    feed(2, true);
    feed(0, false);
    feed(1, true, false);
    feed(2, true);

    Image black = black_frame(raster);
    check(outputs[0].hold && outputs[0].last_good == -1 && squared_error(outputs[0].picture, black) == 0,
          "power-up frame is black hold");
    check(outputs[1].hold && outputs[1].last_good == 0 &&
              squared_error(outputs[1].picture, decode_frame(encode_frame(raster, pictures[0]))) == 0,
          "hold shows the decoded last good frame");
    check(outputs[4].hold && !outputs[5].hold, "live from the output frame after the fifth good verdict");
    check(squared_error(outputs[5].picture, pictures[2]) == 0, "live shows the input frame");
    check(!outputs[6].hold, "the faulty frame itself is shown live");
    check(outputs[7].hold && outputs[7].last_good == 5, "hold after the fault, last good is the frame before it");
    check(outputs[8].hold && outputs[8].last_good == 5, "a frame not stored whole does not become the last good");

    // telltales over both modes
    IconStore icons;
    std::fill(icons.coverage.begin(), icons.coverage.begin() + 64 * 64, uint8_t(15));
    Slot slots[32];
    slots[3] = Slot{true, 0, 40, 4, Rgb{255, 0, 0}};
    BridgeModel overlaid(raster);
    InputFrame first;
    first.picture = pictures[0];
    first.fields = fields_with(500);
    OutputFrame held_out = overlaid.step(first, true, nullptr, slots, &icons);
    check(held_out.hold && same(held_out.panel.row(10)[50], Rgb{255, 0, 0}) &&
              same(held_out.panel.row(2)[50], held_out.picture.row(2)[50]),
          "telltale drawn over the black hold frame");
    for (int k = 1; k < 6; k++) {
        InputFrame next;
        next.picture = pictures[k % 3];
        next.fields = fields_with(500 + k);
        held_out = overlaid.step(next, true, nullptr, slots, &icons);
    }
    check(!held_out.hold && same(held_out.panel.row(31)[103], Rgb{255, 0, 0}) &&
              same(held_out.panel.row(31)[104], pictures[2].row(31)[104]),
          "telltale drawn over live video");

    // undelivered lines in live show the decoded line of the last good frame
    BridgeModel live(raster);
    for (int k = 0; k < 6; k++) {
        InputFrame in;
        in.picture = pictures[k % 3];
        in.fields = fields_with(100 + k);
        live.step(in);
    }
    InputFrame partial;
    partial.picture = pictures[0];
    partial.fields = fields_with(200);
    partial.delivered.assign(raster.height, true);
    for (int l = 20; l < raster.height; l++)
        partial.delivered[l] = false;
    OutputFrame out = live.step(partial);
    Image held = decode_frame(encode_frame(raster, pictures[2]));
    check(!out.hold && same_row(out.picture.row(19), pictures[0].row(19), raster.width) &&
              same_row(out.picture.row(20), held.row(20), raster.width) &&
              same_row(out.picture.row(31), held.row(31), raster.width),
          "undelivered live lines are replaced by decoded lines");
}

// telltales

void test_overlay()
{
    IconStore icons;
    for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++) {
            icons.coverage[(size_t(0) * 64 + y) * 64 + x] = 15;
            icons.coverage[(size_t(1) * 64 + y) * 64 + x] = x < 32 ? 8 : 0;
        }
    Slot slots[32];
    slots[0] = Slot{true, 0, 10, 0, Rgb{200, 100, 0}};
    slots[5] = Slot{true, 1, 10, 0, Rgb{0, 0, 255}};
    slots[31] = Slot{true, 0, 100, 20, Rgb{255, 255, 255}};

    const int width = 128, height = 32;
    Image video = make_image(width, height);
    for (Rgb& p : video.pixels)
        p = Rgb{40, 80, 120};
    Image out = video;
    overlay_frame(slots, icons, out);

    // alpha 16 for coverage 15, alpha 9 for coverage 8
    Rgb full = out.row(3)[60];
    Rgb blended = out.row(3)[12];
    check(same(full, Rgb{200, 100, 0}), "coverage 15 gives the slot colour");
    check(same(blended, Rgb{uint8_t((0 * 9 + 40 * 7 + 8) >> 4), uint8_t((0 * 9 + 80 * 7 + 8) >> 4),
                            uint8_t((255 * 9 + 120 * 7 + 8) >> 4)}),
          "coverage 8 blends with alpha 9 and the higher slot wins");
    check(same(out.row(3)[9], video.row(3)[9]) && same(out.row(3)[74], video.row(3)[74]),
          "pixels outside the icon are unchanged");
    check(same(out.row(31)[127], Rgb{255, 255, 255}) && same(out.row(19)[127], video.row(19)[127]),
          "icon clipped at the right and bottom edges");
    Slot disabled[32];
    Image untouched = video;
    overlay_frame(disabled, icons, untouched);
    check(squared_error(untouched, video) == 0, "no enabled slot leaves the video unchanged");
}

// decode schedule at the specification's clocks, where the steady state is
// one cluster line (2,080 clocks) less 480 pixels at 2 clocks and 53 of latency
void test_schedule()
{
    ScheduleCase c;
    c.clocks = ScheduleClocks{"specification", 93.6e6, 131e6, 93.6e6, 42.0e6};
    ScheduleResult r = run_schedule(c);
    check(r.phases == 1536, "schedule sweeps 1536 phases");
    check(r.cluster.worst_slack > 1066.5 && r.cluster.worst_slack < 1067.5, "cluster steady-state slack is 1067");
    check(r.hud.worst_slack > 1786.5 && r.hud.worst_slack < 1787.5, "hud steady-state slack is 1787");
    check(r.cluster.worst_start_margin > 0 && r.hud.worst_start_margin > 0 && r.cluster.worst_fetch_margin > 0 &&
              r.hud.worst_fetch_margin > 0,
          "records arrive before their decode and lines 0 and 1 before output line 0");
    check(r.bank_load > 0.3 && r.bank_load < 0.6, "bank load between 30% and 60%");
}

}

int main(int argc, char** argv)
{
    if (argc != 3) {
        std::fprintf(stderr, "usage: test_model FRAMEGEN SCRATCHDIR\n");
        return 2;
    }
    const std::string framegen = argv[1], scratch = argv[2];

    test_crc();
    test_params();
    test_known_answers();
    test_round_trips(framegen, scratch);
    test_corruption();
    test_concealment(framegen, scratch);
    test_verdicts();
    test_modes();
    test_bridge(framegen, scratch);
    test_overlay();
    test_schedule();

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
